source flow/setup.tcl
source flow/post_tree.tcl

set stage_dir $build_dir/eco/route
file mkdir $stage_dir

# A scratch session on the edited layout, read from its DEF. Every net that
# the edit left alone becomes a special net with its wiring as fixed shapes,
# so the router sees it as an obstruction and moves none of it. Only the
# touched nets are routed, and the splice takes their wiring alone.
set touched [dict create]
set channel [open [setting ECO_TOUCHED $build_dir/eco/edit/touched.txt]]
foreach net_name [split [string trim [read $channel]] "\n"] {
  dict set touched $net_name 1
}
close $channel

set start [clock seconds]
set held 0
set held_names {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net FIXED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[set via [$shape getTechVia]] ne "NULL"} {
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_names [$net getName]
  incr held
}
puts "eco: $held nets held as fixed shapes in [expr {[clock seconds] - $start}] s"

# global and detailed route of the touched nets, with the flow's settings
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -bridge_antennas -verbose 1
puts "eco: routed in [expr {[clock seconds] - $start}] s"

set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco: $antennas touched nets break the antenna rules"

# lengths of the new wiring
set total 0.0
set channel [open $stage_dir/lengths.txt w]
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  set total [expr {$total + $length}]
  puts $channel [format "%-40s %9.1f" $net_name $length]
}
close $channel
puts [format "eco: %d touched nets, %.1f um of wire" [dict size $touched] $total]

# The held shapes are dropped again before the DEF is written, since the
# splice takes the touched nets alone and some short patches of the flow's
# wiring are no legal special wire.
foreach net_name $held_names {
  foreach special [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $stage_dir/$design.def
