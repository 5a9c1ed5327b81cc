Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty; before the
clock tree it is with ideal clocks. Overflow is global-route overflow in
gcell edges (an estimate before global routing). Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `001-first-placement <001-first-placement.rst>`_
     - before 9e8952f
     - placement
     - -728.9
     - -67.1
     - not run
     - 178 (estimate)
     - not run
     - 7,831
   * - `002-rtl-timing <002-rtl-timing.rst>`_
     - 4786387
     - placement
     - -33.0 (functional -4.8)
     - -1.07
     - not run
     - 1,968 tracks (estimate)
     - not run
     - not read
