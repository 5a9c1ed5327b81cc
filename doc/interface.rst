Spicebush-HRE interface
=======================

Spicebush-HRE takes DTLS records from the flow classifier, reassembles each
flow's ClientHello in one of 64 contexts, and sends the server name of every
finished message to the policy engine. This page gives what you see at the
ports and registers of the top module ``hre``. It is complete enough to
verify the block from, and the testbench and its reference model follow it.

Clocks and resets
-----------------

``core_clk`` runs at 1 GHz (1.000 ns) from release 1.2 on, and at 850 MHz
(1.176 ns) in release 1.1. ``ctl_clk`` runs at half that rate
from its own pin, synchronous with ``core_clk`` and with rising edges aligned.
Every port is sampled and driven on the rising edge of its own clock.

Each reset pin is active low and is synchronized by two flip-flops in its own
domain, on assertion and on release. All other registers reset synchronously.
Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - every context (idle, nothing busy), the header and merge pipelines,
       the write queue, the walk queue, the walker, the SNI queue, the
       ``vrd_`` and ``sni_`` outputs and every counter
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles
     - the AXI4-Lite slave and the limit registers, which return to their
       reset values

Contents of the memories are not cleared and are never read before they are
written, because each context's phase is held in flip-flops.

While the core is in reset, ``rec_tready`` is low, ``vrd_valid``,
``vrd_rel_valid`` and ``sni_tvalid`` are low, and no transfer is accepted.
They are low from the third ``core_clk`` edge after ``core_rst_n`` falls, or
from the fourth when the fall comes too close to an edge.
A packet that was in progress on ``rec_`` when the reset asserted is lost, and
the source must start again with a new packet. A packet in progress on
``sni_`` is cut without its last beat, and no release is given for it.
``rec_tready`` rises no later than the fourth ``core_clk`` edge after
``core_rst_n`` rises. Two edges take the release through the synchronizer,
or three when it comes too close to an edge for the first flop to take it,
and one more edge loads the ready register. A release clear of an edge
therefore raises ``rec_tready`` at the third edge. AXI4-Lite reads of the
counters still work while only the core is in reset, and return zero.

While the control domain is in reset, ``csr_awready``, ``csr_wready`` and
``csr_arready`` are low and ``csr_bvalid`` and ``csr_rvalid`` are low. A
transfer that was in progress is dropped without a response. The core keeps
running with the reset values of the limits. A counter clear that was written
before the reset started has already taken effect. The slave's readies are
low while it is idle and rise one ``ctl_clk`` cycle after it sees a valid
request. It sees requests from the third ``ctl_clk`` edge after ``ctl_rst_n``
rises, so a request offered in the first cycle after the reset ends is held
by the master and taken no later than the fourth edge, or the fifth when
the release comes too close to an edge.

With ``scan_mode`` high the reset pins bypass the synchronizers, so every
release acts two edges of its clock earlier than in use. ``rec_tready`` then
rises at the first ``core_clk`` edge after ``core_rst_n`` rises, or at the
second when the release comes too close to an edge, and a request offered in
the first cycle after ``ctl_rst_n`` rises is taken no later than the second
``ctl_clk`` edge, or the third when the release comes too close to an edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``, ``ctl_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``, ``ctl_rst_n``
     - in
     - 1
     -
     - resets, active low
   * - ``rec_tdata``
     - in
     - 256
     - core
     - record bytes, byte 0 of the beat in bits 7:0
   * - ``rec_tkeep``
     - in
     - 32
     - core
     - byte enables, all ones except on the last beat of a packet, where they
       are contiguous from lane 0. A last beat with ``rec_tkeep`` = 0 after
       full beats ends the packet with the beat before it; a packet of one
       such beat holds no record, gets no verdict, and its open does
       nothing
   * - ``rec_tlast``
     - in
     - 1
     - core
     - last beat of a packet (one UDP payload)
   * - ``rec_tid``
     - in
     - 6
     - core
     - context index, constant over a packet
   * - ``rec_tuser``
     - in
     - 1
     - core
     - open: on the first beat, clear the context before the first record;
       ignored on later beats
   * - ``rec_tvalid``, ``rec_tready``
     - in, out
     - 1
     - core
     - AXI4-Stream handshake
   * - ``vrd_valid``
     - out
     - 1
     - core
     - one-cycle pulse, one per record
   * - ``vrd_tid``
     - out
     - 6
     - core
     - the record's ``rec_tid``
   * - ``vrd_code``
     - out
     - 3
     - core
     - verdict (table below)
   * - ``vrd_rel_valid``
     - out
     - 1
     - core
     - one-cycle pulse, the context may be reused
   * - ``vrd_rel_tid``
     - out
     - 6
     - core
     - context released
   * - ``sni_tdata``
     - out
     - 64
     - core
     - server name bytes, first byte in bits 7:0
   * - ``sni_tkeep``
     - out
     - 8
     - core
     - byte enables, contiguous from lane 0
   * - ``sni_tlast``
     - out
     - 1
     - core
     - last beat of the name
   * - ``sni_tid``
     - out
     - 6
     - core
     - context index
   * - ``sni_tuser``
     - out
     - 2
     - core
     - status of the name (table below), constant over a packet
   * - ``sni_tvalid``, ``sni_tready``
     - out, in
     - 1
     - core
     - AXI4-Stream handshake
   * - ``csr_awaddr``, ``csr_araddr``
     - in
     - 8
     - ctl
     - byte address
   * - ``csr_awvalid``, ``csr_awready``
     - in, out
     - 1
     - ctl
     - write address handshake
   * - ``csr_wdata``, ``csr_wstrb``
     - in
     - 32, 4
     - ctl
     - write data and byte strobes
   * - ``csr_wvalid``, ``csr_wready``
     - in, out
     - 1
     - ctl
     - write data handshake
   * - ``csr_bresp``
     - out
     - 2
     - ctl
     - always OKAY (0)
   * - ``csr_bvalid``, ``csr_bready``
     - out, in
     - 1
     - ctl
     - write response handshake
   * - ``csr_arvalid``, ``csr_arready``
     - in, out
     - 1
     - ctl
     - read address handshake
   * - ``csr_rdata``, ``csr_rresp``
     - out
     - 32, 2
     - ctl
     - read data, response always OKAY (0)
   * - ``csr_rvalid``, ``csr_rready``
     - out, in
     - 1
     - ctl
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable; 0 in use
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode, the reset pins then drive the resets directly; 0 in
       use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chain ends, joined when the chains are stitched; ``scan_out`` is
       0 in the RTL

Record stream
-------------

One packet on ``rec_`` is one UDP payload. It holds DTLS records back to back
from byte 0 of its first beat, so a record can start in any byte lane and its
header can straddle two beats. Only the last beat may be partial.

Every record starts with the 13-byte record header. A handshake record
(content type 22) follows it with the 12-byte handshake header. All fields are
big-endian.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0
     - content type
   * - 1 to 2
     - version (not checked)
   * - 3 to 4
     - epoch
   * - 5 to 10
     - record sequence number (not checked)
   * - 11 to 12
     - record length L, the bytes that follow the record header
   * - 13
     - handshake type, 1 for ClientHello
   * - 14 to 16
     - message length
   * - 17 to 18
     - message sequence
   * - 19 to 21
     - fragment offset
   * - 22 to 24
     - fragment length
   * - 25 onwards
     - fragment bytes

A record takes 13 + L bytes of its packet, and the next record starts right
after it. A handshake record is taken to carry exactly one handshake fragment.

Verdicts
--------

Every record gets exactly one verdict on ``vrd_``, in record order. The
verdict is given no later than 9 ``core_clk`` cycles after the cycle in which
the beat that completes the record's header is accepted (cycle H; the pulse
on ``vrd_valid`` is at H + 9 or earlier). For a record cut inside its
header, H is the cycle in which the beat with ``rec_tlast`` is accepted.
``vrd_`` has no ready.

.. list-table::
   :header-rows: 1

   * - code
     - verdict
     - effect
   * - 0
     - ACCEPT
     - fragment stored, message not complete
   * - 1
     - COMPLETE
     - fragment stored, message complete, context busy until its release
   * - 2
     - STALE
     - nothing changes
   * - 3
     - RESTART
     - ranges cleared, the newer message recorded, fragment stored, message
       not complete
   * - 4
     - MALFORMED
     - context dropped (idle)
   * - 5
     - RANGE_FULL
     - fragment dropped, context kept
   * - 6
     - BUSY
     - nothing changes
   * - 7
     - SKIPPED
     - nothing stored, nothing changes

The verdict of a record is the first of these rules that applies:

1. ``rec_tid`` at or above the number of contexts (64): SKIPPED.
2. The context is busy (its message was completed and it has not been
   released): BUSY.
3. The packet ends inside the record's header, that is inside its first 13
   bytes, or inside its first 25 bytes when its content type is 22 and
   L is 12 or more: MALFORMED.
4. Content type other than 22: SKIPPED.
5. L below 12: MALFORMED.
6. Handshake type other than 1: SKIPPED.
7. Fragment length 0, message length 0, L not equal to 12 + fragment length,
   fragment offset + fragment length above the message length, or message
   length above the length limit: MALFORMED.
8. The context is idle: the message is recorded (epoch, message sequence and
   message length) with the one range [offset, offset + fragment length).
   COMPLETE if that range is the whole message, else ACCEPT.
9. (epoch, message sequence) below the recorded pair, compared as one number
   with the epoch high: STALE.
10. (epoch, message sequence) above the recorded pair: the context restarts
    with this message as in rule 8. COMPLETE if the fragment is the whole
    message, else RESTART.
11. Same message. In the ECO revision, a fragment whose message length
    differs from the recorded one gets MALFORMED, and the context is dropped.
    In the base revision the fragment is clipped to the recorded message
    length instead (bytes at or beyond it are dropped, and the message length
    in its header is ignored). In both revisions the fragment is then STALE
    if nothing is left or if every byte left is already held, and RANGE_FULL
    if it neither overlaps nor touches any held range and eight ranges are
    already held. Otherwise its range is merged with every held range that it
    overlaps or touches, COMPLETE if the held bytes are then the whole
    message, else ACCEPT.

The two revisions differ only in rule 11. In the ECO revision a fragment that
ends past the recorded length needs no check of its own, because rule 7 keeps
a fragment's end within its own message length, so such a fragment also has
another message length. Rules 9 and 10 come before rule 11 in both revisions,
so a late retransmission of an older ClientHello with another length is still
STALE, and a newer one restarts the context.

A context holds at most eight disjoint ranges, and two ranges that touch are
always merged into one. A context is idle after reset, after an open, after
MALFORMED and after a cut that drops it (below). It is assembling after
ACCEPT or RESTART, and busy from COMPLETE until its release.

An open (``rec_tuser`` on the first beat of a packet) makes the context idle
before the packet's first record, unless the context is busy, in which case
the open is ignored and the packet's records get BUSY for as long as the
context stays busy. If the context is released before the packet ends, its
later records find it idle and are judged by rule 8. An open with
``rec_tid`` out of range is ignored. A ClientHello fragment for an idle
context starts a message whether or not an open came first, so after a core
reset, or after the context was dropped, a flow can go on without a new open.

Records cut short
-----------------

A record whose packet ends (``rec_tlast``) after its header but before its
last byte is cut short. It keeps the verdict that its header gave, because
the cut can come long after the 9-cycle limit. If that verdict was ACCEPT or
RESTART, the cut drops the context (idle) and is counted in ``CUT``. If it was
COMPLETE, the cut is counted in ``CUT``, no walk starts, and the one ``sni_``
packet for that COMPLETE carries status 2, so the context is still released.
A record with any other verdict that is cut short changes nothing.

Throughput
----------

The record stream must accept one beat per cycle plus at most one cycle for
each record, whatever the record sizes. ``rec_tready`` falls only:

- during a core reset, and after it until it rises as given under Clocks and
  resets;
- for one cycle for each header after the first that completes in one beat,
  since the header unit completes one header per cycle;
- for one cycle for each context-state write that meets the state read of a
  packet's first record, up to three cycles in a row (the first record reads
  the state only when its context is assembling);
- while the payload delay is full because the write side is slower than the
  input (Spicebush-HRE specification, section Throughput, gives the patterns
  and their rates).

None of these takes the stream below the requirement, in either revision.
That includes a sustained run of records under 32 bytes whose fragments each
need two edge-word reads (held bytes on both sides of the fragment, in two
different words).

Two patterns run exactly at the requirement, with no cycle to spare. Word w
(bytes 32w to 32w + 31) of context c is held in buffer memory (c / 4 + w) mod
16, and a byte that fills a gap inside a word costs that memory a read and a
write. The first pattern is packets of four 26-byte records, each filling a
1-byte gap, whose four words lie 16 words (512 bytes) apart in one context,
sent for one context after another whose words fall in the same memory (for
example contexts 60 to 63 with words 0, 16, 32 and 48, then contexts 56 to 59
with words 1, 17, 33 and 49). The second is the same with 27-byte records
that fill 2-byte gaps across a word boundary. The testbench measures both
(Spicebush-HRE specification, section Throughput).

The figure of the sustained workload is 100 times (beats plus handshake
records) over the cycles from the first beat offered to the last accepted,
with the source always valid and ``sni_tready`` high. It must be at least 100.

Server names
------------

After a COMPLETE, the message is walked once the completing record has ended
without a cut. The walk reads the ClientHello body from message byte 0: client
version (2 bytes), random (32), session id (1-byte length and its bytes),
cookie (1-byte length), cipher suites (2-byte length), compression methods
(1-byte length), then the extensions block (2-byte length) and its
extensions (2-byte type, 2-byte length, data). It stops at the first
extension of type 0 (server_name), whose data is a 2-byte list length and a
first entry of a 1-byte name type and a 2-byte name length followed by the
name. The entry is checked against its extension, not against the list
length: a list length of 0, or an entry that runs past the list length but
stays inside the extension, still gives the name.

Every COMPLETE is followed by exactly one packet on ``sni_``, in completion
order. ``sni_tid`` is the context and ``sni_tuser`` the status:

.. list-table::
   :header-rows: 1

   * - status
     - meaning
     - packet
   * - 0
     - name found
     - the name bytes, eight a beat, first byte in lane 0
   * - 1
     - no server name: the extensions block is absent or empty, or it has no
       server_name extension, or the first entry's name type is not 0
       (checked first, whatever follows it)
     - one beat, ``sni_tkeep`` = 0
   * - 2
     - parse error (a length runs past the end of the message, past its
       extensions block or past its extension, a length field is cut short
       by one of these ends, including one byte after the compression methods
       and one to three bytes left in the block, or the name length is 0), or
       the completing record was cut short. A name that runs past its
       extension is a parse error whatever NAME_LIMIT is.
     - one beat, ``sni_tkeep`` = 0
   * - 3
     - truncated: the name is longer than the name limit
     - the first NAME_LIMIT bytes of the name, or one beat with
       ``sni_tkeep`` = 0 if the limit is 0

When the last beat of the packet is accepted on ``sni_``, ``vrd_rel_valid``
pulses with ``vrd_rel_tid`` set to the context, one to four cycles later, and
the context is idle from then on. The classifier may reuse the index only
after the release. ``sni_tdata`` bytes outside ``sni_tkeep`` are zero.
``sni_tvalid`` stays high and the beat stays unchanged until it is accepted.

The name follows its COMPLETE closely. The time is counted from the cycle in
which the last byte of the completing record is accepted to the cycle in
which the first beat of its packet is valid. With no other walk or name
waiting and ``sni_tready`` high, it is at most 40 cycles for a message with
server_name as its first extension, the extensions block's length field
ending by message byte 63 and a name of at most 16 bytes. If a byte of the
completing fragment's first or last word outside the fragment is already
held, that word is merged with a bank read before it is written, and the
limit is 46 cycles.
The following add to these limits:

.. list-table::
   :header-rows: 1

   * - cause
     - added cycles
   * - each walk ahead of it, for a message that meets the same conditions
       (up to 7 behind a full queue of eight walk requests)
     - at most 30 each
   * - ``sni_tready`` low, while fewer than 16 names wait
     - at most 1 for each cycle low

A longer name, fields ahead of the extensions block that reach past byte 64,
extensions ahead of server_name and other contexts' merge reads and writes
also add to the time, by an amount that is not specified. A fragment's merge
read or write always goes before the walk (section Where requests meet), so
the added time depends on where the other contexts' words lie and on the
phase of their traffic, and a sustained run of merge reads on one read path
holds the name back for as long as it lasts.

Registers
---------

The AXI4-Lite slave is in the ``ctl_clk`` domain, with 32-bit data and 8-bit
byte addresses. It takes a write when both the address and the data are
valid, and answers with ``csr_bvalid`` one or more cycles later; a read is
answered with ``csr_rvalid``. It handles one write and one read at a time,
and each may be in progress together. Unmapped addresses, and every
address that is not a multiple of 4, read as 0 and ignore writes, and every
response is OKAY. ``csr_wstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ID
     - RO
     - 0x48524501
     - block identifier and revision, the same in the base and ECO
       revisions
   * - 0x04
     - CONFIG
     - RO
     - 0x00001040
     - contexts (bits 7:0) and buffer macros (bits 15:8)
   * - 0x08
     - MSG_LIMIT
     - RW
     - 2048
     - bits 11:0, longest message length accepted; values above 2048 act as
       2048
   * - 0x0C
     - NAME_LIMIT
     - RW
     - 255
     - bits 7:0, longest name sent whole
   * - 0x10
     - CLEAR
     - WO
     - 0
     - writing 1 to bit n clears counter n (bits 0 to 9), reads 0
   * - 0x20 + 4n
     - COUNT_n
     - RO
     - 0
     - n = 0 to 7: records that got verdict code n
   * - 0x40
     - CUT
     - RO
     - 0
     - counter 8: records cut short after ACCEPT, RESTART or COMPLETE
   * - 0x44
     - NAMES
     - RO
     - 0
     - counter 9: packets sent on ``sni_`` (last beat accepted)

The counters are 32 bits wide and count in the core domain. A counter at its
top value, 0xFFFFFFFF, wraps to 0 at its next event. None of them saturates.

A walk reads NAME_LIMIT once, when it reaches the name length of the
server_name entry, and that one value sets both the status of the packet and
the number of name bytes that it carries. A change of NAME_LIMIT during a walk
therefore gives either the packet of the old value or the packet of the new
one, never a mix of the two. The walk runs in the core domain, so a control
reset does not stop it. If the reset returns NAME_LIMIT to 255 before the walk
reaches the name, the packet follows 255, and otherwise it follows the value
that the walk read.

You cannot see at the ports when the walk reaches the name. The walk uses the
value in force in one core cycle, which comes after the cycle in which the
completing record's last byte is accepted and at least ceil(L / 8) + 4 cycles
before ``sni_tvalid`` rises with the packet's first beat, where L is the
number of name bytes in the packet. A NAME_LIMIT write is in force from the
core cycle that starts at the ``ctl_clk`` edge at which ``csr_bvalid`` rises.
A control reset puts 255 in force from the core cycle that starts at the
third ``ctl_clk`` edge after ``ctl_rst_n`` falls, or the fourth when the fall
comes too close to an edge for the first synchronizer flop to take it. In
scan mode it is the first edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write and a read of one register in progress together
     - the read returns the value before or after the write, whichever
       completes first at the slave; a read whose address is taken in the
       same cycle as the write's returns the old value
   * - a counter event in the core cycle in which its clear takes effect
     - the clear wins, and the counter is 0 after that cycle. The clear takes
       effect in the core cycle that starts at the ``ctl_clk`` edge at which
       the CLEAR write is taken, the edge at which ``csr_bvalid`` rises. A
       verdict counts in the cycle of its ``vrd_valid`` pulse, a cut 4 to 9
       cycles after the beat with ``rec_tlast`` is accepted (4 on an idle
       block), and a name in the cycle after its last beat is accepted, so a
       last beat accepted in the clear's cycle is still counted.
   * - a MSG_LIMIT write while records are in flight
     - the new limit applies to every header checked from one core cycle
       on; each header sees either the old or the new value, never a mix. A
       write is in force from the core cycle that starts at the ``ctl_clk``
       edge at which ``csr_bvalid`` rises. A header is checked against the
       value in force in one cycle from H + 2 to H + 7, so a record whose
       header beat is accepted two cycles before that edge can already see
       the new value.
   * - a NAME_LIMIT write or a control reset during a walk
     - the packet follows the old or the new value, never a mix, as given
       under Registers
   * - a fragment or open for a busy context
     - BUSY, nothing changes
   * - a record for a busy context whose first byte is accepted no later
       than the cycle of the release pulse, and whose verdict pulse comes in
       that cycle or later
     - the order is free: the record gets BUSY or the idle judgment. An
       earlier verdict is BUSY, and a later record is judged idle.
   * - two fragments of one context in back-to-back records or packets
     - each sees the state that the one before it left, as if they were
       minutes apart
   * - a fragment that shares an edge word with an earlier fragment whose
       write is still queued
     - the merge takes the queued bytes, as if the write had landed
   * - the walker's read and a fragment's write to the same buffer macro,
       or a fragment's edge-word read of a macro of the same parity
     - the fragment goes first and the walk waits; the order of two walks
       is completion order
   * - a reset in the middle of a transfer
     - as described under clocks and resets
