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
wrote the base revision's 28 figures to the clone's ``runs/signoff.csv``.

ECO revision
------------

The ECO revision's sign-off, which ``make signoff`` runs after the base
revision's, began at 06:23 and was stopped when the session that ran it
ended, with no verdict. In the same clone, with the same ``build/``, the
rest of ``make signoff``'s recipe was then run by hand from 06:35 UTC on 25
December 2026: the ECO revision's sign-off run with ``--record`` and the
hand-off constraints of both revisions against the constraints that each
sign-off run read::

    signoff run signoff/hre_eco.toml --record -j 7
    make check-handoff-signoff
    make --eval='eco-handoff-signoff: ; $(ECO_MAKE) check-handoff-signoff' eco-handoff-signoff

The flow's products were those that this run's ``make signoff`` had built,
so nothing was rebuilt. The sign-off run took 6,285 s, with nothing else
running beside it but two short sign-off runs of about a minute at its
start:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 119 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 134 s
   PASS  placement    4 of 4 items passed, 230 s
   PASS  coverage     3 of 3 items passed, 273 s
   PASS  mutants      2 of 2 items passed, 283 s
   PASS  equiv        6 of 6 items passed, 415 s
   PASS  frozen       7 of 7 items passed, 458 s
   PASS  rtl          6 of 6 items passed, 547 s
   PASS  gatesim      24 of 24 items passed, 634 s
   PASS  crossings    3 of 3 items passed, 1343 s
   PASS  grid         7 of 7 items passed, 1829 s
   PASS  lvs          7 of 7 items passed, 1940 s
   PASS  drc          3 of 3 items passed, 2719 s
   PASS  electrical   13 of 13 items passed, 2909 s
   PASS  parasitics   3 of 3 items passed, 2911 s
   PASS  slack        36 of 36 items passed, 2914 s
   PASS  corners      11 of 11 items passed, 2914 s
   PASS  power        4 of 4 items passed, 3156 s
   PASS  ir           2 of 2 items passed, 3655 s
   PASS  macros       19 of 19 items passed, 4824 s
   PASS  exceptions   3 of 3 items passed, 6014 s
   PASS  constrained  19 of 19 items passed, 6014 s
   PASS  clocks       16 of 16 items passed, 6015 s
   PASS  sdc          21 of 21 items passed, 6015 s
   PASS  routing      5 of 5 items passed, 6285 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO revision's worst setup path at SS runs from
``u_header.hdr_frag_len[2]`` into the new class flop
``u_range_merge.m1_class[0]``, with +57.0 ps, and hold at FF is +9.3 ps.
The frozen check found no change to ports, pins, pin order, outline, clock
tree or placement beyond the three new flops that the configuration lists.
Both hand-off checks against sign-off's constraints passed, and each refused
the copy with one budget changed. The clone's ``runs/signoff.csv`` then held
both revisions' figures, and the commit that adds this section copies it
unchanged into the repository as the record that the release run compares
with.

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
     - 1.629% and 1.794% (ECO revision 1.632% and 1.798%)
   * - power on the workload, TT
     - 117.4 mW
     - 137.9 mW (ECO revision 138.0 mW)
   * - SLVT share
     - 0.95%
     - 6.88%
