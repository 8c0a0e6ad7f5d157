# Worst setup slack and failing endpoints of the functional mode at the slow corner, by path class. Run on a stage
# database (STAGE_DB) with the layout's settings. TREE_BUILT=1 propagates the built clock tree, and SPEF_DIR reads
# one parasitics file for each corner in place of the placement estimate (a routed stage, tree included).
source flow/setup.tcl
if {[setting TREE_BUILT 0] || [setting SPEF_DIR ""] ne ""} {
  source flow/post_tree.tcl
} else {
  read_constraints
}
set_mode func
set_scene $slow_corner
if {[setting SPEF_DIR ""] ne ""} {
  read_corner_spefs [setting SPEF_DIR ""]
} else {
  estimate_parasitics -placement
}

proc cells_of {pattern} {
  return [get_cells -quiet $pattern]
}

proc class_report {name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30 {*}$args]
  if {[llength $paths] == 0} {
    puts [format "class %-22s no path" $name]
    return
  }
  set worst [lindex $paths 0]
  set failing 0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < [get_property $worst slack]} {
      set worst $path
    }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  puts [format "class %-22s worst %7.3f ns  failing %5d  tns %9.3f  %s -> %s" $name [get_property $worst slack] \
    $failing $total [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

set macro_outputs [get_pins -quiet -of_objects [cells_of *u_macro] -filter "direction == output"]
set macro_inputs [get_pins -quiet -of_objects [cells_of *u_macro] -filter "direction == input"]

# classes
class_report sram_read -through $macro_outputs
class_report sram_inputs -to $macro_inputs
class_report loader -from [cells_of u_loader.*] -to [cells_of u_loader.*]
class_report loader_all -to [cells_of u_loader.*]
class_report lanes -to [cells_of u_search.g_lane*]
class_report search -to [cells_of u_search.*]
class_report frontend -to [cells_of u_frontend.*]
class_report packer -to [cells_of u_packer.*]
class_report registers -to [concat [cells_of u_regs.*] [cells_of u_regport.*]]
class_report tm_ready -from [get_ports tm_ready]
class_report tm_outputs -to [get_ports {tm_valid tm_first tm_last tm_data[*]}]
class_report channel_input -from [get_ports {ch_valid ch_last ch_data[*]}]
class_report ch_ready -to [get_ports ch_ready]
class_report core_reset -from [cells_of u_core_reset.*]
class_report reset_ports -from [get_ports {rst_core_n rst_reg_n}]
class_report reg_to_core -from [get_clocks clk_reg] -to [get_clocks clk_core]
class_report core_to_reg -from [get_clocks clk_core] -to [get_clocks clk_reg]
class_report all
