set design martin_ble
set corner $::env(CORNER)

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILES) {
  read_sdc $sdc_file
}

# hold between the register groups of the two clocks, each direction
# A direction with no timed path fails as well as one with negative slack, since an exception that hides the
# paths would otherwise pass.
set failed 0
foreach {launch capture} {clk_reg clk_core clk_core clk_reg} {
  set paths [find_timing_paths -path_delay min -from [all_registers -clock $launch] -to [all_registers -clock $capture] \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set endpoints [llength $paths]
  if {$endpoints == 0} {
    puts "crossing hold $corner $launch to $capture: FAIL no timed path"
    set failed 1
    continue
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  set negative [llength [lsearch -all -inline -not [lmap path $paths {expr {[get_property $path slack] < 0}}] 0]]
  puts [format "crossing hold %s %s to %s: %s %d endpoints, %d below 0, worst %+.3f ns from %s to %s" \
    $corner $launch $capture $verdict $endpoints $negative $slack $start $end]
  if {$slack < 0} {
    set failed 1
  }
  if {[info exists ::env(REPORT)]} {
    sta::redirect_file_append_begin $::env(REPORT)
    report_checks -path_delay min -from [all_registers -clock $launch] -to [all_registers -clock $capture] \
      -fields {slew cap input_pins} -digits 3
    sta::redirect_file_end
  }
}

# hold repair cells (named hold*) on the paths from clk_reg to clk_core registers, counted at one corner
if {$corner ne $::env(REPAIR_CORNER)} {
  exit $failed
}
set from [all_registers -clock clk_reg]
set to [all_registers -clock clk_core]
set repair {}
foreach cell [get_cells -quiet hold*] {
  set pin [get_pins -quiet [get_full_name $cell]/A]
  if {[llength $pin] && [llength [find_timing_paths -path_delay min -from $from -through $pin -to $to]]} {
    dict incr repair [get_property $cell ref_name]
  }
}
set count [tcl::mathop::+ 0 {*}[dict values $repair]]
puts "crossing hold $corner repair cells on clk_reg to clk_core paths: $count [lsort -stride 2 [join $repair]]"
exit $failed
