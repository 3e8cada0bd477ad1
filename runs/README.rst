Runs
====

One row for each run that decided something. Timing is at placement with
estimated parasitics and ideal clocks unless the stage says otherwise; setup
is at SS, hold at SS and FF. Cells exclude taps, end caps and macros. Each run
has a short record in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit (RTL)
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps) SS / FF
     - overflow
     - DRC
     - cells synth / placed
     - cell area (um2)
     - record
   * - P1
     - 7e5ee33
     - global placement, legalized (WQ_DEPTH 2)
     - +0.2
     - 0
     - -8 / -12 (no tree yet)
     - not routed
     - not routed
     - 62,819 / 71,452
     - 11,839
     - first_placements.rst
   * - P2
     - 8db3fcc
     - global placement, legalized
     - -45.1
     - -172.3
     - -8.0 / -9.2 (no tree yet)
     - not routed
     - not routed
     - 57,896 / 65,907
     - 10,883.6
     - first_placements.rst
   * - P3
     - 59b57b3
     - global placement, legalized, chains stitched
     - +15.4
     - 0
     - -8.0 / -13.2 (no tree yet)
     - not routed
     - not routed
     - 58,686 / 66,711
     - 10,919.7
     - first_placements.rst
