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
