source flow/setup.tcl
source flow/post_tree.tcl

set stage_dir $build_dir/final
file mkdir $stage_dir
set start_time [clock seconds]

# patch from the netlist difference
set patch_file [setting ECO_PATCH $build_dir/patch.tcl]
source $patch_file
puts "eco: [llength $eco_cells] cells and [llength $eco_changed_registers] changed registers in $patch_file"

proc net_pins {} {
  set found [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PIN [$bterm getName]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc start_moves {label} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_insts $name] && [dict get $::start_insts $name] ne [$inst getLocation]
        && ![regexp {__(fill|decap)} [[$inst getMaster] getName]]} {
      if {[incr count] <= 3} {
        puts "eco: start cell $name moved from [dict get $::start_insts $name] to [$inst getLocation]"
      }
    }
  }
  puts "eco: $count start cells moved after $label"
}

proc lock_start {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc legalise {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -masters $::tie_master -left 1 -right 1
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  start_moves legalisation
}

proc wire_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

set before_pins [net_pins]
set start_lengths [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_lengths [$net getName] [wire_length $net]
  }
}
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# new cells and nets
# Flops come in as their scan twins. A new net takes the name of its driver's
# output in the new netlist; a boundary net is the one that the database
# already has on the named pin.
# Bus-bit brackets inside a name are escaped in the database, as the flow's
# own names are, so that the DEF and the netlist read them alike.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {name} {
  set name [db_name $name]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

set new_insts {}
set new_flops {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set twin [scan_twin $master_name]
  if {$twin ne ""} {
    set master_name $twin
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend new_insts $inst
  if {$twin ne ""} {
    lappend new_flops $inst
  }
}

# A start net that feeds the change does so through one tap buffer beside its
# driver, so that the start paths on it see a single small load. Resets go
# straight to the new flops.
set taps [dict create]
proc tap {net} {
  if {[dict exists $::taps [$net getName]]} {
    return [dict get $::taps [$net getName]]
  }
  set index [dict size $::taps]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] eco_tap_$index]
  [$buffer findITerm A] connect $net
  set output [eco_net eco_tap_net_$index]
  [$buffer findITerm X] connect $output
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [centre [$driver getInst]] x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::new_insts $buffer
  lappend ::tap_insts $buffer
  dict set ::taps [$net getName] $output
  return $output
}
set tap_insts {}

foreach connection $eco_connections {
  lassign $connection inst_name pin kind ref ref_pin
  set iterm [[$block findInst [db_name $inst_name]] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  switch -- $kind {
    net {set net [eco_net $ref]}
    port {set net [[$block findBTerm $ref] getNet]}
    pin {
      set source [$block findInst [db_name $ref]]
      if {$source eq "NULL"} {
        error "eco: boundary instance $ref is not in the database"
      }
      set net [[$source findITerm $ref_pin] getNet]
      if {$net ne "NULL" && $pin ni {RESET_B SET_B}} {
        set net [tap $net]
      }
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $inst_name/$pin ($kind $ref $ref_pin)"
  }
  $iterm connect $net
}

# read-data correction
# The frozen read multiplexer gives 0 at address 0x086 and bit 0 of ID, so
# each changed read-data bit keeps its frozen cone and takes an OR term in
# front of its D pin: MAP_BITS[k] at 0x086, and the revision bit at 0x000.
# The equivalence checks prove the result against the new netlist.
proc new_cell {master name pins} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_insts $inst
  return $inst
}

set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  set flop [$block findInst [db_name "u_regport.cross_addr\[$bit\]\$_DFF_P_"]]
  if {$flop eq "NULL"} {
    error "eco: no address register $bit"
  }
  lappend address [tap [[$flop findITerm Q] getNet]]
}
proc address {bit} {
  return [lindex $::address $bit]
}

set decode_high [eco_net eco_read_net_high]
set decode_086 [eco_net eco_read_net_086]
set decode_086_low [eco_net eco_read_net_086_low]
set decode_000_mid [eco_net eco_read_net_000_mid]
set decode_000_low [eco_net eco_read_net_000_low]
set select_086 [eco_net eco_read_net_select_086]
set select_000 [eco_net eco_read_net_select_000]
new_cell nor4_1 eco_read_nor_high [list A [address 11] B [address 10] C [address 9] D [address 8] Y $decode_high]
new_cell nor4_1 eco_read_nor_086 [list A [address 6] B [address 5] C [address 4] D [address 3] Y $decode_086_low]
new_cell and4_1 eco_read_and_086 [list A $decode_high B $decode_086_low C [address 7] D [address 2] X $decode_086]
new_cell and3b_2 eco_read_select_086 [list A_N [address 0] B [address 1] C $decode_086 X $select_086]
new_cell nor4_1 eco_read_nor_000_mid [list A [address 7] B [address 6] C [address 5] D [address 4] Y $decode_000_mid]
new_cell nor4_1 eco_read_nor_000_low [list A [address 3] B [address 2] C [address 1] D [address 0] Y $decode_000_low]
new_cell and3_1 eco_read_select_000 [list A $decode_high B $decode_000_mid C $decode_000_low X $select_000]

foreach register $eco_changed_registers {
  if {![regexp {^u_regs\.cross_rdata\[(\d+)\]} $register -> bit] || $bit > 16} {
    error "eco: changed register $register is not a read-data bit of MAP_BITS"
  }
  set flop [$block findInst [db_name $register]]
  set d_pin [$flop findITerm D]
  set frozen_d [$d_pin getNet]
  $d_pin disconnect
  set map_bit [[[$block findInst [db_name "u_packer.map_bits\[$bit\]\$_DFFE_PP0P_"]] findITerm Q] getNet]
  set corrected [eco_net eco_read_net_data_$bit]
  if {$bit == 0} {
    # the frozen term is the late one, so it passes a single gate
    set term [eco_net eco_read_net_term_0]
    new_cell a21o_1 eco_read_term_0 [list A1 $select_086 A2 $map_bit B1 $select_000 X $term]
    new_cell or2_2 eco_read_data_0 [list A $frozen_d B $term X $corrected]
  } else {
    new_cell a21o_1 eco_read_data_$bit [list A1 $select_086 A2 $map_bit B1 $frozen_d X $corrected]
  }
  $d_pin connect $corrected
}

# supplies of the new cells
global_connect

# The taps take the free sites nearest their drivers before the cone is placed.
set held [lock_start]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set tap_far 0
foreach inst $tap_insts {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    set tap_far [expr {max($tap_far, [distance $inst [$driver getInst]])}]
  }
}
puts [format "eco: %d taps, the farthest %.1f um from its driver" [llength $tap_insts] [expr {$tap_far / double($dbu)}]]

# placement
# Each new cell starts at the mean place of the cells that it connects to,
# in rounds so that the cone settles between its placed inputs and loads, and
# is then legalised into free sites with every start cell locked.
array set place_x {}
array set place_y {}
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
foreach inst $tap_insts {
  lassign [centre $inst] place_x([$inst getName]) place_y([$inst getName])
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    if {$inst in $::tap_insts} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $new_names $other_name]} {
          if {![info exists place_x($other_name)]} {
            continue
          }
          set x $place_x($other_name)
          set y $place_y($other_name)
        } else {
          lassign [centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set place_x([$inst getName]) [expr {$sum_x / $count}]
      set place_y([$inst getName]) [expr {$sum_y / $count}]
    }
  }
}
foreach inst $new_insts {
  set name [$inst getName]
  if {![info exists place_x($name)]} {
    error "eco: no place found for $name"
  }
  $inst setLocation [expr {round($place_x($name))}] [expr {round($place_y($name))}]
  $inst setPlacementStatus PLACED
}

# The cone then spreads from there into the free sites around it, with the
# start cells and the taps held as obstacles.
set held [concat [lock_start] $tap_insts]
foreach inst $tap_insts {
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -skip_io -density 0.7
foreach inst $held {
  $inst setPlacementStatus PLACED
}
legalise

set moved 0
foreach inst $new_insts {
  set legal [centre $inst]
  set name [$inst getName]
  set moved [expr {max($moved, abs([lindex $legal 0] - $place_x($name)) + abs([lindex $legal 1] - $place_y($name)))}]
}
puts [format "eco: placed %d new cells, the farthest %.1f um from its starting place" [llength $new_insts] \
  [expr {$moved / double($dbu)}]]

# scan
# Chains are traced back from their scan_out ports through any buffers. Each
# new flop enters, just ahead of it, the nearest start flop of clk_core (the
# register port holds the only clk_reg flops) whose chain stays within
# chain_slack flops of the shortest, so that the eight core chains keep
# within the 5% balance, and takes that flop's scan enable.
set chain_slack 40
array set chain_of {}
array set chain_length {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: chain $chain has an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      set chain_of([$inst getName]) $chain
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {__(buf|clkbuf|dlygate\w*|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: chain $chain passes [$inst getName], which is no buffer or scan flop"
    }
  }
  set chain_length($chain) $length
}
puts "scan: start chains [join [lmap chain [lsort -integer [array names chain_length]] {set chain_length($chain)}] { }]"

set chain_flops {}
foreach inst [$block getInsts] {
  if {[info exists chain_of([$inst getName])] && [dict exists $start_insts [$inst getName]]
      && ![regexp {\.meta($|[$\[])} [$inst getName]]} {
    lappend chain_flops $inst
  }
}
foreach flop $new_flops {
  set shortest [tcl::mathfunc::min {*}[lmap chain [array names chain_length] {set chain_length($chain)}]]
  set next ""
  set best_distance inf
  foreach candidate $chain_flops {
    if {$chain_length($chain_of([$candidate getName])) >= $shortest + $chain_slack} {
      continue
    }
    set d [distance $flop $candidate]
    if {$d < $best_distance} {
      set next $candidate
      set best_distance $d
    }
  }
  set chain $chain_of([$next getName])
  set next_scan [$next findITerm SCD]
  set incoming [$next_scan getNet]
  $next_scan disconnect
  [$flop findITerm SCD] connect $incoming
  $next_scan connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
  set chain_of([$flop getName]) $chain
  incr chain_length($chain)
  puts [format "scan: %s ahead of %s in chain %d, %.0f um away" [$flop getName] [$next getName] $chain \
    [expr {$best_distance / double($dbu)}]]
}
set lengths [lmap chain [lsort -integer [array names chain_length]] {set chain_length($chain)}]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan: chains %s, spread %.2f%%" [join $lengths { }] \
  [expr {100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]]

# clock
# The new flops hang on bank buffers of their own, built by the tree's rules
# for free-running banks: at most 16 flops within a width plus height of
# 120 um, a buffer at their centre. Start banks are left as they are, since
# more flops on them would slow their clock edges past the slew limit. Each
# new bank takes its clock from the same net as the nearest free-running
# bank whose feed has fewer than 16 sinks (behind any delay pair of that
# bank), so that it arrives with the banks beside it.
set free_bank_flops 16
set free_bank_span [expr {120 * $dbu}]
proc split_groups {points count span} {
  set done {}
  set work [list $points]
  while {[llength $work] > 0} {
    set group [lindex $work end]
    set work [lrange $work 0 end-1]
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] <= $count && $width + $height <= $span} {
      lappend done $group
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set group [lsort -integer -index $axis $group]
    set half [expr {[llength $group] / 2}]
    lappend work [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
  }
  return $done
}

set feeds {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_bank_buffer_free_\d+$} [$inst getName]]} {
    lappend feeds [$inst findITerm A]
  }
}
set points [lmap flop $new_flops {concat [centre $flop] [list $flop]}]
set new_banks 0
foreach group [split_groups $points $free_bank_flops $free_bank_span] {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
  set best ""
  set best_distance inf
  foreach feed $feeds {
    set net [$feed getNet]
    if {[llength [$net getITerms]] - 1 >= 16} {
      continue
    }
    lassign [centre [$feed getInst]] fx fy
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "clock: no tree net with room for a new bank near [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
  }
  incr new_banks
  # The start banks' cells were sized for their own loads and places, so a
  # new bank takes clkbuf_8 to keep its edges within the slew limit; it then
  # arrives up to about 0.1 ns before the bank it copies.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] clock_bank_buffer_eco_$new_banks]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  [$buffer findITerm A] connect $best
  set bank [odb::dbNet_create $block clock_bank_eco_$new_banks]
  $bank setSigType CLOCK
  [$buffer findITerm X] connect $bank
  foreach point $group {
    [[lindex $point 2] findITerm CLK] connect $bank
  }
  puts [format "clock: bank %d, %d flops, fed from %s %.0f um away" $new_banks [llength $group] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
puts "clock: [llength $new_flops] new flops on $new_banks new free-running banks"
global_connect
if {$new_banks > 0} {
  legalise
}

# repair
# Only the change is repaired: start cells, and start nets that no new cell
# touches, are held.
# hold below 30 ps at the fast or typical corner counts as missed here, since
# sign-off extracts the change again
proc violations {} {
  lassign [timing_missed] setup hold
  foreach mode $::modes {
    foreach corner [list $::fast_corner $::typical_corner] {
      if {[worst_slack -min -scene [mode_scene $mode $corner]] < 0.03} {
        set hold 1
      }
    }
  }
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $setup $hold]
}

# nets with a pin over its slew or capacitance limit
proc electrical_nets {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
      set inst [$::block findInst $inst_name]
      if {$inst ne "NULL" && [set iterm [$inst findITerm $pin_name]] ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  return $nets
}

proc hold_start {} {
  set ::held_insts {}
  set ::held_nets {}
  set ::locked_insts {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::held_insts $inst
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::locked_insts $inst
      }
    }
  }
  set touched [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  # A start net that the router took a longer way round the change, or that
  # is over a slew or capacitance limit, is left free, so that repair can
  # buffer it.
  set over [electrical_nets]
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $touched $name] && ![dict exists $over $name] && ![$net isDoNotTouch]
        && !([dict exists $::start_lengths $name] && [wire_length $net] > 1.2 * [dict get $::start_lengths $name] + 10 * $::dbu)} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
}

proc release_start {} {
  foreach inst $::held_insts {
    $inst setDoNotTouch 0
  }
  foreach inst $::locked_insts {
    $inst setPlacementStatus PLACED
  }
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
}

# Detailed routing as the flow's own, with the start nets that the change
# leaves alone routed first, so that they give way last. Holding their wires
# fixed instead shuts in the pins of new cells that sit under them (run 013).
proc route_change {} {
  set first {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $::before_pins $name] && ![dict exists $::rerouted_nets $name]
        && [$net getWire] ne "NULL"} {
      lappend first $name
    }
  }
  detailed_route -output_drc $::stage_dir/route_drc.rpt -bottom_routing_layer [lindex $::signal_layers 0] \
    -top_routing_layer [lindex $::signal_layers end] -bridge_antennas -verbose 1 -first_nets $first
  set rounds 0
  while {[set count [check_antennas -report_file $::stage_dir/antenna.rpt]] > 0 && $rounds < 3} {
    incr rounds
    puts "antennas: $count nets in round $rounds"
    remove_fillers
    repair_antennas $::diode_master -ratio_margin 30 -diode_only
    filler_placement $::fill_masters
    global_connect
    detailed_route -output_drc $::stage_dir/route_drc.rpt -bridge_antennas -verbose 1 -first_nets $first
  }
  puts "antennas: $count nets left after $rounds rounds"
}

proc reroute_changed {} {
  set count 0
  dict for {name pins} [net_pins] {
    if {![dict exists $::route_pins $name] || [dict get $::route_pins $name] ne $pins} {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::rerouted_nets $name 1
      incr count
    }
  }
  global_route -end_incremental
  filler_placement $::fill_masters
  global_connect
  start_moves filling
  route_change
  start_moves routing
  return $count
}

estimate_parasitics -placement
report_modes "eco placed"
hold_start
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
release_start
start_moves repair
report_modes "eco repaired"
legalise

# routing of the nets whose pins changed or moved
set route_pins $before_pins
set rerouted_nets [dict create]
set rerouted [reroute_changed]
puts "eco: $rerouted nets with new or changed pins"

# repair rounds on the routed change, with extracted parasitics
extract_corners $stage_dir/spef
report_modes "eco routed"
set round 0
lassign [violations] slew_count cap_count setup_missed hold_missed
puts "eco: $slew_count slew and $cap_count capacitance violations, setup missed $setup_missed, hold missed $hold_missed"
while {$slew_count + $cap_count + $setup_missed + $hold_missed > 0 && $round < 3} {
  incr round
  set route_pins [net_pins]
  remove_fillers
  global_route -start_incremental
  hold_start
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.1
  repair_timing -hold -hold_margin 0.05
  release_start
  legalise
  set changed [reroute_changed]
  puts "eco: round $round rerouted $changed nets"
  extract_corners $stage_dir/spef
  report_modes "eco round $round"
  lassign [violations] slew_count cap_count setup_missed hold_missed
  puts "eco: $slew_count slew and $cap_count capacitance violations, setup missed $setup_missed, hold missed $hold_missed"
}

# start cells must not have moved
set start_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] && [dict get $start_insts $name] ne [$inst getLocation]
      && ![string match *fill* [[$inst getMaster] getName]] && ![string match *decap* [[$inst getMaster] getName]]} {
    incr start_moved
    puts "eco: start cell $name moved from [dict get $start_insts $name] to [$inst getLocation]"
  }
}
set detoured 0
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $rerouted_nets $name] || ![dict exists $start_lengths $name]} {
    continue
  }
  set before [dict get $start_lengths $name]
  set after [wire_length $net]
  if {$after != $before} {
    incr rewired
  }
  if {$after > 1.2 * $before + 10 * $dbu} {
    incr detoured
  }
}
puts "eco: $start_moved start cells moved, [dict size $rerouted_nets] nets routed anew"
puts "eco: the router also changed the wires of $rewired start nets, $detoured of them by over 20%"

check_placement
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
write_layout $stage_dir
report_modes "eco"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "eco: done in [expr {[clock seconds] - $start_time}] s"
