source flow/setup.tcl
source flow/post_tree.tcl

set stage_dir $build_dir/eco/final
file mkdir $stage_dir

# the spliced layout, read from its DEF
check_placement
write_layout $stage_dir

# the touched nets: length, driver and antennas
set channel [open [setting ECO_TOUCHED $build_dir/eco/edit/touched.txt]]
set touched [split [string trim [read $channel]] "\n"]
close $channel
set longest {0 {} {}}
foreach net_name $touched {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  if {$length > [lindex $longest 0]} {
    set longest [list $length $net_name $driver]
  }
}
puts [format "eco: longest touched net %s, %.1f um, driven by %s" [lindex $longest 1] [lindex $longest 0] [lindex $longest 2]]
puts "antennas: [check_antennas -report_file $stage_dir/antenna.rpt] nets break the rules"

# timing on the kit's extraction
extract_corners $stage_dir/spef
report_modes "eco"
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner [list $slow_corner $fast_corner] {
  report_checks -through [get_pins spare_registers_sdfrtp_0/Q] -path_delay max -scene $corner -format end
  report_checks -to [get_pins spare_registers_sdfrtp_0/D] -path_delay max -scene $corner -format end
  report_checks -to [get_pins {u_regs.cross_rdata\[5\]$_DFF_P_/D}] -path_delay max -scene $corner -format end
}
report_checks -to [get_pins spare_registers_sdfrtp_0/SCD] -path_delay min -scene [mode_scene shift $fast_corner] -format end
report_checks -from [get_pins spare_registers_sdfrtp_0/CLK] -path_delay min -scene [mode_scene shift $fast_corner] -format end
