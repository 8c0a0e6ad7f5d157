# scan shift and capture at 20 MHz, both clocks from the tester
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan mode: test_mode bypasses the reset synchronizers, and scan_en stays free so that shift and capture are timed
set_case_analysis 1 [get_ports test_mode]
