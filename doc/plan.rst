.. ============================================================================
.. plan.rst
.. Specification, floorplan and clocking of the block
.. ============================================================================

=====================
kayagum-reasm Plan
=====================

1. Function
===========

kayagum-reasm reassembles IPv6 fragments and validates their extension-header
chains for one 400 Gb/s port group of the gateway. It is one flat block on
ASAP7, clocked at 1.35 GHz (740.7 ps) at the slow corner (SS, 0.63 V, 100 C),
and holds about 99,000 cells and 44 SRAM macros as placed. The first estimate
was 85,000 cells, and section 4 gives the measured size against it.

Fragments arrive on a 512-bit AXI4-Stream at the west edge. The ingress
writes every beat into 128-byte cells of the cell buffer, chains the
fragment's own cells and hands its first two beats (128 bytes) to a free
header engine. The engine walks the extension-header chain one header per
cycle, rejects more than 56 bytes of extension headers before the Fragment
header, extracts the key, offset, M flag, Hop Limit and Next Header, and
requests a lookup. The lookup hashes source, destination and identification
into one of 64 sets of four ways and so selects one of 256 contexts. It
compares the unfragmentable part of the fragment, except Payload Length and
Hop Limit, with the reference copy taken from the datagram's first-arriving
fragment, or writes that copy when the fragment opens the context.

At the fragment's last beat the ingress posts an end record with the tail
cell and the counted length. The context update joins the lookup result with
the end record, drops the datagram on any overlap, merges the fragment into
at most four received intervals, links its cells in offset order and detects
completion. The gather then reads the datagram's header image and cell chain,
rebuilds the IPv6 header, packs the data at 8-byte granularity and sends the
datagram on the egress AXI4-Stream at the east edge. It frees each cell after
its last beat is read and releases the context, the key way and the reference
copy once it has read them. An atomic fragment (offset 0, M clear) passes
alone, outside the key table and context state.

The block takes one 64-byte beat per cycle in each direction for fragments of
128 bytes or more on chains up to the 56-byte limit. What is seen at the
ports and registers, with every drop rule and ordering outcome, is specified
in the kayagum-reasm Interface.

2. Ports
========

The ports are grouped by interface in the table below. The outside delay
applies to both directions of an interface and is counted from the clock's
mean arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 10 10

   * - Interface
     - Ports
     - Edge
     - Clock
     - Outside delay
   * - Ingress stream
     - ``s_axis_tdata[511:0]``, ``s_axis_tkeep[63:0]``, ``s_axis_tlast``,
       ``s_axis_tvalid`` in, ``s_axis_tready`` out
     - west, level with the middle band
     - ``clk``
     - 300 ps
   * - Egress stream
     - ``m_axis_tdata[511:0]``, ``m_axis_tkeep[63:0]``, ``m_axis_tlast``,
       ``m_axis_tvalid`` out, ``m_axis_tready`` in
     - east, below the keep-out
     - ``clk``
     - 370 ps
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]`` in,
       ``reg_ack``, ``reg_rdata[31:0]`` out
     - south
     - ``reg_clk``
     - 2.5 ns
   * - Clocks and resets
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
     - south, clocks in the middle
     - 
     - 
   * - Test
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - south
     - shift
     - 30% of 10 ns

The top module is ``reasm`` with one parameter, ``NUM_ENGINES``, the number
of header engines. It is planned at 6 and accepted from 2 to 8.

3. Clocks, Resets and Modes
===========================

The block has two clocks, which are unrelated. Their figures by mode are
given in the table below.

===========  ==========  ==========  =================  ===================================
Clock        Functional  Scan shift  Setup, hold unc.   Drives
===========  ==========  ==========  =================  ===================================
``clk``      740.7 ps    10 ns       22 ps, 8 ps        the datapath, configuration, counters
``reg_clk``  5 ns        10 ns       150 ps, 8 ps       the register port's pin side only
===========  ==========  ==========  =================  ===================================

The functional mode (``func``) holds ``scan_en`` and ``scan_mode`` low. The
scan shift mode (``shift``) clocks both domains at 100 MHz. ``scan_mode``
high makes each reset pin drive its domain directly, past the synchronizers.

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active
low, and both edges of each pass through a two-flop synchronizer in every
domain that uses them. All other flip-flops have a synchronous reset or none,
because the ASAP7 scan flip-flops have no asynchronous reset. Section 9 gives
the reset structure and the initialisation, and the kayagum-reasm Interface,
section 12, gives each reset's behaviour and minimum length.

4. Units and Pipeline
=====================

The units are listed in data-flow order in the table below. The cell figures
are plan figures as placed for ``NUM_ENGINES`` = 6, with their share of
buffers, repair and clock-tree cells.

=====================  ================================================================  ======
Unit                   Function                                                          Cells
=====================  ================================================================  ======
Ingress                pin registers, skid buffer, cells, chain links, engine hand-off,  6,000
                       end records
Header engines (x6)    chain walk, checks, key and field extraction                      39,000
Lookup                 hash, key table, way state, allocation, reference copies          5,000
Context update         U1 to U5, the one-cycle merge loop, output queues                 6,000
Cell manager           per-bank free lists, cell links, walks, reclaim                   3,000
Cell buffer            eight banks, write steering, read return                          9,000
Gather                 header rebuild, chain walk, packing, egress register              12,000
Registers and ageing   register port, crossing, configuration, counters, timeout sweep   4,000
Total                                                                                    84,000
=====================  ================================================================  ======

These unit figures are the first estimate. The measured size, with
``NUM_ENGINES`` at 6, the least engine count that meets the ingress goal, is
given in the table below from run final-5, and it is the planned size from
here on.

=====================================  ==========  ==========
Item                                   Estimate    Measured
=====================================  ==========  ==========
Flip-flops                             17,000      30,873
Other synthesized cells                68,000      49,322
Placement repair (buffers)             in units    18,691
As placed, taps aside                  85,000      98,886
Clock buffers and clock gates          in units    1,381
Hold buffers                           in units    13,343
Routed, taps and fill aside            not given   113,510
=====================================  ==========  ==========

The size differs from the estimate for three reasons. The flip-flops are
nearly twice the estimate, mainly because the lookup carries 512-bit reference
images through its pipeline and the gather, the engines and the context
update hold their state in registers. Placement repair buffers the 512-bit
buses across the die. Of the hold buffers, 10,551 delay the scan inputs of
neighbouring flip-flops in the shift mode, 2,444 functional flip-flop inputs,
204 macro inputs and 144 other logic, so the early macro clock of section 8
has kept the macro inputs nearly free of them. Release 1.1 stitches the
chains again in clock order and pads only the ends that miss the hold
margin; the layout of the current RTL, final-12, has 3,845 hold buffers
and 105,503 cells routed, taps and fill aside (section 8).

4.1 Ingress
-----------

``s_axis_tdata``, ``s_axis_tkeep`` and ``s_axis_tlast`` are captured in
flip-flops next to the pins on every cycle, with their valid bit set when
``s_axis_tvalid`` and ``s_axis_tready`` were both high. A two-entry skid
buffer follows, so ``s_axis_tready`` comes from a register that looks only at
the buffer's occupancy, gated by the synchronized core reset. Data bytes with
``tkeep`` clear are zeroed, and each beat's bytes are counted per 8-byte
lane.

Each packet gets a 4-bit sequence number in arrival order. At beat 0 the
lowest-numbered free engine is chosen, and a packet waits at beat 0 when no
engine is free. Beats 0 and 1 are sent to that engine on the 512-bit bus that
also carries the buffer write. A cell is taken from a two-entry prefetch of
the cell manager's presented cells at every even beat, and every beat is
written to the cell buffer. Each cell gets one link write, at its odd beat
pointing to the cell promised to the next beat, or at the fragment's end as
the tail with its last lane. The counted length is summed one stage later
and saturates at 65,535. At the last beat the end record (sequence number,
head and tail cells, counted length, and the out-of-cells and oversize flags)
enters a four-entry queue.

The ingress never stalls for cells. A fragment that finds no cell keeps
arriving without being stored and is marked out of cells. Beats past 2,048
bytes (``MAX_FRAG_BYTES``, 32 beats) are not stored and mark the fragment
oversize. The ingress stalls only when no engine is free at a first beat, or
when the end-record or link-write queue is full.

4.2 Header Engines
------------------

Each engine keeps packet bytes 0 to 63 from beat 0 and bytes 64 to 103 from
beat 1, each in a register bank on its own clock gate. Its position in the
chain is an 8-byte lane number (lane ``p`` is byte 40 + 8p), so every step
selects one of eight lanes. The first step is taken while beat 0 is loaded,
and the walk then advances one extension header per cycle. Hop-by-Hop (0),
Routing (43) and Destination Options (60) are walked, Next Header 44 ends the
walk at the Fragment header, and any other value, or a next header that would
start beyond lane 7 (56 bytes of extension headers), fails it. At most seven
extension headers are walked, so the walk ends within eight steps.

The checks and fields are registered when the walk ends, and the engine
raises its lookup request. It is free again once the lookup has taken the
request, at most 12 cycles after its first beat when the lookup is not held.
A dropped packet still sends its request, marked dropped, so that the lookup
keeps packet order.

4.3 Lookup
----------

The lookup takes engine requests strictly in sequence order, one operation a
cycle, and runs the eight stages in the table below. Header reads from the
gather and key updates from the context update take a slot after a cycle
without a request or after two cycles of waiting.

=====  ==============================================================================
Stage  Work
=====  ==============================================================================
s1     request taken in sequence order, set hash
s2     key table read (address and tag macros of all four ways, row = set)
s3     key compare per way and against the four operations ahead, way state of the set
s4     hit or allocation, key update check, reference copy read or write
s5     reference compare, way state change
s6     result queued (eight entries, head in a register)
s7     key table write of an allocation
s8     allocation kept for the bypass
=====  ==============================================================================

The valid, discarding and generation state of all 256 ways is kept in
flip-flops, so allocation and key updates need no read-modify-write of a
macro. An allocation in s5 closes the intake for that cycle, which leaves s2
free two cycles later for its key write in s7. A request that read the key
table before that write finds the allocation through its compare against the
operations ahead of it, so a second fragment right behind the first hits. The
lookup therefore takes one request a cycle, less one cycle for every
allocation.

4.4 Context Update
------------------

The context update joins the lookup results (eight-entry queue) with the end
records (16 entries), which arrive in the same sequence order, and runs the
five stages in the table below. The context state is read in U2 and written
in U5.

=====  ================================================================================
Stage  Work
=====  ================================================================================
U1     choice among the joined fragment, a timeout request and a release request,
       issued only when every output queue holds a credit for what it can emit
U2     context read issued, data length, fragment end, length check, oversize,
       reassembled-length check and ageing limit precomputed, forwarding selects chosen
U3     read data registered through a one-hot AND-OR of macro, U5, U6 or a fresh
       context, same-context flag for U4 registered
U4     the loop: compare, merge, count, completion and discard on the stored state
       or on the previous result
U5     context write, splice writes, reclaim, send and key-update requests, event
=====  ================================================================================

U1 alternates fragments with maintenance requests, and timeouts with
releases, so a fragment waits at most one cycle behind maintenance. Because
every issued request holds its queue credits until it leaves U5, U2 to U5
never stall. A result accepted at edge P is written at edge P + 5, or P + 6
when a maintenance request takes U1 first, within the 7 cycles allowed from
the later of the result and its end record.

A fragment may meet its own context in the next cycle, so U4 is the only
loop. Everything that depends on the new fragment alone is computed in U2 and
U3. U4 forms its compare terms for the stored state and for the previous
result (the U5 register) side by side, and a registered bypass flag picks
between the terms. The same flag is registered once more for every 32 bits
of the context word, so its fan-out adds no buffer tree to the loop. The
completion test is a count of the intervals left after the merge. The loop
thus holds the interval compares, the merge, the completion and discard terms
and one 2:1 multiplexer. The two-port state macros promise no write-through,
so a read issued in the cycle of a write to the same context is forwarded
from the U6 register, which holds the write one cycle older. Same-context
spacings of 1, 2 and 3 cycles are served by the U4 bypass, U5 forwarding and
U6 forwarding, and a spacing of 4 or more reads the macro.

Splices and reclaims leave through eight-entry queues. A completed datagram
and a reclaimed chain wait until every splice queued before or with them has
been written, so the gather and the reclaim walker never follow a link that
is not yet written.

4.5 Cell Manager
----------------

Free cells are kept in two free-list macros, one FIFO of 7-bit cell indexes
per bank in each. List A takes the initial fill and the gather's frees, list
B the reclaim walker's. Each bank keeps a three-entry head queue, and one
cell is presented from a flip-flop every cycle. The presented bank is chosen
again every cycle and avoids the banks that the gather will read in the next
three cycles, taking one of them only when no other bank has a free cell. A
cell freed by the gather can be presented 4 cycles later, and one reclaimed
5 cycles after its reclaim request. The free-cell count and the below-reserve
flag are registered.

The link table has one queue of eight writes per link macro and takes two
writes a cycle, chain writes first. The gather's walk and the reclaim walk
share the read port, the gather first. A walk observes every link write
accepted up to and including its request cycle, returns its first cell 3
cycles after the request, and then one cell per cycle into a three-entry
output buffer. The link read data selects the next read address in the cycle
it returns, through the macro, slot and source multiplexers. It is the one
path on which a macro's read data passes more than one compare level before a
register, and its timing is checked in the first placed timing run.

4.6 Cell Buffer
---------------

Each of the eight banks serves one access a cycle. A write is registered at
the buffer's input and again in the bank's channel, and reaches its macros on
the third edge after it is presented. The ingress write always wins, and a
gather read to the bank of the registered write waits one cycle
(``read_ready`` low). A read accepted at least two cycles after a write is
presented sees the new data. The beat returns exactly 4 cycles after the
accepted read, in order.

Read data is merged bank by bank along each row, from the west bank (0 or 4),
which is farthest from the row's exit, to the east bank (3 or 7). Each bank
ANDs its read data with its registered read select and ORs the result into
the bus from its west neighbour, so every row segment between banks carries
one 512-bit bus. The row's register takes the east bank's merge, where the
bus leaves the row, and a row that was not read registers zero, so the two
rows join with an OR. Each bank's merge is a net of its own that synthesis
keeps, which holds the chain at one gate a bit at each bank. Data from the
west bank therefore passes four gates before the row register, about
133 ps of the 430 ps after a macro of section 10.1 at synthesis, without
the row's wire (run cycle-match-3).

4.7 Gather
----------

The gather takes send requests in order into a four-entry job queue. For a
reassembled datagram it rebuilds the header from the headers stored in the
datagram's first cell, which holds the offset-0 fragment, as it does for an
atomic fragment: Payload Length and the last unfragmentable Next Header are
patched, and the Fragment header's lane is removed. The engines' compare
makes those headers equal to the reference copy except for Payload Length
and Hop Limit (and the ECN field in the ECN revision, section 11), and RFC
8200, section 4.5, takes the unfragmentable part from the offset-0 fragment. It asks the cell
manager to walk the chain from head to tail, reads one buffer beat a cycle,
skips beats that hold only headers, and rotates and compacts the returned
lanes into 8-byte-granular output beats behind the rebuilt header. Each cell
is freed once its data has returned, and the release is queued when the
datagram's last read is issued. A rebuilt
header longer than seven lanes costs one cycle, which the skipped header
beats make up.

``m_axis_tready`` drives the load enable of the egress output register
directly, and a two-entry skid buffer sits behind that register. The
datagram events are raised at the transfer of the last beat. One clock gate
serves the gather.

4.8 Registers and Ageing
------------------------

The register port's pins are registered in the ``reg_clk`` domain, which
holds the address, write flag and data stable and raises a request level.
The ``clk`` side synchronizes the level and the 41 held bits, performs the
access, holds the read word for two cycles and raises an acknowledge level,
which is synchronized back with the read word. The configuration, the 19
event counters of 32 bits and the ageing live in the ``clk`` domain.

The ageing prescaler raises a tick every ``TICK_CYCLES`` cycles (at least
4,096), and the 8-bit time stamp counts ticks. The sweep offers a timeout
request for contexts 0, 1 up to 255 in turn, one every 16 cycles, on its own
clock gate.

5. Memories
===========

Every macro is instantiated through its wrapper. The use of each macro type
is given in the table below, with its area from the kit's abstract.

==================  ====================  =====  ==========  ==========================================
Function            Macro                 Count  Area (um²)  Organisation
==================  ====================  =====  ==========  ==========================================
Cell buffer         fakeram7_256x256      16     44,688.0    8 banks of 2 (beat bits 255:0, 511:256)
Reference copies    fakeram_256x128       4      5,617.9     side by side, 512 bits, row = context
Key addresses       fakeram7_64x256       4      6,224.4     one per way, row = set
Key tags            fakeram7_64x28        8      702.2       two per way, row = set
Context state       fakeregfile_128x64    8      2,247.2     4 wide by 2 deep, 256 bits a context
Cell links          fakeregfile_128x64    2      561.8       1,024 entries of 16 bits
Free lists          fakeregfile_128x64    2      561.8       A and B, one FIFO per bank in byte lanes
Total                                     44     60,603.3
==================  ====================  =====  ==========  ==========================================

The macros have a typical timing view only (218 ps clock to output, 50 ps
setup and hold), so timing derates them by 10% and every figure that rests on
them is an estimate. The project supplies a simulation model for each macro
type under the macro's own name and pins.

5.1 Cell Buffer Rows
--------------------

A cell number is ``{bank[2:0], index[6:0]}``, so there are 128 cells in each
bank and 1,024 in all. Cell ``c`` occupies rows ``{c[6:0], 0}`` and
``{c[6:0], 1}`` of both macros of bank ``c[9:7]``. Beat byte ``k`` is in bits
``8k+7:8k`` of the beat, so the low macro holds bytes 0 to 31 and the high
macro bytes 32 to 63. A cell holds 16 lanes of 8 bytes. Each fragment starts
in a fresh cell at its byte 0, so its first cell also holds the fixed header,
the extension headers and the Fragment header (lanes 0 to 5 + E/8), and its
data follows from lane 6 + E/8.

5.2 Reference Copy Image
------------------------

The reference copy of context ``ctx`` is row ``ctx`` of the four macros, and
macro ``k`` holds image bits ``128k+127:128k``. The layout of the 64-byte
image is given in the table below.

============  ===============  ============================================
Image bytes   Packet bytes     Content
============  ===============  ============================================
0 to 7        0 to 7           fixed header less the addresses
8 to 63       40 to 95         extension headers, Fragment header, data
============  ===============  ============================================

Only image bytes 0 to 7 + E are compared, and bytes 4, 5 (Payload Length) and
7 (Hop Limit) are left out of the compare. The ECN revision also leaves out
byte 1 bits 5:4 (image bits 13:12), the ECN field.

5.3 Key Table
-------------

Each way has one address macro and two tag macros, with row = set. The
fields are given in the table below. Valid, discarding and a 5-bit generation
for each of the 256 ways are kept in flip-flops in the lookup.

================  ==========  ========================================================
Macro             Bits        Content
================  ==========  ========================================================
Address           255:0       ``{destination, source}``, first wire byte in bits 7:0
Tag, low          27:0        identification bits 27:0
Tag, high         3:0         identification bits 31:28, bits 27:4 written as zero
================  ==========  ========================================================

5.4 Context Word
----------------

Context ``ctx`` is row ``ctx[7:1]`` of macros 0 to 3 when ``ctx[0]`` is 0 and
of macros 4 to 7 when it is 1, and word bits ``64w+63:64w`` are in macro
``w`` (or ``w + 4``). The 256-bit word is laid out as in the table below. A
word of zeros is a free context of generation 0, which is what the
initialisation writes.

===========  ==================  ========================================================
Bits         Field               Content
===========  ==================  ========================================================
1:0          state               0 free, 1 open, 2 complete, 3 discarding
6:2          gen                 generation of the way when the context was opened
14:7         stamp               time stamp at opening, in ticks
17:15        ext_len             extension bytes before the Fragment header / 8
20:18        last_hdr            header whose Next Header carried 44 (0 = fixed header)
21           final_known         the last fragment (M clear) has been merged
38:22        final_end           end of the last fragment, bytes
46:39        hop_limit           Hop Limit of the offset-0 fragment
54:47        frag_nh             Next Header of the offset-0 fragment's Fragment header
55           zero_seen           the offset-0 fragment has been merged
58:56        ecn                 ECN aggregate (section 11.1), zero in the frozen revision
62:59        interval_valid      one bit per interval
109:63       interval 0          see below
156:110      interval 1
203:157      interval 2
250:204      interval 3
255:251      spare               zero
===========  ==================  ========================================================

Each 47-bit interval, counted from its lowest bit, holds the tail cell (bits
9:0), the head cell (19:10), the finish (33:20) and the start (46:34). Start
and finish are in 8-byte units, the finish exclusive and rounded down, so the
final fragment's partial last unit is left out. Anything that could meet that
unit is already beyond the end.

5.5 Link Entries
----------------

Cell ``c`` has a 16-bit link entry in link macro ``c[9]``, row ``c[8:2]``,
slot ``c[1:0]`` (bits ``16s+15:16s``), written with the write mask. Its
fields are given in the table below. A splice writes the next field alone.

=====  ==========  ====================================================
Bits   Field       Content
=====  ==========  ====================================================
9:0    next        next cell of the chain
10     spare       zero
14:11  end_lane    last valid 8-byte lane of the cell, 0 to 15
15     first       first cell of a fragment, which holds its headers
=====  ==========  ====================================================

5.6 Free Lists
--------------

List A and list B each hold eight FIFOs, one per bank. Entry ``r`` of bank
``b`` is row ``r``, bits ``8b+6:8b`` (bit ``8b+7`` unused), written with the
write mask, so pushes to different banks share a macro. The read and write
pointers of each FIFO (7 bits and a wrap bit) are flip-flops. The initial
fill writes all 128 rows of list A with every cell index.

6. Throughput and Sizing
========================

The ingress and the gather each move one beat a cycle. Back-to-back 128-byte
fragments arrive one every 2 cycles, and an engine holds a fragment for at
most 12 cycles, so 12 / 2 = 6 engines sustain that rate on the longest
chains. With ``NUM_ENGINES`` = N the block sustains one fragment every 12 / N
cycles on the longest chains, so fewer engines trade the rate of the
shortest fragments for area.

The gather's link walk gives the next cell address one cycle after a link
read, so a cell that holds one beat costs one cycle, and 192-byte fragments
(three beats, two cells) leave as fast as they arrive. The workload run
measures both throughput goals, which are given in the table below.

=================================  ========================================================  ======
Figure                             Measured on the sustained run                             Goal
=================================  ========================================================  ======
``ingress_stall_cycles``           cycles with ``s_axis_tvalid`` high and ``s_axis_tready``  0
                                   low, egress held ready
``egress_cycles_per_beat``         egress cycles of a stored batch over its buffer beats     <= 1.0
=================================  ========================================================  ======

The cell buffer holds 1,024 cells of 128 bytes. The ingress keeps a reserve
of 16 cells (``CELL_RESERVE``), which is one longest stored fragment of 2,048
bytes. Below the reserve a fragment that would open a context is refused, and
a fragment that runs out of cells is dropped with its datagram, so the cells
of incomplete datagrams come back and the ingress never stalls for cells.

The queue depths are given in the table below.

=================================  =======  ===============================================
Queue                              Entries  Reason
=================================  =======  ===============================================
Ingress skid buffer                2        registered ``s_axis_tready``
Ingress end records, link writes   4, 4     one stage register each ahead of the queue
Lookup results                     8        credit held from intake to the update
Update results, end records        8, 16    join of the two in-order streams
Update timeouts, releases          2, 2     maintenance requests
Update send queue                  16       finished datagrams waiting for the gather
Update reclaim, splice, key        8, 8, 8  U5 outputs, one credit per request in flight
Gather jobs                        4        prefetch of the next datagram
Link writes (per link macro)       8        two writes a cycle, one written
=================================  =======  ===============================================

The 4-bit sequence number must tell apart the packets that the engines hold
at one time, at most ``NUM_ENGINES`` (8 at the most), since the later queues
keep their order. The 5-bit generation separates the users of one way. A way
taken by a later fragment is marked or released only from that fragment's
own U4 cycle on, so it is reused at most once while an earlier fragment is
between the lookup and U4.

7. Floorplan
============

The regions follow the data flow from west to east, as the table below
shows. The outline is derived in section 10.

======================  =================================================================
Region                  Content
======================  =================================================================
South row (84 um)       banks 0 to 3, each two buffer macros facing across a 14 um channel
                        that holds the bank's registers
North row (84 um)       banks 4 to 7, mirrored, ending short of the east strip
East strip (40 um)      gather and egress registers, the 40 x 40 um keep-out at its north end
Middle band, west       ingress pin registers, front end and the six engines
Middle band, centre     reference copies, key tags and key addresses beside the lookup,
                        context state, links and free lists beside the update loop
Middle band, east       the gather's packing network and the merge of the two rows' read data
======================  =================================================================

The middle band keeps 6 um from each row, and its macro cluster starts at 28%
of the core width from the west edge. The reference copies form two facing
pairs at the foot of the band, with the eight key tags in one column beside
them. The 12 two-port macros form facing pairs in three columns and two rows
beside the tags, and the key addresses form two facing pairs at the top of the
band. Macros are found by cell name and placed in name order. Each macro has
a 1 um halo and rows keep 2 um from it.

Macros keep R0, MY, MX or R180, because their signal pins are on M4 along one
side edge, and each pin edge faces the logic that uses it. In every facing
pair the west macro is mirrored (MY in the south row and the middle band,
R180 in the north row) and the east macro is not (R0, or MX in the north
row), so both pin edges face the shared channel.

The 512-bit write bus and the read returns run east-west in the middle band,
where M2, M4 and M6 are free. Each bank is fed north or south over its own two
macros on M5 and M7 and reaches its channel with a short M6 jog. Read data is
merged bank by bank from the west end of each row to its east end (section
4.6), so each row segment carries one 512-bit bus and each row returns one.

The north-east keep-out is 40 x 40 um at the core corner, extended over the
margin to the die corner. It holds no row, no cell and no wire on M1 to M5,
power included. The pin sides are given in the table below.

=======================================  ===================================================
Pins                                     Side
=======================================  ===================================================
``s_axis_*``                             west, between the two bank rows (M4)
``m_axis_*``                             east, below the keep-out (M4)
``clk``, ``reg_clk``                     south, between 45% and 55% of the die width (M5)
``reg_*``, ``rst_n``, ``scan_*``         south (M5)
=======================================  ===================================================

Signals route on M2 to M7 and clocks on M4 to M7. The power grid has M1 and
M2 rails under the rows, M7 straps on a 10.8 um pitch with two more pairs in
the rows between facing register files, and an M8 and M9 mesh of 2 um straps
on a 6 um pitch with the supply pins on M9. M8 and M9 carry no signals. Over
every macro, M5 straps cross the macro's M4 supply pins and M6 straps join
them to M7, with finer pitches over the 6 um key tags. The register files also
carry M7 straps of their own, which join the M8 mesh, because the core's M7
straps do not always cross an 8.36 um wide macro. M6 is kept off the rows,
because it is the horizontal layer that the buses need. The static drop must
stay within 3% on each rail with the macro powers of the specification (6 mW
per 256x256, 3 mW per 256x128 and 64x256, 2 mW per two-port 128x64, 1 mW per
64x28). The grid is fed at bumps on a 40 um pitch for each rail, the two
rails half a pitch apart, and each 16 um bump pad feeds the M9 straps of its
rail under it.

8. Clocking and Test
====================

``clk`` and ``reg_clk`` enter at the middle of the south edge. The clock tree
reaches the macro clock pins about 25 ps ahead of the registers, which meets
the macros' 50 ps hold at their 7,880 input pins without a buffer at each one
and costs the macro input paths nothing they need. The hold buffers that
remain count against the cell plan. The arrival figures are plan figures
until the clock-tree run measures them.

Port budgets count from the registers' mean clock arrival, so every register
on a port path, the ends of the scan chains included, must arrive within 5%
of the period (37 ps) of that mean at each corner. After the tree is built,
each port register more than 12 ps from the mean at the slow corner is moved
to the nearby leaf (within 40 um) whose registers arrive closest to the mean,
behind the same clock gate and with the same polarity, at most two to a leaf.

Hold is repaired with 10 ps in hand at the fast corner in every stage after
the tree, so that sign-off reads at least 6 ps and the block keeps the 4 to
6 ps by which flat timing at the chip can read hold worse inside a block
(kayagum-reasm Integration, section 9); sign-off read shift hops across
leaves up to 3.8 ps worse than the router's own timing. The repair pads
only the ends that miss that margin. With the chains in clock order, hold
buffers fell from 13,343 to 2,859 (run final-11), and the current layout
has 3,845 (run final-12): 590 on scan inputs, 2,988 on functional
flip-flop inputs, most of them on the ingress port registers, whose inputs
have a minimum delay of 0 ps against the registers' mean arrival, 226 on
macro inputs and 41 on other logic. Each chain's two ends
are port registers, so they take flip-flops whose clock arrives within 6 ps
of the mean.

The clock-path transition is limited to 75 ps at every pin of the tree, in
both modes. The limit is derived in the table below.

=========================================================  ===========
Item                                                       Value
=========================================================  ===========
Sign-off's clock-pin limit at the typical corner           60 ps
Slew of a BUFx12f at the slow corner over the typical one  1.45 to 1.53
The same limit at the slow corner                          about 88 ps
A tenth of the 740.7 ps period                             74 ps
Clock-path limit, every corner and mode                    75 ps
=========================================================  ===========

The ratio comes from the kit's output transition tables of the tree's
largest buffer at 40 ps input transition and small to medium loads. The
kit's flip-flop tables step from 40 to 80 ps of clock transition, so 75 ps
keeps every clock pin inside that step at the slow corner, where the limit
binds, and leaves about 13 ps to sign-off's typical limit. The tree builder
sizes its buffers for skew alone, so after the tree each driver of a net above
55 ps at the slow corner steps up its buffer family. The 20 ps kept in hand
covers the change from placement estimates to routed parasitics, which took
one leaf buffer's input from under 65 ps to 79 ps in run final-4. The
delay buffers ahead of the macros keep their size.

Clock gates are integrated clock-gate cells behind the clock-gate wrapper,
with their test enable on ``scan_en``. They are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Gate
     - Count
     - Enabled
   * - Engine control
     - 1 per engine
     - from the load of beat 0 until the lookup takes the request, and in reset
   * - Engine bytes 0 to 63
     - 1 per engine
     - while beat 0 is on the bus
   * - Engine bytes 64 to 103
     - 1 per engine
     - while beat 1 is on the bus
   * - Gather
     - 1
     - while it holds work, data or output, and in reset
   * - Ageing sweep
     - 1
     - while a request is offered or taken, and in reset

Scan replaces every flip-flop except the two stages of each synchronizer.
The chains are stitched after placement into 16 chains balanced within 10%,
about 1,060 flip-flops each for the planned 17,000 (a plan figure). The
``reg_clk`` flip-flops, about 77, lead one chain behind a lockup latch, and no
other chain mixes clocks. Once the clock tree stands, each chain keeps its
flip-flops and is stitched again in clock order: the flip-flops of one leaf
net stay together, and the leaves go latest first at the fast corner, in
tiers of at most 10 ps of arrival, so that a shift hop's capture clock is
never more than 10 ps later than its launch and about 95% of hops stay on
one leaf (section 8). LVT is the standard threshold for flip-flops, clock
buffers and most logic, and SLVT is used only where timing needs it, on at
most 28% of the cells.

9. Reset and Initialisation
===========================

The reset synchronizers are listed in the table below. Each passes both edges
through two flip-flops, so the logic behind a port and the port's gate enter
and leave reset on the same clock edge. In scan mode the reset pin passes the
synchronizer through one OR-AND kit cell (OA22x2), instantiated in the
synchronizer's wrapper as ``(scan_mode | synced_n) & (!scan_mode | rst_in_n)``
and kept through synthesis. With ``scan_mode`` held low the pin's side of the
cell is constant, so in the functional mode the raw pin reaches the logic
only through the synchronizer. A
multiplexer left to synthesis is not used, because it can be built with the
consensus term of pin and synchronizer output, which case analysis on
``scan_mode`` does not cut. The inverted ``scan_mode`` is left to synthesis,
which builds one inverter for all the bypass cells. Because ``scan_mode`` is
static in each mode, that inverter needs no instance of its own.

.. list-table::
   :header-rows: 1
   :widths: 24 20 12 44

   * - Synchronized reset
     - From
     - Clock
     - Resets
   * - Core reset
     - ``rst_n``
     - ``clk``
     - the datapath and the ageing, and gates ``s_axis_tready`` and
       ``m_axis_tvalid``
   * - Core reset in ``reg_clk``
     - ``rst_n``
     - ``reg_clk``
     - the handshake, and closes ``reg_ack``
   * - Register port reset
     - ``reg_rst_n``
     - ``reg_clk``
     - the register port's pin registers, handshake and ``reg_rdata``
   * - Configuration reset
     - core reset in ``reg_clk``
     - ``clk``
     - the configuration, the counters and the ``clk`` side of the handshake

The configuration reset follows the core reset through the ``reg_clk``
domain and back, so the configuration and counters enter reset only after
``reg_ack`` has closed, and an acknowledged write has always been made before
its register is cleared. It is deliberately not combined with the core reset,
which falls several ``reg_clk`` periods earlier and would clear a write whose
acknowledge is still crossing.

After the core reset the block initialises itself. The lookup clears every
way in one cycle. The context update writes all 128 rows of the eight state
macros (every context free, generation 0) and the cell manager fills list A
with all 1,024 cells, each in 128 cycles, so both are done 129 cycles after
the release. ``s_axis_tready`` stays low until all units and the
configuration are out of reset and initialised. The cell buffer, the
reference copies, the key macros and the link table are not cleared, because
none of them is read before it is written.

10. Budgets and Outline
=======================

10.1 Path Budgets
-----------------

The logic budgets at the slow corner are derived in the table below. The
derate is 5% on data and clock, and 10% on the macros.

==============================  =======  ==========  ========  ========
Term (ps)                       Reg-reg  Macro-reg   Egress    Register
                                                     ready     port
==============================  =======  ==========  ========  ========
Period                          740.7    740.7       740.7     5,000
Outside delay                   0        0           370       2,500
Setup uncertainty               22       22          22        150
Launch (scan flip-flop, macro)  86       240         0         0
Setup                           25       25          25        25
Before derate                   607.7    453.7       323.7     2,325
Derate, about 5%                30       22          16        n/a
Logic and wire, about           575      430         310       2,300
==============================  =======  ==========  ========  ========

A register-to-register path has about 575 ps of logic and wire, so the 37 ps
(5%) gate for the first placement is most of the margin. A path that starts
at a macro has about 430 ps after the macro's 240 ps (218 ps and 10%), so a
macro's read data goes through at most one compare before a register.
``m_axis_tready`` has about 310 ps to reach the load enables of the roughly
580 egress output flip-flops, so that enable tree is placed along the east
edge from the first floorplan. The first placed timing at the slow corner,
with scan flip-flops, clock gates, derates and uncertainty, must come within
37 ps of the period before routing work starts.

10.2 Outline
------------

The outline follows from the cell and macro areas. Utilisation is taken as
standard-cell and macro area over the core less the keep-out, and the
derivation for the planned size is given in the table below.

====================================================  ===========
Item                                                  Area (um²)
====================================================  ===========
17,000 scan flip-flops at 0.36 um²                    6,120
68,000 other cells at 0.10 um²                        6,800
44 macros                                             60,603
Sum                                                   73,523
At 62% utilisation                                    118,585
Keep-out, 40 x 40 um                                  1,600
Core                                                  120,185
====================================================  ===========

The bank rows set the least core width at 4 x (2 x 33.25 + 14) + 3 x 2.16 +
40 + 2 = 370.5 um, wider than the square of the core (346.7 um), so the plan
core is about 370.5 x 324.4 um. The height also exceeds the least of 318.8 um
that two bank rows and the stacked middle-band macros need. These are plan
figures. The synthesized netlist, with its flip-flops counted at their scan
size, gave a core of 370.494 x 340.740 um at 62%, and at RTL freeze that
outline was fixed. The die, with a 2.16 um margin on each side, is 374.814 x
345.060 um (129,333 um²), within the 129,500 um² that the specification
allows. The utilisation at the floorplan now follows the netlist and must stay
within 0.5 points of 62%. That band, about 620 um² of cell area, absorbs RTL
fixes made after the freeze, and a larger change needs a new outline.

11. ECN Revision
================

After netlist freeze one functional change is taken as an ECO on the routed
database. The frozen revision compares the ECN field (bits 1:0 of Traffic
Class, packet byte 1 bits 5:4) like the rest of the fixed header. The ECN
revision stops comparing it, keeps a per-datagram ECN aggregate in context
bits 58:56, discards a datagram that mixes Not-ECT with ECT fragments, and
sets CE in the rebuilt header when any fragment carried CE (RFC 3168, The
Addition of Explicit Congestion Notification (ECN) to IP, section 5.3). Ports,
register map, macros and the clock tree are the same in both revisions. The
outcomes at the ports are given in the kayagum-reasm Interface, section 6.1,
and the ECO's own plan in the kayagum-reasm ECN ECO Plan.

11.1 Aggregate
--------------

The aggregate holds one flag for each kind of codepoint that the datagram's
merged fragments have carried. Its bits are given in the table below.

=====  ================  =======================================================
Bit    Flag              Set by a merged fragment with
=====  ================  =======================================================
56     ``not_ect_seen``  Not-ECT (00)
57     ``ect_seen``      ECT(1) (01), ECT(0) (10) or CE (11)
58     ``ce_seen``       CE (11)
=====  ================  =======================================================

A context opened by a fragment starts from the fresh word of U3, whose
aggregate is 000, and the initialisation after a core reset writes 000 into
every context. A fragment that is merged (rule 10 of the Interface, section 6)
ORs its flags into the aggregate, so an open context holds 000, 001, 010 or
110. A fragment that is dropped alone, by an earlier check or by the update,
leaves the aggregate unchanged. When it opened the context, the context is
written open with an aggregate of 000. The aggregate is read only while the
context is open. A discarding step still writes the OR of the stored flags
and the fragment's flags, so a discarding context may hold 011 or 111. A
context freed by a timeout or a release keeps its old flags, which are never
read, because the next fragment that opens the context takes the fresh word.

11.2 Discard Term
-----------------

A fragment that reaches the open rules mixes the datagram when

.. code-block:: text

   ecn_mix = (not_ect_seen AND fragment is ECT(0), ECT(1) or CE)
          OR (ect_seen     AND fragment is Not-ECT)

``ecn_mix`` discards the datagram like the other discard terms: the context
becomes discarding, its cells and the fragment's are reclaimed, and its way is
marked discarding. It ranks below every other discard term (``NO_CELLS``,
``TOO_LONG``, ``BEYOND_END``, ``OVERLAP`` and ``INTERVALS``), so a fragment
that the frozen revision discards keeps the code that it counts there. The
discard is counted under code 10, ``MISMATCH`` (counter 0x1A), which counts
the fragments that disagree with their datagram's fixed header. The frozen
revision counted an ECN difference there too. A counter of its own would need
32 flip-flops, an incrementer and a read-path input, about 130 cells, which
the ECO's limit of 150 added cells does not allow beside the rest of the
change.

11.3 Rebuilt ECN
----------------

The gather takes the rebuilt header from the datagram's first cell, which
holds the offset-0 fragment, so the rebuilt ECN field is the offset-0
fragment's codepoint. When ``ce_seen`` is set after the merge that completes
the datagram, the gather writes CE (11) into packet byte 1 bits 5:4 instead.
The reference copy's codepoint, which is the first-arriving fragment's, is not
used. An atomic fragment is sent with its own codepoint.

RFC 3168, section 5.3, asks that reassembly keep a congestion indication:
when any fragment carries CE, the reassembled packet carries CE or is
dropped. CE must not be set when another fragment is Not-ECT, and the
codepoint must not change when every fragment carries the same one. A
Not-ECT fragment marks a transport that does not take ECN, so a datagram
that contains one is sent Not-ECT or not at all, and the router never turns
Not-ECT into ECT or CE. Every mix of Not-ECT with another codepoint is
discarded, with or without CE, which meets both rules without choosing a
codepoint for the mix. A mix of ECT(0) and ECT(1) without CE is accepted,
because both mark an ECN-capable transport, which routers treat alike (RFC
3168, section 5), and section 5.3 fixes the codepoint only where all
fragments agree. The offset-0 fragment's codepoint is then sent, as RFC 8200,
section 4.5, takes the unfragmentable part from that fragment. An end system
that gives ECT(0) and ECT(1) different meanings sees one of the two in such a
datagram.

11.4 Fragment ECN to the Loop
-----------------------------

The fragment's codepoint reaches U4 in registers that the frozen revision
already has, because every register that is added costs cells and a place on
a scan chain. The lookup reads it from image bits 13:12 of the request at s1.
While the fragment is not dropped, the codepoint travels in bits 1:0 of the
drop cause, through the lookup's result slots and head and the update's
result queue into the U2 cause register. The lookup's head then keeps the
request's cause unless the lookup itself drops the fragment. U2 decodes the
codepoint into two flags, ``fragment_not_ect`` and ``fragment_ce``, which ride
in bits 1:0 of the U3 and U4 drop-cause registers while the fragment is not
dropped early. A cause is read only with its drop flag, so its code is never
confused with a flag value.

11.5 Timing in the Loop
-----------------------

Only U4 gains logic inside the one-cycle loop. The work is placed by stage
as the table below shows.

=====  ======================================================================
Stage  Work of the ECN revision
=====  ======================================================================
U2     codepoint decoded into ``fragment_not_ect`` and ``fragment_ce``
U3     nothing new: the fresh word carries 000, and the macro, U5 and U6
       paths carry bits 58:56 with the rest of the word
U4     ``ecn_mix`` formed from the aggregate of the bypassed context word and
       ORed into the discard term, and the aggregate's next value, the OR of
       that aggregate and the fragment's flags, gated by the open rules
U5     ``ce_seen`` of the completing result copied into the send request
=====  ======================================================================

The fragment's flags come straight from flip-flops and the aggregate bits
from the bypass multiplexer of the context word, so ``ecn_mix`` is one
AND-OR gate, and the term takes one more input of the discard OR beside the
registered early terms. That is shorter than the 14-bit interval compares
that already feed the same OR, so the loop's longest path does not change. Because the
aggregate is part of the context word, same-context spacings of 1, 2 and 3
cycles reach it through the U4 bypass and the U5 and U6 forwarding, and
spacings of 4 or more through the macro, as for every other field.

11.6 Gather
-----------

The send queue's entry gains a CE flag, taken from ``ce_seen`` for a
reassembled datagram and 0 for an atomic fragment, which reaches the gather
beside the send request. It passes the job queue and the read descriptor of
the first cell's low half, where the Payload Length is patched. Each new bit
is the top bit of its register, so the frozen registers keep their names. There the gather sets bits 13:12 of output lane 0
to 11 when the bit is set. That half is always read at rotation 0, so the
patch acts on output lane 0 alone.
