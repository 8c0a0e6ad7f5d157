# Martin-BLE

Martin-BLE is the bit-loading and precoder-selection engine of a G.hn MIMO
powerline modem. From each noise-whitened 2x2 channel estimate it chooses a
unitary precoder for every group of eight carriers, smooths the per-stream SNR
across estimates, loads bits by Levin-Campello tightening under a power budget,
a target margin and a PSD mask, and sends the grouped tone map to the MAC. It
is one flat block, `martin_ble`, in SystemVerilog, built for sky130hd with nine
kit SRAMs at 80 MHz on the fab's approved cell list.

![routed layout](doc/images/layout.png)

The picture is the routed layout of release 1.0 (commit 71ff03c), without
fill and supply straps; `doc/images/clock_tree.png` shows its clock nets
alone. The release run (run 008, `runs/008-release.rst`) rebuilt it from a
clean checkout with `make signoff`, byte-identical to run 007
(`runs/007-clock-gate-banks.rst`), and `make handoff` wrote and read back
every hand-off view from it.

**Status: not signed off.** The sign-off command gives SIGNOFF PASS with 30
checks passed on the release layout, and the project's approved-list, scan
shift and reset X checks pass, but the clock report misses the insertion
delay target at ss by 0.17 ns, so the design is not signed off.
`signoff/pending` lists that miss and the four surviving mutants that no proof
has settled, with their figures.

## Targets and results

Figures are from the release run, run 008 (commit 71ff03c, `make signoff`
from a clean checkout: the whole sign-off run and the project's own checks on
the same layout), unless the source column says otherwise; run 007 gave the
same figures on the same layout. Every path into or out of an SRAM, and the SRAMs' share of power
and drop, rests on their typical-only Liberty and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| setup, func | slack >= 0 at ss, tt, ff | +0.304 / +3.294 / +4.034 ns | sign-off |
| hold, func | slack >= 0 at ss, tt, ff | +0.463 / +0.215 / +0.104 ns | sign-off |
| setup, shift (20 MHz) | slack >= 0 | +1.072 ns at ss | sign-off |
| hold, shift | slack >= 0 | +0.104 ns at ff | sign-off |
| clock insertion delay | <= 3.5 ns at every corner | 3.666 / 2.014 / 1.348 ns (ss / tt / ff): **miss at ss** | clock report on the sign-off parasitics |
| clock skew | <= 0.7 ns at every corner | 0.273 / 0.138 / 0.092 ns | clock report on the sign-off parasitics |
| clock-pin slew at tt | <= 150 ps | 66.6 ps | sign-off |
| removed cells in the routed netlist | 0 | 0 | approved-list check on the final DEF |
| clock network cells | clock buffers, inverters and gates only | `clkinv_4`, `clkinv_8`, `sdlclkp_4` and antenna diodes | approved-list check on the final DEF |
| static IR drop | <= 3% each rail | 0.151% (2.73 mV) on VDD, 0.149% on VSS, estimate | sign-off |
| power at 80 MHz | | 43.6 mW, of which 16.5 mW SRAMs and 14.2 mW clock, estimate | sign-off, workload run |
| cells | about 37,000 | 40,194 synthesized at `LANES` = 2 | synthesis, run 001 |
| utilization | 45% at the start | 45.01% at the floorplan, 47.9% routed | floorplan, sign-off |
| outline | 1.6:1 | 3,059.46 x 1,912.16 um (1.600), 5.850 mm2 | sign-off |
| search of a 4,096-carrier map | <= 36,999 cycles | 36,919 | testbench, workload run |
| greedy step | <= 6 cycles | 6 | testbench, workload run |
| scan | 9 chains, eight balanced within 5% | 8 x 1,157-1,158 flops, 85 on `clk_reg`; every chain shifts | scan shift simulation of the routed netlist |
| DRC, LVS, antennas | clean | 0 markers, 12 of 12, 0 | sign-off |
| coverage, mutants | 90% lines and branches; bars | 99.3% / 99.0%; 28 of 30 and 18 of 20 caught | sign-off |

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model with its cases, the full RTL at `LANES` = 2 (frozen at 5a9ef7f), the
testbench (twelve runs), the constraints by mode, the approved cell list,
synthesis with an equivalence proof, the floorplan, power grid, scan,
placement, the clock tree with gate banks and clock inverters only, routing,
the ECO stage and GDS, the hand-off views with their read-back
(`make handoff handoff-check`), and a whole sign-off run that gave SIGNOFF
PASS. The flow times and repairs both modes as sign-off does, and every
timing exception carries its true reason.

Open:

- The clock insertion delay is 3.666 ns at ss against 3.5 ns. Four
  approaches were tried (run 006 and run 007): the tree builder with clock
  buffers (4.46 ns placed), with clock inverters (3.92 ns placed), a designed
  median-split tree (3.97 to 5.4 ns), and gate copies in banks of 24 flops
  with separate gate and flop trees, which is in the flow. The builder's
  binary gate tree of eight inverter levels limits it; six would meet the
  budget.
- Four mutants survive (4, 20, 93 and 99). `make mutant-proofs` proves none
  of them: three proofs are undecided and one stops at the SRAM's data pins.
  The testbench notes give the written argument for each.
- The gate copies are made in the layout, not in the RTL; the clock structure
  review (`doc/design_review.rst`, C3) keeps that as a listed case.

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
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run, then the project's own checks on the same layout |
| `make handoff`, `make handoff-check` | the hand-off views (GDS, abstract LEF, DEF, routed netlist with and without supplies, Liberty and SPEF per corner, SDC by mode and corner), and their read-back |
| `make mutant-proofs` | sequential proofs of the surviving mutants (fails while any is open) |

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
| `checks/` | the project's own checks: clock report, scan shift, reset X, hand-off read-back |
| `tools/` | the tool layer (see `tools/README.rst`) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
