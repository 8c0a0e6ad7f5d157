Release 1.3, clean checkout
===========================

``make signoff`` was run from a fresh clone of commit 9bd50ec with an empty
``build/`` folder and the default 4 threads. It rebuilt release 1.2's layout
from synthesis to GDS in 8 minutes 16 seconds, signed it off, built the ECO
(synthesis of the patched RTL, the difference and the ECO stage, about 5
minutes), signed that off and ran the project's checks on the ECO layout. It
took 76 minutes and ended with exit 2.

Frozen layout
-------------

The final DEF and GDS of release 1.2's flow were byte-identical to release
1.2's (MD5 ``6ce4f4a9a2491e4839c65c3e7bd8a2c9`` and
``0f93bd1745c84322554b18d0caf5df4d``), and its sign-off run compared its
figures with the record::

  SIGNOFF PASS martin_ble: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO
---

The ECO's sign-off run passed as well, record included::

  SIGNOFF PASS martin_ble_eco: 31 passed; not applicable: rebuilt, levels, faults

The scan shift simulation, the reset X check, the approved-list check and
the floorplan and scan check passed on the ECO layout, but the clock report
did not::

  clk_core  ss_100C_1v60    9375      3.502    0.772  SPEF insertion over skew over
  FAIL: clk_core at ss_100C_1v60: insertion 3.502 ns at u_packer.word_product[10]$_DFFE_PP_/CLK
  FAIL: clk_core at ss_100C_1v60: skew 0.772 ns from u_frontend.ready_edge$_DFF_PP0_/CLK to u_packer.word_product[10]$_DFFE_PP_/CLK

The ECO layout was not the one of run 013 (DEF MD5 ``468f7a41...`` against
``94882094...``), although both synthesized netlists were identical. The
patches from the netlist difference differed in the reset connections: the reset pins of
the new flops took their net from ``u_regs.cfg_mask[128]`` in one run and
from ``u_regs.active_req[6]`` in the other. Both are the same reset net of
the new netlist, but the database has it buffered into several nets, and
the difference script took the first register of a Python set, whose order
follows the string hash of each run. The other reset net moved the cone in
global placement, the new banks formed differently, and the latest of them
came 0.12 ns later than in run 013.

Fix: the script now takes the registers in sorted order, and for a net that
several registers read, one of the reading cell's own unit (commit
b494876). Two runs with different hash seeds gave the same patch. The ECO
layout of that commit has insertion 3.411 ns and skew 0.682 ns at ss by the
clock report, inside the limits but with 0.089 and 0.018 ns to spare, since
the new banks set the latest arrival.

Release 1.3's figures in the README come from the sign-off run of the ECO
layout of commit b494876. A clean-checkout run of that commit is the next
step.

Clean checkout of the fix
-------------------------

A fresh clone of commit 3d643bd (the fix and these figures) was started
with ``make signoff``. Its frozen layout was again byte-identical to release
1.2's and gave ``SIGNOFF PASS martin_ble: 30 passed``, and its ECO layout was
byte-identical to the local one of b494876 that signed off (DEF MD5
``e40b0afae595b410bb92c67a650d37f3``), so the ECO is now repeatable. The
run ended with exit 0 after 84 minutes::

  SIGNOFF PASS martin_ble: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS martin_ble_eco: 31 passed; not applicable: rebuilt, levels, faults
  CLOCK PASS: build/signoff/martin_ble_eco/layout/final.def, parasitics from build/signoff/martin_ble_eco/parasitics
  SCAN PASS: 9 chains, 9451 flops, each out after exactly its length
  RESET PASS (the patched RTL and its netlist)
  check_cells: PASS
  floorplan check: pass

The ECO sign-off compared its figures with the record of b494876. Commit
3d643bd is release 1.3. The hand-off views were built and read back from
the same ECO layout (HANDOFF CHECK PASS, local build of b494876).
