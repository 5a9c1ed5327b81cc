Spicebush-HRE specification
===========================

Spicebush-HRE takes DTLS records from the flow classifier, reassembles the
fragmented ClientHello of up to 64 flows, and sends the server name of each
finished message to the policy engine. It is hardened as one flat block,
``hre``, in ASAP7 at 1 GHz (from release 1.2 on), and the chip places four copies, one
for each 100 Gb/s pipe. The same layout serves the 850 MHz part of release 1.1
(section Against release 1.1). What you see at the ports and registers,
including the verdict codes and rules, the server name status and every
register, is specified in Spicebush-HRE interface. This page is the plan
behind it: the pipeline cycle by cycle, the floorplan, the clocks, the power
grid, scan, and the protocol models of the context state and its pipelines.

Figures that rest on the SRAM models are estimates, because the fakeram
macros of the kit have a typical view only (0.7 V, 25 C, 218 ps clock to
output, 50 ps setup and hold on every input). They are marked "(estimate)".

Units
-----

Each unit is one module in ``rtl/``. SRAMs, clock gates and reset
synchronizers sit behind wrappers, and ``rtl/hre_pkg.sv`` holds the shared
constants, the verdict codes and the buffer address map.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - header unit
     - ``hre_header``
     - ring of three beats, record framing, header fields from a 64-byte
       window of the current and previous beat, rules 3 to 6 of the verdict
       list
   * - range-merge unit
     - ``hre_range_merge``
     - context phases, state macros, rule 7 and rules 8 to 11, forwarding,
       cut handling
   * - verdict port
     - ``hre_verdict``
     - ``vrd_`` output registers, release pulses
   * - payload delay
     - ``hre_payload_delay``
     - holds beats until their records' decisions, forms one payload
       segment a cycle
   * - write unit
     - ``hre_write``
     - rotation, open-word merge, write queue, merge reads, two write lanes,
       walk requests
   * - buffer bank
     - ``hre_buffer_bank``
     - 16 buffer macros, address map, write lanes, two registered read
       paths by macro parity
   * - extension walker
     - ``hre_walker``
     - walk queue, ClientHello and extension walk, name copy
   * - SNI queue
     - ``hre_sni_queue``
     - name store macro, descriptor FIFO, ``sni_`` output slice
   * - control registers
     - ``hre_csr``, ``hre_counters``
     - AXI4-Lite slave and limits (control domain), event counters (core
       domain)

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents
   * - fragment buffer
     - ``fakeram7_256x256``
     - 16
     - 64 contexts of 2 KB, 64 words of 32 bytes each
   * - range list
     - ``fakeram7_64x256``
     - 1
     - eight ranges per context, each a valid bit, an 11-bit start and a
       12-bit end
   * - context state
     - ``fakeram7_64x28``
     - 2
     - epoch and message length in one, message sequence in the other, read
       and written together
   * - SNI queue
     - ``fakeram_256x64``
     - 1
     - name bytes, eight a word

Word w of context c lives in buffer macro (c / 4 + w) mod M at address
{c mod 4, w}, where M is the number of buffer macros, a quarter of the number
of contexts. The map is one-to-one for every M from 12 to 16. In macro m, the
contexts with one value of c mod 4 hold word w only in group (m - w) mod M,
so each of the 256 addresses of a macro serves exactly one word of one
context. A fragment's consecutive words land in consecutive macros, which
alternate in parity when M is even, and a context's words share a macro only
M words (384 to 512 bytes) apart. At 64 contexts each context has four words
in every macro. Words 0 to 3 of every context lie in the same macros as with
the map of release 1.0, which kept a context in four macros.

Every macro is single-port without a byte mask, so a partial word is written
by a merge read, a merge and a full write. The phases of the 64 contexts stay
in flip-flops, so a core reset makes every context idle at once and no memory
is ever read before it was written.

Pipeline
--------

The verdict codes and the rules that choose them are given in Spicebush-HRE
interface, and ``hre_pkg`` names the codes ``VRD_ACCEPT`` to
``VRD_SKIPPED``. Cycles are counted from H, the cycle in which the beat that
completes a record's header is accepted. P is the cycle of that header's pass
through the header unit, H + 1 at best.

.. list-table::
   :header-rows: 1

   * - cycle
     - header unit and range merge
     - payload and write side
   * - P
     - header pass, with fields extracted and classed, and a state read for
       a packet's first record whose context is assembling
     -
   * - P + 1 (M1)
     - rule 7 checks against ``MSG_LIMIT``, and the context's phase and
       state loaded for M2
     - the beat leaves the ring after its last pass
   * - P + 2 (M2)
     - verdict, clip to the recorded length, merge, compaction, completion,
       phase update, all from registers
     - the beat waits in the payload delay
   * - P + 3
     - ``vrd_`` drives the verdict, and the state of an ACCEPT, RESTART or
       COMPLETE is written to the state macros
     -
   * - P + 4
     - the decision (clipped range and held-neighbour flags) reaches the
       payload delay
     - one payload segment a cycle to the write unit
   * - P + 5 on
     -
     - rotation, open-word merge, write queue, merge reads and lane writes,
       then the walk request after the completing message's last word
       write

P is later than H + 1 only when the beat waits behind extra passes of the
beat before it, when its record is the second to fourth header of its beat,
or when a packet's first record is held for the state port (up to three
cycles, below). No beat is accepted in a cycle in which a first record may
be held, so P is at most H + 6 and ``vrd_`` pulses at H + 9 at the latest,
which is the verdict limit of Spicebush-HRE interface.

Range update
~~~~~~~~~~~~

The range update is the state-dependent step. M2 works from one register,
the loaded state, and its result is loaded back for the next record of the
same context in the same edge, so a fragment's update, with forwarding to the
next fragment of its context, completes in the two cycles M1 and M2. The
state for M2 is taken from the first source in this order:

1. the result of the record now in M2, when it has the same context;
2. the kept state, the result of the last record that passed M2, when its
   context matches (this forwards across packets);
3. the macro read data, for a packet's first record whose context is
   assembling.

Records after the first in a packet never read the macros, because they share
its context. A context that is idle or busy needs no state. The clip to the
recorded message length is made in M2 with the forwarded length, since M1
cannot know a length that the record ahead of it records in the same cycle.

The three state macros are driven together with one address, and each has a
single port. A write takes the port in the cycle after its record's M2, and
only ACCEPT, RESTART and COMPLETE write. A packet's first record whose read
meets a write waits one cycle, with ``rec_tready`` low, and tries again. Up
to three writes can follow one another, so the wait is up to three cycles.
The protocol model found the three-cycle case (section Protocol models).

The phase of each context is held in flip-flops, looked up in M1 and updated
after M2. M1 takes the same cycle's M2 result or a cut that drops the
context, and a release of the same cycle wins over both, so the phase seen in
M2 is always the newest.

Write side
~~~~~~~~~~

The payload delay holds each beat until the decisions of every record in it
are known, then hands the write unit one segment a cycle: the tail of the
record that continues from the previous beat, then one slot for each record
whose header ends in the beat, stored or not. The write unit rotates the
segment to its offset within a word. A partial word is kept in the open-word
register, and the next segment of the same word, for example a contiguous
fragment of the same context, merges there without a read.

Words leave the open word into a write queue of nine entries. A push to a
word that is already queued merges into that entry, which is how a merge read
of a word still in the queue takes the queued bytes. An entry whose other
bytes are held (a held byte elsewhere in its word, not only next to the
fragment) issues a merge read before it may be written.

The bank has two read paths, one for the even buffer macros and one for the
odd, and the write unit issues up to one merge read on each path per cycle.
A write of a word lands in the lane of its macro's parity in the same way, so
two words of one beat, which are in macros of opposite parity, are written in
the same cycle. The two edge words of a fragment that spans a word boundary
are also in macros of opposite parity, so both of its merge reads are issued
in one cycle. A lane never writes the macro that the merge read of its own
parity uses in the same cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - merge read
     - write
   * - t
     - entry selected, one for each path
     - entry selected, one a lane, not the macro read on the lane's path
   * - t + 1
     - request presented to the bank from flops
     - word presented from flops, landing at the end of the cycle
   * - t + 2
     - macro output into the channel register at the channel mouth
     -
   * - t + 3
     - the four channels of the path's parity ORed into its read register
     -
   * - t + 4
     - data valid (``BANK_READ_LATENCY`` is 3 from presentation) and merged
       into the entry's free bytes
     -

The queue is sized for fragments that each need two merge reads. An entry
is held for 3 + ``BANK_READ_LATENCY`` = 6 cycles, from the push to the
write, and can be taken again in the next cycle, so 7 cycles. The two words
pushed in one cycle are one fragment's last word, which waits in the open
word, and the next fragment's first word. When the gaps between fragments
are 96 bytes apart, those two words lie in macros of one parity, so both
reads need the same path and one of them waits a cycle. Such a fragment
takes 7 + 8 = 15 entry cycles. Eight entries would take one every 15 / 8 =
1.88 cycles, and in the testbench they took one every 2.0 cycles, because a
segment is taken only while two entries are free. Nine entries take one
every 15 / 9 = 1.67 cycles. A 27-byte record, the shortest whose payload
can need two reads, is allowed 27 / 32 + 1 = 1.84 cycles.

The walker's read takes the path of its macro's parity when no merge read
uses that path and its macro is not written in that cycle, so a fragment
always goes first. A walker read of an even macro can therefore proceed
beside a merge read of an odd one. The walker receives the register of
the path that it read, through a 2:1 select after the two read registers.

With an odd number of buffer macros (52 or 60 contexts) the last macro and
macro 0 are both even. Every context's message then wraps from the last macro
to macro 0 inside it, between words M - c / 4 - 1 and M - c / 4 and every M
words after, so a fragment across that boundary needs both of its reads on the even path and takes two cycles for
them. At 64 contexts there are 16 macros and this does not occur.

The walk of a completed message is requested in the cycle after the last
word write of that message was presented, once no queue entry and no open
word of its context remain. A record cut short after COMPLETE requests a walk
with the cut flag at once, and the walker then sends status 2 without
reading. Up to eight walk requests wait in completion order, and segment
intake stops only while eight are waiting. A request whose last word needs a
merge read holds its entry for ``BANK_READ_LATENCY`` + 6 = 9 cycles from its
segment's take (push, read pick, request, three cycles of read, write pick,
release), and a packet of one beat and one record is allowed two cycles, so
five entries keep up with such packets and eight leave room for a read that
waits for its path. Because a packet carries one
context and a context is busy from its COMPLETE to its release, at most one
walk request joins in a cycle, and a packet of one short whole message leaves
the intake running. A stored fragment overwrites held bytes at the same offsets, so a
later copy of a byte wins.

Contexts
--------

A context moves through these phases. Idle, assembling and busy are the
range-merge unit's flip-flops, and the busy sub-phases are owned in turn by
the write unit, the walk queue, the walker and the SNI queue.

.. list-table::
   :header-rows: 1

   * - phase
     - entered by
     - left by
   * - idle
     - reset, open, MALFORMED, a cut after ACCEPT or RESTART, release
     - a stored ClientHello fragment (rule 8), with or without an open
   * - assembling
     - ACCEPT, RESTART
     - COMPLETE, MALFORMED, open, a cut after ACCEPT or RESTART
   * - busy, filling
     - COMPLETE
     - the completing record's end, whole or cut
   * - busy, walk queued
     - walk request (cut flag set by a cut)
     - the walker taking it, in completion order
   * - busy, walking
     - the walker
     - the descriptor and name bytes queued for ``sni_``
   * - busy, name queued
     - the walker
     - the last beat of its ``sni_`` packet accepted, then the release
       pulse

While a context is busy every record for it gets BUSY and changes nothing,
and an open for it is ignored. An open is judged only at its packet's first
record. If the context is released while the rest of that packet is still
arriving, the later records see an idle context and start a message, as any
fragment for an idle context does. A record cut short keeps its header's
verdict. Its cut after ACCEPT or RESTART drops the context, and its cut after
COMPLETE sends the walk request with the cut flag, so every COMPLETE still
ends in exactly one ``sni_`` packet and one release.

Throughput
----------

The record stream must take one beat a cycle plus at most one cycle for each
record, whatever the record sizes. Spicebush-HRE interface states this
requirement and the figure that the sustained workload measures for it
(section Throughput). These are all the causes of ``rec_tready`` falling:

.. list-table::
   :header-rows: 1

   * - cause
     - cycles lost
   * - core reset
     - the reset, then the cycles until ``rec_tready`` rises again, which
       Spicebush-HRE interface gives (section Clocks and resets)
   * - a further header ending in a beat after the current one
     - one for each extra header, a cycle late because the ring of three
       beats takes one more beat first
   * - a packet's first record whose context is assembling meets a state
       write in its pass
     - one for each such write, up to three in a row
   * - the payload credit runs out, when the beats in the ring, the hand-off
       register and the payload delay reach ``PAYLOAD_BEATS`` (7)
     - while the write side is slower than the input (the cases below)

A beat keeps its credit for at least six cycles, until its last record's
decision reaches the payload delay, so six credits sustain a beat a cycle and
the seventh absorbs jitter. The write side is slower than the input in
these cases, each within the allowance at 64 contexts:

- a beat with a tail and k new records takes 1 + k segment cycles against
  max(1, k) on the input side;
- fragments that each need two merge reads (held bytes on both sides, in two
  different words) are taken at one every 1.67 cycles or better, the rate
  that the write queue of nine entries allows when both reads of a cycle
  need one path (section Write side), against 1.84 cycles for the shortest
  such record.
- fills that each need a merge read and a write of one buffer macro. A
  26-byte record fills a 1-byte gap inside one word, so k such records of a
  packet whose words lie in one macro need 2k cycles of that macro against
  an allowance of ceil(26k / 32) + k. The two are equal up to k = 5, and the
  allowance is short from k = 6. At 64 contexts a context holds four words in
  each macro, so k is at most 4, and packets of four such fills, repeated
  over the contexts whose words lie in the same macro, run exactly at the
  allowance. A 27-byte record that fills a 2-byte gap across a word boundary
  needs a read and a write on each of two neighbouring macros, 2k cycles
  against ceil(27k / 32) + k, again equal at k = 4.
- segment intake stops while eight walk requests wait (section Write side).
  Single-beat packets whose record completes its message with a merge read of
  the last word hold a request for nine cycles each, so they are taken at five
  every nine cycles, against two cycles a packet. With four requests they
  were taken at four every nine cycles, below the allowance.

The testbench measures the allowance on these patterns and on the sustained
workload (Testbench, section Figures). Every figure is 100 times the beats
plus the handshake records over the cycles taken, so the requirement is met at
100 or more. The figures below are from ``make sim`` on the RTL of release
1.1, with the buffer address map (c / 4 + w) mod M, and are the same in the
bench check of sign-off and in both revisions. The figures of the frozen RTL
(commit 039ca63), which had one read path, are in the run record Sign-off of
the frozen RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - pattern
     - measured
   * - ``throughput_pct``
     - sustained workload, two runs
     - 117.48, 121.67
   * - ``throughput_short_pct``
     - 27-byte records with nothing held beside them
     - 166.96
   * - ``throughput_two_reads_pct``
     - 27-byte records that each fill a gap across a word boundary, so that
       every fragment needs two merge reads
     - 122.45
   * - ``throughput_two_reads_same_pct``
     - the same records with the gaps 96 bytes apart, so that both reads of
       a cycle need one path
     - 111.89
   * - ``throughput_two_reads_mixed_pct``
     - the same records with the gaps alternately 96 and 64 bytes apart, so
       that both reads of every other cycle need one path
     - 113.48
   * - ``throughput_gaps_pct``
     - the same records with the gaps 128 bytes apart
     - 113.74 (224 beats and 256 records in 422 cycles)
   * - ``throughput_aligned_26_pct``
     - packets of four 26-byte records whose 1-byte fills all lie in buffer
       macro M - 1, for each of the 16 contexts with four words there,
       behind 12 packets that fill the write queue first
     - 100.00 (64 beats and 64 records in 128 cycles)
   * - ``throughput_aligned_27_pct``
     - the same with 27-byte records whose 2-byte fills cross from macro
       M - 1 into macro 0
     - 100.00 (64 beats and 64 records in 128 cycles)
   * - ``throughput_complete_pct``
     - packets of plain records that end with a fragment completing its
       message at a beat start
     - 110.69
   * - ``throughput_whole_pct``
     - packets that each hold one whole 103-byte ClientHello
     - 125.00 (64 beats and 16 records in 64 cycles)
   * - ``throughput_complete_merge_pct``
     - single-beat packets, each with one 26-byte record that completes its
       message with byte 50, whose word needs a merge read
     - 102.44 (63 beats and 63 records in 123 cycles)

``throughput_aligned_pct`` is the lower of the two aligned figures. The
locked goals hold ``throughput_pct``, ``throughput_short_pct``,
``throughput_two_reads_pct``, ``throughput_complete_pct``,
``throughput_whole_pct``, ``throughput_complete_merge_pct``,
``throughput_gaps_pct`` and ``throughput_aligned_pct`` at 100 or more, and
the testbench fails a run in which any figure of the table is below 100. The
merge-completing window is held near 100 by the state port, since every
packet's first record reads the state while the records before it write
theirs (three packets, then three cycles held). With four walk requests it
gave 97.67 (129 cycles).

The aligned windows run exactly at the allowance, as the bound above says,
with the macro busy in every cycle of the window, so they have no margin. At
48 contexts (12 macros) every map puts six of a context's words in one macro,
and six 1-byte fills there need 12 cycles of that macro against 11 allowed.
``make sim-contexts CONTEXTS=48`` measures 93.62 in the 26-byte aligned
window and 99.46 in the 27-byte one, and its short run fails. This is a
known limit of the 48-context setting (Design review, Q1), and the design
stays at 64 contexts. At 52 to 60 contexts both aligned windows give 100.00,
and at 52 and 60 the 27-byte window crosses the wrap from the last macro to
macro 0, with both reads on the even path.

Name latency
~~~~~~~~~~~~

Spicebush-HRE interface gives the time from a COMPLETE to the first beat of
its name (section Server names). The walker takes one walk at a time, in
completion order, so a name behind other walks waits for each of them. A walk
of a message with ``server_name`` as its first extension, the extensions block's
length field ending by byte 63 and a name of at most 16 bytes takes at most 30
cycles from the walker taking it to the walker being free again:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - walk taken, first read requested
     - 1
   * - first word read and its neighbour, into the window
     - 5
   * - seven fields, from the session id to the server name entry, each
       fetched and executed from the window
     - 14
   * - at most two name words copied, with a read of the next word
     - 6
   * - descriptor queued and walker idle
     - 4

A name behind k such walks is therefore valid at most 30 k cycles after the
limit of an idle block. Behind a full walk request queue, k is 7. The SNI
queue holds 256 name words and 16 descriptors, so while fewer than 16 names
wait the walker never waits for ``sni_tready``, and each cycle with
``sni_tready`` low delays a name's first beat by at most one cycle.

The walker's read yields to a merge read on its path and to a fragment's
write to its macro (section Write side), so merge reads of other contexts add
to the time. With the gap-filling records of ``throughput_two_reads_pct``,
which take both read paths in four of every seven cycles, the first read of a
103-byte message waits up to four cycles. Under a sustained run of merge reads
on one path the walker waits for as long as the run lasts, so no bound is
given for other patterns.

Resets
------

Each reset pin is synchronized by two flip-flops in its own domain, and every
other register resets synchronously. What each reset clears, and what the
ports show during and after it, is given in Spicebush-HRE interface (section
Clocks and resets). The minimum lengths are derived here.

.. list-table::
   :header-rows: 1

   * - reset
     - needs
     - minimum
   * - ``core_rst_n``
     - two edges through the synchronizer, then one edge of synchronous
       reset, which clears every pipeline and queue at once, then two cycles
       so that a control-domain event in flight (a CLEAR lasts two core
       cycles) is seen whole or not at all, rounded up to whole ``ctl_clk``
       cycles
     - 8 ``core_clk`` cycles
   * - ``ctl_rst_n``
     - two edges through the synchronizer, one edge of reset, which drops
       an AXI4-Lite transfer in flight, and one spare cycle
     - 4 ``ctl_clk`` cycles (8 core cycles)

A reset of both domains together clears both sides, with the same minimums,
and the two may start and end in any order. A control reset alone leaves the
core running on the reset values of the limits. Because ``ctl_clk`` and
``core_clk`` are synchronous and every register changes only on a clock edge,
the core never samples a limit in mid-change. A core reset alone leaves the
registers readable, and the counters read zero.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - settings
   * - ``func``
     - ``core_clk`` 1.000 ns, ``ctl_clk`` 2.000 ns, synchronous, rising
       edges aligned
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - both clocks at 10 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1, eight chains

The control-to-core and core-to-control paths are ordinary single-cycle paths
of 1.000 ns and need no exception, because a control register holds its value
for two core cycles and a CLEAR is turned into one core event.

Floorplan
---------

Outline
~~~~~~~

The core is a 4:3 rectangle sized for 52% utilization, standard cells and
macros over the core area. The macro areas come from the kit's LEFs.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - area (um2)
   * - 16 buffer macros
     - 33.25 x 84.0
     - 44,688.0
   * - range list
     - 33.25 x 46.8
     - 1,556.1
   * - 2 context-state macros
     - 14.63 x 6.0
     - 175.6
   * - SNI queue
     - 16.72 x 42.0
     - 702.2
   * - macros
     -
     - 47,121.9
   * - standard cells, planning figure
     -
     - 6,000

With the planning figure the core needs (47,121.9 + 6,000) / 0.52 =
102,157 um2, so 369.1 x 276.8 um at 4:3. The floorplan script repeats this
sum on every netlist, from the cell area that the netlist reports, and rounds
the width to whole sites (0.054 um) and the height to whole rows (0.27 um).
The outline was fixed at RTL freeze, from the netlist of the frozen commit
039ca63, as the run record Second whole sign-off run and RTL freeze gives it.
That netlist has 8,217 um2 of cells, which gave a core of 376.704 x 282.420
um (52.02%) inside a die of 381.024 x 285.660 um, with margins of 2.16 um at
the sides and 1.62 um at the top and bottom. The layout settings now hold
these areas, so a later netlist keeps the outline and the floorplan check
reports its utilization. The netlist with the second read path has 55,973
standard cells of 8,643.7 um2, against 51,780 cells of 8,216.6 um2 at the
freeze, which gives 52.42% at the fixed outline.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The buffer macros stand in a north row and a south row of eight, each row
four facing pairs. A pair is macros m and m + 2, which have the same parity
and so share one write lane. Their pins face a shared vertical channel. The
north row is R180 and MX and the south row MY and R0, so each macro's clock,
address and control pins sit at the band end of its channel. A row takes
8 x 33.25 + 4 x 20 = 346 um of the 376.704 um core, which would leave a
middle gap of 30.704 um with neighbouring pairs abutted.

Neighbouring pairs stand back to back, with a gap of 0.144 um between macros
2 and 1 and between 6 and 5 in the north row, and between 10 and 9 and
between 14 and 13 in the south row. The macros' obstructions cover their
outlines on M1 to M4, and the technology LEF counts an obstruction at its
drawn width, so on M4 two facing macros are wide shapes that must be at least
0.072 um apart. Abutted, they break that rule, as the context-state macros
did. The gap is rounded up to 0.144 um, which is four M3 and three M5
tracks, so the moved macros keep their pins in the same place against the
vertical tracks. Taps cut the rows 2 um either side of a macro and a row
piece under 14 um is refused, so a gap between back-to-back macros must be
4 um or less, and it then holds no row.

The middle gap is what remains, 30.704 - 2 x 0.144 = 30.416 um, from 175.304
to 205.720 um. Its rows (26.352 um) are wider than the 14 um that a tap
needs. The pins stay where release 1.0 placed them, since the chip is wired
to them, so the north pins (177.168 to 203.820 um) lie 1.864 um or more
inside the gap, and the clock pins within 2 um of its middle. The floorplan
script measures the middle gap on the placed macros, after they have snapped
to the pin tracks, and stops if a north pin leaves it or a clock pin leaves
the clock span. ``make check-floorplan`` holds the placed design to the same
bounds. The band between the rows, 114.312 um tall
(85.680 to 199.992 um), holds the logic in data-flow order from west to east:
header unit, range-list macro, range-merge unit, the two context-state
macros, payload delay, the write unit, the bank's two read registers, the
walker, and last the SNI queue macro and the output slice. The range-merge
unit's cells are placed inside a fence that other cells keep out of. It
spans the region between the range-list and context-state macros from the
region's top down 53.2 um, and the rest of the region is capped at 40%
placement density. Both leave room for the ECO's cells, since every
cell must serve the function and no spare cells are placed. With an odd number of
buffer macros (52 or 60 contexts) the last macro stands alone with its own
channel.

Each bank channel's read register and select cells are kept in a placement
region at the channel's mouth, mostly on the band side, so that only 256 read
bits leave each channel. A strip of 30% placement density, 15 um high, runs
along the band's north and south edges, where both write lanes and the
channel outputs turn toward the middle of the band. The two context-state
macros stand one row apart, because abutted they give M4 spacing faults.

Channel width
~~~~~~~~~~~~~

Each channel is sized by the density bound, which says that no routing fits
in fewer tracks than the number of nets that cross a cut ("A Manhattan channel router with
good theoretical and practical performance", section 1, on density and
flux). Here the nets run along the channel, so the cut is horizontal, at the
channel mouth, and the tracks are the vertical ones. M3, M5 and M7 are all
vertical, and their tracks add up as in a channel routed on several layers of
one direction ("Detailed Routing (Part IV)", section on three-layer channel
routing). The nets that cross the mouth are:

.. list-table::
   :header-rows: 1

   * - nets
     - count
   * - write bus of the channel's lane (both macros have the same parity)
     - 256
   * - read bits after the channel's first mux stage, registered at the mouth
     - 256
   * - two macro addresses
     - 16
   * - two chip enables and two write enables
     - 4
   * - two registered read selects
     - 2
   * - clock
     - 1
   * - total
     - 535

The vertical tracks come from the technology LEF, less the power straps:

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks in 20 um
     - taken by straps
     - left
   * - M3
     - 0.036
     - 555
     - 0
     - 555
   * - M5
     - 0.048
     - 416
     - 89 (a pair of 0.216 um straps every 2.7 um, 12 tracks a pair)
     - 327
   * - M7
     - 0.064
     - 312
     - 64 (a 0.544 um strap every 3.125 um, 10 tracks each)
     - 248
   * - total
     -
     - 1,283
     -
     - 1,130

Holding the nets to about half the tracks leaves room for pin access, the
mux cells and buffers in the channel, and the tracks that the cells' own pins
use on M3. Half of 1,130 is 565, which holds 535 with 5% to spare. A channel
offers 56.6 free vertical tracks per um with these straps, so the bound needs
at least 2 x 535 / 56.6 = 18.9 um. With the plan's first grid (M5 pairs every
5.4 um, M7 only at the bump pitch) it offered 62.4 per um and needed 17.2 um.
The channel is 20 um, which holds both and leaves rows wide enough for taps.
The straps that the static drop needs (section Power grid) took most of the
margin, so if the router congests at the channel mouths, the M7 straps are
the first to leave the channels. The macro pins themselves are not denser
than the tracks. The 256 read pins of a macro lie along 37 um on M4, one
every 0.144 um, which is four M3 tracks, so the flux bound of the same
section is far below the density here.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - pins
     - layers
     - span
   * - west
     - ``rec_``, ``vrd_``
     - 315
     - M4 (216), M6 (99)
     - across the band
   * - east
     - ``sni_``
     - 83
     - M4 (15), M6 (68)
     - across the band, facing the output slice
   * - north
     - ``csr_`` (98), clocks, resets, ``scan_`` (18)
     - 120
     - M5 (62), M7 (58)
     - the middle gap of the north row, clocks within 2 um of its middle

Buses are in bit order. Each pin's place and layer are those that the pin
placer chose for release 1.0 (commit 5591b3d), which ``flow/pins.csv`` keeps,
and the floorplan places every pin from that table. Signals route on M1 to M7, and M8 and M9 carry only the supply
mesh.

Timing budgets
--------------

Release 1.2 is the 1 GHz grade of the block. ``core_clk`` runs at 1.000 ns
and ``ctl_clk`` at 2.000 ns, synchronous, with rising edges aligned. Setup is
checked at the slow corner with 35 ps of setup uncertainty and a 5% late
derate on every cell and wire, 10% on the macros, whose views are typical
only. A path between two registers of one clock meets setup when

.. code-block:: text

   1.05 x (clock to output + logic + wires) + setup <= period - 35 ps

A core path therefore has 965 ps for its derated delay and its capturing
register's setup, and the clock skew between its two registers adds to this
or takes from it. The budgets below take the derate as 5% of the delays that
they list, or as 5% of the cycle where a whole cycle is shared out. Figures
through the macros are estimates, because the kit gives them a typical view
only.

Range update
~~~~~~~~~~~~

M2 runs from the loaded state register through the eight range comparisons,
the merge, compaction, completion and the verdict into the kept-state and
loaded-state registers, and its result is loaded back for the next record of
the same context. Its budget is the 1,000 ps cycle less 35 ps of uncertainty,
50 ps of derate (5% of the cycle), 50 ps clock to output and 15 ps setup,
which leaves 850 ps for the logic and its wires. The same sum gave 1,016 ps
in release 1.1 at 850 MHz, with 60 ps of derate, and the loop therefore has
166 ps less. M2 stays a loop of one cycle, because back-to-back records of
one context must see each other's results within the two-cycle update.

The state read path, from the macros beside the unit through the source mux
into the loaded-state register, needs 218 ps (estimate) plus about 150 ps of
mux and wire. With the derates and the 15 ps setup that is 412 ps, which
leaves 553 ps of the 965 ps (estimate). The state macros' address and chip
enable are decoded in P from the ring's context index and the phase flops,
and need the macros' 50 ps setup (estimate).

In release 1.1 the ECO revision added a key and length comparison to M2.
That path had +31.0 ps in the flow's routed timing, and the ECO revision's
worst path +51.7 ps in sign-off (run record Release 1.1). At 1 GHz they are
145.5 and 124.8 ps short as they stand, and the worse figure is the one
budgeted (Design review, S3). The comparisons therefore move to M1, and M2
adds only a select and a gate of the phase bits ahead of the class bit
(section Functional ECO), placed in the room that the region's lower density
leaves.

Read path
~~~~~~~~~

The read path runs from a buffer macro through two mux stages to the read
registers that the write unit and the walker take. It did not fit in one
cycle, because synthesis merged the first mux stage across channels and 512
read bits left each channel (run record First placement at 850 MHz, on the
RTL as it stood shortly before commit 9e8952f). The first stage was therefore
registered at the channel mouth, and the read latency became three cycles.
With the second read path, the second stage is an OR of the four channels of
one parity into that path's read register. Both registers feed the write
unit, and the walker takes one of them through a 2:1 select after the
registers, so 512 read bits leave the read registers where 256 did before.
Both macros of a channel have the same parity, and each channel still sends
256 read bits out.

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
   * - macro clock to output (estimate)
     - 218
   * - first mux stage, an AND-OR of the channel's two macros
     - 40
   * - wire from the farthest read pin to the channel register (up to 84 um)
     - 80
   * - register setup
     - 30
   * - total, macro to channel register (estimate)
     - 368
   * - derate, 10% of the macro and 5% of the mux and wire
     - 28
   * - left of the 965 ps (estimate)
     - 569
   * - channel register clock to output
     - 50
   * - wire from the farthest channel mouth to the read register (up to
       about 190 um, buffered)
     - 200
   * - OR of the four channels of one parity
     - 60
   * - register setup
     - 30
   * - total, channel register to read register
     - 340
   * - derate, 5% of the register, wire and OR
     - 16
   * - left of the 965 ps
     - 609

Both segments leave more than half of the 1,000 ps cycle after the derates.
The segment figures are budgets, not measured paths, and the margin is there
for the slow corner on the cells and for the detours of the routed wires.
The run records give the measured slack.

Write bus and macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's 256-bit bus leaves flops in the write unit and reaches the eight
macros of its parity, four channels, up to about 190 um along the band and 44
um into a channel. Addresses, chip enables and write enables are decoded in
the request cycle from flopped requests.

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
   * - flop clock to output
     - 50
   * - request decode and address mux (addresses only)
     - 120
   * - buffered wire and fan-out to eight macros
     - 300
   * - macro setup (estimate)
     - 50
   * - total (estimate)
     - 520
   * - derate, 5% of the flop, decode and wire
     - 24
   * - left of the 965 ps (estimate)
     - 421

The buffered wire across the band is the least certain segment, and the
421 ps left is more than that segment's own budget.

Port budgets
~~~~~~~~~~~~

The budgets outside the block stay in picoseconds at 1 GHz, because they
come from the neighbours' wires and registers. Sign-off counts them from the
mean clock arrival at the block's registers, not from the clock pin. An
input's data arrives at its pin the budget after that mean arrival, and an
output's data must reach its pin the budget before the next one. What is
left inside is the period less the budget and the 35 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block (ps)
     - left inside (ps)
     - left inside in release 1.1, 850 MHz (ps)
   * - ``rec_``, ``vrd_``
     - ``core_clk``
     - 470
     - 1,000 - 470 - 35 = 495
     - 671.5
   * - ``sni_``
     - ``core_clk``
     - 590
     - 1,000 - 590 - 35 = 375
     - 551.5
   * - ``csr_``
     - ``ctl_clk``
     - 1,060
     - 2,000 - 1,060 - 35 = 905
     - 1,257.9

Two more terms come off what is left. The first is the port register's
offset from the mean arrival, when it shortens the path, which is the case
for a capturing register whose clock comes early or a launching register
whose clock comes late. Sign-off holds the clock arrival at every register
on a port path within 5% of the period of the mean, which is 50 ps on
``core_clk`` and 100 ps on ``ctl_clk``. The second is the derate, 5% of the
delay inside. At the offset's bound a stream or verdict port keeps
(495 - 50) / 1.05 = 424 ps of delay inside, an SNI port
(375 - 50) / 1.05 = 310 ps and a control port (905 - 100) / 1.05 = 767 ps.
The port registers must therefore stand at their pins and close to the mean
arrival, and the SNI ports, the tightest, can take little logic between the
pin and the register (Design review, S1).

Clock crossing
~~~~~~~~~~~~~~

A path from a ``ctl_clk`` register to a ``core_clk`` register is launched
on a control edge and captured on the next core edge, 1.000 ns later. A path
the other way is tightest when it is launched on the core edge halfway
through a control cycle, and it is captured on the next control edge, again
1.000 ns later. Both directions are therefore single-cycle paths of
1.000 ns, with the budget of a core path. Hold is checked on the common edge
in both directions, so it does not depend on either period. The crossing
needs no exception, because a control register holds its value for two core
cycles and a CLEAR reaches the core as one event.

Against release 1.1
~~~~~~~~~~~~~~~~~~~

Every core path has 176.5 ps less than in release 1.1 (1,176.5 to
1,000 ps), and every control path and AXI4-Lite port path 352.9 ps less
(2,352.9 to 2,000 ps). The uncertainty, the derates and the port budgets do
not depend on the period, so a path's slack at 1 GHz is its slack in release
1.1 less the whole difference, and that is how paths are ranked for the
grade. Release 1.1's worst setup slack in sign-off, +60.7 ps (run record
Release 1.1), becomes -115.8 ps, and its layout does not close at 1 GHz as
it stands.

A layout that closes at 1 GHz also closes at 850 MHz. At the longer periods
every setup path gets its 176.5 ps or 352.9 ps back, the port budgets are
the same picoseconds, and the bound on the port registers' offset, a share
of the period, is wider. Hold is checked on the common edge, within a domain
and across the crossing, and is the same at either period. The macros and
cells draw less power at 850 MHz, and the static drop is lower too. The
1 GHz grade therefore covers the 850 MHz part.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis maps the logic to RVT and LVT cells, and the clock tree is built
of SLVT buffers (section Clocks). After the clock tree, a step of its own
(``flow/vt.tcl``) swaps cells between the flavours by setup slack, without
sizing, buffering or moving them. Cells on paths with less than 50 ps of
slack move to a faster flavour, SLVT included, and cells with slack to spare
move to a slower one, which saves leakage. Faster cells shorten the hold
paths too, and the step then repairs hold at the slow and fast corners. The
repairs after this step use no SLVT, and the SLVT share stays as the step
left it. SLVT is limited to 25% of cells, for the chip's leakage budget,
and the step stops with an error when its share passes 20%, which keeps
room under that limit.

The step is needed because RVT and LVT alone are not enough at 1 GHz. With
them, the paths that repair left after the clock tree kept 2 to 16 ps of
setup slack before routing in the layouts of run record Closing the base
revision at 1 GHz, and global routing takes about 50 ps more. Setup repair
and this step hold ``scan_en`` at 0, as sign-off does in the functional
mode, because the scan enable's paths are timed only in shift at 10 ns.
The run record gives the SLVT share, the slack and the leakage that the step
reaches.

Clocks
------

Both trees start at the clock pins in the middle of the north gap and run
down the gap into the band, then east and west along it. Every macro's clock
pin lies on a band edge, at the mouth of its channel, so one tree in the band
reaches all 20 macros and every flip-flop. The farthest sinks are 350 to 370
um from the pins, counting along the routes (350 um to the clock pins of the
south-west pair). The 350 ps insertion limit leaves about 1 ps per um, so the
trees use strong buffers and trunks on M6 and M7 rather than the tree
builder's defaults.

.. list-table::
   :header-rows: 1

   * - segment of ``core_clk``
     - budget (ps)
   * - pin to root buffer
     - 20
   * - trunk on M6 and M7, about 280 um, four repeaters
     - 130
   * - branch to a channel mouth or a row cluster, up to 90 um
     - 60
   * - clock gate
     - 40
   * - leaf buffers and wires
     - 60
   * - total
     - 310

Skew stays within 80 ps on each clock, counting the macro clock pins as sinks.
``ctl_clk`` reaches only the control registers near the north gap and the
scan lockup latches. The project's own script measures insertion and skew on
both clocks.

The macro clock pins are taken off the nets before the tree is built. Each is
then fed by a buffer of its own at the pin, on the tree net whose arrival
suits it. The tree buffers are BUFx12 to BUFx24 in SLVT. In the runs of the
record Clock tree, routing and GDS (commit b28d42c), the feeds at the pins
brought the macros within 12 ps of the register mean, and SLVT took 30 to 40
ps off the insertion against LVT. On the frozen layout of commit 039ca63
(run record Sign-off of the frozen RTL), SLVT cells are 1.04% of the 70,681
cells, and the project's clock check measured, without derates:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (ps)
     - skew (ps)
   * - ``core_clk``
     - SS
     - 291.4
     - 41.3
   * - ``core_clk``
     - FF
     - 199.6
     - 37.3
   * - ``ctl_clk``
     - SS
     - 70.4
     - 5.3
   * - ``ctl_clk``
     - FF
     - 44.8
     - 4.4

Power grid
----------

Rails run on M1 and M2. Straps run on M5 and M6 over cells and macros alike,
and the M5 straps reach the macros' M4 supply pins. M7 straps join them to a
mesh on M8 and M9, whose straps are the block's supply pins.

The static drop is judged against the chip's bumps, not against every top
strap. The bumps are assumed at 50 um per rail on M9, the VSS array shifted by
half a pitch from the VDD array, and every bump where an M8 and an M9 strap of
its rail cross. The limit is 2% per rail, 14 mV of the 0.7 V typical supply,
from the bump to the cells.

At 1 GHz the macros are taken at 3.53 mW for each 256x256 macro and 1.18 mW
for each other macro, all active. These are release 1.1's planning figures
of 3 mW and 1 mW at 850 MHz, scaled by 1000 / 850, and they add up to
16 x 3.53 + 4 x 1.18 = 61.2 mW, against 52 mW in release 1.1. The cells'
power comes from the workload's activity at 1 GHz.

Release 1.1 gave 1.63% on VDD and 1.79% on VSS at 850 MHz in sign-off's
static IR check (run record Release 1.1). The drop grows with the current,
and at 1 GHz the VSS drop scales to about 1.79 x 1000 / 850 = 2.11%, over
the limit before the added leakage of the faster cells is counted (estimate).
The grid must therefore lower the drop by at least 5% (2 / 2.11 = 0.95),
inside the same outline and with the same feed-point pitch. The M8 and M9
mesh carries no signals, and it is widened first. Its straps go from 1.6 um
to 2.0 um, the widest that the technology allows on those layers, since
OpenROAD's pdngen stops with PDN-0107 on wider straps there.

A hand estimate shows where the drop goes. Over a buffer macro the load in
release 1.1 was 1.07 uW/um2 at 850 MHz, 3 mW over the macro's
33.25 x 84.0 um. At 1 GHz it is 1.07 x 3.53 / 3 = 1.26 uW/um2, 1.80 uA/um2
at 0.7 V. The sheet resistances are taken from the platform's RC settings
(M5 0.46, M6 0.38, M7 0.40 ohm per square, and M8 and M9 assumed no better
than M7). Each bump
feeds 50 x 50 um, 4.50 mA at this load. Each of its four arms on M8 and M9
carries a quarter, 1.12 mA, drawn off evenly along 25 um of 2.0 um strap,
whose resistance is 0.40 x 25 / 2.0 = 5.0 ohm, and drops half of the
current times that resistance, 2.8 mV. The other layers are worked the same
way.

.. list-table::
   :header-rows: 1

   * - path, at 1 GHz
     - M7 straps every 50 um per rail (bump pitch)
     - M7 straps every 6.25 um
   * - M9 and M8 from the bump, four arms of 25 um, 2.0 um wide
     - 2.8 mV
     - 2.8 mV
   * - M7 from an M8 crossing, 25 um each way
     - 20.7 mV
     - 2.6 mV
   * - M6 to the nearest M7 strap
     - 4.0 mV
     - 0.1 mV
   * - M5, M2 and M1 to the cells and macro pins
     - 0.7 mV
     - 0.7 mV
   * - total
     - 28.2 mV (4.0%)
     - 6.2 mV (0.9%)

Every term grows with the load by 3.53 / 3 against release 1.1. The M8 and
M9 term also falls by 1.6 / 2.0 with the wider straps, from 3.5 mV with
straps of 1.6 um at this load to 2.8 mV, which takes the estimate with M7
every 6.25 um from 6.9 to 6.2 mV. M7 straps at the bump pitch alone break the
limit, so they are placed every 6.25 um, with M5 straps of 0.216 um and M6
straps every 2.7 um.

The hand estimate is lower than sign-off's figure, because it leaves out the
vias, the cells' own rails and the denser logic of the band. Its 0.7 mV from
the wider straps is about what the scaled drop of release 1.1 must lose,
14.7 mV (2.11% of 0.7 V) against 14 mV, with nothing left for the added
leakage. The margin is therefore thin (estimate).

Each rail therefore also gets a second M8 strap in every 50 um, 6.25 um (one
M7 strap pitch) beside the other rail's bump row, where the deck's spacing to
the 2.0 um straps holds (at 4 um apart pdngen leaves them out). M7 then runs
at most about 16 um to an M8 strap of its rail instead of 25 um, and the M7
term, which grows with the square of that run, falls to about 0.4 of its
value (estimate). M8 carries no signals, so the added straps cost no
routing. The bumps stay where they were, one where a bump-pitch M8 strap and
an M9 strap of the rail cross, and the feed points are the same 83.
Sign-off's ir check of the 1 GHz layout, with the macro power above and the
workload's activity, gave 1.63% on VDD and 1.79% on VSS, the figures of
release 1.1 at 850 MHz (run record Closing the base revision at 1 GHz).

Scan
----

Every flip-flop except the four of the reset synchronizers is a scan flop,
stitched after global placement into eight chains of balanced length, each
ending on a ``core_clk`` flop near the north edge. A chain that passes from
``ctl_clk`` flops to ``core_clk`` flops has a lockup latch there. The macros
are not in a chain. ``scan_en`` is also the clock gates' test enable, and
``scan_mode`` makes the reset pins drive the synchronous resets directly.
On the frozen layout of commit 039ca63 the stitch made eight chains of 1,827
and 1,828 flops (run record Sign-off of the frozen RTL), so one load takes
1,828 shift cycles, 18.3 us at 10 ns. ``make netlist-sims`` flushes every
chain of the routed netlist in the simulator.

Protocol models
---------------

Two Murphi models check the per-context protocol and the two pipelines that
read and write its state. They were committed after the first RTL of the
range-merge unit (commit 48cd2e1, after 9e8952f), not before it, and they
follow the cycle decisions of that RTL. ``make model`` generates, compiles
and runs them and fails if either finds an error. ``make model-faults`` runs
each known fault and passes only if every one is found. Both run outside CI.
The figures below are from ``make model`` on the models of commit 48cd2e1,
which the frozen commit 039ca63 keeps unchanged. No run record was written
for them.

.. list-table::
   :header-rows: 1

   * - check
     - size
     - states
     - time
     - result
   * - ``message``, the per-context protocol
     - 2 contexts, messages of 4 or 5 bytes, 2 ranges, 2 message
       generations
     - 4,198,820
     - 198 s
     - no error
   * - ``pipeline_range``, range update cycle by cycle
     - 2 contexts, 2-byte messages of 1 or 2 bytes
     - 141,998
     - 22 s
     - no error
   * - ``pipeline_merge``, edge merge cycle by cycle
     - 2 contexts, one 3-byte word each, 2 queue entries, 2 waiting
       decisions
     - 491,338
     - 105 s
     - no error

The message model (``model/message.m``) holds each context's phase, ranges
and stored bytes, the record in flight, the walk queue, the walker, the name
queue and the order of completions. Its messages are the packet start with or
without an open, a ClientHello fragment header, any other header, a record's
end, its cut, a cut inside a header, the packet end, the walk, the queued
name, the sent name with its release, and one core reset anywhere on a path.
A message that a phase does not expect is an error. It checks that each busy
sub-phase has exactly one owner, that every busy context owes exactly one
name, that names leave in completion order, that a walk reads only bytes of
its own message that were written, that no assembling context holds its whole
message, and, as liveness, that every completed message is released.

The pipeline model (``model/pipeline.m``) steps one core cycle per rule, with
the record offered and the release chosen freely in each cycle. Its range part
has the state macros with one port, the pass with its hold, M1's source
choice, M2, the kept state and the write a cycle after M2. It checks in M2
that every record of an assembling context sees exactly the state that its
context's previous record left. Its merge part has the waiting decisions, the
write queue with merging, merge reads with the bank's latency, the two lanes
with the macro rule, the bank bytes and the walk request. It checks that the
walk reads only bytes of the current message that have landed, that no write
is left for a walked context, that a word is held by one queue entry, and, as
liveness, that the pipelines always drain.

What the models leave out, to stay within five minutes each:

- the two pipelines are checked one at a time, each with the other made
  atomic, so their coupling is covered only through the range part's check
  that M2 sees the state of record order, which is what the merge part takes
  as its input;
- the pipeline model has no cuts, opens, restarts or stale records (the
  message model has them) and reads the phase in M2, where the RTL looks it
  up in M1 with forwarding;
- the merge part has one word per context, so the open-word register, two
  words in one segment and the odd-macro case are left to the testbench;
- the merge part picks one merge read a cycle, as the bank did before the
  second read path, so the two paths and the lane exclusion of each path's
  macro are left to the testbench and to the bank's assertions;
- the models are checked at two contexts, the smallest size at which
  records of different contexts collide. A check at three contexts is not
  part of ``make model``, and none is recorded.

What had to be decided while writing them:

- A ClientHello fragment for an idle context starts a message whether or not
  an open came first. Without it, a fragment after a core reset or after a
  drop is a message that no state expects.
- A one-fragment newer message is COMPLETE, not RESTART, else the context
  holds its whole message and never walks.
- The walk is requested only after the completing record has ended without a
  cut, and a cut after COMPLETE goes through the walk queue, not straight to
  the name queue, else names leave out of completion order.
- A release in the middle of a packet whose open was ignored lets the
  packet's later records start a message. Spicebush-HRE interface said that
  every record of such a packet gets BUSY, which held only without a
  release.
- The state for M2 is chosen by context, across packets, from M2's result,
  then the kept state, then the macros, and the clip is made in M2.
- A packet's first record can be held for up to three cycles by state writes.
  The model found it with single-record packets for contexts 0, 1 and 1, one
  a cycle, the first two starting messages and the third completing context
  1, followed by a packet for context 0, whose pass waits for all three
  writes. Spicebush-HRE interface said one cycle.

Each fault below was put into the models and found. The testbench runs that
cover the findings are named in Design review. The three-cycle hold that
``pipeline_read_beside_write`` stands for has no directed testbench case,
which is an open testbench item.

.. list-table::
   :header-rows: 1

   * - fault (``make model-faults`` name)
     - found as
   * - ``message_cut_keeps_context``: a cut after ACCEPT keeps the context
     - a walk of a byte that was never written
   * - ``message_restart_hides_complete``: a whole newer message gets
       RESTART
     - an assembling context holding its whole message
   * - ``message_walk_at_header``: the walk is queued at the COMPLETE header
     - bytes stored into a context under walk
   * - ``message_cut_skips_walk_queue``: a cut COMPLETE goes straight to the
       name queue
     - names out of completion order
   * - ``message_idle_needs_open``: a fragment for an idle context needs an
       open
     - a fragment that no state expects
   * - ``pipeline_forward_in_packet``: forwarding only inside a packet
     - a packet's first record taking state that was never written
   * - ``pipeline_clip_in_m1``: the clip made in M1
     - held bytes past the recorded length
   * - ``pipeline_read_beside_write``: no hold when a read meets a write
     - a packet's first record taking state that the meeting write had not
       yet stored
   * - ``pipeline_no_queue_merge``: no merge into a queued word
     - a full write overtaken by an older partial write whose merge read was
       in flight, and a walk of a byte lost that way
   * - ``pipeline_walk_before_writes``: the walk requested at the last
       segment
     - a walk of a byte that has not landed

Functional ECO
--------------

The ECO revision changes one verdict rule. A fragment of the recorded message
whose message length differs from the recorded one gets MALFORMED and drops
the context, where the base revision clips the fragment to the recorded
length (rule 11 in Spicebush-HRE interface). The pipeline and its cycles are
the same in both revisions.

The change ends in M2 of the range-merge unit. The fragment class that the
verdict rules read is turned to malformed when all of these hold:

- the fragment's (epoch, message sequence) equals the loaded state's;
- its message length differs from the loaded length;
- the context is assembling on entry to M2.

The first condition limits the check to the same message, so an older
message is still STALE and a newer one still restarts. The third leaves an
idle context to rule 8, because an idle context holds no message and its
loaded state is left from an earlier message or was not read at all. A
malformed class already leads to the MALFORMED verdict, the drop and its
count, so nothing after M2 changes.

At 1 GHz the two comparisons cannot stay in the M2 loop (design review
finding S3). The recorded epoch, sequence and length change only when a
record opens or restarts the context, so M1 compares the fragment with both
states that M2 can load: the record ahead, which is in M2 at that time and
replaces the state if it stores, and the held state, taken as the source mux
takes it (the held source, else the kept state, else the state macros' read
data). Three flops register the results: the comparison with the record
ahead and the one with the held state for a forwarded record, and the one
with the held state for a looked-up record. None is set for the first record
of an opening packet. M2 then only selects by whether the record ahead
stored, and gates the result with the phase bits. A merge keeps the message
and length that it held, so "stored" serves for "set the length".

The RTL change is a patch, ``eco/range_merge.patch``, which the build applies
to a copy of the frozen RTL, so the frozen RTL and scripts still rebuild the
base revision. The layout change is a script on the routed base layout. It
adds the M1 comparison cells beside the registers that feed them, the three
flops, each a scan flop on the clock leaf of the nearest range-merge register
and in that register's scan chain right after it, the M2 select beside the
registers that it serves, and one gate that forms the new class bit. Each
header bit that M1 compares reaches the comparison cells through a buffer
beside its register and a second one in a row under the range-list macro,
from where it passes below the macro. The script then moves the loads of bit
0 of the class register, other than the register's own next-state logic and
its scan successor, to the new bit. It places the added cells with every
other cell locked, routes the changed nets again, or every net globally where
the incremental route leaves overflow, and stops on any overflow that
remains. Macros, the clock tree's buffers, pins and ports stay as they are.
The cell counts and the timing are given in the ECO's run records (Closing
the base revision at 1 GHz, and Sign-off of release 1.4).
