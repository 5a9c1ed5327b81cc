First placement at 850 MHz
==========================

The first netlist of the whole block (38,545 cells, 10,823 registers, 64
contexts, from the RTL as it stood shortly before commit 9e8952f) was taken
from the floorplan through scan stitching and placement at the slow corner, with ideal clocks and placement
parasitics. Nothing after placement was run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization at floorplan
     - 51.98 %
   * - cell area after placement
     - 7,831 um2 (27 % above the netlist: scan flops, taps, buffers)
   * - core_clk
     - WNS -728.9 ps, TNS -67.1 ns, 683 failing endpoints
   * - ctl_clk
     - worst slack +180.5 ps
   * - global-route estimate
     - 178 overflowing gcell edges (136 on M6)

Failing endpoints by unit were the range merge (268, worst -215 ps), the
write unit (161, -113 ps), the payload delay (125, -222 ps), the header unit
(74, -195 ps) and the bank's read data (54, -729 ps).

Cause
-----

Synthesis flattened the per-channel first stage of the bank's read mux into
AND-OR gates that take bits from two channels. Of the 1,569 cells driven by a
buffer macro's read data, 1,247 mixed channels, so the placer put them
between channels or in a far corner. The worst path ran from macro 2 in the
north-west to a gate in the south-east, 922 ps of wire, and back. The same
structure let 512 read bits leave each channel in place of the 256 that the
channel width was sized for, and the estimated overflow sat at those channel
ends. The read select (16 registers, 256 loads each) was buffered in chains
of up to 20 stages. The other misses are logic depth of 20 to 25 levels in
the range merge, payload delay and header window.

Tried in the layout and not kept: placement density 0.45, 0.55 and 0.65
(-111, -51 and -158 ps on an earlier netlist, with no trend), blockages over
the outer half of each channel (overflow down, WNS -569 ps), and a maximum
wire length of 200, 100 and 60 um for repair (-440, -632 and -903 ps).

Fix
---

The read mux's first stage is registered inside each channel, as the
specification allows when the read path does not fit, so the bank's read
latency becomes three cycles, with a registered select for each channel. The
deep paths are shortened in the RTL. The next record gives the result.
