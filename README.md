# Martin-BLE

Martin-BLE is the bit-loading and precoder-selection engine of a G.hn MIMO
powerline modem. From each noise-whitened 2x2 channel estimate it chooses a
unitary precoder for every group of eight carriers, smooths the per-stream SNR
across estimates, loads bits by Levin-Campello tightening under a power budget,
a target margin and a PSD mask, and sends the grouped tone map to the MAC. It
is one flat block, `martin_ble`, in SystemVerilog, built for sky130hd with nine
kit SRAMs at 80 MHz on the fab's approved cell list.

![routed layout](doc/images/layout.png)

The picture is the routed layout of release 1.3 (commit b494876, runs 013 and 014,
`runs/013-functional-eco.rst`), without fill and supply straps;
`doc/images/clock_tree.png` shows its clock nets alone. Release 1.3 adds the
read-only register `MAP_BITS` (bits per symbol of the last tone map) and a
revision number in `ID` to release 1.2, as a functional ECO on release 1.2's
frozen routed database: `rtl/`, the testbench and its cases stay locked,
the change is a set of patches in `eco/`, and a scripted stage
(`flow/functional_eco.tcl`) puts the difference of the patched netlist into
the routed layout without moving or removing a single start cell.
`make signoff` rebuilds release 1.2's layout byte for byte, signs it off,
then builds the ECO and signs that off under its own configuration
(`signoff/martin_ble_eco.toml`), and `make handoff handoff-check` writes and
reads back the hand-off views of the ECO layout.

Release 1.2 (commit dc7b591, `runs/012-release-1.2.rst`) is the frozen
layout under the ECO. Release 1.1 (commit f44526f, runs 009 and 010) stays
reproducible from its commit: `git checkout f44526f` and `make signoff` in a
clean checkout rebuild its layout and its sign-off run. Release 1.0 (commit
71ff03c, run 008) is the earlier layout, whose clock tree missed the
insertion delay target.

**Status: release 1.3 is signed off at the specification's targets, with
the ECO's own goals met.** The ECO's sign-off run (`signoff run
signoff/martin_ble_eco.toml --record`, 8 threads, on the layout of commit
b494876) gives SIGNOFF PASS (30 checks passed, goals on power and rerouted
nets met), and the project's clock report at every corner, approved-list
check, scan shift simulation of the routed netlist, reset X check and
floorplan and scan check all pass on the same layout, as does the hand-off
read-back. The clean-checkout run of commit 9bd50ec (`runs/014-release-1.3.rst`)
rebuilt release 1.2's layout byte for byte and gave SIGNOFF PASS for both
configurations, but its ECO layout differed from run 013's and missed the
clock insertion and skew limits at ss by the project's clock report: the
netlist difference took a reset net in hash order. Commit b494876 makes it
deterministic: `make signoff` from a clean checkout of 3d643bd, the release
1.3 commit, rebuilt release 1.2's layout byte for byte and an ECO layout
byte-identical to the local one, gave SIGNOFF PASS for both configurations,
passed every project check on the ECO layout and ended with exit 0 in 84
minutes. One verification item stays in
`signoff/pending`: three of the four surviving mutants have no proof after
three methods, while the sign-off mutants check passes its bars.

## Targets and results

Release 1.3's figures are from the ECO's sign-off run on the layout of
commit b494876 (`build/signoff/martin_ble_eco`, recorded in
`runs/signoff.csv` at the commit that follows it) and the project's own checks on that
layout; release 1.2's are from its release run (commit dc7b591,
`runs/012-release-1.2.rst`). Each is taken from the named figure or item of
the sign-off report. Every path into or out of an SRAM, and the SRAMs'
share of power and drop, rests on their typical-only Liberty and is an
estimate.

| target | limit | release 1.3 | release 1.2 | source |
|---|---|---|---|---|
| setup, func | slack >= 0 at ss, tt, ff | +0.643 / +3.440 / +4.126 ns | +1.113 / +3.411 / +4.138 ns | sign-off |
| hold, func | slack >= 0 at ss, tt, ff | +0.394 / +0.138 / +0.060 ns | +0.448 / +0.195 / +0.096 ns | sign-off |
| setup, shift (20 MHz) | slack >= 0 at ss, tt, ff | +1.176 / +6.958 / +9.132 ns | +1.440 / +7.020 / +9.174 ns | sign-off |
| hold, shift | slack >= 0 at ss, tt, ff | +0.394 / +0.138 / +0.060 ns | +0.448 / +0.195 / +0.096 ns | sign-off |
| clock insertion delay | <= 3.5 ns at every corner | 3.411 / 1.884 / 1.234 ns (ss / tt / ff) | 3.265 / 1.791 / 1.189 ns | clock report on the sign-off parasitics |
| clock skew | <= 0.7 ns at every corner | 0.682 / 0.373 / 0.243 ns | 0.535 / 0.280 / 0.198 ns | clock report on the sign-off parasitics |
| clock-pin slew at tt | <= 150 ps | 118.5 ps | 118.5 ps | sign-off |
| power at 80 MHz, typical corner, workload activity | <= 40.0 mW (the releases' own goal) | 39.21 mW, estimate | 38.55 mW, estimate | sign-off, workload run |
| clock network power | | 9.30 mW | 9.02 mW | sign-off |
| removed cells in the routed netlist | 0 | 0 | 0 | approved-list check on the final DEF |
| clock network cells | clock buffers, inverters and gates only | as release 1.2, with 14 more `clkbuf_8` (145) | `clkinv_1` 420, `clkinv_2` 182, `clkinv_4` 65, `clkinv_8` 111, `clkbuf_2` 1,248, `clkbuf_4` 602, `clkbuf_8` 131, `sdlclkp_2` 404, `sdlclkp_4` 148, 12 antenna diodes | approved-list check on the final DEF |
| static IR drop | <= 3% each rail | 0.126% (2.27 mV) on VDD, 0.127% (2.28 mV) on VSS, estimate | 0.124% / 0.123% | sign-off |
| cells | about 37,000 | 39,990 synthesized, and 1,043 added by the ECO | 39,990 synthesized at `LANES` = 2 | synthesis, sign-off |
| utilization | 45% at the start | 47.4% routed | 45.01% at the floorplan, 47.2% routed | sign-off |
| outline | 1.6:1 | 3,059.46 x 1,912.16 um (1.600), 5.850 mm2 | same | sign-off |
| search of a 4,096-carrier map | <= 36,999 cycles | 36,919 | 36,919 | testbench, workload run |
| greedy step | <= 6 cycles | 6 | 6 | testbench, workload run |
| scan | 9 chains, eight balanced within 5% | 1,157 to 1,197 flops (3.3%), 85 on `clk_reg`; every chain shifts | 8 x 1,157-1,158 flops, 85 on `clk_reg` | scan shift simulation of the routed netlist, floorplan and scan check |
| DRC, LVS, antennas | clean | 0 markers, 12 of 12, 0 | same | sign-off |
| coverage, mutants | 90% lines and branches; bars | 99.3% / 99.0%; 28 of 30 and 18 of 20 caught | same | sign-off |

The ECO itself (release 1.3's sign-off run, `[frozen]` against release 1.2's
final DEF, which keeps ports, pins, pin order, outline and placement):

| figure | result | derived or limit |
|---|---|---|
| cells added | 1,043 (108 scan flops, 753 cells of their fan-in, 105 taps, 25 read-data cells, 14 bank buffers, repair cells) | up to 1,100 (specification) |
| cells moved, removed, resized | 0, 0, 0 | 0 (placement kept) |
| nets rerouted | 2,694 | 2,850 derived, goal 5,700 |
| ECO stage run time | about 4 minutes (synthesis of the patched RTL 40 s, difference 2 s, the stage 119 s at 8 threads) | the full flow from synthesis to GDS took 8 minutes 16 seconds in run 014 |

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model with its cases, the full RTL at `LANES` = 2 (frozen at 5a9ef7f), the
testbench (twelve runs, locked), the constraints by mode, the approved cell
list, synthesis with an equivalence proof, the floorplan, power grid, scan,
placement, the clock tree, routing, the ECO stage and GDS of release 1.2;
release 1.3's change as patches (RTL, model, testbench), its functional ECO
stage with its own sign-off configuration, review (`doc/design_review.rst`,
E8 to E14) and run record, the hand-off views of the ECO layout with their
read-back (HANDOFF CHECK PASS), and `make signoff` from a clean checkout.

RTL changes after freeze: 96014a9 (RTL assertions off while the core reset is
held, release 1.0) and 26388a5 (release 1.2: the search's slot-valid tags are
a packed vector). Release 1.3's change is not an edit of `rtl/` but the patch
`eco/rtl.patch`.

Open:

- Mutants 4, 20 and 93 survive without a proof (numbered 3, 20 and 93 in the
  ECO configuration's draw, which also keeps mutant 99 as a survivor). `make
  mutant-proofs` and `make mutant-miter` leave them open: 4 and 93 time out,
  and 20 differs at the precoder SRAM's data pins. `tb/README.rst` gives the
  written argument for each. The sign-off draw put no mutant in the new lines;
  fourteen hand-made mutants there were each caught by the ECO bench.
- Margins at ss after the ECO: skew 0.018 ns (0.682 of 0.7), insertion 0.089
  ns (3.411 of 3.5). The new flops' banks set the latest arrival, and a
  different placement of the cone (run 014) took both past their limits.
- The router moved the wires of about 1,100 start nets whose pins did not
  change, to make way for the new cells under them (run 013); holding them
  fixed shut new cells' pins in. Their count is part of the derivation.
- Review row E9 (a new group size loaded before the last word's product) has
  no test: before the fix the RTL was safe by one edge, and the bench cannot
  tell the two apart.
- The gate copies are made in the layout, not in the RTL
  (`doc/design_review.rst`, C3, D5 and E3). The free-running flops, the 108
  new ones among them, keep their bank buffers switching every cycle.

## Building

The project needs the machine's EDA tools: the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Magic, Netgen and Verilator, the sky130A PDK under `$PDK_ROOT`, and
the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is
signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,mutants,coverage`, synthesis, the flow through placement with its checks, the equivalence proof, `signoff run --early` on the placed DEF, the floorplan and scan check, the approved-list check, the reset X check and the scan shift simulation; then the patched model's tests and the ECO configuration's `lock,design,bench` |
| `make synth`, `make lanes` | synthesis, and the per-unit cell count at two and three lanes |
| `make floorplan place cts final gds` | the layout stages, each saving its database |
| `make signoff` | everything from a clean checkout: release 1.2's layout and its sign-off run, then the ECO (`make eco-layout`), its sign-off run and the project's own checks on the ECO layout |
| `make eco-sources`, `make eco-synth`, `make eco-patch`, `make eco-layout`, `make eco-signoff` | the ECO's steps: patched copies under `build/eco/src`, synthesis of the patched RTL, the netlist difference, the ECO stage on the frozen routed database, and its sign-off with the project's checks |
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
| `flow/` | floorplan, power grid, placement, scan, clock, routing, ECO and GDS scripts |
| `checks/` | the project's own checks: clock report, scan shift, reset X, hand-off read-back, power breakdown |
| `tools/` | the tool layer (see `tools/README.rst`) |
| `signoff/` | the sign-off configurations (release 1.2's layout and the ECO), the locked limits and the pending list |
| `eco/` | release 1.3's change: patches of the RTL, model and testbench, the patched design file, the ECO's synthesis constraint and make rules |
| `runs/` | the runs table and a record of each run that decided something |
