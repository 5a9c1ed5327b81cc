Release run of commit d0367e4, stopped by a full disk
=====================================================

This is the first release run of the release 1.2 candidate, commit d0367e4,
which holds the record of run 019. In a clean clone of that commit, with
``build/`` a link to an empty folder, this command started at 08:31 UTC on
25 December 2026::

    make signoff THREADS=8 RECORD= RELEASE=--release

It gave no verdict. The machine's disk filled about 30 minutes into the
sign-off runs, and both runs stopped on errors that say so.

What ran
--------

The flow rebuilt both revisions byte for byte as in run 019 (final DEF MD5
8cb22eb3... for the base revision and f2bb9ec9... for the ECO revision), and
the project's own checks, the gate-level runs and both hand-off checks
passed. This was the first ``make signoff`` with the two sign-off runs
overlapped (commit 01d3b5a): the base revision's run started at about 08:41,
and the ECO revision's at 09:08, once the base run's DRC group had passed.
The base run had passed every group that it reached:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  bench        16 of 16 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  rtl          6 of 6 items passed, 477 s
   PASS  crossings    3 of 3 items passed, 566 s
   PASS  mutants      2 of 2 items passed, 580 s
   PASS  gatesim      24 of 24 items passed, 604 s
   PASS  lvs          7 of 7 items passed, 646 s
   PASS  placement    4 of 4 items passed, 1279 s
   PASS  grid         7 of 7 items passed, 1395 s
   PASS  drc          3 of 3 items passed, 1640 s
   ERROR parasitics   0 of 1 items passed, 1951 s
           error run: openroad exited with 1: no output; see .../signoff/hre/timing/func/TT/sta.log

Every timing group then stopped with the same error, and the run's own
error report could not be written (``OSError: [Errno 28] No space left on
device``). The ECO revision's run had passed lock, size and structure when
its equivalence check could not make a folder, for the same reason.

Cause
-----

The disk held the build folders of earlier runs and experiments beside this
run's clone, about 130 GB in all, which is what the disk gives. They lie
outside the repository and were removed, which left 83 GB free. Memory was
not the limit: the machine used at most 23.5 GB of its 48 GB, at the start
of the ECO revision's run beside the base revision's timing.

The release run was made again on the same commit in run 021.
