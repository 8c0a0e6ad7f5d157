source flow/setup.tcl

# fanout of the gap tables
# The cells within a few logic levels of the gap-table registers are padded,
# so that the eight key units that select from the tables spread along their
# fanout instead of crowding the routes over one spot. The block's settings
# name no registers.
set spread_cells {}
set front {}
foreach inst [$block getInsts] {
  foreach pattern $spread_sources {
    if {[string match $pattern [$inst getName]]} {
      lappend front $inst
      break
    }
  }
}
set seen [dict create]
for {set level 0} {$level < $spread_depth} {incr level} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set target [$sink getInst]
        set master [$target getMaster]
        if {[$sink isOutputSignal] || [dict exists $seen [$target getName]] || [$master isBlock] || [$master isSequential]} {
          continue
        }
        dict set seen [$target getName] 1
        lappend next $target
      }
    }
  }
  set spread_cells [concat $spread_cells $next]
  set front $next
}
if {[llength $spread_cells] > 0} {
  set_placement_padding -instances $spread_cells -left $spread_padding -right $spread_padding
}
puts "placement: [llength $spread_cells] cells of the gap tables' fanout padded by $spread_padding sites"

# The register file's flops, six or seven pins each, are padded as well
# where the settings ask, for the routes between them.
set register_cells {}
foreach inst [$block getInsts] {
  if {[string match $register_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend register_cells $inst
  }
}
if {$register_padding > 0 && [llength $register_cells] > 0} {
  set_placement_padding -instances $register_cells -left $register_padding -right $register_padding
  puts "placement: [llength $register_cells] register file flops padded by $register_padding sites"
}

# first global placement
# Each unit keeps its cells together at about 60% density instead of
# spreading them thin over the band, whose free area is six times theirs.
set start [clock seconds]
global_placement -timing_driven -density $placement_density
puts "global placement: [expr {[clock seconds] - $start}] s"

source flow/scan_stitch.tcl
source flow/spares.tcl

# electrical repair
# scan_en and test_mode are held by case analysis in the functional mode but
# switch in shift, so they get their buffer trees as well.
estimate_parasitics -placement
repair_design -case_ports
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
puts "placement: [expr {[clock seconds] - $start}] s"

# constraint gaps, in every mode
# The port-1 clocks of the memories are tied low, so they are the only
# clock pins that may go unclocked.
set gap_lines {}
foreach mode $modes {
  set_scene [mode_scene $mode $slow_corner]
  with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  foreach line [split $gaps "\n"] {
    if {[string trim $line] ne "" && ![regexp {/clk1$} [string trim $line]] && ![regexp {unclocked register} $line]} {
      lappend gap_lines "$mode: $line"
    }
  }
}
set_scene $slow_corner
if {[llength $gap_lines] > 0} {
  puts [join $gap_lines "\n"]
  error "constraints leave gaps"
}

estimate_parasitics -placement
report_modes placed
report_design_area

# unit clusters, by the first level of the cell names
foreach inst [$block getInsts] {
  if {![regexp {^([^.]+)\.} [$inst getName] -> unit]} {
    continue
  }
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] x y
  if {![info exists cells($unit)]} {
    set cells($unit) 0
    set x_sum($unit) 0.0
    set y_sum($unit) 0.0
  }
  incr cells($unit)
  set x_sum($unit) [expr {$x_sum($unit) + $x}]
  set y_sum($unit) [expr {$y_sum($unit) + $y}]
}
set units {}
foreach unit [array names cells] {
  lappend units [list $unit [expr {$x_sum($unit) / $cells($unit) / $dbu}] [expr {$y_sum($unit) / $cells($unit) / $dbu}]]
}
foreach entry [lsort -real -index 1 $units] {
  lassign $entry unit x y
  puts [format "unit %-24s %6d cells, centre %7.1f %7.1f um" $unit $cells($unit) $x $y]
}

set stage_dir $build_dir/place
file mkdir $stage_dir
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
