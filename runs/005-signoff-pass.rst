Whole sign-off pass on the run 004 layout
=========================================

Run 004 left one timing failure, hold in the shift mode: -1.447 ns at ss on
9,457 endpoints, all ``scan_en`` into ``SCE`` of ``clk_core`` flops. The
shift SDC gave ``scan_en`` an input delay against each clock. The delay
against ``clk_reg`` paired the early ``clk_reg`` arrival (1.71 ns at ss) with
the late ``clk_core`` flops (5.06 ns), a pairing that no tester edge makes,
since the tester drives both clocks and ``scan_en`` from one timebase.
Commit 10617df times ``scan_en`` against ``clk_core`` alone in the shift mode.
The layout was not changed.

A slack run (``--only slack,constrained,sdc,exceptions``) then passed 45 of 45
items, and the whole run with ``--record`` (``build/signoff/release_candidate``,
29 minutes, 8 threads) ended::

  PASS  slack        45 of 45 items passed, 324 s
  PASS  drc          3 of 3 items passed, 1733 s
  SIGNOFF PASS martin_ble: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================= ============ ============
figure                            run 004      run 005
================================= ============ ============
shift hold slack, ss (ns)         -1.447       +0.459
shift hold slack, ff (ns)         -0.483       +0.077
shift setup slack, ss (ns)        +1.189       +1.189
func setup slack, ss (ns)         +0.197       +0.197
func hold slack, ff (ns)          +0.114       +0.114
================================= ============ ============

The figures were written to ``runs/signoff.csv``. The project's own clock
report on this run's parasitics gives ``clk_core`` 5.111 ns of insertion and
0.941 ns of skew at ss, against 3.5 ns and 0.7 ns, so the design is not signed
off. The scan shift simulation of the routed netlist passed on all nine
chains.

Not checked: metal density (the deck's density rules are not enabled), and the
inside of the SRAMs, which the decks take as black boxes.

Clean rebuild
-------------

``make signoff`` was run once in a fresh clone of commit a3abedb
(every result rebuilt, 4 threads for the flow). It rebuilt the same layout:
the GDS was byte-identical to the one signed off above, and the DEF had the
same size and content. The sign-off command then gave
``SIGNOFF PASS martin_ble: 30 passed`` (the record was now compared and
passed). The project's own checks gave:

============================= ===================================================
check                         result
============================= ===================================================
clock report                  CLOCK FAIL: insertion 5.111 ns and skew 0.941 ns
                              at ss
scan shift, routed netlist    SCAN PASS, 9 chains, 9,343 flops
reset X, RTL and netlist      RESET PASS
approved list, final DEF      FAIL, 1 fault: ``antload47 (sky130_fd_sc_hd__buf_1)
                              is on the clock network of clk_core``; 0 removed
                              cells
============================= ===================================================

The antenna load comes from the routing stage's antenna repair, which put a
``buf_1`` as a load on one clock net. The earlier check of the final DEF
passed because it ran before the routing stage was rerun for run 004.
