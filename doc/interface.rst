.. ============================================================================
.. interface.rst
.. Behaviour at the ports and registers
.. ============================================================================

========================
kayagum-reasm Interface
========================

1. Overview
===========

The block takes IPv6 packets on the ingress stream, reassembles fragmented
datagrams and sends them, with atomic fragments, on the egress stream. Every
packet gets one counted outcome, and the register port gives access to the
configuration, the status and the counters. This document gives what is seen
at the ports and registers. The internal structure is in the kayagum-reasm
Plan, which is cited by section.

All lengths are in bytes unless stated. ``E`` is the number of extension
header bytes before the Fragment header (0 to 56, a multiple of 8), ``PL`` the
Payload Length field, ``D = PL - E - 8`` the fragment's data length, ``O`` the
fragment offset in bytes (8 times the offset field) and ``M`` the More
Fragments flag.

2. Ports
========

Every port is listed in the table below with the element that drives or
captures it. No output depends combinationally on an input in functional
mode.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Driven from or captured into
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``
     - in
     - 512, 64, 1
     - ``clk``
     - flip-flops next to the pins, every cycle
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - flip-flop next to the pins, with ``s_axis_tready``
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - ready flip-flop AND the synchronized core reset flip-flop
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``
     - out
     - 512, 64, 1
     - ``clk``
     - egress output register
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output valid flip-flop AND the synchronized core reset flip-flop
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - load enable of the egress output register and its skid buffer
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - ``reg_clk``
     - flip-flops next to the pins, every cycle
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - flip-flops
   * - ``clk``, ``reg_clk``
     - in
     - 1, 1
     - 
     - clock trees
   * - ``rst_n``, ``reg_rst_n``
     - in
     - 1, 1
     - async
     - reset synchronizers (Plan, section 9)
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 1, 1, 16
     - shift
     - scan enable of every scan flip-flop and clock gate, reset bypass, chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - last flip-flop of each chain

3. Ingress Stream
=================

3.1 Packet Format
-----------------

Each packet is a whole IPv6 packet starting at the fixed header, with no link
header. Byte 0 of a packet is in ``s_axis_tdata[7:0]`` of its first beat,
and byte ``k`` of a beat is in ``tdata[8k+7:8k]``. Multi-byte fields are in
network order, so the 16-bit field at bytes 4 and 5 is ``{byte 4, byte 5}``.
A packet ends with the beat that has ``s_axis_tlast`` high.

``s_axis_tkeep`` is all ones on every beat except the last. On the last beat
it is contiguous from bit 0 and holds 1 to 64 bytes. Other patterns are not
supported. The counted length of a packet is the number of ``tkeep`` bits set
over all its beats, saturating at 65,535, and bytes with ``tkeep`` clear are
stored as zero.

3.2 Transfer Rule
-----------------

A beat is transferred on a rising edge of ``clk`` at which ``s_axis_tvalid``
and ``s_axis_tready`` are both high. The source must hold ``tdata``,
``tkeep`` and ``tlast`` stable while ``tvalid`` is high and ``tready`` is low.
The block never waits for ``tvalid`` before it raises ``tready``.

``s_axis_tready`` is low during a core reset and until the initialisation
after it has finished. It falls afterwards only when the skid buffer behind
the pins fills, which happens when a packet waits at its first beat for a free
header engine or when the queues behind the ingress are full. With the egress
ready, fragments of 128 bytes or more on chains up to 56 bytes are taken at
one beat per cycle without a stall. Packets shorter than 128 bytes can be
held at their first beat, because each packet takes one engine for up to 12
cycles.

4. Fragment Processing
======================

4.1 Header Fields
-----------------

The fields that the block reads are given in the table below. Byte numbers
are packet bytes.

=========================  ============================================  =============================
Field                      Bytes                                         Use
=========================  ============================================  =============================
Version                    0 bits 7:4                                    must be 6
Traffic Class bits 7:2     0 bits 3:0, 1 bits 7:6                        compared
ECN (Traffic Class 1:0)    1 bits 5:4                                    compared, or section 6.1
Flow Label                 1 bits 3:0, 2, 3                              compared
Payload Length             4, 5                                          length checks, not compared
Next Header                6                                             start of the walk, compared
Hop Limit                  7                                             offset-0 value kept
Source, destination        8 to 23, 24 to 39                             key
Extension headers          40 to 40 + E - 1                              walked, compared
Fragment Next Header       40 + E                                        offset-0 value kept
Fragment offset            40 + E + 2, bits 7:3 of 40 + E + 3            13 bits, 8-byte units
M flag                     bit 0 of 40 + E + 3                           last fragment when clear
Identification             40 + E + 4 to 40 + E + 7                      key, network order
=========================  ============================================  =============================

The reserved bits of the Fragment header are ignored.

4.2 Extension-Header Walk
-------------------------

The walk starts with the Next Header at byte 6 and the first header at byte
40. Next Header 0 (Hop-by-Hop), 43 (Routing) and 60 (Destination Options)
are extension headers, whose own Next Header is their byte 0 and whose
length is (byte 1 + 1) x 8. Next Header 44 is the Fragment header and ends
the walk. Any other value fails the walk, and so does an extension header
that would place the next header beyond byte 96, that is more than 56 bytes
of extension headers before the Fragment header. The walk reads only the
first 104 bytes, and bytes past the end of a shorter packet read as zero.
``last_hdr`` is 0 when byte 6 carries 44, and ``k`` when the ``k``-th
extension header carries it.

4.3 Atomic Fragments
--------------------

A fragment with offset 0 and M clear that passes the header checks is
atomic. It takes no key lookup and no context, keeps its place in packet
order, and is sent alone (section 7.2). It does not touch an open datagram
that has the same key.

4.4 Reference Copy
------------------

The first-arriving fragment of a datagram opens its context and stores its
packet bytes 0 to 7 and 40 to 95 as the reference copy. Every later fragment
that finds the context is compared with it over packet bytes 0 to 3, byte 6
and bytes 40 to 40 + E - 1, where E is the later fragment's own. Payload
Length, Hop Limit and every byte from the Fragment header on are not
compared, and in the ECN revision neither is the ECN field (byte 1 bits
5:4). A difference drops the later fragment alone (``MISMATCH``). The
order is the order of the packets' first beats at the ingress, whatever their
chain lengths, so a fragment with a long chain that arrives first still sets
the reference copy.

5. Lookup and Context Allocation
================================

5.1 Hash
--------

The key of a fragment is the 288-bit value ``K = {ident[31:0], dst[127:0],
src[127:0]}``, where ``src[8j+7:8j]`` is packet byte ``8 + j``,
``dst[8j+7:8j]`` is packet byte ``24 + j``, and ``ident`` is the
Identification field as a big-endian number (``ident[31:24]`` is packet byte
40 + E + 4). ``K`` is cut into 48 slices ``s_i = K[6i+5:6i]`` for i = 0 to
47, and the set is

.. code-block:: text

   set = XOR over i = 0..47 of  r_i
   r_i = {s_i[4:0], s_i[5]}   when HASH_SEED[i mod 32] is 1 (rotate left by one)
   r_i = s_i                  when HASH_SEED[i mod 32] is 0

The context number is ``ctx = {set[5:0], way[1:0]}``, one of 256.

5.2 Hit and Allocation
----------------------

Each of the four ways of a set is invalid, valid, or valid and discarding,
and has a 5-bit generation. A fragment hits a valid way, discarding or not,
whose stored source, destination and identification equal its own. On a hit
the fragment carries that way's context and generation. On a miss a context
is allocated by the first rule that applies:

1. when the free cells are below the reserve of 16, none is allocated and the
   fragment is dropped alone (``NO_CONTEXT``). The free cells are those in the
   free lists, as ``STATUS`` reports them. The ingress always holds two more
   cells for its next packet, so an idle block reports 1,022,
2. else the lowest-numbered invalid way is taken,
3. else the lowest-numbered discarding way is taken,
4. else none is allocated and the fragment is dropped alone (``NO_CONTEXT``).

An allocation increments the way's generation (modulo 32), marks it valid
and not discarding, stores the key and writes the fragment's reference copy.
A way becomes invalid when its context is released by the gather or freed by
a timeout, and discarding when its datagram is discarded.

6. Reassembly Rules
===================

Each fragment that found or opened a context is applied to it in packet
order. The fragment's byte range is ``[O, O + D)``. A context is free, open,
complete or discarding, and an open context holds up to four disjoint
received intervals, whether the last fragment has been received (and its end
``F``) and whether the offset-0 fragment has been received. A fragment that
opened the context first makes it open and empty with the current time stamp.
The rules are applied in the order below, and the first that applies decides.

1. A fragment already dropped by an earlier check (sections 4 and 8) is
   dropped alone. If it opened the context, the context stays open and empty,
   so that its way is freed by the timeout, and later fragments of the
   datagram can still be merged into it.
2. The context is free or complete, or its generation differs from the
   fragment's, so the fragment is dropped alone (``LATE``).
3. The context is discarding, so the fragment is dropped alone
   (``IN_DISCARDING``).
4. The fragment ran out of cells, so the datagram is discarded (``NO_CELLS``).
5. ``O + D + E > 65535``, so the datagram is discarded (``TOO_LONG``).
6. The datagram is discarded (``BEYOND_END``) when M is clear and a last
   fragment has been received, when M is clear and a received interval ends
   after ``O + D``, or when M is set, a last fragment has been received and
   ``O + D > F``.
7. The range meets a received interval, so the datagram is discarded
   (``OVERLAP``). An exact duplicate counts as an overlap.
8. The fragment joins the interval that ends exactly at ``O`` and the one that
   starts exactly at ``O + D``. When it joins neither and four intervals are
   held, the datagram is discarded (``INTERVALS``).
9. In the ECN revision only: the fragment's ECN field and those of the
   fragments already merged mix Not-ECT with ECT(0), ECT(1) or CE, so the
   datagram is discarded (``MISMATCH``, section 6.1).
10. Otherwise the fragment is merged. An offset-0 fragment stores its Hop
    Limit and its Fragment header's Next Header, and a fragment with M clear
    sets ``F = O + D``.

The datagram is complete when, after a merge, the last fragment and the
offset-0 fragment have been received and one interval remains, which is then
``[0, F)``. Its context becomes complete and the datagram is queued for the
egress. A complete context keeps its way and reference copy until the gather
has read them, and every later fragment for it is dropped alone (``LATE``).

A discarded datagram's context becomes discarding, all its stored cells and
those of the discarding fragment are freed, and its way is marked discarding.
Later fragments that find it are dropped alone (``IN_DISCARDING``) until it
times out (RFC 5722, Handling of Overlapping IPv6 Fragments) or its way is
taken by an allocation. The cells of every fragment dropped alone are freed.

6.1 ECN in the ECN Revision
---------------------------

In the ECN revision the ECN field (packet byte 1 bits 5:4) is not compared
with the reference copy. Each datagram keeps a record of the codepoints that
its merged fragments carried, and rule 9 discards a datagram whose merged
fragments and the new fragment mix Not-ECT (00) with ECT(1) (01), ECT(0)
(10) or CE (11). The discard is counted under ``MISMATCH``. A reassembled
datagram is sent with CE when any of its fragments carried CE, and otherwise
with the offset-0 fragment's codepoint. The reasons, taken from RFC 3168, The
Addition of Explicit Congestion Notification (ECN) to IP, section 5.3, are
given in the kayagum-reasm Plan, section 11.3. The outcome of each case is
given in the table below. Every case not listed follows rules 1 to 10.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Every fragment Not-ECT
     - sent with Not-ECT
   * - Every fragment with the same ECT(0), ECT(1) or CE
     - sent with that codepoint
   * - ECT(0) and ECT(1), no CE
     - sent with the offset-0 fragment's codepoint, also when the offset-0
       fragment arrives last and the reference copy holds the other one
   * - ECT(0) or ECT(1) with at least one CE
     - sent with CE, also when the offset-0 fragment arrives last without CE
   * - Not-ECT with any of ECT(0), ECT(1) or CE
     - discarded by the first fragment that makes the mix, which counts
       ``MISMATCH`` once; nothing is sent, and later fragments count
       ``IN_DISCARDING`` until the timeout. A Not-ECT datagram is therefore
       never sent as ECT or CE
   * - The completing fragment makes the mix
     - discarded instead of completed, ``MISMATCH``, no ``DGRAM_OUT``
   * - Mix together with ``NO_CELLS``, ``TOO_LONG``, ``BEYOND_END``,
       ``OVERLAP`` or ``INTERVALS``
     - discarded once and counted under that code, not ``MISMATCH``
   * - Four intervals held, and a mixing fragment that joins one of them
     - discarded, ``MISMATCH``
   * - Four intervals held, and a mixing fragment that would be a fifth
     - discarded, ``INTERVALS``
   * - Any codepoint for a discarding datagram
     - dropped alone, ``IN_DISCARDING``
   * - Any codepoint for a complete datagram not yet read by the gather
     - dropped alone, ``LATE``; the datagram is sent as already decided
   * - Fragment dropped alone by an earlier check (sections 4 and 8),
       for example ``LENGTH``
     - its codepoint is ignored. If it opened the context, the datagram is
       judged on the fragments that follow
   * - Atomic fragment
     - sent with its own codepoint; no mix rule, and an open datagram with
       the same key is not touched
   * - Timeout in mid-datagram
     - ``TIMEOUT``; later fragments of the datagram open a new context and
       are judged only among themselves
   * - Core reset in mid-datagram
     - every context is free and its record empty; later fragments are
       judged only among themselves, as after a timeout without the count.
       A register port reset alone changes nothing
   * - Fragments of one datagram 1, 2, 3 or 4 cycles apart at the update
     - the same outcome as at any other spacing (section 11.1)

7. Egress Stream
================

7.1 Reassembled Datagram
------------------------

A reassembled datagram is sent as one packet in the ingress format, with the
rebuilt header described in the table below followed by the ``F`` data bytes
in offset order. Its length is ``40 + E + F``. The header bytes are those of
the offset-0 fragment, held in the datagram's first cell. The engines'
compare makes them equal to the reference copy except for Payload Length and
Hop Limit, so ``E`` and ``last_hdr`` are also those of the first-arriving
fragment.

========================  ================================================================
Output bytes              Content
========================  ================================================================
0 to 3                    offset-0 fragment's bytes 0 to 3, with CE (11) in byte 1 bits 5:4
                          in the ECN revision when any fragment carried CE
4, 5                      Payload Length ``E + F``
6                         offset-0 fragment's byte 6, or the Fragment Next Header when
                          ``last_hdr`` is 0
7                         Hop Limit of the offset-0 fragment
8 to 39                   source and destination
40 to 40 + E - 1          offset-0 fragment's extension headers, with byte 0 of the
                          ``last_hdr``-th one replaced by the Fragment Next Header
========================  ================================================================

The Fragment Next Header is that of the offset-0 fragment, as RFC 8200
(Internet Protocol, Version 6 (IPv6) Specification), section 4.5, requires.
The Fragment header is not sent.

7.2 Atomic Fragment
-------------------

An atomic fragment is sent as its own bytes 0 to 40 + E - 1, with Payload
Length set to ``E + D`` and the Next Header byte that carried 44 replaced by
the Fragment header's Next Header, followed by its ``D`` data bytes. The
8-byte Fragment header is removed, and the Hop Limit is unchanged.

7.3 Output Order
----------------

Datagrams and atomic fragments leave whole, one after the other, in the
order in which the packet that completed each datagram, or the atomic
fragment itself, entered the ingress. Timeouts and releases do not change
that order.

7.4 Transfer Rule
-----------------

A beat is transferred on a rising edge of ``clk`` at which ``m_axis_tvalid``
and ``m_axis_tready`` are both high. ``tkeep`` is all ones except on the last
beat (``tlast`` high), where it is contiguous from bit 0. Once ``tvalid`` is
high, it and ``tdata``, ``tkeep`` and ``tlast`` stay unchanged until the beat
is transferred. ``m_axis_tready`` may change in any cycle, and no beat is lost
or repeated. ``tvalid`` may be low between beats, also inside a datagram. The
drain goal of the Plan, section 6, is one egress cycle per buffer beat with
``m_axis_tready`` held high.

8. Drops and Counters
=====================

Every packet counts ``FRAG_IN`` once. It then gets at most one further
outcome: one drop code, ``ATOMIC_OUT`` when it is sent as an atomic
fragment, or no code when it is merged. A datagram counts
``DGRAM_OUT`` once when its last beat leaves, and a context counts
``TIMEOUT`` once when it is freed by the timeout. The drop causes are listed
in the table below from the highest priority down, and a packet that meets
several is counted under the first. The scope is either the fragment alone or
the whole datagram, whose context then becomes discarding.

.. list-table::
   :header-rows: 1
   :widths: 5 5 16 10 46 10 8

   * - Prio
     - Code
     - Name
     - Checked in
     - Condition
     - Scope
     - Counter
   * - 1
     - 4
     - ``NOT_IPV6``
     - engine
     - version is not 6
     - alone
     - 0x14
   * - 2
     - 5
     - ``NO_FRAG_HDR``
     - engine
     - the walk fails (section 4.2)
     - alone
     - 0x15
   * - 3
     - 6
     - ``SHORT``
     - engine
     - packet shorter than 48 + E, or ``PL < E + 8``
     - alone
     - 0x16
   * - 4
     - 9
     - ``NOT_MULT8``
     - engine
     - ``D`` is 0, or M set and ``D`` not a multiple of 8
     - alone
     - 0x19
   * - 5
     - 10
     - ``MISMATCH``
     - lookup
     - a hit whose compared bytes differ from the reference copy
     - alone
     - 0x1A
   * - 5
     - 11
     - ``NO_CONTEXT``
     - lookup
     - a miss with no context allocated (section 5.2)
     - alone
     - 0x1B
   * - 6
     - 8
     - ``LENGTH``
     - update
     - counted length differs from ``40 + PL``
     - alone
     - 0x18
   * - 7
     - 7
     - ``OVERSIZE``
     - update
     - counted length over 2,048
     - alone
     - 0x17
   * - 8
     - 12
     - ``NO_CELLS``
     - update
     - an atomic fragment that ran out of cells
     - alone
     - 0x1C
   * - 9
     - 18
     - ``LATE``
     - update
     - context free or complete, or another generation
     - alone
     - 0x22
   * - 10
     - 17
     - ``IN_DISCARDING``
     - update
     - context discarding
     - alone
     - 0x21
   * - 11
     - 12
     - ``NO_CELLS``
     - update
     - the fragment ran out of cells
     - datagram
     - 0x1C
   * - 12
     - 16
     - ``TOO_LONG``
     - update
     - ``O + D + E > 65535``
     - datagram
     - 0x20
   * - 13
     - 15
     - ``BEYOND_END``
     - update
     - section 6, rule 6
     - datagram
     - 0x1F
   * - 14
     - 13
     - ``OVERLAP``
     - update
     - section 6, rule 7
     - datagram
     - 0x1D
   * - 15
     - 14
     - ``INTERVALS``
     - update
     - section 6, rule 8
     - datagram
     - 0x1E
   * - 16
     - 10
     - ``MISMATCH``
     - update
     - ECN revision only: section 6, rule 9
     - datagram
     - 0x1A

``MISMATCH`` and ``NO_CONTEXT`` exclude each other. In the ECN revision
``MISMATCH`` counts both the fragments that the lookup drops alone and the
datagrams that rule 9 discards. A fragment runs out of
cells when the cell manager has no free cell at one of its even beats, and
the rest of it is then not stored. Beats beyond 2,048 bytes are never stored.
The counted outcomes are given in the table below.

======  ==========  ===============  ==================================================================
Code    Counter     Name             Counted when
======  ==========  ===============  ==================================================================
1       0x11        ``FRAG_IN``      the ingress takes the last beat of any packet from its skid buffer
2       0x12        ``DGRAM_OUT``    the last beat of a reassembled datagram leaves
3       0x13        ``ATOMIC_OUT``   the last beat of an atomic fragment leaves
19      0x23        ``TIMEOUT``      an open or discarding context is freed
======  ==========  ===============  ==================================================================

9. Ageing and Timeouts
======================

A tick is ``TICK_CYCLES`` cycles of ``clk`` (values below 4,096 act as
4,096), and the 8-bit time stamp counts ticks from the core reset. A context
takes the time stamp when it is opened, and merges do not change it. The
sweep asks for contexts 0, 1 up to 255 in turn, one request every 16 cycles
while the update takes them, so every context is visited every 4,096 cycles
or less, at least once per tick. At a visit an open or discarding context is
freed when

.. code-block:: text

   (time stamp now - time stamp of the context) mod 256 >= TIMEOUT_TICKS

A freed open context returns its cells. Both return their way and count
``TIMEOUT``. Free and complete contexts are skipped, so a complete datagram
waits for the egress however long it is held. A context is therefore freed
more than ``TIMEOUT_TICKS - 1`` and at most ``TIMEOUT_TICKS`` ticks plus one
sweep round after it was opened. With the reset values (16,777,216 cycles, or
12.43 ms, and 200 ticks) that is between 2.47 s and 2.49 s. A
``TIMEOUT_TICKS`` of 0 frees every open or discarding context at its next
visit.

10. Register Port
=================

10.1 Handshake
--------------

The register port uses a four-phase handshake in the ``reg_clk`` domain:

1. the master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds them until ``reg_ack`` is high,
2. the block raises ``reg_ack`` when the access is done, with ``reg_rdata``
   valid for a read and zero for a write,
3. the master lowers ``reg_req``,
4. the block lowers ``reg_ack``, and the master may then start the next
   access.

``reg_rdata`` holds until the next access is acknowledged. The values of
``reg_write``, ``reg_addr`` and ``reg_wdata`` sampled on the edge that first
samples ``reg_req`` high are used.

10.2 Timing
-----------

Every input is sampled on a rising edge of ``reg_clk`` and every output
changes just after one. ``reg_clk`` runs at 5 ns in the functional mode, and
it may stop between accesses (section 12.4). The figures of this section and
of section 12.4 hold for that period, with ``clk`` at 740.7 ps, and other
``reg_clk`` periods are outside this specification.

``reg_ack`` rises on the fifth rising edge of ``reg_clk`` after the edge that
first samples ``reg_req`` high, or on the sixth when a synchronizer takes an
extra edge. ``reg_ack`` falls on the edge after the one that first samples
``reg_req`` low. A request that is raised before the previous access's
acknowledge has cleared across the crossing waits for it, so the master
needs no timing rule beyond the four phases. The request level falls when
``reg_ack`` rises, and the ``clk`` side lowers the acknowledge within 4
``clk`` cycles, so the acknowledge has cleared by the time ``reg_ack`` falls.
The figure of the fifth or sixth edge therefore holds for every access that
keeps the four phases, also for one raised on the edge after ``reg_ack``
falls.

10.3 Register Map
-----------------

Registers are 32-bit words at the 8-bit word addresses given in the table
below. Addresses that are not listed read as zero and ignore writes, and
their accesses are acknowledged normally. Read-only registers ignore writes.

==========  =================  ======  ===========  ================================================
Address     Name               Access  Reset        Content
==========  =================  ======  ===========  ================================================
0x00        ``ID``             RO      0x5245_4153  block identifier
0x01        ``HASH_SEED``      RW      0x0000_0000  seed of the set hash (section 5.1)
0x02        ``TICK_CYCLES``    RW      0x0100_0000  tick length in ``clk`` cycles, reads as written,
                                                    values below 4,096 act as 4,096
0x03        ``TIMEOUT_TICKS``  RW      0x0000_00C8  bits 7:0 timeout in ticks, bits 31:8 read zero
0x04        ``STATUS``         RO      \-           bit 0 initialisation done, bits 26:16 free cells
                                                    (section 5.2). Bits 26:16 are valid once bit 0
                                                    reads 1. The free cells include those that the
                                                    gather has read ahead of the egress (section 11.7)
0x11..0x23  ``COUNT_n``        RO      0x0000_0000  counter of outcome code ``n = address - 0x10``,
                                                    32 bits, wraps
==========  =================  ======  ===========  ================================================

A write to ``TICK_CYCLES`` or ``TIMEOUT_TICKS`` acts at once, also on the
tick in progress. ``HASH_SEED`` takes effect on lookups within two cycles of
the write. It should be written while no datagram is open, because a datagram
that was opened under the old seed is then looked up in another set and
treated as a new datagram, while its first context times out. The
configuration and the counters are reset by the core reset only. A counter
read during traffic can miss outcomes of the last few cycles. While
``s_axis_tready`` is low, ``FRAG_IN`` can lag the packets transferred on the
ingress by up to two, because their last beats wait in the skid buffer until
the ingress takes them.

11. Where Requests Meet
=======================

11.1 Fragments of One Context
-----------------------------

Fragments of one context can reach the update in consecutive cycles or any
spacing. Each is applied to the state left by every earlier fragment, timeout
and release of that context, exactly as if they were applied one at a time in
packet order. The spacings of 1 to 4 cycles are each served by a different
forwarding path and each has a testbench case. In the ECN revision the
record of section 6.1 is part of the context state, and each spacing also has
a case with a Not-ECT fragment meeting an ECT one and a case with CE.

11.2 Allocations in One Set
---------------------------

Lookups are served one at a time in packet order. A fragment sees every
allocation of the fragments ahead of it, even before its key is written, so
the second fragment of a new datagram right behind the first hits the new
context, and two new datagrams in one set take different ways (the lower
first). An allocation holds the lookup for one cycle.

11.3 Full Set and Discarding Ways
---------------------------------

A set whose four ways are valid and not discarding refuses new datagrams
(``NO_CONTEXT``) until one is released or times out. A discarding way can be
taken by a new datagram (section 5.2). Fragments of the old datagram that
were looked up before that are dropped alone (``IN_DISCARDING`` before the new
datagram's first fragment reaches the update, ``LATE`` after). Later
fragments of the old datagram no longer find their key and are treated as a
new datagram.

A complete datagram's way is freed when the gather has read the datagram
(section 5.2). That is after the fragment that completed it, and may be long
before its last beat is transferred on the egress, when the egress is held,
or a few cycles after it. The gather reads a bounded number of outputs ahead
of a held egress (section 11.7), and a complete datagram with at least that
many ahead of it keeps its way while the egress stays held.

A way is marked discarding when the update writes the discarding fragment's
result, a few cycles after the lookup of a packet that follows that fragment.
A fragment of a new datagram that is looked up in a full set while the
release of one of its ways, or the discard of the datagram that holds one, is
still in progress may be refused (``NO_CONTEXT``) or may take that way. Both
outcomes are correct, so a check must accept either for a lookup into a full
set that holds a complete datagram or one that is being discarded.

11.4 Release or Timeout and a Fragment in Flight
------------------------------------------------

A fragment carries the generation of the way it found or opened. When its
context is released, or freed by a timeout, before the fragment reaches the
update, the fragment is dropped alone (``LATE``), also when the way has been
given to a new datagram meanwhile, because the generation then differs. A
way is reused at most once while one fragment is in flight, so the 5-bit
generation cannot wrap around it. A fragment that reaches the update before
a timeout of its context is merged, and the timeout then frees the context if
it is still old enough. A release or timeout that finds the context in
another state, or with another generation, does nothing.

11.5 Order of Fragments
-----------------------

Fragments are looked up and applied in the order of their first beats at the
ingress, whatever their chain lengths and engines, so the first-arriving
fragment opens the context and sets the reference copy. Timeout and release
requests take turns with fragments at the update, and their order relative
to the fragments of their own context is free, because the generation rule
above makes every order give the same datagrams. For fragments of other
datagrams in the same set, section 11.3 gives the outcomes.

11.6 Cell Buffer Banks
----------------------

The ingress write and a gather read can meet on one bank. The write always
proceeds, and the read waits one cycle. The allocator gives new cells in
banks that the gather will not read in the next three cycles wherever
another bank has a free cell. The gather reads only cells of complete
datagrams, whose writes have all finished, so no read sees stale data.

11.7 Egress Held
----------------

While ``m_axis_tready`` is low, complete datagrams and atomic fragments
(outputs) wait in the gather and behind it in the send queue (16 outputs).
The gather holds up to 4 outputs that it has not finished reading, and ahead
of them the buffer beats that it has read, in the places given in the table
below.

==================================================  =====
Place                                               Beats
==================================================  =====
Egress output register                              1
Egress skid buffer                                  2
Packer                                              1
Read queue, reads in flight to the buffer included  6
Read issued and not yet taken by the buffer         1
Total                                               11
==================================================  =====

Each beat of the first three places holds data of one output only. A
reassembled datagram has at least two fragments, each in cells of its own, so
one with no data in those beats takes at least two of the 7 reads. The gather
therefore reads at most 11 outputs, or 7 reassembled datagrams (4 in those
beats and 3 in the reads), ahead of a held egress. It releases a datagram's
context when it issues the datagram's last read (section 11.3), and frees
each cell when the cell's last read returns. The free cells that ``STATUS``
reports thus include up to 38 cells of returned beats: up to 6 in the read
queue, and up to 8 in each of the other 4 beats when every fragment carries 8
bytes. Datagrams of two short fragments that leave in one beat each give 13
cells, and datagrams of 1,000 bytes give 5.

When the send queue is full and the gather holds 4 outputs that it has not
finished reading, the update takes no further fragment, its input queues and
the lookup fill, the engines stay busy, and ``s_axis_tready`` falls. No
packet is dropped for that reason. Complete datagrams keep their cells until
the gather reads them, so other flows can meet the cell reserve and its drops
(section 5.2 and section 8). Timeouts continue meanwhile, and fragments for a
waiting complete datagram are dropped alone (``LATE``).

11.8 Counters
-------------

Each outcome code has one source, so every counter counts at most one event a
cycle and no event is lost.

12. Resets
==========

12.1 Core Reset Alone
---------------------

``rst_n`` low reaches the ``clk`` domain within 3 rising edges of ``clk``. On
that edge ``s_axis_tready`` and ``m_axis_tvalid`` fall and the datapath enters
reset, so no beat is transferred while it is in reset. A packet in progress
on the ingress is lost, and one in progress on the egress is cut without
``tlast``. Within 3 rising edges of ``reg_clk`` the reset reaches the
register port, and on the next edge the handshake returns to idle and
``reg_ack`` falls. The reset takes at least 2 of those edges, so an
acknowledge that falls due on the first or second rising edge of ``reg_clk``
after ``rst_n`` falls is still given, and a write acknowledged there has been
made. The configuration takes its reset from a ``reg_clk``
flip-flop that falls on that same edge, through a synchronizer into ``clk``,
so the configuration, the counters and the ``clk`` side of the handshake
enter reset within 3 ``clk`` edges after ``reg_ack`` has fallen, when it can
no longer rise. So ``reg_ack`` never rises
for an access whose register the reset has already cleared, and a write that
was acknowledged has been made before the reset clears it. ``reg_rdata``
keeps its value.

After a core reset that meets section 12.4, every context is free, every way
invalid with generation 0, all 1,024 cells free (``STATUS`` reads 1,022,
because the ingress holds two for its next packet), the counters zero, the
configuration at its reset values, the time stamp zero and the sweep at
context 0. ``s_axis_tready`` rises when the initialisation is done, at most
300 ``clk`` cycles after ``rst_n`` rises (about 130 cycles after the core
reset is released, which is a figure of the design). The first beat accepted
then starts a packet, so a source that was not reset with the block must
resume at a packet boundary, and a continuation is taken as a packet of its
own. A register request that is still raised when the reset ends is served as
a new access after it, so a write done before the reset may be done again and
then stands.

12.2 Register Port Reset Alone
------------------------------

``reg_rst_n`` resets only the ``reg_clk`` side of the register port, within 3
rising edges of ``reg_clk``. ``reg_ack`` falls and ``reg_rdata`` becomes zero.
The datapath, the configuration and the counters are not touched, and
traffic continues. An access in flight gets no acknowledge. A write in flight
takes effect when its request had reached the ``clk`` side, and not
otherwise. A request still raised after the reset is served as a new access.

12.3 Both Resets
----------------

When both resets are asserted together, in any order or overlap, the
outcome is that of the core reset together with that of the register port
reset. The configuration returns to its reset values, and a write in flight
is either not made or cleared.

12.4 Minimum Length
-------------------

Each reset must stay low for at least 8 ``reg_clk`` periods (40 ns), and
``reg_clk`` must run for at least 8 of its periods within every assertion of
either reset, power-up included. That covers the longest chain of clocks,
synchronizers and handshake steps that it must clear, which is derived for
each reset in the table below with 3 edges for every synchronizer (two stages
and one edge for a metastable first stage).

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - ``rst_n``
     - ``reg_rst_n``
   * - Reset seen in ``reg_clk`` (3 edges)
     - 15.0 ns
     - 15.0 ns
   * - ``reg_ack`` closed and request level cleared (1 edge)
     - 5.0 ns
     - 5.0 ns
   * - Configuration reset, or request level seen low in ``clk`` (3 edges)
     - 2.2 ns
     - 2.2 ns
   * - Access in progress ended and acknowledge level low (1 or 3 ``clk`` edges)
     - 0.7 ns
     - 2.2 ns
   * - Acknowledge level seen low in ``reg_clk`` (3 edges)
     - 15.0 ns
     - 15.0 ns
   * - Total
     - 37.9 ns
     - 39.4 ns

The ``clk`` domain itself needs 3 edges (2.2 ns) to enter reset, so 40 ns
covers it too, and the handshake is idle on both sides when either reset
ends.

The configuration, the counters and the ``clk`` side of the handshake enter
and leave the core reset through a ``reg_clk`` flip-flop (section 12.1), so a
core reset completes only while ``reg_clk`` runs. ``reg_clk`` must also run
for 4 periods after ``rst_n`` rises, and ``s_axis_tready`` does not rise
before it has. Without those edges the configuration and the counters can
stay in reset, with ``s_axis_tready`` low, or can miss the reset and keep
their earlier or power-up values while ``STATUS`` bit 0 reads 1. Outside a
core reset and those 4 periods, ``reg_clk`` may stop between register
accesses. The block carries on with its traffic and serves the next access
once ``reg_clk`` runs again.

A start from any state is covered when ``reg_clk`` runs as above, because
every control flip-flop either has a synchronous reset or is loaded, within
a few cycles of the reset, from flip-flops that have one, and the
synchronizers flush in two edges. In scan mode the reset pins drive the
logic directly.

12.5 First Access After a Reset
-------------------------------

What an access in the first cycle after each reset sees is given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 16 40

   * - Reset
     - Ingress
     - Egress
     - Register port
   * - ``rst_n``, alone or with ``reg_rst_n``
     - ``s_axis_tready`` low until initialised, then the first beat starts a
       packet
     - ``m_axis_tvalid`` low until a datagram is sent
     - ``reg_ack`` waits until the reset is released in ``reg_clk``, then the
       access is served with the reset values, ``STATUS`` bit 0 reads 0 until
       initialised, and a write takes effect
   * - ``reg_rst_n`` alone
     - unaffected
     - unaffected
     - served once the port is out of reset, with the configuration and
       counters as before the reset

13. Test Ports
==============

``scan_en`` and ``scan_mode`` are held low in functional mode. In scan shift
mode both clocks run at 10 ns, ``scan_en`` high shifts the 16 chains from
``scan_in[i]`` to ``scan_out[i]``, and ``scan_mode`` high makes ``rst_n`` and
``reg_rst_n`` reset their domains directly, so the tester holds both high
while it shifts. The chains are stitched after placement, and their lengths
are recorded with the layout. Chain 0 starts with the ``reg_clk``
flip-flops, followed by a lockup latch and then ``clk`` flip-flops, so
``scan_in[0]`` is timed against ``reg_clk``; the other inputs and every
output are timed against ``clk``. A chain holds an odd or even number of
inversions, as its record gives, because the scan flip-flops have only an
inverted output.
