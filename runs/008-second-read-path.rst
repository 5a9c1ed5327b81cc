Second read path after the freeze
=================================

The frozen RTL (commit 039ca63) missed the throughput requirement for one
pattern. Records under 32 bytes whose fragments each fill a gap across a word
boundary need both edge words read before they are written, and the bank had
one read port, so such fragments were taken at one every two cycles against
the 1.84 cycles that a 27-byte record is allowed. The testbench's short run
measured 93.39 (257 cycles for 112 beats and 128 records), and the item stood
in ``signoff/pending`` as ``throughput_two_merge_reads``. The design review's
case of one bank write per cycle pointed at the same fix.

A fragment's two edge words lie in macros of different parity, and each bank
channel holds one parity. Commit 4e24e54 gives the bank one merge read per
parity per cycle, with the even and the odd channels ORed into two read
registers, and lets the write unit pick one merge read per parity. The
testbench then judges the pattern against 100 (commit ba257e8), and on the
three files of the frozen RTL that check fails::

    FIGURE throughput_two_reads_pct 93.39
    ERROR [cycle 4246] gap-filling records: throughput figure 93.39 is below 100
    BENCH FAIL: 1 errors in test short

Layout
------

The change adds 4,193 cells after synthesis, most of them the 2:1 selects of
the eight write-queue entries between the two read buses, and raises
utilization at the floorplan to 52.42% in the fixed outline.

The first layout met timing but the global route after repair left one track
over on two horizontal gcell edges, at (177, 133) and (70, 98), and the router
stopped its extra iterations after 18 of 100 without a gain. M2 was derated by
29% and M4 by 18%, and both carried little, so the horizontal adjustments fell
to 0.20 on M2, 0.10 on M4 and 0.05 on M6 (commit 1aac8bd). A first try that
lowered only M4 and M6 left one track at (140, 101); the second routed
without overflow.

That layout failed the floorplan check's band order: the walker's registers
lay at a mean x of 218 um, north of the write unit's at 230, instead of east
of them. A placement region that held the walker east of the write unit was
tried three times, and each left overflow:

.. list-table::
   :header-rows: 1

   * - walker region
     - overflow after repair
     - where
   * - 250 um to the SNI queue macro, whole band
     - 57 tracks
     - against the macro and along the band's edges
   * - 245 to 312.5 um, whole band
     - 29 tracks
     - along the band's edges at the channel mouths
   * - 245 to 312.5 um, clear of the edge strips
     - 2 tracks
     - in the south channels at 238 um
   * - 262 to 312.5 um, clear of the edge strips
     - 2 tracks
     - in the south channel at 141 um

The free placement routes without overflow and keeps the walker beside the
two read registers that feed it, so the plan now puts the write unit and the
walker side by side, south and north of those registers (commit e4657a2).

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing of the final layout)
     - frozen RTL
     - two read paths
   * - setup at SS, core_clk
     - +38.85 ps
     - +42.96 ps
   * - hold at FF, core_clk
     - +11.25 ps
     - +9.15 ps
   * - core_clk insertion and skew at SS
     - 291.4 ps, 41.3 ps
     - 291.3 ps, 41.2 ps
   * - global-route overflow
     - 0
     - 0
   * - router markers
     - 0
     - 0
   * - standard cells after synthesis
     - 51,780
     - 55,973
   * - cell area after synthesis
     - 8,216.6 um2
     - 8,643.7 um2
   * - utilization at the floorplan
     - 52.02%
     - 52.42%
   * - scan chains
     - 8 of 1,827 to 1,828 flops
     - 8 of 1,861 to 1,862 flops

What was found later
--------------------

With two read paths a mutant of the payload delay (``current_left`` never
loaded) no longer cost a cycle in the gap-filling pattern and survived. The
short run now also sends fragments that complete their message at a beat
start, where the mutant's extra read delays the walk request, and catches it
(110.69 on the design, 76.86 with the mutant). The same runs showed that
packets of short whole messages back to back fell below the requirement
(77.67), because intake stopped while a walk waited for its message's last
word. The run record Walk request queue and sign-off of both revisions gives
the fix and the sign-off of the layout that followed. The layout of this
record was not signed off: the machine stopped while its sign-off ran, and
its build folder was lost.
