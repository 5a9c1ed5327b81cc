Long paths fixed in the RTL
===========================

After the first placement (record 001), the RTL was changed in seven rounds,
each followed by synthesis and placement at the slow corner with ideal
clocks. The table gives each round's result. Cells are those of the
synthesized netlist; placed cells leave out the tap cells. The route figure
is the placement-stage global-route estimate, in overflowing tracks.

.. list-table::
   :header-rows: 1

   * - round
     - change before it
     - core_clk WNS (ps)
     - TNS (ns)
     - failing
     - cells
     - placed
   * - 0
     - first netlist (record 001)
     - -729
     - -67.1
     - 683
     - 38,545
     - 46,176
   * - 1
     - channel read registers, read latency 3; phase update registered;
       header and payload selects copied; ``rec_tready`` held low in reset
     - -44.2
     - -1.10
     - 32
     - 42,933
     - 50,735
   * - 2
     - phase in M2 from registers, separate start and stop head copies
     - -85.5
     - -1.03
     - 67
     - 42,644
     - 50,906
   * - 3
     - copies of the recorded length per range, fragment-bounds FIFO
     - -100.7
     - -9.81
     - 198
     - 42,743
     -
   * - 4
     - header lane limits stored per ring beat
     - -27.9
     - -0.05
     - 2
     - 42,766
     - 51,087
   * - 5
     - SNI held count from registers; write queue of five entries (trial)
     - -94.0
     - -11.75
     - 373
     - 45,050
     - 53,531
   * - 6
     - write queue back to four entries, header shifter with copies of the
       position
     - -41.0
     - -1.52
     - 78
     - 43,882
     - 51,934
   * - 7
     - rotation from copies of a shift count that the payload delay computes
     - -33.0
     - -1.07
     - 53
     - 44,103
     - 52,995

The RTL of round 7 went into commit 4786387, together with fixes for
testbench failures made at the same time, which were not placed. Of its 53
failing endpoints, 52 are scan-enable pins timed from the ``scan_en`` port, which the flow frees from its case
analysis so that repair buffers it. The worst functional endpoint is
``u_header.position`` at -4.8 ps (slot-copy fanout of 64, then the header
window and the next-position adder). ``ctl_clk`` has +385 ps. Utilization
after placement is 54%, and the route estimate shows 1,968 overflowing tracks
on 1,789 edges, most of them in the middle gaps of the macro rows where the
placer puts the channel registers.

Cause and fix
-------------

Round 1 removed the read mux's cross-channel wires (record 001) and the
256-bit selects that had buffer chains of up to 20 stages. The range-merge
phase update, which decoded the context into 128 phase registers in the
late part of M2, now goes through one update register applied in the next
cycle, and the phase of the record entering M1 is looked up together with
that pending update. Later rounds moved single signals with large fanout
(the recorded length, the ring slot, the header position) to copies, or to
values computed one cycle earlier.

Round 5 tried a fifth write-queue entry, because with the longer read
latency an entry with a merge read is held one cycle longer. It cost about
2,300 cells and 94 ps, so the queue stays at four entries.

Not checked
-----------

The placement result moves by 50 to 100 ps between runs of the same logic
(compare rounds 1 and 3), so a single run near the limit is no margin. Hold,
the clock tree, routing and the shift mode were not run in these rounds. The
longer read latency lowered the workload's throughput figure from 107.68 to
104.23 and slowed the walker from 27.5 to 30.1 cycles a walk to 29.3 to 32.4.
