First full pass
===============

The placed design of run 002 was taken through repair after the tree, global
and detailed routing, antenna repair, fill and one ECO stage to a routed DEF
and a GDS (``make final gds``, 8 threads from the tree on), and the whole
sign-off ran once on it (``signoff run signoff/martin_ble.toml -j 8``, 35
minutes). The clock tree was still that of run 002.

The first routed layout missed setup by 1.12 ns at ss_100C_1v60 once it was
extracted with the kit's maximum rules, although the global routes had read
+0.77 ns. The repair had aimed with wire capacitance from the technology LEF,
which is about 40% of what the extraction rules give (an estimate of 2.0e-4
pF/um matched the extracted slack and slew count). Scaling the layer values
by 2.5 instead made the global-route estimate read -8.5 ns and was dropped.
The repair after the tree and the one on the global routes now keep a setup
margin of 1.5 ns and a slew margin of 40%, and the ECO stage repairs on the
extracted wires in rounds, each rerouting only the nets whose pins changed.

================================== ========= ========== =========
figure, ss_100C_1v60 (ns)          global    routed     after ECO
================================== ========= ========== =========
worst setup slack, flow            +0.328    -1.148     +0.003
slew violations, flow                        297        11 (clock)
hold worst slack, ff_n40C_1v95     +0.093    +0.052     +0.119
================================== ========= ========== =========

Sign-off (``build/signoff/full``, run on this layout) ended ``SIGNOFF FAIL``
with 20 checks passed. Layout checks passed: placement, grid, routing (0
router markers, 2,246,605 um of wire, 383,576 vias), macros, drc (0
markers) and lvs (12 of 12).

=============================== =========== =========== ===========
sign-off figure                 ss_100C     tt_025C     ff_n40C
=============================== =========== =========== ===========
func setup slack (ns)           +0.172      +3.220      +3.982
func hold slack (ns)            +0.398      +0.197      +0.104
shift setup slack (ns)          -14.124     -11.207     -9.860
=============================== =========== =========== ===========

Clock latency was 4.23 ns (mean at ss), skew 0.676 ns, clock-pin slew 351 ps
at tt, port skew 0.401 ns. The trial tree's 3.148 ns of run 002 rested on the
LEF's wire capacitance.

These items failed, with the report's own lines:

- ``antenna``: 5 nets break an antenna rule, ``clk_core on met4 at
  clkbuf_0_clk_core/A (ratio 3885.71, at most 2773.88)``, ``scan_in[1]``,
  ``scan_in[5]`` and two inner nets. The router's check passed them, because
  the kit's cell LEF gives ``diode_2`` a gate area as well as its diffusion,
  and sign-off reads a LEF whose diode has diffusion only.
- ``clocks``: ``slew/func/tt_025C_1v80: 351.4 ps (at most 150)``, 9,088 of
  9,343 pins over.
- ``electrical``: 21 pins over 0.75 ns at ss, worst
  ``u_bits_3.u_macro/addr1[2] 0.8859 ns``, on nets of 1.5 mm whose slew the
  router's timer puts at 0.22 ns; and ``port_buffers: 4 ports meet logic with
  no buffer or pad between: reg_ack, reg_req, rst_core_n, rst_reg_n``.
- ``parasitics``: ``u_packer._0173_`` had partial parasitics at every corner.
- ``slack``: shift setup, from ``scan_en`` into ``clk_reg`` flops under the
  12.5 ns crossing bound. This was a constraint fault, mended in
  ``constraints/ports_shift.sdc`` by commit 81c862c.
- ``rtl`` (266 registers differ from the RTL) and ``gatesim`` (the testbench
  fails at 100 ns on the synthesized netlist as well as the final one) come
  from synthesis and the testbench, not from the layout.
- ``power`` and ``ir`` did not run, since the workload fails on the final
  netlist, so no IR drop was measured for either rail.
- ``record``: ``runs/signoff.csv`` has no row yet.

Run 004 takes up the antenna, clock slew, port buffer and long-wire findings.
