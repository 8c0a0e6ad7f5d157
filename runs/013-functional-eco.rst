Functional ECO: MAP_BITS on release 1.2's routed database
=========================================================

Release 1.3 adds ``MAP_BITS`` and a revision in ``ID`` as a functional ECO
on the final database of release 1.2 (DEF MD5 ``6ce4f4a9...``). Every
attempt below ran ``flow/functional_eco.tcl`` (``make eco-layout``, 8
threads) on that database and was judged on the stage's own extraction with
the kit's rules; the last one was then judged by sign-off. Each attempt took
between 1 and 5 minutes, against about 10 for the full flow from synthesis
to GDS.

Attempts
--------

============ ============================================ ==================================
attempt      change                                       result after routing
============ ============================================ ==================================
1            sum in two stages (MAP_BITS one cycle after  setup -3.248 ns on ``map_bits``:
             the transfer), new cells at the mean place   clock to Q, a 5 x 8 product and a
             of their connections, legalized              17-bit accumulation, 14.8 ns
2            three stages; repair rounds on extracted     -0.633 ns on the word sum (ten
             parasitics; chains traced forward            full adders); chains traced short,
                                                          spread 56%; 52 start cells moved
3            four stages; chains traced back from         chains 3.3%; -0.785 ns on the
             ``scan_out``; start cells locked during      17-bit accumulation; release 1.2
             legalization                                 paths through ``cfg_group_size``
                                                          down to -0.500 ns by the new
                                                          loads; 23 start cells moved
4            new registers built for 8 ns by synthesis;   +0.147 ns, 0 start cells moved;
             one tap buffer on each start net that feeds  434 slew violations; sign-off:
             the change; global placement of the cone     parasitics missing on 347 nets
             among locked start cells; start cells also   (bus brackets of new names not
             locked during repair                         escaped), frozen check stopped on
                                                          a cell and a net of one name
5            escaped names, separate net names; start     +0.236 / hold +0.087 ns, no slew
             nets that the router detoured or that break  or load violation; sign-off:
             a limit left free for repair; start nets     frozen PASS, cells added 1,006,
             routed first (``-first_nets``)               moved 0, removed 0, resized 0,
                                                          ``nets_rerouted`` 2,789
6            every untouched start wire held as fixed     492 pins of new cells shut in
             metal during detailed routing                (DRT-0073); releasing the 1,458
                                                          nets with metal over a new cell
                                                          left 8 shut in; dropped
7            the group size registered with stage 1       +0.257 / hold +0.041 ns; sign-off:
             (review row E9), 108 flops                   equiv, rtl, frozen, electrical,
                                                          slack, power, IR pass; clocks
                                                          fail, clock-pin slew 366.7 ps
                                                          (limit 150) on 87 pins
8            new flops on new banks; bank 14 took the     -1.183 ns: that bank ran on the
             net between the two inverters of a delay     falling edge
             pair
9            each new bank copies the nearest free-       +0.129 / hold +0.096 ns; sign-off:
             running bank's feed and buffer cell          clock-pin slew 169.7 ps on 3 pins
                                                          of banks copied as ``clkbuf_2``
10           every new bank buffer a ``clkbuf_8``         +0.127 / hold +0.091 ns, no slew
             (commit 7f0c858)                             or load violation; SIGNOFF PASS
11           the difference takes boundary nets in        +0.146 / hold +0.062 ns; SIGNOFF
             sorted order (commit b494876, run 014)       PASS
============ ============================================ ==================================

Attempt 1 showed that the sum needs more pipeline than synthesis's estimate
gave it: the kit's full adder takes 0.8 to 0.9 ns at the slow corner, and
the cone, placed into free sites far apart, runs on long wires. The fourth
stage and the 8 ns synthesis constraint together closed it. The taps
(attempt 4) took the change's loads off release 1.2's paths: with the cone
reading ``cfg_group_size`` directly, its ``tm_data`` paths had lost 1.2 ns.

The frozen check of attempt 5 counted 2,789 rerouted nets: 1,115 new ones,
240 start nets whose pins changed, and 1,433 start nets whose pins did not
change but whose wires the router moved to make way (one of them from 134.8
to 228.6 um). The specification's first derivation (1,270 nets, a goal of
2,540) had left that last term out. Attempt 6 tried to hold those wires and
showed that the router has to move them: new cells sit in free sites under
existing met1 and met2, and 1,458 start nets have metal over a new cell. The
derivation now counts them (about 2,850 nets, goal 5,700).

Attempt 7 put the new flops on the free-running banks nearest them, and the
added flops and wire slowed those banks' edges past the 150 ps limit at the
typical corner. Attempt 9 gives the new flops banks of their own by the
tree's rules (16 flops, 120 um), each fed like its nearest free-running
bank; the smallest copied cells were still too slow for flops spread over
tens of microns, so attempt 10 uses ``clkbuf_8`` for all 17.

The review of the change (``doc/design_review.rst``, E8 to E14) came
between attempts 6 and 7. Its row E9 added the registered group size, which
made 108 flops of 103.

Result
------

The sign-off run of ``signoff/martin_ble_eco.toml`` with ``--record`` (8
threads) on the layout of attempt 10 took 31 minutes (below). Run 014 found
that the netlist difference was not repeatable; attempt 11 fixed it, and
its sign-off run gave SIGNOFF PASS again, with the figures in the last
column of the table::

  PASS  frozen       5 of 5 items passed, 246 s
  PASS  equiv        6 of 6 items passed, 282 s
  PASS  clocks       16 of 16 items passed, 340 s
  PASS  mutants      2 of 2 items passed, 1028 s
  PASS  lvs          12 of 12 items passed, 1084 s
  PASS  drc          3 of 3 items passed, 1883 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS martin_ble_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=========================== ============ ============ ============
figure                      release 1.2  attempt 10   attempt 11
=========================== ============ ============ ============
setup, func, ss             +1.113 ns    +0.637 ns    +0.643 ns
hold, func, ff              +0.096 ns    +0.096 ns    +0.060 ns
power                       38.55 mW     39.26 mW     39.21 mW
clock network power         9.02 mW      9.36 mW      9.30 mW
clock insertion, ss         3.265 ns     3.380 ns     3.411 ns
clock skew, ss              0.535 ns     0.650 ns     0.682 ns
clock-pin slew, tt          118.5 ps     126.1 ps     118.5 ps
IR drop, VSS                0.123%       0.127%       0.127%
cells added                              1,066        1,043
cells moved, removed,                    0, 0, 0      0, 0, 0
resized
nets rerouted                            2,947        2,694
=========================== ============ ============ ============

The clock report on sign-off's parasitics, the approved-list check of the
final DEF (0 removed cells, 148 and 145 ``clkbuf_8``), the scan shift simulation of
the routed netlist (9 chains, 9,451 flops, core chains 1,157 to 1,197), the
reset X check of the patched RTL and its netlist, the floorplan and scan
check of the routed database and ``make handoff handoff-check`` (HANDOFF
CHECK PASS) all pass on this layout. The floorplan and scan check had never
read a routed database before: it now follows delay gates and ``bufinv``
cells on scan links and the scan_en tree, and passes on release 1.2's
routed layout too.

Weaknesses: on attempt 11 the skew at ss is 0.018 ns under its limit and
the insertion 0.089 ns, both taken up by the new banks, which set the
latest arrival. The
new flops add 108 clock pins that switch every cycle. The router moved the
wires of 1,229 start nets whose pins did not change.
