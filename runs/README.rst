Runs
====

Each row is one run of the flow or of the sign-off command. Figures are at
the slow corner (ss_100C_1v60) unless a column says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - 001 first synthesis
     - 1a0b59d
     - synthesis
     - (estimate) +0.02
     - 0
     -
     -
     -
     - 40,194 cells
   * - 002 placement and trial tree
     - 3eb70a4
     - trial clock tree
     - -0.167 (placed +0.522)
     - -2.085
     -
     - 1 edge
     -
     - die 5,850,327
   * - 003 first full pass
     - 06f79e2
     - sign-off, whole
     - func +0.172, shift -14.124
     - func 0, shift -111,500
     - +0.104 (ff)
     - not kept
     - 0
     - cells 484,412
   * - 004 clock slew, antennas, long wires
     - 06f79e2
     - sign-off, whole
     - func +0.197, shift +1.189
     - 0
     - func +0.114 (ff), shift -1.447
     - 151 tracks (adjusted), 0 real
     - 0
     - cells 511,710
   * - 005 sign-off pass
     - 10617df
     - sign-off, whole, SIGNOFF PASS
     - func +0.197, shift +1.189
     - 0
     - func +0.114 (ff), shift +0.077 (ff)
     - 151 tracks (adjusted), 0 real
     - 0
     - cells 511,710
   * - 006 clock tree study
     - 10617df
     - trial trees on the placed design
     - 
     - 
     - 
     - 
     - 
     - best ss insertion 4.457 ns
   * - 007 clock gate banks and two trees
     - d25838a
     - sign-off, whole, SIGNOFF PASS
     - func +0.304, shift +1.072
     - 0
     - func +0.104 (ff), shift +0.104 (ff)
     - 244 tracks (adjusted), 0 edges short
     - 0
     - cells 552,021
   * - 008 release 1.0, clean checkout
     - 71ff03c
     - sign-off, whole, SIGNOFF PASS; hand-off views
     - func +0.304, shift +1.072
     - 0
     - func +0.104 (ff), shift +0.104 (ff)
     - 244 tracks (adjusted), 0 edges short
     - 0
     - cells 552,021
   * - 009 designed clock trees
     - 074df53
     - sign-off, whole, SIGNOFF PASS; clock report PASS
     - func +0.441, shift +0.884
     - 0
     - func +0.101 (ff), shift +0.101 (ff)
     - 290 tracks (adjusted), 0 edges short
     - 0
     - cells 556,284
   * - 010 release 1.1, clean checkout
     - f44526f
     - sign-off, whole, SIGNOFF PASS; every project check PASS
     - func +0.441, shift +0.884
     - 0
     - func +0.101 (ff), shift +0.101 (ff)
     - 290 tracks (adjusted), 0 edges short
     - 0
     - cells 556,284
   * - 011 clock power, bank-buffer tree
     - 7d7a0bc
     - sign-off parasitics, slack, electrical, clocks, power, ir; clock report PASS
     - func +1.113, shift +1.440
     - 0
     - func +0.096 (ff), shift +0.096 (ff)
     - 237 tracks (adjusted), 0 edges short
     -
     - power 38.55 mW
   * - 012 release 1.2, clean checkout
     - 7d7a0bc, then dc7b591
     - sign-off, whole: record FAIL on 7d7a0bc, SIGNOFF PASS on dc7b591; every project check PASS
     - func +1.113, shift +1.440
     - 0
     - func +0.096 (ff), shift +0.096 (ff)
     - 237 tracks (adjusted), 0 edges short
     - 0
     - cells 513,320
   * - 013 functional ECO, MAP_BITS
     - 7f0c858
     - ECO on release 1.2's routed database, ten attempts; sign-off of the ECO configuration, whole, SIGNOFF PASS; every project check PASS
     - func +0.637, shift +1.105
     - 0
     - func +0.096 (ff), shift +0.096 (ff)
     - incremental, 0 router violations
     - 0
     - cells 522,989; 1,066 added, 0 moved
   * - 014 release 1.3, clean checkout
     - 9bd50ec, then 3d643bd
     - sign-off, whole, both configurations SIGNOFF PASS; clock report FAIL on the ECO layout of 9bd50ec (hash-ordered difference), fixed in b494876; clean checkout of 3d643bd: SIGNOFF PASS twice, every project check PASS, exit 0
     - func +0.643, shift +1.176 (b494876)
     - 0
     - func +0.060 (ff), shift +0.060 (ff)
     - incremental, 0 router violations
     - 0
     - cells 522,825; 1,043 added, 0 moved
   * - 015 release 2.0, attempt 1 (flops in all 24 spare islands, skew aim 0.5 ns)
     - 432a2e9
     - sign-off parasitics, slack, clocks, power; clock report FAIL (insertion 3.668, skew 0.779 ns at ss)
     - func +0.351, shift +0.415
     - 0
     - func +0.096 (ff)
     - incremental, 0 router violations
     - not run
     - cells 39,669 synthesized, 792 spares
   * - 015 release 2.0, attempt 2
     - 350758b
     - sign-off, whole, SIGNOFF PASS with --record; clean checkout of 464dabb: SIGNOFF PASS with the record compared, every project check PASS, hand-off read-back PASS, exit 0 in 54 minutes
     - func +0.515, shift +0.515
     - 0
     - func +0.092 (ff), shift +0.096 (ff)
     - 0 router violations
     - 0
     - cells 532,421; 702 spares
   * - 016 release 2.1, attempt 1 (whole fix in the loader island)
     - not committed
     - ECO stage with the flow's own timing: slew limit broken on six tapped release 2.0 nets (up to 1.27 ns)
     - func +0.306 (flow)
     - 0
     - func +0.097 (ff, flow)
     - 0 router violations, 30 nets rerouted
     - not run
     - 0 cells added; spares of the loader, grid1_1, grid0_1 and registers islands
   * - 016 release 2.1, attempt 2
     - c6702e5
     - ECO sign-off, whole, SIGNOFF PASS with --record; every project check PASS on the ECO layout, mask comparison PASS, hand-off read-back PASS; clean checkout of da58c28: both configurations SIGNOFF PASS with the record compared, both layouts byte for byte, every project check PASS, exit 0 in 86 minutes
     - func +0.512, shift +0.512
     - 0
     - func +0.092 (ff), shift +0.096 (ff)
     - 0 router violations, 34 nets rerouted
     - 0
     - 0 cells added, moved, removed or resized; 23 spares used
   * - 017 release 2.2 derivative, attempt 1 (units at 60%)
     - 9450265
     - sign-off, whole, SIGNOFF PASS with --record; the clock report's insertion at ss 3.450 ns, over the releases' 3.4 ns
     - func +0.308, shift +0.308
     - 0
     - func +0.095 (ff), shift +0.095 (ff)
     - 1,825 tracks (0.9% of the die), 0 router violations
     - 0
     - die 4,087,107, cells 536,411
   * - 017 release 2.2 derivative, clock trials
     - not committed
     - clock stage or final stage of ten scratch layouts (run 017 lists each)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 017 release 2.2 derivative, attempt 2 (units at 70%, clock entry held)
     - 559605e
     - sign-off, whole, SIGNOFF PASS with --record; insertion 3.307 ns and skew 0.515 ns at ss; every project check PASS; hand-off read-back PASS; clean checkout of 039e157: all three configurations SIGNOFF PASS with the record compared, all six layout files byte for byte, every project check PASS, exit 0 in 106 minutes
     - func +0.263, shift +0.317
     - 0
     - func +0.083 (ff), shift +0.083 (ff)
     - 2,880 tracks (1.5% of the die), 0 router violations
     - 0
     - die 4,087,107, cells 523,745
   * - 018 release 3.0, first run at 10 ns (release 2.1's RTL)
     - a5f43d5
     - routed and extracted by the flow; sign-off slack and power
     - flow -0.435, sign-off -0.207 (6 endpoints)
     - flow -3.492
     - func +0.109 (ff)
     - 252 tracks over the adjusted capacity, 0 edges short
     - not run
     - cells 42,723 synthesized
   * - 019 release 3.0, late select and decoded winner
     - not committed
     - routed; sign-off slack
     - flow -0.074, sign-off -0.060 (5 endpoints)
     - flow -0.540
     - +0.096 (ff)
     - 148 tracks over the adjusted capacity
     - not run
     - cells 43,080 synthesized
   * - 019 release 3.0, no tm_ready in a gate, word from the assembly registers
     - 6da482a
     - sign-off, whole: FAIL on port_buffers (rst_core_n) and a stale GDS; every timing check PASS
     - func +0.196 at 100 MHz
     - 0
     - +0.101 (ff)
     - 262 tracks over the adjusted capacity
     - not kept
     - cells 42,908 synthesized
   * - 019 release 3.0
     - 6da482a, dfda6e0
     - sign-off, whole, SIGNOFF PASS with --record for martin_ble_fast and martin_ble; every project check PASS; hand-off read-back PASS; clean checkout of 7bfc0d0: both SIGNOFF PASS with the record compared, layout byte for byte, every project check PASS, exit 0 in 93 minutes
     - 100 MHz func +0.223, shift +0.454; 80 MHz func +2.723, shift +0.454
     - 0
     - func +0.094 (ff), shift +0.094 (ff)
     - 225 tracks over the adjusted capacity on 0.1% of the die, 0 edges short, 0 router violations
     - 0
     - die 5,850,178, cells 531,839

   * - 020 release 3.1 derivative, floorplan trials
     - 766e13c to 7340675
     - placement, tree and global route of each trial (run 020's table)
     - placed +0.55 to +1.18
     - 0
     - 
     - 286 tracks with the block's settings, 3 to 323 in the trials
     - 
     - die 5,314,009
   * - 020 release 3.1 derivative, sign-off runs 1 and 2
     - 7340675
     - sign-off, whole; FAIL on electrical (SRAM output capacitance 29.07 and 27.62 fF against 27.56)
     - func +0.511, shift +2.202
     - 0
     - func +0.079 (ff), shift +0.079 (ff)
     - 2 edges over the adjusted capacity by one track, 0 short, 0 router violations
     - 0 (run 2)
     - die 5,314,009
   * - 020 release 3.1 derivative
     - 49a1c9e
     - sign-off, whole, SIGNOFF PASS with --record for martin_ble_consolidated; every project check PASS; hand-off read-back PASS
     - func +0.511, shift +2.202
     - 0
     - func +0.079 (ff), shift +0.079 (ff)
     - 2 edges over the adjusted capacity by one track, 0 short, 0 router violations
     - 0
     - die 5,314,009, cells 532,882

   * - 020 release 3.1, clean checkout
     - da9ee35
     - make signoff: martin_ble and martin_ble_fast SIGNOFF PASS with the record compared, layout byte for byte, every project check PASS; the derivative's layout byte for byte and both hand-off read-backs PASS; the derivative's sign-off run failed on a full disk, and make consolidated-level-signoff in the same clone gave SIGNOFF PASS with the record compared and every project check PASS
     - as run 019 and run 020
     - 0
     - as run 019 and run 020
     - as run 019 and run 020
     - 0 (release 3.0)
     - as run 019 and run 020

   * - 021 releases 3.0 and 3.1 rebuilt, shift hold between the clocks timed
     - 8b54264 (layouts), a29f278 (report)
     - make crossing-hold on the routed databases with the new shift constraints: FAIL, 895 clk_reg to clk_core endpoints timed, none before
     - as run 019 and run 020
     - 0
     - clk_reg to clk_core -0.662 (ss) and -0.342 (ff) in the block, -0.620 (ss) and -0.316 (ff) in the derivative
     - as run 019 and run 020
     - 0
     - layouts byte for byte
   * - 021 release 3.2 block
     - 4434995
     - sign-off, whole, SIGNOFF PASS with --record for martin_ble and martin_ble_fast; every project check PASS; hand-off read-back PASS
     - func +2.709 (80 MHz), +0.209 (100 MHz), shift +0.265
     - 0
     - func +0.093 (ff), shift +0.093 (ff); clk_reg to clk_core +0.201 (ff)
     - 261 tracks on 243 edges over the adjusted capacity, 0 short, 0 router violations
     - 0
     - die 5,850,177, cells 535,535
   * - 021 release 3.2 derivative
     - 4434995
     - sign-off, whole, SIGNOFF PASS with --record for martin_ble_consolidated; every project check PASS; hand-off read-back PASS
     - func +0.873, shift +2.147
     - 0
     - func +0.087 (ff), shift +0.087 (ff); clk_reg to clk_core +0.220 (ff)
     - 2 edges over the adjusted capacity by one track, 0 short, 0 router violations
     - 0
     - die 5,314,009, cells 535,195
   * - 021 release 3.2, clean checkout
     - 78ecc68
     - make signoff: both layouts byte for byte; martin_ble, martin_ble_fast and martin_ble_consolidated SIGNOFF PASS with the record compared; the drop at the specified current and every project check PASS; exit 0 in 162 minutes
     - as run 021
     - 0
     - as run 021
     - as run 021
     - 0
     - as run 021

Releases
--------

Release 3.2 (run 021) lays out release 3.0's block and release 3.1's
derivative again, from the same netlists, with hold timed and repaired
between the ``clk_reg`` and ``clk_core`` registers in the shift mode. Its
three sign-off runs with ``--record`` passed on the layouts of commit
4434995, and it is the hand-off of both. Releases 3.0 and 3.1 stay
reproducible at commit 8b54264, whose layouts came out byte for byte in
run 021.

Release 3.1 (run 020) adds the derivative ``martin_ble_consolidated``:
release 3.0's function with the bit tables on two
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, selected by the define
``BIT_TABLES_PAIR`` so that release 3.0's sources and layout stay as they
were, in a die of 2,915.94 x 1,822.40 um at 80 MHz. Its sign-off run with
``--record`` gave SIGNOFF PASS on the layout of commit 49a1c9e, and the side
by side simulation with release 3.0 found no difference at any output in
any cycle of the bench's runs. Release 3.0 stays the block's hand-off at
both grades.

Release 3.0 (runs 018 and 019) is a new base of the block with release
2.1's function re-timed for a 100 MHz ``clk_core``, in release 2.0's die
with release 2.0's pins. The one layout is signed off as ``martin_ble`` at
80 MHz and as ``martin_ble_fast`` at 100 MHz. Release 2.1's patches were
folded into the sources (commit a1ac9e3), the first run at 10 ns found the
``tm_ready`` path and the greedy step's key path failing (run 018), and the
RTL of commit 6da482a with the flow of dfda6e0 closed both grades with
SIGNOFF PASS and every project check (run 019). The ECO's and the
derivative's configurations, patches and scripts left main with this
release, and commit 7ebe4bf rebuilds releases 2.0, 2.1 and 2.2.
The tone map leaves more slowly, because a completed word is now taken from
the assembly registers a cycle later and the open-word count takes an
accepted word a cycle late. With ``tm_ready`` held high a map takes one cycle
more at group sizes 2 to 16, and at size 1, where a load word is two
bit-table rows, a map of 4,096 carriers (512 groups of eight) takes 1,625
cycles from header to last word against release 2.1's 1,284
(``make tonemap-rate``, and its testbench on the RTL of a1ac9e3), or 1,636
against 1,295 counted from the packer's start as in the specification
(Speed grade, Fixes).

Release 2.2 (run 017) adds the derivative ``martin_ble_compact``: release
2.1's sources, synthesized by the block's script, in a die of 2,946.30 x
1,387.20 um (69.9% of the block's) with its own rows, pins, spare islands,
tree and routing, built by the block's stage scripts with the settings of
``flow/compact.tcl``. Its second attempt gave SIGNOFF PASS (29 passed) with
the record, and every project check and the hand-off read-back passed.
``make signoff`` from a fresh clone of 039e157 rebuilt all three layouts byte
for byte and gave SIGNOFF PASS for ``martin_ble``, ``martin_ble_eco`` and
``martin_ble_compact`` with the record compared, exit 0 in 106 minutes.
Release 2.1 stays the block's hand-off.

Release 2.1 (run 016) is a metal-only change of release 2.0 and the current
hand-off. It adds ``STATUS[5]``, a sticky flag that tells the MAC's firmware
that at least one map since its last clear was cut short by ``STEP_LIMIT``,
and reads revision 2 in ``ID`` (0x424C_E022 at ``LANES`` = 2). The fix is
wired from 23 of release 2.0's spare cells and its revision tie cells by a
script on release 2.0's routed database, so only the masks from ``mcon`` to
met4 change. Release 2.0's RTL, bench, cases and scripts stay frozen, and
``make`` rebuilds its layout byte for byte (DEF ``830a13fd...``, GDS
``43c378ca...``); the change to the RTL, model, case generator, bench and
interface is a set of patches in ``eco/`` that make applies to a copy under
``build/eco/src``. The ECO's sign-off run with ``--record`` gave SIGNOFF PASS
(30 passed) on the ECO layout of commit 267f7f1 (the ECO stage's scripts are
those of c6702e5), with 34 nets rerouted and no cell added, removed, moved or
resized. ``make signoff`` from a fresh clone of commit da58c28 with an empty
build folder then rebuilt release 2.0's layout byte for byte and the ECO
layout byte for byte as the local run (DEF ``50537451...``, GDS
``9868a6b9...``), gave SIGNOFF PASS for ``martin_ble`` (30 passed) and
``martin_ble_eco`` (31 passed) with the record compared, passed every project
check on both layouts and the mask comparison, and
``make handoff handoff-check`` passed on the ECO layout; 86 minutes to the
end of the sign-off with 10 sign-off jobs, exit 0. Release 2.1 closed the patches in
``eco/`` with the patched bench's checks of ``STATUS[5]`` and revision 2, the
gate-level fix in the specification's spare section, the metal-only ECO stage,
its sign-off configuration with the frozen layers and goals, the mask
comparison and its refusal of a moved poly shape, the used spares in the
floorplan and scan check, review rows G1 to G12 and the layout tests of rows
F6 and F9 (``doc/design_review.rst``).

The worst setup path at ss of release 2.1, in both modes, is the register
crossing's bounded path from the address register ``cross_addr[0]`` through
the read multiplexer to ``cross_rdata[3]`` (+0.512 ns); release 2.0's was the
recovery check of the core reset (+0.515 ns), which the ECO does not touch.
The read path into ``cross_rdata[5]``, which now passes two spare gates, keeps
+0.643 ns. Run 016 gives release 2.1's figures beside release 2.0's.

Release 2.0 (commit 571cf40, run 015; its recorded run at commit 350758b) is
the base layout: release 1.3's function in the RTL, the revision bits from tie
cells, and 24 islands of spare cells. Closed as of release 2.0: the
specification and interface documents, the bit-exact reference model with its
cases, the RTL at ``LANES`` = 2 with release 1.3's function, the revision tie
cells and the gated ``MAP_BITS`` registers, the locked testbench (16 items),
the constraints by mode, the approved cell list, synthesis with an equivalence
proof, the floorplan with release 1.3's outline, pins and macro places, the
power grid, scan, placement, the spare cell islands with their check, the
clock tree with 0.1 ns of margin in insertion and skew at every corner,
routing, GDS, the hand-off views with their read-back, and its clean-checkout
run (run 015). Its floorplan utilization was 45.05% (47.5% routed) and its
scan chains held 1,170 to 1,171 flops (0.09%). It stays reproducible from
its commit.

Release 1.3 (commit 3d643bd, runs 013 and 014) stays reproducible too:
``git checkout 3d643bd`` in a clean checkout and ``make signoff`` rebuild
release 1.2's layout byte for byte, the functional ECO on it and both
sign-off runs.
Release 1.3's column in the release 2.0 README gave the same hold slack for
both modes (+0.394 / +0.138 / +0.060 ns). Those are the items
``hold/func/CORNER`` and ``hold/shift/CORNER`` of release 1.3's recorded ECO
run, and they are equal because the worst hold path at each corner was the
same register pair in both modes (from ``u_search.u_history.write_bank[3]`` to
the scan input of ``u_bits_0.dout[7]`` at ss and tt, from
``u_regs.result_steps[14]`` to the scan input of ``u_loader.go`` at ff).
Release 1.2's figures in the release 1.3 README (+0.448 / +0.195 / +0.096 ns)
are likewise equal in that run's items for both modes.

Release 1.2 is commit dc7b591 (run 012), release 1.1 commit f44526f (runs 009
and 010), and release 1.0 commit 71ff03c (run 008).

RTL changes after the freeze:

======= ================================================ =====================================================
commit  change                                           reason
======= ================================================ =====================================================
96014a9 RTL assertions off while the core reset is held  a probe from a random start state saw one fire before
                                                         the first reset (release 1.0)
26388a5 the search's slot-valid tags are a packed vector release 1.2
27d01fb release 1.3's patches folded in: ``MAP_BITS`` at the new base layers carry release 1.3's function
        0x086, revision 1 in ``ID``; model, bench and
        cases as release 1.3's
c002571 ``ID[3:0]`` from four tie cells behind           a later release sets its revision by a change of
        ``ble_revision``                                 metal alone
c002571 the 101 ``MAP_BITS`` stage, sum and result flops they load a few times per map, and the requirements
        behind five clock gates                          ask for clock gating throughout; release 1.3 ran
                                                         them free
======= ================================================ =====================================================

Release 2.0's RTL is frozen again with these changes, and release 2.1 leaves
it as it is: its RTL change is ``eco/rtl.patch``.
