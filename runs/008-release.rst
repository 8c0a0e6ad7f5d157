Release 1.0
===========

Release 1.0 is commit 71ff03c. ``make signoff`` was run once in a fresh clone
of that commit, with an empty ``build/`` (4 threads for the flow and the
sign-off command, 56 minutes in all). It rebuilt the run 007 layout exactly:
the final DEF and GDS were byte-identical to those of run 007. The sign-off
command ended::

  PASS  drc          3 of 3 items passed
  SIGNOFF PASS martin_ble: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the main figures with ``runs/signoff.csv`` and
passed. The project's own checks on the same layout:

============================= ===================================================
check                         result
============================= ===================================================
clock report                  CLOCK FAIL: ``clk_core`` insertion 3.666 ns at ss
                              against 3.5 ns
scan shift, routed netlist    SCAN PASS: 9 chains, 9,343 flops
reset X, RTL and netlist      RESET PASS
approved list, final DEF      check_cells: PASS
============================= ===================================================

Figures against README
----------------------

Every figure of the README's targets table was compared with this run's
report and clock report, and all are equal to run 007:

================================== ================== ==================
figure                             README (run 007)   run 008
================================== ================== ==================
setup, func, ss / tt / ff (ns)     +0.304 / +3.294 /  +0.304 / +3.294 /
                                   +4.034             +4.034
hold, func, ss / tt / ff (ns)      +0.463 / +0.215 /  +0.463 / +0.215 /
                                   +0.104             +0.104
setup, shift, ss (ns)              +1.072             +1.072
hold, shift, ff (ns)               +0.104             +0.104
clk_core insertion, ss / tt / ff   3.666 / 2.014 /    3.666 / 2.014 /
(ns)                               1.348              1.348
clk_core skew, ss / tt / ff (ns)   0.273 / 0.138 /    0.273 / 0.138 /
                                   0.092              0.092
IR drop VDD / VSS (estimate)       0.151% / 0.149%    0.151% / 0.149%
power (mW, estimate)               43.6               43.6
DRC, LVS, antennas                 0, 12 of 12, 0     0, 12 of 12, 0
coverage lines / branches          99.3% / 99.0%      99.3% / 99.0%
mutants caught                     28 of 30, 18 of 20 28 of 30, 18 of 20
================================== ================== ==================

CI
--

``.ci/run`` was run in another fresh clone of 71ff03c with an empty HOME. It
passed in 10 minutes: the model self-check, ``signoff run --only
lock,design,bench,mutants,coverage``, the flow through placement with its
checks, the equivalence proof of the placed netlist (``EQUIVALENT (exit
0)``), ``signoff run --early`` on the placed DEF, the floorplan and scan
check, the approved-list check and its damaged copies, the reset X check and
the scan shift simulation.

Hand-off views
--------------

``make handoff handoff-check handoff-check-bad`` was then run in the same
clone, on the release database (11 minutes). Each view was read back by the
kind of tool that consumes it::

  ABSTRACT PASS martin_ble.lef: 272 pins as placed, on the die edge, nwell to met5 closed but at the pins
  DEF PASS martin_ble.def: 347500 instances, 53301 nets, 272 pins, die 3059.460 x 1912.160 um
  NETLIST PASS martin_ble_supply.v, 347500 instances as in the DEF, 1299690 supply pins on VDD and VSS
  GDS PASS martin_ble.gds: top martin_ble, box 3059.46 x 1912.16 um as the DEF die, 410 pin shapes on drawn metal, SRAM layouts sky130_sram_1kbyte_1rw1r_32x256_8 x1, sky1
  LIBERTY PASS martin_ble_ss_100C_1v60.lib, martin_ble_tt_025C_1v80.lib, martin_ble_ff_n40C_1v95.lib: clock-to-output falls from ss to tt to ff at all 110 clocked outputs
  PINS PASS the table of doc/integration.rst matches the DEF, 27 rows
  LIBERTY PASS martin_ble_ss_100C_1v60.lib: cell martin_ble with every port of the netlist
  NETLIST PASS martin_ble.v: links with the ss_100C_1v60 cells, 270 ports, 52331 instances
  SPEF PASS martin_ble_ss_100C_1v60.spef: every driver with a load annotated, 465 unloaded outputs without parasitics
  SDC PASS martin_ble_func_ss_100C_1v60.sdc: setup worst slack 0.009 ns, hold worst slack 0.497 ns, equal to the block's own constraints at 270 ports
  SDC PASS martin_ble_func_tt_025C_1v80.sdc: setup worst slack 3.299 ns, hold worst slack 0.218 ns, equal to the block's own constraints at 270 ports
  SDC PASS martin_ble_func_ff_n40C_1v95.sdc: setup worst slack 4.045 ns, hold worst slack 0.105 ns, equal to the block's own constraints at 270 ports
  SDC PASS martin_ble_shift_ss_100C_1v60.sdc: setup worst slack 0.783 ns, hold worst slack 0.500 ns, equal to the block's own constraints at 270 ports
  SDC PASS martin_ble_shift_tt_025C_1v80.sdc: setup worst slack 6.728 ns, hold worst slack 0.218 ns, equal to the block's own constraints at 270 ports
  SDC PASS martin_ble_shift_ff_n40C_1v95.sdc: setup worst slack 8.956 ns, hold worst slack 0.105 ns, equal to the block's own constraints at 270 ports

Only the ss lines of the model, netlist and parasitics read-backs are shown;
the tt and ff lines pass alike. Each of the twelve damaged copies of
``make handoff-check-bad`` was refused with its expected finding, for example::

  abstract_li1 refused: FAIL: abstract: no obstruction on li1
  gds_sram refused: FAIL: sky130_sram_1kbyte_1rw1r_32x256_8 holds 0 shapes, an abstract rather than its layout
  netlist_cell refused: FAIL: netlist: 1 instances without a cell of the Liberty: hold11181

The hand-off SDC slacks come from the flow's extraction of the hand-off
parasitics, which is more pessimistic than sign-off's (func setup at ss
+0.009 ns against +0.304 ns).

Open at the release
-------------------

* ``clock_insertion``: 3.666 ns at ss against 3.5 ns, limited by the tree
  builder's eight inverter levels in the gate tree (run 007).
* ``mutant_proofs``: mutants 4, 20, 93 and 99 are not proved; the testbench
  notes give the written argument for each.

Not checked: metal density (left to the chip level), the inside of the SRAMs,
which the decks take as black boxes, and the Liberty models against flat
timing.
