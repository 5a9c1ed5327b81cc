Closing the base revision at 1 GHz
==================================

Release 1.2 is the 1 GHz grade of the block: ``core_clk`` at 1.000 ns and
``ctl_clk`` at 2.000 ns, with the RTL, bench, outline, macros and pins of
release 1.1. These are the working-tree runs that took the base revision
from the 850 MHz flow to a routed layout that meets 1 GHz, all with
``THREADS=8``, and the sign-off checks that were run on that layout before
the whole sign-off run. The RTL was not changed.

Paths of release 1.1 at 1 GHz
-----------------------------

Release 1.1's reports were not on this machine, so its paths were ranked from
the figures of run record Release 1.1, less the 176.5 ps that every core
path loses at 1 GHz:

.. list-table::
   :header-rows: 1

   * - path of release 1.1
     - slack at 850 MHz
     - less 176.5 ps
   * - functional ECO, ``m1_key[31]`` to ``source_stop``, routed (flow)
     - +31.0 ps
     - -145.5 ps
   * - payload delay segment masks, global route (flow)
     - +41.1 ps
     - -135.4 ps
   * - counter carry, ``count[0]`` to ``count[31]``, routed (flow)
     - +52.5 ps
     - -124.0 ps
   * - worst path of the base in sign-off
     - +60.7 ps
     - -115.8 ps
   * - ``sni_tready`` to ``u_sni_queue.desc_count``, release 1.0 routed
     - +75.2 ps
     - -101.3 ps

The control paths had 352.9 ps less. The first 1 GHz placement of this
release, with ideal clocks and before repair, put ``ctl_clk`` at +372.2 ps
and ``core_clk`` at -220.3 ps with 1,080 failing endpoints, led by the
header unit's slot copies and the write unit's request data.

Threshold voltage
-----------------

Synthesis at 1.000 ns mapped 59,129 cells, 12.6% of them LVT, and the repair
after the clock tree took the first layout to +16.0 ps with 26.5% LVT and the
tree's buffers as the only SLVT cells. A step after the clock tree
(``flow/vt.tcl``, commit 0814e70) now swaps threshold voltages by slack and
nothing else, then repairs hold at both corners. On the final layout it gave:

.. list-table::
   :header-rows: 1

   * - figure
     - before the step
     - after the step
   * - setup, SS, placement wires
     - +2.5 ps
     - +51.1 ps
   * - SLVT, LVT, RVT cells
     - 0.97%, 19.94%, 79.09%
     - 7.07%, 18.87%, 74.06%
   * - cell leakage at FF, macros apart
     - 44.9 uW
     - 72.1 uW
   * - hold at FF
     - +15.0 ps
     - +15.0 ps, after 22 hold cells

The first version of the step left ``scan_en`` free, as the flow does for
hold repair, and on one placement moved 22% of the cells into SLVT for paths
through the scan enable's tree, which sign-off does not time at 1 GHz.
Setup repair now holds ``scan_en`` at 0, as sign-off's func mode does.

Global routing overflow
-----------------------

The first routed attempts at 1 GHz ended with one to three gcell edges a
track over the adjusted capacity, which the flow refuses:

.. code-block:: text

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   Error: groute.tcl, 36 groute: overflow of 3 tracks, see build/hre/reports/groute_congestion.rpt

The edges moved from run to run: south-west of the context-state macros
(137.4, 123.1 um), just below the range-merge fence, which ends at 123.8 um;
at the top edge of the south channel region between macros 9 and 11 (140.2,
100.9 um); and inside the north channel region opposite it (140.2, 179.0 um).
Cells there were dense: at the first spot the placement had 33 scan flops and
16 hold buffers in 6.5 by 4 um. After global routing the hold repair padded
about 1,000 to 1,600 ends with over 2,000 cells. These changes were tried in
turn, each judged at global routing, some in the working tree and some in
scratch copies of the flow. Each row keeps the rows above it unless it says
otherwise. Where the stage stopped on overflow it reported no timing.

.. list-table::
   :header-rows: 1

   * - change
     - overflow
     - setup at global route
   * - none (first 1 GHz layout)
     - 3 tracks
     - stopped
   * - setup repair at global route on failing paths only
     - 2 tracks
     - stopped
   * - the kit's delay cells allowed for hold padding at global route
     - 2 tracks
     - stopped
   * - M3 kept back 15% instead of 20% (then taken back)
     - 2 tracks
     - stopped
   * - repair cells inside a fence join its group before legalization,
       and setup repair holds ``scan_en`` at 0
     - 1 track
     - stopped
   * - M2 and M3 kept back 15% (scratch copy, not kept)
     - 1 track
     - stopped
   * - hold margin 10 ps at global route instead of 15 (scratch copy, not
       kept)
     - 1 track
     - stopped
   * - channel regions 20 um deep into the band instead of 16 (scratch
       copy)
     - 2 tracks
     - stopped
   * - channel regions 24 um (scratch copy)
     - none
     - +8.7 ps
   * - channel regions 24 um and the added M8 straps (working tree)
     - 2 tracks
     - stopped
   * - every reserve 0.05 lower (scratch copy, not kept)
     - none
     - +3.4 ps
   * - placement density 0.45 instead of 0.50 (scratch copy, then the
       working tree)
     - none
     - +26.3 ps

The grid's added M8 straps leave M2 to M7 as they were, yet the layout with
them routed differently, so a margin of one track was not enough to judge a
change by. The density of 0.45 gave the most room and the best slack. The
flow keeps the second and third changes, the fence groups, ``scan_en`` at 0
in setup repair, the 24 um channel regions and the density of 0.45 (commit
ee45d1f). The reserves stay as they were.

Final layout
------------

On the routed layout the reset synchronizers' bypass nets broke the slew
limit (364 ps against 320 ps at SS on five loads of the core reset's bypass),
because they are constant with ``scan_mode`` at 0 and repair had left them.
Repair after global routing now frees ``scan_mode`` (commit 7269832). The
layout of that commit, from the flow's own reports with extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 at 850 MHz (run record Release 1.1)
     - release 1.2 at 1 GHz
   * - placement, before repair, ideal clocks
     - -114.5 ps
     - -127.9 ps
   * - clock tree
     - +33.9 ps
     - +2.5 ps
   * - threshold voltage step
     - no such step
     - +51.1 ps
   * - global route
     - +41.1 ps, 0 overflow
     - +23.8 ps, 0 overflow
   * - after routing, setup SS / hold FF
     - +52.5 ps / +10.6 ps
     - +41.5 ps / +10.2 ps
   * - slew and load violations, router markers, antenna faults
     - 0, 0, 0
     - 0, 0, 0
   * - cells (synthesis, final)
     - 58,911 synthesized
     - 59,129 synthesized, 81,732 in the final DEF

The final DEF built twice, once in a scratch copy and once in the working
tree, had the same MD5 (d3cb216b... for the layout before the bypass repair).

Worst setup paths by class at SS after routing, from the flow's extracted
timing with ``scan_en`` at 0:

.. code-block:: text

   M2 loop (range merge)          46.35 ps  u_range_merge.source_stop[50] -> u_range_merge.state_valid[7]
   sni_tready to the SNI queue    71.73 ps  sni_tready -> u_sni_queue.u_data_gate.u_icg/ENA
   counter carry                  56.87 ps  u_counters.counter[9].count[1] -> count[31]
   payload delay segment masks    83.04 ps  u_payload_delay.entry[0].stop[1] -> seg_low_mask[6]
   header unit                    51.96 ps  rec_tlast -> u_header.ring[0].limit[0]
   write unit                     65.53 ps  u_payload_delay.seg_word[5] -> u_write.queue_read[6]
   walker                         41.52 ps  u_walker.position[1] -> u_walker.copy_left[3]
   buffer bank                   141.47 ps  u_write.mrd_ctx[2] -> u_bank.macro[10] ce_in
   rec_tready output             174.71 ps  u_header.ready -> rec_tready
   vrd_ outputs                  150.83 ps  u_verdict.vrd_code[2] -> vrd_code[2]
   sni_ outputs                  109.50 ps  u_core_reset.second -> sni_tvalid
   csr_ inputs                   371.04 ps  csr_araddr[5] -> u_csr.csr_rdata[17]
   ctl_clk to core_clk           113.17 ps  u_csr.count_clear[5] -> u_counters.counter[5].count[11]
   core_clk to ctl_clk           377.74 ps  u_counters.counter[1].count[0] -> u_csr.csr_rdata[0]

Every known long path of release 1.1 closed by threshold voltage,
placement and repair, so no RTL change was made for the grade. The path from
``sni_tready`` (design review finding S1) is now the select of a clock gate's
enable and has 71.7 ps.

The project's own checks on this layout (``make checks``) passed: insertion
and skew of ``core_clk`` 298.3 ps and 38.0 ps at SS, 200.6 ps and 32.5 ps at
FF, macro clock pins included; ``ctl_clk`` 65.6 ps and 5.8 ps at SS; SLVT
6.88% of 81,732 cells; utilization 52.80% at floorplan; the range-merge
region at 13.7% with all 1,155 of its cells inside; eight chains of 1,918
and 1,919 flops. The scan flush through every chain and the reset run of the
routed netlist passed (``make netlist-sims``).

ECO revision
------------

At 1 GHz the ECO's path of release 1.1, from ``m1_key[31]`` through the
class bit to ``source_stop``, was 125 to 146 ps short (design review finding
S3). The patch now compares the record's epoch, sequence and message length
in M1, with the record ahead in M2 and with the held state that M2 takes when
that record stores nothing, and registers the results in three new flops, so
that M2 only selects (commit d5375a9, then 26551ae). The patched RTL passed
sign-off's bench, mutants (30 of 30 and 20 of 20, default draw) and coverage
(99.12% of lines, 99.34% of branches), and its synthesized netlist was proved
equal to it.

``flow/eco.tcl`` builds the new logic on the routed base layout (commits
e3c74f4 and b0707bd). The three flops are scan flops on the clock leaf
``clknet_leaf_89_core_clk`` and in scan chain 2, after
``u_range_merge.update_phase[0]``. With every added gate in LVT the class bit
arrived too late, -13.9 ps at ``source_stop[11]`` (-7.7 ps in the next try);
the M2 gates were then placed beside the registers that they serve, in SLVT,
apart from the class bit's OA21. On the base layout of commit 7269832:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at 850 MHz (run record Release 1.1)
     - release 1.2 at 1 GHz
   * - cells added, moved, removed
     - 121, 0, 0
     - 327, 0, 0
   * - setup at SS after routing (flow)
     - +31.0 ps
     - +26.4 ps
   * - hold at FF after routing (flow)
     - +10.6 ps
     - +10.2 ps
   * - routed netlist equal to the patched RTL from reset
     - 22 s
     - 25 s
   * - copy with the class bit inverted refused
     - at ``rec_tready``, frame 18
     - at ``rec_tready``, frame 18

The ECO's incremental global route left an overflow of one or two gcell
edges by the range-list macro, so the script routes all nets again globally,
as the routing stage does, before the detailed route. The result had no
overflow, no router markers and no antenna faults. The final DEF built by
the same script with 6 and with 8 threads had the same MD5 (97f4deba...).

Sign-off checks run on these layouts
------------------------------------

Before the whole sign-off run, some of sign-off's checks were run alone on
the layouts of this record:

.. code-block:: text

   signoff run signoff/hre.toml --only power,ir -j 4
   PASS  power        4 of 4 items passed, 671 s
   PASS  ir           2 of 2 items passed, 1374 s
           drop/VDD  1.6286 % (at most 2), 11.4 mV at u_range_merge.u_key_ram.u_ram (150.725, 145.968)
           drop/VSS  1.7939 % (at most 2), 12.6 mV at u_range_merge.u_key_ram.u_ram (150.725, 145.584)
   figures: power_mw=137.9

   signoff run signoff/hre_eco.toml --only frozen -j 2
   FAIL  frozen       5 of 6 items passed, 306 s
           fail clock_tree: 3 changes: u_range_merge.m1_wrong_length_ahead$_DFF_P_ (added), ...
   (after the three flops were listed under except, commit 0a55f30)
   PASS  frozen       7 of 7 items passed, 278 s

At the macro power of 1 GHz the drop is that of release 1.1 at 850 MHz
(1.63% and 1.79%), where scaling alone would have given about 2.11%: the
wider M8 and M9 straps and the added M8 straps made up for the 18% more
power. The power on the workload at TT was 137.9 mW, of which the macros
take 117.8 mW (estimate), the combinational cells 8.0 mW, the sequential
cells 6.7 mW and the clock 5.4 mW. Leakage was 2.7 mW of the total, most of
it in the macros' views, as in release 1.1.
