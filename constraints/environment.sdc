# drivers
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {rst_core_n rst_reg_n test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {ch_valid ch_last ch_data[*] tm_ready}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the SRAMs have a typical view only, so their own delays get twice the margin
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The SRAMs' 0.04 ns limit on address and mask pins is met by no cell of the kit. The flow reads a copy of their
# Liberty without it, and every net, those pins included, is held to this limit instead.
set_max_transition 0.75 [current_design]
