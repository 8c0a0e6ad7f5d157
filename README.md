# Martin-BLE

Martin-BLE is the bit-loading and precoder-selection engine of a G.hn MIMO
powerline modem. From each noise-whitened 2x2 channel estimate it chooses a
unitary precoder for every group of eight carriers, smooths the per-stream SNR
across estimates, loads bits by Levin-Campello tightening under a power budget,
a target margin and a PSD mask, and sends the grouped tone map to the MAC. It
is one flat block, `martin_ble`, in SystemVerilog, built for sky130hd with nine
kit SRAMs at 80 MHz on the fab's approved cell list.

![routed layout](doc/images/layout.png)

The picture is the routed layout of release 1.2 (commit dc7b591, whose flow
is that of commit 7d7a0bc and run 011, `runs/011-clock-power.rst`), without
fill and supply straps;
`doc/images/clock_tree.png` shows its clock nets alone. Release 1.2 keeps
every target of release 1.1 and cuts the block's power from 47.0 to 38.6 mW
with a new clock structure: one designed tree over fewer gate copies, each
clocking its flops through small bank buffers. The release run
(`runs/012-release-1.2.rst`) rebuilt it from a clean checkout with
`make signoff`, and `make handoff handoff-check` wrote and read back every
hand-off view from that layout.

Release 1.1 (commit f44526f, runs 009 and 010) stays reproducible from its
commit: `git checkout f44526f` and `make signoff` in a clean checkout rebuild
its layout and its sign-off run. Release 1.0 (commit 71ff03c, run 008) is the
earlier layout, whose clock tree missed the insertion delay target.

**Status: signed off at the specification's targets, with the release's own
power goal met.** One `make signoff` from a clean checkout of release 1.2
gives SIGNOFF PASS (30 checks passed, record compared), and the project's
clock report at every corner, approved-list check, scan shift simulation of
the routed netlist and reset X check all pass on the same layout. One
verification item stays in `signoff/pending`: three of the four surviving
mutants (4, 20 and 93) have no proof after three methods, while the sign-off
mutants check passes its bars.

## Targets and results

Figures are from the release run of release 1.2 (commit dc7b591, rebuilt
from a clean checkout, `runs/012-release-1.2.rst`:
the whole sign-off run and the project's own checks on the same layout), each
taken from the named figure or item of the sign-off report. Every path into or out of an SRAM, and the SRAMs'
share of power and drop, rests on their typical-only Liberty and is an
estimate.

| target | limit | release 1.2 | release 1.1 | source |
|---|---|---|---|---|
| setup, func | slack >= 0 at ss, tt, ff | +1.113 / +3.411 / +4.138 ns | +0.441 / +3.225 / +4.000 ns | sign-off |
| hold, func | slack >= 0 at ss, tt, ff | +0.448 / +0.195 / +0.096 ns | +0.447 / +0.201 / +0.101 ns | sign-off |
| setup, shift (20 MHz) | slack >= 0 at ss, tt, ff | +1.440 / +7.020 / +9.174 ns | +0.884 / +6.682 / +8.908 ns | sign-off |
| hold, shift | slack >= 0 at ss, tt, ff | +0.448 / +0.195 / +0.096 ns | +0.460 / +0.201 / +0.101 ns | sign-off |
| clock insertion delay | <= 3.5 ns at every corner | 3.265 / 1.791 / 1.189 ns (ss / tt / ff) | 3.296 / 1.802 / 1.202 ns | clock report on the sign-off parasitics |
| clock skew | <= 0.7 ns at every corner | 0.535 / 0.280 / 0.198 ns | 0.610 / 0.325 / 0.210 ns | clock report on the sign-off parasitics |
| clock-pin slew at tt | <= 150 ps | 118.5 ps | 78.5 ps | sign-off |
| power at 80 MHz, typical corner, workload activity | <= 40.0 mW (the release's own goal) | 38.55 mW, estimate | 46.98 mW, estimate | sign-off, workload run |
| clock network power | | 9.02 mW | 17.47 mW | sign-off |
| removed cells in the routed netlist | 0 | 0 | 0 | approved-list check on the final DEF |
| clock network cells | clock buffers, inverters and gates only | `clkinv_1` 420, `clkinv_2` 182, `clkinv_4` 65, `clkinv_8` 111, `clkbuf_2` 1,248, `clkbuf_4` 602, `clkbuf_8` 131, `sdlclkp_2` 404, `sdlclkp_4` 148, 12 antenna diodes | `clkinv_2` 486, `clkinv_4` 308, `clkinv_8` 2,869, `sdlclkp_4` 1,073 | approved-list check on the final DEF |
| static IR drop | <= 3% each rail | 0.124% (2.22 mV) on VDD, 0.123% on VSS, estimate | 0.167% | sign-off |
| cells | about 37,000 | 39,990 synthesized at `LANES` = 2 | 40,194 | synthesis |
| utilization | 45% at the start | 45.01% at the floorplan, 47.2% routed | 48.2% routed | floorplan, sign-off |
| outline | 1.6:1 | 3,059.46 x 1,912.16 um (1.600), 5.850 mm2 | same | sign-off |
| search of a 4,096-carrier map | <= 36,999 cycles | 36,919 | 36,919 | testbench, workload run |
| greedy step | <= 6 cycles | 6 | 6 | testbench, workload run |
| scan | 9 chains, eight balanced within 5% | 8 x 1,157-1,158 flops, 85 on `clk_reg`; every chain shifts | same | scan shift simulation of the routed netlist |
| DRC, LVS, antennas | clean | 0 markers, 12 of 12, 0 | same | sign-off |
| coverage, mutants | 90% lines and branches; bars | 99.3% / 99.0%; 28 of 30 and 18 of 20 caught | same | sign-off |

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model with its cases, the full RTL at `LANES` = 2 (frozen at 5a9ef7f), the
testbench (twelve runs, locked), the constraints by mode, the approved cell
list, synthesis with an equivalence proof, the floorplan, power grid, scan,
placement, the clock tree (one designed tree over gate copies and
free-running bank buffers, balanced by cell size and pairs, insertion and
skew within their targets at every corner), routing, the ECO stage and GDS,
the hand-off views with their read-back (`make handoff handoff-check`,
HANDOFF CHECK PASS on the release 1.2 layout), and `make signoff` from a
clean checkout with SIGNOFF PASS and every project check passing. The flow
times and repairs both modes as sign-off does, and every timing exception
carries its true reason. Release 1.2's power goal of 40 mW is met, and the
power breakdown by cell group and clock part is `make power-groups`.

RTL changes after freeze: 96014a9 (RTL assertions off while the core reset is
held, release 1.0) and 26388a5 (release 1.2: the search's slot-valid tags are
a packed vector, so that sign-off's rtl check and synthesis number the stages
alike; the `[[retimed]]` entry that covered the mismatch is gone).

Open:

- Mutants 4, 20 and 93 survive without a proof. `make mutant-proofs` (the
  equivalence checker) and `make mutant-miter` (a miter on the open formal
  tools, which proves mutant 99) leave them open: 4 and 93 time out, and 20
  differs at the precoder SRAM's data pins. `tb/README.rst` gives the written
  argument for each, and that mutant 93 is observable at the loader's own pins
  when the map sequence is not assumed.
- The gate copies are made in the layout, not in the RTL; the clock structure
  reviews (`doc/design_review.rst`, C3, D5 and E3) keep that as a listed case.
- The skew margin at ss is 0.165 ns and the insertion margin 0.235 ns. The
  free-running flops (1,348 that no gate clocks and the SRAM clock pins) keep
  their bank buffers switching every cycle; gating them would be an RTL
  change.

## Building

The project needs the machine's EDA tools: the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Magic, Netgen and Verilator, the sky130A PDK under `$PDK_ROOT`, and
the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is
signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,mutants,coverage`, synthesis, the flow through placement with its checks, the equivalence proof, `signoff run --early` on the placed DEF, the floorplan and scan check, the approved-list check, the reset X check and the scan shift simulation |
| `make synth`, `make lanes` | synthesis, and the per-unit cell count at two and three lanes |
| `make floorplan place cts final gds` | the layout stages, each saving its database |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run, then the project's own checks on the same layout and the power breakdown |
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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
