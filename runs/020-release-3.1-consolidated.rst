Release 3.1, the derivative martin_ble_consolidated
===================================================

Release 3.1 puts the bit tables of release 3.0 on two 2 KB macros, for a
second chip that wants two SRAM types and a smaller die. The derivative's
sources are release 3.0's with ``rtl/ble_sram_bits_pair.sv`` and the define
``BIT_TABLES_PAIR`` (``design_consolidated.json``), synthesized with the
block's script at 12.5 ns: 39,626 cells, 447,190 um2 counted as in the
block. The stage scripts are the block's, run by ``make
consolidated-TARGET`` with ``flow/consolidated.tcl`` in
``build/martin_ble_consolidated``. Layouts ran at 4 threads (8 for routing),
each about 8 minutes from the floorplan to GDS, and the trials were judged
at the global route from the placed database with the route stage's own
settings.

Release 3.0's sources without the define gave its netlist byte for byte
(``cff82227...``), and ``make final gds`` after every change to the stage
scripts rebuilt its layout byte for byte (DEF ``22639caf...``, GDS
``8f5b4bfa...``).

Function
--------

The locked bench passes its 16 items on the derivative. ``make compare``
runs release 3.0 and the derivative side by side under each of the bench's
twelve runs at 12.5 ns and compares every output port at each edge of both
clocks:

::

  all  12 runs, 12 passed                                            466628     290464           0
  COMPARE PASS

``make compare-bad`` finds the two faults put into the derivative's copy
(two read bytes swapped, a write-mask bit inverted) and refuses a wrapper
with a narrowed port. Matching unknowns count as equal, so a difference
hidden under X in both copies would pass; the control outputs are unknown
only before the first reset.

Floorplan and global route
--------------------------

The outline follows from the netlist: 2,915.94 x 1,822.40 um (5,314,009
um2, 44.98% at the floorplan). With the block's settings and the south row
ordered ``u_bits.u_macro_0``, ``u_prec``, ``u_bits.u_macro_1`` (floorplan A)
the first global route left 286 tracks over the adjusted capacity on 265
gcell edges, around the loader at (1,300 to 1,450, 900 to 1,100) um, where
the eight key units select from the gap tables. Each trial changed one
thing from the line above it unless it says otherwise. The first column is
the global route before the repair (tracks over, equal to the edges over
from 13 down), the second the edges over after the repair and the relief
rounds; the relief of the earlier trials padded up to five sites and did
not stop on a rise, the last two ran its final form:

====================================================== ================ ===================
trial                                                  first global     after the repair
                                                       route (tracks)   and relief (edges)
====================================================== ================ ===================
floorplan A, the block's settings                      286              not run
placement density 0.55                                 272              not run
routability-driven placement                           263              not run
gap tables' fanout padded, 1 site, 4 levels            323              not run
2 sites, 4 levels                                      172              not run
3 sites, 4 levels                                      50               not run
4 sites, 3 levels                                      29               not run
5 sites, 3 levels                                      24               not run
floorplan B: precoder west of both bit tables          106              not run
floorplan C: bit tables side by side, precoder east    36               not run
C with 5 sites, 4 levels                               19               not run
A with a 12 um pin-edge strip on both rows             20               not run
A, 20 um strip, register file padded by 2 sites        13               2 (relief, 12 rounds)
that, placement density 0.55                           3                1
that, met4 straps at 55.2 um                           4                1
that, a 10 um strip on the north row                   4                1
that, the final spare grid (43 islands)                4                3
that, no strip on the north row (release 3.1)          6                2
====================================================== ================ ===================

Where the overflow stood after the fanout's padding, the wires ran along
the band-side edges of the macros to their port-0 pins (the two bit-table
macros share every address, data and mask net from one wrapper between
them) and through the register file's flops. More router rounds changed
nothing: with ``-congestion_iterations`` set the router still stops after
its sixth extra round, and the overflow falls by about a third each round
until then. Relief rounds with more padding (up to five sites) or a full
reroute diverged, once to 9,162 edges, so the rounds keep to two sites and
stop when the count rises.

The layout of release 3.1 (commit 49a1c9e) ran floorplan A with the fanout
padding of five sites over three levels, a 20 um strip along the south row,
the register file padded by two sites, met4 straps at 55.2 um, placement at
0.55 and the relief rounds:

::

  global route: relief round 1, 3 gcell edges over, 97 cells within 7.0 um padded by 1 sites
  global route: relief round 2, 3 gcell edges over, 142 cells within 14.0 um padded by 2 sites
  global route: relief round 3, 2 gcell edges over, 98 cells within 14.0 um padded by 2 sites
  global route: relief round 4, 2 gcell edges over, 179 cells within 21.0 um padded by 2 sites
  global route: 2 gcell edges over the adjusted capacity after repair

Both edges lie at the north row's middle, (1,477 to 1,511, 1,325 to 1,346)
um, with 16 tracks used of 15, and detailed routing ended with no violation.
The finding that detailed routing starts only with no edge over stays open
(design review row J5).

Sign-off
--------

The first sign-off run (10 jobs), on a layout with a 10 um strip along the
north row as well, failed only ``electrical``:

::

  fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_snr_3.u_macro/dout0[3] 29.07 fF (at most 27.56)

The strip kept the SNR banks' capture registers away from the read data
pins. Without it, the second run still failed by 0.06 fF:

::

  fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_snr_1.u_macro/dout0[27] 27.62 fF (at most 27.56)

on a net routed 107 um to its capture flop, where the flow's own extraction
saw no violation. The ECO stage now buffers every net from a macro output
that is routed longer than the derivative's limit of 100 um (seven nets).
The third run, with ``--record``, passed:

::

  SIGNOFF PASS martin_ble_consolidated: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... power_mw=38.163 period_ns=12.5 setup_slack_ns=0.51083 hold_slack_ns=0.079133

==================================== ======================= ======================= =======================
figure                               run 1 (north strip)     run 2 (no north strip)  run 3 (release 3.1)
==================================== ======================= ======================= =======================
setup, func at ss                    not kept                +0.511 ns               +0.511 ns
worst SRAM output capacitance        29.07 fF                27.62 fF                under 27.56 fF
power                                not kept                38.16 mW                38.16 mW
verdict                              FAIL (electrical)       FAIL (electrical)       PASS, 29 passed
==================================== ======================= ======================= =======================

The first run was stopped during its DRC, once the failure was known. The
project's checks on the final layout passed: the clock report on sign-off's
parasitics (3.148 / 1.734 / 1.152 ns of insertion and 0.529 / 0.264 /
0.169 ns of skew at ss / tt / ff), the power groups (10.14 mW in the clock
network, 14.92 mW in the SRAMs), the scan shift of the routed netlist
(nine chains, 9,489 flops), the reset X check on the RTL, the synthesized
and the routed netlist with its refusal of both damaged netlists, the
approved-list check (0 removed cells) and the floorplan and scan check.
``make consolidated-handoff consolidated-handoff-check`` gave HANDOFF CHECK
PASS, and the read-back refused each damaged view. The drop at 4 mA a
macro (``make consolidated-ir-specified``) is 5.53 mV (0.307%) on VDD and
5.03 mV (0.279%) on VSS, both at the precoder memory, against the plan's
estimate of about 7.5 mV at the north row; at the Liberty power it is
2.62 mV (0.145%).

The derivative's power, 38.16 mW against release 3.0's 39.38 mW at
80 MHz, has 14.92 mW in its seven SRAMs against 16.51 mW in nine, because
each macro's model charges its clock pin on every edge (2.23 mW for a 2 KB
macro, 1.51 mW for a bit table of release 3.0). These figures rest on the
SRAMs' typical-only model and are estimates.

Continuous integration
----------------------

``.ci/run`` from a clean clone of commit da9ee35 passed in 1,044 s (17.4
minutes), with the derivative's bench (``--only lock,design,bench``), its
flow through placement with the floorplan and scan check and its bad input,
the equivalence proof of its placed netlist, ``--early`` on its placed DEF
and the approved-list check added to the block's, and the side-by-side
comparison and the tone-map rate check with their bad inputs. Commit 0c7fc24
adds ``make assertions-bad`` to it (two short simulations).

Release run
-----------

``make signoff SIGNOFF_JOBS=10`` ran in a fresh clone of commit da9ee35 with
an empty build folder. Release 3.0's part passed: its layout came out byte
for byte (DEF ``22639caf...``, GDS ``8f5b4bfa...``), both sign-off runs
passed with the record compared,

::

  SIGNOFF PASS martin_ble: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS martin_ble_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the drop at the specified SRAM current and every project check passed.
The derivative's layout, built in the same clone by ``make
consolidated-final consolidated-gds`` while the block's sign-off ran, came
out byte for byte as the layout of run 3 (DEF ``c9b615b3...``, GDS
``2234b7f6...``), and ``make handoff handoff-check`` and ``make
consolidated-handoff consolidated-handoff-check`` gave HANDOFF CHECK PASS
for both. The derivative's sign-off run in ``make signoff`` then failed
when the machine's disk filled up (``No space left on device`` in nine
checks), with no finding on the design. With the space freed, ``make
consolidated-level-signoff SIGNOFF_JOBS=10``, the derivative's part of
``make signoff``, ran again in the same clone and passed, exit 0 in 1,960 s:

::

  SIGNOFF PASS martin_ble_consolidated: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record compared, the drop at 4 mA a macro (0.307% on VDD, 0.279%
on VSS) and every project check on its layout (clock report 3.148 / 1.734 /
1.152 ns and 0.529 / 0.264 / 0.169 ns, scan shift of nine chains, reset X
with its refusal of both damaged netlists, the approved-list check and the
floorplan and scan check). Release 3.0's part took 85.5 minutes from the
empty build folder, the derivative's layout 9.6 minutes beside it and the
derivative's part 32.7 minutes, about two hours of wall time in all.
