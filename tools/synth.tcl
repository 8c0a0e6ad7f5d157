# gatesyn tools/synth.tcl out DIR top NAME lanes N rtl FILES sdc FILES liberty FILE macros FILES lef FILES cells FILE threads N
#   [defines NAMES]
foreach {key value} $argv { set option($key) $value }
foreach key {out top lanes rtl sdc liberty macros lef cells threads} {
    if {![info exists option($key)]} { error "synth.tcl: $key is not given" }
}
set out $option(out)
file mkdir $out

set_thread_count $option(threads)

# libraries: the first sets the units, the macros come last
read_liberty $option(liberty)
foreach file $option(macros) { read_liberty $file }
read_lef $option(lef)

# approved cell list, and the flops that the scan swap does not take
source $option(cells)
set_dont_use [concat $dont_use_cells $dont_use_synthesis_cells]

# registers stay as the RTL names them, so that sign-off's rtl check and eqcheck pair them one to one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every module stays, so that each cell carries its instance path for the unit count and the floorplan's clusters.
# Logic is still optimised across the borders.
set_keep_hierarchy -all -across

set define_options {}
if {[info exists option(defines)]} {
    foreach name $option(defines) { lappend define_options -define $name }
}
read_rtl -top $option(top) -parameter LANES=$option(lanes) {*}$define_options {*}$option(rtl)
link_design $option(top)

foreach file $option(sdc) { read_sdc -read_dir /opt/signoff $file }

synthesize -effort high -stages $out/stages
write_hints $out/hints

write_netlist -flat -paths $out/$option(top).v
write_netlist $out/hierarchy.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
