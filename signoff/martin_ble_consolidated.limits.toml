# Martin-BLE consolidated, the specification's limits for the derivative martin_ble_consolidated: the block's
# limits with the bit tables on two 2 KB macros, seven macros in an outline of its own, and the releases' power goal

kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# sign-off corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# channel input, west edge, estimator adjacent
[[timing.port]]
name = ["ch_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 10

# tone-map output, east edge, MAC far
[[timing.port]]
name = ["tm_*"]
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]
load_ff = 50

# register port, south edge, on clk_reg
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
load_ff = 20

# scan shift and capture at 20 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["clk_core", "clk_reg"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# search throughput: a 4,096-carrier estimate with the input never stalled
[[goal]]
figure = "bench_search_cycles"
max = 36999

# one greedy tightening step without contention
[[goal]]
figure = "bench_step_cycles"
max = 6

# outline at 1.6:1 and 45% starting utilization with seven macros (1,897,939 um2): about 5.36 mm2 for release
# 3.0's cells, with room for the derivative's own
[[goal]]
figure = "die_area_um2"
max = 5400000

# power at the typical corner with the workload's activity, as the block's releases since 1.2
[[goal]]
figure = "power_mw"
max = 40.0
