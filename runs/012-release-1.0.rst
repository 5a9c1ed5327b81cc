Sign-off for release 1.0
========================

This is the release run of Spicebush-HRE 1.0 and the whole sign-off of the
closure work after run 010: both revisions rebuilt from one commit in a clean
clone, the project's own checks, the sign-off of each revision with
``--record``, and then the release bars of each.

What changed since run 010
--------------------------

- The locked limits gained six goals: the die area (108,840 to 108,846 um2),
  ``bench_throughput_short_pct``, ``bench_throughput_two_reads_pct``,
  ``bench_throughput_complete_pct``, ``bench_throughput_whole_pct`` (each at
  least 100) and ``bench_verdict_latency_max`` (at most 9). The locked file
  is in ``signoff/`` unchanged (commit f044717).
- RTL after freeze, each for a test that failed: the walk queue's wrap at a
  size that is not a power of two (commit b48ffc2, a bench run at 48
  contexts); eight walk requests (commit 08c1115, design review finding R18,
  97.67 in ``+test=short`` before); a write queue of nine entries (commit
  cca65c8, R17, 96.19 before). Commit 5a45e5e added assertions in the
  buffer bank, write unit and header unit, with the same netlist.
- Testbench: the directed runs take their context numbers and limits from
  the configured count, and all twelve pass at 48 to 64 contexts (``make
  sim-contexts``); records with ``rec_tid`` out of range leave every held
  byte alone at 48; every counter's bits 14 to 31 and its wrap are judged in
  ``make counters``, which CI runs; the BUSY outcome of the release window is
  reached; names behind a full walk request queue are timed; one seed gives
  the same stimulus in both simulators (Testbench, section Stimulus in both
  simulators); gap fills 96 bytes apart and mixed, and single-beat packets
  that complete a word with a merge read, are judged against 100; 20 core
  resets in a walk.
- The ECO checks refuse a copy of the routed ECO netlist with its new class
  bit inverted, by a counterexample (``make eco-equiv-routed-broken``).
- The hand-off: views at SS, TT and FF, each written in a session of its
  own, the SDC of each mode at each corner, and ``make check-handoff``, which
  holds their arcs to the layout's timing (3 ps on the optimistic side, 8 ps
  on the pessimistic side) and to the sign-off budgets.
- ``make signoff`` runs the two sign-off runs side by side on seven cores
  each, and compares the hand-off SDC files with the constraints that they
  read.

Earlier attempts
----------------

A run of ``make signoff`` on commit ddc0573 stopped about half an hour into
its sign-off runs: the ECO revision's ``frozen`` check failed, because the
rebuilt base layout names the repair inverter that the ECO removes
``_070156_``, where ``signoff/hre_eco.toml`` still listed the names of an
earlier layout. Commit 5288595 lists the new name, and ``signoff run
signoff/hre_eco.toml --only frozen`` then passed, 7 of 7 items.

A run of ``make signoff`` on commit 5288595 in a clean clone wrote
``runs/signoff.csv`` with ``--record`` for both revisions, but the machine
stopped before its reports were read, and they were lost with the build
folder. Its record was committed as it was written (commit 10f94d8), and the
run was repeated here on the commit that holds it.

The run
-------

First attempt, commit 5e926d9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` ran in a clean clone of commit 5e926d9, beside
the locked limits, with ``build/`` a link to an empty folder. The flow built
both revisions to GDS and the hand-off views in about ten minutes, and every
own check passed (below). The two sign-off runs then started side by side,
a minute apart, on seven cores each. About eight minutes in, with both in
their first checks (DRC, LVS, mutants, gate-level runs), the machine's memory
ran out and the kernel killed the
ECO revision's run (``Out of memory: Killed process ... (python3)
total-vm:22684868kB, anon-rss:18280764kB``; ``sign-off exit codes: hre 0,
hre_eco 137``). The base revision's run went on alone:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1529 s
   PASS  routing      5 of 5 items passed, 4127 s
   PASS  ir           2 of 2 items passed, 4302 s
   PASS  sdc          21 of 21 items passed, 5084 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its record left ``runs/signoff.csv`` unchanged: the rows that the run on
commit 5288595 had written equal this layout's figures. The cause of the
kill is two whole sign-off runs at once; in run 010 the same pair had
passed with 13 to 20 GB free. Commit 274d630 makes ``make signoff`` run the
two one after the other.

Second attempt, commit 274d630
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 274d630 changes only ``make signoff``. In a new clean clone of it,
beside the locked limits and with ``build/`` a link to an empty folder,
``make signoff THREADS=8`` started at 02:15 UTC. The flow rebuilt both
layouts byte for byte as in the first attempt (final DEF MD5 3d1057cc... for
the base revision, d0c9ca16... for the ECO revision). The base revision's sign-off ran from 02:29 to 04:07
and the ECO revision's from 04:07 to 05:48, each on seven cores; a
second clone that ran the release bars beside it for the first 13 minutes
slowed the base revision's run (see Release bars below). The verdicts:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 556 s
   PASS  lvs          7 of 7 items passed, 2853 s
   PASS  drc          3 of 3 items passed, 3935 s
   PASS  sdc          21 of 21 items passed, 4849 s
   PASS  ir           2 of 2 items passed, 5423 s
   PASS  routing      5 of 5 items passed, 5874 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 117 s
   PASS  frozen       7 of 7 items passed, 465 s
   PASS  lvs          7 of 7 items passed, 1232 s
   PASS  drc          3 of 3 items passed, 1823 s
   PASS  sdc          21 of 21 items passed, 4800 s
   PASS  ir           2 of 2 items passed, 5752 s
   PASS  routing      5 of 5 items passed, 6061 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   sign-off exit codes: hre 0, hre_eco 0

Every other check of both runs passed too (28 and 29 groups).

Both records left ``runs/signoff.csv`` unchanged (``git status`` of the
clone was clean after the runs), so the committed record is this run's.
``make check-handoff-signoff`` then passed for both revisions: each of the
six hand-off SDC files held the same 1,568 commands as the constraints that
sign-off read at that mode and corner (``PASS SDC func slow: the same 1568
commands as sign-off's build/signoff/hre/timing/func/SS/effective.sdc``),
and a copy with one budget changed was refused. ``make signoff`` ended with
exit 0 after 3 h 31 min.

Figures of both revisions
~~~~~~~~~~~~~~~~~~~~~~~~~

From the two ``report.json`` files of the second attempt.

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - ECO revision
   * - setup, func, SS
     - +69.5 ps, ``sni_tready`` to ``u_sni_queue.desc_count[4]``
     - +69.3 ps, the same path
   * - hold, func, FF and SS
     - +11.1 ps at FF, ``u_walker.entry[14].stored_len[9]`` to the scan
       input of ``u_walker.entry[31].stored_len[0]``; +27.0 ps at SS
     - +11.1 ps at FF, +27.0 ps at SS
   * - setup and hold, shift
     - +4.491 ns at SS, +11.1 ps at FF
     - +4.491 ns at SS, +11.1 ps at FF
   * - clock slew at TT, port skew
     - 38.1 ps (limit 60), ``core_clk`` port skew 13.3 ps at FF (limit
       58.8)
     - 38.1 ps, ``core_clk`` port skew 13.3 ps at FF
   * - static IR drop, VDD and VSS
     - 1.637% and 1.788% (limit 2%)
     - 1.637% and 1.789%
   * - power on the workload, TT
     - 117.0 mW (macros 100.5 mW, an estimate)
     - 117.0 mW
   * - routing
     - 0 of 83,223 signal nets open, 0 shorts, 0 rule violations
     - 0 of 83,336 signal nets open, 0 shorts, 0 rule violations
   * - DRC deck
     - 258 rules on 227 of 1,131 windows, passed; 272,564 markers lie in
       15 rules that stock blocks break too, which the check does not judge
     - passed on the same windows; 272,584 such markers
   * - LVS (metal traced to pins)
     - 0 of 83,225 nets open, 0 shorts, 0 of 520 port labels missing
     - 0 of 83,338 nets open, 0 shorts, 0 of 520 port labels missing
   * - coverage, lines and branches
     - 99.43% and 99.56%
     - 99.11% and 99.34%
   * - mutants, all and control
     - 30 of 30 and 20 of 20 caught
     - 30 of 30 and 20 of 20 caught
   * - cells, buffers and ties aside; placed cells
     - 59,074; 78,257
     - 59,258; 78,370
   * - die area (goal 108,840 to 108,846 um2)
     - 108,843.3 um2
     - the same
   * - bench figures, goals at least 100 (verdict latency at most 9)
     - workload 117.48 (121.67 in the second workload run), short 166.96,
       two reads 115.94 (same path 107.62, mixed 111.37), complete 110.69,
       complete with a merge read 102.44, whole 125.00, verdict latency at
       most 7 cycles; name latency beside merge reads 46 (not judged)
     - the same
   * - ECO cells (frozen check)
     - not applicable
     - 114; frozen 7 of 7 items passed

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran them before the sign-off runs, and each refused its
broken case as it must. On the base layout:

.. code-block:: text

   PASS utilization: 52.78% at floorplan (cells 9027 um2, macros 47122 um2), target 52.0% +- 1.0
   PASS scan chains: 8 chains of 1918 to 1919 flops, 2 lockup latches, 6 synchronizer flops outside
   PASS core_clk slow: 15301 sinks (20 macros), insertion 279.8 ps (limit 350), skew 46.8 ps (limit 80)
   PASS ctl_clk slow: 70 sinks (0 macros), insertion 58.3 ps (limit 350), skew 5.2 ps (limit 80)
   PASS core_clk fast: 15301 sinks (20 macros), insertion 192.0 ps (limit 350), skew 32.5 ps (limit 80)
   PASS ctl_clk fast: 70 sinks (0 macros), insertion 37.5 ps (limit 350), skew 3.7 ps (limit 80)
   PASS SLVT share: 1.01% of 78257 cells, limit 25.0%
   check-clocks: the weak buffers were refused as they must be
   scan-flush-broken: the broken chain was refused as it must be
   reset-x-broken: the cut reset was refused as it must be
   HANDOFF CHECK PASS

The scan flush passed all eight chains and the reset run found every output
known within three core edges of the reset's release, on both layouts. The
ECO revision's clock check read 404.2 ps in its weak-buffer case and 279.8
ps of insertion on its own layout, and its SLVT share was 1.01% of 78,370
cells. The equivalence of the ECO revision's synthesized netlist with the
patched RTL took 11 s, of its routed netlist from reset 14 s, and the broken
routed copy was refused in 47 s with a difference at ``rec_tready`` in frame
18. The hand-off check gave, for both revisions, the slow, typical and fast
views in agreement with the layout's timing and with every budget, the fast
view's clock-to-output at most 63% of the slow view's, and every SDC with
the sign-off budgets on all 514 port bits.

The flow's own timing of the base layout: setup +75.18 ps at SS and hold
+10.12 ps at FF on ``core_clk``, 0 global-route overflow and 0 router
markers. The ECO stage added 114 cells and removed one repair inverter.

Release bars
~~~~~~~~~~~~

``make signoff RECORD= RELEASE=--release`` started in a second clean clone
of commit 274d630 at 02:43, after a wait. Its base revision's release run
began at 02:55 and had passed lock, size, structure, design, bench,
coverage, equiv, grid, gatesim, mutants, rtl, lvs, crossings and placement
when it was stopped by hand at 03:08, 13 minutes in. Two whole sign-off runs at once had already run out of memory in
the first attempt, and together they slowed the run of record, which had to
end within this working session. The release bars therefore have no verdict
on this commit. An earlier trial of ``signoff run signoff/hre.toml
--release`` on the layout of run 010, in a clone of commit 442e912 with the
new locked limits, ended in ``SIGNOFF PASS hre: 28 passed``; the project's
own pending rows do not hold a release open.

Not run, or estimates
~~~~~~~~~~~~~~~~~~~~~

- The release bars on this commit (above). They ran on commit 5591b3d, which
  differs only in documents, in run 013 (run record Release 1.0).
- DRC on the other 904 windows of the die; a ``--seed`` draw of other
  windows and mutants was not run.
- Paths through the memory macros, their power and the IR drop rest on
  typical-only views and are estimates; the macros' GDS is an outline, so
  the four pairs of buffer macros that the plan places back to back, which
  the router warns of (``DRT-9957``), are not checked against each other's
  real shapes.
- The routed ECO netlist is proved equal to the patched RTL only from reset.

Open items that ship
~~~~~~~~~~~~~~~~~~~~

The rows of ``signoff/pending``: ``rec_tid_out_of_range``,
``name_latency`` (design review finding R19), ``throughput_gaps_128``
(R20, 96.39 against 100 in ``make sim TEST=gaps``) and
``name_limit_control_reset``. The README lists them with their figures.
