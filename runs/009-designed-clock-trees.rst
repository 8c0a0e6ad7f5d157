Designed clock trees
====================

Run 008 left ``clk_core`` at 3.666 ns of insertion delay at ss against
3.5 ns. Its latest path ran through the ``clkinv_8`` pair at the pin, eight
inverters of the builder's gate tree, a gate copy and its bank tree. Of the
eight, one level drove a 7 um net and another a single inverter, since the
builder splits each level in two and pads or inverts branches to match the
deepest one.

Attempts
--------

Each tree was built on the placed database of run 008 by the clock stage in
a session of its own (4 threads) and measured at ss with parasitics estimated
from placement under the kit's maximum extraction rules, which read within
0.01 ns of sign-off on run 007. The first rows keep the builder, the others
design the gate and flop trees. "Leaves first" means that the sinks are
grouped into leaves before the median splits, so that every part at the
bottom holds the same number of leaves.

============================================================ ========= ======== ========
tree                                                         ins. (ns) skew (ns) slew (ns)
============================================================ ========= ======== ========
run 008 flow, builder gate and flop trees                    3.675     0.334    0.111
as above, second pin inverter halfway to the tree top        3.649     (gate tree)
builder with leaf clusters of 200 um                         3.776     0.446    0.110
binary splits of leaves, chunks of three at the bottom       3.359     0.595    0.129
binary splits of the sinks, leaves inside the bottom parts   3.429     0.993    0.428
splits {2 4 4} of the sinks, leaves inside the bottom parts  3.592     1.150    0.251
leaves first, splits {2 2 2 2 2}                             3.409     0.679    0.179
leaves first, splits {2 4 4}                                 3.373     0.686    0.183
as above, gates driving banks of 16 flops directly           3.105     0.684    0.380
as above, banks of 6 flops within 50 um (2,161 copies)       3.242     0.666    0.183
as above, banks of 24 behind one ``clkbuf_8``                3.339     0.765    0.284
leaves first, splits {2 2 2 4 4}                             3.283     0.801    0.124
as above, leaf pairs from 0.5 ns ahead (the flow)            3.283     0.525    0.124
as above, leaf pairs from 0.4 ns ahead                       3.283     0.420    0.125
leaves first, splits {2 2 4 2 4}, leaf pairs from 0.5 ns     3.408     0.516    0.124
============================================================ ========= ======== ========

When the sinks themselves are split and the leaves formed inside the
bottom parts, sparse regions give a bottom net a dozen leaves over up to
1.4 mm, whose stage takes 0.5 to 0.7 ns. Forming the leaves first and
splitting the leaves keeps every bottom net to a few leaves. Gates that drive
their flops directly save the bank tree (about 0.3 ns), but an ``sdlclkp_4``
reaches the clock pin slew aim of 0.14 ns with only five or six flops. The
flow takes the row marked as such: eight ``clkinv_8`` stages from the pin to
every gate and every ungated flop, two ``clkinv_2`` pairs at the pin ahead of
the flop tree, and 241 pairs ahead of the leaves that led by more than 0.5 ns.
The pairs cost 482 ``clkinv_2`` cells and bring the placed skew from 0.801 to
0.525 ns, so the 0.4 ns setting, at 828 cells, was not taken.

Slew
----

The first routed layout of the new tree (commit afa648a) failed sign-off's
electrical check::

  fail slew/func/ss_100C_1v60: 4 pins over; worst load_slew5202/A 0.8293 ns (at most 0.75), scan_in[2] 0.8291 ns (at most 0.75)

The port ``scan_in[2]`` ran 527 um to a repair buffer, driven by the port's
``buf_2``, and the flow's open slew check left port nets out. The ECO now
puts a buffer at the pin of every input port whose first load stands more
than 150 um away. The next layout failed on an internal net::

  fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer707/A 0.762 ns (at most 0.75), rebuffer706/Y 0.7617 ns (at most 0.75)

An ``inv_2`` drove 540 um there, and the flow's check had read 0.63 ns on the
router's own extraction. The check now extracts the layout as sign-off does
(OpenRCX, the kit's maximum rules and cut resistances) and read 0.76 ns on
that net. The first version of that change left the extracted parasitics
unread, so the check saw pin loads only and passed every net; it was caught
by running it at 0.6 ns on a layout with known slow nets, where it listed
none. With the parasitics written and read back it lists them, and the ECO
buffered 15 nets in one round (commit 074df53).

Sign-off
--------

The whole sign-off run on the layout of commit 074df53
(``build/signoff/martin_ble``, 42 minutes, 8 threads, ``--record``) ended::

  PASS  electrical   19 of 19 items passed, 278 s
  PASS  slack        45 of 45 items passed, 313 s
  PASS  drc          3 of 3 items passed, 2536 s
  SIGNOFF PASS martin_ble: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout:

============================= ===================================================
check                         result
============================= ===================================================
clock report                  CLOCK PASS: ``clk_core`` insertion 3.296 / 1.802 /
                              1.202 ns (ss / tt / ff), skew 0.610 / 0.325 /
                              0.210 ns; ``clk_reg`` 1.810 ns and 0.085 ns at ss
approved list, final DEF      PASS: 0 removed cells; the clock network holds
                              ``clkinv_2`` (486), ``clkinv_4`` (308),
                              ``clkinv_8`` (2,869), ``sdlclkp_4`` (1,073) and
                              3 antenna diodes
scan shift, routed netlist    SCAN PASS, 9 chains, 9,343 flops
reset X, RTL and netlist      RESET PASS
hand-off views                HANDOFF CHECK PASS (``make handoff handoff-check``)
============================= ===================================================

================================= ================ ================
figure                            run 008          run 009
================================= ================ ================
clk_core insertion, ss (ns)       3.666            3.296
clk_core insertion, tt / ff (ns)  2.014 / 1.348    1.802 / 1.202
clk_core skew, ss / tt / ff (ns)  0.273 / 0.138 /  0.610 / 0.325 /
                                  0.092            0.210
clock-pin slew at tt (ps)         66.6             78.5
func setup, ss / tt / ff (ns)     +0.304 / +3.294  +0.441 / +3.225
                                  / +4.034         / +4.000
func hold, ss / tt / ff (ns)      +0.463 / +0.215  +0.460 / +0.201
                                  / +0.104         / +0.101
shift setup, ss (ns)              +1.072           +0.884
shift hold, ff (ns)               +0.104           +0.101
cell area (um2)                   552,021          556,284
power (mW, estimate)              43.6             47.0
IR drop, VDD / VSS (estimate)     0.151% / 0.149%  0.167% / 0.167%
================================= ================ ================

The insertion delay meets 3.5 ns with 0.20 ns to spare at ss, and the skew
meets 0.7 ns with 0.09 ns to spare. The skew rose because the designed trees
balance only by leaf pairs: the earliest sink at ss is a gated flop whose leaf
the placed database had within the 0.5 ns aim, and routing spread it to
0.61 ns. The leaf pairs and the flop-tree pairs add 486 ``clkinv_2`` cells,
and power rose by 3.4 mW, most of it in the clock network. Not checked:
metal density, and the inside of the SRAMs.
