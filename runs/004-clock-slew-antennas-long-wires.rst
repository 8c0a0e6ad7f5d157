Clock slew, antennas and long wires
===================================

Run 003 failed four checks that come from the layout. This run changed the
tree, the ports, the ECO stage's own checks and the diode rule, rebuilt from
the placed design (``make final gds``) and ran the whole sign-off again (30
minutes for drc, 37 in all).

Causes and fixes:

- Clock-pin slew of 351 ps at tt came from a tree built against the LEF's
  wire capacitance with clusters of 40. ``flow/clock.tcl`` now builds it
  against 2.5 times that capacitance, with clusters of 10 and a register slew
  of 0.14 ns, and stops the flow when the slew is over that limit. A first try
  at 0.2 ns read 0.160 ns in the flow and 167.6 ps in sign-off's clock check
  (run with ``--only``), so the limit leaves that gap.
- Antennas: the ECO stage runs OpenROAD's ``check_antennas`` on the LEFs that
  sign-off reads and puts diodes beside each gate it names, at most ten at a
  time. Placed at the instance's origin, diodes for an SRAM pin went into the
  keep-out strip, were moved far away and raised the ratio from 3,209 to
  13,401, so they now go beside the pin.
- Long wires: OpenSTA reads 0.89 ns at the end of a 1.5 mm net where the
  router's timer reads 0.22 ns, with parasitics that agree within 3%. The repair cuts
  wires over 800 um, and the ECO stage times the slow corner with OpenSTA and
  buffers each net over its limit halfway (one net here).
- Ports: ``buffer_ports`` after the tree gives each switching port its own
  buffer.

Flow figures at ss_100C_1v60 (the flow reads the functional SDC without
``scan_off.sdc``, so its worst setup path is ``scan_en`` into ``clk_core``
flops under the 12.5 ns crossing bound, which sign-off's functional mode
does not time):

=================================== ========== ========== ==========
figure                              repaired   routed     after ECO
=================================== ========== ========== ==========
worst setup slack (ns)              +0.529     -1.958     -0.211
hold worst slack, ff_n40C_1v95 (ns) +0.100     +0.066     +0.117
slew violations                                370        0
=================================== ========== ========== ==========

Global routing ended with 151 tracks over the adjusted capacity on 141 gcell
edges and none over the real one. Detailed routing ended with 0 markers.

Sign-off (``build/signoff/full``) ended ``SIGNOFF FAIL`` with 28 checks
passed, and slack and record failed:

=============================== =========== =========== ===========
sign-off figure                 ss_100C     tt_025C     ff_n40C
=============================== =========== =========== ===========
func setup slack (ns)           +0.197      +3.157      +3.943
func hold slack (ns)            +0.442      +0.211      +0.114
shift setup slack (ns)          +1.189      +6.877      +9.025
shift hold slack (ns)           -1.447      -0.747      -0.483
=============================== =========== =========== ===========

============================ =========== ===========
figure                       run 003     run 004
============================ =========== ===========
clock latency, ss (ns)       4.23        4.46
clock skew (ns)              0.676       0.897
port skew (ns)               0.401       0.493
clock-pin slew, tt (ps)      351.4       108.6
antenna nets                 5           0
slew pins over 0.75 ns       21          0
drc markers                  0           0
router markers               0           0
cell area (um2)              484,412     511,710
wire length (um)             2,246,605   2,283,579
============================ =========== ===========

LVS passed (350,666 instances, 52,588 nets, 272 ports). Power was 36.59 mW,
and the static drop 2.13 mV (0.119%) on VDD and 2.12 mV (0.118%) on VSS,
fed over the 70 met5 strap ends of each net, which are its supply pins. DRC
did not check density.

The shift hold failure is ``scan_en to u_search.u_history.final_group$_DFF_P_/SCE``
(9,457 endpoints): ``scan_en`` carries an input delay against ``clk_reg``,
whose registers see the clock at 1.71 ns, and reaches ``clk_core`` flops that
see it at 5.06 ns. The shift constraints of commit 81c862c bound the crossing
from registers only, so this port path lost its hold exception. The fix
belongs in the constraints, not in hold buffers on the ``scan_en`` tree.
``record`` still wants a row in ``runs/signoff.csv``.

The clock latency of 4.46 ns at ss is over the specification's 3.5 ns.
``flow/clock.tcl`` reports it as a miss (5.27 ns by its own estimate) and
goes on.
