Runs
====

One row per level and run. Hold, overflow and DRC count come from routing, which no run has
reached yet. Each run has its record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Die area (um²)
   * - 1
     - queue_slice
     - placement
     - -42.0
     - -101.5
     - not timed
     - not routed
     - not run
     - 9,108
   * - 1
     - batch_former
     - placement
     - -211.7
     - -9,773
     - not timed
     - not routed
     - not run
     - 4,969
   * - 1
     - snipefish
     - placement
     - -90.9
     - -4,418
     - not timed
     - not routed
     - not run
     - 53,228
   * - 2
     - queue_slice
     - placement
     - +17.2
     - 0
     - not timed
     - not routed
     - not run
     - 9,108
   * - 2
     - batch_former
     - placement
     - +24.8
     - 0
     - not timed
     - not routed
     - not run
     - 5,035
   * - 2
     - snipefish
     - placement
     - +63.3
     - 0
     - not timed
     - not routed
     - not run
     - 53,300
