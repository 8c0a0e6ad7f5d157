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
