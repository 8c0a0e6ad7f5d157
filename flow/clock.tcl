source flow/setup.tcl

# The kit's extraction rules give about 2.5 times the wire capacitance of the
# technology LEF, so the tree is built against that, on met4's resistance.
set clock_layer [$tech findLayer met4]
set clock_wire_width [expr {[$clock_layer getWidth] / double($dbu)}]
set_wire_rc -clock -resistance [expr {[$clock_layer getResistance] / $clock_wire_width / 1000.0}] \
  -capacitance [expr {2.5 * ([$clock_layer getCapacitance] * $clock_wire_width + 2.0 * [$clock_layer getEdgeCapacitance])}]

# Sign-off holds the clock pins to 150 ps at the typical corner. A tree at
# 160 ps here, at the slow corner, read up to 168 ps there, because sign-off's
# timer degrades the slew along the leaf wires more, so the trees aim lower.
set clock_slew_limit 0.14
set clock_tree_candidates {
  {-sink_clustering_size 10 -max_sink_slew 0.14}
  {-sink_clustering_size 10 -max_sink_slew 0.14 -apply_ndr none}
  {-sink_clustering_size 8 -max_sink_slew 0.13}
}

# Only the approved clock buffers are offered. The skew bound keeps the
# builder from spending skew on timing, since the budget holds at every sink.
proc build_tree {options} {
  clock_tree_synthesis -buf_list $::clock_buffers -root_buf [lindex $::clock_buffers end] \
    -max_skew [expr {$::skew_limit / 2.0}] {*}$options
  set_placement_padding -masters $::tie_master -left 1 -right 1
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

# trial trees
# The builder's cluster and slew settings move the insertion delay by a few
# tenths of a nanosecond, about the margin to the budget, so each candidate is
# built, measured and taken back, and the best within the skew limit is kept.
set start [clock seconds]
set best_options ""
set best_insertion inf
foreach options $clock_tree_candidates {
  begin_trial
  build_tree $options
  set insertion 0.0
  set skew 0.0
  set slew 0.0
  foreach entry [measure_tree] {
    set insertion [expr {max($insertion, [lindex $entry 2])}]
    set skew [expr {max($skew, [lindex $entry 3])}]
    set slew [expr {max($slew, [lindex $entry 6])}]
  }
  end_trial -undo
  set ::clock_tree_built 0
  puts [format "trial tree {%s}: insertion %.3f ns, skew %.3f ns, slew %.3f ns" $options $insertion $skew $slew]
  if {$skew <= $skew_limit && $slew <= $clock_slew_limit && $insertion < $best_insertion} {
    set best_options $options
    set best_insertion $insertion
  }
}

build_tree $best_options
check_placement
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
puts "clock tree: {$best_options} in [expr {[clock seconds] - $start}] s"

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
  error "the trial tree misses its budget on $missed clock(s)"
}
