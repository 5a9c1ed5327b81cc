First sign-off runs at 1 GHz
============================

These are the first ``make signoff`` runs of release 1.2, each in a clean
clone beside the locked limits with ``build/`` a link to an empty folder,
with ``THREADS=8``. Neither reached a verdict for both revisions, and each
led to a change of the flow.

Run 017, commit e51297f
-----------------------

The command started at 02:27 UTC::

    make signoff THREADS=8

A first start at 02:03 on commit 0a55f30 stopped in ``make check-handoff``,
on two counts that commit e51297f then mended: the constraints gave the scan
ports 40% of the core period (400 ps) and the sign-off configuration still
470 ps, and the slow timing view gave 46 of the ``sni_tdata`` outputs 3.0 to
4.5 ps less clock-to-output than the layout, over the check's 3 ps bound.

On commit e51297f the flow rebuilt both revisions byte for byte as in the
working tree (final DEF MD5 9f23d492... for the base revision and
97f4deba... for the ECO revision), and the project's own checks, the
gate-level runs and both hand-off checks passed. The base revision's
sign-off began at 02:43. Its groups, as far as the run went:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  rtl          6 of 6 items passed, 651 s
   PASS  mutants      2 of 2 items passed, 688 s
   PASS  gatesim      24 of 24 items passed, 696 s
   PASS  lvs          7 of 7 items passed, 1067 s
   PASS  grid         7 of 7 items passed, 1588 s
   PASS  drc          3 of 3 items passed, 1961 s
   PASS  crossings    3 of 3 items passed, 2006 s
   FAIL  placement    3 of 4 items passed, 2916 s
           fail legal: check_placement: region placement (18): hold32088, hold32089 and 16 more
   PASS  power        4 of 4 items passed, 3183 s
   PASS  electrical   13 of 13 items passed, 3527 s
   PASS  parasitics   3 of 3 items passed, 3529 s
   PASS  slack        36 of 36 items passed, 3532 s
   PASS  corners      11 of 11 items passed, 3532 s
   PASS  macros       19 of 19 items passed, 5331 s

Sign-off's timing gave setup +61.8 ps at SS and hold +9.3 ps at FF in func
mode (``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``), against
+41.5 ps and +10.2 ps in the flow's own reports of the same layout.

The 18 cells are all members of the range-merge fence's group, and all stand
between y = 175.992 and 177.036 um, where the region of channel 1, which
reaches 24 um into the band since commit ee45d1f, overlaps the fence. Read
from the DEF, a region holds only its own group's cells, so these cells stood
in a region that was not theirs. The flow's own ``check_placement`` on the
database had passed them.

Run 018, commit 9dc38d8
-----------------------

The first fix stopped channel 1's region at the fence's top edge before
placement. The layout then moved: global routing left one gcell edge a track
over in the east of the band (307.2, 169.3 um), and routing again with 300
rounds left two. With every layer keeping 5% less in reserve it routed with
no overflow, but with setup +24.4 ps and hold +3.3 ps at FF in the flow (ECO
revision +8.9 ps and +3.3 ps), and ``make signoff``, started at 03:58, stopped
in the ECO revision's hand-off check: ``rec_tkeep[31]`` and ``rec_tlast``
missed hold at FF by 2.0 ps and 0.3 ps in the layout's own timing of the
ports, and the slow view gave ``rec_tready`` 5 to 12 ps less than the
layout. That commit was reverted (commit 5afe395).

The fix kept
------------

The layout of commit e51297f is kept, and the finish stage clips channel 1's
region at the fence's edge after routing (commit 8ae6f5e). No cell moves:
the final DEF differs from run 017's only in that region's box and the order
of the groups. OpenROAD's ``check_placement`` on run 017's final DEF, read as
sign-off reads it, gave::

   [WARNING DPL-0008] Region placement check failed (18).

and passed on the same DEF with the region clipped. Run 017 was stopped after
its base revision's sign-off reached the groups above, and before the ECO
revision's began. The sign-off run of commit 8ae6f5e is run 019.
