=======================
bpm_tile interface
=======================

1. Ports
========

All ports are listed below. Every output but ``ingress_tready`` is driven
from a register through at most one buffer, and every input is captured by
a register behind at most one buffer. ``ingress_tready`` is the AND of two
registers of ``ingress_clk`` (section 6). Clock domains are core (``core_clk``) and ingress (``ingress_clk``).

.. list-table:: Ports
   :header-rows: 1
   :widths: 26 6 8 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - Core clock, 860.16 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low, also resets the ring links
   * - cw_in_valid
     - in
     - 1
     - core
     - Clockwise flit arriving from the west neighbour
   * - cw_in_flit
     - in
     - 144
     - core
     - Clockwise flit
   * - cw_in_credit
     - out
     - 2
     - core
     - Credit pulses to the west neighbour, bit 0 request class, bit 1 response class
   * - cw_out_valid
     - out
     - 1
     - core
     - Clockwise flit leaving to the east neighbour
   * - cw_out_flit
     - out
     - 144
     - core
     - Clockwise flit
   * - cw_out_credit
     - in
     - 2
     - core
     - Credit pulses from the east neighbour
   * - ccw_in_valid, ccw_in_flit, ccw_in_credit
     - in, in, out
     - 1, 144, 2
     - core
     - Counterclockwise input from the east neighbour
   * - ccw_out_valid, ccw_out_flit, ccw_out_credit
     - out, out, in
     - 1, 144, 2
     - core
     - Counterclockwise output to the west neighbour
   * - ingress_clk
     - in
     - 1
     -
     - Packet engine clock, 390.625 MHz, asynchronous to core_clk
   * - ingress_rst_n
     - in
     - 1
     - async
     - Ingress reset, active low
   * - ingress_tvalid
     - in
     - 1
     - ingress
     - AXI4-Stream valid
   * - ingress_tready
     - out
     - 1
     - ingress
     - AXI4-Stream ready, from two registers through an AND gate
   * - ingress_tdata
     - in
     - 128
     - ingress
     - Descriptor
   * - depletion
     - out
     - 32
     - core
     - Depleted flag of each pool
   * - status_portal_nonempty
     - out
     - 8
     - core
     - Portal queue of each core holds at least one descriptor
   * - status_error
     - out
     - 1
     - core
     - OR of the ERROR_STATUS register bits
   * - strap_stop_id
     - in
     - 4
     - static
     - Ring stop number of this tile
   * - strap_ring_stops
     - in
     - 4
     - static
     - Number of stops on the ring (N)
   * - scan_en
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - both
     - Scan chain heads and tails (15 on core_clk, chain 15 on ingress_clk)

Straps must be stable while ``core_rst_n`` is low and must not change while
the tile is out of reset.

2. Ring link
============

2.1 Flit format
---------------

A flit is a 16-bit header above a 128-bit payload.

.. list-table:: Flit fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 143:140
     - type
     - Message type, bit 143 is the class (0 request, 1 response)
   * - 139:136
     - dst
     - Destination stop
   * - 135:132
     - src
     - Source stop
   * - 131:128
     - tag
     - Requester's tag, returned unchanged in the response
   * - 127:0
     - payload
     - Depends on the type

The message types and their payloads are given in the next table. Payload
bits that are not listed are ignored on input and zero on output.

.. list-table:: Message types
   :header-rows: 1

   * - Code
     - Type
     - Payload
   * - 0x0
     - ACQUIRE
     - [4:0] pool
   * - 0x1
     - RELEASE
     - [4:0] pool, [63:32] handle
   * - 0x2
     - DEQUEUE
     - [2:0] portal
   * - 0x3
     - CONFIG_WRITE
     - [15:0] address, [63:32] data
   * - 0x4
     - CONFIG_READ
     - [15:0] address
   * - 0x8
     - ACQUIRE_RSP
     - [0] success, [12:8] pool, [63:32] handle (zero on failure)
   * - 0x9
     - DEQUEUE_RSP
     - [127:0] descriptor
   * - 0xA
     - DEQUEUE_EMPTY
     - [2:0] portal
   * - 0xB
     - CONFIG_RSP
     - [15:0] address, [16] write, [17] address error, [63:32] data

Codes 0x5 to 0x7 and 0xC to 0xF are unknown types. A response carries type,
``dst`` equal to the request's ``src``, ``src`` equal to ``strap_stop_id``
and the request's ``tag``. RELEASE has no response. Every CONFIG_WRITE and
CONFIG_READ is answered with one CONFIG_RSP.

2.2 Flow control
----------------

Each direction carries the request and the response class, each with its own
credit wire. A credit is a one-cycle pulse on the credit bit of its class and
allows one flit of that class. The receiver grants credits. Every stop holds
five flits per class in its input buffer, and a sender resets its credit
counts to zero.

After its core reset ends, the tile grants five credits per class on
``cw_in_credit`` and ``ccw_in_credit``, one a cycle. The first pulse is
presented after the nineteenth ``core_clk`` edge after ``core_rst_n`` rises
(two edges of reset synchronization, 16 cycles of waiting and the credit
register), so a neighbour whose own reset ends up to 16 cycles later still
counts every grant. It grants no credit while in reset. Afterwards it returns one credit each time a flit of that class leaves
its input buffer, whether forwarded, ejected or dropped. A neighbour sends a
flit only while it holds a credit of the flit's class. A neighbour may send
a flit on a credit from the cycle in which the pulse is presented.

On the output side the tile counts the credits that arrive on
``cw_out_credit`` and ``ccw_out_credit``, starting from zero at reset. It
forwards a through flit only when it holds at least one credit of that
class, and injects a flit of its own only when it holds at least two (the
bubble rule). Every stop of the ring must keep the bubble rule, because a
class whose buffers all fill with flits that are not at their destination
cannot move.

2.3 Output arbitration
----------------------

Each output register takes one flit a cycle from three sources, in
round-robin order: through requests, through responses and the tile's own
responses. A source without a flit is skipped. A source that has a flit but
lacks the credits it needs keeps the turn until it sends. Meanwhile the
other sources that have a flit and their credits are sent in a round robin
of their own, so one class never waits for the other's credits and neither
of the passing sources starves the other. Within the response class, while
the tile's own response waits for its two credits, through responses are
held so that the credits gather. After a hold of eight cycles in which a
through response could have been sent, one through response is sent ahead
of the other sources, and each further hold for the same own response is
twice as long as the one before, up to 32,768 cycles. A through response
that meets the start of such a wait with its credit at hand therefore
leaves on the tenth edge after it is sampled, in place of the second. Once
a hold outlasts the spacing of the returning credits, the own response
leaves, so its wait is bounded for any credit spacing up to 32,768 cycles.
Neither injection nor through traffic can therefore starve the
other, and no set of stops keeping these rules can hold each other's
responses for good.

A through flit that meets no contention goes from the input register to the
output register in one cycle: a flit sampled on
``cw_in_flit`` at edge *n* is presented on ``cw_out_flit`` after edge
*n* + 1, and the next stop samples it at edge *n* + 2. Through latency is
therefore two cycles per stop.

2.4 Ejection and direction choice
---------------------------------

A request whose ``dst`` equals ``strap_stop_id`` is ejected into one of three
eject queues of its direction (acquire, release, other), each four deep, and
waits at the head of the request buffer while its queue is full. An acquire
that waits for the pool pipeline therefore never holds up a release behind it.

The tile answers in the response class on the shorter way round. With
N = ``strap_ring_stops``, the clockwise distance to the requester is
(``src`` - ``strap_stop_id``) mod N and the counterclockwise distance is
N minus that. A tie goes clockwise.

2.5 Dropped flits
-----------------

The tile drops a flit at the head of its input buffer, returns its credit,
counts it and sets an ERROR_STATUS bit in the following cases.

.. list-table:: Dropped flits
   :header-rows: 1

   * - Case
     - Counter
     - ERROR_STATUS bit
   * - Any flit, either direction and class, with ``dst`` not below N
     - BAD_DST_COUNT
     - 0
   * - Flit with ``dst`` equal to ``strap_stop_id`` and a response or unknown type
     - BAD_TYPE_COUNT
     - 1
   * - Request addressed to the tile with ``src`` not below N or equal to ``strap_stop_id``
     - BAD_SRC_COUNT
     - 2

The checks are made in the order of the table, and a flit is counted once.
The straps are in error when N is below 2 or ``strap_stop_id`` is not below
N. ERROR_STATUS bit 3 then reads 1, and the tile injects no flit of its own.
Through traffic and the drop rules go on.

3. Requests
===========

3.1 Acquire and release
-----------------------

Each of the 32 pools holds at most 64 buffer handles (any 32-bit values).
After a core reset every pool is empty. Software fills a pool with RELEASE
requests.

.. list-table:: Pool requests
   :header-rows: 1

   * - Request
     - Condition
     - Outcome
   * - ACQUIRE
     - Pool holds a handle
     - ACQUIRE_RSP with success 1 and a handle taken from the pool
   * - ACQUIRE
     - Pool is empty
     - ACQUIRE_RSP with success 0 and handle 0
   * - RELEASE
     - Pool holds fewer than 64 handles
     - Handle added to the pool
   * - RELEASE
     - Pool holds 64 handles, and no acquire to the pool is served in the same pipeline cycle
     - Dropped, RELEASE_DROP_COUNT counts it and ERROR_STATUS bit 4 is set. A release that waits inside the tile can meet an acquire that arrived after it, so the drop is certain only while no acquire to the pool is in the tile.
   * - RELEASE with an ACQUIRE
     - Both to one pool in one pipeline cycle, whatever the pool holds
     - The acquire receives the released handle. The pool, its free count and RELEASE_DROP_COUNT are unchanged, even at 64 handles

Each pool is a last-in first-out stack. An acquire returns the handle of the
latest release to that pool that has not been taken yet. The tile takes
requests from the two directions and the front end in an order of its own
choosing, so the stack order holds exactly only between requests whose order
is fixed (one type from one direction, one after another). An acquire may
pass releases of its own direction that still wait in the tile, and a
release may pass acquires. The free count of a pool is the
number of handles it holds, and it is read at POOL_FREE_COUNT. The tile never
checks a handle's value, so a handle released twice is held twice.

An uncontended acquire is answered on the ring six cycles after it arrives,
and never later than eight. The stages are the input register, the eject
queue, the pool request register, the pool update (P1), the response register
and the output register: an acquire sampled on an input port at edge *n* is
presented on an output port after edge *n* + 5, and the neighbour samples
the response at edge *n* + 6. An uncontended release sampled at edge *n*
is applied at edge *n* + 3, through the same stages as an acquire, so an
uncontended acquire sampled after edge *n* receives its handle. The tile sustains one acquire and one release a
cycle over a burst in which every pool starts half full and requests go to
pools drawn at random.

3.2 Depletion
-------------

Each pool has a depleted flag with hysteresis, driven on ``depletion[p]``.
The flag is set while the free count is at or below the pool's low
threshold, cleared while it is at or above the high threshold, and held in
between. It is 1 after reset. A change of free count is seen on
``depletion`` within three cycles.

3.3 Dequeue
-----------

A DEQUEUE names a portal (core 0 to 7). The tile answers with DEQUEUE_RSP
carrying the oldest descriptor of that portal queue, which is removed, or
with DEQUEUE_EMPTY if the queue is empty.

3.4 Configuration
-----------------

Registers are 32 bits wide and addressed by word. Addresses with bits
[15:12] set, and addresses not in the map, are answered with address error 1
and data 0, and nothing is written. A write to a read-only register is
ignored, except that a write of any value clears a counter. The response to
a write to a mapped address returns the request's data word unchanged. Counters are 16 bits wide, saturate at
0xFFFF and read in bits [15:0].

.. list-table:: Configuration map
   :header-rows: 1
   :widths: 18 26 10 46

   * - Address
     - Register
     - Access
     - Contents
   * - 0x000
     - TILE_INFO
     - RO
     - [3:0] stop id, [7:4] ring stops, [15:8] handles cached per pool
   * - 0x001
     - ERROR_STATUS
     - W1C
     - [0] bad dst, [1] bad type, [2] bad src, [3] strap error (live, not cleared by a write), [4] release dropped
   * - 0x002
     - BAD_DST_COUNT
     - RO, clear
     - Flits dropped for ``dst``
   * - 0x003
     - BAD_TYPE_COUNT
     - RO, clear
     - Flits dropped for type
   * - 0x004
     - BAD_SRC_COUNT
     - RO, clear
     - Requests dropped for ``src``
   * - 0x005
     - RELEASE_DROP_COUNT
     - RO, clear
     - Releases to a full pool
   * - 0x006
     - FLOW_MISS_COUNT
     - RO, clear
     - Descriptors dropped on a flow table miss
   * - 0x007
     - ACQUIRE_FAIL_COUNT
     - RO, clear
     - Descriptors dropped because their pool was empty
   * - 0x008
     - ENQUEUED_COUNT
     - RO, clear
     - Descriptors written to a portal queue
   * - 0x100 + p
     - POOL_THRESHOLD[p]
     - RW
     - [6:0] low threshold (reset 8), [14:8] high threshold (reset 16)
   * - 0x140 + p
     - POOL_FREE_COUNT[p]
     - RO
     - [6:0] handles held by pool p
   * - 0x200 + i
     - FLOW_ENTRY[i]
     - RW
     - [4:0] pool, [10:8] core, [31] valid; reads as 0 while valid is 0
   * - 0x300 + c
     - PORTAL_COUNT[c]
     - RO
     - [6:0] descriptors held in portal queue c

Bits that the map does not list read as 0, and writes to them are ignored.
``status_error`` is the OR of ERROR_STATUS bits 0 to 4. Bits 0 to 2 and 4
are sticky and cleared by writing 1. Bit 3 follows the straps.

4. Front end
============

The packet engine writes one 128-bit descriptor per AXI4-Stream beat. A beat
is accepted in an ``ingress_clk`` cycle in which ``ingress_tvalid`` and
``ingress_tready`` are both high. Every beat is a whole descriptor, so the
interface has no ``tlast``. The FIFO
holds 64 descriptors and ``ingress_tready`` is low while it is full.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 7:0
     - flow
     - Index into the flow table
   * - 95:8
     - body
     - Carried unchanged
   * - 127:96
     - handle
     - Replaced by the handle acquired for the descriptor

Each descriptor is looked up in the flow table. On a hit (FLOW_ENTRY valid)
the tile acquires a handle from the entry's pool, writes it into bits
[127:96] and appends the descriptor to the entry's core portal queue. A miss
is dropped and counted in FLOW_MISS_COUNT, and a failed acquire drops the
descriptor and counts it in ACQUIRE_FAIL_COUNT. Descriptors are handled in
arrival order, so each portal queue receives them in that order. A full
portal queue stalls the front end, which then holds ``ingress_tready`` low
once the FIFO fills. The front end takes at least one descriptor every two
core cycles when nothing stalls it.

5. Collisions
=============

The outcomes below hold wherever two requests meet on one address or
resource inside the tile.

.. list-table:: Collisions
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Acquire and release to one pool, in one pipeline cycle
     - The release is applied first, and the acquire receives the released handle, also when the pool holds 64 handles: the pair is never dropped and leaves the free count unchanged. Seen from the ports, the order of an acquire and a release that arrive together is free, so an acquire may also return the previous top and the release may then be dropped if the pool was full.
   * - Two directions (or the front end) acquiring from one pool
     - Served one a cycle in round-robin order. When the pool runs out, which of them fails is free.
   * - Enqueue and dequeue on one portal SRAM
     - Served in turn. A dequeue of an empty queue that meets an enqueue to it may answer DEQUEUE_EMPTY or return the new descriptor.
   * - Configuration write of a flow entry against a lookup
     - The write is applied first. A descriptor accepted after the CONFIG_RSP of the write has left the tile sees the new entry. A descriptor already in the tile may see either.
   * - Injection against through traffic
     - Round-robin turns per output. A source without credits keeps its turn while the other sources pass in turn. Through responses wait for an own response that lacks its credits for eight held cycles first, and for holds that double up to 32,768 cycles while it still waits (section 2.3).
   * - Two responses for one output
     - Responses of one kind leave in the order their requests were taken. Acquire responses and other responses take turns.

6. Resets
=========

Each domain has its own reset input, synchronized inside the tile. No port
accepts a transfer while the logic behind it is in reset. Each reset input
must stay low for at least two cycles of ``core_clk`` and two cycles of
``ingress_clk``, with both clocks running, because the FIFO pointers are
cleared by the clock edges that fall inside the reset.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - core_rst_n
     - Empties every pool, portal queue, ring buffer, eject and response queue, and the ingress FIFO. Clears the flow valid bits, counters and ERROR_STATUS, and sets the thresholds to their reset values. Sets every credit count to zero and drives no flit and no credit until it ends.
   * - ingress_rst_n
     - Empties the ingress FIFO. Descriptors already read from the FIFO, at most six, are still enqueued or dropped as usual, and nothing else changes.

Either reset resets both sides of the FIFO at once, and each side leaves
reset in its own clock. ``ingress_tready`` stays low until both sides are out
of reset, so the pointers always restart together. No descriptor is enqueued
half written. While ``ingress_rst_n`` is high, ``ingress_tready`` changes
only at a rising edge of ``ingress_clk``, and a core reset alone takes it
low at the first such edge. It is low from power-up and falls at once when
``ingress_rst_n`` asserts, the only reset of the stream that may assert
asynchronously.

.. list-table:: First transfer after a reset ends
   :header-rows: 1
   :widths: 30 70

   * - Port
     - First accepted transfer
   * - cw_in, ccw_in
     - From the cycle in which the tile presents its first credit pulse
   * - ingress_t*
     - In the first ``ingress_clk`` cycle with ``ingress_tready`` high, which comes within eight ingress cycles after both resets have ended (with ``core_clk`` running)
   * - cw_out, ccw_out
     - After the tile has received a credit from its neighbour
