# loads: the estimator is adjacent, the MAC is far
set_load 0.010 [get_ports ch_ready]
set_load 0.050 [get_ports {tm_valid tm_first tm_last tm_data[*]}]
set_load 0.020 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers. Before the clock tree that is the clock itself,
# and after it a reference register near the mean, so this file is sourced again once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# channel input, west edge
set channel_in [get_ports {ch_valid ch_last ch_data[*]}]
set_input_delay {*}$core_clock -max 5.0 $channel_in
set_input_delay {*}$core_clock -min 0.0 $channel_in
set_output_delay {*}$core_clock -max 5.0 [get_ports ch_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ch_ready]

# tone-map output, east edge
set tone_map_out [get_ports {tm_valid tm_first tm_last tm_data[*]}]
set_input_delay {*}$core_clock -max 6.8 [get_ports tm_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports tm_ready]
set_output_delay {*}$core_clock -max 6.8 $tone_map_out
set_output_delay {*}$core_clock -min 0.0 $tone_map_out

# register port, south edge
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clock -max 9.0 $register_in
set_input_delay {*}$reg_clock -min 0.0 $register_in
set_output_delay {*}$reg_clock -max 9.0 $register_out
set_output_delay {*}$reg_clock -min 0.0 $register_out

# scan ports at 40% of the period: chains 0 to 7 on clk_core, chain 8 on clk_reg
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 5.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$reg_clock -max 8.0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_clock -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_clock -max 5.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 5.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$reg_clock -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_clock -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {scan_out[8]}]

# resets
# Both resets are asserted asynchronously and released through a two-flop synchronizer of their own clock, so
# only the wire to the synchronizers' clears is bounded and its hold is not checked. A release that misses recovery
# at the first stage is resolved by the second.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
