# Martin-BLE

Martin-BLE is the bit-loading and precoder-selection engine of a G.hn MIMO
powerline modem. From each noise-whitened 2x2 channel estimate it chooses a
unitary precoder for every group of eight carriers, smooths the per-stream SNR
across estimates, loads bits by Levin-Campello tightening under a power budget,
a target margin and a PSD mask, and sends the grouped tone map to the MAC. It
is one flat block, `martin_ble`, in SystemVerilog, built for sky130hd with nine
kit SRAMs at 80 MHz on the fab's approved cell list.

![routed layout](doc/images/layout.png)

The picture is the routed layout of run 004
(`runs/004-clock-slew-antennas-long-wires.rst`), without fill and supply
straps. Run 005 ran the whole sign-off on it with the constraints of commit
10617df.

**Status: not signed off.** The sign-off command gave SIGNOFF PASS with 29
checks passed on that layout (run 005, `runs/005-signoff-pass.rst`), but the
project's own checks miss the clock insertion delay and skew targets and find
one antenna-load buffer on the clock network, so the design is not signed off.
`signoff/pending` lists the three misses with their figures. A rebuild from a
clean checkout (`make signoff`) reproduced the same GDS and the same results.

## Targets and results

Figures are from run 005 (commit 10617df, the run 004 layout) unless the
source column says otherwise. Every path into or out of an SRAM, and the
SRAMs' share of power and drop, rests on their typical-only Liberty and is an
estimate.

| target | limit | measured | source |
|---|---|---|---|
| setup, func | slack >= 0 at ss, tt, ff | +0.197 / +3.157 / +3.943 ns | sign-off |
| hold, func | slack >= 0 at ss, tt, ff | +0.442 / +0.211 / +0.114 ns | sign-off |
| setup, shift (20 MHz) | slack >= 0 | +1.189 ns at ss | sign-off |
| hold, shift | slack >= 0 | +0.077 ns at ff | sign-off |
| clock insertion delay | <= 3.5 ns at every corner | 5.111 / 2.758 / 1.777 ns (ss / tt / ff): **miss at ss** | clock report on the sign-off parasitics |
| clock skew | <= 0.7 ns at every corner | 0.941 / 0.502 / 0.304 ns: **miss at ss** | clock report on the sign-off parasitics |
| clock-pin slew at tt | <= 150 ps | 108.6 ps | sign-off |
| removed cells in the routed netlist | 0 | 0 | approved-list check on the final DEF |
| clock network cells | clock buffers, inverters and gates only | one antenna load (`buf_1`) on a `clk_core` net: **miss** | approved-list check on the final DEF |
| static IR drop | <= 3% each rail | 0.118% (2.13 mV) on each rail, estimate | sign-off |
| power at 80 MHz | | 36.6 mW, of which 16.5 mW SRAMs, estimate | sign-off, workload run |
| cells | about 37,000 | 40,194 synthesized at `LANES` = 2 | synthesis, run 001 |
| utilization | 45% at the start | 45.01% at the floorplan, 47.2% routed | floorplan, sign-off |
| outline | 1.6:1 | 3,059.46 x 1,912.16 um (1.600), 5.850 mm2 | sign-off |
| search of a 4,096-carrier map | <= 36,999 cycles | 36,919 | testbench, workload run |
| greedy step | <= 6 cycles | 6 | testbench, workload run |
| scan | 9 chains, eight balanced within 5% | 8 x 1,157-1,158 flops, 85 on `clk_reg`; every chain shifts | scan shift simulation of the routed netlist |
| DRC, LVS, antennas | clean | 0 markers, 12 of 12, 0 | sign-off |
| coverage, mutants | 90% lines and branches; bars | 99.3% / 99.0%; 27 of 30 and 18 of 20 caught | sign-off |

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model with its cases, the full RTL at `LANES` = 2 (frozen at 5a9ef7f), the
testbench (eleven runs), the constraints by mode, the approved cell list,
synthesis with an equivalence proof, the floorplan, power grid, scan,
placement, clock tree, routing, ECO stage and GDS, and a whole sign-off run
that gave SIGNOFF PASS.

Open:

- The clock insertion delay (5.111 ns at ss) and skew (0.941 ns) miss the
  specification's 3.5 ns and 0.7 ns. A study of the tree (run 006) reached
  about 4.46 ns with clock buffers of drive 4 and 8 only, and found that
  designed trunks were slower than the tree builder. The trees behind the
  largest clock gates (512 to 632 flops) take 1.5 to 1.7 ns on their own.
- Five mutants survive; the test plan gives the reason for each.
- The routing stage's antenna repair hung one antenna load (`antload47`, a
  `buf_1`) on a `clk_core` net, so the clock network holds one cell that is
  not a clock buffer, inverter or gate.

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
| `make handoff` | the hand-off views: GDS, abstract LEF, Liberty and SPEF per corner, routed netlist and SDC by mode |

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
| `checks/` | the project's own checks: clock report, scan shift, reset X |
| `tools/` | the tool layer (see `tools/README.rst`) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
