# Martin-BLE

Martin-BLE is the bit-loading and precoder-selection engine of a G.hn MIMO
powerline modem. From each noise-whitened 2x2 channel estimate it chooses a
unitary precoder for every group of eight carriers, smooths the per-stream SNR
across estimates, loads bits by Levin-Campello tightening under a power budget,
a target margin and a PSD mask, and sends the grouped tone map to the MAC. It
is one flat block, `martin_ble`, in SystemVerilog, built for sky130hd with nine
kit SRAMs at 80 MHz on the fab's approved cell list.

![routed layout](doc/images/layout.png)

The picture is the routed layout of release 2.0 (run 015,
`runs/015-release-2.0.rst`), without fill and supply straps, with the 24
spare cell islands highlighted; `doc/images/clock_tree.png` shows its clock
nets alone.

Release 2.0 is a new base layout. It takes release 1.3's function into the
RTL (`MAP_BITS` at 0x086 and revision 1 in `ID`, 0x424C_E021 at `LANES` =
2), takes the four revision bits of `ID` from tie cells that a change of
metal alone can set, clocks the `MAP_BITS` registers through gates, and
places 24 islands of spare cells, so that every fix after this tape-out can
be made in metal. The outline, the pins and the macro places are release
1.3's, so chip integration sees the same abstract (the LEF pins were
compared, `runs/015-release-2.0.rst`).

Release 1.3 (commit 3d643bd, runs 013 and 014) stays reproducible from its
commit: `git checkout 3d643bd` in a clean checkout and `make signoff`
rebuild release 1.2's layout byte for byte, the functional ECO on it and
both sign-off runs. Release 1.2 is commit dc7b591 (run 012), release 1.1
commit f44526f (runs 009 and 010), and release 1.0 commit 71ff03c (run 008).

**Status: release 2.0 is signed off at the specification's targets, with
0.1 ns of margin in clock insertion and skew at every corner and the power
goal met, and it is the hand-off.** `make signoff` from a clean checkout of
commit 464dabb with an empty build folder rebuilt the layout byte for byte
(DEF `830a13fd...`, GDS `43c378ca...`, as the local run), gave SIGNOFF PASS
with the record compared (30 passed), passed the clock report, power
groups, routed scan shift, reset X, approved-list and floorplan and scan
checks, and `make handoff handoff-check` then passed; all in 54 minutes
with exit 0 (run 015). One verification item stays in `signoff/pending`:
three surviving mutants have no proof, while the sign-off mutants check
passes its bars.

## Targets and results

Release 2.0's figures are from its sign-off run (`signoff run
signoff/martin_ble.toml --record`, 8 threads, on the layout of commit 350758b, recorded in
`runs/signoff.csv`) and the project's own checks on the same layout; the
clean-checkout release run of 464dabb (run 015) rebuilt that layout byte for
byte and repeated them. Release 1.3's are from its ECO sign-off run (commit b494876,
runs 013 and 014). Each is taken from the named figure or item of the
sign-off report. Every path into or out of an SRAM, and the SRAMs' share of
power and drop, rests on their typical-only Liberty and is an estimate.

| target | limit | release 2.0 | release 1.3 | source |
|---|---|---|---|---|
| setup, func | slack >= 0 at ss, tt, ff | +0.515 / +3.336 / +4.096 ns | +0.643 / +3.440 / +4.126 ns | sign-off |
| hold, func | slack >= 0 at ss, tt, ff | +0.300 / +0.154 / +0.092 ns | +0.394 / +0.138 / +0.060 ns | sign-off |
| setup, shift (20 MHz) | slack >= 0 at ss, tt, ff | +0.515 / +6.511 / +8.954 ns | +1.176 / +6.958 / +9.132 ns | sign-off |
| hold, shift | slack >= 0 at ss, tt, ff | +0.468 / +0.191 / +0.096 ns | +0.394 / +0.138 / +0.060 ns | sign-off |
| clock insertion delay | <= 3.5 ns at every corner, 0.1 ns inside for release 2.0 | 3.302 / 1.814 / 1.200 ns (ss / tt / ff) | 3.411 / 1.884 / 1.234 ns | clock report on the sign-off parasitics |
| clock skew | <= 0.7 ns at every corner, 0.1 ns inside for release 2.0 | 0.497 / 0.260 / 0.171 ns | 0.682 / 0.373 / 0.243 ns | clock report on the sign-off parasitics |
| clock-pin slew at tt | <= 150 ps | 121.0 ps | 118.5 ps | sign-off |
| power at 80 MHz, typical corner, workload activity | <= 40.0 mW (the releases' own goal) | 39.34 mW, estimate | 39.21 mW, estimate | sign-off, workload run |
| clock network power | | 9.75 mW | 9.30 mW | sign-off |
| removed cells in the routed netlist | 0 | 0 | 0 | approved-list check on the final DEF |
| clock network cells | clock buffers, inverters and gates only | `clkinv_1` 1,008, `clkinv_2` 174, `clkinv_4` 76, `clkinv_8` 111, `clkbuf_2` 1,504, `clkbuf_4` 495, `clkbuf_8` 154, `sdlclkp_2` 466, `sdlclkp_4` 140, 10 antenna diodes | `clkinv_1` 420, `clkinv_2` 182, `clkinv_4` 65, `clkinv_8` 111, `clkbuf_2` 1,248, `clkbuf_4` 602, `clkbuf_8` 145, `sdlclkp_2` 404, `sdlclkp_4` 148, 12 antenna diodes | approved-list check on the final DEF |
| static IR drop | <= 3% each rail | 0.130% (2.33 mV) on VDD, 0.128% (2.30 mV) on VSS, estimate | 0.126% / 0.127% | sign-off |
| cells | about 37,000 | 39,669 synthesized, 702 spare cells | 39,990 synthesized, and 1,043 added by the ECO | synthesis, sign-off |
| utilization | 45% at the start | 45.05% at the floorplan, 47.5% routed | 47.4% routed | floorplan, sign-off |
| outline | 1.6:1 | 3,059.46 x 1,912.16 um (1.600), 5.850 mm2 | same | sign-off |
| search of a 4,096-carrier map | <= 36,999 cycles | 36,919 | 36,919 | testbench, workload run |
| greedy step | <= 6 cycles | 6 | 6 | testbench, workload run |
| scan | 9 chains, eight balanced within 5% | 1,170 to 1,171 flops (0.09%), 85 on `clk_reg`; every chain shifts | 1,157 to 1,197 flops (3.3%), 85 on `clk_reg` | scan shift simulation of the routed netlist, floorplan and scan check |
| DRC, LVS, antennas | clean | 0 markers, 12 of 12, 0 | same | sign-off |
| coverage, mutants | 90% lines and branches; bars | 99.3% / 99.0%; 28 of 30 and 18 of 20 caught | same | sign-off |

The worst setup path at ss, in both modes, is the recovery check of the core
reset: from the reset synchronizer in the west gap through the buffered reset
tree (8.3 ns at ss) to the precoder wrapper's read flag, with +0.515 ns to
spare, against +0.643 ns in release 1.3 and +1.113 ns in release 1.2.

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

Release 2.0's RTL is frozen again with these changes.

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model with its cases, the RTL at `LANES` = 2 with release 1.3's function, the
revision tie cells and the gated `MAP_BITS` registers, the locked testbench
(16 items), the constraints by mode, the approved cell list, synthesis with
an equivalence proof, the floorplan with release 1.3's outline, pins and
macro places, the power grid, scan, placement, the spare cell islands with
their check, the clock tree with 0.1 ns of margin in insertion and skew at
every corner, routing, the final ECO stage, GDS, the hand-off views with
their read-back, and `make signoff` from a clean checkout (run 015);
review rows F1 to F10 (`doc/design_review.rst`).

Open:

- Mutants 4, 20 and 93 survive without a proof. `make mutant-proofs` and
  `make mutant-miter` leave them open: 4 and 93 time out, and 20 differs at
  the precoder SRAM's data pins. `tb/README.rst` gives the written argument
  for each.
- No fix has yet been made in metal on release 2.0, so the rules of the
  specification's spare cell section (reach, antennas, clock loads) are
  derived and reviewed, not tried. Review rows F6 and F9 have no layout test.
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
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,mutants,coverage`, synthesis, the flow through placement with its checks, the equivalence proof, `signoff run --early` on the placed DEF, the floorplan and scan check and its refusal of a damaged copy, the approved-list check, the reset X check and the scan shift simulation |
| `make synth`, `make lanes` | synthesis, and the per-unit cell count at two and three lanes |
| `make floorplan place cts final gds` | the layout stages, each saving its database |
| `make signoff` | everything from a clean checkout: the layout to GDS, its sign-off run, and the project's own checks on the routed layout (clock report on the sign-off parasitics, power groups, scan shift of the routed netlist, reset X, approved-list check, floorplan and scan check) |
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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
