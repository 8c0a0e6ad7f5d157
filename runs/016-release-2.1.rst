Release 2.1, a metal-only ECO on release 2.0
=============================================

Release 2.1 adds ``STATUS[5]``, the sticky step-limit flag, and revision 2
in ``ID`` as a change of metal alone on release 2.0's routed database. The
ECO stage (``make eco-layout``) wires spare cells by query
(``flow/eco_spares.tcl``, 15 s), routes the 34 touched nets in a scratch
session from the DEF in which every other net is a special net with its
wiring as fixed shapes (``flow/eco_route.tcl``, 24 s), splices their wiring
into the edited DEF (``flow/eco_splice.py``), and reads the result back for
the final database, netlist and timing with the kit's extraction
(``flow/eco_final.tcl``, 30 s). Both attempts below ran at the default 4
threads.

Attempt 1: the whole fix in the loader island
---------------------------------------------

The first form built the set, the clear decode and the flag in the loader
island, which stands nearest the loader's done and limit flops, and carried
the flag's read term to the registers island through a ``buf_4`` in each of
the loader, ``grid1_1`` and ``grid0_1`` islands. The decode nets of the
register file's status logic stand about 250 to 350 um from that island, so
the fix took legs of 150 to 365 um from release 2.0 nets that were already
0.5 to 0.67 ns into the 0.75 ns slew limit. The flow's own timing after the
ECO (kit extraction) met setup and hold but broke the slew limit on six
nets:

::

  spare_loader_nand3_0/C     0.75    1.27   -0.52 (VIOLATED)   wdata[5], buf_2
  spare_loader_nand3_0/B     0.75    1.04   -0.29 (VIOLATED)   write strobe, clkbuf_4
  spare_loader_nand3_0/A     0.75    1.02   -0.27 (VIOLATED)   page decode, inv_4
  spare_loader_o21ai_0/A1    0.75    0.95   -0.20 (VIOLATED)   nibble decode, buf_4
  spare_loader_nand2_0/B     0.75    0.94   -0.19 (VIOLATED)   loader done, clkbuf_4
  spare_loader_nand2_0/A     0.75    0.83   -0.08 (VIOLATED)   limit hit, sdfrtp_2

Attempt 2: each input from its nearest copy
-------------------------------------------

The fix was split over three islands by where its inputs are wired, and
each input is taken from the copy in its buffer tree nearest the spare that
reads it: the set in ``grid0_2`` beside the loader's flops (legs of 64 and
69 um, one of them from the done flop's own output with 0.07 ns of slew),
the write decode of bit 5 in ``grid1_1`` beside the status decode (47 to
82 um), and the flag, its clear and its read-back in the registers island
beside the read-data register and the page decode. Three ``buf_4`` pairs
carry the set, the write decode and the nibble decode to the registers
island. The specification's spare section gives the gate-level form.

::

  eco: flag joins the chain between u_regs.cross_rdata\[26\]$_DFF_P_ and u_regs.cross_rdata\[23\]$_DFF_P_, 26.4 um detour
  eco: flag reset from net net5163, buffered from _2139_
  eco: 34 nets touched
  eco: 53565 nets held as fixed shapes in 1 s
  eco: 0 touched nets break the antenna rules
  timing func eco: setup wns +0.310 tns 0.000 (ss_100C_1v60), hold wns +0.097 (ff_n40C_1v95) +0.164 (tt_025C_1v80)

No slew or load limit is broken, and the flow's slack is release 2.0's
(+0.304 / +0.097 ns in its own final stage).

The frozen check
----------------

The first configuration named the layers that may change in ``[frozen]
layers``. That list holds the layers that must not change, so it now names
li1, via4 and met5. With li1 held, the check counted 32 new ``L1M1_PR``
vias as li1 changes: every new contact to a cell pin is an ``mcon`` via
whose li1 pad lies inside the pin. The masks do not change there (the mask
comparison below), so the touched nets are listed under ``except`` with that
reason, and li1 stays held for every other net:

::

  PASS  frozen       11 of 11 items passed, 336 s
          note: layer/li1: frozen.except allows 32 changes

The check gives ``nets_rerouted`` 34, the count that the specification
derives, against a goal of 68, and 0 cells added, removed, moved or
resized. ``clk_core``'s pin is FIXED in the ECO layout, and the ``pins``
item sees no change.

Masks
-----

``flow/mask_diff.py`` compares release 2.1's GDS with release 2.0's, layer
by layer, in windows round every changed top-level shape and placement:

::

  changed mcon (67/44): 3 places, allowed
  changed met1 (68/20): 3 places, allowed
  changed via (68/44): 3 places, allowed
  changed met2 (69/20): 3 places, allowed
  changed via2 (69/44): 2 places, allowed
  changed met3 (70/20): 2 places, allowed
  changed via3 (70/44): 1 places, allowed
  changed met4 (71/20): 1 places, allowed
  MASK DIFF PASS: changed masks mcon, met1, via, met2, via2, met3, via3, met4

A first version flattened every layer of both files and took 20 minutes to
give the same list. On a copy of release 2.0's GDS with one poly shape moved
by 1 um it reports ``changed poly (66/20): 1 places, NOT ALLOWED`` and
fails.

Release figures
---------------

The ECO's sign-off run with ``--record`` (8 threads, ECO layout of the
scripts of c6702e5 with the patches of 267f7f1) gave:

::

  PASS  frozen       11 of 11 items passed, 328 s
  PASS  drc          3 of 3 items passed, 2223 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS martin_ble_eco: 30 passed; not applicable: rebuilt, levels, faults, record

============================ ============================ ============================
figure                       release 2.0 (run 015)        release 2.1
============================ ============================ ============================
setup, func, ss / tt / ff    +0.515 / +3.336 / +4.096 ns  +0.512 / +3.336 / +4.095 ns
hold, func, ss / tt / ff     +0.300 / +0.154 / +0.092 ns  +0.300 / +0.154 / +0.092 ns
setup, shift, ss / tt / ff   +0.515 / +6.511 / +8.954 ns  +0.512 / +6.441 / +8.873 ns
hold, shift, ss / tt / ff    +0.468 / +0.191 / +0.096 ns  +0.468 / +0.191 / +0.096 ns
insertion, clk_core          3.302 / 1.814 / 1.200 ns     3.303 / 1.814 / 1.200 ns
skew, clk_core               0.497 / 0.260 / 0.171 ns     0.497 / 0.260 / 0.171 ns
power, estimate              39.34 mW                     39.34 mW
IR drop VDD / VSS, estimate  0.130% / 0.128%              0.130% / 0.128%
nets rerouted                                             34 (goal 68)
cells added, removed,                                     0, 0, 0, 0
moved, resized
DRC, LVS, antennas           0, 12 of 12, 0               0, 12 of 12, 0
coverage                     99.3% / 99.0%                99.3% / 99.0%
mutants                      28 of 30, 18 of 20           28 of 30, 18 of 20
============================ ============================ ============================

The worst setup path at ss moved from the core reset's recovery check
(+0.515 ns, untouched) to the register crossing's bounded path from
``cross_addr[0]`` to ``cross_rdata[3]`` (+0.512 ns). The path into
``cross_rdata[5]`` through the two new gates keeps +0.643 ns. The scan shift
simulation of the routed ECO netlist passes with chain 2 at 1,172 flops,
and the abstract LEF of the hand-off has the same size and the same 272 pins
with the same directions, layers, shapes and antenna areas as release
2.0's.

Clean checkout
--------------

``make signoff SIGNOFF_JOBS=10`` from a fresh clone of da58c28 with an empty
build folder, then ``make handoff handoff-check``:

::

  830a13fd6a07973dd1b39ad01672f27c  build/martin_ble/final/martin_ble.def
  43c378ca18ac7e2da8b12e6842f92f2a  build/martin_ble/final/martin_ble.gds
  505374515e2244a0ade13270caeb51c4  build/martin_ble/eco/final/martin_ble.def
  9868a6b9cded5518b8ce0e2e5e9213b7  build/martin_ble/eco/final/martin_ble.gds
  SIGNOFF PASS martin_ble: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS martin_ble_eco: 31 passed; not applicable: rebuilt, levels, faults
  MASK DIFF PASS: changed masks mcon, met1, via, met2, via2, met3, via3, met4
  MASK DIFF FAIL: poly            (the copy with one poly shape moved, as it must)
  HANDOFF CHECK PASS

Both layouts equal the local ones byte for byte, both record checks pass,
and the clock report, power groups, routed scan shift, reset X,
approved-list, floorplan and scan checks pass on both layouts. The sign-off
part took 86 minutes and ended with exit 0. CI (``.ci/run``) passed from a
clean clone of da58c28 in 11 minutes.

What was not run
----------------

The four-state reset check runs on the synthesized patched RTL, not on the
routed netlist with the spare-built flop. The bench meets a set with a clear
in one cycle only on 8-carrier maps with a step limit of 0, and with
``tm_ready`` always high.
