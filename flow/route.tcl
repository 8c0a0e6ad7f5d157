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
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose {*}$global_route_options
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
file delete $stage_dir/congestion.rpt
global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length 800
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_modes "global route repaired"

# congestion relief
# Where the settings ask, the cells in and beside each gcell that the global
# route leaves over its adjusted capacity get a site of padding a side, two
# from the second round, and are legalized again, and their nets are routed
# again. A round that leaves the count of edges over as it was reaches a
# gcell further, up to three, and the rounds stop once the count rises or
# the reach is spent. The router writes the congestion report only when some
# edge is over.
proc overflow_boxes {report} {
  set boxes {}
  if {![file exists $report]} {
    return $boxes
  }
  set report_channel [open $report]
  foreach line [split [read $report_channel] "\n"] {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $report_channel
  return $boxes
}

set relief_margin 7.0
set last_count ""
for {set round 1} {$round <= $relief_rounds} {incr round} {
  set boxes [overflow_boxes $stage_dir/congestion.rpt]
  if {[llength $boxes] == 0 || ($last_count ne "" && [llength $boxes] > $last_count)} {
    break
  }
  if {[llength $boxes] == $last_count} {
    if {$relief_margin >= 21.0} {
      break
    }
    set relief_margin [expr {$relief_margin + 7.0}]
  }
  set last_count [llength $boxes]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$master getName] eq $tap_master} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach edge $boxes {
      lassign $edge x0 y0 x1 y1
      if {$x >= $x0 - $relief_margin && $x <= $x1 + $relief_margin && $y >= $y0 - $relief_margin && $y <= $y1 + $relief_margin} {
        lappend cells $inst
        break
      }
    }
  }
  set padding [expr {min($round, 2)}]
  puts "global route: relief round $round, [llength $boxes] gcell edges over, [llength $cells] cells within $relief_margin um padded by $padding sites"
  file delete $stage_dir/congestion.rpt
  global_route -start_incremental
  set_placement_padding -instances $cells -left $padding -right $padding
  detailed_placement
  global_route -end_incremental
}
if {$relief_rounds > 0} {
  estimate_parasitics -global_routing
  report_modes "global route relieved"
}

# Where the settings ask, detailed routing starts only from a global route
# with no gcell edge over its adjusted capacity.
set over_edges [llength [overflow_boxes $stage_dir/congestion.rpt]]
puts "global route: $over_edges gcell edges over the adjusted capacity after repair"
if {$route_needs_no_overflow && $over_edges > 0} {
  error "global route leaves $over_edges gcell edges over the adjusted capacity; no detailed routing"
}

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
