include = "signoff/martin_ble.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/martin_ble/eco/synth/martin_ble.v"
def = "build/martin_ble/eco/final/martin_ble.def"
gds = "build/martin_ble/eco/final/martin_ble.gds"

# The ECO starts from release 1.2's routed layout, which make rebuilds from the frozen sources.
[frozen]
start = "build/martin_ble/final/martin_ble.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.3 adds the MAP_BITS register and the revision in ID as a functional ECO on release 1.2's routed database"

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
lef = "build/martin_ble/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/martin_ble/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/martin_ble/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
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
# POWER FEED: flow/pdn.tcl writes the met5 strap ends on the west and east edges to
# build/martin_ble/floorplan/power_sources.toml. They move with the outline, so they are copied here as sources.VDD
# and sources.VSS once the outline is frozen. Until then the grid is fed over its supply pins, which are those same
# strap ends.
[power]
mode = "func"

# The ECO's own goals: release 1.2's power goal, and no more rerouted nets than twice the count that the
# specification derives for the change (2,850).
[[goal]]
figure = "power_mw"
max = 40.0

[[goal]]
figure = "nets_rerouted"
max = 5700
