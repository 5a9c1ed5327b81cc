Sign-off run of commit 8ae6f5e at 1 GHz
=======================================

This is ``make signoff`` with ``--record`` of commit 8ae6f5e, in a clean
clone beside the locked limits with ``build/`` a link to an empty folder. It
started at 04:11 UTC::

    make signoff THREADS=8

The commit keeps the layout of run 017 and clips the region of channel 1 at
the range-merge fence in the final layout (run record First sign-off runs at
1 GHz). The flow rebuilt both revisions byte for byte as the working tree
did (final DEF MD5 8cb22eb3... for the base revision and f2bb9ec9... for the
ECO revision). The project's own checks, the gate-level runs and both
hand-off checks passed, and the base revision's sign-off began at 04:21.

Base revision
-------------

The base revision's sign-off ended at 06:23 UTC, after 7,285 s, with SIGNOFF
PASS:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  bench        16 of 16 items passed, 82 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 115 s
   PASS  placement    4 of 4 items passed, 252 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  crossings    3 of 3 items passed, 336 s
   PASS  rtl          6 of 6 items passed, 454 s
   PASS  mutants      2 of 2 items passed, 473 s
   PASS  gatesim      24 of 24 items passed, 494 s
   PASS  lvs          7 of 7 items passed, 588 s
   PASS  drc          3 of 3 items passed, 1721 s
   PASS  grid         7 of 7 items passed, 2888 s
   PASS  power        4 of 4 items passed, 3163 s
   PASS  electrical   13 of 13 items passed, 3502 s
   PASS  parasitics   3 of 3 items passed, 3504 s
   PASS  slack        36 of 36 items passed, 3510 s
   PASS  corners      11 of 11 items passed, 3510 s
   PASS  exceptions   3 of 3 items passed, 6552 s
   PASS  constrained  19 of 19 items passed, 6553 s
   PASS  clocks       16 of 16 items passed, 6553 s
   PASS  sdc          21 of 21 items passed, 6554 s
   PASS  ir           2 of 2 items passed, 6792 s
   PASS  macros       19 of 19 items passed, 7069 s
   PASS  routing      5 of 5 items passed, 7285 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The placement check that failed in run 017 passed. Its timing gave setup
+61.8 ps at SS and hold +9.3 ps at FF in func mode, as in run 017. The run
wrote the base revision's 28 figures to the clone's ``runs/signoff.csv``,
but that file is not committed here: the ECO revision's sign-off had only
begun when this record was written, so the record of the run is not
complete, and the committed file still holds the figures of release 1.1.

ECO revision
------------

The ECO revision's sign-off, which ``make signoff`` runs after the base
revision's, began at 06:23 and had not ended when this record was written,
so it has no verdict from this run.

Some of the ECO revision's checks were run alone on the working tree's ECO
layout, which is byte for byte the one of this run, beside the base
revision's sign-off, and stopped once they had given these groups:

.. code-block:: text

   signoff run signoff/hre_eco.toml --only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics,frozen,placement,goals -j 3
   PASS  placement    4 of 4 items passed, 150 s
   PASS  frozen       7 of 7 items passed, 268 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  electrical   13 of 13 items passed, 2146 s
   PASS  parasitics   3 of 3 items passed, 2148 s
   PASS  slack        36 of 36 items passed, 2150 s
   PASS  corners      11 of 11 items passed, 2150 s

Its timing gave the ECO revision +57.0 ps of setup at SS and +9.3 ps of hold
at FF in func mode, where the flow's own reports gave +26.4 ps and +10.2 ps.
The clocks, sdc, constrained and exceptions groups were not reached, and the
groups that need the GDS, the power and the drop were not run for the ECO
revision.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at 850 MHz (run 014)
     - release 1.2 at 1 GHz
   * - setup, func, SS (base / ECO)
     - +60.7 / +51.7 ps
     - +61.8 / +57.0 ps
   * - hold, func, FF (base / ECO)
     - +9.4 / +9.3 ps
     - +9.3 / +9.3 ps
   * - static IR drop, VDD and VSS
     - 1.629% and 1.786%
     - 1.629% and 1.794% (run 016)
   * - power on the workload, TT
     - 117.4 mW
     - 137.9 mW (run 016)
   * - SLVT share
     - 0.95%
     - 6.88%
