source flow/setup.tcl

source flow/post_tree.tcl
estimate_parasitics -placement
report_modes "tree built"

# port buffers
# Every port that switches needs a buffer of its own, and a buffer at the pin
# also keeps the long wire from the port off the antenna rules.
buffer_ports -inputs -outputs

# Setup repair takes out buffers it finds useless, and once took the buffer of
# rst_core_n, which left the port on a flop directly. The input buffers, and
# the double buffers that placement may have put there instead, are kept as
# they are from here on. Output buffers stay free, since repair must size them
# for the 50 fF of the tone-map ports.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__buf* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# slew, load and fanout
# The estimates from the technology LEF give about 40% of the wire
# capacitance that the kit's extraction rules find on the routed layout, so
# the margins are wide. Long wires are cut as well, because the router's
# timer counts less slew degradation along a resistive wire than sign-off's.
set slew_margin 40
set cap_margin 40
set max_wire_length 800
set start [clock seconds]
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement

# setup, then hold, on every scene of both modes
# On the first routed layout the slow corner lost 1.9 ns from the placement
# estimate to extraction, which the setup margin takes up ahead of routing.
set setup_margin 1.5
set hold_margin 0.1
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
puts "clock repair: [expr {[clock seconds] - $start}] s"

estimate_parasitics -placement
report_modes "clock repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# scan_en must reach its flops through a buffer tree
set scan_en_net [[$block findBTerm scan_en] getNet]
puts "clock repair: scan_en drives [llength [$scan_en_net getITerms]] pins from the port"
report_design_area

set stage_dir $build_dir/clock_repair
file mkdir $stage_dir
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
