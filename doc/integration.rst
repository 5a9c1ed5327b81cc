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
pin positions from the LEF of the hand-off. Release 1.1 keeps every pin of
release 1.0 in its place and on its layer, so a chip wired to release 1.0
takes release 1.1 without change at the pins. Only the pin shapes on M6 and
M7 reach 1 nm further into the die in the LEF, since the pin shapes are
drawn afresh.

Signals use M1 to M7 inside the block. M8 and M9 carry only the supply mesh,
whose M9 straps are the supply pins. The LEF blocks M1 to M7 over the whole
die, so route nothing of the chip's across the block below M8. On M8 and M9 it
blocks only the block's own straps (2.0 um wide; on M9 50 um apart for each
rail, on M8 two for each rail in every 50 um), and you may route between
them. The block needs no halo of its own beyond
the die, because the core already lies 2.160 um inside its west and east
edges and 1.620 um inside its north and south edges.

Inside the block, the plan puts the sixteen buffer memories in two rows of
four facing pairs, and neighbouring pairs stand back to back: in each row
macros 2 and 1, and 6 and 5 (north), and 10 and 9, and 14 and 13 (south).
From release 1.1 on, each of those four pairs stands 0.144 um apart, twice
the 0.072 um of M4 spacing that their obstructions need. In release 1.0 they
abutted, and the router warned of them (``DRT-9957``: their obstructions
meet). The warning is gone in the layouts of release 1.1. The sign-off DRC
still sees each memory as an outline only, so check the memories' edges in
the chip's DRC once their layouts are merged.

Layout figures
--------------

Every figure below comes from the 1 GHz layout of release 1.4, commit
c1ec105 as run 023 built it in a clean clone, whose base layout is release
1.3's byte for byte: the project's own checks and hand-off check, and the
sign-off runs of both revisions (run record Sign-off of release 1.4). The
two revisions share the figures unless a row says otherwise.
Figures marked as estimates rest on the memory macros, whose Liberty is a
typical view only and whose GDS is an outline. The figures of release 1.1 at
850 MHz are in run record Release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - ``core_clk`` insertion and skew, macro clock pins included
     - 302.4 ps and 42.7 ps at SS, 213.8 ps and 45.7 ps at FF
     - the project's clock check (``make checks``)
   * - ``ctl_clk`` insertion and skew
     - 91.2 ps and 5.6 ps at SS, 58.5 ps and 4.1 ps at FF
     - the project's clock check
   * - clock arrival from which the port budgets count, late and early
     - ``core_clk`` 286.8 and 242.1 ps at SS, 225.6 and 192.2 ps at TT,
       195.4 and 164.8 ps at FF; ``ctl_clk`` 67.8 and 57.5, 56.0 and 47.6,
       50.3 and 42.8 ps
     - the hand-off check (``make check-handoff``)
   * - setup and hold, functional mode, 1 GHz
     - +14.9 ps setup at SS, +9.3 ps hold at FF (base revision); +15.0 ps
       and +9.3 ps (ECO revision)
     - sign-off, slack (run 023)
   * - power on the workload, TT, 1 GHz
     - 138.1 mW: memory macros 117.8 mW (estimate), combinational 8.3,
       sequential 6.7, clock 5.3; leakage 2.7 mW of the total (ECO
       revision 138.3 mW)
     - sign-off, power (run 023)
   * - supply current
     - about 197 mA into VDD and out of VSS (138.1 mW at 0.7 V)
     - from the power above
   * - static IR drop, bump to cells, 1 GHz
     - 1.627% (11.4 mV) on VDD and 1.793% (12.6 mV) on VSS, against the
       block's share of 2% (14 mV) per rail
     - sign-off, ir, with the feed points below (run 023; the ECO
       revision 1.631% and 1.797%)
   * - scan chains
     - 8 chains of 1,918 and 1,919 flops, 3 lockup latches (ECO revision:
       chain 2 has 1,921)
     - the project's scan check

The flow's own timing of the same layout reads the tree a little
differently (317.5 ps of ``core_clk`` insertion at SS in its final report),
because it takes the latest arrival over its two loaded corners. Balance
against the figures of the table.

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
clock pins within 2 um of its middle. Each bus is placed in bit order. On the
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
first beat) on the first packet of a new flow that holds a record, so that
whatever the context held before is cleared. An open for a busy context is
ignored, and the packet's records get BUSY while the context stays busy.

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

From release 1.2 on ``core_clk`` runs at 1 GHz and ``ctl_clk`` at 500 MHz. The
same layout serves a chip that runs the block at 850 MHz and 425 MHz, as
release 1.1 did, for two reasons. Every port budget is given in picoseconds
outside the block and does not change with the period, so a longer period
only adds slack inside. Hold does not depend on the period, because each hold
check compares launch and capture on the same edge. They come in on
separate pins, but they must be synchronous, with rising edges aligned at the
block's pins, because the block times the paths between them as ordinary
single-cycle paths. ``csr_`` is timed on ``ctl_clk`` at the boundary, so
drive and sample it on that clock. Both trees start at the pins in the north
gap and are built to an insertion delay of at most 350 ps with skew within
80 ps, so that the block balances with its neighbours. Their insertion
delay and skew at SS and FF are in the table of layout figures. The ECO keeps
the trees as they are.

Balance the classifier's and the policy engine's registers to the block's
mean clock arrival at each corner (also in that table), because every port
budget counts from it. In the timing views the arcs start at the clock pins
and include the block's tree, so a top that balances its own clock to that
mean sees each port with exactly its budget.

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
switch. Its supply pins are the M9 straps, 2.0 um wide, one every 50 um for
each rail, with the VSS straps halfway between the VDD straps in both
directions. M8 straps below them run the other way, two for each rail in
every 50 um: one under each bump row of the rail and one 6.25 um beside the
other rail's bump row.

The static drop was planned against bumps at 50 um per rail on M9, each bump
where an M8 and an M9 strap of its rail cross, and the VSS bumps shifted by
half a pitch in x and y. Sign-off fed the grid at exactly these points,
listed under ``[power]`` in ``signoff/hre_common.toml``:

.. list-table::
   :header-rows: 1

   * - rail
     - feed points on M9, in um from the die's lower left corner
     - count
   * - VDD
     - x = 39.66 + 50 i (i = 0 to 6), y = 39.12 + 50 j (j = 0 to 4)
     - 35
   * - VSS
     - x = 14.66 + 50 i (i = 0 to 7), y = 14.12 + 50 j (j = 0 to 5)
     - 48

If the chip's bumps are sparser, or land elsewhere over the block, the
block's drop must be checked again. The block's limit of 2% per rail runs
from the bump to the cells, with 3.53 mW for each 256x256 macro and 1.18 mW
for each other macro at 1 GHz (3 and 1 mW at 850 MHz), all active. That 2% is the share of the chip's IR-drop
budget that this level takes, and the drop in the package and above the
bumps belongs to the chip's own share, since the two add. The power and the
drop that the block reached on the workload are in the table of layout
figures. The macros' share of both is an estimate.

Scan
----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 8, ``scan_in[i]`` to ``scan_out[i]``
   * - length
     - balanced, given in the table of layout figures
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
final layout (``build/hre/final.odb`` and the files beside it, and
``build/hre_eco/`` for the ECO revision), which ``make gds`` and ``make eco``
build. ``make handoff`` writes the views of both revisions to
``build/hre/handoff/`` and ``build/hre_eco/handoff/`` and never runs the flow
itself, so if a part of a final layout is missing, or its GDS is older than
its DEF, it stops and names the file.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``hre.lef``
     - abstract with the size of the die, the signal pins on M4 to M7, VDD
       and VSS on the M9 straps, and obstructions over the whole die on M1 to
       M7 and over the M8 and M9 straps
   * - ``hre_slow.lib``, ``hre_typical.lib``, ``hre_fast.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C), TT, the
       corner of the power figures, and FF (0.77 V, 0 C)
   * - ``hre.v``
     - routed netlist with the scan chains and the supply connections, fillers
       left out
   * - ``hre.gds``
     - copy of the final GDS, in which each memory macro is an outline only,
       because the kit's macros have no layout
   * - ``hre.spef``
     - copy of the extracted parasitics. The kit has one set of extraction
       rules, so one extraction serves every corner.
   * - ``hre_scan_chains.txt``
     - copy of the order of every scan chain
   * - ``hre_func_CORNER.sdc``, ``hre_shift_CORNER.sdc``
     - constraints of the functional and the scan shift mode at each corner
       (``slow``, ``typical``, ``fast``), as sign-off reads them
   * - ``hre_pins.csv``
     - pin order, with the direction, side, layer and position of every
       signal pin

Each timing view is written in a session that loads only its own corner's
cell libraries, the extracted parasitics and the functional constraints. A
session of its own is needed because, with the slow corner loaded beside it,
the fast view takes figures from the slow corner (here the minimum period),
which can hide hold misses at the top. The constraints are read with
``::hre_views`` set, which leaves out ``set_driving_cell``, because a timing
model can add a driver's delay to every arc. The clock arcs start at the
clock pins, so they include the block's own clock tree. In run 014 the fast
view's clock-to-output is at most 61% of the slow view's, and
the typical view lies between them.

Note what the views leave out:

- The memory macros have a typical view only, which every corner reads, so
  every arc that passes through a macro is an estimate.
- Scan shift and the reset bypass are not modelled. ``scan_en`` and
  ``scan_mode`` are held at 0 and have no arcs, while ``scan_in`` and
  ``scan_out`` keep the arcs of the first and last flop of each chain. Time
  shift mode on the netlist and parasitics with the shift SDC.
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

Each SDC is written in a session of its own for its mode and corner, which
loads that corner's libraries and the final database with its parasitics,
and reads the files that the mode's ``[[mode]]`` entry of the sign-off
configuration lists, in order and from the project's root, as sign-off does.
The timer then writes the constraints out, so the file holds plain values,
calls no procedure and names no path of this machine. Its first lines name
the files read with their SHA-256. Each port budget is counted from the clock
arrival at the register nearest the mean arrival of its clock at that corner,
and the file names that register's clock pin with ``-reference_pin``. The SDC
therefore applies to the routed netlist and its parasitics, not to the timing
views. Times are in ps and loads in fF, the units of the kit's libraries,
because the file has no ``set_units``. The functional SDC holds ``scan_en``
and ``scan_mode`` at 0, and the shift SDC holds both at 1.

Every hand-off SDC of runs 014 and 015 held the same commands as the
constraints that sign-off read at the same mode and corner (its
``timing/MODE/CORNER/effective.sdc``), for both revisions, once times were
scaled to ns. Only the reference pins differ, because sign-off extracts the
layout afresh and the register nearest the mean arrival then changes. ``make
signoff`` compares them after its two sign-off runs (``make
check-handoff-signoff``).

The SDC keeps ``set_driving_cell``, a BUFx4 of the slow RVT library on every
input, because sign-off reads it. It names the slow corner's library, which
must be loaded to read the file. The timing views were written without it,
so leave it out when you time the block against them. At the top, the real
drivers take its place.

``hre_pins.csv`` has one row for each signal pin, with the columns ``pin``,
``direction``, ``side``, ``layer`` and ``position_um``. The side is the die
edge nearest the centre of the pin. The position is the distance of that
centre from the west end of the north and south edges, and from the south end
of the east and west edges. Rows are grouped by side (north, east, south,
west) and run along each side in rising position. VDD and VSS are left out,
because they are the M9 straps of the LEF.

Checks of the views
-------------------

``make check-handoff`` checks the views of both revisions against the ports
of ``rtl/hre.sv``, the routed netlist, the die of the final DEF, the layout's
own timing and the revision's sign-off configuration. It fails on:

- a missing port or supply pin, a size that differs from the die, or a signal
  layer that is not blocked in the LEF;
- a clocked interface port whose arcs in a view differ from the layout's own
  timing of that port at the same corner by more than 5 ps on the
  optimistic side or 8 ps on the pessimistic side (release 1.0's views
  gave hold up to 6.1 ps and setup up to 3.5 ps above the layout at SS).
  An output arc is read at the load plus the output pin's own capacitance,
  which the view gives as the block's own net to the pin and which the
  timer at the top adds to the load; so read, the clock-to-output of the
  release 1.3 views lies within 0.7 ps of the layout's at every corner;
- an interface port that misses its budget in the layout, or an input whose
  setup arc leaves less time outside the block than the budget of the
  sign-off configuration's ``[[timing.port]]`` entries, counted from the
  arrival that the budget counts from;
- a fast view whose clock-to-output is not below 0.8 of the slow view's, or
  not below the typical view's, or whose minimum period is not below theirs;
- an SDC that was not written from exactly the files that the sign-off
  configuration lists for its mode, as they stand, or whose clocks or port
  delays differ from the configuration's periods and budgets, or that holds
  anything but SDC commands;
- a pin order that does not list every port bit exactly once, on its
  planned side, on a layer of its LEF pin and in order along its side.

``make check-handoff-broken`` runs the same check on an abstract without the
``rec_tready`` pin, on the slow view given as the fast one, on a fast view
written with the slow corner loaded beside it, on functional constraints
without the ``ctl_clk`` clock, on a configuration that widens the ``rec_``
input budget to 800 ps, on one whose functional mode reads the shift
constraints, and on a pin order with ``sni_tready`` moved to the west side.
It passes only when each is refused with its own message.

Two revisions
-------------

The base revision is the frozen design. The ECO revision changes only the
range-merge unit, so that a fragment whose message length differs from its
context's recorded one, or that ends past it, drops the context with
MALFORMED (rule 11 in Spicebush-HRE interface), where the base revision
truncates it. Either drops into the same place on the chip. Compared on the
views of run 014 (release 1.1), with the cells and chains of release 1.4
where a row gives them:

.. list-table::
   :header-rows: 1

   * - item
     - base and ECO revision
   * - ports, outline, pins and macros
     - the same; ``hre.lef`` and ``hre_pins.csv`` are identical files
   * - registers
     - the same flops and register map; the ECO adds no flop, and both read
       the same value in the ID register, so software cannot tell them apart
       from it
   * - clock tree and scan chains
     - the same clock buffers; the ECO's three new flops hang on the clock
       leaf ``clknet_leaf_86_core_clk`` and lengthen scan chain 2 to 1,921
       flops, as the ECO revision's ``hre_scan_chains.txt`` gives
   * - behaviour at the ports
     - only the verdict of a fragment whose message length disagrees with
       its context's, as above
   * - netlist, GDS and parasitics
     - differ by the ECO's 371 added cells (327 in release 1.3, 121 in
       release 1.1) and the two cell inputs that it moves to the new class
       bit
   * - timing views
     - the worst arc of each interface within 0.1 ps of the base
       revision's at every corner
   * - SDC files
     - the same commands; only the reference pins of the port budgets may
       name other registers

The ECO revision's routed netlist is proved equal to the patched RTL only for
runs that start with ``core_rst_n`` and ``ctl_rst_n`` low together. Other
starts rest on two proofs that name no reset: the routed netlist against the
patched RTL's synthesized netlist, register by register, in sign-off, and that
netlist against the patched RTL. The proof from reset finds a difference 9
core cycles from the start of the reset on a copy of the routed netlist in
which one of the ECO's cells is inverted (``make eco-equiv-routed-broken``,
on the layout of commit 5194cec and again in runs 012, 013, 014 and 015,
where the checker found the difference at frame 18 in 47 s, 63 s, 69 s and
67 s).

Both revisions carry a second read path in the buffer bank, a queue of eight
walk requests and a write queue of nine entries, added after the freeze to
keep the record stream within its throughput requirement for short fragments
that each need two edge-word reads, for packets of short whole messages and
for completions whose last word needs a merge read (Spicebush-HRE
specification, section Throughput). The ports, the outline and the macros
are unchanged by them.
