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

# gate banks of at most 24 flops within 100 um, each with a tree from the
# builder, and designed trees for the gates and for the flops that no gate
# clocks
set clock_tree {24 100 {-sink_clustering_size 10 -max_sink_slew 0.14}}

# leaves of at most 12 gates or 16 flops within 150 um (width plus height),
# and the splits of each level from the top
set gate_tree {12 {2 2 2 4 4}}
set flop_tree {16 {2 2 2 4 4}}
set leaf_span 150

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

# designed trees
# The builder's trees reach the gates through eight inverters after the pin
# pair, two of them only to balance or to restore the polarity. Here the sinks
# are first grouped into leaves of nearby sinks (a memory clock pin weighs as
# much as ten flops), and the leaves are then split at their median along the
# longer side, two or four ways at each level. Every inverter stands at its
# parent's centre and drives the wire to the centre of its own part, where its
# children stand. Every sink therefore sees the same number of stages, and no
# net carries more than the wire of one part and four inverter inputs.
proc tree_inverter {master name x y input_net} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [new_clock_net ${name}_net]
  [$inst findITerm Y] connect $net
  return $net
}

proc weight_of {records} {
  return [tcl::mathop::+ 0 {*}[lmap record $records {lindex $record 3}]]
}

proc weighted_centre {records} {
  set total [weight_of $records]
  set x 0.0
  set y 0.0
  foreach record $records {
    lassign $record px py - weight
    set x [expr {$x + $px * $weight}]
    set y [expr {$y + $py * $weight}]
  }
  return [list [expr {round($x / $total)}] [expr {round($y / $total)}]]
}

proc split_half {records} {
  set xs [lmap record $records {lindex $record 0}]
  set ys [lmap record $records {lindex $record 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set records [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $records]
  set half [expr {[weight_of $records] / 2.0}]
  set sum 0
  set cut 1
  foreach record [lrange $records 0 end-1] {
    incr sum [lindex $record 3]
    if {$sum >= $half} {
      break
    }
    incr cut
  }
  set cut [expr {min($cut, [llength $records] - 1)}]
  return [list [lrange $records 0 [expr {$cut - 1}]] [lrange $records $cut end]]
}

proc span_of {records} {
  set xs [lmap record $records {lindex $record 0}]
  set ys [lmap record $records {lindex $record 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc leaf_groups {records weight span} {
  if {[llength $records] <= 1 || ([weight_of $records] <= $weight && [span_of $records] <= $span)} {
    return [list $records]
  }
  set groups {}
  foreach half [split_half $records] {
    lappend groups {*}[leaf_groups $half $weight $span]
  }
  return $groups
}

proc split_parts {records count} {
  set parts [list $records]
  while {[llength $parts] < $count} {
    set next {}
    foreach part $parts {
      if {[llength $part] > 1} {
        lappend next {*}[split_half $part]
      } else {
        lappend next $part
      }
    }
    if {[llength $next] == [llength $parts]} {
      break
    }
    set parts $next
  }
  return $parts
}

proc grow_tree {prefix records splits x y input_net} {
  set net [tree_inverter $::tree_root $prefix $x $y $input_net]
  if {[llength $splits] == 0} {
    foreach leaf $records {
      lassign $leaf leaf_x leaf_y group
      set leaf_net [tree_inverter $::tree_root ${prefix}_leaf_$::tree_leaves $leaf_x $leaf_y $net]
      foreach record $group {
        [lindex $record 2] disconnect
        [lindex $record 2] connect $leaf_net
      }
      incr ::tree_leaves
    }
    return
  }
  lassign [weighted_centre $records] centre_x centre_y
  set index 0
  foreach part [split_parts $records [lindex $splits 0]] {
    grow_tree ${prefix}_$index $part [lrange $splits 1 end] $centre_x $centre_y $net
    incr index
  }
}

proc designed_tree {prefix root_net leaf_weight splits} {
  set records {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set weight [expr {[string match *sram* [[[$iterm getInst] getMaster] getName]] ? 10 : 1}]
    lappend records [concat [point_of $iterm] [list $iterm $weight]]
  }
  set ::tree_leaves 0
  set leaves {}
  foreach group [leaf_groups $records $leaf_weight [expr {round($::leaf_span * $::dbu)}]] {
    lappend leaves [concat [weighted_centre $group] [list $group 1]]
  }
  lassign [weighted_centre $leaves] centre_x centre_y
  set index 0
  foreach part [split_parts $leaves [lindex $splits 0]] {
    grow_tree ${prefix}_$index $part [lrange $splits 1 end] $centre_x $centre_y $root_net
    incr index
  }
  puts [format "clock tree: %s has %d sinks in %d leaves, splits {%s}, %d inverters from its root net to a sink" \
    $prefix [llength $records] $::tree_leaves $splits [expr {[llength $splits] + 1}]]
}

# leaves whose earliest sink is more than the aim ahead of the latest sink of
# the clock get pairs of small inverters ahead of them
proc balance_leaves {aim} {
  set latest 0.0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e9 || $arrival > 1e9} {
      continue
    }
    set latest [expr {max($latest, $arrival)}]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    for {set step 0} {$step < 4 && $driver ne ""} {incr step} {
      set name [get_full_name $driver]
      if {[string match *_tree_*leaf_* $name]} {
        if {![info exists earliest($name)] || $arrival < $earliest($name)} {
          set earliest($name) $arrival
        }
        break
      }
      set input [get_pins -of_objects $driver -filter "direction==input"]
      set input [lsearch -inline -regexp [lmap p $input {get_full_name $p}] {/(A|CLK)$}]
      if {$input eq ""} {
        break
      }
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $input]] -filter "direction==output"]]
    }
  }
  set master [[ord::get_db] findMaster $::balance_cell]
  set inserted 0
  foreach name [array names earliest] {
    set pairs [expr {int(ceil(($latest - $aim - $earliest($name)) / $::leaf_pair_delay))}]
    set pairs [expr {min($pairs, 3)}]
    set leaf [$::block findInst $name]
    lassign [$leaf getLocation] x y
    for {set pair 0} {$pair < $pairs} {incr pair} {
      set input_net [[$leaf findITerm A] getNet]
      set first [odb::dbInst_create $::block $master ${name}_delay_a_$pair]
      set second [odb::dbInst_create $::block $master ${name}_delay_b_$pair]
      foreach inst [list $first $second] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      set middle [new_clock_net ${name}_delay_inverted_$pair]
      set output [new_clock_net ${name}_delay_$pair]
      [$leaf findITerm A] disconnect
      [$first findITerm A] connect $input_net
      [$first findITerm Y] connect $middle
      [$second findITerm A] connect $middle
      [$second findITerm Y] connect $output
      [$leaf findITerm A] connect $output
      incr inserted
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "leaf balance: latest %.3f ns, %d pairs ahead of %d leaves" $latest $inserted [array size earliest]]
}
set leaf_aim 0.5
set leaf_pair_delay 0.15

# two trees from the pin
# The gates and the flops that no gate clocks hang on designed trees of their
# own, each behind a pair of inverters at the pin. The builder makes the short
# trees behind the gates.
proc build_tree {bank_size bank_span options} {
  # The builder sizes its cells by load and would take inv_12 and the like,
  # which are no clock cells.
  set_dont_use $::non_clock_drivers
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

  designed_tree clock_gate_tree $root(gate) {*}$::gate_tree
  designed_tree clock_flop_tree $root(flop) {*}$::flop_tree
  detailed_placement

  # The second inverter of each pair stands halfway along the path from the
  # pin to its tree's top, so that neither drives the whole 2 mm.
  foreach class {gate flop} {
    set second [$::block findInst clock_${class}_root_b]
    foreach iterm [[[$second findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] top_x top_y
      }
    }
    set half [expr {(abs($top_x - $pin_x) + abs($top_y - $pin_y)) / 2}]
    set rise [expr {min($half, abs($top_y - $pin_y))}]
    $second setLocation [expr {$pin_x + ($top_x > $pin_x ? 1 : -1) * ($half - $rise)}] \
      [expr {$pin_y + ($top_y > $pin_y ? 1 : -1) * $rise}]
  }
  detailed_placement

  # The flop tree has as many stages as the gate tree, so it comes out about
  # 0.7 ns shorter than a gate and the tree behind it. Pairs of inverters at
  # the pin delay it until its latest flop is within the balance margin of the
  # latest gated one.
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
  balance_leaves $::leaf_aim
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
