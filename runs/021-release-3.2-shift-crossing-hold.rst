Release 3.2, hold between the two clocks in the shift mode
==========================================================

The shift constraints ended with the functional mode's two hold exceptions
between the ``clk_reg`` and ``clk_core`` registers. Their reason, that the
clocks are asynchronous and every crossing is synchronized or held, holds in
the functional mode only. In the shift mode the tester pulses both clocks
from one timebase, so a capture edge that launches a ``clk_reg`` register
also clocks the ``clk_core`` register behind it. Many of these paths run
from flop to flop: ``u_regport.cross_req`` into ``u_regs.u_req_sync.meta``,
and ``u_regport.cross_wdata`` into every pending configuration register.
Neither the flow's hold repair nor sign-off's shift hold saw them, and the
shift hold figures of releases 3.0 and 3.1 left them out.

Commit 4434995 removes both exceptions from ``constraints/ports_shift.sdc``
and keeps the 10 ns bounds between the clocks. The flow's miss test and its
timing lines now include hold at ss, where the two trees differ most (about
1.2 ns of ``clk_reg`` against 2.8 to 3.0 ns of ``clk_core``). Both layouts
were built again from their unchanged netlists by ``make final gds`` and
``make consolidated-final consolidated-gds`` (4 threads, 8 for routing, 11
and 10 minutes). Release 3.0's and 3.1's layouts were first rebuilt at commit
8b54264 in a second checkout, byte for byte (DEF ``22639caf...`` and
``c9b615b3...``), to serve as the databases before the change.

Before and after
----------------

``make crossing-hold`` (commit a29f278) times the routed netlist with the
shift constraints one corner at a time and reports each direction between
the register groups of the two clocks. On the old databases with the old
constraints, both directions have no timed path at every corner:

::

  crossing hold ss_100C_1v60 clk_reg to clk_core: FAIL no timed path
  crossing hold ss_100C_1v60 clk_core to clk_reg: FAIL no timed path

With the new constraints the same databases miss hold (hand-off
parasitics):

::

  crossing hold ss_100C_1v60 clk_reg to clk_core: FAIL 895 endpoints, 2 below 0, worst -0.662 ns
    from u_regport.cross_req$_DFFE_PP0P_/Q to u_regs.u_req_sync.meta$_DFF_PP0_/D
  crossing hold ff_n40C_1v95 clk_reg to clk_core: FAIL 895 endpoints, 32 below 0, worst -0.342 ns
    from u_regport.cross_req$_DFFE_PP0P_/Q to u_regs.u_req_sync.meta$_DFF_PP0_/D

Worst hold slack of the 895 ``clk_reg`` to ``clk_core`` endpoints, ss / tt /
ff, with the endpoints below zero:

======================================= ============================ ==============
database                                worst slack (ns)             below zero
======================================= ============================ ==============
release 3.0, old constraints            no timed path                -
release 3.0, new constraints            -0.662 / -0.450 / -0.342     2 / 13 / 32
release 3.2 block, hand-off parasitics  +0.898 / +0.391 / +0.221     0
release 3.2 block, sign-off parasitics  +0.831 / +0.364 / +0.201     0
release 3.1, old constraints            no timed path                -
release 3.1, new constraints            -0.620 / -0.421 / -0.316     164 / 318 / 534
release 3.2 derivative, hand-off        +0.779 / +0.371 / +0.222     0
release 3.2 derivative, sign-off        +0.802 / +0.370 / +0.220     0
======================================= ============================ ==============

The worst paths of release 3.2 at ss start at the held write data:

::

  block       u_regport.cross_wdata[0]  -> u_regs.pending_step_limit[0]   +0.831 ns (sign-off parasitics)
  derivative  u_regport.cross_wdata[3]  -> u_regs.g_inc[5].value[3]     +0.802 ns (sign-off parasitics)

The 33 endpoints from ``clk_core`` to ``clk_reg`` registers launch about
1.5 ns late at ss and met before and after (+2.096 / +1.107 / +0.685 ns in
the block, +1.615 / +0.850 / +0.513 ns in the derivative).

In the block the flow read shift hold of -0.260 / -0.301 / -0.341 ns at ff /
tt / ss after the tree and +0.100 / +0.186 / +0.376 ns after its clock repair
stage. Hold repair placed 124 cells on the
``clk_reg`` to ``clk_core`` paths of the block (82 ``clkbuf_1``, 21
``buf_2``, 7 ``dlygate4sd3_1``, 6 ``buf_1``, 3 ``clkbuf_2``, 3
``dlygate4sd1_1``, 1 ``dlygate4sd2_1``, 1 ``buf_4``) and 71 in the derivative
(32 ``dlygate4sd3_1``, 18 ``clkbuf_1``, 7 ``clkbuf_2``, 7 ``dlygate4sd1_1``,
2 ``buf_1``, 2 ``buf_2``, 2 ``clkbuf_4``, 1 ``dlygate4sd2_1``). The layouts
hold 638 and 460 hold cells in all, against 519 and 389 before.

Sign-off
--------

Each level was signed off with ``--record`` (10 jobs) on the layouts of
commit 4434995:

::

  SIGNOFF PASS martin_ble: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... power_mw=39.403 period_ns=12.5 setup_slack_ns=0.26518 hold_slack_ns=0.093399
  SIGNOFF PASS martin_ble_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... power_mw=49.186 period_ns=10 setup_slack_ns=0.20861 hold_slack_ns=0.093399
  SIGNOFF PASS martin_ble_consolidated: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... power_mw=38.164 period_ns=12.5 setup_slack_ns=0.8728 hold_slack_ns=0.086525

=================================== ============================ ============================
figure (ss / tt / ff)               release 3.0 / 3.1            release 3.2
=================================== ============================ ============================
block, shift hold                   +0.446 / +0.201 / +0.094     +0.491 / +0.200 / +0.093
block, shift setup                  +0.454 / +5.154 / +7.093     +0.265 / +5.034 / +7.009
block, func setup at 80 MHz         +2.723 / +3.958 / +4.421     +2.709 / +3.972 / +4.451
block, func setup at 100 MHz        +0.223 / +1.458 / +1.921     +0.209 / +1.472 / +1.951
block, func hold                    +0.446 / +0.201 / +0.094     +0.472 / +0.200 / +0.093
derivative, shift hold              +0.406 / +0.155 / +0.079     +0.434 / +0.168 / +0.087
derivative, shift setup             +2.202 / +6.071 / +7.606     +2.147 / +5.995 / +7.544
derivative, func setup              +0.511 / +3.760 / +4.332     +0.873 / +3.578 / +4.218
derivative, func hold               +0.406 / +0.155 / +0.079     +0.425 / +0.168 / +0.087
block power, 80 / 100 MHz (mW)      39.38 / 49.16                39.40 / 49.19
derivative power (mW)               38.16                        38.16
block global route over capacity    225 tracks on 214 edges      261 tracks on 243 edges
derivative global route             2 edges by one track         2 edges by one track
=================================== ============================ ============================

The block's shift setup at ss fell to +0.265 ns, from ``u_regport.cross_addr[0]``
to ``u_regs.cross_rdata[15]`` under the 10 ns bound, through cells that hold
repair added on the address; the hand-off views read it as +0.062 ns on the
kit's extraction. Power, drop and every SRAM path rest on the SRAMs'
typical-only Liberty and are estimates. The drop at the specified SRAM
current is 0.367% (6.61 mV) on VDD at 80 MHz and 0.459% (8.26 mV) at
100 MHz in the block, and 0.307% (5.53 mV) on VDD at 4 mA a macro in the derivative.

Every project check passed on both layouts (``make signoff-checks`` and
``make consolidated-signoff-checks``: clock report, power groups, scan shift
of the routed netlist, reset X with its bad inputs, approved-list check,
floorplan and scan check, crossing hold and its bad input), and ``make
handoff handoff-check`` and ``make consolidated-handoff
consolidated-handoff-check`` rebuilt the hand-off views, whose shift SDCs no
longer carry the two exceptions, and gave HANDOFF CHECK PASS.

The rebuild of release 3.0's layout on this machine also showed the flow
repeating release 3.0 byte for byte at 4 threads.

``make signoff SIGNOFF_JOBS=12`` from a clean checkout of commit 78ecc68,
with an empty build folder, rebuilt both layouts byte for byte (block DEF
``c13e94ca...``, GDS ``7030f765...``; derivative DEF ``6d4004ed...``, GDS
``9aa24d5e...``; the derivative's built beside the block's sign-off by
``make consolidated-final consolidated-gds``) and passed every level with the record compared:

::

  SIGNOFF PASS martin_ble: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS martin_ble_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS martin_ble_consolidated: 30 passed; not applicable: frozen, rebuilt, levels, faults

The drop at the specified SRAM current passed for all three, and every
project check passed on both layouts, crossing hold and the bad inputs
included. The run ended with exit 0 after 162 minutes, with the machine
shared by a run of ``.ci/run``.

``.ci/run`` from a clean clone of commit 4f001f9 with an empty HOME passed
(exit 0) in 19.9 minutes.
