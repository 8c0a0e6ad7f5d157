Integration notes
=================

``martin_ble`` is delivered as a hard block with its GDS, an abstract LEF,
Liberty timing views for the slow, typical and fast corners, the routed
netlist, parasitics and the constraints by mode. This page gives what the chip
level must provide and respect. The ports, registers and stream formats are
in the interface document.

Placement and pins
------------------

The block is a 1.6:1 rectangle of 3,059.46 x 1,912.16 um (the outline is
fixed at RTL freeze). It is meant to stand with its west edge toward the
channel estimator and its east edge toward the MAC:

========================================= ====== =======================
ports                                     edge   note
========================================= ====== =======================
``ch_*``                                  west   estimator adjacent
``tm_*``                                  east   the MAC is far
``reg_*``, ``clk_reg``, resets, scan      south  west part
``clk_core``                              south  20 um from the southwest
                                                 corner, beside the clock
                                                 generator
``VDD``, ``VSS``                          west   met5 strap ends, both
                                          and    edges, every 54.4 um
                                          east
========================================= ====== =======================

Signal pins are on met1 to met4. met5 carries only power, and the chip grid
must join the met5 strap ends on both edges. The block's IR-drop figure
assumes that both edges are held at the supply. The chip level owns the drop
up to those pins, and the two drops add, so the chip grid must keep its own
share within what is left of the 3% budget.

Clocks
------

=========== ========= ========================================================
clock       period    note
=========== ========= ========================================================
clk_core    12.5 ns   functional, 80 MHz (the AFE sample rate x 4/5)
clk_reg     20 ns     functional, asynchronous to clk_core
both        50 ns     scan shift and capture
=========== ========= ========================================================

The insertion delay of ``clk_core`` inside the block is at most 3.5 ns at
every corner, so that the chip tree can balance the block against the
estimator and the MAC. Port budgets count from the mean clock arrival at the
block's registers, so the chip must time the channel and tone-map interfaces
against that arrival: 5.0 ns input and output on the channel port, 6.8 ns on
the tone-map port and 9.0 ns on the register port (``clk_reg``).

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low, and must be
held for at least 160 ns. Either may be asserted alone at any time. A core
reset cuts a tone map short without ``tm_last``, and the MAC finds the next
map by ``tm_first``.

Test
----

In the functional mode ``scan_en`` and ``test_mode`` must be held at 0. Scan
uses nine chains (``scan_in[k]`` to ``scan_out[k]``). Chains 0 to 7 are on
``clk_core`` and chain 8 on ``clk_reg``. With ``test_mode`` at 1 the reset
synchronizers are bypassed and the resets reach the flops from the pins. Shift
and capture are timed at 20 MHz with 40% of the period for the scan ports.

Power
-----

The block draws its power from one supply pair (``VDD``, ``VSS``, 1.8 V). The
SRAMs (``vccd1``, ``vssd1``) are on the same nets. Power figures come from the
workload run of the testbench on the routed netlist, with 4 mA added for each
SRAM, and the SRAMs' share is an estimate because their Liberty is typical
only.

Hand-off views
--------------

``make handoff`` writes the views into ``build/martin_ble/handoff`` from the
routed database after the ECO. Each view is made in a router session of its
own, and the GDS and netlist are copies of the final ones.

=============================== ==================================================
file                            how it is made
=============================== ==================================================
``martin_ble.gds``              copy of the final GDS
``martin_ble.lef``              abstract of the routed block, with obstructions
                                over the whole outline on met1 to met4, signal
                                pins on met2 and met3, and every met5 strap as
                                part of the ``VDD`` or ``VSS`` pin
``martin_ble_<corner>.lib``     timing model of one corner, written in a session
                                that loads that corner alone, from the functional
                                constraints without ``set_driving_cell`` and
                                with the corner's parasitics
``martin_ble.v``                routed netlist without taps, fillers and decaps
``martin_ble_<corner>.spef``    extraction with the PDK's rules: maximum at
                                ss_100C_1v60, nominal at tt_025C_1v80, minimum
                                at ff_n40C_1v95
``martin_ble_func.sdc``         functional constraints, the sign-off mode's
                                files joined in order
``martin_ble_shift.sdc``        scan shift constraints, joined in the same way
=============================== ==================================================

The driving cells are left out of the timing models because the model would
otherwise count the clock port's driver into every arc. The chip level gives
its own drivers. The SRAMs have a typical view only, so the slow and fast
models are estimates on every path through an SRAM. The models also leave out
the path exceptions that have a ``-to`` point (the bounds and hold exceptions
between ``clk_reg`` and ``clk_core``), so a port arc across that crossing can
be tighter than in the block's own timing.

li1 carries no obstruction in the abstract, so the chip must not route on li1
over the block. The SDC copies source the sign-off helper that places the
port budgets at the mean clock arrival.
