Release 1.1
===========

Release 1.0 missed the throughput requirement for one pattern: 27-byte
records that fill 2-byte gaps 128 bytes apart gave 96.39 in ``make sim
TEST=gaps`` (design review finding R20), because the buffer address map kept
a context in four macros. Release 1.1 maps word w of context c to buffer
macro (c / 4 + w) mod M at address {c mod 4, w}, spaces the four pairs of
buffer macros that stood back to back, keeps every pin of release 1.0, and
rebuilds both revisions in the frozen outline. This run is ``make signoff``
with ``--record`` of commit 02e3704 in a clean clone, which wrote the record
that the release bars are held to.

What changed
------------

- RTL (commit 59970fd): the map above, in ``hre_pkg``. ``make sim
  TEST=gaps`` went from 96.39 to 113.74, and the twelve bench runs passed
  unchanged.
- Bench: the 128-byte gap fills and two aligned windows (26- and 27-byte
  records whose fills lie in one macro, over the 16 contexts with the most
  words there) run in ``+test=short`` and print ``throughput_gaps_pct``
  113.74 and ``throughput_aligned_pct`` 100.00, locked as goals. A control
  reset and a NAME_LIMIT write at every cycle around a walk are checked in
  ``+test=resets``.
- Floorplan: macros 2 and 1, 6 and 5, 10 and 9, 14 and 13 stand 0.144 um
  apart, the middle gap (30.416 um) is measured on the placed macros, and
  the pins are placed from release 1.0's pin order (``flow/pins.csv``).
- Placement: the range-merge unit is fenced in the top 53.2 um of its
  low-density region.
- ECO: rebased on the new base layout (below).

Base layout
-----------

The first layout of the new RTL, with the old floorplan code, placed its
pins afresh (517 of 518 moved), put the walker south of the write unit and
left only 291 of the 1,155 range-merge cells in their low-density region, so
``make check-floorplan`` failed on band order and on that region. The pins
now come from the table of release 1.0. The plan's order of the units is
held west to east, write unit, read registers and walker, as the placer now
puts them. The range-merge unit is fenced. Fenced over the whole region
(68.4 um), the cells that the fence kept out crowded the band's north edge
and global routing overflowed by one track at (145.4, 188.7) um. Fenced over
a 38 um band around the context-state macros, the base routed, but the
ECO's cells beside the unit's registers, which gather north of those
macros, overflowed global routing by four tracks at the fence's top edge.
From the region's top down 53.2 um both route with no overflow.

Timing of the base revision at SS, from the flow's reports (extracted
parasitics after routing):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0 (run 013's layout)
     - release 1.1
   * - placement, before repair, ideal clocks
     - -130.3 ps
     - -114.5 ps
   * - clock tree
     - +32.1 ps
     - +33.9 ps
   * - global route
     - +59.3 ps, 0 overflow
     - +41.1 ps, 0 overflow
   * - after routing, setup SS / hold FF
     - +75.2 ps / +10.1 ps
     - +52.5 ps / +10.6 ps
   * - synthesized cells
     - 59,257
     - 58,911

Worst setup paths at global route and after routing:

.. code-block:: text

   release 1.0, global route  +59.33  u_payload_delay.start_head[6] -> u_payload_delay.seg_low_mask[21]
   release 1.0, routed        +75.18  sni_tready (input port) -> u_sni_queue.desc_count[4]
   release 1.1, global route  +41.08  u_payload_delay.start_head[5] -> u_payload_delay.seg_low_mask[6]
   release 1.1, routed        +52.52  u_counters.counter[8].count[0] -> u_counters.counter[8].count[31]

The paths are the same kinds as before. The payload delay's segment masks
are the worst at global route in both, and the routed slack is 22.7 ps lower,
with the header unit further from the range-merge unit than in release 1.0
(mean x 29 um against 43 um). The router's ``DRT-9957`` warning of abutting
macros is gone, detailed routing ended with 0 violations and the antenna
check with none.

``doc/pictures/layout.png`` is the placed layout and
``doc/pictures/placement_congestion.png`` and
``doc/pictures/route_congestion.png`` its congestion estimate and global
route map, drawn from this layout. The global route is busiest in the west
half of the band, over the range-merge fence and between the range-list and
context-state macros, and in the band's middle, where the write lanes and
the channel outputs meet. No gcell edge is over capacity, and the channels
between facing macros stay below the band's usage.

ECO revision
------------

``flow/eco.tcl`` finds the range-merge registers by their RTL names, so the
patch itself applied unchanged. Three things had to change on the new base:

- The class register's output reaches the verdict logic through an inverter
  that the register's own next state also uses, and through a hold buffer
  that also feeds the next flop's scan input. Such a cell is now kept and
  only its other loads move to the new class bit. Removing the hold buffer
  left a scan input undriven, which the routed netlist's proof stopped on.
  No cell is removed, so the frozen check needs no exception.
- The added cells join the range-merge fence, or the legalizer would keep
  them out of the room left for them.
- The new class bit arrived too late through three OR4 stages (-18.2 ps
  after routing on the first new base, -32.8 ps on the final one). The key
  compare and the phase term are now reduced in NOR and NAND stages of two
  or three inputs, double strength after the first, with the late phase
  term in the last two stages: +31.0 ps.

The ECO adds 121 cells, against a limit of 400 cells, and reconnects two
cell inputs of the verdict logic to the new class bit. These are inputs of
placed cells, not ports or block pins.
Setup after routing is +31.0 ps and hold +10.6 ps at FF, on the path from
``u_range_merge.m1_key[31]`` through the new class bit to
``u_range_merge.source_stop[1]``. In this run the routed netlist was proved
equal to the patched RTL from reset in 22 s, and the copy with the class bit
inverted was refused in 69 s, with a difference at ``rec_tready`` in frame
18.

Sign-off run
------------

In a clean clone of commit 02e3704 beside the locked limits, with ``build/``
a link to an empty folder, this command started at 16:16 UTC::

    make signoff THREADS=8

The flow built both revisions to GDS and hand-off views, with the final
DEFs byte for byte those of the working tree's build (MD5 b3287c32... for
the base revision and 257a6ad0... for the ECO revision), and the project's
own checks passed. The base revision's sign-off then ran for 6,293 s and the
ECO revision's for 5,979 s, on seven cores each, one after the other. Each
wrote its figures to ``runs/signoff.csv`` (28 and 29 figures), which this
record commits.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 85 s
   PASS  mutants      2 of 2 items passed, 495 s
   PASS  lvs          7 of 7 items passed, 589 s
   PASS  drc          3 of 3 items passed, 1823 s
   PASS  slack        36 of 36 items passed, 3272 s
   PASS  ir           2 of 2 items passed, 4693 s
   PASS  sdc          21 of 21 items passed, 5820 s
   PASS  routing      5 of 5 items passed, 6293 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 411 s
   PASS  lvs          7 of 7 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 2004 s
   PASS  slack        36 of 36 items passed, 2971 s
   PASS  ir           2 of 2 items passed, 4455 s
   PASS  routing      5 of 5 items passed, 5979 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check passed with the three goals that release 1.1 locks. Every
other group of both runs passed too. The ``record`` check is not applicable
in a run that writes the record.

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
   * - coverage, lines and branches
     - 99.43% and 99.56%
     - 99.11% and 99.34%
   * - mutants, all and control (default draw)
     - 30 of 30 and 20 of 20 caught
     - 30 of 30 and 20 of 20 caught
   * - cells without buffers and ties; placed cells
     - 58,801; 80,222
     - 59,414; 80,343
   * - bench goals
     - workload 117.48, short 166.96, two reads 122.45, complete 110.69,
       whole 125.00, merge-completing 102.44, gaps 113.74, aligned 100.00,
       verdict latency at most 7 cycles
     - the same
   * - ECO cells (limit 400)
     - not applicable
     - 121; frozen check 6 of 6 items, no change to ports, pins, pin order,
       outline, clock tree or placed cells

The project's own checks, run by ``make signoff`` before the sign-off runs,
passed, and each refused its broken case:

.. code-block:: text

   PASS macro gaps: back-to-back 0.144 to 0.144 um (0.072 to 4.000 allowed) with no row; middle north 175.304 to 205.720 (30.416 um), south 175.304 to 205.720 (30.416 um), at least 18.000
   PASS pins: east 83, north 120, west 315, at the pin table's places, north within 175.304 to 205.720, clocks within 188.512 to 192.512, layers M1 to M7
   PASS low-density region: density 13.3% (limit 40%), 1099 of 1155 range-merge cells inside
   PASS core_clk slow: 15301 sinks (20 macros), insertion 296.2 ps (limit 350), skew 37.1 ps (limit 80)
   PASS core_clk fast: 15301 sinks (20 macros), insertion 204.5 ps (limit 350), skew 35.2 ps (limit 80)
   PASS SLVT share: 0.95% of 80222 cells, limit 25.0%
   HANDOFF CHECK PASS
   equiv: PASS, the checker refused the netlist with a difference in 69 s: the designs differ at rec_tready in frame 18

The hand-off pin order of both revisions equals release 1.0's, line for
line. After the two sign-off runs, ``make check-handoff-signoff`` found each
of the twelve hand-off SDC files the same as the constraints that sign-off
read at that mode and corner (1,568 commands each), and refused a copy with
one budget changed. ``make signoff`` ended with exit 0 at 19:55 UTC, after
3 h 39 min.

Not run, or estimates
---------------------

- The release bars (``make signoff RECORD= RELEASE=--release``) on the
  commit that holds this record were not run in the same session, because
  a whole ``make signoff`` takes over three hours and two at once run out of
  memory. That run is run 015 (run record Release run of release 1.1),
  on commit 57cf38e, which holds this record.
- DRC on the windows that the sign-off sample leaves out.
- Paths through the memory macros, their power and the IR drop rest on
  typical-only views and are estimates. The macros' GDS is an outline, so
  the gaps between back-to-back macros are checked only against their
  obstructions.
- The routed ECO netlist is proved equal to the patched RTL only from reset.
- At 48 contexts the aligned 26-byte window gives 93.62, a known limit of
  that setting (design review finding Q1), listed as ``throughput_aligned_48``.
