Release 1.2, clean checkout
===========================

Release 1.2 is commit dc7b591: the layout of commit 7d7a0bc (the clock
structure of run 011) with the sign-off record renewed for it. ``make signoff`` was run twice from a
fresh clone with an empty ``build/`` folder, so synthesis, every layout
stage, the GDS, the whole sign-off run (4 threads) and the project's own
checks were rebuilt from committed files each time.

First run, commit 7d7a0bc
-------------------------

It took 41 minutes. 29 checks passed and ``record`` failed, as it must after
a change that moves the main figures, since ``runs/signoff.csv`` still held
release 1.1's::

  FAIL  record       15 of 20 items passed, 0 s
          fail cell_area_um2: 5.1332e+05, recorded as 5.5628e+05 (within 1.11e+04)
          fail excepted_endpoints: 8422, recorded as 8606 (within 0.02)
          fail power_mw: 38.55, recorded as 46.981 (within 0.94)
          fail setup_slack_ns: 1.1132, recorded as 0.44115 (within 0.25)
          fail timed_endpoints: 53719, recorded as 55283 (within 1.11e+03)

The clock report, scan shift, reset X and approved-list checks passed on the
same layout. Its final DEF and GDS were byte-identical to those of run 011
(MD5 ``6ce4f4a9...`` and ``0f93bd17...``). The sign-off run was then repeated
on the run 011 layout with ``--record`` (8 threads), and ``runs/signoff.csv``
was committed from it. The 176 fewer excepted and 1,564 fewer timed endpoints
follow from the netlist of commit 26388a5, which synthesis mapped with 204
fewer cells, and the cell area from the 2,869 ``clkinv_8`` and 1,073 gates of
release 1.1 that the new tree no longer has.

Release run
-----------

A fresh clone of commit dc7b591 took 42 minutes and ended with exit 0. Its
final DEF and GDS are byte-identical to those of the first run and of run
011, so the hand-off views that ``make handoff handoff-check`` built and read
back from that layout stand for this release. The sign-off run compared its
figures with the renewed ``runs/signoff.csv``::

  PASS  lvs          12 of 12 items passed, 1510 s
  PASS  drc          3 of 3 items passed, 1692 s
  PASS  mutants      2 of 2 items passed, 2009 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS martin_ble: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals include the release's power goal of 40 mW (38.55 mW).

============================= ===================================================
check                         result
============================= ===================================================
clock report                  CLOCK PASS: ``clk_core`` 3.265 / 1.791 / 1.189 ns,
                              skew 0.535 / 0.280 / 0.198 ns (ss / tt / ff);
                              ``clk_reg`` 1.757 / 0.972 / 0.667 ns
scan shift, routed netlist    SCAN PASS: 9 chains, 9,343 flops
reset X, RTL and netlist      RESET PASS (both)
approved list, final DEF      PASS: 350,382 instances, 0 removed cells
hand-off views                HANDOFF CHECK PASS (``make handoff handoff-check``
                              on the same layout)
============================= ===================================================

The power rows are sign-off's named figures (``power_mw``, ``macro_``,
``clock_``, ``sequential_`` and ``combinational_power_mw``), and the slacks
its figures per mode and corner.

=================================== ============== ================
figure                              release 1.1    release 1.2
=================================== ============== ================
power (estimate)                    46.98 mW       38.55 mW
SRAM macros (estimate)              16.52 mW       16.52 mW
clock network                       17.47 mW       9.02 mW
flip-flops                          7.66 mW        7.65 mW
logic                               5.33 mW        5.37 mW
func setup, ss / tt / ff            +0.441 /       +1.113 /
                                    +3.225 /       +3.411 /
                                    +4.000 ns      +4.138 ns
func hold, ss / tt / ff             +0.447 /       +0.448 /
                                    +0.201 /       +0.195 /
                                    +0.101 ns      +0.096 ns
shift setup, ss / tt / ff           +0.884 /       +1.440 /
                                    +6.682 /       +7.020 /
                                    +8.908 ns      +9.174 ns
static IR drop, VDD / VSS           0.167 /       0.124 /
(estimate)                          0.167%         0.123%
cell area                           556,284 um2    513,320 um2
DRC, LVS, antennas                  0, 12 of 12, 0 0, 12 of 12, 0
coverage, lines / branches          99.3 / 99.0%   99.3 / 99.0%
mutants caught, all / control       28 / 18        28 / 18
=================================== ============== ================

The same three mutants survive (4, 20 and 93), and ``signoff/pending`` keeps
them. The RTL change of this release (26388a5) passed the locked testbench,
coverage, mutants, the equivalence check of the final netlist against the
synthesized one and the rtl check against the RTL, which no longer needs the
``[[retimed]]`` entry. Not checked: metal density, the inside of the SRAMs.
