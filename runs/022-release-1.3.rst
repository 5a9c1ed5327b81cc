Sign-off of release 1.3
=======================

This is the sign-off of Spicebush-HRE 1.3: both revisions rebuilt from
commit 4cc98c7 in a clean clone and signed off at 1 GHz by the sign-off runs
of ``make signoff``, with ``--record``. Release 1.3 mends a record that got
COMPLETE and was then cut short by a last beat without bytes (``rec_tkeep``
= 0), which never got its ``sni_`` packet or its release. The RTL change
needs a new layout of the base revision, and the functional ECO was rebased
onto it and run again. No run with the release bars was made of it.

The change
----------

The payload delay walked a beat's tail slot only when the beat held bytes of
the ongoing record (``at_tail`` in ``rtl/hre_payload_delay.sv``). On a last
beat with no lanes the header unit marked the cut, but the slot was skipped,
so the cut never reached the write unit, which then never pushed the walk
request with its cut flag. The tail slot is now taken also when its cut flag
is set (commit 8254e1c). The cut run of the testbench gained two cases at its
end: a COMPLETE of context 3 cut by a beat without bytes after three full
beats (the header and 71 fragment bytes), followed by a COMPLETE of context
29, and a COMPLETE of context 30 whose two full beats hold a 39-byte plain
record and only the 25 header bytes of the completing record. Each is
followed by the context's reuse. On the RTL before the change
(``make sim TEST=cut RTL_COPY=...`` with a copy of commit 206aeef's RTL) the
run failed::

   ERROR [cycle 840] sni_ beat 0 of tid 3 status 2 name "" (0 bytes): expected data 0000000000000000 keep 00 last 1 tid 3 user 2, seen data 6e6878676e6f3670 keep ff last 0 tid 29 user 0
   ERROR [cycle 843] release: expected context 3, seen 29
   ERROR [cycle 20804] settle: still busy after 20000 cycles (source 0 beats, verdicts 0, names 1, releases 0)
   BENCH FAIL: 3 errors in test cut

and with the change it passes in 1,065 cycles. ``make ci`` on commit 8254e1c
(the RTL and bench of this release) passed: design, bench (16 of 16),
coverage and mutants in both revisions, the default draw catching 30 of 30
and 20 of 20 mutants in each.

Layout of the new netlist
-------------------------

Each step below but the last was judged in the working tree, ``make gds
eco`` with eight threads, before the clean clone was started; the last came
from the clean clone's run.

.. list-table::
   :header-rows: 1

   * - step
     - what it showed
     - what changed
   * - global route of the new placement (commit 8254e1c, channel regions
       reaching 24 um)
     - one gcell edge one track over its adjusted capacity at (51.9, 107.7),
       on the band edge of channel 4's region, among the channel's data
       registers, their repair buffers and the payload delay's entry
       registers beside the region; the routing stage stops on it
     - the channel regions reach 28 um into the band (commit 7b8078c), as
       they went from 16 to 24 um for the same overflow at 1 GHz
   * - global route with 28 um
     - no overflow; the flow's timing at global route +9.7 ps setup at SS
       and +7.4 ps hold at FF
     -
   * - the ECO on the routed base
     - the incremental global route left two gcell edges two tracks over,
       and routing all nets again one edge one track over, at (99.75,
       133.38), the column that straddles the range-list macro's east
       edge, with capacity 3 and a usage of 4, and the router reported free
       tracks on it; taking up the wires of the nets that may cross such an
       edge, for three rounds, did not converge (2, 2, 1 and 2 tracks over),
       and the header's key fields reach the range-merge fence through no
       buffer or inverter that a buffer could tap. A scratch run that went
       on to the detailed route ended with 0 violations and 0 antenna faults
     - an overflow within the free tracks is left to the detailed router,
       whose markers now stop the stage (commit 3edea7c); the base routing
       stage keeps its rule of no overflow
   * - sign-off's timing of the routed base (``signoff run
       signoff/hre.toml --only timing`` on the working tree's layout,
       stopped once the func corners had ended)
     - setup +14.9 ps at SS (``rec_tkeep[1]`` into
       ``u_header.ring[1].available_lanes[0]``), hold -2.7 ps at FF at
       ``u_bank.macro[4]/wd_in[83]`` and -1.5 ps at ``macro[12]/wd_in[7]``,
       both from ``u_write.request[0]`` registers, where the flow's own
       timing of the same layout read +1.6 ps
     - a hold stage on the routed layout (commit e607fc3, ``flow/hold.tcl``)
       puts one HB1xp67 delay cell before each pin under 15 ps of hold at
       FF in the flow's timing of the extracted wires, and routes their
       nets: 78 cells in the first round and 6 in the second, then the
       flow's final timing read +15.0 ps hold at FF and +19.4 ps setup at
       SS. The timing repair's own hold fixing, tried first, added 2,910
       buffers and resized 2,767 cells for the same 78 pins.
   * - the hand-off check in the clean clone (below)
     - views that gave some outputs 5 to 16 ps less clock-to-output than
       the layout, a misreading of the check
     - the check reads each output arc at the load plus the pin's own
       capacitance (commit cca59eb)

The ECO's overflow rule and its new check were seen to act on bad input in
a scratch session: ``count_markers`` counted one marker in a report that
holds one short, and the overflow rule went on for the router's message
"1 gcell edges exceed the adjusted capacity by 1 tracks; all have free
tracks", stopped on a message without "all have free tracks", and found no
overflow in a log without the message.

The run
-------

In a clean clone of commit 4cc98c7 at ``/work/rel-022``, beside the locked
limits, with ``build/`` a link to an empty folder, this command started at
22:56 UTC on 25 December 2026::

    make signoff THREADS=8 RELEASE=--release

(``RELEASE=--release`` with the default ``RECORD=--record``; the two cannot
go together, as below, but the command stopped before its sign-off runs.)
The flow built the base layout (final DEF MD5 17bc262a...) and the ECO
revision (final DEF MD5 cf2dee93...) byte for byte as the working tree's
``make gds eco`` had built them, on the same flow before its checked
detailed route moved into ``flow/common.tcl``. The project's own checks (clock
insertion and skew, SLVT share, utilization, floorplan and scan) and the
gate-level runs of the base revision passed, each with its failing case
refused. Then the ECO revision's hand-off check failed with 65 faults,
views that gave outputs 5 to 16 ps less clock-to-output than the layout,
and ``make signoff`` stopped with exit 2 at 23:15, before its sign-off runs.
The base revision's check, run by hand, gave 64 such faults.

The check misread the views. Each view gives an output pin the capacitance
of the block's own net to that pin (4.15 fF for ``vrd_rel_tid[4]``), and
its tables count that capacitance in ``total_output_net_capacitance``; the
check read them at 4 fF alone. A top that instantiates the slow view with 4
fF on ``vrd_rel_tid[4]``, timed in the router's timer, gave a net of 8.15 fF
and 548.16 ps, where the layout gives 547.94 ps. With the check reading
each output arc at the load plus the pin's capacitance (commit cca59eb), the
base revision's hand-off check passed on the same views and its broken
cases were each refused (``check-handoff`` and ``check-handoff-broken`` run
in a copy of the working tree beside the clone's build), with every output
arc of both revisions within 0.7 ps of the layout's at each corner.

``--release`` and ``--record`` cannot go together (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``),
and the committed record was release 1.2's, so the sign-off runs of
``make signoff``'s recipe were run by hand in the same clone, with
``--record`` as ``make signoff`` gives them by default::

    signoff run signoff/hre.toml --record -j 7         (from 23:17:57)
    signoff run signoff/hre_eco.toml --record -j 4     (from 00:24:39)

The recipe starts the ECO revision's run once the base run's DRC group has
ended; here it was started by hand earlier, on four cores, when the base run
had passed LVS at 3,652 s and its DRC windows were a third done, since seven
cores stood idle. Side by side the two runs used at most 41.7 GB of the
machine's 48 GB (at 00:56, sampled each minute); the ECO run's processes
were given an OOM score of 500 so that the kernel would end them before the
base run.

Base revision
-------------

The base revision's sign-off ended at about 03:01 UTC, its last group
after 13,401 s, with SIGNOFF PASS:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 107 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  bench        16 of 16 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 208 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 557 s
   PASS  rtl          6 of 6 items passed, 692 s
   PASS  gatesim      24 of 24 items passed, 855 s
   PASS  mutants      2 of 2 items passed, 882 s
   PASS  crossings    3 of 3 items passed, 3404 s
   PASS  placement    4 of 4 items passed, 3468 s
   PASS  lvs          7 of 7 items passed, 3652 s
   PASS  power        4 of 4 items passed, 4826 s
   PASS  grid         7 of 7 items passed, 5071 s
   PASS  drc          3 of 3 items passed, 5990 s
   PASS  ir           2 of 2 items passed, 6897 s
   PASS  electrical   13 of 13 items passed, 7612 s
   PASS  parasitics   3 of 3 items passed, 7617 s
   PASS  slack        36 of 36 items passed, 7621 s
   PASS  corners      11 of 11 items passed, 7622 s
   PASS  exceptions   3 of 3 items passed, 12606 s
   PASS  constrained  19 of 19 items passed, 12606 s
   PASS  clocks       16 of 16 items passed, 12607 s
   PASS  sdc          21 of 21 items passed, 12608 s
   PASS  macros       19 of 19 items passed, 12726 s
   PASS  routing      5 of 5 items passed, 13401 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO revision
------------

The ECO revision's sign-off ended at 04:08 UTC, its last group after 13,364
s, with exit 0 and SIGNOFF PASS:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 102 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  bench        16 of 16 items passed, 260 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 363 s
   PASS  equiv        6 of 6 items passed, 1099 s
   PASS  frozen       7 of 7 items passed, 1120 s
   PASS  rtl          6 of 6 items passed, 1492 s
   PASS  gatesim      24 of 24 items passed, 1678 s
   PASS  placement    4 of 4 items passed, 2058 s
   PASS  mutants      2 of 2 items passed, 2167 s
   PASS  lvs          7 of 7 items passed, 2244 s
   PASS  crossings    3 of 3 items passed, 3079 s
   PASS  grid         7 of 7 items passed, 3256 s
   PASS  power        4 of 4 items passed, 5116 s
   PASS  ir           2 of 2 items passed, 6729 s
   PASS  drc          3 of 3 items passed, 6983 s
   PASS  parasitics   3 of 3 items passed, 8073 s
   PASS  electrical   13 of 13 items passed, 8073 s
   PASS  slack        36 of 36 items passed, 8078 s
   PASS  corners      11 of 11 items passed, 8079 s
   PASS  exceptions   3 of 3 items passed, 12674 s
   PASS  constrained  19 of 19 items passed, 12675 s
   PASS  clocks       16 of 16 items passed, 12676 s
   PASS  sdc          21 of 21 items passed, 12676 s
   PASS  routing      5 of 5 items passed, 13355 s
   PASS  macros       19 of 19 items passed, 13364 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its worst setup path at SS is the base revision's, ``rec_tkeep[1]`` into
``u_header.ring[1].available_lanes[0]``, with +16.4 ps; hold at FF is +9.3
ps. The frozen check found no change to ports, pins, pin order, outline,
clock tree or placement beyond the three new flops that the configuration
lists, and the ECO's cells stay at 327 of the 400 allowed.

The project's checks after the sign-off runs
--------------------------------------------

``make signoff`` had stopped before the base revision's broken hand-off
cases and before ``make eco-checks``. With the mended check (commit cca59eb)
they were run on the clone's build from a copy of the working tree beside
it, as the command lines that ``make -n`` gives for them, the views left as
run 022 wrote them: the base revision's ``check-handoff`` and
``check-handoff-broken``, and the ECO revision's ``check-clocks``,
``check-vt``, ``netlist-sims``, ``check-handoff`` and
``check-handoff-broken``, ``eco-equiv-routed`` and
``eco-equiv-routed-broken``. All passed, and each failing case was refused:
the ECO revision's clock check gave core_clk 302.8 ps of insertion and 42.6
ps of skew at SS (214.4 and 46.2 at FF), its SLVT share was 5.34% of 86,929
cells, its scan flush, reset and cell-model runs passed, its hand-off check
passed, the routed ECO netlist was proved equal to the patched RTL from
reset in 29 s, and the copy with the class bit inverted was refused at frame
18 in 104 s. A first pass of the ECO revision's broken hand-off cases wrote
its mixed-corner view from the base layout, because the extracted command
lines lacked the ECO folder's ``RESULTS_DIR``; with it set, every case was
refused as it must be.

``check-handoff-signoff`` of both revisions, run the same way, passed: each
revision's six hand-off SDC files held the same 1,568 commands as the
constraints that its sign-off run read at that mode and corner, and the
copy with one budget changed was refused.

Figures of both revisions
-------------------------

From the two ``report.json`` files of this run and the project's checks,
against release 1.2 (run 021).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2, base / ECO
     - release 1.3, base / ECO
   * - setup, func, SS
     - +61.8 / +57.0 ps
     - +14.9 / +16.4 ps, both on ``rec_tkeep[1]`` into
       ``u_header.ring[1].available_lanes[0]``
   * - hold, func, FF
     - +9.3 / +9.3 ps
     - +9.3 / +9.3 ps, ``u_write.request[0].data[144]`` into
       ``u_bank.macro[12]/wd_in[144]``
   * - static IR drop, worst rail (VSS)
     - 1.794% / 1.798%
     - 1.793% / 1.797%
   * - power on the workload, TT
     - 137.9 / 138.0 mW
     - 138.1 / 138.3 mW
   * - placed cells
     - 81,732 / 82,059
     - 86,602 / 86,929 (327 added by the ECO)
   * - standard-cell area
     - 12,121 / 12,167 um2
     - 12,596 / 12,642 um2
   * - cells after synthesis
     - 59,129
     - 60,222
   * - SLVT share
     - 6.88% / 6.86%
     - 5.35% / 5.34%
   * - core_clk insertion and skew, SS (project's check)
     - 298.3 / 38.0 ps
     - 302.4 / 42.7 ps

Setup fell from +61.8 to +14.9 ps. The worst path is now an input,
``rec_tkeep[1]`` into the header's lane count, within the 530 ps that the
``rec_`` budget leaves inside the block; why the new placement lengthens it
was not analysed. The hold stage's 84 delay cells are part of the 4,870 more
placed cells; the others were not counted by kind.

``git status`` of the clone after the run showed only ``runs/signoff.csv``
changed: the record that both runs wrote, 28 figures of the base revision
and 29 of the ECO revision, which the commit that adds this record copies
unchanged into the repository.
