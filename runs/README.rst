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
   * - `003-clock-tree-and-route <003-clock-tree-and-route.rst>`_
     - b28d42c
     - GDS
     - +63.3 (extracted)
     - 0
     - +11.3 (FF)
     - 0
     - 0 router markers
     - not read
   * - `004-first-signoff <004-first-signoff.rst>`_
     - 263b6cb
     - sign-off
     - see record 003
     - 0
     - see record 003
     - 0
     - not finished
     - not read
   * - `005-rtl-freeze <005-rtl-freeze.rst>`_
     - bd19acf
     - sign-off
     - +53.0
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 11,130
   * - `006-frozen-signoff <006-frozen-signoff.rst>`_
     - 039ca63
     - sign-off, SIGNOFF PASS
     - +52.3
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 11,101
   * - `007-context-count <007-context-count.rst>`_
     - 039ca63 (copies, ``CONTEXTS`` 48, 56, 64)
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 7,850 / 8,144 / 8,217 (synthesis, 48 / 56 / 64 contexts)
   * - `008-second-read-path <008-second-read-path.rst>`_
     - e4657a2
     - GDS (flow's own timing)
     - +42.96
     - 0
     - +9.15 (FF)
     - 0
     - 0 router markers
     - 8,644 (synthesis)
   * - `009-functional-eco <009-functional-eco.rst>`_
     - 2dfc500
     - ECO on the routed layout (flow's own timing)
     - +42.96
     - 0
     - +9.15 (FF)
     - 0
     - 0 router markers
     - 82 cells added
   * - `010-walk-queue-signoff <010-walk-queue-signoff.rst>`_
     - 5194cec (layout), rebuilt from b8b9a01
     - sign-off of both revisions, SIGNOFF PASS
     - +112.3 (ECO revision +103.1)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 11,741 (ECO revision 11,756)
   * - `011-contexts-48 <011-contexts-48.rst>`_
     - b48ffc2
     - bench at 48 contexts; layout at 64 rebuilt, identical to 010
     - as 010
     - as 010
     - as 010
     - as 010
     - as 010
     - as 010
   * - `012-release-1.0 <012-release-1.0.rst>`_
     - 274d630 (clean clone; first attempt on 5e926d9)
     - sign-off of both revisions, SIGNOFF PASS
     - +69.5 (ECO revision +69.3)
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 12,001 (ECO revision 12,016)
   * - `013-release-1.0 <013-release-1.0.rst>`_
     - 5591b3d (clean clone)
     - release run of both revisions, SIGNOFF PASS with ``--release``
     - +69.5 (ECO revision +69.3)
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 12,001 (ECO revision 12,016)
   * - `014-release-1.1 <014-release-1.1.rst>`_
     - 02e3704 (clean clone)
     - sign-off of both revisions with ``--record``, SIGNOFF PASS
     - +60.7 (ECO revision +51.7)
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 12,136 (ECO revision 12,153)
   * - `015-release-1.1 <015-release-1.1.rst>`_
     - 57cf38e (clean clone)
     - release run of both revisions, SIGNOFF PASS with ``--release``
     - +60.7 (ECO revision +51.7)
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 12,136 (ECO revision 12,153)
   * - `016-closing-1ghz <016-closing-1ghz.rst>`_
     - 7269832 (base), 0a55f30 (ECO)
     - GDS of both revisions at 1 GHz; sign-off's power, ir and frozen
       checks alone
     - +41.5 (ECO revision +26.4), flow's extracted timing
     - 0
     - +10.2 (FF)
     - 0
     - 0 router markers
     - not read
   * - `017-signoff-1ghz <017-signoff-1ghz.rst>`_
     - e51297f (clean clone)
     - sign-off of the base revision, stopped after 19 groups; placement
       failed on 18 cells in two regions
     - +61.8
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - not read
   * - `017-signoff-1ghz <017-signoff-1ghz.rst>`_ (run 018)
     - 9dc38d8 (clean clone, reverted)
     - hand-off check of the ECO revision: hold at two ``rec_`` inputs
     - +24.4 (ECO revision +8.9), flow's extracted timing
     - 0
     - +3.3 (FF), -2.0 at ``rec_tkeep[31]`` in the views' check
     - 0
     - 0 router markers
     - not read
   * - `019-signoff-1ghz <019-signoff-1ghz.rst>`_
     - 8ae6f5e (clean clone)
     - SIGNOFF PASS hre: 28 passed and SIGNOFF PASS hre_eco: 29 passed,
       with ``--record``; the ECO revision's run finished by hand in the
       same clone after a session stop
     - +61.8 (ECO revision +57.0)
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - not read
   * - `020-release-1.2-stopped <020-release-1.2-stopped.rst>`_
     - d0367e4 (clean clone)
     - release run stopped by a full disk: the base revision passed every
       group up to DRC, then both runs gave errors (no space left on device)
     - not reached
     - not reached
     - not reached
     - 0 (rebuilt byte for byte)
     - 0
     - not read
   * - `021-release-1.2 <021-release-1.2.rst>`_
     - d0367e4 (clean clone)
     - release run of both revisions, SIGNOFF PASS hre with ``--release``,
       SIGNOFF PASS hre_eco: 30 passed
     - +61.8 (ECO revision +57.0)
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 12,121 (ECO revision 12,167)
   * - `022-release-1.3 <022-release-1.3.rst>`_
     - 4cc98c7 (clean clone)
     - ``make signoff``, stopped by the hand-off check's misreading; its sign-off
       runs by hand with ``--record``: SIGNOFF PASS hre: 28 passed, SIGNOFF
       PASS hre_eco: 29 passed
     - +14.9 (ECO revision +16.4)
     - 0
     - +9.3 (FF)
     - 0 (ECO revision: one edge one track over its adjusted capacity,
       within its free tracks)
     - 0
     - 12,596 (ECO revision 12,642)
   * - `023-release-1.4 <023-release-1.4.rst>`_
     - c1ec105 (clean clone)
     - ``make signoff`` with ``--record``, whole: SIGNOFF PASS hre: 28 passed,
       SIGNOFF PASS hre_eco: 29 passed
     - +14.9 (ECO revision +15.0)
     - 0
     - +9.3 (FF)
     - 0 in both revisions
     - 0
     - 12,596 (ECO revision 12,645)

Releases
--------

Each release is named by its commit, since the repository holds no tags.
A release run is ``make signoff RECORD= RELEASE=--release`` of that commit
in a clean clone, with ``build/`` empty.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
     - base revision
     - ECO revision
   * - 1.0
     - 5591b3d
     - 013
     - SIGNOFF PASS hre: 29 passed
     - SIGNOFF PASS hre_eco: 30 passed
   * - 1.1
     - 57cf38e
     - 015
     - SIGNOFF PASS hre: 29 passed
     - SIGNOFF PASS hre_eco: 30 passed
   * - 1.2 (1 GHz)
     - d0367e4
     - 021 (record of run 019)
     - SIGNOFF PASS hre: 29 passed
     - SIGNOFF PASS hre_eco: 30 passed
   * - 1.3 (1 GHz)
     - 19b4cc6
     - 022 (``make signoff``'s sign-off runs with ``--record`` of commit
       4cc98c7; no release run yet)
     - SIGNOFF PASS hre: 28 passed
     - SIGNOFF PASS hre_eco: 29 passed
   * - 1.4 (1 GHz)
     - 20a965a
     - 023 (``make signoff`` with ``--record`` of commit c1ec105; no release
       run yet)
     - SIGNOFF PASS hre: 28 passed
     - SIGNOFF PASS hre_eco: 29 passed
