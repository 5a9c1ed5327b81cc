Release run of release 1.1
==========================

This is the release run of Spicebush-HRE 1.1: both revisions, the base
revision and the functional ECO revision, rebuilt from commit 57cf38e in a
clean clone and signed off in one ``make signoff`` with the release bars
(``signoff run --release``) for each. Release 1.1 is named by its commit,
57cf38e, since the repository holds no tags.

The release commit
------------------

Commit 57cf38e holds the record that run 014 wrote (``runs/signoff.csv``)
with run record 014. It differs from commit 02e3704, whose ``make signoff``
with ``--record`` is run 014, only in documents, the pictures and that
record (commit 170761f changed a Makefile comment and the testbench
document, commit 57cf38e the README, the integration notes, the design
review, the runs table and the pictures), so the RTL, bench, constraints,
flow and sign-off configuration are the ones that run 014 signed off.

The run
-------

In a clean clone of commit 57cf38e beside the locked limits, with ``build/``
a link to an empty folder, this command started at 20:23 UTC on 24 December 2026::

    make signoff THREADS=8 RECORD= RELEASE=--release

It is ``make signoff`` with ``--release`` in place of ``--record`` for both
sign-off runs, so each run applies the release bars and compares its figures
with the committed ``runs/signoff.csv`` instead of writing it. The flow
rebuilt both revisions to GDS and hand-off views byte for byte as in run 014
(final DEF MD5 b3287c32... for the base revision and 257a6ad0... for the ECO
revision), and the project's own checks passed with the same lines as in run
014. The base revision's sign-off ran from 20:34 to 22:23 (6,505 s) and the
ECO revision's from 22:23 to 00:03 the next day (5,992 s), each on seven cores, one after
the other, with nothing else running beside them. The verdicts:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  bench        16 of 16 items passed, 88 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  placement    4 of 4 items passed, 428 s
   PASS  rtl          6 of 6 items passed, 504 s
   PASS  mutants      2 of 2 items passed, 572 s
   PASS  gatesim      24 of 24 items passed, 593 s
   PASS  lvs          7 of 7 items passed, 628 s
   PASS  crossings    3 of 3 items passed, 852 s
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  electrical   13 of 13 items passed, 2773 s
   PASS  parasitics   3 of 3 items passed, 2776 s
   PASS  slack        36 of 36 items passed, 2779 s
   PASS  corners      11 of 11 items passed, 2779 s
   PASS  grid         7 of 7 items passed, 2950 s
   PASS  power        4 of 4 items passed, 4454 s
   PASS  exceptions   3 of 3 items passed, 5526 s
   PASS  clocks       16 of 16 items passed, 5527 s
   PASS  constrained  19 of 19 items passed, 5527 s
   PASS  sdc          21 of 21 items passed, 5528 s
   PASS  ir           2 of 2 items passed, 6128 s
   PASS  macros       19 of 19 items passed, 6204 s
   PASS  routing      5 of 5 items passed, 6505 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS hre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  bench        16 of 16 items passed, 118 s
   PASS  design       14 of 14 items passed, 121 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 217 s
   PASS  mutants      2 of 2 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  crossings    3 of 3 items passed, 376 s
   PASS  frozen       6 of 6 items passed, 422 s
   PASS  placement    4 of 4 items passed, 438 s
   PASS  grid         7 of 7 items passed, 608 s
   PASS  rtl          6 of 6 items passed, 658 s
   PASS  gatesim      24 of 24 items passed, 1190 s
   PASS  drc          3 of 3 items passed, 2216 s
   PASS  lvs          7 of 7 items passed, 2250 s
   PASS  power        4 of 4 items passed, 2907 s
   PASS  macros       19 of 19 items passed, 2972 s
   PASS  electrical   13 of 13 items passed, 3336 s
   PASS  parasitics   3 of 3 items passed, 3339 s
   PASS  slack        36 of 36 items passed, 3341 s
   PASS  corners      11 of 11 items passed, 3341 s
   PASS  exceptions   3 of 3 items passed, 5431 s
   PASS  clocks       16 of 16 items passed, 5431 s
   PASS  constrained  19 of 19 items passed, 5431 s
   PASS  sdc          21 of 21 items passed, 5432 s
   PASS  ir           2 of 2 items passed, 5705 s
   PASS  routing      5 of 5 items passed, 5992 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS hre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sign-off exit codes: hre 0, hre_eco 0

All 29 and 30 groups that apply passed, with ``frozen`` only in the ECO
revision's. With ``--release`` no item may stand open, and the ``record``
check held 28 and 29 figures to the committed ``runs/signoff.csv``, which
run 014 wrote, and found each within its tolerance and equal to it (``5871,
recorded as 5871 (within 117)`` for the workload's cycles, ``0.060712,
recorded as 0.060712 (within 0.0235)`` for the base revision's setup slack).
The project's own pending rows hold no sign-off check open. ``make
check-handoff-signoff`` then passed for both revisions: each of the twelve
hand-off SDC files held the same 1,568 commands as the constraints that
sign-off read at that mode and corner, and a copy with one budget changed
was refused. ``make signoff`` ended with exit 0 at 00:03 UTC, after 3 h 41
min (13,243 s). ``git status`` of the clone was clean after the run.

Figures of both revisions
-------------------------

From the two ``report.json`` files of this run. Every figure equals that of
run 014. ``make picture route-picture`` in the same clone after the run
drew the three pictures of the README byte for byte as committed.

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - ECO revision
   * - setup, func, SS
     - +60.7 ps, ``u_counters.counter[8].count[0]`` to ``count[31]``
     - +51.7 ps, ``u_range_merge.m1_key[31]`` to ``source_stop[10]``
   * - hold, func, FF and SS
     - +9.4 ps at FF, +33.2 ps at SS
     - +9.3 ps at FF, +36.8 ps at SS
   * - setup, shift, SS
     - +4.419 ns
     - +4.419 ns
   * - clock slew at TT, ``core_clk`` port skew at FF
     - 49.4 ps (limit 60), 13.1 ps (limit 58.8)
     - 50.0 ps, 13.1 ps
   * - static IR drop, VDD and VSS
     - 1.629% and 1.786% (limit 2%)
     - 1.630% and 1.787%
   * - power on the workload, TT
     - 117.4 mW, of which the macros take 100.5 mW (estimate)
     - 117.4 mW
   * - routing
     - 0 of 85,175 signal nets open, 0 shorts, 0 rule violations
     - 0 of 85,296 signal nets open, 0 shorts, 0 rule violations
   * - DRC deck
     - passed on 227 of 1,131 windows; 274,109 markers in 14 rules that
       stock blocks break too, not judged
     - passed on the same windows; 274,132 such markers
   * - LVS (metal traced to pins)
     - 0 of 85,177 nets open, 0 shorts, 0 of 520 port labels missing
     - 0 of 85,298 nets open, 0 shorts, 0 of 520 port labels missing
   * - coverage, lines and branches
     - 99.43% and 99.56%
     - 99.11% and 99.34%
   * - mutants, all and control (default draw)
     - 30 of 30 and 20 of 20 caught
     - 30 of 30 and 20 of 20 caught
   * - cells without buffers and ties; placed cells
     - 58,801; 80,222
     - 59,414; 80,343
   * - die area (goal 108,840 to 108,846 um2)
     - 108,843.3 um2
     - the same
   * - bench goals
     - workload 117.48, short 166.96, two reads 122.45, complete 110.69,
       whole 125.00, merge-completing 102.44, gaps 113.74, aligned 100.00,
       verdict latency at most 7 cycles
     - the same
   * - ECO cells (limit 400)
     - not applicable
     - 121 added, none removed, resized or moved; frozen check 6 of 6
       items, no change to ports, pins, pin order, outline, clock tree or
       placed cells

The project's own checks
------------------------

``make signoff`` ran them before the sign-off runs, and each refused its
broken case. The lines equal those of run 014 but for paths and times:

.. code-block:: text

   PASS macro gaps: back-to-back 0.144 to 0.144 um (0.072 to 4.000 allowed) with no row; middle north 175.304 to 205.720 (30.416 um), south 175.304 to 205.720 (30.416 um), at least 18.000
   PASS pins: east 83, north 120, west 315, at the pin table's places, north within 175.304 to 205.720, clocks within 188.512 to 192.512, layers M1 to M7
   PASS low-density region: density 13.3% (limit 40%), 1099 of 1155 range-merge cells inside
   PASS core_clk slow: 15301 sinks (20 macros), insertion 296.2 ps (limit 350), skew 37.1 ps (limit 80)
   PASS core_clk fast: 15301 sinks (20 macros), insertion 204.5 ps (limit 350), skew 35.2 ps (limit 80)
   PASS SLVT share: 0.95% of 80222 cells, limit 25.0%
   HANDOFF CHECK PASS
   equiv: PASS, the checker refused the netlist with a difference in 67 s: the designs differ at rec_tready in frame 18; suspect cell u_csr.read_ready$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R)

Not run, or estimates
---------------------

- DRC on the 904 windows of the die that the sign-off sample leaves out.
- Paths through the memory macros, their power and the IR drop rest on
  typical-only views and are estimates. The macros' GDS is an outline, so
  the gaps between back-to-back macros are checked only against their
  obstructions.
- The routed ECO netlist is proved equal to the patched RTL only from reset.
- No second mutant draw was made in this run; the draws with ``--seed 2`` on
  the RTL of release 1.1 are in the testbench document (section Known
  survivors).

Open items that ship
--------------------

The rows of ``signoff/pending``, which are the project's own and hold no
sign-off check open: ``rec_tid_out_of_range``, ``name_latency`` (design
review finding R19) and ``throughput_aligned_48`` (93.62 against 100 for the
aligned 26-byte window at 48 contexts, a limit of that setting, finding
Q1). The aligned windows at 64 contexts run at exactly 100.00, with no
margin. The README lists them with their figures.
