# loads: in shift every port carries at least 20 fF, ch_ready included
set_load 0.020 [get_ports {ch_ready reg_ack reg_rdata[*] scan_out[*]}]
set_load 0.050 [get_ports {tm_valid tm_first tm_last tm_data[*]}]

# Port budgets count from the mean clock arrival at the registers. Every port is timed at 40% of the 50 ns period.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# ports on clk_core: channel, tone map, scan chains 0 to 7
set core_in [get_ports {ch_valid ch_last ch_data[*] tm_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {ch_ready tm_valid tm_first tm_last tm_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 20.0 $core_in
set_input_delay {*}$core_clock -min 0.0 $core_in
set_output_delay {*}$core_clock -max 20.0 $core_out
set_output_delay {*}$core_clock -min 0.0 $core_out

# ports on clk_reg: register port, scan chain 8
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[8]}]
set reg_out [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$reg_clock -max 20.0 $reg_in
set_input_delay {*}$reg_clock -min 0.0 $reg_in
set_output_delay {*}$reg_clock -max 20.0 $reg_out
set_output_delay {*}$reg_clock -min 0.0 $reg_out

# scan enable
# The tester drives both clocks and scan_en from one timebase, so scan_en is timed against clk_core alone and
# reaches the clk_reg flops over the shift period as well. A second delay against clk_reg would pair its early
# clock with the late clk_core flops and ask for hold that no tester edge needs.
set_input_delay {*}$core_clock -max 20.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# resets
# In test mode each reset pin drives every clear of its domain through the synchronizer bypass, and the tester
# changes it only with the clocks stopped. The bound covers the reset tree, and its hold is not checked.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# register port crossing
# The tester pulses both clocks from one timebase, so a capture edge reaches the clk_reg and clk_core flops
# together and the paths between them get their hold check like any other path. The bound of the functional
# crossing stays in place, tighter than the shift period.
# The bounds start at registers only. scan_en has an input delay against each clock, and a bound from a clock
# would also catch its path into the other clock's flops, which the tester drives against that clock itself.
set_max_delay 10.0 -ignore_clock_latency -from [all_registers -clock clk_reg] -to [all_registers -clock clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [all_registers -clock clk_core] -to [all_registers -clock clk_reg]
