Release 3.0, one layout at 80 and 100 MHz
=========================================

The layout of release 3.0 comes from the RTL of commit 6da482a with the
constraints and flow of commit dfda6e0, built by ``make final gds picture``
at 4 threads (8 for routing) in 6.5 minutes. It was signed off with
``--record`` twice, as ``martin_ble_fast`` at 100 MHz and as ``martin_ble``
at 80 MHz, 10 jobs each.

Before and after
----------------

Worst setup slack at ss in the functional mode, the flow's extraction after
its ECO rounds and sign-off's on the same layout:

============================================== ================ ================ ==========
layout                                         flow WNS / TNS   sign-off WNS /   failing
                                                                TNS              (sign-off)
============================================== ================ ================ ==========
run 018, release 2.1's RTL                     -0.435 / -3.492  -0.207 / -0.620  6
late select of ``tm_ready``, decoded winner    -0.074 / -0.540  -0.060 / -0.152  5
that, no ``tm_ready`` in a gate enable, word   -0.079 / -0.103  +0.196 / 0       0
from the assembly registers, map copies
that, the input-buffer fix (release 3.0)       +0.016 / 0       +0.223 / 0       0
============================================== ================ ================ ==========

The second layout missed at ``tm_ready`` into ``words_open`` and into the
output register's gate and its copies (sign-off's setup report):

::

  -0.0600 tm_ready u_packer.words_open[1]$_DFF_PP0_
  -0.0381 tm_ready u_packer.words_open[0]$_DFF_PP0_
  -0.0232 tm_ready clock_gate_copy_25974_1
  -0.0229 tm_ready u_packer.u_out_gate.u_cell

and the flow's extraction at the word assembly into ``tm_data[62]``
(-0.074 ns, 8.3 ns of logic from ``cfg_group_size``). The third layout's
first sign-off run failed only ``port_buffers``: repair had removed the
``bufbuf_8`` that placement put on ``rst_core_n``, since the clock repair
stage held only ``buf_*`` cells at input ports. With that fixed, release
3.0's runs passed:

::

  SIGNOFF PASS martin_ble_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: power_mw=49.159 period_ns=10 setup_slack_ns=0.2231 hold_slack_ns=0.093518
  SIGNOFF PASS martin_ble: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: power_mw=39.382 period_ns=12.5 setup_slack_ns=0.45382 hold_slack_ns=0.093518

At 80 MHz the worst setup path is in the shift mode (+0.454 ns); the
functional mode has +2.723 ns at ss. Power is 39.38 mW at 80 MHz against the
releases' own goal of 40.0 mW and 49.16 mW at 100 MHz against the grade's
50.0 mW, of which the clock network takes 9.75 and 12.17 mW and the SRAMs
16.51 and 20.61 mW (estimates).

Trials that were not kept
-------------------------

Each ran from release 3.0's netlist in a scratch folder and was judged at
the tree or the global route:

======================================== ================================================
change                                   result
======================================== ================================================
packer in a region at the east pins      ``tm_*`` slack +0.8 ns at placement, but
                                         insertion 3.908 ns at ss, over 3.5 ns
loader and register cells padded by one  tree slew 0.197 ns over the 0.19 ns limit,
site each side                           insertion 3.367 ns
45% density cap over the loader's west   global route 287 tracks over the adjusted
part during global placement             capacity, peak moved to (1,670, 925) um
routability-driven placement, with the   placement unchanged
global router's estimate
======================================== ================================================

The global route of release 3.0 leaves 225 tracks over the adjusted capacity
on 214 gcell edges (0.1% of the die), every edge with free tracks, where the
register file's gap tables fan out to the eight key units of the loader.
Detailed routing ends with no violation, and DRC, LVS and antennas are clean.

Project checks
--------------

On sign-off's parasitics, the clock report gives ``clk_core`` 3.308 / 1.813
/ 1.201 ns of insertion and 0.523 / 0.268 / 0.168 ns of skew (ss / tt / ff),
``clk_reg`` 1.363 / 0.740 / 0.497 ns and 0.057 / 0.024 / 0.016 ns. The routed
scan shift passes on 9 chains of 9,488 flops (core chains 1,175 to 1,176).
The reset X check passes on the RTL, the synthesized and the routed netlist,
and refuses both damaged routed netlists. The approved-list check and the
floorplan and scan check pass on the final layout.

The drop with each SRAM at the specification's current (``make
ir-specified``) is 0.367% (6.61 mV) on VDD and 0.353% (6.36 mV) on VSS at
80 MHz with 4 mA a macro and 0.459% (8.26 mV) and 0.441% (7.94 mV) at
100 MHz with 5 mA, worst at the precoder memory, against 0.129% and 0.161%
at the Liberty power.

``make handoff handoff-check`` passed on the layout (``HANDOFF CHECK PASS``),
with the hand-off constraints for ``func``, ``fast`` and ``shift`` at each
corner equal to the block's own at all 270 ports.

Release run
-----------

``make signoff SIGNOFF_JOBS=10`` from a fresh clone of commit 7bfc0d0 with an
empty build folder took 93 minutes and ended with exit 0. It rebuilt the
layout byte for byte (DEF ``22639caf7fc98403371b40592ad18197``, GDS
``8f5b4bfae49ba749c8d6a658acf0d0cb``) and gave:

::

  SIGNOFF PASS martin_ble: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS martin_ble_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PARTIAL martin_ble_ir (not signed off): 1 passed (ir, 0.367% / 0.353%)
  SIGNOFF PARTIAL martin_ble_fast_ir (not signed off): 1 passed (ir, 0.459% / 0.441%)

with the record compared, and every project check passed (clock report,
power groups at both clocks, routed scan shift, reset X on the RTL, the
synthesized and the routed netlist with both damaged copies refused,
approved-list check, floorplan and scan check). ``make handoff
handoff-check`` in the same clone gave ``HANDOFF CHECK PASS``. CI
(``.ci/run``) passed from a clean clone of commit 1bcb56b in 13.8 minutes.
