Release 2.0, a new base layout with spare cells
===============================================

Release 2.0 takes release 1.3's change into the RTL, clocks the ``MAP_BITS``
registers through gates, takes ``ID[3:0]`` from four tie cells, and lays the
block out again with spare cell islands, inside release 1.3's outline, pins
and macro places. Each attempt below was built by the flow from synthesis to
GDS with the default 4 threads (8 for routing and the final stage) and judged
by sign-off's parasitics, slack, clocks and power checks and by the project's
clock report on sign-off's parasitics.

Pins
----

The first trial kept the floorplan script's pin placer. On the new netlist it
put 248 of the 270 signal pins elsewhere along their edges than in release
1.3, although the outline and the macros came out the same. The pins are now
read from a table generated from release 1.3's routed DEF
(``flow/pins.tcl``), and the floorplan draws each shape exactly. Release 2.0's
abstract LEF was compared with release 1.3's once: the same size
(3,059.46 x 1,912.16 um), the same 272 pins, and the same direction, layer
and rectangle for every one of them. The DEF differs only in the placement
status of ``clk_core`` (FIXED in release 1.3, PLACED now), which no view
outside the DEF carries.

Attempt 1: flops in every island
--------------------------------

The first spare plan (commit 432a2e9) had 24 islands of 33 cells, with two flops of each kind
in every island, the grid islands included, and their clock pins on
``clk_core`` so that the tree balances them. The bank skew aim stayed at
0.5 ns. The tree added 35 free-running banks and 26 leaves for the 144 spare
flops, most of them at the grid islands away from other free-running flops::

  clock tree: 234 gates with 370 copies, 257 free-running banks, 2179 bank buffers
  clk_core: 9513 sinks, insertion 3.431 ns (limit 3.5), skew 0.535 ns (limit 0.7)

The clock report on the routed layout failed at ss::

  clk_core  ss_100C_1v60    9513      3.668    0.779  SPEF insertion over skew over
  FAIL: clk_core at ss_100C_1v60: insertion 3.668 ns at u_regs.active_req[0]$_DFF_PP0_/CLK

On the latest path the third tree level drove 138 fF against 66 fF on the
matching path of release 1.2, and the leaf, the level above it and the delay
pair ahead of it were slower as well: the path was 0.37 ns longer than
release 1.2's latest (2.95 ns without derate). The scattered leaves of the
grid islands had pulled the weighted splits apart, so that each part of the
lower levels spanned more of the band. Power was 39.95 mW, 0.05 mW under the
goal.

Attempt 2: flops only beside the units
--------------------------------------

In commit 350758b the grid islands lost their flops (27 cells each), since a fix that needs a
flop extends a unit or the register file and takes it from that unit's
island, and the 54 spare flops of the unit islands joined banks of their
neighbours. The bank skew aim went from 0.5 to 0.4 ns, because release
1.2's routed skew had come out 0.03 ns above its placed figure and release
2.0 must keep 0.1 ns of margin::

  clock tree: 234 gates with 370 copies, 230 free-running banks, 2153 bank buffers
  clock tree: ... 0/6/32/121/345 delay pairs (levels 1, 2, 3, leaves, banks) ... latest 3.324 ns
  clk_core: 9423 sinks, insertion 3.314 ns (limit 3.5), skew 0.462 ns (limit 0.7)

The tighter aim put 345 delay pairs ahead of bank buffers, against 93 in
attempt 1. The routed layout passed the clock report at every corner with
about 0.2 ns to spare:

========================== ============== ==============
figure                     attempt 1      attempt 2
========================== ============== ==============
islands with flops         24             9
spare flops                144            54
free-running banks         257            230
insertion, ss / tt / ff    3.668 / 1.977  3.302 / 1.814
                           / 1.284 ns     / 1.200 ns
skew, ss / tt / ff         0.779 / 0.400  0.497 / 0.260
                           / 0.250 ns     / 0.171 ns
setup, func ss             +0.351 ns      +0.515 ns
hold, ff                   +0.096 ns      +0.092 ns
power (estimate)           39.95 mW       39.34 mW
========================== ============== ==============

Attempt 2 is release 2.0's flow.

Sign-off
--------

``signoff run signoff/martin_ble.toml --record`` (8 threads) on the layout of
commit 350758b::

  SIGNOFF PASS martin_ble: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================== ======================================= ==============
figure                      ss / tt / ff                            release 1.3
=========================== ======================================= ==============
setup, func                 +0.515 / +3.336 / +4.096 ns             +0.643 ns (ss)
hold, func                  +0.300 / +0.154 / +0.092 ns             +0.060 ns (ff)
setup, shift                +0.515 / +6.511 / +8.954 ns             +1.176 ns (ss)
hold, shift                 +0.468 / +0.191 / +0.096 ns             +0.060 ns (ff)
insertion (clock report)    3.302 / 1.814 / 1.200 ns                3.411 ns (ss)
skew (clock report)         0.497 / 0.260 / 0.171 ns                0.682 ns (ss)
power, tt (estimate)        39.34 mW, clock network 9.75 mW         39.21 mW
IR drop (estimate)          0.130% on VDD, 0.128% on VSS            0.127%
DRC, LVS, antennas          0, 12 of 12, 0                          same
coverage, mutants           99.3% / 99.0%, 28 of 30 and 18 of 20    same
=========================== ======================================= ==============

The worst setup path at ss is the recovery check of the core reset, from the
synchronizer through the buffered reset tree (8.3 ns) to
``u_prec.read_issued``. The project's checks passed on the same layout: the
clock report at every corner, the power groups, the scan shift of the routed
netlist (9 chains, 9,451 flops), the reset X check, the approved-list check
(0 removed cells) and the floorplan and scan check (702 spare cells in 24
islands, 5,518 um2, 0.096% of the core). ``make handoff handoff-check``
passed.

Release run
-----------

``make signoff`` and then ``make handoff handoff-check`` ran from a fresh
clone of commit 464dabb with an empty build folder and the default 4
threads. The flow rebuilt the layout byte for byte (DEF MD5 ``830a13fd...``,
GDS ``43c378ca...``, equal to the local run's), and sign-off compared its
figures with the record::

  SIGNOFF PASS martin_ble: 30 passed; not applicable: frozen, rebuilt, levels, faults
  CLOCK PASS: build/signoff/martin_ble/layout/final.def, parasitics from build/signoff/martin_ble/parasitics
  SCAN PASS: 9 chains, 9451 flops, each out after exactly its length
  HANDOFF CHECK PASS

The reset X, approved-list and floorplan and scan checks passed as well. The
whole run took 54 minutes and ended with exit 0.
