source flow/setup.tcl
source flow/post_tree.tcl

set stage_dir $build_dir/route
file mkdir $stage_dir

# global route
# Capacity is cut most where the cells' pins crowd the lower layers. met5
# carries only the grid, so signals stay on met1 to met4.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters $tie_master -left 1 -right 1
set start [clock seconds]
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
puts "global route: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_modes "global route"

# repair on the global routes
# The margins are those of the repair after the tree, since the global routes
# undercount the extracted capacitance alike.
set slew_margin 40
set cap_margin 40
set setup_margin 1.5
set hold_margin 0.1
global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length 800
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_modes "global route repaired"

# antennas
# The ratio margin covers what detailed routing adds to the global routes.
# Diodes alone, for the reason given at route_in_detail.
repair_antennas $diode_master -ratio_margin 30 -diode_only
check_placement

# Decap and fill go in ahead of detailed routing, so that no cell lands
# beside a finished wire.
filler_placement $fill_masters
global_connect
check_placement

# detailed route
set start [clock seconds]
route_in_detail $stage_dir
puts "routed: detailed route in [expr {[clock seconds] - $start}] s"
check_placement
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_layout $stage_dir

extract_corners $stage_dir/spef
report_modes "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
