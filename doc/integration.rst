Spicebush-HRE integration notes
===============================

``hre`` is a hard block in ASAP7 that reassembles DTLS ClientHello messages
and extracts their server names. The chip places four copies, one for each
100 Gb/s pipe, each between its flow classifier on the west and the policy
engine on the east. The behaviour at the ports is specified in
Spicebush-HRE interface and the plan behind it in Spicebush-HRE
specification. These notes give what you need to place, connect, clock, power
and test the block.

Outline
-------

The block is a rectangle of 4:3 with its pins on three sides and nothing on
the south edge. The outline was fixed at RTL freeze, with a die of 381.024 x
285.660 um and the core from (2.160, 1.620) to (378.864, 284.040) um (run
record Second whole sign-off run and RTL freeze, commit 039ca63). Take the
pin positions from the LEF of the hand-off.

Signals use M1 to M7 inside the block. M8 and M9 carry only the supply mesh,
whose M9 straps are the supply pins.

Ports and sides
---------------

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - pins
     - layers
     - clock
   * - west
     - ``rec_``, record stream from the classifier (AXI4-Stream)
     - 298
     - M4, M6
     - ``core_clk``
   * - west
     - ``vrd_``, verdicts and releases to the classifier
     - 17
     - M4, M6
     - ``core_clk``
   * - east
     - ``sni_``, server names to the policy engine (AXI4-Stream)
     - 83
     - M4, M6
     - ``core_clk``
   * - north
     - ``csr_``, control (AXI4-Lite)
     - 98
     - M5, M7
     - ``ctl_clk``
   * - north
     - ``core_clk``, ``ctl_clk``, ``core_rst_n``, ``ctl_rst_n``
     - 4
     - M5, M7
     -
   * - north
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 18
     - M5, M7
     - ``core_clk`` in shift mode

The west and east pins lie within the band between the two macro rows, and
the north pins within the gap in the middle of the north row, with the two
clock pins within 4 um of its middle. Each bus is placed in bit order. On the
west edge the data and byte enables lie lowest, the handshake and
``rec_tid`` above them, and the ``vrd_`` ports highest, nearest the north
row. The port budgets that the block was closed to, the time each port may
use outside the block, are in Spicebush-HRE specification, section Port
budgets. ``vrd_`` has no ready, so the classifier's skid buffer must take
every pulse.

Contexts for the classifier
---------------------------

The classifier gives each flow a context index on ``rec_tid``. Once a
context's message is COMPLETE, its index may go to another flow only after
the release pulse on ``vrd_rel_``. Set the open bit (``rec_tuser`` on the
first beat) on the first packet of a new flow, so that whatever the context
held before is cleared. An open for a busy context is ignored, and the
packet's records get BUSY while the context stays busy.

A context that is idle takes a ClientHello fragment whether or not its packet
carries an open. A context becomes idle after MALFORMED, after a record cut
short that drops it and after a core reset, and the flow can then go on in
the same context without a new open. Its next fragment starts the message
again, and the message completes only if the fragments held before the drop
arrive again, for example in a retransmission. In the ECO revision a
fragment whose message length differs from the recorded one also drops the
context with MALFORMED.

Clocks
------

``core_clk`` runs at 850 MHz and ``ctl_clk`` at 425 MHz. They come in on
separate pins, but they must be synchronous, with rising edges aligned at the
block's pins, because the block times the paths between them as ordinary
single-cycle paths. ``csr_`` is timed on ``ctl_clk`` at the boundary, so
drive and sample it on that clock. Both trees start at the pins in the north
gap and are built to an insertion delay of at most 350 ps with skew within
80 ps, so that the block balances with its neighbours. On the layout of
commit 5194cec (run record Walk request queue and sign-off of both
revisions, the project's clock check), ``core_clk`` has 287.9 ps of insertion
and 33.4 ps of skew at SS, and 196.6 ps and 27.1 ps at FF, macro clock pins
included. ``ctl_clk`` has 65.1 ps and 6.2 ps at SS. The ECO keeps the trees
as they are.

In shift mode both clocks run at 10 ns.

Resets
------

``core_rst_n`` and ``ctl_rst_n`` are active low. Each may be asserted and
released at any time, since each goes through a two-flop synchronizer in its
own domain, and the two may be used alone or together in any order. Keep both
clocks running while either reset is low, and hold each reset for at least its
minimum length (8 ``core_clk`` cycles and 4 ``ctl_clk`` cycles, derived in
Spicebush-HRE specification, section Resets). No port accepts a transfer
while the logic behind it is in reset. What each reset clears, and when the
ready outputs rise again, is given in Spicebush-HRE interface, section Clocks
and resets. In scan test, ``scan_mode`` = 1 makes the reset pins
drive the registers' resets directly, without the synchronizers.

Power
-----

The block has one supply, VDD and VSS at 0.7 V typical, with no power
switch. Its supply pins are the M9 straps, 1.6 um wide, one every 50 um for
each rail, with the VSS straps halfway between the VDD straps in both
directions (M8 straps below them run the other way).

The static drop was planned against bumps at 50 um per rail on M9, each bump
where an M8 and an M9 strap of its rail cross, and the VSS bumps shifted by
half a pitch in x and y. If the chip's bumps are sparser, or land elsewhere
over the block, the block's drop must be checked again. The block's limit of
2% per rail runs from the bump to the cells, with 3 mW for each 256x256 macro
and 1 mW for each other macro, all active. The drop in the package and above
the bumps belongs to the chip's own share of the budget, since the two add.

Scan
----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 8, ``scan_in[i]`` to ``scan_out[i]``
   * - length
     - balanced, 1,869 and 1,870 flops a chain on the layout of commit
       5194cec (run record Walk request queue and sign-off of both
       revisions)
   * - shift
     - 100 MHz on both clocks, ``scan_en`` = 1, ``scan_mode`` = 1
   * - capture
     - ``scan_en`` = 0, ``scan_mode`` = 1
   * - clocks in a chain
     - ``core_clk`` and ``ctl_clk`` flops, with a lockup latch where a chain
       passes from one to the other, and every chain ending on a
       ``core_clk`` flop
   * - outside the chains
     - the four reset-synchronizer flops and the 20 SRAM macros

``scan_en`` is also the test enable of every clock gate. Tie ``scan_en`` and
``scan_mode`` to 0 in functional use. ``scan_out`` is driven from the last
flop of each chain once the chains are stitched, and is 0 in the RTL. The
order of every chain is written with the hand-off.

Hand-off views
--------------

The views below make up the hand-off of a revision. They are written from the
final layout (``build/hre/final.odb`` and the files beside it), which ``make
gds`` builds. ``make handoff`` writes them to ``build/hre/handoff/`` and never
runs the flow itself, so if a part of the final layout is missing, or its GDS
is older than its DEF, it stops and names the file.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``hre.lef``
     - abstract with the size of the die, the signal pins on M4 to M7, VDD
       and VSS on the M9 straps, and obstructions over the whole die on M1 to
       M7 and over the M8 straps
   * - ``hre_slow.lib``
     - timing model of the functional mode at SS, 0.63 V, 100 C
   * - ``hre_fast.lib``
     - timing model of the functional mode at FF, 0.77 V, 0 C
   * - ``hre.v``
     - routed netlist with the scan chains and the supply connections, fillers
       left out
   * - ``hre.gds``
     - copy of the final GDS, in which each memory macro is an outline only,
       because the kit's macros have no layout
   * - ``hre.spef``
     - copy of the extracted parasitics, one extraction that serves both
       corners
   * - ``hre_scan_chains.txt``
     - copy of the order of every scan chain
   * - ``hre_func.sdc``, ``hre_shift.sdc``
     - constraints of the functional and the scan shift mode, written by the
       timer from the final layout
   * - ``hre_pins.csv``
     - pin order, with the direction, side, layer and position of every
       signal pin

Each timing view is written in a session that loads only its own corner's
cell libraries, the extracted parasitics and the functional constraints. A
session of its own is needed because, with both corners loaded, the fast view
takes part of its figures from the slow corner. The constraints are read with
``::hre_views`` set, which leaves out the input drivers, because the model
would add a driver's delay to every arc. The clock arcs start at the clock
pins, so they include the block's own clock tree.

Note what the views leave out:

- The memory macros have a typical view only, which both corners read, so
  every figure that passes through a macro is an estimate.
- Scan shift and the reset bypass are not modelled. ``scan_en`` and
  ``scan_mode`` are held at 0 and have no arcs, while ``scan_in`` and
  ``scan_out`` keep the arcs of the first and last flop of each chain. Time
  shift mode on the netlist and parasitics with ``hre_shift.sdc``.
- The reset pins have setup arcs only, since the constraints have no hold
  check on them.
- The delay arcs carry no on-chip variation derate, so your own
  ``set_timing_derate`` applies to them as to any cell. The setup and hold
  checks on the inputs already carry the derates of the block's constraints.
  Clock uncertainty is in neither.
- Ports that no path reaches have no arcs: ``csr_bresp`` and ``csr_rresp``,
  which are constant, and ``csr_wdata[31:12]`` and ``csr_wstrb[3:2]``, which
  no register reads.
- The area of the Liberty cell is the block's cell area, not the die. Take
  the size from the LEF.

Each SDC is written in a session of its own, which loads the final database
with its parasitics at both corners and reads the mode's file from
``constraints/`` as the flow does once the clock tree is built. The timer then
writes the constraints out, so the file holds plain values and calls no
procedure and names no path of this machine. Each port budget is counted from
the clock arrival at the register nearest the mean arrival of its clock, and
the file names that register's clock pin with ``-reference_pin``. The SDC
therefore applies to the routed netlist and its parasitics, not to the timing
views. Times are in ps and loads in fF, the units of the kit's libraries,
because the file has no ``set_units``. The functional SDC holds ``scan_en``
and ``scan_mode`` at 0, and the shift SDC holds both at 1. Read back on the
final layout in place of the project's constraints, the functional SDC gave
the same worst setup and hold slack at both corners.

The SDC keeps ``set_driving_cell``, a BUFx4 of the slow RVT library on every
input, because it records the drive that the block was closed against. It
names the slow corner's library, which must be loaded to read the file. The
timing views were written without it, so leave it out when you time the
block against them. At the top, the real drivers take its place.

``hre_pins.csv`` has one row for each signal pin, with the columns ``pin``,
``direction``, ``side``, ``layer`` and ``position_um``. The side is the die
edge nearest the centre of the pin. The position is the distance of that
centre from the west end of the north and south edges, and from the south end
of the east and west edges. Rows are grouped by side (north, east, south,
west) and run along each side in rising position. VDD and VSS are left out,
because they are the M9 straps of the LEF.

``make check-handoff`` reads the abstract, the timing views, the SDC files
and the pin order and checks them against the ports of ``rtl/hre.sv``, the
routed netlist, the die of the final DEF and the ports that the layout times.
It fails on a missing port or supply pin, a size that differs from the die, a
signal layer that is not blocked, a timed interface port without its arcs in
a view, and a fast view whose clock-to-output or minimum period is not below
the slow view's. Each SDC must create ``core_clk`` and ``ctl_clk`` on their
own ports with the periods of its mode, give every interface and scan port a
max and a min delay from its clock, with the specification's port budgets as
the max delays of the ``rec_``, ``vrd_``, ``sni_`` and ``csr_`` ports, and
hold nothing but SDC commands. The pin order must list every port bit of
``rtl/hre.sv`` exactly once, with its direction, on the side given in the
table of ports and sides, on a layer of its LEF pin and in order along its
side. The check also prints the clock-to-output, setup and hold of a few
ports in both views. ``make check-handoff-broken`` runs the same check on an
abstract without the ``rec_tready`` pin, on the slow view given as the fast
one, on functional constraints without the ``ctl_clk`` clock and on a pin
order with ``sni_tready`` moved to the west side. It passes only when each of
the four is refused with its own message.

Two revisions are handed over. The base revision is the frozen design, and
the ECO revision changes only the range-merge unit, so that a fragment whose
message length differs from its context's recorded one, or that ends past it,
drops the context with MALFORMED (rule 11 in Spicebush-HRE interface). Both
have the same outline, pins, macros and clock tree, so either drops into the
same place on the chip. Both read the same value in the ID register, so
software cannot tell them apart from it.

The ECO revision's routed netlist is proved equal to the patched RTL only for
runs that start with ``core_rst_n`` and ``ctl_rst_n`` low together. Other
starts rest on two proofs that name no reset: the routed netlist against the
patched RTL's synthesized netlist, register by register, in sign-off, and that
netlist against the patched RTL. The proof from reset finds a difference 9
core cycles from the start of the reset on a copy of the routed netlist in
which one of the ECO's cells is inverted (``make eco-equiv-routed-broken`` on
the layout of commit 5194cec).

Both revisions carry a second read path in the buffer bank and a queue of
four walk requests, added after the freeze to keep the record stream within
its throughput requirement for short fragments that each need two edge-word
reads and for packets of short whole messages (Spicebush-HRE specification,
section Throughput). The ports, the outline and the macros are unchanged by
them. The layout figures in these notes are those of the layout of commit
5194cec.
