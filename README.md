# Martin-BLE

Martin-BLE is the bit-loading and precoder-selection engine of a G.hn MIMO
powerline modem. From each noise-whitened 2x2 channel estimate it chooses a
unitary precoder for every group of eight carriers, smooths the per-stream SNR
across estimates, loads bits by Levin-Campello tightening under a power budget,
a target margin and a PSD mask, and sends the grouped tone map to the MAC. It
is one flat block, `martin_ble`, in SystemVerilog, built for sky130hd with nine
kit SRAMs at 80 MHz on the fab's approved cell list.

![routed layout](doc/images/layout.png)

The picture is the routed layout of run 003 (`runs/003-first-full-pass.rst`),
without fill and supply straps.

**Status: not signed off.** The last whole sign-off run ended in SIGNOFF FAIL.
The open items are listed below and in `signoff/pending`.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| setup, func, ss_100C_1v60 | slack >= 0 | +0.172 ns | sign-off, run 003 |
| hold, func, ff_n40C_1v95 | slack >= 0 | +0.104 ns | sign-off, run 003 |
| setup, shift, ss_100C_1v60 | slack >= 0 | -14.124 ns (constraint fault, mended in 81c862c, not rerun) | sign-off, run 003 |
| clock insertion delay | <= 3.5 ns | 4.23 ns mean at ss (miss) | sign-off, run 003 |
| clock skew | <= 0.7 ns | 0.676 ns | sign-off, run 003 |
| clock-pin slew at tt | <= 150 ps | 351 ps (miss) | sign-off, run 003 |
| removed cells in the netlist | 0 | 0 (synthesized and placed netlists) | approved-list check, 1a0b59d |
| cells | about 37,000 | 40,194 at `LANES` = 2 | synthesis, run 001 |
| utilization at the floorplan | 45% | 45.01% | floorplan, run 002 |
| outline | 1.6:1 | 3,059.46 x 1,912.16 um (1.600) | floorplan, run 002 |
| static IR drop | <= 3% each rail | not measured by sign-off yet (0.49% in the flow's own analysis, an estimate) | run 003 |
| search of a 4,096-carrier map | <= 36,999 cycles | 36,919 | testbench workload run, 29b4bec |
| greedy step | <= 6 cycles | 6 | testbench workload run, 29b4bec |
| scan chains | 9, eight balanced within 5% | 8 x 1,157-1,158 flops (0.09%), 85 on `clk_reg` | placement, run 002 |
| DRC, LVS | clean | 0 markers, 12 of 12 | sign-off, run 003 |

Figures that rest on the SRAMs' typical-only Liberty (every path into or out
of a macro, and the macros' share of power and drop) are estimates.

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model with its cases, the full RTL at `LANES` = 2, the testbench (eleven runs
passing, coverage and the mutants bars met), the constraints by mode, the
approved cell list, synthesis with an equivalence proof, the floorplan, power
grid, scan and placement, and a first routed database with its GDS, which
passed DRC, LVS and the routing check in sign-off.

Open: antenna faults on five nets, the clock tree's insertion delay and clock-pin slew, slew on long SRAM
address nets, port buffers on four ports, the gate-level runs and the power
and IR-drop checks (which need them), and the record of the sign-off figures.
The RTL is not frozen yet. `signoff/pending` holds each miss with its figure.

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
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run |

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
