# spare cell islands
# Each island holds one kit of spare cells beside the logic that it serves,
# so that a fix after tape-out can be made by a change of metal alone. The
# kit, the islands and their queries are derived in the specification. Kind,
# cell, and the count in a unit island and in a grid island, which holds no
# flops.
set spare_kit {
  sdfrtp  sky130_fd_sc_hd__sdfrtp_1       2  0
  sdfstp  sky130_fd_sc_hd__sdfstp_1       2  0
  sdfxtp  sky130_fd_sc_hd__sdfxtp_1       2  0
  mux2    sky130_fd_sc_hd__mux2_2         3  3
  nand2   sky130_fd_sc_hd__nand2_2        2  2
  nor2    sky130_fd_sc_hd__nor2_2         2  2
  nand3   sky130_fd_sc_hd__nand3_1        1  1
  nor3    sky130_fd_sc_hd__nor3_1         1  1
  nand4   sky130_fd_sc_hd__nand4_1        1  1
  a21oi   sky130_fd_sc_hd__a21oi_1        1  1
  o21ai   sky130_fd_sc_hd__o21ai_1        1  1
  inv     sky130_fd_sc_hd__inv_2          2  2
  buf     sky130_fd_sc_hd__buf_4          3  3
  dlygate sky130_fd_sc_hd__dlygate4sd3_1  2  2
  clkbuf  sky130_fd_sc_hd__clkbuf_4       1  1
  diode   sky130_fd_sc_hd__diode_2        6  6
}

# island, clock of its flops, cells it serves (name patterns), cells it
# leaves out
set spare_islands {
  frontend    clk_core {u_frontend.*}                {}
  lane0       clk_core {{u_search.g_lane\[0\].*}}    {}
  lane1       clk_core {{u_search.g_lane\[1\].*}}    {}
  search      clk_core {u_search.*}                  {u_search.g_lane*}
  loader      clk_core {u_loader.*}                  {u_loader.u_tree.*}
  loader_tree clk_core {u_loader.u_tree.*}           {}
  packer      clk_core {u_packer.*}                  {}
  registers   clk_core {u_regs.cross_rdata*}         {}
  regport     clk_reg  {u_regport.*}                 {}
}

# Grid islands fill the band between the memory rows, so that every point of
# it lies within 300 um (width plus height) of a kit. The block's grid has
# rows 300 um apart and islands 600 um apart along a row, every other row
# shifted by 300 um.
set grid_index 0
foreach y $grid_rows {
  set row_shift [expr {($grid_index % 2) * $grid_shift}]
  set column 0
  foreach x $grid_columns {
    lappend spare_islands grid${grid_index}_$column clk_core [list [expr {$x + $row_shift}] $y] {}
    incr column
  }
  incr grid_index
}

# grid islands off the rows, for logic beside the band that the rows do not reach
set column 0
foreach point $grid_extra {
  lappend spare_islands grid${grid_index}_$column clk_core $point {}
  incr column
}
set spare_rows 3
set spare_rows_most 5
set revision_tie_pattern {u_regs.u_revision.g_bit\[[0-3]\].u_tie}

# database names escape the brackets of bus indexes
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc matches_any {name patterns} {
  set name [plain $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# centre of the placed standard cells that an island serves
proc logic_centre {patterns excluded} {
  set count 0
  set x_sum 0.0
  set y_sum 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    if {![matches_any $name $patterns] || [matches_any $name $excluded]} {
      continue
    }
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no placed cells match $patterns"
  }
  return [list [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}] $count]
}

# fixed cells and blockages that an island must leave free
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? round($macro_halo * $dbu) : 0}]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {lx ly ux uy} {
  foreach box $::obstacles {
    lassign $box box_lx box_ly box_ux box_uy
    if {$lx < $box_ux && $ux > $box_lx && $ly < $box_uy && $uy > $box_ly} {
      return 1
    }
  }
  return 0
}

# Rows of the island: the one through the centre and those above it, three
# as sized and two more where taps break the rows. A centre off the rows (over
# a memory) moves to the nearest row at its height, far enough in to hold the
# island.
proc island_rows {x y half_width} {
  set nearest ""
  set nearest_distance inf
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set distance [expr {max(0, [$box xMin] + $half_width - $x, $x - [$box xMax] + $half_width)}]
    if {$distance < $nearest_distance} {
      set nearest $row
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no row at height [expr {$y / $::dbu}] um"
  }
  set box [$nearest getBBox]
  set x [expr {min(max($x, [$box xMin] + $half_width), [$box xMax] - $half_width)}]
  set found {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x - $half_width >= [$box xMin] && $x + $half_width <= [$box xMax] && [$box yMax] > $y} {
      lappend found [list [$box yMin] $row]
    }
  }
  set found [lsort -integer -index 0 $found]
  if {[llength $found] < $::spare_rows_most} {
    error "fewer than $::spare_rows_most rows above [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
  }
  return [list $x [lmap entry [lrange $found 0 [expr {$::spare_rows_most - 1}]] {lindex $entry 1}]]
}

# Cells go left to right over the rows, a site apart and two around a tie
# cell, whose padding must stay clear of its neighbours, and step over taps
# and other fixed cells.
proc place_island {island cells x y} {
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set width 0
  foreach inst $cells {
    incr width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
  }
  # a quarter more than the cells need, for the taps and the ragged row ends
  set row_length [expr {(5 * $width) / (4 * $::spare_rows)}]
  lassign [island_rows $x $y [expr {$row_length / 2 + 4 * $site_width}]] x rows
  set start_x [expr {$x - $row_length / 2}]
  set row_index 0
  set row [lindex $rows 0]
  set origin [[$row getBBox] xMin]
  set cursor [expr {$origin + (($start_x - $origin) / $site_width) * $site_width}]
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    while 1 {
      set box [$row getBBox]
      if {$cursor + $cell_width > $start_x + $row_length || $cursor + $cell_width > [$box xMax]} {
        incr row_index
        if {$row_index >= $::spare_rows_most} {
          error "island $island does not fit in $::spare_rows_most rows"
        }
        set row [lindex $rows $row_index]
        set origin [[$row getBBox] xMin]
        set cursor [expr {$origin + (($start_x - $origin) / $site_width) * $site_width}]
        continue
      }
      set ly [[$row getBBox] yMin]
      set uy [[$row getBBox] yMax]
      set gap [expr {[[$inst getMaster] getName] eq $::tie_master ? 2 * $site_width : $site_width}]
      if {[overlaps [expr {$cursor - $gap}] $ly [expr {$cursor + $cell_width + $gap}] $uy]} {
        incr cursor $site_width
        continue
      }
      break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set cursor [expr {$cursor + $cell_width + $gap}]
  }
  return $x
}

# islands
set spare_count 0
set spare_area 0.0
foreach {island clock patterns excluded} $spare_islands {
  if {[string match grid* $island]} {
    lassign $patterns x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set served "grid"
  } else {
    lassign [logic_centre $patterns $excluded] x y served
  }

  # Inputs sit on the island's tie. The flops' clock pins are on the clock of
  # the logic that they serve, so the tree balances them with their
  # neighbours and a fix needs no clock wiring.
  set clock_net [[$block findBTerm $clock] getNet]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] spare_${island}_tie_0]
  set low [odb::dbNet_create $block spare_${island}_low]
  [$tie findITerm LO] connect $low
  set island_cells [list $tie]
  foreach {kind master_name unit_count grid_count} $spare_kit {
    set count [expr {[string match grid* $island] ? $grid_count : $unit_count}]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${island}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$inst findITerm SCD] ne "NULL"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend island_cells $inst
    }
  }
  if {$island eq "registers"} {
    set revision_ties {}
    foreach inst [$block getInsts] {
      if {[string match $revision_tie_pattern [plain [$inst getName]]]} {
        lappend revision_ties $inst
      }
    }
    if {[llength $revision_ties] != 4} {
      error "[llength $revision_ties] revision ties found, 4 expected"
    }
    set revision_ties [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $revision_ties]
    lappend island_cells {*}$revision_ties
  }

  # A start whose rows are broken by blockages moves up five rows at a time.
  set free_obstacles $obstacles
  set moves 0
  while {[catch {place_island $island $island_cells $x $y} placed_x]} {
    if {![string match "*does not fit*" $placed_x] || [incr moves] > 4} {
      error $placed_x
    }
    set obstacles $free_obstacles
    set y [expr {$y + 5 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  }
  set x $placed_x
  foreach inst $island_cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  incr spare_count [llength $island_cells]
  puts [format "spares: island %-11s at %7.1f %7.1f um, %2d cells, beside %5s cells" $island \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $island_cells] $served]
}

# Repair must neither buffer the ties nor take the gates as buffers to
# remove. Flops stay free, since the tree builder stops on a flop that is
# held (ODB-0370).
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst $revision_ties {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts [format "spares: %d cells in %d islands, %.0f um2" $spare_count [expr {[llength $spare_islands] / 4}] $spare_area]
