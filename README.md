# Martin-BLE

Martin-BLE is the bit-loading and precoder-selection engine of a G.hn MIMO
powerline modem. From each noise-whitened 2x2 channel estimate it chooses a
unitary precoder for every group of eight carriers, smooths the per-stream SNR
across estimates, loads bits by Levin-Campello tightening under a power budget,
a target margin and a PSD mask, and sends the grouped tone map to the MAC. It
is one flat block, `martin_ble`, in SystemVerilog, built for sky130hd with nine
kit SRAMs on the fab's approved cell list. One layout serves two parts: the
block at 80 MHz and the speed grade `martin_ble_fast` at 100 MHz, in release
2.0's die with release 2.0's pins. The derivative `martin_ble_consolidated`
keeps the same function with the bit tables on two 2 KB macros, seven SRAMs
in a smaller die, at 80 MHz.

![routed layout](doc/images/layout.png)

The routed layout of release 3.2 (run 021), without fill and supply straps,
with the spare cell islands highlighted. `doc/images/clock_tree.png` shows its
clock nets alone, and `doc/images/consolidated_layout.png` the derivative's
layout (run 021).

**Status.** Release 3.2 is the block's hand-off: release 3.0's block at both
clocks and release 3.1's derivative `martin_ble_consolidated`, laid out again
with the shift mode's hold checks between the `clk_reg` and `clk_core`
registers in place. Its sign-off runs with `--record` on the layouts of
commit 4434995 gave SIGNOFF PASS for `martin_ble`, `martin_ble_fast` and
`martin_ble_consolidated`, and every project check and both hand-off
read-backs passed (run 021). `make signoff` from a clean checkout of
commit 78ecc68 rebuilt both layouts byte for byte and passed every level
again with the record compared, with every project check (exit 0, run 021).

## Targets and results

The figures are from release 3.2's three sign-off runs with `--record` (10
jobs each, on the layouts of commit 4434995, recorded in `runs/signoff.csv`,
run 021) and the project's own checks on the same layouts. Slacks are the sign-off
report's `setup_slack_MODE_CORNER_ns` and `hold_slack_MODE_CORNER_ns`. Every
path into or out of an SRAM, and the SRAMs' share of power and drop, rests on
their typical-only Liberty and is an estimate.

| target | limit | release 3.2 at 80 MHz (`martin_ble`) | release 3.2 at 100 MHz (`martin_ble_fast`) | release 3.2 derivative at 80 MHz (`martin_ble_consolidated`) | source |
|---|---|---|---|---|---|
| setup, func | slack >= 0 at ss, tt, ff | +2.709 / +3.972 / +4.451 ns | +0.209 / +1.472 / +1.951 ns | +0.873 / +3.578 / +4.218 ns | sign-off |
| hold, func | slack >= 0 at ss, tt, ff | +0.472 / +0.200 / +0.093 ns | +0.472 / +0.200 / +0.093 ns | +0.425 / +0.168 / +0.087 ns | sign-off |
| setup, shift (20 MHz) | slack >= 0 at ss, tt, ff | +0.265 / +5.034 / +7.009 ns | +0.265 / +5.034 / +7.009 ns | +2.147 / +5.995 / +7.544 ns | sign-off |
| hold, shift | slack >= 0 at ss, tt, ff | +0.491 / +0.200 / +0.093 ns; `clk_reg` to `clk_core` registers +0.831 / +0.364 / +0.201 ns | +0.491 / +0.200 / +0.093 ns | +0.434 / +0.168 / +0.087 ns; `clk_reg` to `clk_core` registers +0.802 / +0.370 / +0.220 ns | sign-off; `make crossing-hold` on sign-off's parasitics |
| clock insertion delay | <= 3.5 ns at every corner, 0.1 ns inside since release 2.0 | 3.325 / 1.821 / 1.206 ns (ss / tt / ff) | the same layout | 3.138 / 1.733 / 1.157 ns | clock report on the sign-off parasitics |
| clock skew | <= 0.7 ns at every corner, 0.1 ns inside | 0.520 / 0.265 / 0.169 ns | the same layout | 0.522 / 0.261 / 0.171 ns | clock report on the sign-off parasitics |
| `clk_reg` insertion, skew | as above | 1.370 / 0.744 / 0.499 ns, 0.043 / 0.027 / 0.018 ns | the same layout | 1.740 / 0.958 / 0.647 ns, 0.096 / 0.053 / 0.036 ns | clock report |
| power, typical corner, workload activity | 80 MHz: <= 40.0 mW (the releases' own goal); 100 MHz: <= 50.0 mW | 39.40 mW, estimate | 49.19 mW, estimate | 38.16 mW, estimate (<= 40.0 mW, locked) | sign-off, workload run |
| clock network power | no limit | 9.77 mW | 12.19 mW | 10.15 mW | power groups on the sign-off run |
| static IR drop, Liberty power | <= 3% each rail | 0.129% (2.32 mV) on VDD and VSS, estimate | 0.161% (2.90 mV) on VDD and VSS, estimate | 0.145% (2.62 mV) on VDD, 0.136% (2.45 mV) on VSS, estimate | sign-off |
| static IR drop, SRAMs at 4 mA (80 MHz) and 5 mA (100 MHz) | <= 3% each rail | 0.367% (6.61 mV) on VDD, 0.353% (6.36 mV) on VSS, estimate | 0.459% (8.26 mV) on VDD, 0.441% (7.95 mV) on VSS, estimate | 0.307% (5.53 mV) on VDD, 0.279% (5.03 mV) on VSS at 4 mA, estimate (`make consolidated-ir-specified`) | `make ir-specified` |
| removed cells in the routed netlist | 0 | 0 | the same netlist | 0 | approved-list check on the final DEF |
| clock network cells | clock buffers, inverters and gates only | `clkinv_1` 830, `clkinv_2` 170, `clkinv_4` 47, `clkinv_8` 119, `clkbuf_2` 1,332, `clkbuf_4` 565, `clkbuf_8` 154, `sdlclkp_2` 400, `sdlclkp_4` 175, 13 antenna diodes | the same layout | `clkinv_1` 1,062, `clkinv_2` 196, `clkinv_4` 62, `clkinv_8` 125, `clkbuf_2` 1,573, `clkbuf_4` 489, `clkbuf_8` 120, `sdlclkp_2` 514, `sdlclkp_4` 127, 8 antenna diodes | approved-list check on the final DEF |
| cells | within the locked ceiling of 74,000; about 37,000 asked | 42,908 synthesized, 702 spares in 24 islands, none used | the same netlist | 39,626 synthesized, 1,219 spares in 43 islands, none used | synthesis, floorplan and scan check |
| utilization | 45% at the start | 45.4% at the floorplan, 47.6% routed | the same layout | 44.98% at the floorplan, 47.7% routed | floorplan log, sign-off |
| outline, die area, pins | release 2.0's, 1.6:1; derivative 1.6:1 at 45% from its netlist | 3,059.46 x 1,912.16 um, 272 pins as release 2.0's pin table | the same layout | 2,915.94 x 1,822.40 um, 5,314,009 um2 (<= 5,400,000, locked), 272 pins | sign-off, hand-off pin check |
| search of a 4,096-carrier map | <= 36,999 cycles | 36,919 | 36,919 | 36,919 | testbench, workload run |
| greedy step | <= 6 cycles | 6 | 6 | 6 | testbench, workload run |
| scan | 9 chains, eight balanced within 5% | 1,175 to 1,176 flops (0.09%), 85 on `clk_reg`; every chain shifts | the same netlist | 1,175 to 1,176 flops (0.09%), 85 on `clk_reg`; every chain shifts | scan shift simulation of the routed netlist, floorplan and scan check |
| DRC, LVS, antennas | clean | 0 markers, 12 of 12, 0 | the same layout | 0 markers, 11 of 11, 0 | sign-off |
| global route | no overflow | 261 tracks over the adjusted capacity on 243 gcell edges, 0 edges short of tracks; detailed routing 0 violations | the same layout | 2 edges over the adjusted capacity by one track each (286 tracks with the block's settings), 0 edges short of tracks; detailed routing 0 violations | route log |
| coverage, mutants | 90% lines and branches; bars | 99.3% / 99.1%; 28 of 30 and 17 of 20 caught | the same RTL | 99.3% / 99.1%; 28 of 30 and 17 of 20 caught | sign-off |

## What is open

- The global route of the block leaves 261 tracks over the adjusted capacity where the gap tables fan out to the loader's key units (run 021, specification "Floorplan at 10 ns"). The derivative's floorplan spreads those units along the fanout and takes its first global route from 286 tracks to 6, but after the repair and the relief rounds 2 edges stay over by one track each, at the north row's middle, and detailed routing starts from there (runs 020 and 021, specification "Routing demand", review row J5). Detailed routing clears both.
- Mutants 3, 20, 92, 94 and 101 survive without a proof, in both designs: `make mutant-proofs` leaves 3, 92, 94 and 101 undecided and finds 20 different at the precoder SRAM's data pins (`tb/README.rst` argues each).
- At a group size of 1 a tone map of 4,096 carriers takes 1,625 cycles from header to last word against release 2.1's 1,284, from the open-word count taken a cycle late; the interface document gives the rate by group size.
- The packer stays beside the loader, not at the `tm_*` pins as the plan has it, because the tree reached the east edge at 3.908 ns.
- The derivative's spare grid reaches every point of the band within 300 um, but the notch above the precoder and the outer corners of the west gap and the east end lie up to 315, 351 and 355 um from a kit, and the floorplan check does not measure the reach (review row J1).
- Carried over: the bench meets a `STATUS[5]` set with a same-cycle clear only on 8-carrier maps; three ~600 um repeater legs between spare islands (review row G4); review row E9 has no test; the gate copies are made in the layout, not in the RTL.

## Releases

| release | what | commit | rebuild |
|---|---|---|---|
| 3.2 | release 3.0's block and release 3.1's derivative laid out again with hold timed and repaired between the `clk_reg` and `clk_core` registers in the shift mode | 4434995 | `make signoff` |
| 3.1 | derivative `martin_ble_consolidated`: the bit tables on two 2 KB macros, 5,314,009 um2 at 80 MHz; release 3.0 unchanged | 49a1c9e | `make signoff` at 8b54264 |
| 3.0 | the block at 80 MHz and the fast grade at 100 MHz on one layout, release 2.1's function | 6da482a, dfda6e0 | `make signoff` at 8b54264 |
| 2.2 | derivative `martin_ble_compact` in 70% of the die | 7ebe4bf | `make compact-level-signoff` at that commit |
| 2.1 | metal-only ECO on 2.0: `STATUS[5]`, revision 2 | 7ebe4bf | `make eco-signoff` at that commit |
| 2.0 | base layout with spare cells and revision ties | 7ebe4bf | `make level-signoff` at that commit |
| 1.3 | `MAP_BITS` as an ECO on 1.2 | 3d643bd | see `runs/README.rst` |

The release history is in `runs/README.rst`.

## Building

The project needs the machine's EDA tools: the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Magic, Netgen and Verilator, the sky130A PDK under `$PDK_ROOT`, and
the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is
signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,mutants,coverage` at 80 MHz and `--only lock,design,bench` at 100 MHz, synthesis, the flow through placement with its checks, the equivalence proof, `signoff run --early` on the placed DEF for both configurations, the floorplan and scan check and its refusal of a damaged copy, the approved-list check, the reset X check, the scan shift simulation, the side-by-side comparison and the tone-map rate check with their bad inputs; then the same for the derivative (`make consolidated-ci`: `--only lock,design,bench`, its flow through placement, the floorplan and scan check with its bad input, the equivalence proof, `--early` and the approved-list check) |
| `make synth`, `make lanes` | synthesis, and the per-unit cell count at two and three lanes |
| `make floorplan place cts final gds picture` | the layout stages, each saving its database |
| `make signoff` | everything from a clean checkout: the block's layout to GDS, sign-off of `martin_ble` and `martin_ble_fast`, the drop at the specified SRAM current (`make ir-specified`), and the project's own checks (clock report on the sign-off parasitics, power groups at both clocks, scan shift of the routed netlist, reset X on the RTL, the synthesized and the routed netlist with its refusal of damaged copies, approved-list check, floorplan and scan check, shift-mode hold between the two clocks' registers with its bad input); then the same for the derivative (`make consolidated-level-signoff`); `SIGNOFF_JOBS` sets the sign-off runs' jobs |
| `make consolidated-TARGET` | any target of the block for the derivative, in `build/martin_ble_consolidated` with `design_consolidated.json` and `flow/consolidated.tcl` (`consolidated-final`, `consolidated-handoff`, `consolidated-handoff-check`, ...) |
| `make compare`, `make tonemap-rate` | release 3.0 and the derivative simulated side by side under every bench run, every output compared in every cycle (`make compare-bad` and `make assertions-bad` give it and the derivative's assertions damaged copies); a tone map's send time by group size against the interface document |
| `make handoff`, `make handoff-check` | the hand-off views (GDS, abstract LEF, DEF, routed netlist with and without supplies, Liberty and SPEF per corner, SDC by corner for each grade's functional mode and for shift), and their read-back |
| `make power-groups`, `make clock-power` | power by cell group and clock part from a sign-off run, and the clock network's power estimated on a placed database |
| `make mutant-proofs`, `make mutant-miter` | proofs of the surviving mutants with the equivalence checker and with the open formal tools (each fails while any is open) |

`build/` holds every result and is never committed.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan), interface, integration notes, design review |
| `rtl/` | one module per file; `ble_sram_bits_pair.sv` is the derivative's (define `BIT_TABLES_PAIR`) |
| `model/` | the reference model and the case generator |
| `tb/`, `tests/cases/` | the testbench and its generated case scripts |
| `constraints/` | SDC by mode, clock and interface; `clocks_func_fast.sdc` for 100 MHz |
| `flow/` | floorplan, pin table, power grid, placement, scan, spare cells, clock, routing, hand-off and GDS scripts; `consolidated.tcl` and `consolidated.mk` for the derivative |
| `checks/` | the project's own checks: clock report, scan shift, reset X, hand-off read-back, power breakdown, side-by-side comparison, tone-map rate, hold between the two clocks in the shift mode |
| `tools/` | the tool layer (see `tools/README.rst`) |
| `signoff/` | the sign-off configurations of both grades and of the derivative, the drop configurations, the locked limits and the pending list |
| `runs/` | the runs table, the release history and a record of each run that decided something |
