Release 1.1, clean checkout
===========================

Release 1.1 is commit f44526f, the layout of run 009. ``make signoff`` was
run from a fresh clone of that commit with an empty ``build/`` folder, so
synthesis, every layout stage, the GDS, the whole sign-off run (4 threads)
and the project's own checks were rebuilt from committed files. It took
62 minutes and ended with exit 0.

The final DEF and GDS are byte-identical to those of run 009 (MD5
``6608d438...`` and ``f5bec91d...``), so the hand-off views that
``make handoff handoff-check`` built and read back from that layout
(HANDOFF CHECK PASS) stand for this release. The sign-off run compared its
figures with ``runs/signoff.csv``::

  PASS  drc          3 of 3 items passed, 2597 s
  PASS  mutants      2 of 2 items passed, 2811 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS martin_ble: 30 passed; not applicable: frozen, rebuilt, levels, faults

============================= ===================================================
check                         result
============================= ===================================================
clock report                  CLOCK PASS: ``clk_core`` 3.296 / 1.802 / 1.202 ns,
                              skew 0.610 / 0.325 / 0.210 ns (ss / tt / ff);
                              ``clk_reg`` 1.810 / 0.993 / 0.668 ns
scan shift, routed netlist    SCAN PASS: 9 chains, 9,343 flops
reset X, RTL and netlist      RESET PASS (both)
approved list, final DEF      PASS: 347,477 instances, 0 removed cells
============================= ===================================================

Every other figure equals run 009. ``.ci/run`` passed from a second clean
clone of the same commit with an empty HOME. Not checked: metal density, the
inside of the SRAMs, and the three mutants that ``signoff/pending`` lists.
