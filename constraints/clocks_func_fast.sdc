# clk_core, 100 MHz for the fast speed grade
create_clock -name clk_core -period 10.0 [get_ports clk_core]

# clk_reg, 50 MHz, asynchronous to clk_core
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode: test_mode is tied low on the board, so the reset synchronizers are in the path
set_case_analysis 0 [get_ports test_mode]

# register port crossing
# clk_reg and clk_core are asynchronous. The request and acknowledge cross through two-flop synchronizers, and the
# address, write flag, write data and read data are held until the synchronized handshake qualifies them. A bound
# of one clk_core period lets the held words settle at least one cycle before they can be sampled.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
