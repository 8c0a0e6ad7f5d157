# Martin-BLE

Martin-BLE is the bit-loading and precoder-selection engine of a G.hn MIMO
powerline modem. From each noise-whitened 2x2 channel estimate it chooses a
unitary precoder for every group of eight carriers, smooths the per-stream SNR
across estimates, loads bits by Levin-Campello tightening under a power budget,
a target margin and a PSD mask, and sends the grouped tone map to the MAC. It
is one flat block, `martin_ble`, in SystemVerilog, built for sky130hd with nine
kit SRAMs at 80 MHz on the fab's approved cell list.

![routed layout](doc/images/layout.png)

The picture is the routed layout of release 2.1 (run 016,
`runs/016-release-2.1.rst`), without fill and supply straps, with the 24
spare cell islands highlighted; `doc/images/clock_tree.png` shows release
2.0's clock nets alone, which release 2.1 does not change.

Release 2.1 is a metal-only change of release 2.0. It adds `STATUS[5]`, a
sticky flag that tells the MAC's firmware that at least one map since its
last clear was cut short by `STEP_LIMIT`, and reads revision 2 in `ID`
(0x424C_E022 at `LANES` = 2). The fix is wired from 23 of release 2.0's spare
cells and its revision tie cells by a script on release 2.0's routed
database, so only the masks from `mcon` to met4 change. Release 2.0's RTL,
bench, cases and scripts stay frozen, and `make` rebuilds its layout byte for
byte (DEF `830a13fd...`, GDS `43c378ca...`); the change to the RTL, model,
case generator, bench and interface is a set of patches in `eco/` that make
applies to a copy under `build/eco/src`.

Release 2.0 (commit 571cf40, run 015) is the base layout: release 1.3's
function in the RTL, the revision bits from tie cells, and 24 islands of
spare cells. It stays reproducible from its commit, as does release 1.3
(commit 3d643bd, runs 013 and 014: `git checkout 3d643bd` in a clean
checkout and `make signoff` rebuild release 1.2's layout byte for byte, the
functional ECO on it and both sign-off runs). Release 1.2 is commit dc7b591
(run 012), release 1.1 commit f44526f (runs 009 and 010), and release 1.0
commit 71ff03c (run 008).

**Status: release 2.1 is signed off at the specification's targets and is
the hand-off.** The ECO's sign-off run with `--record` gave SIGNOFF PASS
(30 passed) on the ECO layout of commit 267f7f1, with 34 nets rerouted, no
cell added, removed, moved or resized, and only the masks from `mcon` to met4
changed; the clock report, power groups, routed scan shift, reset X,
approved-list, floorplan and scan checks and the mask comparison pass on the
same layout, and `make handoff handoff-check` passes on it. Release 2.0's
configuration passed at its record run on the same base layout, which make
rebuilds byte for byte. `make signoff` from a fresh clone of commit da58c28 with an empty build
folder then rebuilt release 2.0's layout byte for byte (DEF `830a13fd...`,
GDS `43c378ca...`) and the ECO layout byte for byte as the local run (DEF
`50537451...`, GDS `9868a6b9...`), gave SIGNOFF PASS for `martin_ble` (30
passed) and `martin_ble_eco` (31 passed) with the record compared, passed
every project check on both layouts and the mask comparison, and `make
handoff handoff-check` passed on the ECO layout; 86 minutes to the end of
the sign-off with 10 sign-off jobs, exit 0 (run 016).

## Targets and results

Release 2.1's figures are from the ECO's sign-off run (`signoff run
signoff/martin_ble_eco.toml --record`, 8 threads, on the ECO layout of commit
267f7f1 (the ECO stage's scripts are those of c6702e5), recorded in `runs/signoff.csv`) and the project's own checks on
the same layout. Release 2.0's are from its recorded run (commit 350758b, run
015), whose layout make rebuilds unchanged as release 2.1's start. Each is
the named figure or item of the sign-off report (`setup_slack_MODE_CORNER_ns`
and `hold_slack_MODE_CORNER_ns` for slack). Every path into or out of an
SRAM, and the SRAMs' share of power and drop, rests on their typical-only
Liberty and is an estimate.

| target | limit | release 2.1 | release 2.0 | source |
|---|---|---|---|---|
| setup, func | slack >= 0 at ss, tt, ff | +0.512 / +3.336 / +4.095 ns | +0.515 / +3.336 / +4.096 ns | sign-off |
| hold, func | slack >= 0 at ss, tt, ff | +0.300 / +0.154 / +0.092 ns | +0.300 / +0.154 / +0.092 ns | sign-off |
| setup, shift (20 MHz) | slack >= 0 at ss, tt, ff | +0.512 / +6.441 / +8.873 ns | +0.515 / +6.511 / +8.954 ns | sign-off |
| hold, shift | slack >= 0 at ss, tt, ff | +0.468 / +0.191 / +0.096 ns | +0.468 / +0.191 / +0.096 ns | sign-off |
| clock insertion delay | <= 3.5 ns at every corner, 0.1 ns inside since release 2.0 | 3.303 / 1.814 / 1.200 ns (ss / tt / ff) | 3.302 / 1.814 / 1.200 ns | clock report on the sign-off parasitics |
| clock skew | <= 0.7 ns at every corner, 0.1 ns inside since release 2.0 | 0.497 / 0.260 / 0.171 ns | 0.497 / 0.260 / 0.171 ns | clock report on the sign-off parasitics |
| `clk_reg` insertion, skew | as above | 1.733 / 0.974 / 0.664 ns, 0.096 / 0.084 / 0.065 ns | the same | clock report |
| clock-pin slew at tt | <= 150 ps | 121.0 ps | 121.0 ps | sign-off |
| power at 80 MHz, typical corner, workload activity | <= 40.0 mW (the releases' own goal) | 39.34 mW, estimate | 39.34 mW, estimate | sign-off, workload run |
| clock network power | | 9.76 mW | 9.75 mW | power groups on the sign-off run |
| nets rerouted | <= 68 (twice the 34 that the specification derives) | 34 | | sign-off frozen check |
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | | sign-off frozen check |
| changed masks | `mcon` to met4 only | `mcon`, met1, via, met2, via2, met3, via3, met4 | | mask comparison of the two GDS files |
| removed cells in the routed netlist | 0 | 0 | 0 | approved-list check on the final DEF |
| clock network cells | clock buffers, inverters and gates only | as release 2.0 | `clkinv_1` 1,008, `clkinv_2` 174, `clkinv_4` 76, `clkinv_8` 111, `clkbuf_2` 1,504, `clkbuf_4` 495, `clkbuf_8` 154, `sdlclkp_2` 466, `sdlclkp_4` 140, 10 antenna diodes | approved-list check on the final DEF |
| static IR drop | <= 3% each rail | 0.130% (2.33 mV) on VDD, 0.128% (2.30 mV) on VSS, estimate | 0.130% (2.33 mV) on VDD, 0.128% (2.30 mV) on VSS, estimate | sign-off |
| cells | about 37,000 | 39,669 synthesized in the base, 23 spares used | 39,669 synthesized, 702 spare cells | synthesis, floorplan and scan check |
| utilization | 45% at the start | 47.5% routed | 45.05% at the floorplan, 47.5% routed | sign-off |
| outline | 1.6:1 | 3,059.46 x 1,912.16 um (1.600), 5.850 mm2 | same | sign-off |
| search of a 4,096-carrier map | <= 36,999 cycles | 36,919 | 36,919 | testbench, workload run |
| greedy step | <= 6 cycles | 6 | 6 | testbench, workload run |
| scan | 9 chains, eight balanced within 5% | 1,170 to 1,172 flops (0.17%), 85 on `clk_reg`; every chain shifts, the new flag in chain 2 | 1,170 to 1,171 flops (0.09%) | scan shift simulation of the routed netlist, floorplan and scan check |
| DRC, LVS, antennas | clean | 0 markers, 12 of 12, 0 | 0 markers, 12 of 12, 0 | sign-off |
| coverage, mutants | 90% lines and branches; bars | 99.3% / 99.0% of the patched RTL; 28 of 30 and 18 of 20 caught | 99.3% / 99.0%; 28 of 30 and 18 of 20 caught | sign-off |
| LEF pins against release 2.0 | unchanged | 272 pins, size, layers, shapes and antenna areas equal | | hand-off LEF compared once |

The worst setup path at ss of release 2.1, in both modes, is the register
crossing's bounded path from the address register `cross_addr[0]` through
the read multiplexer to `cross_rdata[3]` (+0.512 ns); release 2.0's was the
recovery check of the core reset (+0.515 ns), which the ECO does not touch.
The read path into `cross_rdata[5]`, which now passes two spare gates, keeps
+0.643 ns.

Release 1.3's column in the release 2.0 README gave the same hold slack for
both modes (+0.394 / +0.138 / +0.060 ns). Those are the items
`hold/func/CORNER` and `hold/shift/CORNER` of release 1.3's recorded ECO run,
and they are equal because the worst hold path at each corner was the same
register pair in both modes (from `u_search.u_history.write_bank[3]` to the
scan input of `u_bits_0.dout[7]` at ss and tt, from
`u_regs.result_steps[14]` to the scan input of `u_loader.go` at ff). Release
1.2's figures in the release 1.3 README (+0.448 / +0.195 / +0.096 ns) are
likewise equal in that run's items for both modes.

## Spares used by release 2.1

The floorplan and scan check counts 23 spares as used and 679 as unused on
the ECO layout, by island and kind against the specification's tables:

| island | used | unused in the island |
|---|---|---|
| `registers` | `sdfrtp` 1, `o21ai` 1, `nand2` 1, `inv` 2, `nor3` 1, `nor2` 1, `diode` 4 | 22 of 33 |
| `grid0_1` | `buf` 3, `diode` 3 | 21 of 27 |
| `grid0_2` | `nand2` 1, `buf` 1 | 25 of 27 |
| `grid1_1` | `nor2` 1, `nand2` 1, `buf` 2 | 23 of 27 |
| the other 20 islands | none | all |

## Spare cells

The specification's spare cell section derives the kit and the islands. Nine
unit islands stand beside the front end, each lane, the search control, the
two halves of the loader, the packer, the register read path and the register
port, and hold the full kit. Fifteen grid islands fill the band, 600 um apart
on rows 300 um apart, so that every point of it is within 300 um of a kit,
and hold the kit without flops. Spare flops are clocked by the tree in the
base layers, so a fix changes no clock wire.

| kind | cell | per unit island | per grid island | in all |
|---|---|---|---|---|
| reset flop | `sdfrtp_1` | 2 | 0 | 18 |
| set flop | `sdfstp_1` | 2 | 0 | 18 |
| flop | `sdfxtp_1` | 2 | 0 | 18 |
| multiplexer | `mux2_2` | 3 | 3 | 72 |
| NAND, NOR | `nand2_2`, `nor2_2` | 2 each | 2 each | 96 |
| three- and four-input gates | `nand3_1`, `nor3_1`, `nand4_1` | 1 each | 1 each | 72 |
| AND-OR and OR-AND | `a21oi_1`, `o21ai_1` | 1 each | 1 each | 48 |
| inverter | `inv_2` | 2 | 2 | 48 |
| buffer | `buf_4` | 3 | 3 | 72 |
| delay gate | `dlygate4sd3_1` | 2 | 2 | 48 |
| clock buffer | `clkbuf_4` | 1 | 1 | 24 |
| antenna diode | `diode_2` | 6 | 6 | 144 |
| tie | `conb_1` | 1 | 1 | 24 |
| total | | 33 cells, 344.1 um2 | 27 cells, 161.4 um2 | 702 cells, 5,518 um2 |

The spares take 1.24% of the standard-cell area and 0.096% of the core
(floorplan and scan check on the final layout). The four revision tie cells
(`u_regs.u_revision.g_bit[0..3].u_tie`) stand in the register island and are
not spares.

## RTL changes after the freeze

| commit | change | reason |
|---|---|---|
| 96014a9 | RTL assertions off while the core reset is held | a probe from a random start state saw one fire before the first reset (release 1.0) |
| 26388a5 | the search's slot-valid tags are a packed vector | release 1.2 |
| 27d01fb | release 1.3's patches folded in: `MAP_BITS` at 0x086, revision 1 in `ID`; model, bench and cases as release 1.3's | the new base layers carry release 1.3's function |
| c002571 | `ID[3:0]` from four tie cells behind `ble_revision` | a later release sets its revision by a change of metal alone |
| c002571 | the 101 `MAP_BITS` stage, sum and result flops behind five clock gates | they load a few times per map, and the requirements ask for clock gating throughout; release 1.3 ran them free |

Release 2.0's RTL is frozen again with these changes, and release 2.1 leaves it as it is: its RTL change is `eco/rtl.patch`.

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model with its cases, the RTL at `LANES` = 2 with release 1.3's function, the
revision tie cells and the gated `MAP_BITS` registers, the locked testbench
(16 items), the constraints by mode, the approved cell list, synthesis with
an equivalence proof, the floorplan with release 1.3's outline, pins and
macro places, the power grid, scan, placement, the spare cell islands with
their check, the clock tree with 0.1 ns of margin in insertion and skew at
every corner, routing, GDS, the hand-off views with their read-back, and
release 2.0's clean-checkout run (run 015). For release 2.1: the patches in
`eco/` with the patched bench's checks of `STATUS[5]` and revision 2, the
gate-level fix in the specification's spare section, the metal-only ECO
stage, its sign-off configuration with the frozen layers and goals, the mask
comparison and its refusal of a moved poly shape, the used spares in the
floorplan and scan check, review rows G1 to G12 and the layout tests of rows
F6 and F9 (`doc/design_review.rst`).

Open:

- Mutants 4, 20 and 93 survive without a proof. `make mutant-proofs` and
  `make mutant-miter` leave them open: 4 and 93 time out, and 20 differs at
  the precoder SRAM's data pins. `tb/README.rst` gives the written argument
  for each.
- The frozen check counts the li1 pad of every new `mcon` via as a change of
  li1, so the ECO's 32 touched nets with new contacts are listed under
  `[frozen] except` in `signoff/martin_ble_eco.toml`. The mask comparison
  shows li1 and every layer below it unchanged.
- The four-state reset check of the ECO runs on the synthesized patched RTL,
  not on the routed netlist with the spare-built flop; the ECO's sign-off
  gate-level simulation covers that netlist from random starts.
- The bench meets a set of `STATUS[5]` with a clear in the same cycle only on
  8-carrier maps with a step limit of 0 and `tm_ready` high.
- The three repeater legs of about 600 um between grid islands exceed the
  300 um reach rule of one `buf_4` each, which no island placement of
  release 2.0 allows; the specification states the rule they meet instead
  (review row G4). `_1800_` (the loader's limit flag) is 45 ps inside the
  slew limit at ss after the ECO, so a later fix must not load it.
- Review row E9 (release 1.3) has no test: before its fix the RTL was safe by
  one edge, and the bench cannot tell the two apart.
- The gate copies are made in the layout, not in the RTL
  (`doc/design_review.rst`, C3, D5 and E3).

## Building

The project needs the machine's EDA tools: the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Magic, Netgen and Verilator, the sky130A PDK under `$PDK_ROOT`, and
the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is
signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,mutants,coverage`, synthesis, the flow through placement with its checks, the equivalence proof, `signoff run --early` on the placed DEF, the floorplan and scan check and its refusal of a damaged copy, the approved-list check, the reset X check, the scan shift simulation, and the ECO's model test and `signoff run --only lock,design,bench` on the ECO configuration |
| `make synth`, `make lanes` | synthesis, and the per-unit cell count at two and three lanes |
| `make floorplan place cts final gds` | the layout stages, each saving its database |
| `make signoff` | everything from a clean checkout: release 2.0's layout to GDS, its sign-off run and the project's own checks on it (clock report on the sign-off parasitics, power groups, scan shift of the routed netlist, reset X, approved-list check, floorplan and scan check), then release 2.1's ECO, its sign-off run and the same checks on the ECO layout with the mask comparison; `SIGNOFF_JOBS` sets the sign-off runs' jobs |
| `make eco-sources`, `make eco-ci`, `make eco-layout`, `make eco-masks` | the patched copy of the frozen sources, the ECO's model test and bench, the ECO stage on release 2.0's routed database, and the comparison of the two GDS files |
| `make power-groups`, `make clock-power` | power by cell group and clock part from a sign-off run, and the clock network's power estimated on a placed database to rank trees |
| `make handoff`, `make handoff-check` | the hand-off views (GDS, abstract LEF, DEF, routed netlist with and without supplies, Liberty and SPEF per corner, SDC by mode and corner), and their read-back |
| `make mutant-proofs` | sequential proofs of the surviving mutants with the equivalence checker (fails while any is open) |
| `make mutant-miter`, `make mutant-miter-bad` | the same mutants by a miter on the open formal tools, and its refusal of a bad patch |

`build/` holds every result and is never committed.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan), interface, integration notes, design review |
| `rtl/` | one module per file |
| `model/` | the reference model and the case generator |
| `tb/`, `tests/cases/` | the testbench and its generated case scripts |
| `constraints/` | SDC by mode and interface |
| `flow/` | floorplan, pin table, power grid, placement, scan, spare cells, clock, routing, ECO and GDS scripts |
| `checks/` | the project's own checks: clock report, scan shift, reset X, hand-off read-back, power breakdown |
| `tools/` | the tool layer (see `tools/README.rst`) |
| `signoff/` | the sign-off configurations of release 2.0 and of the ECO, the locked limits and the pending list |
| `eco/` | release 2.1's patches to the frozen RTL, model, case generator, bench and interface, its design file and make rules |
| `runs/` | the runs table and a record of each run that decided something |
