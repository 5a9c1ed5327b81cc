Sign-off of release 1.4
=======================

This is the sign-off of Spicebush-HRE 1.4: both revisions rebuilt from
commit c1ec105 in a clean clone and signed off at 1 GHz by one whole ``make
signoff``, with ``--record``. Release 1.4 mends the functional ECO's global
route, which in release 1.3 left one gcell edge one track over its adjusted
capacity against the requirement of zero global-routing overflow. The base
revision's layout is release 1.3's. No run with the release bars was made
of it.

The overflow
------------

In run 022 the ECO's incremental global route left two gcell edges two
tracks over their adjusted capacity, and routing all nets again left one
edge one track over, at (99.75, 133.38): capacity 3 and usage 4, on the four
nets ``eco_header_key_22_y``, ``_24_y``, ``_2_y`` and
``eco_header_length_5_y``. The gcell straddles the east edge of the
range-list macro (``u_range_merge.u_range_ram``, 66.96 to 100.21 um in x and
119.47 to 166.27 um in y). The 44 header bits that the ECO compares
(``hdr_msg_len``, ``hdr_sequence`` and ``hdr_epoch``) left their buffers
beside the header's registers, at x 39 to 68 um and y 117 to 127 um, the
macro's south-west corner, for compares at x 160 to 168 um, east of the
macro. Over the macro only M6 runs east and west, and the global router
keeps the detailed wires of the nets that the ECO does not change: in run
022's base DEF, 353 M6 wires cross x = 100 um within the macro's height,
which leaves a few tracks in each gcell row there.

Each idea was judged in a scratch copy of ``flow/eco.tcl`` that stops after
the global route, on run 022's base layout (final DEF MD5 17bc262a...), with
four threads; one such run takes about 15 s.

.. list-table::
   :header-rows: 1

   * - tried
     - overflow once all nets are routed again
   * - as in release 1.3 (buffers beside the registers)
     - 1 edge, 1 track, at (99.75, 133.38)
   * - the same with ``-critical_nets_percentage 0``
     - 1 edge, 1 track, at (99.75, 131.10)
   * - an M6 region adjustment of 0.5 or 0.9 over the macro
     - 47 edges, 51 tracks, or 39 edges, 39 tracks: the base's own wires
       then count against the smaller capacity
   * - the 44 buffers at the macro's south-east corner
     - 1 edge, 1 track, vertical, at (101.46, 122.55), where all 44 bits
       turn north in one column
   * - the 44 buffers in a row 3 um under the macro, east of it
     - 1 edge, 1 track, vertical, at (107.73, 122.55)
   * - the 44 buffers in a row 2.5 um under the macro, inside its width,
       in four placements of the row (margins of 2 and 3 um, 2 to 4 um
       below)
     - none in all four; the detailed route of one ended with 0 markers
   * - the 44 nets kept to M2 to M5 with the router's own per-net layer
       command, buffers as before
     - none; not taken, since the layout scripts keep to OpenROAD's
       commands
   * - a second buffer for each bit in the row under the macro, the first
       beside the register as before
     - none

The single buffer in the row cost the base path from
``u_header.hdr_msg_len[0]`` to ``u_range_merge.m1_class[0]`` 68 ps at global
route (-47.7 ps against +20.3), because the register then drove the wire to
the row, and ``make eco`` with it gave -12.33 ps of setup at SS in the
flow's extracted timing. With a second buffer, the first beside the register
as before, the same path read +13.0 ps at global route. That is commit
c1ec105: the ECO adds 44 buffers more, 371 cells of the 400 allowed, and
the stage again stops on any overflow after all nets are routed again
globally. The restored stop was seen to act on bad input: in the scratch
copy of the new script with the second buffers moved back beside the
registers, the stage stopped with ``eco: overflow of 1 tracks``.

The run
-------

In a clean clone of commit c1ec105 at ``/work/rel-023``, beside the locked
limits, with ``build/`` a link to an empty folder, this command started at
05:19:46 UTC on 26 December 2026::

    make signoff

with the defaults: eight threads for the flow, ``--record``, and the ECO
revision's sign-off run started once the base revision's DRC group had
ended, on three cores. It went through without a stop.

The flow rebuilt the base layout byte for byte as run 022 had (final DEF MD5
17bc262a...), in about ten minutes. The ECO stage's log on it::

   eco: 371 cells added, 2 pins moved, no cell removed
   eco: 628 nets to route again
   eco: the incremental route left an overflow of 2 tracks, see build/hre_eco/reports/eco_congestion_incremental.rpt; all nets routed again
   eco: no overflow
   eco: 0 router markers after detailed routing

The ECO revision's final DEF (MD5 c999a664...) equals that of ``make eco``
in the working tree. The flow's own extracted timing of the ECO revision
gave +17.34 ps of setup at SS (+19.04 ps in release 1.3) and +15.01 ps of
hold at FF. The project's checks all passed and refused their failing
cases: for the ECO revision, core_clk 302.8 ps of insertion and 42.7 ps of
skew at SS (214.3 and 46.1 ps at FF), an SLVT share of 5.34% of 86,973
cells, the routed ECO netlist equal to the patched RTL from reset, and the
copy with the class bit inverted refused at frame 18 in 119 s; the
hand-off checks of both revisions passed and their broken cases were
refused.

The base revision's sign-off run started at about 05:42 UTC and ended at
09:14:41, its last group after 12,773 s, with SIGNOFF PASS. It wrote the
same 28 figures as run 022, so ``runs/signoff.csv`` kept its base rows:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 96 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  placement    4 of 4 items passed, 551 s
   PASS  rtl          6 of 6 items passed, 597 s
   PASS  gatesim      24 of 24 items passed, 787 s
   PASS  mutants      2 of 2 items passed, 800 s
   PASS  grid         7 of 7 items passed, 913 s
   PASS  crossings    3 of 3 items passed, 1135 s
   PASS  lvs          7 of 7 items passed, 1287 s
   PASS  drc          3 of 3 items passed, 3055 s
   PASS  power        4 of 4 items passed, 5154 s
   PASS  electrical   13 of 13 items passed, 5699 s
   PASS  parasitics   3 of 3 items passed, 5708 s
   PASS  slack        36 of 36 items passed, 5714 s
   PASS  corners      11 of 11 items passed, 5717 s
   PASS  ir           2 of 2 items passed, 9419 s
   PASS  exceptions   3 of 3 items passed, 12017 s
   PASS  constrained  19 of 19 items passed, 12018 s
   PASS  clocks       16 of 16 items passed, 12018 s
   PASS  sdc          21 of 21 items passed, 12018 s
   PASS  macros       19 of 19 items passed, 12146 s
   PASS  routing      5 of 5 items passed, 12773 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are run 022's: setup +14.9 ps at SS (``rec_tkeep[1]`` into
``u_header.ring[1].available_lanes[0]``), hold +9.3 ps at FF
(``u_write.request[0].data[144]`` into ``u_bank.macro[12]/wd_in[144]``) and
+30.8 ps at SS, shift setup +4.531 ns at SS, 1.627% of drop on VDD and
1.793% on VSS, and 138.1 mW on the workload at TT.

The ECO revision's sign-off run started at 06:32:45 UTC, once the base
run's DRC group had ended, and ended at 10:20:38, its last group after
13,667 s, with SIGNOFF PASS:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 111 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 331 s
   PASS  coverage     3 of 3 items passed, 423 s
   PASS  frozen       7 of 7 items passed, 778 s
   PASS  placement    4 of 4 items passed, 1138 s
   PASS  equiv        6 of 6 items passed, 1190 s
   PASS  rtl          6 of 6 items passed, 1234 s
   PASS  grid         7 of 7 items passed, 2509 s
   PASS  lvs          7 of 7 items passed, 2719 s
   PASS  gatesim      24 of 24 items passed, 3230 s
   PASS  crossings    3 of 3 items passed, 4923 s
   PASS  power        4 of 4 items passed, 6434 s
   PASS  mutants      2 of 2 items passed, 6866 s
   PASS  electrical   13 of 13 items passed, 7402 s
   PASS  parasitics   3 of 3 items passed, 7407 s
   PASS  slack        36 of 36 items passed, 7413 s
   PASS  corners      11 of 11 items passed, 7415 s
   PASS  drc          3 of 3 items passed, 9581 s
   PASS  exceptions   3 of 3 items passed, 12619 s
   PASS  constrained  19 of 19 items passed, 12620 s
   PASS  clocks       16 of 16 items passed, 12620 s
   PASS  sdc          21 of 21 items passed, 12621 s
   PASS  macros       19 of 19 items passed, 12759 s
   PASS  ir           2 of 2 items passed, 13076 s
   PASS  routing      5 of 5 items passed, 13667 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its worst setup path at SS is the base revision's, with +15.0 ps (+16.4 ps
in release 1.3); hold is +9.3 ps at FF and +30.8 ps at SS. The frozen check
found no change to ports, pins, pin order, outline, clock tree or placement
beyond the three new flops that the configuration lists, and the ECO's cells
count 371 of the 400 allowed. Then ``check-handoff-signoff`` of both
revisions passed and refused its changed constraints, and ``make signoff``
ended with exit 0 at 10:21. Side by side the two sign-off runs used
at most 41.8 GB of the machine's 48 GB (at 07:16, sampled each minute); the
ECO run's processes had an OOM score of 500.

Figures of both revisions
-------------------------

From the two ``report.json`` files of this run and the project's checks,
against release 1.3 (run 022).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3, base / ECO
     - release 1.4, base / ECO
   * - global-route overflow
     - 0 / one gcell edge one track over its adjusted capacity
     - 0 / 0
   * - setup, func, SS
     - +14.9 / +16.4 ps
     - +14.9 / +15.0 ps, both on ``rec_tkeep[1]`` into
       ``u_header.ring[1].available_lanes[0]``
   * - hold, func, FF
     - +9.3 / +9.3 ps
     - +9.3 / +9.3 ps
   * - static IR drop, VDD and VSS
     - 1.627% and 1.793% / 1.631% and 1.797%
     - 1.627% and 1.793% / 1.631% and 1.797%
   * - power on the workload, TT
     - 138.1 / 138.3 mW
     - 138.1 / 138.3 mW
   * - cells added by the ECO
     - 327
     - 371
   * - placed cells
     - 86,602 / 86,929
     - 86,602 / 86,973
   * - standard-cell area
     - 12,596 / 12,642 um2
     - 12,596 / 12,645 um2
   * - SLVT share
     - 5.35% / 5.34%
     - 5.35% / 5.34%
   * - core_clk insertion and skew, SS (project's check)
     - 302.4 / 42.7 ps (ECO revision 302.8 / 42.6)
     - 302.4 / 42.7 ps (ECO revision 302.8 / 42.7)

``git status`` of the clone after the run showed only ``runs/signoff.csv``
changed: the ECO revision's rows for cell area, ECO cells, hold and setup
slack, power and wire length, which the commit that adds this record copies
unchanged into the repository. The base revision's 28 figures equal run
022's.
