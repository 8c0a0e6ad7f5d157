Clock gate banks and two trees
==============================

Run 005 passed the sign-off command, but the project's clock report gave
``clk_core`` 5.111 ns of insertion delay and 0.941 ns of skew at ss against
3.5 ns and 0.7 ns, and the approved-list check found an antenna load
(``buf_1``) on a clock net. Run 006 found the cause of the insertion delay in
the depth of the tree: two buffer stages on nets of about 1 mm, six padding
buffers ahead of a gate, and 1.5 to 1.7 ns below the largest gates (632 and
512 flops).

Attempts
--------

Each tree was built on the placed database of commit b454a6f (the flow of
commit 91e500e, which times both modes as sign-off does) in a session of its
own, and measured at ss with parasitics estimated from placement under the
kit's maximum extraction rules. Single runs at a fixed thread count repeat
exactly.

========================================================= ============= ========== ==========
tree                                                      ins. ss (ns)  skew (ns)  slew (ns)
========================================================= ============= ========== ==========
builder, ``clkbuf_4`` and ``clkbuf_8`` (run 006's best)   4.904         0.298      0.190
builder, ``clkinv_4`` and ``clkinv_8``                    4.008         0.228      0.133
as above, with the builder's own gate copies              3.918         0.262      0.138
banks of 48 flops within 150 um, gate and flop trees      3.744         0.363      0.115
banks of 24 within 100 um, gate and flop trees, untimed   3.799         0.204      0.137
banks of 24 within 100 um, gate and flop trees            3.646         0.230      0.111
========================================================= ============= ========== ==========

Clock inverters gain about 0.9 ns over clock buffers, since a ``clkinv_8``
stage into 150 fF takes about 0.25 ns at ss against 0.45 to 0.5 ns for a
``clkbuf_8``. Gate copies at the centre of banks of at most 24 flops take the
trees behind the largest gates from 1.5 ns to one gate and two inverters
(0.73 ns). A designed inverter tree, split at the median of its sinks with
the gates attached to its taps, was tried on an earlier placement of the
same netlist and measured 3.97 to 5.4 ns, because its nets carried two to
three times the load of the builder's. Its logs were not kept.

The last row went into the flow (commit b454a6f). Copying the gates is done
in the layout: each copy takes the clock, enable and test enable of its
original, so the RTL is unchanged, and sign-off's equiv and rtl checks
compare each register's clock with the synthesized netlist and the RTL.

Routing
-------

The first routed layout (build of b454a6f) measured 3.853 ns and 0.475 ns at
ss on sign-off's parasitics. The latest sink was a flop near the pin
(``u_regs.u_req_sync.q``) on the flop tree, 0.26 ns later than the latest
gated flop: the one balance pair that the placed estimate called for (0.24 ns)
was too much once routing had slowed the flop tree, whose nets are longer, by
about 0.2 ns more than the gate tree. The balance margin became 0.25 ns,
which leaves out the pair, and the routed tree came to 3.671 ns and 0.238 ns.

That layout failed two items of sign-off's electrical check::

  fail slew/func/ss_100C_1v60: 5 pins over; worst output5461/A 0.7884 ns (at most 0.75)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

Setup repair in the clock repair stage had taken out the buffer of
``rst_core_n``, which left the port on the reset synchronizer's first flop.
The input buffers are now kept as they are after ``buffer_ports``. Keeping
the output buffers too was tried and failed: repair could no longer size them
for the 50 fF of the tone-map ports, which then reached 0.95 ns. The slew
misses were two long nets that the flow's own slew check, on the kit's
extraction, held at or under 0.75 ns. That check now holds internal nets to
0.70 ns, and port nets, whose load is the port's, are left to sign-off
(commit d25838a).

Sign-off
--------

The whole sign-off run on the layout of commit d25838a, with the exception
and bench changes of commit f30f6ce in the working tree
(``build/signoff/martin_ble``, 29 minutes, 8 threads, ``--record``) ended::

  PASS  rtl          7 of 7 items passed, 855 s
  PASS  mutants      2 of 2 items passed, 982 s
  PASS  drc          3 of 3 items passed, 1734 s
  SIGNOFF PASS martin_ble: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout:

============================= ===================================================
check                         result
============================= ===================================================
clock report                  CLOCK FAIL: ``clk_core`` insertion 3.666 ns at ss
                              (tt 2.014, ff 1.348), skew 0.273 / 0.138 / 0.092 ns;
                              ``clk_reg`` 1.804 ns and 0.074 ns at ss
approved list, final DEF      PASS: 0 removed cells; the clock network holds
                              ``clkinv_4``, ``clkinv_8``, ``sdlclkp_4`` and 11
                              antenna diodes
scan shift, routed netlist    SCAN PASS, 9 chains, 9,343 flops
reset X, RTL and netlist      RESET PASS
============================= ===================================================

================================= ================ ================
figure                            run 005          run 007
================================= ================ ================
clk_core insertion, ss (ns)       5.111            3.666
clk_core insertion, tt / ff (ns)  2.758 / 1.777    2.014 / 1.348
clk_core skew, ss / tt / ff (ns)  0.941 / 0.502 /  0.273 / 0.138 /
                                  0.304            0.092
non-clock cells on clock nets     1 (``buf_1``)    0
func setup, ss (ns)               +0.197           +0.304
func hold, ff (ns)                +0.114           +0.104
shift setup, ss (ns)              +1.189           +1.072
shift hold, ff (ns)               +0.077           +0.104
cell area (um2)                   511,710          552,021
power (mW, estimate)              36.6             43.6
IR drop, VDD (estimate)           0.118%           0.151%
================================= ================ ================

The gate copies add 844 ``sdlclkp_4`` cells and the tree 3,186 inverters,
which with their repair account for the larger area. The clock network now
takes 14.2 mW of the 43.6 mW.

The insertion delay still misses 3.5 ns by 0.17 ns at ss. The latest path
runs through eight inverter levels of the gate tree (2.85 ns), the gate copy
(0.45 ns) and two bank inverters (0.28 ns). The tree builder splits each level
in two and pads every branch to the deepest, so fewer levels would need a
tree of larger fanout per level, which the designed tree above did not reach.
The miss stays in ``signoff/pending`` with this figure. Not checked: metal
density, and the inside of the SRAMs.
