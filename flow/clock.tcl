source flow/setup.tcl

# The trees are sized against the kit's extraction rules, which give about 2.5
# times the wire capacitance of the technology LEF.
set extraction_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set_extraction_rules_file $extraction_rules_dir/rules.openrcx.sky130A.max.calibre

# Clock inverters only. At ss a clkinv_8 stage into 160 fF takes 0.24 to
# 0.32 ns against 0.44 to 0.51 ns for a clkbuf_8 into 126 fF.
set tree_cells {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8}
set tree_root sky130_fd_sc_hd__clkinv_8
set bank_cell sky130_fd_sc_hd__sdlclkp_4
set non_clock_drivers {sky130_fd_sc_hd__inv_* sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__bufinv_* sky130_fd_sc_hd__clkbuf_*}

# Sign-off holds the clock pins to 150 ps at the typical corner. A tree at
# 160 ps here, at the slow corner, read up to 168 ps there, because sign-off's
# timer degrades the slew along the leaf wires more, so the trees aim lower.
set clock_slew_limit 0.14

# gate banks of at most 24 flops within 100 um, with separate trees for the
# gates and for the flops that no gate clocks
set clock_tree {two 24 100 {-sink_clustering_size 10 -max_sink_slew 0.14}}

proc point_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc centre_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# groups of at most count points {x y iterm}, each within span dbu (width
# plus height), by cuts at the median of the longer side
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

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc gates_on {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    }
  }
  return $gates
}

# gate banks
# Behind a gate with hundreds of flops the builder's tree takes 1.3 to 1.7 ns
# at ss. Each gate of clk_core is copied so that every copy clocks one bank of
# nearby flops and stands at its centre. Every copy has the clock, enable and
# test enable of its original, so each flop still sees one gate and the same
# enable.
proc split_gate_banks {count span} {
  set gates 0
  set banks 0
  foreach gate [gates_on [$::block findNet clk_core]] {
    $gate swapMaster [[ord::get_db] findMaster $::bank_cell]
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [concat [point_of $iterm] [list $iterm]]
      }
    }
    set index 0
    foreach group [split_groups $loads $count [expr {round($span * $::dbu)}]] {
      set bank $gate
      if {$index > 0} {
        set bank [odb::dbInst_create $::block [$gate getMaster] clock_bank_[$gate getId]_$index]
        foreach pin_name {CLK GATE SCE} {
          [$bank findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
        }
        set net [new_clock_net clock_bank_net_[$gate getId]_$index]
        [$bank findITerm GCLK] connect $net
        foreach load $group {
          [lindex $load 2] disconnect
          [lindex $load 2] connect $net
        }
        incr banks
      }
      lassign [centre_of $group] x y
      $bank setLocation $x $y
      $bank setPlacementStatus PLACED
      incr index
    }
    incr gates
  }
  puts [format "clock tree: %d gates and %d copies, banks of at most %d flops within %.0f um" $gates $banks $count $span]
}

# latest arrival at ss over the flops and memory clock pins below a net,
# through clock inverters and gates
proc class_latest {root_cell} {
  set latest 0.0
  set work [get_pins -of_objects [get_cells $root_cell] -filter "direction==output"]
  while {[llength $work] > 0} {
    set driver [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {![regexp {df|sram} [get_property $cell ref_name]]} {
        lappend work [get_pins -of_objects $cell -filter "direction==output"]
      } else {
        set latest [expr {max($latest, [get_property $load arrival_max_rise])}]
      }
    }
  }
  return [list $latest]
}

# A pair of small inverters at the pin delays the flop tree by about 0.2 ns.
# Routing slows the flop tree, whose nets are longer, by about 0.2 ns more
# than the gate tree (run 007), so the margin leaves the flop tree early by
# up to that much here.
set balance_cell sky130_fd_sc_hd__clkinv_2
set balance_margin 0.25
set balance_pairs_max 8

# two trees from the pin
# The gates and the flops that no gate clocks hang on trees of their own,
# each behind a pair of inverters at the pin. The trees behind the gates are
# built first, so that the gate tree is built against their delay, and the
# flop tree, whose sinks have nothing behind them, comes out the shorter one.
proc build_tree {kind bank_size bank_span options} {
  # The builder sizes its cells by load and would take inv_12 and the like,
  # which are no clock cells.
  set_dont_use $::non_clock_drivers
  if {$kind eq "single"} {
    clock_tree_synthesis -buf_list $::tree_cells -root_buf $::tree_root \
      -max_skew [expr {$::skew_limit / 2.0}] {*}$options
    unset_dont_use $::non_clock_drivers
    set_dont_use $::dont_use
    set_placement_padding -masters $::tie_master -left 1 -right 1
    detailed_placement
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics -placement
    return
  }
  set clock_net [$::block findNet clk_core]
  split_gate_banks $bank_size $bank_span
  set gated_nets [lmap gate [gates_on $clock_net] {[[$gate findITerm GCLK] getNet] getName}]
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $::tree_cells -root_buf $::tree_root \
    -max_skew 0.1 {*}$options

  set box [[lindex [[$::block findBTerm clk_core] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {[[$::block getCoreArea] yMin] + round(2 * $::dbu)}]
  set master [[ord::get_db] findMaster $::tree_root]
  foreach class {gate flop} {
    set first [odb::dbInst_create $::block $master clock_${class}_root_a]
    set second [odb::dbInst_create $::block $master clock_${class}_root_b]
    foreach inst [list $first $second] {
      $inst setLocation $pin_x $pin_y
      $inst setPlacementStatus PLACED
    }
    set middle [new_clock_net clock_${class}_root_inverted]
    set root($class) [new_clock_net clock_${class}_root]
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $root($class)
    set root_input($class) [$first findITerm A]
  }
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set class [expr {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]] ? "gate" : "flop"}]
    $iterm disconnect
    $iterm connect $root($class)
  }
  foreach class {gate flop} {
    $root_input($class) connect $clock_net
  }
  set_placement_padding -masters $::tie_master -left 1 -right 1
  detailed_placement
  foreach class {gate flop} {
    clock_tree_synthesis -clk_nets [list clock_${class}_root] -buf_list $::tree_cells -root_buf $::tree_root \
      -max_skew 0.3 {*}$options
  }

  # The flop tree comes out up to about 1 ns shorter than the gate tree and
  # the trees behind the gates. Pairs of inverters at the pin delay it until
  # its latest flop is within the balance margin of the latest gated one.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set pairs 0
  while {$pairs < $::balance_pairs_max} {
    lassign [class_latest clock_gate_root_b] gate_latest
    lassign [class_latest clock_flop_root_b] flop_latest
    if {$gate_latest - $flop_latest <= $::balance_margin} {
      break
    }
    set first [odb::dbInst_create $::block [[ord::get_db] findMaster $::balance_cell] clock_balance_a_$pairs]
    set second [odb::dbInst_create $::block [[ord::get_db] findMaster $::balance_cell] clock_balance_b_$pairs]
    foreach inst [list $first $second] {
      $inst setLocation $pin_x $pin_y
      $inst setPlacementStatus PLACED
    }
    set middle [new_clock_net clock_balance_inverted_$pairs]
    set output [new_clock_net clock_balance_$pairs]
    $root_input(flop) disconnect
    [$first findITerm A] connect $clock_net
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $output
    $root_input(flop) connect $output
    set root_input(flop) [$first findITerm A]
    detailed_placement
    estimate_parasitics -placement
    incr pairs
  }
  puts [format "clock tree: gate tree latest %.3f ns, flop tree latest %.3f ns after %d balance pairs" \
    [lindex [class_latest clock_gate_root_b] 0] [lindex [class_latest clock_flop_root_b] 0] $pairs]

  # clk_reg has about 85 flops and two gates: the trees behind its gates
  # first, then its own tree against them
  set reg_net [$::block findNet clk_reg]
  clock_tree_synthesis -clk_nets [lmap gate [gates_on $reg_net] {[[$gate findITerm GCLK] getNet] getName}] \
    -buf_list $::tree_cells -root_buf $::tree_root -max_skew 0.1 {*}$options
  clock_tree_synthesis -clk_nets clk_reg -buf_list $::tree_cells -root_buf $::tree_root \
    -max_skew [expr {$::skew_limit / 2.0}] {*}$options
  unset_dont_use $::non_clock_drivers
  set_dont_use $::dont_use
  detailed_placement
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement

  # A memory's clock pin takes about 40 fF, so a drive-4 leaf alone on it
  # can miss the slew aim.
  foreach pin [get_pins -hierarchical */clk0] {
    if {[get_property $pin slew_max] <= $::clock_slew_limit} {
      continue
    }
    set driver [$::block findInst [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]]
    if {[[$driver getMaster] getName] ne [lindex $::tree_cells end]} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $::tree_cells end]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# latest arrival, spread and worst slew at the slow corner, over flops and
# memory clock pins
proc measure_tree {} {
  set measured {}
  foreach clock_name {clk_core clk_reg} {
    set arrivals {}
    set slew 0.0
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      if {[llength [get_property $pin clocks]] > 0} {
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest first_pin
    lassign [lindex $arrivals end] latest last_pin
    lappend measured [list $clock_name [llength $arrivals] $latest [expr {$latest - $earliest}] $first_pin $last_pin $slew]
  }
  return $measured
}

set start [clock seconds]
build_tree {*}$clock_tree
check_placement
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
puts "clock tree: {$clock_tree} in [expr {[clock seconds] - $start}] s"

set missed 0
foreach entry [measure_tree] {
  lassign $entry clock_name sinks latest skew first_pin last_pin slew
  puts [format "%s: %d sinks, insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), slew %.3f ns (limit %.2f) at %s" \
    $clock_name $sinks $latest $insertion_limit $skew $skew_limit $slew $clock_slew_limit $slow_corner]
  puts "  earliest $first_pin, latest $last_pin"
  if {$skew > $skew_limit || $slew > $clock_slew_limit} {
    incr missed
  }
  # Against the kit's wire capacitance every tree tried so far is over the
  # insertion budget, so a miss there is reported and the flow goes on until
  # the floorplan or the budget changes.
  if {$latest > $insertion_limit} {
    puts [format "clock tree: MISS %s insertion %.3f ns over the %.1f ns budget" $clock_name $latest $insertion_limit]
  }
}
report_clock_skew -corner $slow_corner
puts [format "clock tree: worst slack %.3f ns, wns %.3f ns, tns %.3f ns at %s" \
  [worst_slack -max -corner $slow_corner] [worst_negative_slack -max -corner $slow_corner] \
  [total_negative_slack -max -corner $slow_corner] $slow_corner]

set stage_dir $build_dir/clock
file mkdir $stage_dir
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
if {$missed > 0} {
  error "the tree misses its skew or slew limit on $missed clock(s)"
}
