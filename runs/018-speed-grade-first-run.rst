Release 3.0, first run at 10 ns
===============================

Release 3.0 re-times the block for a 100 MHz ``clk_core``. This run took the
folded RTL of release 2.1 (commit a1ac9e3) unchanged through synthesis and
the block's layout scripts with the fast grade's constraints (commit a5f43d5),
at 4 threads (8 for routing), to find the paths that fail at 10 ns. Each
stage took under three minutes.

Synthesis estimated the clock missed by 0.37 ns, at ``scan_en`` into a clock
gate's test enable (a synthesis-only path, since sign-off holds ``scan_en``
in the functional mode). It kept 42,723 cells, against 39,669 at 12.5 ns.

Paths by class
--------------

``flow/path_classes.tcl`` gives the worst setup slack of each class at ss in
the functional mode, placed (ideal clock, placement parasitics), after the
tree and its repair, and routed (extracted with the kit's rules after the
flow's four ECO rounds):

=================================== ========= ================ =========
class                               placed    tree, repaired   routed
=================================== ========= ================ =========
SRAM read data                      +2.344    +2.375           +1.828
SRAM address and data inputs        +2.377    +2.447           +0.177
loader (greedy step, initial pass)  -0.053    +0.388           -0.435
lanes                               +0.465    +1.053           +0.088
search control and history          +0.373    +0.824           +0.088
front end                           +0.104    +0.546           +0.046
packer                              -0.608    +0.013           -0.026
``tm_ready``                        -0.608    +0.013           -0.026
``tm_*`` outputs                    +0.807    +0.877           +0.103
channel input                       +3.307    +2.519           +2.181
core reset (synchronized release)   +4.684    +5.144           +4.298
register crossing, clk_reg to core  +2.617    +2.295           +0.902
all                                 -0.608    +0.013           -0.435
=================================== ========= ================ =========

Failing endpoints: 51 placed (TNS -6.138 ns), 195 after the tree before its
repair (-88.654 ns), none after the repair, 24 routed (-3.492 ns).

::

  timing func placed: setup wns -0.608 tns -6.138 (ss_100C_1v60)
  timing func tree built: setup wns -1.062 tns -88.654 (ss_100C_1v60)
  timing func clock repair: setup wns +0.013 tns 0.000 (ss_100C_1v60)
  timing func global route repaired: setup wns +0.315 tns 0.000 (ss_100C_1v60)
  timing func routed: setup wns -1.606 tns -203.358 (ss_100C_1v60)
  timing func eco: setup wns -0.435 tns -3.492 (ss_100C_1v60), hold wns +0.109 (ff_n40C_1v95)

Sign-off's own extraction of the routed layout (``signoff run --only
power,slack,goals``) gave:

::

  fail setup/func/ss_100C_1v60: -0.20745 ns (at least 0), u_loader.winner_stream[0]$_DFF_P_/Q to
       u_loader.key_low[56]$_DFF_P_/D; 6 of 19779 endpoints miss, by 0.6201 ns in all
  figures: power_mw=49.382 period_ns=10 setup_slack_ns=-0.20745 hold_slack_ns=0.10394

Diagnosis
---------

Two classes fail. ``tm_ready`` arrives 6.8 ns into the cycle at the east
pins and ran through the packer's counters and the 66-bit output select,
1.4 mm west of the pins: 0.36 ns of input slew, about 1 ns of wire and seven
gates. The greedy step's key path (cycles 3 and 4) started with the compare
of the 4-bit winner stream against each stream's index, with a fanout of six
and 1.10 ns of clock-to-output, before the cost lookup, the three-operand
sum and the clamp; the launching flop also sat 0.37 ns late in the tree.
Every other class passes, four of them by under 0.11 ns routed.

Global routing left 252 tracks over the adjusted capacity on 240 gcell
edges, none short of real tracks, in the loader's west part (x 1,200 to
1,400 um, y 800 to 1,200 um) where the register file's configuration tables
meet the key units and 1,371 repair buffers.

Power at 100 MHz was 49.38 mW (an estimate): SRAM macros 20.62, clock
network 12.20, flops 9.83, logic 6.74. The macros' model charges every clock
edge whether the macro is selected or not.

Fixes that followed
-------------------

The packer's output stage takes ``tm_ready`` as the last select (commit of
the next run), and the loader keys the chosen stream from a decoded copy of
the winner stream. Run 019 gives their effect.
