Release 1.0
===========

This is the release run of Spicebush-HRE 1.0: both revisions, the base
revision and the functional ECO revision, rebuilt from commit 5591b3d in a
clean clone and signed off in one ``make signoff`` with the release bars
(``signoff run --release``) for each. Release 1.0 is named by its commit,
5591b3d, since the repository holds no tags (a tag ``v1.0`` set in the
working clone of this run did not reach it).

The release commit
------------------

Commit 5591b3d is the last commit of the closure work. It differs from commit
274d630, whose ``make signoff`` is run 012, only in documents (the README,
the integration notes, the design review, the testbench document and run
record 012), so the RTL, constraints, flow and sign-off configuration are the
ones that run 012 signed off.

The run
-------

In a clean clone of commit 5591b3d beside the locked limits, with ``build/``
a link to an empty folder, this command started at 06:08 UTC::

    make signoff THREADS=8 RECORD= RELEASE=--release

It is ``make signoff`` with ``--release`` in place of ``--record`` for both
sign-off runs, so each run applies the release bars and compares its
figures with the committed ``runs/signoff.csv`` instead of writing it. The
flow rebuilt both revisions to GDS and hand-off views by 06:18, byte for byte
as in run 012 (final DEF MD5 3d1057cc... for the base revision and
d0c9ca16... for the ECO revision), and the project's own checks passed with
the same lines as in run 012. The base revision's sign-off ran from 06:18 to
07:53 and the ECO revision's from 07:53 to 09:17, each on seven cores.
Beside them ran only lighter work on two cores at a time: the second mutant
draws below and one CI run. The verdicts:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 91 s
   PASS  mutants      2 of 2 items passed, 489 s
   PASS  lvs          7 of 7 items passed, 2968 s
   PASS  drc          3 of 3 items passed, 3583 s
   PASS  sdc          21 of 21 items passed, 4975 s
   PASS  ir           2 of 2 items passed, 5236 s
   PASS  routing      5 of 5 items passed, 5665 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 117 s
   PASS  mutants      2 of 2 items passed, 249 s
   PASS  frozen       7 of 7 items passed, 339 s
   PASS  lvs          7 of 7 items passed, 1105 s
   PASS  drc          3 of 3 items passed, 1886 s
   PASS  ir           2 of 2 items passed, 3737 s
   PASS  sdc          21 of 21 items passed, 4666 s
   PASS  routing      5 of 5 items passed, 5057 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS hre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sign-off exit codes: hre 0, hre_eco 0

Every other check of both runs passed too (29 and 30 groups, with ``frozen``
only in the ECO revision's). With ``--release`` no item may stand open, and
the ``record`` check held 26 and 27 figures to the committed
``runs/signoff.csv``, which run 012 wrote, and found each within its
tolerance (``5871, recorded as 5871 (within 117)`` for the workload's
cycles). The project's own pending rows hold no sign-off check open. ``make
check-handoff-signoff`` then passed for both revisions: each of the six
hand-off SDC files held the same 1,568 commands as the constraints that
sign-off read at that mode and corner (``PASS SDC func fast: the same 1568
commands as sign-off's build/signoff/hre_eco/timing/func/FF/effective.sdc``),
and a copy with one budget changed was refused. ``make signoff`` ended with
exit 0 after 3 h 10 min (11,414 s). ``git status`` of
the clone was clean after the run.

Figures of both revisions
-------------------------

From the two ``report.json`` files of this run. Every figure equals that of
run 012 but the bench's simulation time. ``make picture route-picture`` in
the same clone after the run drew the three pictures of the README byte for
byte as committed.

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - ECO revision
   * - setup, func, SS
     - +69.5 ps, ``sni_tready`` to ``u_sni_queue.desc_count[4]``
     - +69.3 ps, the same path
   * - hold, func, FF and SS
     - +11.1 ps at FF, +27.0 ps at SS
     - +11.1 ps at FF, +27.0 ps at SS
   * - setup and hold, shift
     - +4.491 ns at SS, +11.1 ps at FF
     - the same
   * - clock slew at TT, ``core_clk`` port skew at FF
     - 38.1 ps (limit 60), 13.3 ps (limit 58.8)
     - the same
   * - static IR drop, VDD and VSS
     - 1.637% and 1.788% (limit 2%)
     - 1.637% and 1.789%
   * - power on the workload, TT
     - 117.0 mW, of which the macros take 100.5 mW (estimate)
     - 117.0 mW
   * - routing
     - 0 of 83,223 signal nets open, 0 shorts, 0 rule violations
     - 0 of 83,336 signal nets open, 0 shorts, 0 rule violations
   * - DRC deck
     - passed on 227 of 1,131 windows; 272,564 markers in 15 rules that
       stock blocks break too, not judged
     - passed on the same windows; 272,584 such markers
   * - LVS (metal traced to pins)
     - 0 of 83,225 nets open, 0 shorts, 0 of 520 port labels missing
     - 0 of 83,338 nets open, 0 shorts, 0 of 520 port labels missing
   * - coverage, lines and branches
     - 99.43% and 99.56%
     - 99.11% and 99.34%
   * - mutants, all and control (default draw)
     - 30 of 30 and 20 of 20 caught
     - 30 of 30 and 20 of 20 caught
   * - cells without buffers and ties; placed cells
     - 59,074; 78,257
     - 59,258; 78,370
   * - die area (goal 108,840 to 108,846 um2)
     - 108,843.3 um2
     - the same
   * - bench figures (goals at least 100, verdict latency at most 9)
     - workload 117.48 (121.67 in the second workload run), short 166.96,
       two reads 115.94 (same path 107.62, mixed 111.37), complete 110.69,
       complete with a merge read 102.44, whole 125.00, verdict latency at
       most 7 cycles; name latency beside merge reads 46 (not judged)
     - the same
   * - ECO cells
     - not applicable
     - 114 added, 1 removed; frozen check 7 of 7 items passed

The project's own checks
------------------------

``make signoff`` ran them before the sign-off runs, and each refused its
broken case. The lines equal those of run 012 but for paths and times:

.. code-block:: text

   PASS utilization: 52.78% at floorplan (cells 9027 um2, macros 47122 um2), target 52.0% +- 1.0
   PASS scan chains: 8 chains of 1918 to 1919 flops, 2 lockup latches, 6 synchronizer flops outside
   PASS core_clk slow: 15301 sinks (20 macros), insertion 279.8 ps (limit 350), skew 46.8 ps (limit 80)
   PASS core_clk fast: 15301 sinks (20 macros), insertion 192.0 ps (limit 350), skew 32.5 ps (limit 80)
   PASS SLVT share: 1.01% of 78257 cells, limit 25.0%
   PASS rec_tready: known from core edge 2 on (reset released after edge 8), never unknown in 256 cycles after it
   HANDOFF CHECK PASS
   equiv: PASS, the checker refused the netlist with a difference in 63 s: the designs differ at rec_tready in frame 18

On the base layout the floorplan and scan check (the ECO keeps the
floorplan, macros, pins and chains). In both revisions the clock check at SS
and FF, the SLVT share, the scan flush through all eight chains, the reset
run (every control output known within three core edges of the reset's
release), and the hand-off views against the layout and the sign-off
budgets. For the ECO revision also the equivalence of its synthesized netlist with the patched
RTL (15 s), of its routed netlist from reset (21 s), and the refusal of the
routed copy with the ECO's class bit inverted (the last line above).

A second mutant draw
--------------------

Beside this run, ``signoff run --only mutants --seed 2`` drew other mutants
of the release commit, for both revisions. It passed its bars, 26 of 30
mutants and 19 of 20 in control logic caught in each revision, and five
survived. Two of them were real gaps in the bench: a context's phase release
stuck on the context of the last name beat, which a record sent while that
context's name waits at ``sni_`` shows, and a write enable stuck at 1 on one
buffer macro, which only a word read twice before its write shows. Commits
72a792a and 14eda81, after the release commit, add those two cases to the
limits and short runs, and the draw then caught 28 of 30 and 19 of 20 in
each revision, with the bench's figures unchanged. The other three change
no output (Testbench, section Known survivors). Release 1.0 ships the bench
of the release commit, without those two cases.

Not run, or estimates
---------------------

- DRC on the other 904 windows of the die; the sign-off DRC with ``--seed 2``
  was not run.
- Paths through the memory macros, their power and the IR drop rest on
  typical-only views and are estimates. The macros' GDS is an outline, so
  the four pairs of buffer macros that the plan places back to back, which
  the router warns of (``DRT-9957``), are not checked against each other's
  real shapes.
- The routed ECO netlist is proved equal to the patched RTL only from reset.
- The two bench cases that commits 72a792a and 14eda81 add after the release
  were run in sign-off's bench and mutant checks (``--only``) and in CI, not
  in a whole sign-off run.

Open items that ship
--------------------

The rows of ``signoff/pending``, which are the project's own and hold no
sign-off check open: ``rec_tid_out_of_range``, ``name_latency`` (design
review finding R19), ``throughput_gaps_128`` (R20, 96.39 against 100 in
``make sim TEST=gaps``) and ``name_limit_control_reset``. The README lists
them with their figures.
