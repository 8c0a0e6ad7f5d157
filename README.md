# Martin-BLE

Martin-BLE is the bit-loading and precoder-selection engine of a G.hn MIMO
powerline modem. From each noise-whitened 2x2 channel estimate it chooses a
unitary precoder for every group of eight carriers, smooths the per-stream SNR
across estimates, loads bits by Levin-Campello tightening under a power budget,
a target margin and a PSD mask, and sends the grouped tone map to the MAC. It
is one flat block, `martin_ble`, in SystemVerilog, built for sky130hd with nine
kit SRAMs on the fab's approved cell list. One layout serves two parts: the
block at 80 MHz and the speed grade `martin_ble_fast` at 100 MHz, in release
2.0's die with release 2.0's pins.

![routed layout](doc/images/layout.png)

The routed layout of release 3.0 (run 019), without fill and supply straps,
with the spare cell islands highlighted. `doc/images/clock_tree.png` shows its
clock nets alone.

**Status.** Release 3.0 is signed off at both clocks and is the hand-off:
both sign-off runs with `--record` gave SIGNOFF PASS (29 passed each) on
the layout of commits 6da482a (RTL) and dfda6e0 (constraints and flow), and
every project check and `make handoff handoff-check` passed on it (run 019).
`make signoff` from a fresh clone of commit 7bfc0d0 rebuilt the layout byte
for byte and gave SIGNOFF PASS for both (30 passed each, with the record
compared) and every project check, exit 0 in 93 minutes (run 019).

## Targets and results

Release 3.0's figures are from its two sign-off runs with `--record` (10 jobs
each, on the layout of commits 6da482a and dfda6e0, recorded in
`runs/signoff.csv`, run 019) and the project's own checks on the same layout.
Release 2.1's are from commit 7ebe4bf (run 016). Slacks are the sign-off
report's `setup_slack_MODE_CORNER_ns` and `hold_slack_MODE_CORNER_ns`. Every
path into or out of an SRAM, and the SRAMs' share of power and drop, rests on
their typical-only Liberty and is an estimate.

| target | limit | release 3.0 at 80 MHz (`martin_ble`) | release 3.0 at 100 MHz (`martin_ble_fast`) | release 2.1 at 80 MHz | source |
|---|---|---|---|---|---|
| setup, func | slack >= 0 at ss, tt, ff | +2.723 / +3.958 / +4.421 ns | +0.223 / +1.458 / +1.921 ns | +0.512 / +3.336 / +4.095 ns | sign-off |
| hold, func | slack >= 0 at ss, tt, ff | +0.446 / +0.201 / +0.094 ns | +0.446 / +0.201 / +0.094 ns | +0.300 / +0.154 / +0.092 ns | sign-off |
| setup, shift (20 MHz) | slack >= 0 at ss, tt, ff | +0.454 / +5.154 / +7.093 ns | +0.454 / +5.154 / +7.093 ns | +0.512 / +6.441 / +8.873 ns | sign-off |
| hold, shift | slack >= 0 at ss, tt, ff | +0.446 / +0.201 / +0.094 ns | +0.446 / +0.201 / +0.094 ns | +0.468 / +0.191 / +0.096 ns | sign-off |
| clock insertion delay | <= 3.5 ns at every corner, 0.1 ns inside since release 2.0 | 3.308 / 1.813 / 1.201 ns (ss / tt / ff) | the same layout | 3.303 / 1.814 / 1.200 ns | clock report on the sign-off parasitics |
| clock skew | <= 0.7 ns at every corner, 0.1 ns inside | 0.523 / 0.268 / 0.168 ns | the same layout | 0.497 / 0.260 / 0.171 ns | clock report on the sign-off parasitics |
| `clk_reg` insertion, skew | as above | 1.363 / 0.740 / 0.497 ns, 0.057 / 0.024 / 0.016 ns | the same layout | 1.733 / 0.974 / 0.664 ns, 0.096 / 0.084 / 0.065 ns | clock report |
| power, typical corner, workload activity | 80 MHz: <= 40.0 mW (the releases' own goal); 100 MHz: <= 50.0 mW | 39.38 mW, estimate | 49.16 mW, estimate | 39.34 mW, estimate | sign-off, workload run |
| clock network power | | 9.75 mW | 12.17 mW | 9.76 mW | power groups on the sign-off run |
| static IR drop, Liberty power | <= 3% each rail | 0.129% (2.32 mV) on VDD and VSS, estimate | 0.161% (2.90 mV) on VDD and VSS, estimate | 0.130% / 0.128%, estimate | sign-off |
| static IR drop, SRAMs at 4 mA (80 MHz) and 5 mA (100 MHz) | <= 3% each rail | 0.367% (6.61 mV) on VDD, 0.353% (6.36 mV) on VSS, estimate | 0.459% (8.26 mV) on VDD, 0.441% (7.94 mV) on VSS, estimate | not run | `make ir-specified` |
| removed cells in the routed netlist | 0 | 0 | the same netlist | 0 | approved-list check on the final DEF |
| clock network cells | clock buffers, inverters and gates only | `clkinv_1` 830, `clkinv_2` 170, `clkinv_4` 47, `clkinv_8` 119, `clkbuf_2` 1,332, `clkbuf_4` 565, `clkbuf_8` 154, `sdlclkp_2` 400, `sdlclkp_4` 175, 9 antenna diodes | the same layout | as release 2.0 | approved-list check on the final DEF |
| cells | within the locked ceiling of 74,000; about 37,000 asked | 42,908 synthesized, 702 spares in 24 islands, none used | the same netlist | 39,669 in the base | synthesis, floorplan and scan check |
| utilization | 45% at the start | 45.4% at the floorplan, 47.5% routed | the same layout | 47.5% routed | floorplan log, sign-off |
| outline, die area, pins | release 2.0's, 1.6:1 | 3,059.46 x 1,912.16 um, 272 pins as release 2.0's pin table | the same layout | the same | sign-off, hand-off pin check |
| search of a 4,096-carrier map | <= 36,999 cycles | 36,919 | 36,919 | 36,919 | testbench, workload run |
| greedy step | <= 6 cycles | 6 | 6 | 6 | testbench, workload run |
| scan | 9 chains, eight balanced within 5% | 1,175 to 1,176 flops (0.09%), 85 on `clk_reg`; every chain shifts | the same netlist | 1,170 to 1,172 (0.17%) | scan shift simulation of the routed netlist, floorplan and scan check |
| DRC, LVS, antennas | clean | 0 markers, 12 of 12, 0 | the same layout | 0, 12 of 12, 0 | sign-off |
| global route | no overflow | 225 tracks over the adjusted capacity on 0.1% of the die, 0 edges short of tracks; detailed routing 0 violations | the same layout | 237 tracks over the adjusted capacity | route log |
| coverage, mutants | 90% lines and branches; bars | 99.3% / 99.1%; 28 of 30 and 17 of 20 caught | the same RTL | 99.3% / 99.0%; 28 of 30, 18 of 20 | sign-off |

## What is open

- The global route leaves 225 tracks over the adjusted capacity where the gap tables fan out to the loader's key units; three trials to spread them failed or broke the clock tree (run 019, specification "Floorplan at 10 ns"). Detailed routing clears it.
- Mutants 3, 20, 92, 94 and 101 survive without a proof: `make mutant-proofs` leaves 3, 92, 94 and 101 undecided and finds 20 different at the precoder SRAM's data pins (`tb/README.rst` argues each).
- At a group size of 1 the tone map takes 26% longer to send than in release 2.1 (1,636 against 1,295 cycles for 512 groups with `tm_ready` held high), from the open-word count taken a cycle late.
- The packer stays beside the loader, not at the `tm_*` pins as the plan has it, because the tree reached the east edge at 3.908 ns.
- Carried over: the bench meets a `STATUS[5]` set with a same-cycle clear only on 8-carrier maps; three ~600 um repeater legs between spare islands (review row G4); review row E9 has no test; the gate copies are made in the layout, not in the RTL.

## Releases

| release | what | commit | rebuild |
|---|---|---|---|
| 3.0 | the block at 80 MHz and the fast grade at 100 MHz on one layout, release 2.1's function | 6da482a, dfda6e0 | `make signoff` |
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
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,mutants,coverage` at 80 MHz and `--only lock,design,bench` at 100 MHz, synthesis, the flow through placement with its checks, the equivalence proof, `signoff run --early` on the placed DEF for both configurations, the floorplan and scan check and its refusal of a damaged copy, the approved-list check, the reset X check and the scan shift simulation |
| `make synth`, `make lanes` | synthesis, and the per-unit cell count at two and three lanes |
| `make floorplan place cts final gds picture` | the layout stages, each saving its database |
| `make signoff` | everything from a clean checkout: the layout to GDS, sign-off of `martin_ble` and `martin_ble_fast`, the drop at the specified SRAM current (`make ir-specified`), and the project's own checks (clock report on the sign-off parasitics, power groups at both clocks, scan shift of the routed netlist, reset X on the RTL, the synthesized and the routed netlist with its refusal of damaged copies, approved-list check, floorplan and scan check); `SIGNOFF_JOBS` sets the sign-off runs' jobs |
| `make handoff`, `make handoff-check` | the hand-off views (GDS, abstract LEF, DEF, routed netlist with and without supplies, Liberty and SPEF per corner, SDC by corner for each grade's functional mode and for shift), and their read-back |
| `make power-groups`, `make clock-power` | power by cell group and clock part from a sign-off run, and the clock network's power estimated on a placed database |
| `make mutant-proofs`, `make mutant-miter` | proofs of the surviving mutants with the equivalence checker and with the open formal tools (each fails while any is open) |

`build/` holds every result and is never committed.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan), interface, integration notes, design review |
| `rtl/` | one module per file |
| `model/` | the reference model and the case generator |
| `tb/`, `tests/cases/` | the testbench and its generated case scripts |
| `constraints/` | SDC by mode, clock and interface; `clocks_func_fast.sdc` for 100 MHz |
| `flow/` | floorplan, pin table, power grid, placement, scan, spare cells, clock, routing, hand-off and GDS scripts |
| `checks/` | the project's own checks: clock report, scan shift, reset X, hand-off read-back, power breakdown |
| `tools/` | the tool layer (see `tools/README.rst`) |
| `signoff/` | the sign-off configurations of both grades, the drop configurations, the locked limits and the pending list |
| `runs/` | the runs table, the release history and a record of each run that decided something |
