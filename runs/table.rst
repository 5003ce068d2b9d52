Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Cell area um2
   * - Placement 01
     - setup repair, stopped
     - -15.67
     - -1,934
     - not measured
     - not measured
     - not run
     - not measured
   * - Placement 02
     - setup repair, stopped
     - -10.26
     - not measured
     - not measured
     - not measured
     - not run
     - not measured
   * - Placement 03
     - placement
     - -10.31
     - -9,083
     - -0.28 (fast, ideal clocks)
     - 0
     - not run
     - 1,268,327
   * - Placement 04
     - placement
     - -4.82
     - -3,662
     - -0.285 (fast, ideal clocks)
     - not measured
     - not run
     - 1,339,962
   * - Placement 05
     - placement
     - +0.008
     - 0
     - -0.285 (fast, ideal clocks)
     - 0
     - not run
     - 1,363,460
