source flow/setup.tcl

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS: $text"
}

proc pass {text} {
  puts "pass: $text"
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# targets of the architecture, held here apart from the flow's own settings
set target_utilization 45.0
set utilization_tolerance 0.5
set target_aspect 1.6
set aspect_tolerance 0.005
set row_offset_range {20.0 27.0}
set channel_least 50.0
set west_gap_least 400.0
set target_memories {4 4 1}
set target_north_orients {MY R0 MY R0}
set target_south_orients {R180 MX MX R180 MX}
# the precoder's place in the south row from the west, the middle when empty
set target_prec_slot {}
set clock_port_corner 40.0
set target_chains 9
set target_core_chains 8
set balance_limit 0.05
# a buffer tree for scan_en: no net of it drives more than 64 pins
set scan_enable_fanout_limit 64
set aspect_range {}
set die_area_limit {}
set spare_island_section {{Spare cells} {Revision in metal}}
# a derivative's settings give its own targets
if {[info exists check_targets]} {
  dict for {name value} $check_targets {
    set $name $value
  }
}
set grid [$tech getManufacturingGrid]
if {![$tech hasManufacturingGrid]} {
  set grid 1
}

set die [$block getDieArea]
set core [$block getCoreArea]
set placed [expr {[llength [$block getInsts]] > 0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    set placed 0
    break
  }
}
puts "check of [expr {$placed ? {a placed} : {an unplaced}}] design"

# flow settings
foreach {name value target} [list \
  chain_count $chain_count $target_chains \
  core_chains $core_chains $target_core_chains \
  signal_layers $signal_layers {met1 met4}] {
  if {$value != $target} {
    miss "flow setting $name is $value, target $target"
  } else {
    pass "flow setting $name $value"
  }
}
set narrowest_channel [tcl::mathfunc::min {*}$north_channels {*}$south_channels]
if {$macro_row_offset < [lindex $row_offset_range 0] || $narrowest_channel < $channel_least || $chain_balance > $balance_limit
    || $clock_port_reach > $clock_port_corner} {
  miss "flow settings: row offset $macro_row_offset, channel $narrowest_channel, balance $chain_balance, clock port reach $clock_port_reach"
}

# outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {[near $aspect $target_aspect $aspect_tolerance]} {
  pass [format "die %.2f x %.2f um, aspect %.4f" $die_width $die_height $aspect]
} else {
  miss [format "die aspect %.4f, target %.3f" $aspect $target_aspect]
}
if {[llength $aspect_range] == 2} {
  if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
    miss [format "die aspect %.4f outside %s" $aspect $aspect_range]
  } else {
    pass [format "die aspect %.4f within %s" $aspect $aspect_range]
  }
}
if {$die_area_limit ne ""} {
  set die_area [expr {$die_width * $die_height}]
  if {$die_area > $die_area_limit} {
    miss [format "die area %.0f um2, limit %.0f" $die_area $die_area_limit]
  } else {
    pass [format "die area %.0f um2, limit %.0f" $die_area $die_area_limit]
  }
}
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$die xMax] - [$core xMax]}] \
  [expr {[$core yMin] - [$die yMin]}] [expr {[$die yMax] - [$core yMax]}]]
set margins [lmap margin $margins {microns $margin}]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
if {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins] <= $row_height} {
  pass "core margins $margins um"
} else {
  miss "core margins differ: $margins um"
}

# utilization at the floorplan: cells with scan flops in, taps out, macros in
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ne $tap_master} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization_now [expr {100.0 * ($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
if {$placed} {
  puts [format "note: utilization %.2f%% with placement repairs in" $utilization_now]
} elseif {[near $utilization_now $target_utilization $utilization_tolerance]} {
  pass [format "utilization %.2f%%" $utilization_now]
} else {
  miss [format "utilization %.2f%%, target %.1f%% +- %.1f" $utilization_now $target_utilization $utilization_tolerance]
}

# memories
proc by_master {name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $name && [string match $pattern [$inst getName]]} {
      lappend found [list $inst [[$inst getBBox] xMin]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

# port-0 pins must lie on the edge that faces the band
proc port0_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![regexp {^(din0|dout0|wmask0)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set mean [expr {$sum / $count}]
  return [expr {$mean - [$box yMin] < [$box yMax] - $mean ? "south" : "north"}]
}

set snr_banks [by_master $snr_master $snr_pattern]
set bits_banks [by_master $bits_master $bits_pattern]
set prec_banks [by_master $prec_master $prec_pattern]
if {[list [llength $snr_banks] [llength $bits_banks] [llength $prec_banks]] ne $target_memories} {
  miss "memories found: [llength $snr_banks] smoothed SNR, [llength $bits_banks] bit tables, [llength $prec_banks] precoder"
} else {
  set north_row $snr_banks
  set south_row [lmap entry [lsort -integer -index 1 [lmap inst [concat $bits_banks $prec_banks] {list $inst [[$inst getBBox] xMin]}]] {lindex $entry 0}]
  set prec_slot [expr {$target_prec_slot eq "" ? [llength $south_row] / 2 : $target_prec_slot}]
  if {[[lindex $south_row $prec_slot] getName] ne [[lindex $prec_banks 0] getName]} {
    miss "the precoder memory is not at place $prec_slot of the south row"
  }
  foreach row {north south} insts [list $north_row $south_row] orients [list $target_north_orients $target_south_orients] {
    set names [lmap inst $insts {$inst getName}]
    foreach inst $insts orient $orients {
      set box [$inst getBBox]
      set name [$inst getName]
      if {[$inst getOrient] ne $orient} {
        miss "$name is [$inst getOrient], target $orient"
      }
      if {[port0_side $inst] eq $row} {
        miss "$name has its port-0 pins toward the $row core edge"
      }
      if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        miss "$name is off the manufacturing grid"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name is [$inst getPlacementStatus], not fixed"
      }
      set offset [expr {$row eq "north" ? [microns [expr {[$core yMax] - [$box yMax]}]] : [microns [expr {[$box yMin] - [$core yMin]}]]}]
      if {$offset < [lindex $row_offset_range 0] || $offset > [lindex $row_offset_range 1]} {
        miss [format "%s stands %.2f um from the %s core edge, target %s" $name $offset $row $row_offset_range]
      }
      puts [format "memory %-32s %-4s %9.3f %9.3f  offset %.2f um" $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] $offset]
    }
    set banks [lsearch -all -inline -not -exact $names [[lindex $prec_banks 0] getName]]
    if {$banks ne [lsort -dictionary $banks]} {
      miss "the $row row is not in bank order from west to east: $banks"
    }
    foreach west [lrange $insts 0 end-1] east [lrange $insts 1 end] {
      set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      if {$channel < $channel_least} {
        miss [format "channel of %.2f um between %s and %s" $channel [$west getName] [$east getName]]
      }
    }
  }
  set west_gap_end [[[lindex $south_row 0] getBBox] xMin]
  set west_gap [microns [expr {$west_gap_end - [$core xMin]}]]
  if {$west_gap < $west_gap_least} {
    miss [format "west gap of the south row %.1f um, at least %.1f" $west_gap $west_gap_least]
  } else {
    pass [format "west gap of the south row %.1f um" $west_gap]
  }

  # keep-out strips: a hard blockage, no row and no cell between a row and the core edge
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_lx core_ly core_ux core_uy
  set strips [list \
    [list [[[lindex $south_row 0] getBBox] xMin] $core_ly [[[lindex $south_row end] getBBox] xMax] \
      [tcl::mathfunc::min {*}[lmap inst $south_row {[$inst getBBox] yMin}]]] \
    [list [[[lindex $north_row 0] getBBox] xMin] [tcl::mathfunc::max {*}[lmap inst $north_row {[$inst getBBox] yMax}]] \
      [[[lindex $north_row end] getBBox] xMax] $core_uy]]
  foreach strip $strips {
    lassign $strip lx ly ux uy
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy} {
        set covered 1
      }
    }
    if {!$covered} {
      miss "no hard blockage covers the strip [lmap value $strip {microns $value}]"
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
        miss "row [$row getName] lies in the strip [lmap value $strip {microns $value}]"
      }
    }
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
        miss "[$inst getName] lies in the strip [lmap value $strip {microns $value}]"
      }
    }
  }
  pass "keep-out strips checked"

  # soft blockages over the channels
  foreach insts [list $north_row $south_row] {
    foreach west [lrange $insts 0 end-1] east [lrange $insts 1 end] {
      set lx [[$west getBBox] xMax]
      set ux [[$east getBBox] xMin]
      set found 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= $lx && [$box xMax] >= $ux} {
          set found 1
        }
      }
      if {!$found} {
        miss "no soft blockage in the channel between [$west getName] and [$east getName]"
      }
    }
  }
}

# pins
set met5 [$tech findLayer met5]
set signal_levels {}
for {set level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]} {$level <= [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]} {incr level} {
  lappend signal_levels $level
}
proc edge_of {box} {
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    miss "port $name has no pin"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $met5 || [edge_of $box] ni {west east}} {
          miss "supply pin of $name is not a met5 strap end on the west or east edge"
        }
      }
    }
    continue
  }
  switch -glob -- $name {
    ch_* {set side west}
    tm_* {set side east}
    default {set side south}
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if {[edge_of $box] ne $side} {
        miss "$name is on the [edge_of $box] edge, target $side"
      }
      if {[[$box getTechLayer] getRoutingLevel] ni $signal_levels} {
        miss "$name is on [[$box getTechLayer] getName], outside $signal_layers"
      }
      if {$side eq "south" && [info exists west_gap_end] && [$box xMax] > $west_gap_end} {
        miss "$name lies east of the south row's west gap"
      }
      if {$name eq "clk_core" && [microns [expr {[$box xMax] - [$die xMin]}]] > $clock_port_corner} {
        miss [format "clk_core lies %.2f um from the southwest corner" [microns [expr {[$box xMax] - [$die xMin]}]]]
      }
    }
  }
  incr pin_count
}
pass "$pin_count signal pins on their edges"

# routing layers
set low [$tech findRoutingLayer [$block getMinRoutingLayer]]
set high [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {[list [$low getName] [$high getName]] ne {met1 met4}} {
  miss "signal routing runs from [$low getName] to [$high getName], target met1 to met4"
} else {
  pass "signal routing met1 to met4"
}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [lindex $signal_levels end]} {
      miss "[$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# scan chains
# A chain runs from scan_in through Q to SCD links, buffers allowed, to
# scan_out, so a lockup latch or any other cell on the way breaks it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# hold repair of a routed layout puts delay gates on scan links too
proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv|bufinv|dlygate4sd[1-3])_[0-9]+$} [[$inst getMaster] getName]]
}

# input pins and output ports that a net reaches through buffers and inverters
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# A spare cell is used once one of its outputs drives a net, and a spare
# diode once its pin has left the tie. Unused spare flops stay off the chains.
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[string match *_diode_* [$inst getName]] && [$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

if {$placed} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && ![unused_spare $inst]} {
      lappend scan_flops $inst
    }
  }
  foreach inst $scan_flops {
    set domain([$inst getName]) [clock_port [$inst findITerm CLK]]
    set seen([$inst getName]) 0
  }
  set lengths {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
      miss "scan chain $chain has no scan_in or scan_out port"
      lappend lengths 0
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set domains {}
    set last ""
    while 1 {
      set next {}
      set ends 0
      foreach item [reached $net] {
        if {[string match *dbBTerm* $item]} {
          if {$item eq $scan_out} {
            incr ends
          }
        } elseif {[[$item getMTerm] getName] eq "SCD"} {
          lappend next [$item getInst]
        }
      }
      if {[llength $next] == 0} {
        if {$ends != 1} {
          miss "scan chain $chain ends at [expr {$last eq {} ? {scan_in} : [$last getName]}] without reaching scan_out\[$chain\]"
        }
        break
      }
      if {[llength $next] > 1} {
        miss "scan chain $chain forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
        break
      }
      set flop [lindex $next 0]
      if {$seen([$flop getName])} {
        miss "[$flop getName] is stitched twice"
        break
      }
      set seen([$flop getName]) 1
      lappend domains $domain([$flop getName])
      incr length
      set last $flop
      set net [[$flop findITerm Q] getNet]
    }
    set domains [lsort -unique $domains]
    set expected [expr {$chain < $target_core_chains ? "clk_core" : "clk_reg"}]
    if {$domains ne $expected} {
      miss "scan chain $chain holds flops of $domains, target $expected only"
    }
    if {$last ne "" && [regexp {\.meta($|[$\[])} [$last getName]]} {
      miss "scan chain $chain ends on the synchronizer first stage [$last getName]"
    }
    lappend lengths $length
    puts "scan chain $chain: $length flops on $domains"
  }
  set unstitched {}
  foreach inst $scan_flops {
    if {!$seen([$inst getName])} {
      lappend unstitched [$inst getName]
    }
  }
  if {[llength $unstitched] > 0} {
    miss "[llength $unstitched] scan flops are on no chain, such as [lrange $unstitched 0 2]"
  }
  set core_lengths [lrange $lengths 0 [expr {$target_core_chains - 1}]]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  if {$longest == 0 || ($longest - $shortest) > $balance_limit * $longest} {
    miss "core chains run from $shortest to $longest flops, beyond 5%"
  } else {
    pass "core chains of $shortest to $longest flops"
  }

  # scan enable: every SCE on the scan_en tree, which fans out moderately
  set enable_net [[$block findBTerm scan_en] getNet]
  set enable_pins 0
  foreach item [reached $enable_net] {
    if {[string match *dbITerm* $item] && [[$item getMTerm] getName] eq "SCE"} {
      incr enable_pins
    }
  }
  set scan_gates 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && ![unused_spare $inst]} {
      incr scan_gates
    }
  }
  if {$enable_pins != $scan_gates} {
    miss "scan_en reaches $enable_pins of $scan_gates SCE pins"
  } else {
    pass "scan_en reaches all $scan_gates SCE pins"
  }
  set nets [list $enable_net]
  set widest 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr fanout
        if {[is_buffer [$iterm getInst]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  if {$widest > $scan_enable_fanout_limit} {
    miss "a net of the scan_en tree drives $widest pins, more than $scan_enable_fanout_limit"
  } else {
    pass "scan_en tree drives at most $widest pins a net"
  }
}

# spare cells by island and kind, against the specification's tables
if {$placed} {
  set spec_file doc/specification.rst
  set spec [open $spec_file]
  set text [split [read $spec] "\n"]
  close $spec
  # the kit is the block's, the islands those of the section that the
  # settings name
  lassign $spare_island_section island_first island_last
  set kit {}
  set islands {}
  set in_section 0
  set in_islands 0
  foreach line $text {
    if {[regexp {^Spare cells$} $line]} {
      set in_section 1
    } elseif {[regexp {^Revision in metal$} $line]} {
      set in_section 0
    }
    if {$line eq $island_first} {
      set in_islands 1
    } elseif {$line eq $island_last} {
      set in_islands 0
    }
    if {$in_section && [regexp {^``([a-z0-9]+)``\s+``(sky130_fd_sc_hd__[a-z0-9_]+)``\s+([0-9]+)\s+([0-9]+)\s*$} $line -> kind master unit_count grid_count]} {
      lappend kit $kind $master $unit_count $grid_count
    } elseif {$in_islands && [regexp {^``([a-z0-9_]+)``\s+(``u_|band grid)} $line -> island]} {
      lappend islands $island
    }
  }
  if {[llength $kit] == 0 || [llength $islands] == 0} {
    miss "no spare kit or island table found in $spec_file"
  }
  set kit_masters {}
  foreach {kind master unit_count grid_count} $kit {
    dict set kit_masters $kind $master
  }
  set by_length [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} $islands]
  set found [dict create]
  set used [dict create]
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set island ""
    foreach candidate $by_length {
      if {[regexp "^spare_${candidate}_(\[a-z0-9\]+)_\[0-9\]+\$" $name -> kind]} {
        set island $candidate
        break
      }
    }
    if {$island eq "" || ![dict exists $kit_masters $kind]} {
      miss "spare cell $name belongs to no island and kind of the specification"
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $kit_masters $kind]} {
      miss "spare cell $name is a $master, target [dict get $kit_masters $kind]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      miss "spare cell $name is not held in place"
    }
    if {$kind ne "tie" && [unused_spare $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$pin eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
          if {$net eq "NULL" || [clock_port $iterm] eq ""} {
            miss "spare flop $name has no clock"
          }
        } elseif {$net eq "NULL" || [$net getName] ne "spare_${island}_low"} {
          miss "input $pin of spare cell $name is not on its island's tie"
        }
      }
    }
    dict incr found "$island $kind"
    if {$kind ne "tie" && ![unused_spare $inst]} {
      dict lappend used $island $kind
    }
    set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
  set spare_misses $misses
  foreach island $islands {
    foreach {kind master unit_count grid_count} $kit {
      set count [expr {[string match grid* $island] ? $grid_count : $unit_count}]
      set have [expr {[dict exists $found "$island $kind"] ? [dict get $found "$island $kind"] : 0}]
      if {$have != $count} {
        miss "island $island holds $have $kind, target $count"
      }
    }
  }
  set total [tcl::mathfunc::round [::tcl::mathop::+ 0 {*}[dict values $found]]]
  set used_count 0
  foreach island $islands {
    if {[dict exists $used $island]} {
      set kinds [dict create]
      foreach kind [dict get $used $island] {
        dict incr kinds $kind
        incr used_count
      }
      puts "spares used in $island: [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]"
    }
  }
  if {$misses == $spare_misses} {
    pass [format "%d spare cells in %d islands of the specification's kit, %d used and %d unused, %.0f um2, %.3f%% of the core" \
      $total [llength $islands] $used_count [expr {$total - $used_count}] $spare_area \
      [expr {100.0 * $spare_area / ([microns [$core dx]] * [microns [$core dy]])}]]
  }
}

if {$misses > 0} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: pass"
