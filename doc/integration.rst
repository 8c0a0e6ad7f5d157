Martin-BLE integration notes
============================

``martin_ble`` is a flat hard block for sky130hd with nine SRAM macros of the
kit (``sky130_sram_macros``). It is a rectangle of 3,059.46 x 1,912.16 um with
its origin at the lower left corner, and it runs from one supply pair, ``VDD``
and ``VSS`` at 1.8 V. Its west edge faces the channel estimator and its east
edge the MAC, and the south edge carries the register port, the clocks, the
resets and the scan ports. The ports, registers, streams and reset behaviour
are described in the Martin-BLE interface document, and the design in the
Martin-BLE specification.

These notes describe release 3.2: the block, one layout for two parts, and
in the last section the derivative. As ``martin_ble`` the block is
signed off with ``clk_core`` at 80 MHz against the
block's limits, and as ``martin_ble_fast`` at 100 MHz against the speed
grade's, for a modem whose AFE samples at 125 MS/s. Its function and
register map are release 2.1's, so ``ID`` reads 0x424C_E022 (revision 2) on
both parts, and ``STATUS[5]``, the sticky step-limit flag, is ordinary logic
in the RTL. The speed grade is a property of the part and is not readable.

At the boundary the block is release 2.0: the same outline, the same 272
pins with the same layers and shapes (the hand-off read-back compares the
routed DEF's pins with the pin table below), the same supply pins and macro
places, and the same port budgets in ns. The abstract is therefore release
2.0's, and a chip can take either part in the same slot. The cells, clock
tree and routing are new, so the timing models, parasitics and power are
new too, and the tone map's words leave the block one cycle later after the
header (the interface document's port rules are unchanged).

Release 2.0 was the first base with release 1.3's function and 24 islands of
spare cells for metal-only releases (the specification's spare cell
section). Release 3.0 keeps the islands by release 2.0's rules, with every
spare unused.

The chip level receives the GDS, an abstract LEF, the routed DEF, the routed
netlist with and without supply pins, and for each corner a Liberty timing
model, the parasitics and the constraints of each mode. The GDS holds the
layouts of every standard cell and of the nine SRAMs, so the chip level merges
this one file and needs no SRAM layout of its own.

Spare cells
-----------

The specification's spare cell section derives the kit and the islands. Nine
unit islands stand beside the front end, each lane, the search control, the
two halves of the loader, the packer, the register read path and the register
port, and hold the full kit. Fifteen grid islands fill the band, 600 um apart
on rows 300 um apart, so that every point of it is within 300 um of a kit,
and hold the kit without flops. Spare flops are clocked by the tree in the
base layers, so a fix changes no clock wire.

=========================== ==================================== ========= ========= ==========
kind                        cell                                 per unit  per grid  in all
                                                                 island    island
=========================== ==================================== ========= ========= ==========
reset flop                  ``sdfrtp_1``                         2         0         18
set flop                    ``sdfstp_1``                         2         0         18
flop                        ``sdfxtp_1``                         2         0         18
multiplexer                 ``mux2_2``                           3         3         72
NAND, NOR                   ``nand2_2``, ``nor2_2``              2 each    2 each    96
three- and four-input gates ``nand3_1``, ``nor3_1``, ``nand4_1`` 1 each    1 each    72
AND-OR and OR-AND           ``a21oi_1``, ``o21ai_1``             1 each    1 each    48
inverter                    ``inv_2``                            2         2         48
buffer                      ``buf_4``                            3         3         72
delay gate                  ``dlygate4sd3_1``                    2         2         48
clock buffer                ``clkbuf_4``                         1         1         24
antenna diode               ``diode_2``                          6         6         144
tie                         ``conb_1``                           1         1         24
total                                                            33 cells, 27 cells, 702 cells,
                                                                 344.1 um2 161.4 um2 5,518 um2
=========================== ==================================== ========= ========= ==========

The spares take about 1.2% of the standard-cell area and 0.096% of the core
(floorplan and scan check on the final layout). The four revision tie cells
(``u_regs.u_revision.g_bit[0..3].u_tie``) stand in the register island and
are not spares.

The floorplan and scan check counts all 702 spares as unused on release 3.0's
layout, by island and kind against the specification's tables.

Pins
----

Signal pins are on met2 along the south edge and on met3 along the west and
east edges, each one rectangle that touches the die edge. The supply pins are
the ends of the met5 straps on the west and east edges: 35 pins of 4 x 3.2 um
for each net on each edge, with ``VDD`` and ``VSS`` alternating at 27.2 um.

The table below is generated from the routed DEF by ``flow/pin_table.py``
(``make pin-table``), and ``make handoff-check`` fails when it no longer
matches the DEF. Locations are the pin centres along the edge, in um from the
block's origin.

.. pin table, generated by flow/pin_table.py from the routed DEF

=================== ========= ===== ===== ============================
port                direction side  layer pin centres (um)
=================== ========= ===== ===== ============================
``VSS``             inout     west  met5  y 24.48 to 1,874.08, 35 pins
``VDD``             inout     west  met5  y 51.68 to 1,901.28, 35 pins
``ch_last``         in        west  met3  y 805.46
``ch_valid``        in        west  met3  y 812.26
``ch_ready``        out       west  met3  y 838.10
``ch_data[95:0]``   in        west  met3  y 865.30 to 998.58
``clk_core``        in        south met2  x 20.01
``scan_in[8:0]``    in        south met2  x 80.27 to 87.63
``scan_en``         in        south met2  x 289.11
``scan_out[8:0]``   out       south met2  x 300.15 to 307.51
``rst_core_n``      in        south met2  x 312.11
``clk_reg``         in        south met2  x 313.95
``reg_wdata[31:0]`` in        south met2  x 314.87 to 351.67
``test_mode``       in        south met2  x 315.79
``rst_reg_n``       in        south met2  x 316.71
``reg_ack``         out       south met2  x 318.55
``reg_req``         in        south met2  x 319.47
``reg_addr[11:0]``  in        south met2  x 323.15 to 388.47
``reg_we``          in        south met2  x 324.07
``reg_rdata[31:0]`` out       south met2  x 352.59 to 381.11
``VSS``             inout     east  met5  y 24.48 to 1,874.08, 35 pins
``VDD``             inout     east  met5  y 51.68 to 1,901.28, 35 pins
``tm_data[63:0]``   out       east  met3  y 725.22 to 828.58
``tm_last``         out       east  met3  y 740.18
``tm_ready``        in        east  met3  y 742.90
``tm_valid``        out       east  met3  y 748.34
``tm_first``        out       east  met3  y 751.06
=================== ========= ===== ===== ============================

.. end of pin table

The abstract obstructs nwell, pwell, li1 and met1 to met5 over the whole die,
except for the pin shapes and a ring of one minimum spacing round each of
them. No chip wiring can therefore cross the block, and a chip wire reaches a
pin only along its own layer from outside the die edge. Each signal pin
carries the antenna areas of the routed block (gate and partial metal areas,
and the ratios already used inside), so the chip's antenna check sees the
gates behind the pins.

Supply and IR drop
------------------

The SRAM supplies (``vccd1``, ``vssd1``) are joined to ``VDD`` and ``VSS``
inside the block. The chip grid must join every met5 strap end on both edges,
because the block's drop was analysed with all of them held at the supply.

The specification limits the static drop to 3% of 1.8 V (54 mV) on each rail.
In a hierarchy the drops of the levels add, so the block's own drop, counted
from its supply pins, comes out of that limit and the rest is left to the chip
grid up to the pins.

=============================== ====== ========= ======== ================== ================
case                            rail   drop (mV) drop (%) share of the limit left to the chip
=============================== ====== ========= ======== ================== ================
80 MHz, Liberty power           VDD    2.32      0.129    4.3%               51.68 mV
80 MHz, Liberty power           VSS    2.32      0.129    4.3%               51.68 mV
100 MHz, Liberty power          VDD    2.90      0.161    5.4%               51.10 mV
100 MHz, Liberty power          VSS    2.90      0.161    5.4%               51.10 mV
80 MHz, 4 mA for each SRAM      VDD    6.61      0.367    12.2%              47.39 mV
80 MHz, 4 mA for each SRAM      VSS    6.36      0.353    11.8%              47.64 mV
100 MHz, 5 mA for each SRAM     VDD    8.26      0.459    15.3%              45.74 mV
100 MHz, 5 mA for each SRAM     VSS    7.94      0.441    14.7%              46.06 mV
=============================== ====== ========= ======== ================== ================

All figures are estimates, because the SRAM Liberty is typical-only. The
rows with the specification's assumption of 4 mA for each SRAM at 80 MHz
(5 mA at 100 MHz) come from ``make ir-specified``, which adds each macro's
share beyond its Liberty power, and bound the chip's budget; the other rows
use the macros' Liberty power in the workload run.

Power
-----

At the typical corner, with the activity of the workload run (a 4,096-carrier
map at full rate), release 3.2 draws the power below (sign-off's power check
and the project's power groups). The figures are estimates, because the SRAM
Liberty is typical-only. The SRAMs' model charges every edge of their clock
pin whether the macro is selected or not, so their share follows the clock.

=========== ========= ========= ======== ======= ====== =============
part        total     SRAMs     clock    flops   other  goal
            (mW)      (mW)      network  (mW)    (mW)   (mW)
=========== ========= ========= ======== ======= ====== =============
80 MHz      39.40     16.51     9.77     7.83    5.28   40.0
100 MHz     49.19     20.61     12.19    9.78    6.60   50.0
=========== ========= ========= ======== ======= ====== =============

Release 3.0 drew 39.38 mW at 80 MHz, release 2.1 39.34 mW, release 1.2 38.55 mW, and release 1.1
46.98 mW, 17.47 mW of it in the clock network.

The clock network of ``clk_core`` is one designed tree of clock inverters
from the pin to the clock gates and their copies and to the free-running
bank buffers. Its cells in the routed netlist, with those of ``clk_reg``,
are ``clkinv_1`` 830 (delay pairs), ``clkinv_2`` 170, ``clkinv_4`` 47,
``clkinv_8`` 119, ``clkbuf_2`` 1,332, ``clkbuf_4`` 565, ``clkbuf_8`` 154,
``sdlclkp_2`` 400 and ``sdlclkp_4`` 175, with 13 antenna diodes on its nets,
counted by the approved-list check.

Clocks
------

============ ============== ================================================
clock        period         use
============ ============== ================================================
``clk_core`` 12.5 ns        functional, every unit but the register port,
                            ``martin_ble``
``clk_core`` 10.0 ns        the same, ``martin_ble_fast``
``clk_reg``  20 ns          functional register port, asynchronous to
                            ``clk_core``, both parts
both         50 ns          scan shift and capture, from the tester
============ ============== ================================================

Each clock is driven into the block by the chip. The block's constraints
assume ``sky130_fd_sc_hd__clkbuf_8`` as the driver, a setup uncertainty of
0.375 ns and a hold uncertainty of 0.05 ns. The only crossing between the two
clocks is the register handshake, which is synchronized inside the block.

In the shift mode the tester drives both clocks from one timebase, and the
paths between the ``clk_reg`` and ``clk_core`` registers are timed for hold
with both clock pins switching together. At the block's pins ``clk_core``
may then trail ``clk_reg`` by at most 0.20 ns and lead it by at most
0.51 ns, the smallest hold slacks of those paths in either part (ff, on
sign-off's parasitics).

The chip clock tree balances the block against the estimator and the MAC with
the insertion delays below, taken from the clock pin to the flop and SRAM
clock pins with the late derate of 1.05. The skew is the spread of those
arrivals. The port budgets count from the reference register of each clock,
whose early and late arrivals are given as well. The timing models carry the
same clock tree as minimum and maximum clock tree paths.

============ ============== ========= ======== ================= =============
clock        corner         insertion skew     reference arrival source
                            (ns)      (ns)     early / late (ns)
============ ============== ========= ======== ================= =============
``clk_core`` ss_100C_1v60   3.325     0.520    2.768 / 3.059     release 3.2
``clk_core`` tt_025C_1v80   1.821     0.265    1.513 / 1.673     release 3.2
``clk_core`` ff_n40C_1v95   1.206     0.169    1.004 / 1.109     release 3.2
``clk_reg``  ss_100C_1v60   1.370     0.043    1.219 / 1.347     release 3.2
``clk_reg``  tt_025C_1v80   0.744     0.027    0.655 / 0.724     release 3.2
``clk_reg``  ff_n40C_1v95   0.499     0.018    0.440 / 0.486     release 3.2
============ ============== ========= ======== ================= =============

The insertion and skew are the block's clock report on the routed DEF and
the sign-off parasitics of the release 3.2 runs, and the reference arrivals
are those written into the hand-off constraints. The specification asks for
at most 3.5 ns of insertion delay and 0.7 ns of skew at every corner, and
both clocks stay at least 0.1 ns inside them, which leaves room for the loads
of a later metal-only change. Spare flops are sinks of the tree like any
other flop, so a fix that uses one changes neither figure by its clock
wiring. The tree is the same for both parts, so the chip balances either
part with the same figures.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer of its own clock,
and either may be asserted alone at any time. Each reset must be held for at
least 160 ns, eight ``clk_reg`` cycles. A core reset cuts a tone map short
without ``tm_last``, and the MAC finds the next map by ``tm_first``. In the
functional mode ``test_mode`` must be held at 0, since at 1 it bypasses the
synchronizers and the reset pins reach the flops directly, as scan requires.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The chip must therefore time the channel and tone-map
interfaces against that arrival, which follows the clock pin by the reference
arrival of the clock table. Every minimum delay is 0 ns, every data input is
driven by ``sky130_fd_sc_hd__buf_2``, and the outputs carry the loads of the
tables.

Functional mode, with ``test_mode`` and ``scan_en`` held at 0:

====================================================== ============ ======= ======== =====
ports                                                  clock        in (ns) out (ns) load
====================================================== ============ ======= ======== =====
``ch_valid``, ``ch_last``, ``ch_data``                 ``clk_core`` 5.0
``ch_ready``                                           ``clk_core``         5.0      10 fF
``tm_ready``                                           ``clk_core`` 6.8
``tm_valid``, ``tm_first``, ``tm_last``, ``tm_data``   ``clk_core``         6.8      50 fF
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``   ``clk_reg``  9.0
``reg_ack``, ``reg_rdata``                             ``clk_reg``          9.0      20 fF
``scan_in[7:0]``, ``scan_out[7:0]``                    ``clk_core`` 5.0     5.0      20 fF
``scan_in[8]``, ``scan_out[8]``                        ``clk_reg``  8.0     8.0      20 fF
====================================================== ============ ======= ======== =====

Scan shift mode, with ``test_mode`` at 1 and both clocks at 50 ns. Every port
is budgeted at 40% of the period:

====================================================== ============ ======= ======== =====
ports                                                  clock        in (ns) out (ns) load
====================================================== ============ ======= ======== =====
``ch_valid``, ``ch_last``, ``ch_data``, ``tm_ready``   ``clk_core`` 20.0
``scan_in[7:0]``, ``scan_en``                          ``clk_core`` 20.0
``ch_ready``, ``scan_out[7:0]``                        ``clk_core``         20.0     20 fF
``tm_valid``, ``tm_first``, ``tm_last``, ``tm_data``   ``clk_core``         20.0     50 fF
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``   ``clk_reg``  20.0
``scan_in[8]``                                         ``clk_reg``  20.0
``reg_ack``, ``reg_rdata``, ``scan_out[8]``            ``clk_reg``          20.0     20 fF
====================================================== ============ ======= ======== =====

``scan_en`` is timed against ``clk_core`` alone in the shift mode, because the
tester drives both clocks and ``scan_en`` from one timebase.

The resets carry no clock budget. In the functional mode the path from each
reset pin to the clears of its synchronizer is bounded to 5.0 ns. In the shift
mode, where the pins reach every clear of their domain through the bypass, the
bound is 20.0 ns, and the tester changes the resets only with the clocks
stopped. Hold is not checked from the reset pins in either mode.

The budgets in ns are the same for both parts, because the neighbours'
delays do not shrink with the clock. At 100 MHz this leaves 2.825 ns inside
the block for ``tm_*`` and 4.625 ns for ``ch_*``, and the register crossing
is bounded to one ``clk_core`` period, 10 ns.

The block meets these budgets with the worst slacks below, timed on the routed
netlist with the parasitics of the hand-off views and one corner loaded at a
time. The mode ``fast`` is the functional mode at 100 MHz. Sign-off's own
extraction reads the fast grade's setup at ss as +0.209 ns.

====== ============== ============ ===========
mode   corner         setup (ns)   hold (ns)
====== ============== ============ ===========
func   ss_100C_1v60   +2.510       +0.471
func   tt_025C_1v80   +3.978       +0.216
func   ff_n40C_1v95   +4.441       +0.105
fast   ss_100C_1v60   +0.010       +0.471
fast   tt_025C_1v80   +1.478       +0.216
fast   ff_n40C_1v95   +1.941       +0.105
shift  ss_100C_1v60   +0.062       +0.471
shift  tt_025C_1v80   +4.998       +0.216
shift  ff_n40C_1v95   +7.019       +0.105
====== ============== ============ ===========

Every path into or out of an SRAM at ss and ff rests on the SRAMs' typical
Liberty, so these slacks are estimates there.

Constraints and timing models
-----------------------------

The hand-off constraints stand alone. The block's own constraints give each
port delay a reference pin, the register whose clock arrival is nearest the
mean, through a helper of the sign-off installation that the chip level does
not have. The hand-off files carry plain delays instead, one file for each
mode and corner, because the arrival at the reference register differs by
corner. The functional mode has a file for each part:
``martin_ble_func_CORNER.sdc`` at 80 MHz and ``martin_ble_fast_CORNER.sdc``
at 100 MHz. For each file the timer reads the routed netlist with that corner's
parasitics and the block's own constraints, takes the reference register of
each clock with its early and late arrival, and writes each port delay as a
plain value:

* an input delay is the budget plus the arrival, and an output delay the
  budget minus the arrival;
* a maximum delay takes the late arrival and a minimum delay the early one.

Each file names its reference registers and their arrivals in a comment. The
clocks are propagated outright, since the files serve the routed netlist. With
these files every port's setup and hold slack equals its slack under the
block's own constraints to within 1 ps.

Each Liberty model is written in a session that loads only its own corner, from
that corner's functional constraints at 80 MHz without the driving cells. Its
arcs do not depend on the period, so the models serve both parts. A model
written with several corners loaded carries the slow clock-to-output delay
into the fast view and hides hold misses at the chip level, and a driving cell
on the clock port would be counted into every arc. The chip gives its own
drivers. The model writer leaves out the path exceptions that have a
``-through`` or ``-to`` point, which are the bounds and hold exceptions between
``clk_reg`` and ``clk_core``, so a port arc across that crossing can be
tighter in the model than in the block's own timing.

The model turns the path from each reset pin to its synchronizer into a setup
check against the reset's own clock, with the block's clock insertion already
taken off the check. A chip-level bound on that arc with
``-ignore_clock_latency`` is therefore looser than the block's own bound of
5.0 ns by up to the insertion delay. The chip level bounds its reset wires up
to the block pins, and the block meets its own bound inside.

The parasitics are extracted with the kit's rules: maximum at ss_100C_1v60,
nominal at tt_025C_1v80 and minimum at ff_n40C_1v95.

SRAM models
-----------

* The SRAM Liberty of the kit is typical-only (TT, 1.8 V, 25 C). Every corner
  uses it, so every path into or out of an SRAM at ss and ff is an estimate,
  and so are the block's models on those paths. The block's constraints give
  the SRAM delays a derate of 0.90 to 1.10 in place of 0.95 to 1.05.
* The SRAM Liberty limits the transition at the address and mask pins to
  0.04 ns, which no cell of the kit meets. The block reads a copy without that
  limit and holds those pins to the constraints' 0.75 ns, so a flat timing run
  with the kit's SRAM Liberty reports these pins.
* The SRAM LEF has no antenna data. The block's flow adds a gate area of
  0.06 um2 to each SRAM input in its own copy, so that the router protects the
  nets into the macros.
* The sign-off decks take the inside of each SRAM as a black box, and the SRAM
  layouts in the GDS are the kit's, unchanged.

Approved cells
--------------

The fab's yield learning on its high-volume line gave an approved cell list
for sky130hd (statement of work, section 3, Technology change). Every standard
cell in the block is on it, and a chip-level ECO inside the block must keep to
it. Of the 428 cells in the kit's Liberty, the list removes 198 in five
classes:

============ ===== ==========================================================
class        cells removed
============ ===== ==========================================================
drive        17    drive strengths 0 and 16
complex      121   AND-OR and OR-AND cells with more than three inputs or an
                   inverted input
latch        18    latches other than the clock gates
delay        11    delay cells other than ``dlygate4sd1`` to ``dlygate4sd3``
kit          31    ``lpflow`` and probe cells
============ ===== ==========================================================

The clock network may hold only ``clkbuf_1`` to ``clkbuf_8``, ``clkinv_1`` to
``clkinv_8`` and the clock gates ``dlclkp`` and ``sdlclkp``, with antenna
diodes on its nets. The approved-list check passes on the routed DEF of the
hand-off views.

Left to the chip level
----------------------

* The block carries no metal fill. Fill and metal density are left to the chip
  level, and the block's DRC decks did not check density.
* The block has no I/O cells or pads, and no power switching.

Hand-off views
--------------

``make handoff`` writes every view from the routed database into
``build/martin_ble/handoff``.

=================================== ==============================================
file                                contents
=================================== ==============================================
``martin_ble.gds``                  the final GDS, which holds the kit's
                                    standard-cell and SRAM layouts, with pins on
                                    datatype 16 over drawn metal
``martin_ble.lef``                  abstract: pins as placed with their antenna
                                    areas, supply pins on the met5 strap ends,
                                    obstructions on nwell to met5
``martin_ble.def``                  routed layout
``martin_ble.v``                    routed netlist without supply pins, taps,
                                    fillers and decaps
``martin_ble_supply.v``             routed netlist with ``VDD`` and ``VSS`` and
                                    every instance
``martin_ble_<corner>.lib``         timing model of one corner
``martin_ble_<corner>.spef``        parasitics of one corner
``martin_ble_<mode>_<corner>.sdc``  constraints of one mode at one corner
=================================== ==============================================

``make handoff-check`` reads each view back with the kind of tool that
consumes it and fails if any read-back fails. Its summary is
``check/handoff_check.txt`` in the hand-off folder, with one line for each
view. ``make handoff-check-bad`` gives every read-back a damaged copy of its
view and fails unless each one is refused with the expected finding.

=============== ============ =====================================================
view            read by      what must hold
=============== ============ =====================================================
abstract, DEF   the router   both read without a warning of their own, the
                             abstract is a block of the die's size, its pins
                             equal the DEF's shapes and reach the die edge, and
                             nwell to met5 are obstructed over the die but for
                             the pins and one spacing round them
supply netlist  the router   it links against the LEFs, has as many instances as
                             the DEF, and every supply pin is on ``VDD`` or
                             ``VSS``
GDS             KLayout      one top cell ``martin_ble`` with the DEF die as its
                             bounding box, each SRAM cell with its layout and as
                             many placements as in the DEF, and every pin shape
                             on drawn metal
models          a parser     the clock-to-output delay of every output falls
                             from ss to tt to ff
corner, mode    the timer    the model parses and holds every port, every
                             instance of the netlist links to a cell, every
                             driver with a load has parasitics, the constraints
                             read without a warning, and every port's setup and
                             hold slack is within 1 ps of its slack under the
                             block's own constraints
pin table       a parser     the table of these notes matches the DEF
=============== ============ =====================================================

The read-back does not time the Liberty models against the flat netlist, so a
model arc that differs from flat timing would pass. The GDS is checked for its
cells, outline and pins, not for DRC or LVS, which sign-off runs.

Compact derivative
------------------

``martin_ble_compact`` (release 2.2), release 2.1's function in a die of
2,946.30 x 1,387.20 um for a smaller slot, is built from commit 7ebe4bf,
whose integration notes give its abstract, pin table and figures.

Consolidated derivative
-----------------------

``martin_ble_consolidated`` (release 3.1) is the same module,
``martin_ble``, with release 3.0's function and register map (``ID`` reads
0x424C_E022), for a chip that wants two SRAM types and a smaller die. Its
bit tables are two ``sky130_sram_2kbyte_1rw1r_32x512_8`` in place of four
``sky130_sram_1kbyte_1rw1r_8x1024_8``, so it holds seven macros: four
``sky130_sram_2kbyte_1rw1r_32x512_8`` for the SNR store, two more for the
bit tables, and one ``sky130_sram_1kbyte_1rw1r_32x256_8``. It runs at
80 MHz only; the 100 MHz grade is the block's. Its ports, clocks,
constraints, modes and port budgets are the block's at 80 MHz, and so is
everything these notes say of resets, SRAM models, approved cells and the
chip's duties. Its own abstract differs in size, pin places and supply
pins. ``make consolidated-handoff`` builds its views in
``build/martin_ble_consolidated/handoff`` under the same file names, for the
functional mode at 80 MHz and for shift, and ``make
consolidated-handoff-check`` reads them back.

Its figures are from the derivative's sign-off run with ``--record``
(run 021) and the project's checks on the same layout:

=========================== ====================================================
item                        derivative
=========================== ====================================================
die                         2,915.94 x 1,822.40 um (5,314,009 um2 against the
                            limit of 5,400,000), core inset 10.12 um in x and
                            10.88 um in y
signal pins                 270: ``ch_*`` on met3 on the west edge at y 760 to
                            1,020 um, ``tm_*`` on met3 on the east edge at y 760
                            to 980 um, the rest on met2 on the south edge at
                            x 20 to 390 um, under the macro-free west gap
supply pins                 met5 strap ends of 4 x 3.2 um, 33 for each net on
                            each of the west and east edges, ``VDD`` and ``VSS``
                            alternating at 27.2 um
``clk_core`` entry          south edge, met2, 20 um from the southwest corner
insertion at ss / tt / ff   3.138 / 1.733 / 1.157 ns (``clk_core``), 1.740 /
                            0.958 / 0.647 ns (``clk_reg``), on sign-off's
                            parasitics
skew at ss / tt / ff        0.522 / 0.261 / 0.171 ns (``clk_core``), 0.096 /
                            0.053 / 0.036 ns (``clk_reg``)
setup slack, func           +0.873 / +3.578 / +4.218 ns at ss / tt / ff
setup slack, shift          +2.147 / +5.995 / +7.544 ns
hold slack, func            +0.425 / +0.168 / +0.087 ns
hold slack, shift           +0.434 / +0.168 / +0.087 ns, of which +0.802 /
                            +0.370 / +0.220 ns from ``clk_reg`` to ``clk_core``
                            registers
hand-off views              func +0.590 / +3.565 / +4.221 ns setup and +0.443 /
                            +0.182 / +0.096 ns hold, shift +1.913 / +5.937 /
                            +7.517 ns setup, on the kit's extraction
power, typical corner       38.16 mW with the workload's activity, 10.15 mW of it
                            in the clock network, 14.92 mW in the SRAMs
static IR drop              2.62 mV (0.145%) on the worse rail at the Liberty
                            power and 5.53 mV (0.307%) with 4 mA a macro, from
                            the supply pins, which leaves 48.5 mV of the 54 mV
                            to the chip
macros                      ``u_snr_0`` to ``u_snr_3`` and ``u_bits.u_macro_0``,
                            ``u_bits.u_macro_1``
                            (``sky130_sram_2kbyte_1rw1r_32x512_8``), ``u_prec``
                            (``sky130_sram_1kbyte_1rw1r_32x256_8``)
=========================== ====================================================

Power, drop and every path at an SRAM rest on the SRAMs' typical-only
Liberty and are estimates. The chip grid must join all 66 strap ends of each
net, because the drop was analysed with all of them held at the supply.

The table below is generated from the derivative's routed DEF by
``flow/pin_table.py`` (``make consolidated-pin-table``), and
``make consolidated-handoff-check`` fails when it no longer matches the DEF.

.. pin table of martin_ble_consolidated, generated by flow/pin_table.py from the routed DEF

=================== ========= ===== ===== ============================
port                direction side  layer pin centres (um)
=================== ========= ===== ===== ============================
``VSS``             inout     west  met5  y 24.48 to 1,765.28, 33 pins
``VDD``             inout     west  met5  y 51.68 to 1,792.48, 33 pins
``ch_last``         in        west  met3  y 759.90
``ch_ready``        out       west  met3  y 763.30
``ch_valid``        in        west  met3  y 766.02
``ch_data[95:0]``   in        west  met3  y 780.30 to 1,019.66
``clk_core``        in        south met2  x 20.01
``scan_in[8:0]``    in        south met2  x 60.03 to 91.77
``scan_en``         in        south met2  x 100.05
``scan_out[8:0]``   out       south met2  x 107.87 to 140.07
``rst_core_n``      in        south met2  x 150.19
``clk_reg``         in        south met2  x 159.85
``test_mode``       in        south met2  x 169.97
``rst_reg_n``       in        south met2  x 180.09
``reg_ack``         out       south met2  x 190.21
``reg_req``         in        south met2  x 193.89
``reg_we``          in        south met2  x 198.03
``reg_addr[11:0]``  in        south met2  x 205.85 to 250.01
``reg_wdata[31:0]`` in        south met2  x 257.83 to 319.93
``reg_rdata[31:0]`` out       south met2  x 328.21 to 389.85
``VSS``             inout     east  met5  y 24.48 to 1,765.28, 33 pins
``VDD``             inout     east  met5  y 51.68 to 1,792.48, 33 pins
``tm_first``        out       east  met3  y 759.90
``tm_last``         out       east  met3  y 762.62
``tm_ready``        in        east  met3  y 765.34
``tm_valid``        out       east  met3  y 768.06
``tm_data[63:0]``   out       east  met3  y 780.30 to 980.22
=================== ========= ===== ===== ============================

.. end of pin table of martin_ble_consolidated
