# Port budgets follow the built tree: the constraints are read again once the
# clocks are propagated, so each port delay counts from a register near the
# mean arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

proc report_slack {label} {
  puts [format "%s: setup worst slack %.3f ns, tns %.3f ns at %s, hold worst slack %.3f ns at ff_n40C_1v95, %.3f ns at tt_025C_1v80" \
    $label [worst_slack -max -corner $::slow_corner] [total_negative_slack -max -corner $::slow_corner] \
    $::slow_corner [worst_slack -min -corner ff_n40C_1v95] [worst_slack -min -corner tt_025C_1v80]]
}

# Routed parasitics by the kit's rules: maximum at the slow corner, minimum at
# the fast one, nominal at the typical one.
proc extract_corners {spef_dir} {
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  file mkdir $spef_dir
  foreach corner $::corners rc {max nom min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef_dir/$corner.spef
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
}

# physical cells
set diode_master sky130_fd_sc_hd__diode_2
set fill_masters {}
foreach name {decap_12 decap_8 decap_6 decap_4 decap_3 fill_8 fill_4 fill_2 fill_1} {
  lappend fill_masters sky130_fd_sc_hd__$name
}
set physical_masters [concat $tap_master $fill_masters]

proc write_layout {stage_dir} {
  write_db $stage_dir/$::design.odb
  write_def $stage_dir/$::design.def
  write_verilog -remove_cells $::physical_masters $stage_dir/$::design.v
}

# Detailed routing, then diodes on the nets that still break the antenna
# rules, since long nets rerouted around others can break them again.
proc route_in_detail {stage_dir} {
  detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer [lindex $::signal_layers 0] \
    -top_routing_layer [lindex $::signal_layers end] -verbose 1
  set rounds 0
  while {[set count [check_antennas -report_file $stage_dir/antenna.rpt]] > 0 && $rounds < 3} {
    incr rounds
    puts "antennas: $count nets in round $rounds"
    remove_fillers
    repair_antennas $::diode_master -ratio_margin 30
    filler_placement $::fill_masters
    global_connect
    detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
  }
  puts "antennas: $count nets left after $rounds rounds"
}
