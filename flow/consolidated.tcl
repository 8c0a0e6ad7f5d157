# martin_ble_consolidated: the bit tables on two 2 KB macros in an outline of
# its own. The specification derives each figure.

# outline
set die_size {2915.94 1822.40}

# memories: the bit tables are the SNR banks' macro type, told apart by their
# wrapper
set bits_master sky130_sram_2kbyte_1rw1r_32x512_8
set memory_counts {4 2 1}
set south_slots {bits 0 R180 prec 0 MX bits 1 MX}

# memory rows: channels from west to east, 50 um where port-0 pins face each
# other, 40 um where only port-1 tie-offs do
set north_channels {50.25 40.0 50.25}
set south_channels {60.0 60.0}
set south_east_end 25.0
set west_gap_target 450.0

# a strip along the band side of the south row left to the wires into the
# bit tables' and the precoder's port-0 pins; none along the north row, whose
# capture registers must stay next to the SNR banks' read data pins
set pin_edge_keepout {20.0 0}

# power grid: half the block's met4 straps, for the signal tracks beside
# their via stacks
set strap4_pitch 55.2

# pins: ports, edge, first and last place along the edge in um, layer
set pin_groups {
  {ch_last ch_ready ch_valid}            west  760.0  766.0 met3
  {ch_data*}                             west  780.0 1020.0 met3
  {tm_first tm_last tm_ready tm_valid}   east  760.0  768.0 met3
  {tm_data*}                             east  780.0  980.0 met3
  {clk_core}                             south  20.0   20.0 met2
  {scan_in*}                             south  60.0   92.0 met2
  {scan_en}                              south 100.0  100.0 met2
  {scan_out*}                            south 108.0  140.0 met2
  {rst_core_n}                           south 150.0  150.0 met2
  {clk_reg}                              south 160.0  160.0 met2
  {test_mode}                            south 170.0  170.0 met2
  {rst_reg_n}                            south 180.0  180.0 met2
  {reg_ack reg_req reg_we}               south 190.0  198.0 met2
  {reg_addr*}                            south 206.0  250.0 met2
  {reg_wdata*}                           south 258.0  320.0 met2
  {reg_rdata*}                           south 328.0  390.0 met2
}

# placement: the gap tables' fanout and the register file's flops padded,
# so that the key units spread along the tables' nets
set placement_density 0.55
set spread_sources {u_regs.active_inc* u_regs.active_req*}
set spread_depth 3
set spread_padding 5
set register_padding 2

# routing: congestion relief after the repair on the global routes, and a
# buffer on every SRAM output net routed longer than 100 um
set relief_rounds 12
set macro_wire_limit 100

# spare grid: three rows about 300 um apart, 150 um inside the band's edges,
# islands 290 um apart in line from 145 um inside the core's west edge, so
# that every point of the band is within 300 um of a kit, and two islands in
# each of the west gap and the free east end of the south row
set grid_rows {600 910 1220}
set grid_columns {155 445 735 1025 1315 1605 1895 2185 2475 2765}
set grid_shift 0
set grid_extra {{120 150} {350 150} {2545 150} {2785 150}}

# targets of the floorplan and scan check
set check_targets {
  target_aspect 1.6
  die_area_limit 5400000
  channel_least 40.0
  target_memories {4 2 1}
  target_south_orients {R180 MX MX}
  spare_island_section {{Spare islands of the derivative} {Scan chains of the derivative}}
}
