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
