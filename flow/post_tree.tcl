# Port budgets follow the built tree: the constraints are read again once the
# clocks are propagated, so each port delay counts from a register near the
# mean arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Routed parasitics by the kit's rules: maximum at the slow corner, minimum at
# the fast one, nominal at the typical one.
proc extract_corners {spef_dir} {
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  file mkdir $spef_dir
  foreach corner $::corners rc {max nom min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef_dir/$corner.spef
  }
  read_corner_spefs $spef_dir
}

# one file for each corner, read into the scene of every mode
proc read_corner_spefs {spef_dir} {
  foreach corner $::corners {
    foreach mode $::modes {
      read_spef -corner [mode_scene $mode $corner] $spef_dir/$corner.spef
    }
  }
}

# physical cells
set diode_master sky130_fd_sc_hd__diode_2

# The kit's cell LEF gives the diode a gate area as well as its diffusion,
# so the router would count each diode twice over and leave nets that
# sign-off, whose LEF has the diffusion alone, finds over the ratio. The
# diode's gate area is cleared here.
[[[ord::get_db] findMaster $diode_master] findMTerm DIODE] createDefaultAntennaModel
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
# The router's own antenna cure is held to metal bridges, and the repair to
# diodes: left to themselves both also hang repeaters and buffers with an
# open output on a net, clock nets included, where many diodes would be
# needed.
proc route_in_detail {stage_dir} {
  detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer [lindex $::signal_layers 0] \
    -top_routing_layer [lindex $::signal_layers end] -bridge_antennas -verbose 1
  set rounds 0
  while {[set count [check_antennas -report_file $stage_dir/antenna.rpt]] > 0 && $rounds < 3} {
    incr rounds
    puts "antennas: $count nets in round $rounds"
    remove_fillers
    repair_antennas $::diode_master -ratio_margin 30 -diode_only
    filler_placement $::fill_masters
    global_connect
    detailed_route -output_drc $stage_dir/route_drc.rpt -bridge_antennas -verbose 1
  }
  puts "antennas: $count nets left after $rounds rounds"
}
