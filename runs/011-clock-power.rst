Clock network power
===================

Release 1.1 met insertion and skew with two designed inverter trees, but the
block drew 47.0 mW at the typical corner with the workload's activity, against
36.6 mW for run 005, whose builder tree had missed insertion. This run takes
the power back with one tree over fewer gate copies.

Release 1.1, measured again
---------------------------

The layout of release 1.1 was rebuilt here from commit 367c320 (final DEF
``6608d438...``, byte-identical to run 010), and sign-off's power check was
run on it alone (``--only power``): ``power_mw=46.981``. ``make power-groups``
grouped its per-instance table (``checks/power_groups.py``):

=================================================== ======= ========
group                                               cells   mW
=================================================== ======= ========
SRAM macros (typical-only model, estimate)          9       16.52
clock inverters ``clkinv_8``                        2,869   12.54
clock gates ``sdlclkp_4``                           1,073   2.96
clock inverters ``clkinv_2``                        523     1.85
other clock inverters and buffers                   1,413   0.27
flip-flops                                          9,343   7.66
logic, buffers and inverters                        36,948  5.19
total                                                       46.98
=================================================== ======= ========

By part of the clock network (17.47 mW in all): gate tree levels 3.56 and
leaves 2.69, flop tree levels 2.93 and leaves 1.80, ``clkinv_2`` pairs ahead
of leaves 1.81, gate copies 2.96, bank trees 1.45 and pin pairs with the
``clk_reg`` trees 0.27 mW. The sign-off run's activity puts the flop-weighted
enable rate of the 229 gates at 8.0% of the cycles. Everything ahead of the
gates switches every cycle, so 14 of the 17.5 mW came from the two trees,
their pairs and the gate copies' clock pins. The specification's clock power
section derives the structure from these figures.

Trees on the placed database
----------------------------

Each tree was built by the clock stage on the placed database of the current
netlist, in a session of its own (4 threads), and judged at ss on placement
parasitics under the maximum extraction rules. ``make clock-power``
(``checks/clock_power.tcl``) gives the clock network's power at tt on
placement parasitics under the nominal rules, with each gate's enable rate
from a sign-off power run. On release 1.1's placed tree the earlier form
described below read 18.1 mW, without the clock cells in logic, against
sign-off's 17.3 mW for the same cells, and on the two routed trees below 2
to 7% over sign-off, so it ranks trees and does not replace the
check.

The rows were measured in this run, before the script was committed in
18ab65e, by an earlier form of it that was never committed. That form took
every ``clkinv``, ``clkbuf`` and ``sdlclkp`` cell of the design, and printed
one line for them (``POWER clock 9.794 mW (3475 cells)``) and one for the
flops. Its cells include clock buffers and inverters placed in logic, which
drive no net of the clock network and which the committed script leaves out.
In the per-instance tables that it wrote, these came to 164 cells and 0.284
or 0.285 mW in every new tree, and to 486 cells and 0.951 mW in release 1.1's
tree. The estimate column is the printed figure less that part, rounded to
0.1 mW. Both forms were run on the placed tree of commit 7d7a0bc. The earlier
one printed 9.794 mW in 3,475 cells, less 0.284 mW in 164, and the committed
one read 9.510 mW in 3,311 cells.

======================================================== ====== ===== ===== ===== ======= ========
tree                                                     copies ins.  skew  slew  printed estimate
                                                                (ns)  (ns)  (ns)  (mW)    (mW)
======================================================== ====== ===== ===== ===== ======= ========
release 1.1 trees                                        842    3.283 0.525 0.124 19.071  18.1
one tree {4 4 4}, banks of 16 in 80 um, free drivers     365    3.286 0.872 0.233 11.273  11.0
as above, sizing and pairs at level 3 and leaves         365    3.362 0.570 0.234 11.724  11.4
free banks as tree sinks, four banks in 180 um           249    3.435 0.778 0.233 10.528  10.2
four banks in 150 um                                     284    3.278 0.645 0.234 10.981  10.7
banks of 10 in 70 um, five to a copy                     288    3.262 0.662 0.145 11.024  10.7
as attempt 1, ``clkinv_1`` pairs, pairs at banks         321    3.306 0.508 0.142 10.542  10.3
as above, free banks of 16 in 120 um, slew aim 0.19 ns   321    3.284 0.502 0.180 9.794   9.5
as above, gated banks of 12 in 80 um                     235    3.450 0.578 0.184 9.433   9.1
======================================================== ====== ===== ===== ===== ======= ========

The first row is the tree of the clock stage as committed in afa648a and
unchanged up to 88ec310, built by the project's make at the start of this
run. The row with free banks of 16 in 120 um is the tree of commit 7d7a0bc,
whose clock stage wrote a DEF byte-identical to that tree's
(``9b45ac09...``). The other rows were built by forms of the clock stage in
the scratch copy that were never committed, so they name no commit.

The single tree cut the power at once, but its four-way splits leave the
inner parts of each level up to 0.5 ns ahead of the outer ones, and the
gate-free banks another 0.4 ns. Sizing the leaves down could not close that
alone. Pairs of inverters ahead of early branches, placed level by level from
the top and taken out again where a branch overshoots, did. An early version
walked only four stages up from each flop, so that a level-2 branch saw only
its free-running flops and got pairs that pushed its gated flops 0.4 ns late.
``clkinv_1`` pairs cost about half of ``clkinv_2`` pairs, and a last round of
pairs ahead of bank buffers that were still 0.5 ns early took skew from 0.65
to 0.50 ns. Behind a gate those pairs cost almost nothing. Larger free-running
banks then saved the most, since each of their buffers switches every cycle.
Larger gated banks slowed the gates past 3.45 ns and were dropped.

Attempt 1, routed
-----------------

Attempt 1 (the sixth row with banks of 10 in 60 um, ``clkinv_2`` pairs and
no pairs at banks) was
routed with the flow of commit 88ec310 and its tree, in a scratch copy whose
clock stage reported its 0.144 ns slew over the then 0.14 ns limit and went
on. Sign-off's parasitics, slack, electrical, clocks, power, rtl and equiv
checks passed: ``power_mw=39.819``, clock 10.50 mW, insertion 3.274 ns and
skew 0.676 ns at ss (clock report), 95 ps of clock-pin slew at tt. The skew
left 0.024 ns to its limit and the power 0.18 mW to the goal, so the tree was
changed as in the last rows above. The slew reading set the flow's aim: 0.144
ns placed at ss read 95 ps at tt, so 0.19 ns leaves about 25 ps to the
150 ps limit.

The tree of commit 7d7a0bc
--------------------------

The flow of commit 7d7a0bc builds the tree of the last accepted row: 229
gates and 321 copies (552 gates with the two of ``clk_reg``), 215
free-running banks, 1,981 bank buffers, 227 leaves, 110 pairs in the tree and
72 ahead of banks. Its routed layout was judged by sign-off's parasitics,
slack, electrical, clocks, power and ir checks, all passing, and by the
clock report::

  clk_core  ss_100C_1v60    9267      3.265    0.535  SPEF
  clk_core  tt_025C_1v80    9267      1.791    0.280  SPEF
  clk_core  ff_n40C_1v95    9267      1.189    0.198  SPEF
  CLOCK PASS

=================================== ============== ================
figure                              release 1.1    commit 7d7a0bc
=================================== ============== ================
power (estimate)                    46.98 mW       38.55 mW
clock network                       17.47 mW       9.02 mW
insertion, ss / tt / ff             3.296 / 1.802  3.265 / 1.791
                                    / 1.202 ns     / 1.189 ns
skew, ss / tt / ff                  0.610 / 0.325  0.535 / 0.280
                                    / 0.210 ns     / 0.198 ns
clock-pin slew at tt                78.5 ps        118.5 ps
func setup, ss                      +0.441 ns      +1.113 ns
func hold, ff                       +0.101 ns      +0.096 ns
static IR drop (estimate)           0.167%         0.124%
clock gates                         1,073          552
=================================== ============== ================

The clock network of 9.02 mW splits into bank buffers 2.93 (1,981 cells),
tree levels 1.95, leaves 1.76, gates 1.47, pairs in the tree 0.60, pairs at
banks 0.12, the pin pair 0.10 and ``clk_reg`` 0.09 mW. The free-running bank
buffers switch every cycle and are the largest part left, so the next saving
would come from gating those flops in the RTL. The latest path at ss runs
through the pin pair (0.82 ns to the top), three levels (1.34 ns), a
``clkinv_8`` leaf (0.22 ns), a ``sdlclkp_4`` copy (0.49 ns) and a
``clkbuf_4`` bank buffer (0.39 ns), 3.27 ns in all.

Not run on this layout: drc, lvs, routing, antenna, gatesim, the bench,
mutants and coverage, which the release run covers (runs/012).
