include = "signoff/martin_ble_consolidated.limits.toml"
design = "design_consolidated.json"
patience = 3

# The derivative is release 3.0's sources with the bit tables on two 2 KB macros, synthesized with the block's script
# and laid out by the block's stages with its own outline, memory places, pins, grid and spare grid.
[files]
synth = "build/martin_ble_consolidated/synth/martin_ble.v"
def = "build/martin_ble_consolidated/final/martin_ble.def"
gds = "build/martin_ble_consolidated/final/martin_ble.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/clocks_func.sdc", "constraints/scan_off.sdc", "constraints/environment.sdc", "constraints/ports_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks_shift.sdc", "constraints/environment.sdc", "constraints/ports_shift.sdc"]

# Functional mode times the scan ports too, since the stitched chains reach them, at the 40% of the period that the
# shift mode asks.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# SRAMs: the flow's LEF copies carry an antenna gate area on every input, which the kit's LEF lacks
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/martin_ble_consolidated/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/martin_ble_consolidated/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro*/addr0*", "*u_macro*/addr1*", "*u_macro*/wmask0*"]
reason = "The SRAM Liberty limits the transition at its address and mask pins to 0.04 ns, which no cell of the kit meets. These pins are held to the SDC's max transition instead."

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop for its scan twin after the floorplan and stitches nine chains after the first placement. The RTL carries the scan ports, with scan_out tied low."

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.cross_req"]
reason = "register request from clk_reg into clk_core, two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_ack_n"]
reason = "register acknowledge from clk_core into clk_reg, two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.cross_we", "u_regport.cross_addr", "u_regport.cross_wdata"]
reason = "held from the request until the acknowledge; clk_core reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_rdata"]
reason = "held from the acknowledge; clk_reg loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every clear from the pin with the clocks stopped"

# IR drop at the typical corner, with the activity of the workload run.
# The grid is fed at the met5 strap ends on the west and east edges, which are its supply pins. The two lists below
# are flow/pdn.tcl's power_sources.toml for the derivative's outline, copied in unchanged.
[power]
mode = "func"
sources.VDD = [["met5", 2.000, 1792.480], ["met5", 2913.940, 1792.480], ["met5", 2.000, 1738.080], ["met5", 2913.940, 1738.080], ["met5", 2.000, 1683.680], ["met5", 2913.940, 1683.680], ["met5", 2.000, 1629.280], ["met5", 2913.940, 1629.280], ["met5", 2.000, 1574.880], ["met5", 2913.940, 1574.880], ["met5", 2.000, 1520.480], ["met5", 2913.940, 1520.480], ["met5", 2.000, 1466.080], ["met5", 2913.940, 1466.080], ["met5", 2.000, 1411.680], ["met5", 2913.940, 1411.680], ["met5", 2.000, 1357.280], ["met5", 2913.940, 1357.280], ["met5", 2.000, 1302.880], ["met5", 2913.940, 1302.880], ["met5", 2.000, 1248.480], ["met5", 2913.940, 1248.480], ["met5", 2.000, 1194.080], ["met5", 2913.940, 1194.080], ["met5", 2.000, 1139.680], ["met5", 2913.940, 1139.680], ["met5", 2.000, 1085.280], ["met5", 2913.940, 1085.280], ["met5", 2.000, 1030.880], ["met5", 2913.940, 1030.880], ["met5", 2.000, 976.480], ["met5", 2913.940, 976.480], ["met5", 2.000, 922.080], ["met5", 2913.940, 922.080], ["met5", 2.000, 867.680], ["met5", 2913.940, 867.680], ["met5", 2.000, 813.280], ["met5", 2913.940, 813.280], ["met5", 2.000, 758.880], ["met5", 2913.940, 758.880], ["met5", 2.000, 704.480], ["met5", 2913.940, 704.480], ["met5", 2.000, 650.080], ["met5", 2913.940, 650.080], ["met5", 2.000, 595.680], ["met5", 2913.940, 595.680], ["met5", 2.000, 541.280], ["met5", 2913.940, 541.280], ["met5", 2.000, 486.880], ["met5", 2913.940, 486.880], ["met5", 2.000, 432.480], ["met5", 2913.940, 432.480], ["met5", 2.000, 378.080], ["met5", 2913.940, 378.080], ["met5", 2.000, 323.680], ["met5", 2913.940, 323.680], ["met5", 2.000, 269.280], ["met5", 2913.940, 269.280], ["met5", 2.000, 214.880], ["met5", 2913.940, 214.880], ["met5", 2.000, 160.480], ["met5", 2913.940, 160.480], ["met5", 2.000, 106.080], ["met5", 2913.940, 106.080], ["met5", 2.000, 51.680], ["met5", 2913.940, 51.680]]
sources.VSS = [["met5", 2.000, 1765.280], ["met5", 2913.940, 1765.280], ["met5", 2.000, 1710.880], ["met5", 2913.940, 1710.880], ["met5", 2.000, 1656.480], ["met5", 2913.940, 1656.480], ["met5", 2.000, 1602.080], ["met5", 2913.940, 1602.080], ["met5", 2.000, 1547.680], ["met5", 2913.940, 1547.680], ["met5", 2.000, 1493.280], ["met5", 2913.940, 1493.280], ["met5", 2.000, 1438.880], ["met5", 2913.940, 1438.880], ["met5", 2.000, 1384.480], ["met5", 2913.940, 1384.480], ["met5", 2.000, 1330.080], ["met5", 2913.940, 1330.080], ["met5", 2.000, 1275.680], ["met5", 2913.940, 1275.680], ["met5", 2.000, 1221.280], ["met5", 2913.940, 1221.280], ["met5", 2.000, 1166.880], ["met5", 2913.940, 1166.880], ["met5", 2.000, 1112.480], ["met5", 2913.940, 1112.480], ["met5", 2.000, 1058.080], ["met5", 2913.940, 1058.080], ["met5", 2.000, 1003.680], ["met5", 2913.940, 1003.680], ["met5", 2.000, 949.280], ["met5", 2913.940, 949.280], ["met5", 2.000, 894.880], ["met5", 2913.940, 894.880], ["met5", 2.000, 840.480], ["met5", 2913.940, 840.480], ["met5", 2.000, 786.080], ["met5", 2913.940, 786.080], ["met5", 2.000, 731.680], ["met5", 2913.940, 731.680], ["met5", 2.000, 677.280], ["met5", 2913.940, 677.280], ["met5", 2.000, 622.880], ["met5", 2913.940, 622.880], ["met5", 2.000, 568.480], ["met5", 2913.940, 568.480], ["met5", 2.000, 514.080], ["met5", 2913.940, 514.080], ["met5", 2.000, 459.680], ["met5", 2913.940, 459.680], ["met5", 2.000, 405.280], ["met5", 2913.940, 405.280], ["met5", 2.000, 350.880], ["met5", 2913.940, 350.880], ["met5", 2.000, 296.480], ["met5", 2913.940, 296.480], ["met5", 2.000, 242.080], ["met5", 2913.940, 242.080], ["met5", 2.000, 187.680], ["met5", 2913.940, 187.680], ["met5", 2.000, 133.280], ["met5", 2913.940, 133.280], ["met5", 2.000, 78.880], ["met5", 2913.940, 78.880], ["met5", 2.000, 24.480], ["met5", 2913.940, 24.480]]
