Design review
=============

Before any design work the plan was reviewed against the requirements alone,
by working concrete cases through it and recomputing its budgets. R1 to R8 are
the faults found that way and R9 to R14 those of a second reading of the
plan. Every one was fixed in the plan. R15 comes from working cases through
the functional ECO in the same way, since the ECO changes the range update.
R16 is a throughput miss that the testbench's short run found after RTL
freeze, and that was fixed in the RTL. R17 to R19 come from the same kind of
review of the architecture after the second read path and the walk request
queue. R17 and R18 were confirmed by directed tests and fixed in the RTL. R19
stays open and is listed in ``signoff/pending``. R20, found while answering
R17, was fixed in release 1.1 by a new buffer address map, whose own review
gave Q1 to Q4. S1 to S4 come from the review of the release 1.2 change, the
1 GHz grade, which worked cases through the plan by hand.
The last column names the testbench runs (``+test=NAME``), the protocol model
checks (``make model`` and the fault that ``make model-faults`` must find) and
the run records that cover each row.

The frozen RTL of commit 039ca63 missed the throughput requirement (one beat
per cycle plus one cycle per fragment) for one pattern, a sustained run of
short fragments that each need two edge-word reads, because the bank had one
read port. The testbench's short run measured 93.39% of the allowance for it
in the run recorded as Sign-off of the frozen RTL. The requirement is now met
by a second read path, on which the buffer macros of even and odd index are
read separately, so that both edge words of such a fragment, which lie in
macros of opposite parity, are read in one cycle (Spicebush-HRE
specification, section Write side). ``+test=short`` judges that pattern and
gave ``FIGURE throughput_two_reads_pct`` 111.63 on the RTL with the two read
paths (R14).

Every testbench run named below passes on the RTL and bench of release 1.1
(commit 57cf38e, whose RTL and bench are those of commit 02e3704), in both
revisions, in the whole sign-off runs of ``make signoff`` in the run records
Release 1.1 (run 014, which also gave the layout of both revisions with zero
global-routing overflow) and Release run of release 1.1 (run 015). Earlier RTLs passed the
bench of their time: the frozen RTL of commit 039ca63 in the run recorded as
Sign-off of the frozen RTL, and release 1.0 (commit 5591b3d) in runs 012 and
013. ``make sim-contexts`` runs at
48 to 60 contexts are in Testbench, section Other numbers of contexts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A fresh context gets one 1,200-byte record at offset 0, 39 beats long,
       and its packet ends at beat 19. M2 gives COMPLETE at H + 4 and the cut
       shows at H + 19, so the MALFORMED that the plan promised cannot be
       given within 9 cycles, no walk may start, no ``sni_`` packet follows
       and the index is never released. 64 such packets stop the block.
     - serious
     - A record cut short keeps its header's verdict. A cut after ACCEPT or
       RESTART drops the context and counts in CUT. A cut after COMPLETE sends
       the walk request with the cut flag, so the ``sni_`` packet carries
       status 2 and the release follows. MALFORMED is given only for a cut
       inside a header.
     -
       - ``+test=cut``
       - ``make model`` message check, fault ``message_cut_keeps_context``
   * - R2
     - One packet of 44 records of 26 bytes (1-byte fragments, offsets 0 to
       43) for one context is allowed 36 beats plus 44 fragments, 80 cycles.
       With records two cycles apart it takes 88 (90.9%), and 14-byte
       records reach 72.7%.
     - serious
     - The header unit completes one header a cycle and passes a beat once
       for each header ending in it. Only a packet's first record reads the
       state macros, and later records take M2's result in the next cycle.
       SKIPPED records touch no state. The figure counts handshake records.
     -
       - ``+test=workload`` with ``FIGURE throughput_pct``, and ``+test=short``
       - ``make model`` pipeline_range check
   * - R3
     - Context 7 completes while ``sni_tready`` is held low for 2,000 cycles.
       The classifier sees only the west side and cannot tell when the index
       is free. An early open would clear the state under the walk and the
       policy engine would get the new flow's name for the old one.
     - serious
     - ``vrd_rel_valid`` and ``vrd_rel_tid`` pulse on the west side when the
       last beat of the context's ``sni_`` packet is accepted. Records and
       opens for a busy context get BUSY and change nothing.
     -
       - ``+test=busy``
       - ``make model`` message check (every completed message is released)
   * - R4
     - About 534 nets cross a 16 um channel mouth, which has 1,003 vertical
       tracks on M3, M5 and M7 after the M5 straps, half of them 502. Rows
       under 14 um beside a macro get no taps.
     - minor
     - Channels of 20 um, sized from the density bound in the
       specification (section Channel width).
     -
       - the derivation in Spicebush-HRE specification, section Channel width
       - run record First placement at 850 MHz (estimated overflow at the
         channel mouths while 512 read bits left each channel, fixed by the
         registered first mux stage)
       - zero global-route overflow, run records Clock tree, routing and GDS
         and Sign-off of the frozen RTL
   * - R5
     - Spare gates placed in the range-merge region drive nothing in the
       base revision, against the rule that every cell serves the function.
     - minor
     - No spare cells. The region around the range-merge unit is kept at a
       lower placement density as room for the ECO's cells.
     -
       - ``make check-floorplan`` in CI (region and density)
       - the functional ECO, whose added cells within the range-merge
         region join it and route with zero overflow, and whose frozen check
         passed:
         121 cells in runs 014 and 015 (run record Release 1.1), 327 cells
         at 1 GHz (run record Closing the base revision at 1 GHz), 371 cells
         in release 1.4 (run record Sign-off of release 1.4)
   * - R6
     - ``ctl_rst_n`` falls 30 ps before a core edge while M1 compares an
       1,800-byte message with a limit of 1,500 that resets to 2,048. The
       limit flops clear at an untimed moment, so the verdict and phase flops
       can capture different outcomes.
     - minor
     - Both resets are asserted and released through two-flop synchronizers,
       every other register resets synchronously, clocks run during reset,
       and the minimum reset lengths are derived in Spicebush-HRE
       specification, section Resets.
     - ``+test=resets``
   * - R7
     - With 48 contexts (12 buffer macros), ``rec_tid`` 48 maps onto context
       0's words and overwrites them. With 13 or 15 macros one macro has no
       facing partner.
     - minor
     - ``rec_tid`` at or above the number of contexts gets SKIPPED and stores
       nothing. An odd last macro stands alone with a channel of its own.
     -
       - none at 64 contexts. ``rec_tid`` has 6 bits and every index is a
         context, so no index is out of range and the rule cannot be
         exercised. ``+test=limits`` reports this and checks nothing for it,
         and the gap is listed in Testbench, section What is not checked.
       - ``make sim-contexts`` at 48 to 60 contexts: below 64, ``+test=limits``
         fills every context with a held name, sends whole, fragmented,
         opened and inverted messages to each index from the count to 63,
         all SKIPPED, then completes every context and compares every name
         byte on ``sni_``. Words that no context holds during the case are
         not checked (Testbench, section Indexes out of range). All twelve
         runs pass at 48, 52, 56, 60 and 64. An earlier run at 48 found that
         the walk queue's indices did not wrap at 48 entries, which was
         mended (run record Testbench at 48 contexts and the walk queue's
         wrap).
   * - R8
     - A fragment's edge word is still in the write queue when the next
       fragment's merge read of the same word is issued, so the read returns
       the old word and the merge loses the first fragment's bytes.
     - minor
     - A word pushed while the same word is queued merges into that entry,
       and its merge read fills only the bytes that no push carried.
     -
       - ``make model`` pipeline_merge check, fault
         ``pipeline_no_queue_merge``
       - ``+test=limits``, fragments sharing edge words back to back and out
         of order
   * - R9
     - Packet A of context 5 ends with a record in M2 while packet B of
       context 5 follows at once. B's first record read the state macros
       before A's result was written, and forwarding worked only inside a
       packet, so B loses A's fragment.
     - serious
     - The state for M2 is chosen by context, across packets: M2's own
       result, then the kept state of the last record, then the macro data.
     -
       - ``make model`` pipeline_range check, fault
         ``pipeline_forward_in_packet``
       - ``+test=limits``, back-to-back packets of one context
   * - R10
     - A cookie-restarted ClientHello arrives as one fragment with a newer
       message sequence, so it is both a restart and a whole message. Given
       RESTART, the context holds its whole message and never walks.
     - serious
     - COMPLETE wins over RESTART.
     -
       - ``make model`` message check, fault
         ``message_restart_hides_complete``
       - ``+test=limits``, one-fragment cookie ClientHello
   * - R11
     - A completing fragment of 1,200 bytes is cut 40 beats after its header.
       A walk queued at the COMPLETE header reads bytes that never arrived
       and can send a wrong name before the cut is seen.
     - serious
     - The walk is requested only after the record's full length has arrived
       without a cut. A cut sends the walk request with the cut flag instead.
     -
       - ``make model`` message check, fault ``message_walk_at_header``
       - ``+test=cut``, truncated completing fragment cut 40 beats later
   * - R12
     - A record for an idle context records message length 1,000 in M2. The
       next record of the context, with message length 1,200 and range
       [900, 1100), was clipped in M1 in the same cycle, before that length
       was known, so it holds bytes past the message.
     - serious
     - The clip is made in M2 with the forwarded length.
     -
       - ``make model`` pipeline_range check, fault ``pipeline_clip_in_m1``
       - ``+test=limits``, second record of a packet with another message
         length
   * - R13
     - After a core reset, or after its context was dropped, a flow sends its
       next fragment without an open. The plan gave no behaviour for a
       fragment to an idle context without an open.
     - minor
     - A ClientHello fragment for an idle context starts a message, with or
       without an open.
     -
       - ``make model`` message check, fault ``message_idle_needs_open``
       - ``+test=limits``, fragment for an idle context without an open, and
         ``+test=busy``, reuse of released contexts without an open
   * - R14
     - A beat of payload at an offset that is not word aligned spans two
       words, and so does every short fragment that crosses a word boundary.
       With one bank write a cycle, a stream of such beats runs the write
       side at half the input rate, and the payload delay fills.
     - serious
     - Two write lanes by macro parity, since consecutive words lie in macros
       of opposite parity. Facing pairs are macros m and m + 2, which share a
       channel and a lane. A merge read is made only when another byte of the
       edge word is held. The one read port of the bank, which took a short
       fragment that needs two merge reads at one every two cycles, is fixed
       by two read paths by the same parity, so both edge-word reads of a
       fragment are issued in one cycle. With an odd number of buffer macros
       (52 or 60 contexts), a fragment whose words wrap from the last macro
       to macro 0 would use the even path twice. The design is at 64
       contexts, where this does not occur.
     -
       - ``+test=workload`` with ``FIGURE throughput_pct``
       - ``+test=short``, which fails when ``FIGURE throughput_short_pct`` or
         ``FIGURE throughput_two_reads_pct`` is below 100 (111.63 for the
         fragments that each need two merge reads, against 93.39 with one
         read port)
   * - R15
     - ECO revision. Context 9 assembles ClientHello A (epoch 0, message
       sequence 0, message length 1,000), then a cookie-restarted ClientHello
       B (message sequence 1, message length 1,100) restarts it. A late
       retransmission of a fragment of A follows. A length check made ahead
       of rules 9 and 10, or against the recorded message whatever the
       fragment's message, finds 1,000 against 1,100 and gives MALFORMED,
       which drops B. A newer message with another length would likewise be
       dropped instead of restarting the context.
     - serious
     - The check applies only to the same message. M2 turns the class to
       malformed only when the fragment's (epoch, message sequence) equals
       the loaded state's and the context is assembling, so A's fragment is
       STALE by rule 9 and a newer message restarts by rule 10.
     -
       - ``+test=limits``, the ECO cases, run on both revisions (run record
         Walk request queue and sign-off of both revisions)
   * - R16
     - Each packet holds one whole 103-byte ClientHello for another context,
       back to back. Every record completes its message, and with one walk
       request held at a time segment intake stopped after each COMPLETE
       until the message's last word write was presented. A packet then took
       about six cycles against an allowance of five (four beats and one
       record), 77.67% of the allowance in the testbench's short run.
     - serious
     - Up to four walk requests wait in completion order, and intake stops
       only while all four wait. A packet carries one context and a context
       stays busy until its release, so at most one request joins a cycle.
     -
       - ``+test=short``, which fails when ``FIGURE throughput_whole_pct`` is
         below 100 (125.00 with the queue of walk requests)
   * - R17
     - Post-freeze review. The two pushes of a cycle are the previous
       fragment's high word and this fragment's low word. 27-byte records
       that fill 2-byte gaps 96 bytes apart put both on one read path, and
       the write queue of eight entries took a fill every 2.0 cycles against
       an allowance of 1.84 (96.19 in ``+test=short`` over 32 packets).
     - serious
     - The write queue has nine entries, which covers the read that waits
       for its path. Pushing a record's last word with its first put every
       pair on opposite paths but still gave 97.36 on mixed gaps, because a
       write then waits for a read of its macro, and was not kept.
     -
       - ``+test=short``, which fails when ``FIGURE
         throughput_two_reads_same_pct`` (107.62) or ``FIGURE
         throughput_two_reads_mixed_pct`` (111.37) is below 100
   * - R18
     - Post-freeze review. Single-beat packets, each with one 26-byte record
       that fills the last missing byte of another context, so that the
       completing word needs a merge read. Each walk request waited nine
       cycles, four requests filled the queue and intake stopped (97.67 in
       ``+test=short`` over 63 packets).
     - serious
     - Eight walk requests. A full queue is listed among the causes of
       ``rec_tready`` low (Spicebush-HRE specification, section
       Throughput), and the interface bounds a name behind a full queue.
     -
       - ``+test=short``, which fails when ``FIGURE
         throughput_complete_merge_pct`` is below 100 (102.44), and the
         names behind a full queue of eight with ``sni_tready`` high and low
         for 60 cycles (205 and 211 cycles against 256 and 316)
   * - R19
     - Post-freeze review. A 103-byte name, 39 cycles on an idle block,
       followed 0 to 6 cycles later by gap-filling packets whose merge reads
       take both read paths. The walker yields to merge reads on its path and
       to writes to its macro, and the name came after 42 cycles against the
       idle limit of 40.
     - minor
     - Open. The interface now gives no limit beside other contexts' merge
       reads and writes, and says that a sustained run of merge reads on one
       path holds the name back while it lasts. A limit of 40 + 4 cycles was
       tried and broken by a context on the other path (45 cycles).
     -
       - ``+test=short`` prints the times for contexts 24 and 28 over the
         seven phases (``FIGURE name_latency_beside_merge_max`` 46) and
         judges none; listed as the open item ``name_latency``
   * - R20
     - Found while answering R17. Fills 128 bytes apart put both edge words
       of every fill in the same two single-port buffer macros, which then
       need a read and a write each per fill: 2.0 cycles against 1.84.
     - serious
     - Fixed in release 1.1 by the buffer address map (c / 4 + w) mod M at
       {c mod 4, w}, which spreads the fills over four macro pairs. No queue
       size or push order had mended it under the map of release 1.0 (94.86
       with eight entries, 96.39 with nine, 98.16 with ten).
     -
       - ``+test=short``, ``FIGURE throughput_gaps_pct`` 113.74, locked as
         the goal ``bench_throughput_gaps_pct``; ``make sim TEST=gaps`` runs
         the same window alone

Review of the release 1.1 change
--------------------------------

The change to the buffer address map and the spacing of back-to-back buffer
macros was reviewed in the same way, by working cases through the plan, the
specification and the RTL of release 1.0, before any of it was built. Q1 to
Q4 are its findings, all minor. At 64 contexts every case held, but the
busiest macro's case sits exactly at the allowance.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - At 48 contexts (12 macros) every map puts six of a context's 64 words
       in one macro. Six 26-byte records, each filling a 1-byte gap in one of
       those words, need 12 cycles of that macro against an allowance of 11,
       so the pattern repeated over the contexts aligned to that macro runs
       at 11 / 12 = 91.7% of the allowance while it lasts. At 13 to 16 macros
       a context has at most five words in a macro and the bound holds.
     - minor
     - The specification gives the bound for 26- and 27-byte records and
       the map's claim for 64 contexts. 48 contexts is a known limit of
       that setting, and the design stays at 64.
     -
       - ``+test=short``, the aligned windows at 64 contexts,
         ``FIGURE throughput_aligned_pct`` 100.00 (128 cycles for 64 beats and 64 records, the macro busy in every cycle), locked as the goal
         ``bench_throughput_aligned_pct``
       - ``make sim-contexts CONTEXTS=48 CONTEXTS_TEST=short``, where the
         26-byte aligned window gives 93.62 and the 27-byte one 99.46, and the run fails; listed as
         the open item ``throughput_aligned_48``
   * - Q2
     - The specification's middle gap of a macro row was 26.2 um, but 376.704
       - 8 x 33.25 - 4 x 20 = 30.704 um.
     - minor
     - Corrected in the specification, section Macros and channels, and the
       spacing budget derived from 30.704 um.
     - ``make check-floorplan``, which measures the middle gap on the placed
       macros (30.416 um with the pair gaps)
   * - Q3
     - Taps cut rows 2 um either side of a macro and a row piece under 14 um
       is refused, so a gap between back-to-back macros must be 4 um or less.
       The floorplan derived the middle gap and the north pin span from twice
       the pair width, not from the placed macro edges, so a gap would have
       left the pin span over a macro.
     - minor
     - Each back-to-back pair is 0.144 um apart, twice the 0.072 um of M4
       spacing that the macros' obstructions need. The middle gap and the
       pin spans are measured on the placed macros after they snap to the
       track grid.
     -
       - ``make check-floorplan``, with a layout of macros 2 and 1 abutted
         and one with a pair moved 13 um into the middle gap, both refused
       - the router's DRT-9957 warning, absent from every layout log of
         runs 014 and 015
   * - Q4
     - A variant map, macro (c / 4 + 4 (c mod 4) + w) mod M, gives contexts
       4g and 4g + 3 the same macro sequence at 12 macros, since 4 x 3 = 0
       mod 12.
     - minor
     - The plain map (c / 4 + w) mod M is used, so the case does not arise.
     - no test, since the variant map is not used; the plain map's
       one-to-one property is derived in the specification, section
       Memories

Review of the release 1.2 change
--------------------------------

The 1 GHz grade, with ``core_clk`` at 1.000 ns, ``ctl_clk`` at 2.000 ns and
the function, cycle behaviour, ports, pins, outline and macros of release
1.1, was reviewed against the requirements and the plan. Nothing was run, and
every figure was worked by hand. S1 to S4 are its findings, one serious and
three minor. The last column names the check that covers each. The run
records Closing the base revision at 1 GHz and First sign-off runs at 1 GHz
give what those checks found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The plan left a stream or verdict port 530 ps of the 1,000 ps cycle
       and an SNI port 410 ps, without the 35 ps setup uncertainty and
       without saying where a budget counts from. Sign-off counts it from
       the mean clock arrival at the registers, so an SNI port keeps
       1,000 - 590 - 35 = 375 ps, less the port register's offset from that
       mean and the 5% derate. The path from ``sni_tready`` into the
       descriptor count, +69.5 ps at 850 MHz in release 1.0 (run records
       Sign-off for release 1.0 and Release 1.0), is then about 107 ps
       short.
     - serious
     - The specification gives 495 ps for a stream or verdict port and
       375 ps for an SNI port, counted from the mean arrival (Spicebush-HRE
       specification, section Port budgets). Port registers must stand at
       their pins, close to the mean arrival. The ``sni_tready`` path needs a
       register slice, or must only select between values computed a cycle
       ahead, without a cycle that the bench would see. The RTL already
       computes both counts a cycle ahead and lets ``sni_tready`` only
       select, and the threshold voltage step and repair closed the path
       without an RTL change: +71.7 ps to the data clock gate's enable in
       the flow's routed timing (run record Closing the base revision at
       1 GHz).
     -
       - sign-off's slack check at 1 GHz, port items: passed in run 019,
         with ``sni_tready`` to the data clock gate's enable the worst
         setup path at TT and FF (+160.8 ps and +204.1 ps)
       - sign-off's clocks check of the registers on port paths, held
         within 5% of the period of the mean arrival: passed in run 019,
         13.4 ps from the mean at SS for ``core_clk``
   * - S2
     - Release 1.1 gave 1.79% static drop on VSS at 850 MHz (run record
       Release 1.1). At the macro power of the 1 GHz grade it scales to
       1.79 x 1000 / 850 = 2.11% against the limit of 2%, before the added
       leakage of LVT and SLVT cells.
     - minor
     - The macros are planned at 3.53 mW for each 256x256 macro and 1.18 mW
       for each other, all active. The M8 and M9 straps, which carry no
       signals, widen from 1.6 um to 2.0 um, the widest that the technology
       allows there, and each rail gets a second M8 strap in every 50 um,
       so that the M7 straps run at most about 16 um to an M8 strap of
       their rail, in the same outline and with the same feed points
       (Spicebush-HRE specification, section Power grid).
     - sign-off's ir check at 1 GHz, with the macro power of 3.53 mW and
       1.18 mW: 1.63% on VDD and 1.79% on VSS in run 019
   * - S3
     - The ECO's slack was given twice, from two timers. Its path had
       +31.0 ps in the flow's routed timing and the ECO revision's worst
       path +51.7 ps in sign-off (run record Release 1.1). At 1 GHz these
       are 145.5 and 124.8 ps short, and a budget from the better one would
       fall 21 ps short.
     - minor
     - The worse figure is budgeted. The length compare need not stay in
       M2, because the recorded length changes only when a context opens
       or restarts. M1 can compare the record's length with the held length
       and with the length of the record ahead of it, and M2 then only
       selects. The patch now does so, with three new flops in M1, and the
       ECO, rerun on the new routed base, adds 327 cells and moves none,
       with macros, clock tree buffers, pins and ports frozen. The flow's
       routed timing of the ECO revision gives +26.4 ps (run record
       Closing the base revision at 1 GHz).
     - sign-off of the ECO revision at 1 GHz, with the routed netlist's
       proof against the patched RTL and the refusal of its broken copy:
       SIGNOFF PASS in run 019, setup +57.0 ps at SS on the path from
       ``u_header.hdr_frag_len[2]`` into the new class flop
   * - S4
     - The control domain loses 2,352.9 - 2,000 = 352.9 ps on every
       ``ctl_clk`` path and AXI4-Lite port path, twice the core's 176.5 ps.
       A combinational path from a ``csr_`` input to a ``csr_`` output would
       need 1,060 + 1,060 + 35 = 2,155 ps of the 2,000 ps. The register slave
       drives its outputs from flops, so that case does not arise, but every
       control path must be ranked by its slack less 352.9 ps.
     - minor
     - The specification gives both losses, and control paths are ranked
       by them (Spicebush-HRE specification, section Against release 1.1).
     - sign-off's slack check at 1 GHz in func mode: passed in run 019,
       where every path, control paths included, has at least +61.8 ps of
       setup at SS

Cases of the post-freeze review that held
-----------------------------------------

The same review worked these cases through the second read path and the walk
request queue and found no fault. Each is covered as follows, and each
assertion was seen to fire on a copy of the RTL with the hazard put in.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - covered by
   * - The walker, merge reads and the two write lanes never meet on one
       macro or read path in a cycle.
     - Assertions in the buffer bank (walker against merge path and write
       macro, no macro read and written in one cycle), run in every bench
       run.
   * - A merge read of a word still queued for writing is safe.
     - An assertion in the write unit (a word is in one queue entry at most)
       and ``+test=limits``, shared edge words back to back and out of order.
   * - Walk, name and release order are completion order, and BUSY holds
       until the release.
     - ``+test=busy``, ``short``, ``workload``, ``walker``, ``random`` and
       ``resets``. A last-in-first-out walk queue failed nine runs.
   * - A cut request leaves the walk queue at once.
     - An assertion in the write unit, reached in ``+test=cut``.
   * - No deadlock with the walk request queue full.
     - ``+test=short``, eight completions with a merge read each behind a
       full queue, all names and releases checked.
   * - Core reset with reads in flight, and the first cycle after it.
     - An assertion in the buffer bank (nothing in flight and the channel
       registers clear in the first cycle after a reset) and ``+test=resets``,
       20 core resets in a walk, each followed by a name from the same
       macros.
   * - A control-domain reset during a walk.
     - ``+test=resets``, a control reset in mid-traffic while a walk copies a
       name, and control resets and NAME_LIMIT writes at every cycle around
       the walks of names longer than the limit (12 and 200 before the
       change), which failed on two walker copies that read the limit again.
   * - 12 macros and the walker queue's wrap at 47 at 48 contexts.
     - ``make sim-contexts CONTEXTS=48``, all twelve runs.
   * - Verdict latency is not affected by the write side.
     - An assertion in the header unit (only a state write holds a pass) and
       the check of every verdict against H + 9.
