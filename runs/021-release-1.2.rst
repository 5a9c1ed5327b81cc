Release run of release 1.2
==========================

This is the release run of Spicebush-HRE 1.2, the 1 GHz grade: both
revisions, the base revision and the functional ECO revision, rebuilt from
commit d0367e4 in a clean clone and signed off in one ``make signoff`` with
the release bars (``signoff run --release``) for each. Release 1.2 is named
by its commit, d0367e4, since the repository holds no tags.

The release commit
------------------

Commit d0367e4 holds the record that run 019 wrote (``runs/signoff.csv``)
with run record 019. It differs from commit 8ae6f5e, whose ``make signoff``
with ``--record`` is run 019, in documents, in that record and in the
``signoff`` target of the Makefile (commit 01d3b5a), which starts the ECO
revision's sign-off run once the base revision's DRC has ended instead of
after the whole base run. The RTL, bench, constraints, flow and sign-off
configuration are the ones that run 019 signed off.

The run
-------

The first release run of this commit, run 020, stopped when the disk
filled (run record Release run of commit d0367e4, stopped by a full disk).
In a fresh clean clone of commit d0367e4 beside the locked limits, with
``build/`` a link to an empty folder, this command started at 09:50 UTC on
25 December 2026::

    make signoff THREADS=8 RECORD= RELEASE=--release

It is ``make signoff`` with ``--release`` in place of ``--record`` for both
sign-off runs, so each run applies the release bars and compares its figures
with the committed ``runs/signoff.csv`` instead of writing it. The flow
rebuilt both revisions to GDS and hand-off views byte for byte as in run 019
(final DEF MD5 8cb22eb3... for the base revision and f2bb9ec9... for the ECO
revision), and the project's own checks, the gate-level runs and both
hand-off checks passed. The base revision's sign-off ran from about 10:02
to 12:20 (8,276 s) on seven cores. The ECO revision's started at 10:45,
once the base run's DRC group had passed, on three cores, and ended at
13:01 (8,141 s). Side by side the two runs took more memory than
one: the machine used at most 42.1 GB of its 48 GB, at 11:33, and each run
was slower than alone. The verdicts:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 83 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  crossings    3 of 3 items passed, 394 s
   PASS  rtl          6 of 6 items passed, 525 s
   PASS  grid         7 of 7 items passed, 613 s
   PASS  placement    4 of 4 items passed, 633 s
   PASS  gatesim      24 of 24 items passed, 696 s
   PASS  mutants      2 of 2 items passed, 705 s
   PASS  lvs          7 of 7 items passed, 1166 s
   PASS  drc          3 of 3 items passed, 2559 s
   PASS  electrical   13 of 13 items passed, 3732 s
   PASS  parasitics   3 of 3 items passed, 3737 s
   PASS  slack        36 of 36 items passed, 3740 s
   PASS  corners      11 of 11 items passed, 3740 s
   PASS  macros       19 of 19 items passed, 3741 s
   PASS  exceptions   3 of 3 items passed, 6898 s
   PASS  clocks       16 of 16 items passed, 6898 s
   PASS  constrained  19 of 19 items passed, 6898 s
   PASS  sdc          21 of 21 items passed, 6899 s
   PASS  power        4 of 4 items passed, 7445 s
   PASS  ir           2 of 2 items passed, 7980 s
   PASS  routing      5 of 5 items passed, 8276 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS hre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 77 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  crossings    3 of 3 items passed, 485 s
   PASS  frozen       7 of 7 items passed, 562 s
   PASS  rtl          6 of 6 items passed, 779 s
   PASS  lvs          7 of 7 items passed, 1503 s
   PASS  placement    4 of 4 items passed, 1542 s
   PASS  gatesim      24 of 24 items passed, 1922 s
   PASS  grid         7 of 7 items passed, 2366 s
   PASS  power        4 of 4 items passed, 3934 s
   PASS  mutants      2 of 2 items passed, 4402 s
   PASS  ir           2 of 2 items passed, 4826 s
   PASS  electrical   13 of 13 items passed, 5263 s
   PASS  parasitics   3 of 3 items passed, 5265 s
   PASS  slack        36 of 36 items passed, 5268 s
   PASS  corners      11 of 11 items passed, 5268 s
   PASS  drc          3 of 3 items passed, 5425 s
   PASS  exceptions   3 of 3 items passed, 7938 s
   PASS  constrained  19 of 19 items passed, 7938 s
   PASS  clocks       16 of 16 items passed, 7939 s
   PASS  sdc          21 of 21 items passed, 7939 s
   PASS  macros       19 of 19 items passed, 8010 s
   PASS  routing      5 of 5 items passed, 8141 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS hre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sign-off exit codes: hre 0, hre_eco 0

All 29 and 30 groups that apply passed, with ``frozen`` only in the ECO
revision's. With ``--release`` no item may stand open, and the ``record``
check held 28 and 29 figures to the committed ``runs/signoff.csv``, which
run 019 wrote, and found each equal to it (``5871, recorded as 5871 (within
117)`` for the workload's cycles, ``0.061832, recorded as 0.061832 (within
0.02)`` for the base revision's setup slack and ``0.05697, recorded as
0.05697 (within 0.02)`` for the ECO revision's). The project's own pending
rows hold no sign-off check open. ``make check-handoff-signoff`` then passed
for both revisions: each of the twelve hand-off SDC files held the same
1,568 commands as the constraints that sign-off read at that mode and
corner, and a copy with one budget changed was refused. ``make signoff``
ended with exit 0 at 13:02 UTC, after 3 h 12 min (11,502 s), against
3 h 41 min for the two runs one after the other in release 1.1 (run 015).
``git status`` of the clone was clean after the run.

Figures of both revisions
-------------------------

From the two ``report.json`` files of this run, each equal to run 019's.

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - ECO revision
   * - setup, func, SS
     - +61.8 ps
     - +57.0 ps
   * - hold, func, FF
     - +9.3 ps
     - +9.3 ps
   * - static IR drop, worst rail (VSS)
     - 1.794%
     - 1.798%
   * - power on the workload, TT
     - 137.9 mW
     - 138.0 mW
   * - placed cells
     - 81,732
     - 82,059 (327 added by the ECO)
   * - standard-cell area
     - 12,121 um2
     - 12,167 um2
