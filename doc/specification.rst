=========================
bpm_tile specification
=========================

1. Design
=========

bpm_tile is the buffer-pool manager and descriptor-enqueue tile of one
eight-core cluster. The processor carries two of them, one on each cluster
ring. The tile is one flat block in the ASAP7 PDK with two clock domains,
about 73,000 standard cells and nine SRAM macros, and its core clock runs at
860.16 MHz. It is called ``bpm_tile`` at every level of the flow and of
sign-off.

Descriptors arrive from the fronthaul packet engine on the south edge over
AXI4-Stream. They cross into the core domain through a two-clock FIFO, are
classified by flow index, receive a buffer handle from the pool manager and
are written to the portal queue of one of the eight cores. Cores reach the
tile over the cluster ring, which enters and leaves on the west and east
edges. With ring packets they acquire and release buffers, dequeue
descriptors and access the configuration registers. The pool manager drives
a 32-bit depletion vector to the cluster flow control on the north edge.

The ports, flit format, message types, register map, collision outcomes and
reset behaviour are specified in the bpm_tile interface document, which this
specification refers to by section and does not repeat.

The RTL is frozen at commit 592568e. From then on the RTL changes only for a
reason given by a report, a review finding or a failing test, and each such
change names that reason in its commit.

The tile contains the units below, each one module. The band is the area of
the floorplan in which the unit is placed (section 10).

.. list-table:: Units
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Function
     - Band
   * - ring_stop
     - Both ring directions, with input registers, input buffers per message
       class, eject decode, eject queues, output arbitration and credits
     - West and east edge strips
   * - request_dispatch
     - Arbitrates the ejected requests and the acquires of the front end
       into the request registers of the pool manager, the portal queues
       and the configuration registers, and reserves their responses
     - Centre
   * - response_queue
     - Builds response flits, picks the shorter direction and queues the
       responses for injection
     - Centre
   * - pool_manager
     - 32 pools, handle cache, free counts, thresholds, depletion, SRAM fill
       and spill
     - Middle band, SRAMs on the north edge
   * - ingress_fifo
     - AXI4-Stream input register and two-clock FIFO on two 64x64 register
       files
     - South centre
   * - flow_classifier
     - Flow table lookup
     - South centre
   * - enqueue_engine
     - Acquires a handle for each descriptor and appends the descriptor to
       its portal queue
     - South centre
   * - portal_queues
     - Eight 64-entry descriptor queues in two 256x128 SRAMs, enqueue and
       dequeue
     - South corners
   * - config_regs
     - Configuration registers, flow table access, counters and status
     - Centre

The design has one sizing parameter, ``CACHED_HANDLES`` in ``bpm_pkg``,
which is the number of handles per pool held in flops. Its range is 4 to 12.
It is set to 6, the smallest value at which the tile sustains one acquire
and one release a cycle (section 12.6), and it sets most of the size of the
tile (section 11).

2. Ring link
============

2.1 Message classes
-------------------

A flit is a 16-bit header above a 128-bit payload (bpm_tile interface,
section 2.1). Bit 3 of the type selects the message class. Each ring
direction carries a request class and a response class, which have separate
input buffers and separate credits. Requests can therefore wait at the tile
without blocking the responses that free them, provided that every core
always accepts the responses addressed to it.

2.2 Flow control
----------------

Credits are granted by the receiver, one pulse per flit on the credit wire
of the class (bpm_tile interface, section 2.2). Every stop holds five flits
per class in its input buffer (section 12.1). Senders reset their credit
counts to zero, and a stop starts to grant its five credits per class, one a
cycle, only after its own synchronized reset has ended. A flit is therefore
never sent to a stop that is still in reset, and the stops of one ring may
leave reset in different cycles. The ring is reset as a whole by
``core_rst_n``.

The credit pulses of each class leave the tile from a register. The stops
of a ring synchronize ``core_rst_n`` each on its own, so their resets end
in different cycles, and a sender whose credit input register is still in
reset loses the pulses that reach it for good. The five grants therefore
start 16 cycles after the synchronized reset ends. The first pulse leaves
at the nineteenth core edge after ``core_rst_n`` rises: two edges in the
reset synchronizer, sixteen of waiting and one in the credit register. A
neighbour whose reset ends up to 16 cycles after the tile's still counts
every grant, and the bpm_tile integration document, section 2, sets that
limit for every pair of neighbouring stops. A flit that leaves the input
buffer during the grant cycles takes the pulse of its cycle, and the grants
still due move one cycle later. No pulse is lost, and the pulses stay one a
cycle.

A stop forwards a through flit when it holds one credit of the class and
injects a flit of its own only when it holds two. This bubble rule keeps
one slot of each class free for through traffic. Without it, a stop could
inject into the last free slot of a class at a moment when no flit of that
class is at its destination, and the class would stop for good. Every stop
of the ring must keep the rule, and the bpm_tile integration document,
section 2, lists it among the duties of the ring neighbours.

The output credit counters are three bits wide. They reset to zero and
count the sampled pulses less the flits sent. The credit register of the
current cycle is offered to the output arbiter at once, in the cycle before
it reaches the counter, which keeps the credit loop at four cycles
(section 12.1). Each source may send under the condition given in the table
below.

.. list-table:: Credit needed per source
   :header-rows: 1
   :widths: 30 20 50

   * - Source
     - Class
     - Condition to send
   * - Through requests
     - Request
     - Count at least 1, or a pulse in the credit register
   * - Through responses
     - Response
     - Count at least 1, or a pulse in the credit register
   * - Own responses
     - Response
     - Count at least 2, or count 1 and a pulse in the credit register

2.3 Structure
-------------

The ring stop ``ring_stop`` holds one ``ring_direction`` instance for each
direction, both of the same structure. The clockwise instance takes
``cw_in_*`` on the west edge and drives ``cw_out_*`` on the east edge, and
the counterclockwise instance is its mirror image. The storage of one
direction is listed in the table below.

.. list-table:: Storage per direction
   :header-rows: 1
   :widths: 30 12 12 46

   * - Element
     - Entries
     - Bits
     - Content
   * - Input register
     - 1
     - 145
     - Valid and flit, loaded every cycle straight from the port
   * - Request buffer
     - 5
     - 151
     - Flit and its one-hot action
   * - Response buffer
     - 5
     - 151
     - Flit and its one-hot action
   * - Acquire eject queue
     - 4
     - 13
     - src, tag and pool
   * - Release eject queue
     - 4
     - 37
     - Pool and handle
   * - Other eject queue
     - 4
     - 60
     - Type, src, tag and payload bits 63:32 and 15:0
   * - Output register
     - 1
     - 145
     - Valid and flit, driving the port

Every buffer and queue entry has its own clock gate, which is enabled only by
a write to that entry. The output flit register is gated by the grant of the
output arbiter.

2.4 Input decode and ejection
-----------------------------

The flit in the input register is decoded against the registered straps into
one of seven actions. A flit addressed to another stop goes through, a flit
that fails one of the checks of the bpm_tile interface, section 2.5, is
dropped, and a request addressed to the tile is ejected to the acquire,
release or other queue according to its type. The checks are made in the
order of the interface, so each dropped flit has one cause. The action is
stored with the flit, so the head of a buffer needs no decode.

The input register is not a slot of the input buffer. A flit whose class
buffer is empty is handled straight from the input register, and it is
written into the buffer only when it cannot leave in that cycle. Flits of one
class therefore leave in arrival order. A dropped flit leaves in the cycle
in which it reaches the head. Each drop sets bit 2 *d* + *c* of its drop
pulse (bad ``dst``, bad type or bad ``src``) for one cycle, where *d* is 0
for the clockwise direction and *c* is 0 for the request class. The pulses
are registered and counted by the configuration registers (section 4.5).
While the straps are in error every flit addressed to the stop fails the
``dst`` or the ``src`` check, so nothing is ejected, and the tile injects
nothing of its own.

A request for the tile moves into the eject queue of its type, and each queue
is four deep (section 12.2). The request waits at the head of the request
buffer while its queue is full. The full flag is decoded from the queue's
own count register, so a full queue takes no entry even in the cycle in
which the dispatch takes its head. Taking one then would put the ready of
the pool pipeline on the path to the clock gates of the class buffers, which
the clock tree left 410 ps over the period (run r05). Because the queues are separated by type, an
acquire held up by the pool pipeline never blocks a release behind it.

2.5 Output arbitration
----------------------

Each output register takes one flit a cycle from three sources in
round-robin order, which are the through requests, the through responses and
the tile's own responses (bpm_tile interface, section 2.3). The arbiter keeps
a one-hot turn. The first source from the turn that holds a flit is the
picked source. When it has the credits of section 2.2 it sends, and the turn
moves to the source after it. When it lacks them, the turn moves to it and
stays there until it sends. In the meantime the other sources that hold a
flit and their credits send in a round robin of their own, kept by a second
one-hot pointer, the pass turn. Every grant moves the pass turn to the
source after the one granted, and the first ready source from the pass turn
sends.

One class therefore never waits for the credits of the other, and a source
that passes a waiting one is not starved by the third. A ring whose every
stop held its output for a picked source without credits could stop for
good: with each response buffer holding four flits that travel on and one
free slot, every stop would wait for two credits to inject its own response,
and the through responses, which need one, would wait behind it. The same
rule would let a through request without credits hold back the responses
that free the request class.

Inside the response class, an own response that waits for its two credits
would be starved if through responses took each credit as it returned. The
own response waits when it holds a flit without its two credits and is
either the picked source, or the next source of the pass turn while the
picked source lacks credits. While it waits, through responses are held, so
that the credits gather. A cycle in which a through response with its
credit is held counts as a held cycle. When the held cycles reach the hold
limit, the next through response that has its credit is sent ahead of every
other source, the count is cleared and the limit doubles. The limit starts
at 8 and rises to 16, 32 and so on up to 32,768, where it stays. The count
and the limit return to 0 and 8 when the own response is sent. Through
requests are never held for an own response.

The hold must end, or the ring of the second paragraph would stop. It must
also grow, because no fixed limit can tell a neighbour that returns its
credits slowly from a ring that waits on every stop: with a fixed limit of
eight, credits that return nine cycles apart each went to a through
response. Once the limit exceeds the spacing of the returning credits, the
second credit arrives within one hold and the own response leaves. With
credits returned at most *g* cycles apart, for any *g* up to 32,768, at
most log2(*g* / 8) + 1 through responses pass the waiting own response,
and it leaves in the first hold longer than *g*. A neighbour that never lets the
tile hold two response credits lets through responses pass one a hold, so
that they move ever more slowly while the own response waits. The ring
link model of section 13.1 shows that the rule neither deadlocks nor keeps
an own response waiting for good.

.. list-table:: Output arbitration
   :header-rows: 1
   :widths: 32 68

   * - Picked source
     - Sent in the cycle
   * - Has its credits
     - The picked source. The turn moves to the source after it
   * - Through request without a credit
     - The first of the through responses and the own response from the
       pass turn that has its credits. Through responses are held while
       the pass turn points at an own response without two credits
   * - Through response without a credit
     - A through request with a credit (the own response lacks credits too)
   * - Own response without two credits, hold count below the limit
     - A through request with a credit. Through responses are held and
       counted
   * - Own response without two credits, hold count at the limit
     - A through response with a credit, ahead of a through request, and
       the limit doubles. Otherwise a through request with a credit

2.6 Through path
----------------

A through flit that meets no contention is sampled by the input register at
edge *n*, passes its class buffer while the buffer is empty, and is loaded
into the output register at edge *n* + 1. The next stop samples it at edge
*n* + 2. This gives the two cycles per stop, including the wire to the next
stop, of the bpm_tile interface, section 2.3. A flit that finds flits of its
class waiting, or that loses the output, is written into the buffer and
leaves from its head.

The path from the input register through the decode, the output arbiter and
the flit select to the output register is the longest logic path of the ring
stop. A mapping to generic two-input gates gives 23 levels from the ``dst``
field of the input register to the output credit flags, and the grant fans
out to the 144 bits of the flit select. The input register stands in the edge
strip where the flit enters and the output register in the opposite strip,
so the same path crosses the whole block in one core cycle. It is the
longest wire path of the design (section 9).

2.7 Request dispatch
--------------------

``request_dispatch`` loads three request registers, each from a round-robin
arbiter. A register is loaded when it is empty or when its request is taken
in the same cycle, and it holds its request otherwise. The sources of each
register are given in the table below.

.. list-table:: Dispatch arbiters
   :header-rows: 1
   :widths: 24 40 36

   * - Register
     - Sources
     - Outputs
   * - Pool acquire
     - Clockwise acquire queue, counterclockwise acquire queue, enqueue
       engine
     - ``pool_acquire_*``
   * - Pool release
     - Clockwise release queue, counterclockwise release queue
     - ``pool_release_*``
   * - Other request
     - Clockwise other queue, counterclockwise other queue
     - ``dequeue_*`` or ``config_*``, by type

The two pool request registers hold the fields in the table below. Each
carries its pool as a one-hot target, which is loaded in the same cycles as
its valid bit and is zero while the register is empty. The acquire also
keeps the pool number for its response, and the release carries none.

.. list-table:: Pool request registers
   :header-rows: 1
   :widths: 28 10 10 52

   * - Register
     - Width
     - Reset
     - Contents
   * - ``pool_acquire_valid``
     - 1
     - 0
     - Acquire held
   * - ``pool_acquire_pool``
     - 5
     - None
     - Pool number, returned in the response
   * - ``pool_acquire_target``
     - 32
     - 0
     - Bit *p* set while an acquire to pool *p* is held
   * - ``pool_acquire_frontend``
     - 1
     - None
     - Acquire of the enqueue engine
   * - ``pool_acquire_context``
     - 9
     - None
     - Direction, ``src`` and ``tag`` of the requester
   * - ``pool_release_valid``
     - 1
     - 0
     - Release held
   * - ``pool_release_target``
     - 32
     - 0
     - Bit *p* set while a release to pool *p* is held
   * - ``pool_release_handle``
     - 32
     - None
     - Released handle

The targets are registered here so that the push and pop of every pool row
start at a flop. In run r14 the pool decode and the valid bits fanned out
from the pool manager's inputs to the clock-gate enables of all 32 rows, and
those enables missed setup by 32.0 ps at the slow corner.

When neither release queue holds a request, the release turn returns to the
clockwise queue, so releases that arrive together after an idle period are
applied in clockwise order first.

Dequeues and configuration requests share one register, so at most one of
them is sent in a cycle, and at most one response of the other kind reaches
the response queue in a cycle. A dequeue is held while the configuration
registers are busy. A flow entry access is answered five cycles after it is
taken and a dequeue two cycles after, so without this hold a dequeue could
overtake an earlier configuration request of the same direction.

Before a request that is answered on the ring is loaded, one entry is
reserved in the response queue of the direction and kind of its answer. A
request whose response queue has no free entry is not offered to its
arbiter, so it does not hold up the other sources. The reservation counters
start at the depths of the response queues (section 12.7), and each pop of a
response queue returns one entry. Acquires of the enqueue engine take no
reservation, because their answers go back to the engine.

The direction of each answer is read from a 16-entry table, which is decoded
every cycle from the registered straps. With the clockwise distance
*d* = (``src`` - stop number) mod *N*, the answer goes clockwise when 2 *d*
is at most *N* and counterclockwise otherwise, so a tie goes clockwise
(bpm_tile interface, section 2.4). The direction is carried with the
requester's ``src`` and ``tag`` in ``request_context_t``.

2.8 Response queue
------------------

``response_queue`` keeps an acquire queue of six entries and an other queue
of four entries for each direction (section 12.7). An acquire entry holds
``src``, ``tag``, success, pool and handle in 46 bits. An other entry holds
the low two bits of the type, ``src``, ``tag`` and the finished payload in
138 bits. The flit is built at the head of the queue, with ``dst`` equal to
the stored ``src`` and ``src`` equal to the stop number. Payload bits that
the bpm_tile interface, section 2.1, does not name are zero.

Each direction offers one head to its output arbiter as the tile's own flit.
When both queues of a direction hold a response, the two kinds take turns.
The head is driven from the queue registers without a further stage, so the
output register of the ring stop is loaded one edge after the queue.

3. Pool manager
===============

3.1 Storage
-----------

Each of the 32 pools is a stack of 32-bit handles with a capacity of 64, so
the tile manages 2,048 buffers. ``pool_manager`` holds one ``pool_cache`` row
for each pool, one ``pool_bank_scheduler`` for each pool SRAM, and the four
pool SRAMs. The top ``CACHED_HANDLES`` handles of every pool are held in flops
as a shift stack, which keeps the top of the stack in entry 0. The rest of
the stack is in SRAM. Pool *p* uses bank *p* / 8 (``u_pool_ram0`` to
``u_pool_ram3``) and words 32 (*p* mod 8) to 32 (*p* mod 8) + 31 of it,
with two handles in each 64-bit word. Word *k* of a pool holds stack
positions 2 *k* in bits 31:0 and 2 *k* + 1 in bits 63:32, counted from the
bottom of the stack. After a core reset every pool is empty, and software
fills the pools with RELEASE requests.

The registers of one row are listed in the table below, in which C stands for
``CACHED_HANDLES``.

.. list-table:: Registers of one pool
   :header-rows: 1
   :widths: 18 12 10 60

   * - Register
     - Width
     - Reset
     - Contents
   * - Entry 0 to C - 1
     - 32 each
     - None
     - Cached handles, top of the stack in entry 0
   * - cached
     - 3 or 4
     - 0
     - Handles in the cache (0 to C)
   * - words
     - 6
     - 0
     - SRAM words of the pool that hold handles (0 to 32)
   * - landing
     - 1
     - 0
     - A fill of the pool lands at the next edge
   * - depletion[p]
     - 1
     - 1
     - Depleted flag

The free count of a pool is cached + 2 (words + landing). It is read at
POOL_FREE_COUNT and feeds the depleted flag (section 3.4). Every cache entry
has its own clock gate, which opens only for a push, a pop or a fill landing
in that entry, so the entry needs no hold path in its next-state select.

3.2 Request pipeline
--------------------

The pipeline accepts one acquire and one release every cycle from the pool
request registers of the dispatch (section 2.7). Their one-hot targets
drive every row directly, with no decode and no valid term. In the next stage
(P1) the state of the pool is read, updated and written back in one cycle,
and the response register of the pool manager is loaded at the same edge. A
request accepted in cycle *c* therefore updates its pool at the edge that
ends cycle *c*, and its response is valid in cycle *c* + 1. Consecutive
requests to one pool need no bypass.

Each row derives the status signals below from its own registers. The ready
outputs are the status bits of the requested pool through a 32-way one-hot
select, with no arithmetic in the path.

.. list-table:: Pool status
   :header-rows: 1
   :widths: 16 44 40

   * - Signal
     - Condition
     - Effect
   * - stalled
     - cached = 0 and (words > 0 or landing)
     - Acquires to the pool wait
   * - blocked
     - cached + 2 landing >= C
     - Releases to the pool wait
   * - empty
     - Free count = 0
     - Acquire answered with success 0 and handle 0
   * - full
     - Free count = 64
     - Release dropped and counted, unless an acquire to the pool is served in the same cycle
   * - fill due
     - cached + 2 landing <= fill mark and words > 0
     - Fill request to the bank scheduler
   * - spill due
     - cached >= spill mark
     - Spill request to the bank scheduler

An acquire and a release to one pool in the same cycle push first and then
pop: they leave the cache as it is, and the acquire receives the released
handle. The pair needs no room, so this holds for a full pool too, and the
free count and RELEASE_DROP_COUNT do not change. A release to a full pool
is dropped and counted only when no acquire to that pool is served in the
same cycle. The outcomes seen at the ports are given in
the bpm_tile interface, sections 3.1 and 5.

3.3 Fill and spill
------------------

Each bank has a scheduler that starts at most one SRAM access a cycle. It
chooses among the pools of its bank that need a fill or a spill in
round-robin order, starting after the pool it served last, and drives the
SRAM pins in the cycle of the choice. A spill writes the two bottom cache
entries to SRAM at that edge, and the cache count drops at the same edge, so
a spill is never in flight. A fill reads the top SRAM word of the pool at
that edge. The word arrives in the next cycle and lands below the cached
handles at the following edge. A fill is therefore in flight for one cycle,
which the landing bit of the row records, so that no decision is taken on a
count that a landing fill will change.

The fill mark is C / 2 - 1 and the spill mark C / 2 + 2, in integer
division. The marks obey the three rules below.

* The fill mark is at most C - 3. A fill started at the fill mark then still
  fits the cache with a release in its start cycle and another in its landing
  cycle, because ``blocked`` reserves the room of a fill in flight.
* The spill mark is at least three above the fill mark. A fill leaves an idle
  cache at most two above the fill mark and a spill leaves it at least two
  below the spill mark, so an idle pool never alternates between fills and
  spills.
* The spill mark is at least 3, so the two entries that a spill takes are
  never the entry that an acquire takes in the same cycle.

While a fill is in flight the cache holds at most fill mark + 1 handles, so a
spill of the same pool cannot be due, and the order of the stack across cache
and SRAM is kept without an interlock. A fill lands in entries fill mark + 2
and fill mark + 3 at the deepest, and the entries below them have no fill
input.

The marks for the values of C in the range are given in the table below. The
last two columns give the wait for the SRAM port that a pool receiving a
request every cycle tolerates without a stall, which is fill mark - 2 for
acquires and C - spill mark - 1 for releases.

.. list-table:: Fill and spill marks
   :header-rows: 1
   :widths: 10 15 15 30 30

   * - C
     - Fill mark
     - Spill mark
     - Acquire wait tolerated
     - Release wait tolerated
   * - 4
     - 1
     - 4
     - None, one stall in three cycles
     - None, one stall in three cycles
   * - 6
     - 2
     - 5
     - 0 cycles
     - 0 cycles
   * - 8
     - 3
     - 6
     - 1 cycle
     - 1 cycle
   * - 12
     - 5
     - 8
     - 3 cycles
     - 3 cycles

The burst that these marks guarantee when all requests go to one bank is
given in section 12.6.

3.4 Depletion
-------------

The depleted flag of each pool is a register, recomputed every cycle from the
free count and the thresholds with the hysteresis of the bpm_tile interface,
section 3.2. It is set at or below the low threshold and cleared at or above
the high threshold, and setting wins when the thresholds overlap. The flags
drive the ``depletion`` port directly, so the port follows a change of free
count one cycle later.

4. Front end and portal queues
==============================

Descriptors pass through four units, each joined to the next by a valid and
ready handshake. The ingress FIFO carries them from ``ingress_clk`` to
``core_clk``, the flow classifier looks up their flow entry, the enqueue
engine acquires a handle and writes it into bits 127:96, and the portal
queues hold them until a core dequeues them. Every descriptor keeps its
arrival order from the AXI4-Stream port to its portal queue.

4.1 Ingress FIFO
----------------

The FIFO holds 64 descriptors in two 64x64 register files, bits 63:0 in
``u_ingress_fifo_lo`` and bits 127:64 in ``u_ingress_fifo_hi``. Both halves
are written at the same ``ingress_clk`` edge and address, so a word is never
seen half written. The write port runs on ``ingress_clk`` and the read port
on ``core_clk``.

The AXI4-Stream input is captured with no logic in front of the input
register. ``ingress_tvalid`` and ``ingress_tdata`` are registered every
cycle, together with the ``ingress_tready`` value shown in that cycle, and
the registered valid and ready decide the write one cycle later. The 128-bit
data register is behind a clock gate that ``ingress_tready`` enables.

``ingress_tready`` is the AND of a ready register and the ``ingress_rst_n``
synchronizer (section 7). The register is set only while both sides of the
FIFO are out of reset and the FIFO can take one more word after those already
counted. The count is the write pointer less the synchronized read
pointer, plus the word in the input register, plus one for a beat that may be
accepted at the next edge. ``ingress_tready`` is set while this sum is 63 or
less, which admits exactly 64 words while the read side is stalled.

The read side uses the registered read port of the register files as its
output stage. A word that is presented but not taken is read again at the
same address in the next cycle, so the output valid comes from a register
and never depends on the ready of the flow classifier. An entry stays
allocated until it is popped, and the read pointer passed to the write side
counts only popped entries. One word can be popped every core cycle.

The pointers are seven bits wide, six address bits and a wrap bit, and cross
between the domains in Gray code through one two-flop synchronizer per bit.
The crossings are listed in the table below.

.. list-table:: Ingress FIFO crossings
   :header-rows: 1
   :widths: 34 34 32

   * - Source (clock)
     - Destination (clock)
     - Scheme
   * - ``write_gray[6:0]`` (ingress)
     - ``g_write_gray_sync[i].u_sync`` (core)
     - Synchronizer per bit, Gray coded
   * - ``read_gray[6:0]`` (core)
     - ``g_read_gray_sync[i].u_sync`` (ingress)
     - Synchronizer per bit, Gray coded
   * - ``u_read_reset_sync.rst_n_sync`` (core)
     - ``u_read_side_ready_sync`` (ingress)
     - Synchronizer, one bit
   * - Register file words (written on ingress)
     - Read port (core)
     - Read enabled only by the synchronized write pointer

Each synchronizer is reset by the reset of its own side, which clears its
first stage, and its output is compared or converted to binary only after
the second stage. A beat accepted at an ``ingress_clk`` edge is presented to
the flow classifier one ingress cycle and three to four core cycles later.
The reset of the FIFO is described in section 7.

4.2 Flow classifier
-------------------

The flow table ``u_flow_table`` is one 256x32 SRAM addressed by descriptor
bits 7:0. Entry *i* holds the pool in bits 4:0 and the core in bits 10:8. The
valid bit of each entry is a flop outside the SRAM, cleared by the core
reset, because the SRAM contents are unknown after power-up. Pool and core
are forced to zero while the valid bit is 0, so SRAM contents that were never
written cannot reach the enqueue engine or a configuration response.

The classifier has one lookup stage. A descriptor is accepted into the stage
register at the edge that reads its flow entry from the SRAM. The register
holds bits 95:0, because the enqueue engine replaces bits 127:96. The result is
presented in the next cycle straight from the SRAM read data, and it is
copied into a holding register if the enqueue engine does not take it in
that cycle. The valid bit is sampled at the same edge as the SRAM read, so a
result never pairs a new valid bit with an old word. One descriptor can be
classified every cycle.

A configuration access owns the SRAM port in the cycle in which it is
requested. A lookup that meets it is read in a later cycle and therefore sees
the configuration write. Each table access is answered to the configuration
registers two cycles after it is accepted. A read returns the valid bit, the
pool and the core, with pool and core zero while the entry is not valid.

4.3 Enqueue engine
------------------

The enqueue engine keeps descriptors in an in-order queue of four slots. A
slot holds descriptor bits 95:0, the pool, the core and, once answered, the
handle and the success bit. Four pointers walk the slots in order. They mark
the next slot to take a descriptor, to send its acquire, to receive its
response and to leave for its portal queue.

A descriptor that misses in the flow table is taken and dropped at once and
counted. A hit takes a slot. Acquires are sent in slot order through the
acquire arbiter of the dispatch (section 2.7), and their responses return in
the same order. Every outstanding acquire owns a slot, so a response is
always written in the cycle in which it arrives. The oldest slot is offered
to the portal queue of its core once its response is in. A failed acquire
drops the descriptor, and each descriptor written to a portal queue is
counted. The miss, failure and enqueue pulses are registered before the
configuration registers count them. The number of slots is derived in
section 12.5.

4.4 Portal queues
-----------------

The portal queues hold 64 descriptors for each of the eight cores in two
256x128 SRAMs. The queues of cores 0 to 3 are held in ``u_portal_ram0`` and
those of cores 4 to 7 in ``u_portal_ram1``. Core *c* uses words 64 (*c* mod 4)
to 64 (*c* mod 4) + 63 of its SRAM as a circular queue, with a 6-bit head, a
6-bit tail and a 7-bit count (0 to 64) in flops.

An enqueue writes the tail word of the queue of its core. It is refused while
that queue holds 64 descriptors or while a dequeue is given the same SRAM in
that cycle. A dequeue of a queue that holds descriptors reads its head word.
A dequeue of an empty queue needs no SRAM access, is never refused and is
answered as empty. An enqueue and a dequeue that need the same SRAM in one
cycle are served in turn. A turn bit per SRAM gives the next conflict to the
side that lost the last one, and the enqueue has the first turn after reset.
A dequeue that meets an enqueue to the same empty queue is answered as empty,
which is one of the outcomes that the bpm_tile interface, section 5, allows.

A dequeue accepted in cycle *c* is answered in cycle *c* + 2. The SRAM word
goes straight into the response register, which is behind a clock gate that
is enabled only for a response. ``status_portal_nonempty`` is registered at
the same edge as the count of each queue. A full portal queue stalls the
front end, which then holds ``ingress_tready`` low once the FIFO has filled.

4.5 Configuration registers
---------------------------

The configuration registers hold the register map of the bpm_tile interface,
section 3.4, and take one request at a time. A request accepted in cycle *c*
is answered in cycle *c* + 2, except a FLOW_ENTRY access, which goes through
the flow classifier and is answered in cycle *c* + 5. No further request is
accepted until the response. A write takes effect at the edge that registers
its response.

The counters and ERROR_STATUS follow the rules below, which the interface
leaves open.

.. list-table:: Counter and status rules
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Several bits of one drop vector high in one cycle
     - The counter adds the number of bits set and saturates at 0xFFFF
   * - Event in the cycle of a clearing write
     - The counter is cleared and the event of that cycle is counted
   * - Error event in the cycle of a write of 1 to its ERROR_STATUS bit
     - The bit stays set
   * - ``status_error``
     - Registered from ERROR_STATUS, one cycle after a bit changes

5. Memories
===========

The nine macros are the fake SRAMs and register files of the PDK, each
instantiated inside a wrapper in ``rtl/lib``. The sizes below are those of
the macro LEF views, and together the macros cover 6,437.2 um2.

.. list-table:: Memory macros
   :header-rows: 1
   :widths: 30 20 18 12 20

   * - Instances
     - Macro
     - Wrapper
     - Size (um)
     - Use
   * - u_pool_ram0 to u_pool_ram3
     - fakeram_256x64
     - bpm_sram_256x64
     - 16.72 x 42.0
     - Pool stacks, eight pools each
   * - u_portal_ram0, u_portal_ram1
     - fakeram_256x128
     - bpm_sram_256x128
     - 16.72 x 84.0
     - Portal queues, four cores each
   * - u_flow_table
     - fakeram7_256x32
     - bpm_sram_256x32
     - 8.36 x 42.0
     - Flow table (pool and core)
   * - u_ingress_fifo_lo, u_ingress_fifo_hi
     - fakeregfile_64x64
     - bpm_regfile_64x64
     - 8.36 x 28.0
     - Two-clock FIFO, write on ingress_clk, read on core_clk

The simulation models of the PDK cannot be used. Its fakeram models OR a
write into the old contents of the word instead of replacing them, and its
register file model has one clock and one address, while the LEF view of
``fakeregfile_64x64`` has separate write and read clocks, addresses and
enables and a write mask. The repository therefore carries its own
behavioural model of each of the four macros in ``models/``, with the pin
names of the LEF views. In these models a write replaces the word, and read
data is unknown after a cycle in which the macro was not enabled, so read
data is either registered or used in the cycle it appears. The ``memories``
run of the testbench rewrites a word of each macro and reads it back.

The timing views of the macros exist for the typical corner only. Sign-off
derates them by 10% instead of the 5% OCV of the other cells, and every
timing figure that includes a macro path is an estimate.

6. Clocks
=========

The tile has two clocks, each entering on its own port. Their SDC names are
the port names.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 34 16 17 17

   * - Clock
     - Frequency
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - core_clk
     - 860.16 MHz, 7 x 122.88 MHz radio reference
     - 1162.574
     - 35
     - 10
   * - ingress_clk
     - 390.625 MHz, asynchronous to core_clk
     - 2560
     - 75
     - 10
   * - both, shift mode
     - 100 MHz
     - 10000
     - 75
     - 10

``core_clk`` is supplied from outside at its final frequency, and the tile
divides no clock. The ingress FIFO carries the only data that crosses between
the domains. Paths between the two clocks, and from the asynchronous reset
inputs, are limited to 1,160 ps by a maximum delay constraint, which is just
below one core period and keeps the bits of a Gray-coded pointer within one
sampling cycle of each other.

Clock gating uses ICGx1 cells inside the ``bpm_clock_gate`` wrapper, with at
least one gate per pool cache row and one per group of input buffer entries.
The test enable of every gate is ``scan_en``.

Each clock port drives a single root buffer placed beside its pin, and the
whole tree of that clock lies below it. The tree builder makes two trees of
each clock, one for the gated branches and one for the plain registers and
the SRAMs, whose roots lie up to 120 um apart. Fed straight from the port,
the skew between the two trees would follow the slew of the parent's clock
driver and the wire of the port net. Timed flat in a parent (section
12.12), the views of run r25 read hold at FF of -1.9 ps on the pool SRAM
write data, against +3.0 ps for the tile alone. Behind the root buffer the
parent's driver changes only a path that launch and capture share.

7. Resets
=========

Each domain has its own asynchronous, active-low reset input. What a reset
of each domain alone does, and when each port accepts its first transfer
afterwards, is specified in the bpm_tile interface, section 6.

Inside the tile, ``core_rst_n`` enters a reset synchronizer on ``core_clk``
that asserts at once and releases after two clock edges. Its output drives
the synchronous reset of every core flop.

The ingress FIFO is reset as a whole by either reset. The two reset inputs
are combined by an AND gate into the asynchronous reset of two reset
synchronizers, one on ``ingress_clk`` for the write side and one on
``core_clk`` for the read side. Both sides therefore enter reset together,
and each leaves it two edges of its own clock after the later reset input
rises. The read side uses its own synchronized reset instead of the core
reset of the tile, because an ingress reset alone must also clear it. A
third synchronizer carries the reset of the read side into the ingress
domain, and ``ingress_tready`` stays low until it shows the read side out of
reset. The port is the AND of its ready register, cleared at an
``ingress_clk`` edge by the write side's synchronized reset, and a fourth
synchronizer on ``ingress_clk`` that only ``ingress_rst_n`` clears. A core
reset alone therefore takes the port low at an ``ingress_clk`` edge, never
between edges, while ``ingress_rst_n`` takes it low at once and holds it low
from power-up. The two pointers therefore always restart together, and
``ingress_tready`` rises six ingress cycles after the later reset input
rises, with ``core_clk`` running. A reset discards every entry that the flow
classifier has not taken, together with a beat accepted at the first ingress
edge after the reset asserts. After an ingress reset alone, a descriptor that
the classifier has already taken goes on to its portal queue (bpm_tile
interface, section 6).

All flops other than those of the reset synchronizers use a synchronous
reset, because the library has no scan flop with an asynchronous clear. The
reset synchronizer flops are the only asynchronous flops of the tile and are
left out of the scan chains.

8. Modes and test
=================

The tile is constrained in two modes, each with its own SDC file in
``constraints/``.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 15 70

   * - Mode
     - scan_en
     - Clocks and checks
   * - func
     - 0
     - core_clk at 860.16 MHz and ingress_clk at 390.625 MHz, every port
       budget of section 9
   * - shift
     - 1
     - Both clocks at 100 MHz, scan shift through every chain

``scan_en`` is held by case analysis in each mode. Full scan uses SDFHx1
flops in 16 chains. Chains 0 to 14 are clocked by ``core_clk`` and chain 15
by ``ingress_clk``, so no chain crosses a clock domain. The chains are
stitched by placement, and no chain ends on the first stage of a
synchronizer. The chains of the final netlist and their lengths are listed
in the bpm_tile integration notes, section 9.

9. Timing budgets
=================

The external delays are the limits of the specification, counted from the
mean clock arrival at the port registers. The time left inside the tile is
the period less the external delay, and the setup uncertainty then comes
out of it. The budgets follow in the table below (times in ps).

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 10 14 18 18

   * - Path
     - Mode
     - External
     - Inside, before uncertainty
     - Inside, after uncertainty
   * - Ring input pin to input register
     - func
     - 755
     - 407.6
     - 372.6
   * - Output register to ring output pin
     - func
     - 755
     - 407.6
     - 372.6
   * - Ingress input pin to input register
     - func
     - 1150
     - 1410.0
     - 1335.0
   * - Register to ingress_tready
     - func
     - 1150
     - 1410.0
     - 1335.0
   * - Register to depletion and status pins
     - func
     - 580
     - 582.6
     - 547.6
   * - Straps, core_rst_n, scan_en, scan chains 0 to 14
     - func
     - 580
     - 582.6
     - 547.6
   * - Every port
     - shift
     - 3000
     - 7000.0
     - 6925.0

The ring ports are the tightest, with 35% of the period inside. Every ring
port has one buffer between the pin and its register and no logic, and the
ring inputs carry the hold cells that the fast corner needs against a
minimum external delay of zero. About 45 ps of each ring budget are set
aside for the port buffer and, on the inputs, the hold cells. That leaves
327.6 ps for the wire across the edge strip and the setup time of the
register, before the 5% late derate.

The through flit path from the input register on one edge to the output
register on the far edge (section 2.6) has one core period, 1,127.6 ps after
uncertainty. Paths between
the clock domains are held to 1,160 ps (section 6). SLVT cells may make up
at most 35% of the instances.

10. Floorplan
=============

10.1 Outline
------------

The outline has an aspect ratio of about 1.3 to 1 with the long side
east-west, and it is sized for 54% utilization, counting standard cells,
taps and macros over the core area. The estimates of section 11 give the
core sizes in the table below. The outline was fixed from the flow's first
synthesis and frozen with the RTL.

.. list-table:: Core outline
   :header-rows: 1
   :widths: 40 30 30

   * - Basis
     - Core, width x height (um)
     - Status
   * - Estimate, CACHED_HANDLES = 8
     - 204.3 x 157.2
     - Estimate
   * - Estimate, CACHED_HANDLES = 6
     - 196.0 x 150.7
     - Estimate
   * - Frozen outline, CACHED_HANDLES = 6
     - 217.404 x 167.13, in a 219.564 x 169.29 die
     - Frozen

10.2 Bands and macros
---------------------

A strip 15 um deep along the west and east edges holds the ring input
registers, the input buffers and the output registers of the directions
that enter and leave on that edge. Each strip holds 1,730 flops (two classes
of five 144-bit slots, one input register and one output register), which at
0.3645 um2 per SDFHx1 is 631 um2, or about 25% of a 15 by 167.13 um strip
before the buffer multiplexers. No macro enters a strip.

The four pool SRAMs stand along the north edge as two facing pairs centred
on the quarter lines of the core, with their pin edges towards a logic
channel inside each pair. The pool manager fills a middle band across the
whole width below them. The two portal SRAMs, 84 um tall, stand flush with
the south edge in the outer corners just inside the edge strips, with their
pins facing the centre. The two FIFO register files face each other across a
channel on the centre line at the south centre, with the ingress input
registers in a gap below them, and the flow table stands beside them. The
front end surrounds them. Dispatch, response queue and configuration
registers take the centre.

Each of the four macro types has its signal pins on its west edge in R0, so
a macro whose pins must face east is placed MY. Every band stays at or below
60% cell density from the first placement.

10.3 Pins and layers
--------------------

The pin sides follow the data flow, as listed below.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Ports
     - Pins
   * - West
     - cw_in_valid, cw_in_flit, cw_in_credit in the upper half,
       ccw_out_valid, ccw_out_flit, ccw_out_credit in the lower half
     - 294
   * - East
     - cw_out_valid, cw_out_flit, cw_out_credit in the upper half,
       ccw_in_valid, ccw_in_flit, ccw_in_credit in the lower half
     - 294
   * - South
     - ingress_clk, ingress_rst_n, ingress_tvalid, ingress_tready,
       ingress_tdata, at the centre
     - 132
   * - North
     - depletion, status_portal_nonempty, status_error, core_clk,
       core_rst_n at the centre, straps and scan at the ends
     - 84

The clockwise ports take the upper half of the west and east edges and the
counterclockwise ports the lower half, so through flits run straight across.
At the core height of 167.13 um the 294 pins of a side are about 0.57 um
apart, which is about twelve tracks of the 48 nm M4 pitch.

Signals route on M1 to M7. M8 and M9 carry power only. The power grid has
M1 and M2 rails, straps on M5 to M7, and wide straps on M8 and M9 that are
the power pins of the block. Each macro has its own straps over its M4
supply pins. The static IR drop limit is 3% per rail, with the macros taken
at 6 mW per 256x128, 4 mW per 256x64 and 2 mW per other macro, 34 mW in all.

11. Size
========

11.1 First synthesis
--------------------

The tile was synthesized at three values of ``CACHED_HANDLES`` with the ORFS
flow, in which yosys reads the RTL through read_slang and maps it to the LVT,
RVT and SLVT standard cells at the slow corner. The counts include the
buffers and leave out the macros. The results are given in the table below
(first synthesis, ORFS yosys at the slow corner).

.. list-table:: Size against CACHED_HANDLES, first synthesis
   :header-rows: 1
   :widths: 16 20 22 18 24

   * - CACHED_HANDLES
     - Cells
     - Pool manager cells
     - Flops
     - Standard cell area (um2)
   * - 4
     - 58,751
     - 29,204
     - 13,350
     - 8,482
   * - 6
     - 73,416
     - 43,894
     - 15,430
     - 10,342
   * - 8
     - About 81,000
     - 52,926
     - Not reported
     - Not reported

The run at 8 reported only the pool manager count and an approximate total.
``CACHED_HANDLES`` is set to 6, the smallest value at which the tile meets
its throughput (section 12.6). The cells of each unit at that setting are
given in the table below (first synthesis, ORFS yosys at the slow corner).
The nine macros add 6,437.2 um2 to the 10,342 um2 of standard cells
(section 5).

.. list-table:: Cells per unit at CACHED_HANDLES = 6, first synthesis
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells
     - Share (%)
   * - ring_stop
     - 10,810
     - 14.7
   * - request_dispatch
     - 1,463
     - 2.0
   * - response_queue
     - 3,766
     - 5.1
   * - pool_manager
     - 43,894
     - 59.8
   * - ingress_fifo
     - 573
     - 0.8
   * - flow_classifier
     - 2,393
     - 3.3
   * - enqueue_engine
     - 3,184
     - 4.3
   * - portal_queues
     - 2,074
     - 2.8
   * - config_regs
     - 5,219
     - 7.1
   * - Top level
     - 40
     - 0.1
   * - Total
     - 73,416
     - 100.0

11.2 Against the estimate
-------------------------

The tile was first estimated at about 50,000 standard cells. At
``CACHED_HANDLES`` = 6 the first synthesis gives 73,416 cells, which is about
47% above that estimate. A setting of 4 comes nearer the plan with 58,751 cells,
but it misses the throughput requirement (section 12.6).

Most of the excess is in the handle cache. Each cached handle bit is a flop
with a next-state select, and the estimate allowed about three cells for each
such flop. The pool manager takes 6.6 cells per flop in the first synthesis.
The estimate at 6, which is given below, allowed 51,500 cells for the tile
and 27,500 for the pool manager. The first synthesis exceeds it by 21,916
cells, of which the pool manager accounts for about 16,400.

The estimate made before synthesis scaled with 3,750 cells and 1,024 flops
per cached handle, on a base of 29,000 cells and 7,400 flops for the rest of
the tile. It took 0.185 um2 per cell, including scan, hold buffers, taps and
the clock tree, and derived each core from that area, the 6,437.2 um2 of
macros, 54% utilization and an aspect ratio of 1.3. Section 10 uses these
core sizes until the outline is fixed from the synthesized area. The estimate
is given in the table below.

.. list-table:: Size against CACHED_HANDLES, estimate before synthesis
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - CACHED_HANDLES
     - Cells
     - Flops
     - Cell area (um2)
     - Core (um)
   * - 4
     - 44,000
     - 11,496
     - 8,129
     - 187.3 x 144.0
   * - 6
     - 51,500
     - 13,544
     - 9,514
     - 196.0 x 150.7
   * - 8
     - 59,000
     - 15,592
     - 10,900
     - 204.3 x 157.2
   * - 12
     - 74,000
     - 19,688
     - 13,671
     - 220.0 x 169.2

11.3 Planned size
-----------------

The planned size of the tile is 72,500 standard cells at ``CACHED_HANDLES`` =
6, in place of the 50,000 of the first estimate. Six is the smallest setting
that meets the burst rate of 1.0 acquire and 1.0 release a cycle on the
testbench workload (runs r01 and r02). At four the burst rate fell to 0.941
acquires and 0.945 releases a cycle for one seed.

The figure is taken from the flow's synthesis at six, which gave 72,485 cells
in runs r08 and r14, rounded up to the next hundred. The first synthesis at six
(table above) gave 73,416 cells, before the flow's synthesis settings were
fixed. The limit of 100,000 cells in the specification's limits is a ceiling
for the size check and not the plan.

12. Main sizes and margins
==========================

12.1 Input buffer depth
-----------------------

The credit loop of a link has four register stages outside the input buffer.
They are the credit register of the receiver, the credit input register of
the sender, the output register of the sender and the input register of the
receiver. The steps of the loop are listed in the table below, counted from
the edge at which the sender loads a flit into its output register.

.. list-table:: Credit loop
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - *L*
     - Flit loaded into the output register of the sender
   * - *L* + 1
     - Flit in the input register of the receiver
   * - *L* + 2
     - Flit leaves the receiver's buffer, and its credit pulse is registered
   * - *L* + 3
     - Pulse sampled into the credit register of the sender
   * - *L* + 4
     - Next flit on that credit loaded into the output register

A slot freed at edge *t* is therefore filled again at edge *t* + 4 at the
earliest, which is a round trip of *R* = 4 cycles. The input register is not
a slot, because it always empties at the next edge, into the buffer, the
output register or an eject queue.

To send one flit every cycle, a sender needs *R* credits in the loop at all
times (in its counter, on the credit wire or as flits on their way), one for
each cycle of the round trip, so a stop that only forwards needs four slots.
A stop that injects must still hold two credits when it sends, because of
the bubble rule, so one credit always stays back in its counter and one more
slot is needed. The input buffer therefore holds *R* + 1 = 5 flits per
class.

The rate model confirms this. ``python3 scripts/request_mix_model.py``
drives one link at full load and gives the flit rates below.

.. list-table:: Link rate against buffer depth, from the rate model
   :header-rows: 1
   :widths: 50 25 25

   * - Sender
     - 4 slots
     - 5 slots
   * - Forwarding on one credit
     - 1.000
     - 1.000
   * - Injecting on two credits
     - 0.750
     - 1.000

12.2 Eject queue depth
----------------------

The eject queues must absorb runs of one request type from both directions.
The pool pipeline takes one acquire and one release a cycle from the two
directions together. While both directions send the same type, each of their
queues of that type therefore grows by one entry every two cycles, and four
entries carry such a run for about eight cycles before the request at the
head of a buffer blocks the types behind it. A full queue takes no new entry
until its count has fallen (section 2.4), which costs about 0.008 requests a
cycle in the rate model of section 12.3. The release and other queues have
the same depth as the acquire queue.

12.3 Request rates
------------------

The rate model in ``scripts/request_mix_model.py`` is a cycle-level model
of the request path of the tile. In each direction the neighbour offers one
request a cycle while it holds a request credit. The request enters a
five-slot input buffer over a four-cycle credit round trip, and the head of
the buffer is ejected into the acquire, release or other queue of its
direction, each four deep. Every cycle the pool pipeline takes one acquire
and one release, each by round robin over the two directions. The model
assumes that the pipeline never stalls for a fill and that the front end is
idle.

The command ``python3 scripts/request_mix_model.py`` (200,000 cycles, seed
1, the first 1,000 cycles left out) gives the rates below. The independent
request types case is the prediction of the specification. The single eject
register case reproduces the structure in which each direction passed its
requests in order through one register, and its result of 0.75 checks the
model.

.. list-table:: Predicted rates, requests per cycle
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Acquires
     - Releases
   * - Independent types, eject queues of four
     - 0.934
     - 0.933
   * - Independent types, sender keeping the bubble rule
     - 0.934
     - 0.933
   * - Independent types, eject queue full flag from a register
     - 0.926
     - 0.925
   * - Independent types, single in-order eject register
     - 0.751
     - 0.749
   * - Workload pattern (acquire direction random, release on the other)
     - 1.000
     - 1.000

With each direction's type drawn independently, the prediction is 0.93
acquires and 0.93 releases a cycle. The rate is below one because both
directions at times offer the same type together, and the queue of that type
then fills and holds the head of its buffer. The RTL decodes the full flag
of each queue from its count register (section 2.4), so the case of a
registered full flag applies, 0.926 acquires and 0.925 releases a cycle.
With ``--seed 1`` to ``--seed 10`` that case lies between 0.921 and 0.930. The workload
pattern never offers two acquires or two releases in one cycle, so it runs
at the full rate that the ``workload`` run of the testbench must measure.

The ``mix`` run of the testbench measures the rates over a burst of 512
requests per direction, from the first to the last request served. The
command ``python3 scripts/request_mix_model.py --burst 512`` gives the
spread over seeds 1 to 100 below.

.. list-table:: Rates over a burst of 512 requests per direction
   :header-rows: 1
   :widths: 55 15 15 15

   * - Case
     - Mean
     - Lowest
     - Highest
   * - Independent types, eject queues of four
     - 0.928
     - 0.835
     - 0.991
   * - Independent types, eject queue full flag from a register
     - 0.919
     - 0.828
     - 0.987
   * - Independent types, single in-order eject register
     - 0.748
     - 0.680
     - 0.803

The ``mix`` run passes when both of its rates are at least 0.82. This
lies below every result of the eject queues and above every result of the
single register.


12.4 Acquire latency
--------------------

An uncontended acquire passes the registers below. Edges are counted as in
the bpm_tile interface, section 3.1, from the edge *n* at which the input
register samples the request.

.. list-table:: Acquire path
   :header-rows: 1
   :widths: 12 36 32 20

   * - Edge
     - Register
     - Logic before it
     - Unit
   * - *n*
     - Input register
     - None, port only
     - ring_stop
   * - *n* + 1
     - Acquire eject queue, with the class buffer passed while empty
     - Decode, queue write
     - ring_stop
   * - *n* + 2
     - Pool request register
     - Direction table, reservation, round robin, pool decode
     - request_dispatch
   * - *n* + 3
     - P1, pool state written back and handle in the response register of
       the pool manager
     - Pool update
     - pool_manager
   * - *n* + 4
     - Response register, an entry of the response queue
     - Queue write
     - response_queue
   * - *n* + 5
     - Output register
     - Flit build, output arbiter
     - ring_stop

The neighbour samples the response at edge *n* + 6, six cycles after the
request arrived. The limit is eight cycles, which leaves two cycles of
margin. The ``workload`` run measured six cycles (testbench workload run,
seeds 1 to 3, at ``CACHED_HANDLES`` of 4 and 6).

12.5 Front-end rate
-------------------

The packet engine can deliver one descriptor per ``ingress_clk`` cycle,
390.6 million a second, or 0.454 per core cycle. The front end takes at least
one descriptor every two core cycles when nothing stalls it, which is
430.1 million a second, a margin of 10.1%.

The enqueue engine has four slots (section 4.3), which follow from the round
trip of an acquire. A slot filled at edge *t* has its acquire accepted at
*t* + 1. It receives the response at *t* + 3 when the pool manager answers
two cycles after the handshake, its descriptor is enqueued at *t* + 4, and
the slot is filled again at *t* + 5. Four slots therefore carry four
descriptors in five cycles. The rates below were measured with the FIFO full
at the start and nothing stalled (front-end unit test).

.. list-table:: Front-end rate, front-end unit test
   :header-rows: 1
   :widths: 60 40

   * - Acquire response, edges after the handshake
     - Descriptors per core cycle
   * - 2
     - 0.769
   * - 3
     - 0.645

At the full ingress rate the 64-entry FIFO fills in 163.8 ns, or 140.9 core
cycles, so an empty FIFO absorbs a front-end stall of that length before
``ingress_tready`` falls. While both ring directions offer an acquire every
cycle, the acquire arbiter gives the enqueue engine one turn in three, which
is 286.7 million descriptors a second. During such a burst the FIFO fills and
``ingress_tready`` goes low, and no descriptor is lost.

12.6 Handle cache
-----------------

``CACHED_HANDLES`` is set to 6, the smallest value at which the tile meets
the required rate of one acquire and one release a cycle. The ``workload``
run of the testbench offers a burst of 256 acquires and 256 releases, one of
each a cycle, to pools drawn at random while every pool starts half full. Its
rates are given in the table below (testbench workload run, seeds 1 to 3).

.. list-table:: Burst rates against CACHED_HANDLES, testbench workload run
   :header-rows: 1
   :widths: 20 16 22 22 20

   * - CACHED_HANDLES
     - Seed
     - Acquires per cycle
     - Releases per cycle
     - Acquire latency (cycles)
   * - 4
     - 1
     - 0.941
     - 0.945
     - 6
   * - 4
     - 2
     - 1.000
     - 1.000
     - 6
   * - 4
     - 3
     - 0.996
     - 1.000
     - 6
   * - 6
     - 1 to 3
     - 1.000
     - 1.000
     - 6

A setting of 4 is nearer the planned 50,000 cells (section 11) but misses
the required rate, and 6 meets it with all three seeds. The workload run
results cover the settings 4 and 6.

When every request goes to the pools of one bank, each acquire needs half a
fill and each release half a spill, so one acquire and one release a cycle
need one SRAM access every cycle. That is the whole bandwidth of the bank,
and the cache adds no sustained margin. What ``CACHED_HANDLES`` guarantees is
a burst that needs no SRAM access at all. A pool at rest holds between fill
mark + 1 and spill mark - 1 handles in its cache (section 3.3), so it serves
C / 2 acquires in a row, or C / 2 - 1 releases in a row, while the other
seven pools of its bank hold the SRAM port. At 6 this is three acquires or
two releases. The round robin of the bank scheduler bounds the wait for the
port at seven cycles, which no value up to 12 covers. A pool that receives a
request every cycle while all eight pools of its bank need the port
therefore stalls.

The pool manager alone was measured in its unit test with two kinds of
traffic. The random bursts offer one acquire and one release every cycle to
pools drawn at random from all 32 for 256 cycles, with every pool holding 32
handles at the start, over 1,000 seeds. The one-bank run offers an acquire
and a release in each of 4,000 cycles to the eight pools of one bank, with
three seeds. The stalls are given in the table below (pool manager unit
test).

.. list-table:: Pool manager stalls, pool manager unit test
   :header-rows: 1
   :widths: 16 32 26 26

   * - CACHED_HANDLES
     - Random bursts with a stall
     - One bank, acquire stall cycles
     - One bank, release stall cycles
   * - 6
     - 8 of 1,000, one stall cycle each
     - 7 to 8
     - 2 to 4
   * - 8
     - 0 of 1,000
     - 1 to 4
     - 0 to 1
   * - 12
     - 0 of 300
     - 0 to 1
     - 0

At the chosen setting of 6, a random burst can therefore lose a cycle to a
fill or spill that waits for the SRAM port, although the workload run of the
tile did not with seeds 1 to 3. This is a known limit of the setting. A
setting of 8 removed the stalls of the random bursts in the unit test, at a
cost of about 9,000 more cells in the pool manager (section 11).

12.7 Response queue depth
-------------------------

The depths of the response queues cover the reservation loop of the
dispatch (section 2.7). Its steps are listed in the table below, counted from
the edge *k* at which the request register is loaded and the entry is
reserved.

.. list-table:: Reservation loop
   :header-rows: 1
   :widths: 40 20 20 20

   * - Event
     - Acquire
     - Dequeue
     - Configuration
   * - Request register loaded, entry reserved
     - *k*
     - *k*
     - *k*
   * - Response register loaded
     - *k* + 1
     - *k* + 2
     - *k* + 2
   * - Response queue written
     - *k* + 2
     - *k* + 3
     - *k* + 3
   * - Output register loaded, pop registered
     - *k* + 3
     - *k* + 4
     - *k* + 4
   * - Reservation counter updated
     - *k* + 4
     - *k* + 5
     - *k* + 5
   * - First load that reuses the entry
     - *k* + 5
     - *k* + 6
     - *k* + 6

One acquire a cycle for one direction therefore holds five entries. The
acquire queue is six deep, which leaves one cycle of output contention
before the dispatch stalls. The other queue is four deep. The configuration
registers take a request every two cycles, which holds three entries, and
dequeues alone reach four entries in six cycles.

12.8 Stage timing margins
-------------------------

Each stage from placement to global route times the tile on estimated
parasitics, and its repair aims at a slack above zero by the stage's
margin. A margin covers the slack that an endpoint loses from that stage to
sign-off. The margins are derived from run r14, whose four stage databases
were timed endpoint by endpoint (``flow/endpoint_slack.tcl``) with the
parasitics and constraints of their own stage, setup at the slow corner and
hold at the fast corner. The worst slack of every stage equals the stage's
own figure of run r14 to 0.1 ps. The loss of an endpoint is its stage slack
less its sign-off slack. Sign-off setup is taken in func mode at SS, and
sign-off hold is the lower of func and shift mode at FF, since the flow
leaves scan_en free from the clock stage on.

The endpoints judged are the worst 1% at sign-off, which is 319 endpoints
for setup (75.1 ps and less) and 319 for hold (9.9 ps and less). The statistic is
the 99th percentile of their loss. The largest loss follows single
endpoints, such as the output cw_out_flit[115], whose driver is over the
slew limit and which loses 101.6 ps from the clock stage. Each margin is the
percentile rounded up to 5 ps and is no smaller than the loss of the worst
slack of the same run, because the stage check compares worst slacks. The
margins of run r14 are listed in the table below (ps).

.. list-table:: Stage margins from run r14
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Stage
     - Setup loss, 99%
     - Setup loss, worst slack
     - Setup margin
     - Hold loss, 99%
     - Hold loss, worst slack
     - Hold margin
   * - Placement
     - 295.3
     - 67.8
     - 70
     - 52.7
     - -3.1
     - 55
   * - Clock tree
     - 77.5
     - 58.5
     - 80
     - 20.2
     - 15.3
     - 10
   * - Global route
     - 24.8
     - 26.1
     - 30
     - 11.8
     - 6.6
     - 15
   * - Final stage
     - 2.0
     - 2.0
     -
     - 1.5
     - 0.0
     -

Placement times the tile with ideal clocks and without the hold cells that
the clock stage adds, and three groups of endpoints make up its loss. Among
the endpoints below 50 ps at sign-off, the 34 ring input registers of the
clockwise direction fall from a mean of 276 ps at placement to 26 ps at the
clock stage, the 20 pool cache clock-gate enables from 193 to 62 ps, and
the 8 pool SRAM write data pins from 258 to 52 ps. No placement margin reaches these
endpoints, so the placement margin is the loss of the worst slack (67.8 ps).
It lies between the 99th percentile (50.1 ps) and the largest loss
(82.0 ps) of the 64 endpoints below 100 ps at placement. The placement
hold margin is only judged, since hold is first repaired after the tree.

The clock-stage setup margin is set by the pool cache clock-gate enables
(78.3 ps at the 99th percentile) and the register data pins (51.8 ps).
Global route is judged and not repaired. Most endpoints gain slack from
global route to sign-off (a median loss of -8.1 ps for those below 50 ps at
global route). The worst slack falls by 26.1 ps because cw_out_flit[115],
at +16.9 ps on global route, ends at -57.1 ps.
The final stage's extraction reads within 2.0 ps of sign-off.

The hold uncertainty of 10 ps is in the stage figures and in sign-off
alike, so a hold margin covers the movement alone. The derived clock-stage
hold margin is 20 ps. It is set by the pool SRAM write data (21.9 ps at the
99th percentile), while the register data pins lose 15.2 ps and the scan
inputs 11.6 ps. The clock stage repairs hold with 10 ps nonetheless, as in
run r14, which left 8,093 hold buffers in the final layout. At 20 ps it
would also repair the 6,773 endpoints between 10 and 20 ps at the clock
stage, most of them scan links, to cover the SRAM write data. Run r19 tried
it on run r18's placement: 13,730 endpoints fell under the margin, hold
repair inserted 12,484 buffers, and setup ended at -47.5 ps. The SRAM write
data are therefore repaired after routing on extracted wires, where hold
moves by at most 1.5 ps to sign-off. The 20 ps of ``HOLD_SLACK_MARGIN`` in the flow settings
never reached a hold repair in run r14, because the clock stage sets its own
margin. The figures of the SRAM pins are estimates, since the SRAM views
are typical only.

Run r08 reached global route and has only worst slacks. From the clock
stage to global route it lost 51.0 ps of setup (+0.2 to -50.8 ps) and
9.1 ps of hold (+8.6 to -0.5 ps), against 32.4 and 8.7 ps in run r14, whose
global route has the layer adjustments of run r13.

Every full run is held to these margins by
``scripts/check_stage_margins.py`` (``make check-margins``). It fails when
the sign-off worst slack is below any stage's worst slack less that stage's
margin, or when a stage row, the margin table or the sign-off figures are
missing. The sign-off figures come from the sign-off run's own report,
since that run judges the tile on its own extraction at both RC corners.
Run r14 fails it on hold at the clock stage (a loss of 15.3 ps against
10 ps), as its sign-off failed on hold. Run r22 failed it on setup at
placement: its placement read +145.3 ps, because the ring inputs were
timed there without the hold cells that the clock stage adds, and sign-off
read +13.4 ps, a loss of 131.9 ps. Run r23 passes it at every stage: setup
fell from +72.8 ps at placement, +35.3 ps at the clock stage and +24.1 ps at
global route to +24.8 ps at sign-off, and hold from -9.3, +9.5 and -28.2 ps
(FF) to +3.2 ps. The margins were not derived again from runs r22 and r23.
12.9 Layer RC
-------------

Placement, the clock tree and global route estimate wire parasitics from one
table of layer and wire RC (``flow/layer_rc_table.tcl``), which every stage,
report and the ECO load in place of the platform's own. The table is fitted
to the flow's final extraction (OpenRCX with the kit's rules) of run r14, over
the 14,697 nets of 10 um and more, by ``scripts/fit_layer_rc.py``. Its values
are given in the table below, with those of the platform.

.. list-table:: Layer RC, fitted to run r14 against the platform's values
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Layer
     - Share of routed wire
     - R (ohm/um)
     - Platform R
     - C (fF/um)
     - Platform C
     - Source of C
   * - M2
     - 8.0%
     - 29.65
     - 46.23
     - 0.1552
     - 0.1845
     - Fit
   * - M3
     - 21.1%
     - 31.25
     - 36.33
     - 0.1590
     - 0.1540
     - Fit
   * - M4
     - 31.0%
     - 17.94
     - 20.31
     - 0.1958
     - 0.1894
     - Fit
   * - M5
     - 13.5%
     - 18.92
     - 19.30
     - 0.1655
     - 0.1716
     - Fit
   * - M6
     - 25.7%
     - 11.75
     - 11.86
     - 0.1933
     - 0.1761
     - Fit
   * - M7
     - 0.7%
     - 12.53
     - 12.53
     - 0.1470
     - 0.1470
     - Platform
   * - M8, M9
     - 0
     - 8.45, 8.89
     - none
     - none
     - none
     - Supply straps only
   * - Signal wire, per um of Steiner length
     -
     - 20.68
     - 32.32
     - 0.1861
     - 0.1733
     - Fit
   * - Clock wire, per um of Steiner length
     -
     - 23.24
     - 51.40
     - 0.1687
     - 0.1445
     - Fit

The capacitance of each layer is a least-squares fit of the log of estimated
over extracted wire capacitance, with every net estimated from its routed
length on each layer. A layer with less than 1% of the routed wire keeps the
platform's value. The resistance of each layer is fitted in the same way to
the total resistance of each net in the extraction, over its per-layer
lengths and its vias, and agrees with the extraction rules within 1%. The
signal and clock wire values are the geometric mean of extracted capacitance
over Steiner length for the signal and the clock nets. Via resistance is
fitted on V1 to V5 and keeps the platform's value above.

The limits for the estimates are a relative error in wire capacitance,
against the extraction, within 5% at the median and 15% at the 90th
percentile, over the signal nets of more than 10 um of routed wire.
``make net-rc`` measures both estimates on every full run. The figures
below were measured on run r14's databases (placement estimate on the
final placement, global-route estimate on the global-route database),
once with the platform's RC and once with the table, at the slow corner.

.. list-table:: Wire capacitance against extraction, 12,535 signal nets of run r14
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Estimate
     - RC
     - Median bias
     - Median error
     - 90th percentile
     - Result
   * - Placement
     - Platform
     - -8.4%
     - 12.6%
     - 28.8%
     - Fails both limits
   * - Placement
     - Table
     - -1.7%
     - 10.4%
     - 29.0%
     - Fails both limits
   * - Global route
     - Platform
     - +1.4%
     - 10.0%
     - 32.3%
     - Fails both limits
   * - Global route
     - Table
     - +1.6%
     - 8.6%
     - 29.0%
     - Fails both limits

The table removes the bias of the placement estimate but not the spread.
On run r24, with the same table, the placement estimate read 10.6% at the
median and 30.8% at the 90th percentile and the global-route estimate 9.6%
and 31.3%, over 14,796 nets. Run r25, the release run, read the same
figures, and ``make net-rc-bounds`` inside its ``make signoff`` gave the
table below again to the decimal.

Four ways of bringing the estimates within the bars were measured on run
r24's and run r25's own databases by ``make net-rc-bounds``
(``flow/report_net_estimates.tcl``, ``scripts/net_guide_density.py`` and
``scripts/net_rc_bounds.py``), each fitted on the very nets that it is
judged on, which flatters it:

1. The table refitted to the final run itself, for the placement estimate
   as one value per um of Steiner length and as one value for horizontal
   and one for vertical Steiner length (``set_wire_rc -h_capacitance
   -v_capacitance``), and for the global-route estimate as one value per
   layer of the guides. The horizontal layers (M2, M4, M6) extract higher
   than the vertical ones, so the direction split is the best of these.
2. The same tables searched value by value for the lowest 90th percentile
   rather than fitted by least squares.
3. The bound for any table of one value per layer: each net's exact routed
   length on each layer times the layer's value, fitted both ways. No
   estimate made before routing knows the lengths better.
4. A coupling term that the global route can know: beside each layer's
   value, a second value per layer for each um times the mean number of
   other nets' guides in the gcells that the net's own guides cover on
   that layer (``scripts/net_guide_density.py`` on ``5_1_grt.odb``), fitted
   both ways to the guide lengths and, as its bound, to the routed
   lengths. It was added after run r25 and measured on run r25's
   databases, which are run r24's (rows marked r25 below), and run r26
   printed the same rows inside its ``make signoff``.

.. list-table:: Wire capacitance against extraction, run r24 (rows marked r25: run r25), 14,796 signal nets of more than 10 um, 14,706 of them with guides (make net-rc-bounds)
   :header-rows: 1
   :widths: 44 14 14 14

   * - Estimate and table
     - Median bias
     - Median error
     - 90th percentile
   * - Placement, flow table
     - +4.0%
     - 10.6%
     - 30.8%
   * - Placement, one value refitted (0.1790 fF/um)
     - 0.0%
     - 10.0%
     - 28.3%
   * - Placement, horizontal 0.1946 and vertical 0.1562 fF/um
     - -0.3%
     - 8.3%
     - 25.2%
   * - Placement, direction values for the lowest 90th percentile
     - -3.2%
     - 8.6%
     - 24.8%
   * - Global route, flow table
     - +6.2%
     - 9.6%
     - 31.3%
   * - Global route, one value per guide layer refitted
     - -2.2%
     - 8.4%
     - 26.0%
   * - Global route, guide layer values for the lowest 90th percentile
     - -5.0%
     - 9.5%
     - 25.1%
   * - Routed length per layer, least squares (bound)
     - -1.2%
     - 6.9%
     - 21.7%
   * - Routed length per layer, lowest 90th percentile (bound)
     - -3.5%
     - 7.7%
     - 20.8%
   * - Global route, guide layer values and guides beside, least squares (r25)
     - -1.3%
     - 6.7%
     - 20.9%
   * - Global route, guide layer values and guides beside, lowest 90th percentile (r25)
     - -2.3%
     - 6.7%
     - 20.4%
   * - Routed length per layer and guides beside, least squares (bound, r25)
     - -0.3%
     - 5.2%
     - 16.7%
   * - Routed length per layer and guides beside, lowest 90th percentile (bound, r25)
     - -1.4%
     - 5.4%
     - 16.4%

Every row fails both bars, the bounds included, so no table of one value
per layer, for any estimate that the flow can make before routing, meets
them on this block, and neither does one that adds the neighbours that
the global route knows. The guide term takes the global-route estimate
from 8.4% and 26.0% to 6.7% and 20.9%, and the routed-length bound from
6.9% and 21.7% to 5.2% and 16.7%: the global route's gcells tell how
crowded a net's surroundings are, but not which tracks beside it the
router fills. The cause is the coupling capacitance. The extraction
splits each net's wire capacitance into a part to ground and a part to
its neighbours; the coupling part is 56.6% of the total at the median
(39.1% to 71.7% from the 10th to the 90th percentile) and depends on which
wires the router lays beside each net. Against its own per-layer fit to
the routed lengths, the coupling part is off by 16.7% at the median and
52.5% at the 90th percentile, the ground part by 8.1% and 26.9%. The
fitted ground part plus each net's extracted coupling comes within 3.5%
at the median and 11.0% at the 90th percentile, which meets both bars:
the spread is the neighbours', which only the routed layout fixes.

With the pins' capacitance added to both sides (the net's whole load, as
the driver sees it), the flow's estimates read 5.7% and 22.1% (placement)
and 5.4% and 18.9% (global route), and the routed-length bound 3.9% and
17.1%; the bars are judged on the wire capacitance alone, as in
``make net-rc``, and these figures do not change that result.

The flow keeps the table fitted to run r14, with which the stages of runs
r23, r24 and r25 closed. The direction split, the refit and the guide term
would narrow the placement and global-route figures by 0.6 to 10.9 points, but
none of them reaches either bar, and each would change every stage's repair against the
closed runs. ``make net-rc`` stays the judge of the bars and fails on every
run; the item is open in the pending list with this cause.

12.10 Slew and ECO margins
--------------------------

Design repair before routing sees only the placement or global-route
estimate of each net, and the sign-off limit of 0.32 ns is judged on
extracted wires. The flow therefore repairs transitions to the limit less
``SLEW_MARGIN``. ``make slew-margin`` (``flow/report_slew.tcl`` and
``scripts/slew_margin.py``) times the final database at the slow corner,
once on placement estimates and once on the final extraction, takes every
pin whose extracted slew is above 200 ps, and finds the 99th percentile of
the ratio of its extracted to its estimated slew. The margin that covers that ratio is
1 - 1/ratio, and the check fails when the flow's margin is smaller.

.. list-table:: Slew ratio, extracted to placement estimate
   :header-rows: 1
   :widths: 30 20 20 20

   * - Run
     - Pins above 200 ps
     - Ratio, 99th percentile
     - Margin asked
   * - r14
     - (not counted)
     - 1.51
     - 33.8%
   * - r18
     - 3,534
     - 1.84
     - 45.6%

Run r18 repaired to a 35% margin and ended with no slew miss at SS and 8
pins at FF over the limit by 2 ps at most. The flow now repairs to 46%,
which covers run r18's ratio. The routed ECO repairs the remainder on
extracted wires with a 10% margin.

The ECO repairs setup to 10 ps above zero on its own extraction. On run
r18's routed database after the ECO (run r21), the flow's extraction read
+3.1 ps of setup slack where sign-off read -6.0 ps, on the same ring input
endpoints: sign-off extracts at a maximum and a minimum RC corner, the flow
at one. The setup margin covers that 9.1 ps. Hold is repaired to 5 ps, and
run r21 moved from the flow's +0.5 ps at FF to a sign-off hold that met.
In run r25 the hold repair ended at +5.0 ps with 214 buffers, on estimated
wires for the nets that it made. The ECO's route of those nets and the
extraction after it then read +3.0 ps, and sign-off +3.2 ps. The 2 ps
are lost between the repair's estimate of the new nets and their routed
wires, together with the wires beside them; the endpoints were not
compared one by one.

12.11 Routed ECO
----------------

The ECO (``make eco``, ``flow/eco.tcl``) is the last scripted stage before
the final one. It repairs what the routed database still misses on
extracted wires and routes only the nets that it changes. Each step runs in
an OpenROAD session of its own, started by ``flow/eco.tcl``:

.. list-table:: ECO sessions
   :header-rows: 1
   :widths: 22 28 50

   * - Log
     - Script
     - Step
   * - ``5_4_eco_in``
     - ``flow/eco_extract.tcl``
     - OpenRCX on ``5_3_fillcell.odb``, the SPEF and the slack rows; the
       database is not written
   * - ``5_4_eco_repair``
     - ``flow/eco_repair.tcl``
     - hold-cell trim, design, setup and hold repair on the SPEF, legalizing
       with every other cell locked, new guides, the route of the changed
       nets, ``5_4_eco.odb``
   * - ``<route>_check_1`` to ``_3``
     - ``flow/eco_check.tcl``
     - after each route, side by side: the router's rule check
       (``drt::check_drc``) in 20 um windows round the wires that the route
       made; the database is not written
   * - ``5_4_eco_1`` to ``_3``
     - ``flow/eco_reroute.tcl``
     - while the last route's DRC report or its rule check names nets: those
       nets lose their wires and are routed again
   * - ``5_4_eco_out``
     - ``flow/eco_extract.tcl``
     - OpenRCX on ``5_4_eco.odb``, the slack rows

Extraction never shares a session with a step that writes the database.
OpenRCX orders every net's wire again as it extracts, as one chain through
its vias. The shapes in the database stay the same, but the DEF written from
that encoding leaves out the extension of a segment at a via in the middle
of a chain, and so does the GDS streamed from it. Run r22e extracted in the
session that wrote ``5_4_eco.odb``: of 15,493 nets whose encoding changed,
14,832 kept their shapes exactly, and sign-off found 25,337 V1 enclosure
markers spread over the die, 31,403 lines from its router check and 4 M2
slivers missing from the GDS, where run r18, without an ECO, passed all
three. The sliver at (180.696, 72.315) um lies on net16330, which the ECO
did not change: the database holds its M2 segment to x = 180.699 um, and
the chain ``( 180513 72315 ) ( 180690 * ) ( 180693 * 0 )`` ends the streamed
path at 180.693 um.

The route holds every net that keeps its wire. Such a net becomes a special
net for the route, with its shapes as special wiring and without guides,
and its own wire object is set aside and put back unchanged afterwards, so
that the router sees it as a fixed obstacle and cannot move it. Left as a
regular net with its guides, an untouched net is taken up by the router
again: run r22f's first iteration counted 1,129,427 violations at 30% before
it was stopped. The route skips pin access and reads the access points that
the route stage stored; a new or resized cell borrows those of a placed cell
of its master with the same orientation and track offset, since the
router's own pin access crashed as it wrote its points back (run r22c).

A detailed route that ends with violations names their nets in its DRC
report. Those nets, the ECO's and the held ones alike, lose their wires and
are routed again in a further session, since a second ``detailed_route`` in
one session stops with DRT-0053 (run r22d).

The route's own report is not enough. Against special wiring the router
keeps neither corner spacing nor the end-of-line rules, and its report then
names nothing: on run r22's database (trial r22g) the ECO's route and one
round ended with no violation in the router's report, while sign-off's
routing check found 28 lines (corner spacing on M2 and M4, end-of-line on
M5) between new routes and held wires, and the deck 6 markers at the same
places. Run r23 repaired hold with 214 buffers, routed its 978 changed nets
in 12 minutes 45 seconds on 14 threads, rerouted 2 nets in one round, and
sign-off's routing check found 27 such lines, each between a net whose
shapes the ECO changed and one whose shapes it kept.

Each route is therefore followed by the router's own rule check of the
database that it wrote, with every net regular again. The route lists the
nets that it routed and the tiles of a 20 um grid that hold their wires or
lie within 1 um of them, each widened by 1 um. ``flow/eco_check.tcl`` checks
those windows with ``drt::check_drc -box``, in three sessions side by side
that share the flow's threads. One check of the whole die went past 42 GB
at 12 threads and was stopped by the kernel; a session of three 20 um
windows took 4.3 GB, and a window about 20 seconds at 8 threads, 11 seconds
of which read the design, which each call reads again. A marker that names a net that any of the ECO's
routes made sends every net that it names to the next round; the others
were there before the ECO, or lie between wires that it did not touch, and
are counted only. At most three further rounds run, and the rule check
after the last one only reports. What is left is written to
``5_4_eco_left_nets.txt`` and left for sign-off to report.
``make eco-check-test`` reads three known markers and a broken report.

Trial t24 ran this on run r23's ECO database, as its route and round had
left it. The check of 57 windows found 656 markers, 39 of them on ECO nets;
these named 29 nets, exactly the nets of sign-off's 27 lines. Round 1 routed
those 29 again and its check (23 windows) found 3 markers on 4 nets; round 2
routed those 4 and its check (13 windows) found none on ECO nets. The checks
took 8 minutes 14 seconds, 4 minutes 5 seconds and 3 minutes 50 seconds, and
the rounds 7 minutes 24 seconds and 6 minutes 24 seconds, on 9 threads
beside another run. The extraction after the ECO read setup +23.4 ps at SS
and hold +3.0 ps at FF, as in run r23. On its final database and GDS,
sign-off's routing check found nothing (it failed only on the pending row
for run r23's 27 lines, which had nothing left under it), LVS passed and
the deck found nothing in its 75 of 374 windows.

Run r24, the first full run with the rule check, repaired the same 214
hold and 7 slew buffers as run r23 and routed its 978 nets in 14 minutes
8 seconds; the route's report named 2 nets. The check of 57 windows named
31 nets (the 29 of run r23's lines and those 2), round 1 routed them and
its check of 26 windows named 4, round 2 routed those and its check of 13
windows named none. The ECO took 52 minutes on 14 threads, 13 of them in
the three checks and 11 in the two rounds, and read setup +23.4 ps and
hold +3.0 ps after it. Sign-off passed, routing, the deck and LVS with it.
Run r25, the release run, repeated run r24's ECO net for net, marker for
marker and round for round, in 19 minutes on a faster machine.

The ECO also mends clock slew that the route adds. In run r27 the detailed
route gave one leaf clock net of 13 flops 16.2 fF of wire instead of the
11.3 fF of run r25, with the same placement, and five of its clock pins
read 78.0 ps at SS and 72.9 ps at TT against sign-off's limit of 60 ps at
TT. Every register clock pin above ``ECO_CLOCK_SLEW`` (54 ps at SS, since
the SS figure read 7 to 12% above sign-off's TT figure on runs r25 and r27)
gets a tree buffer of its own at the centre of those pins before the
repair, and the route of the changed nets then replaces the long branch.
The pins go to ``insert_buffer`` as the timing pins that the slew query
returned. Named by their database names, which hold escaped brackets, they
were not found again, and in run r29 the buffer received no load and the
five pins stayed at 72.9 ps; the ECO now checks that every pin is on the
new net and stops if one is not. In run r30 the same five pins moved to
``eco_clock_buffer_0``, and sign-off's worst register clock pin read
45.8 ps at TT (49.8 ps at SS in the project's clock report).

The rounds of the rule check can end with nets still named when two of
them meet at the inputs of one cell: the router reaches both pins from
their stored access points and puts the same conflict between them in
every round. In run r32 two nets on the B1 and B2 inputs of one AO22x1
kept three end-of-line markers on M2 through all three rounds, and
sign-off's routing check failed on them. A stage after the ECO
(``flow/eco_swap.tcl``) therefore swaps two such nets between inputs that
the cell's function treats alike (the A and B pairs of AO22, AOI22, OA22
and OAI22, and the inputs of two-input gates), routes them again with the
ECO's route and checks the windows round their wires. In run r33 it
routed the two nets with no violation, the rule check named neither, and
sign-off's routing check passed. A named net that meets no such pair is
left to sign-off.

12.12 Flat timing in a parent
-----------------------------

The tile is also timed flat inside a parent, as a chip would time it. The
parent (``tests/flat/bpm_pair.v``) holds two instances of the netlist view
that close one ring, so that every ring output of each stop drives the
other stop's input. Each instance reads the tile's SPEF under its own path.
OpenSTA puts no SPEF on a net that crosses a tile's edge, so each such net
gets the wire capacitance of the port nets that it joins, lumped, as
``scripts/spef_port_caps.py`` reads them from the SPEF. The ring wires
between the stops are ideal. Each clock reaches both tiles at the same time
through the driving cell of the tile's SDC, and the clocks, uncertainties,
derates and exceptions are those of func mode. Every other tile port is a
parent port with no delay, so only paths inside the tiles and across the
ring links are timed. The same views alone, under the hand-off SDC, give
the figures to compare. One OpenSTA session runs each corner and design.

``make flat-timing`` fails on any path with an endpoint below 100 ps of
slack whose slack is negative, on any ring link into either stop with a
negative setup or hold slack, and on any path between a tile and a parent
port. ``make flat-timing-test`` clocks the second stop 300 ps late and must
fail on its ring links. Both run inside ``make signoff``.

Run r25's views, the release 1.0 database, give the figures below (ps).

.. list-table:: Flat timing of run r25's views
   :header-rows: 1
   :widths: 40 15 15 30

   * - Paths
     - Flat
     - Alone
     - Worst endpoint
   * - Inside a tile, setup at SS
     - +26.4
     - +26.4
     - pool SRAM 1 write data
   * - Inside a tile, hold at SS
     - +20.3
     - +22.0
     - flow table lookup data (scan input)
   * - Inside a tile, hold at FF
     - -1.9
     - +3.0
     - pool SRAM 2 write data
   * - Ring links, setup at SS
     - +718.6
     -
     - ``ccw_in_flit``
   * - Ring links, hold at FF
     - +38.5
     -
     - ``cw_in_flit``

The hold miss at FF lies between the two trees of ``core_clk``, whose
roots the port net fed directly (section 6). Alone, the driving cell of the
SDC sees the port net as extracted, 12.2 fF of wire whose resistance
reaches the two roots at different times. In the parent the same wire is
lumped, and the skew between the trees moves by 4.9 ps. A parent whose
clock buffer and wire differ from the SDC's would move it as well, which
is why each clock port now drives one root buffer beside its pin.

With the root buffers, run r27 read hold at FF inside a tile of +2.5 ps flat
against +2.4 ps alone, setup at SS of +24.6 ps against +24.3 ps, ring link
hold at FF of +45.8 ps and ring link setup at SS of at least +715.9 ps.
Run r30, release 1.1, read the same flat figures, with setup at SS of
+24.4 ps flat against +24.1 ps alone.

12.13 Timing models against flat timing
---------------------------------------

A parent that times the tile from its Liberty models instead of its netlist
must find every miss that flat timing finds. ``write_timing_model`` sets
the SDC's derates aside, and it gives each clocked output one table, the
latest arrival of its paths, evaluating the port driver at the table's
load alone. A parent then reads hold on a path out of the tile against the
latest clock-to-output, without the early derate, and hold into the tile
against a margin without the late derate on the capture clock. On run
r30's views (release 1.1), two stops timed from the models, with the
parent's 5% derate on the model arcs, read the ring link hold at FF
+68.0 ps, against +45.8 ps flat: 9 ps of it from the latest against the
earliest clock-to-output of ``cw_out_flit[108]``, 13 ps from the derates of
the capture side. ``ingress_tready`` has paths of 168 to 220 ps at FF
without the derates, and its model gave 220 to both setup and hold.

``flow/views_liberty.tcl`` therefore times every port arc of the written
model once more in the same session, on the same database and parasitics:
each input's setup and hold slack from an input delay of 0 at its clock,
and each output's latest and earliest arrival at each load of its table,
set on the port on top of its own extracted net, each without and with the
derates of the func SDC. ``scripts/liberty_derate.py`` writes two models
from them. Both add to each setup and hold margin the drop of the input's
slack that the derates cause. The late model (``bpm_tile_CORNER.lib``)
gives each clock-to-output table the latest derated arrival at each load,
the early model (``bpm_tile_CORNER_early.lib``) the earliest. The
transition tables stay as written. The parent reads the late model for
setup and the early one for hold (``read_liberty -max`` and ``-min``, or a
scene's ``-liberty_max`` and ``-liberty_min``) and derates neither
(``tests/flat/bpm_pair_models.sdc``). Both ways were tried on run r31's fast
models: one OpenSTA session by hand with ``define_scene -liberty_min
-liberty_max`` read the ``cw_in`` link of the first stop at +45.85 ps of
hold and +945.15 ps of setup, as ``make model-timing`` does with
``read_liberty -min`` and ``-max``. The writer fails when a figure is
missing, a table's load axis is not the one timed, or a derate moves a
figure the wrong way; ``make views-test`` shows it on figures whose derated
hold slack of ``cw_in_flit[0]`` lies 100 ps above the plain one.

``make model-timing`` times the pair of section 12.12 from the models at SS
and FF and holds every ring link against its flat figure. The models may
read hold no more than 1 ps above flat and setup no more than 10 ps above,
and neither more than 20 ps below. The setup allowance covers the flat
timing's own approximation: it lumps the wire of both tiles' port nets at
the driver of each link without resistance, where the models time the
driver on its own net's RC and the receiving net as its pin capacitance.
On ``cw_out_credit[1]`` at SS that puts flat setup 4.6 ps below at the
port buffer and 1.8 ps at the receiving buffer, from its slower
transition. ``make model-timing-test`` times the pair from the fast model as
``write_timing_model`` writes it, read for setup and hold alike; its link
hold reads 35.0 ps above flat, and the check must fail. Both run inside
``make signoff``.

.. list-table:: Ring links from the models against flat timing, run r31 (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Link check
     - Models
     - Flat
     - Models less flat, worst link
   * - Hold at FF, ``cw_in``
     - +45.9
     - +45.8
     - +0.0
   * - Hold at SS, ``cw_in``
     - +117.1
     - +117.4
     - -0.3 (-1.1 at ``cw_out_credit``)
   * - Setup at FF
     - at least +933.2
     - at least +931.2
     - +2.8 (``cw_out_credit``)
   * - Setup at SS
     - at least +720.5
     - at least +715.9
     - +6.2 (``cw_out_credit``)
   * - Hold at FF, models as written (bad case)
     - +80.8
     - +45.8
     - +35.0

Run r31 (release 1.2, commit ca177b2) gave these figures inside its ``make
signoff``, on a final database byte for byte that of run r30. The models'
input checks are scalars, timed at an ideal transition on the input, and
their transition tables are those of ``write_timing_model``. Only the ring
links are held against flat timing; the other ports of the models are
checked against the func SDC's budgets by ``make views`` (bpm_tile
integration notes, section 10).

13. Protocol models
===================

The ring link and the pool pipeline are modelled in the Murphi language and
checked with the Rumur model checker. ``murphi/ring_link.m`` covers the
credits, the bubble rule, the credit start after reset and the output
arbitration over a ring of three or four stops. ``murphi/pool_pipeline.m`` covers the pool pipeline of one SRAM bank
cycle by cycle. Both are run by ``make model``, outside CI.

13.1 Ring link model
--------------------

The model follows one direction of a ring with two slots per class,
receiver-granted credits, the bubble rule, ejection of requests, answers in
the response class and the output arbitration of section 2.5, with its pass
turn and its hold. Every stop sends its requests a fixed number of stops
ahead and answers the requests it receives, so answers or requests pass
other stops as through flits and meet the stop's own flits at its output. A
stop's own flits share one source, its answer ahead of a new request, and
each stop has two requests outstanding at most. The hold limit starts at two
held steps and doubles once, to four, where it stays until the own flit is
sent. Because the steps are untimed, a held step can fall between any two
steps of the other stops, so the limit of two admits the same orders as the
limit of eight, and each further doubling of the RTL only adds held steps.
The stops leave reset in any order within a skew of two clocks and start to
grant two clocks after their own reset ends, plus the clock of the credit
register, which stands for the 16 cycles of section 2.2. A grant that
reaches a sender in reset is lost, and a flit that reaches a stop in reset
or a full buffer is an error. The model checks the properties below.

* Ownership. No flit is lost or duplicated, and the credits held, owed and
  in buffers add up to the slots of every link.
* Order. Answers from one stop to another arrive in request order.
* Data. Every answer carries the tag of its request.
* Progress. No state is stuck, every request is eventually answered while
  stops always accept responses, and every own response is eventually sent.

Rumur checks each progress property as reachability: from every reachable
state, a state in which it holds can be reached. This rules out deadlocks
and livelocks, but not an order of steps that postpones a credit for good.
The bound on the wait of an own response when credits return slowly rests
on the doubling hold of section 2.5, and the ``saturate`` run of the
testbench checks it with credits returned nine cycles apart.

``make model`` checks three stops with every answer passing one stop, on
four threads in 48 seconds (308,524 states, no error). The runs of the
variants are listed below, on one thread unless the row names four.

.. list-table:: Ring link model runs
   :header-rows: 1

   * - Variant
     - Result
     - States
   * - As built, three stops, answers pass one stop (``make model``, four
       threads)
     - No error
     - 308,524
   * - As built, three stops, requests pass one stop
     - No error
     - 700,455
   * - As built, four stops, answers pass two stops, reduced, with
       progress (``make model-ring4``, four threads)
     - No error
     - 11,311,986
   * - As built, four stops, answers pass two stops, reduced, with a
       temporary invariant that fails in the state of design review finding
       R11 (four threads)
     - State reached at all four stops: one through response and one free
       slot in every response buffer, every own answer waiting on one
       credit
     - 4,610,157
   * - Wait on the turn, four stops, reduced (four threads)
     - Deadlock in that state
     - 2,741,719
   * - Wait on the turn, three stops
     - No error
     - 190,693
   * - Hold without a bound, three stops
     - No error
     - 192,493
   * - Hold without a bound, four stops, reduced (four threads)
     - Deadlock in that state: every stop holds its through response for
       its own answer, which waits for two credits
     - 3,248,514
   * - Sender counters reset to full
     - Error: a flit reaches a stop still in reset
     - 12
   * - Injection on one free credit
     - No error with requests sent one or two stops ahead
     - 244,688 and 468,525
   * - As built, three stops, requests to any stop, reduced
     - No error
     - 2,025,749
   * - Injection on one free credit, three stops, requests to any stop,
       reduced
     - Deadlock
     - 1,436,089
   * - Grants start at once
     - Error: a grant reaches a sender in reset and credits are lost
     - 32
   * - Grants start one clock before the skew ends
     - Error: credits are lost
     - 79

On three stops the wait on the turn cannot deadlock. A stop takes the turn
for its own answer only after forwarding a through response, and that
response leaves at the next stop. On four stops, with answers travelling
three stops, the state of finding R11 is reached: every stop holds one
response credit and a through response and waits for two credits for its
own answer. The wait on the turn and the hold without a bound stop there
for good, while the rule as built moves on, since each hold ends and lets
one through response pass.

The runs marked reduced use one tag (``TAGS`` = 1) and let every stop leave
reset at once and grant one clock later. Tags steer no rule, so one tag
gives up only the order and data checks, which the three-stop runs keep.
``make model-ring4`` leaves out the per-stop property that every own
response is sent, which "every request answered" implies: no request
pending means no flit anywhere. The injection on one free credit deadlocks
once requests go to any stop, while the same ring under the bubble rule
shows no error.
``make model-ring4`` found no error in 11,311,986 states in 48 minutes on
four threads, most of them in Rumur's liveness pass.

The model leaves out the second direction and the choice of the shorter
way, cycle timing (a credit returns in the step in which its flit leaves),
the depth of five, grants one a cycle (the grants of a class are one step),
drops, strap errors, resets during traffic and the eject and response
queues, which it replaces by one answer slot per stop.

13.2 Pool pipeline model
------------------------

The model follows one bank cycle by cycle with three pools at
``CACHED_HANDLES`` = 4 (fill mark 1, spill mark 4), two SRAM words per pool,
a pool capacity of six and seven handle tokens. Six handles are the fewest
that put two words in the SRAM, and the seventh token lets a release meet a
full pool. The request registers hold a request until it is accepted, and
the tokens form a scalarset. An acquire and a release to one pool in the
same cycle push first and then pop, also on a full pool. The model checks
the properties below.

* Ownership. Every token is in exactly one place, which is outside the tile,
  in a request or response register, in a cache, in an SRAM word or in a
  fill in flight.
* Order. The SRAM words, the fill in flight and the cache, read from the
  bottom, equal a reference stack kept for each pool, and the free count
  equals the size of that stack, which never exceeds the capacity.
* Data. Every acquire returns the top of the reference stack, an acquire
  fails only on an empty pool, and a release paired with an acquire to the
  same pool is never dropped.
* Reservation. cached + 2 landing never exceeds C, and no spill is due while
  a fill of the same pool lands.
* Progress. In the model, an acquire waits at most four cycles and a release
  at most three, which rules out deadlock.

Rumur finds no error in 13,476 states, with 625,071 rules fired in 17
seconds on four threads (``make model``).

The rules that the architecture left open were settled by running variants
of the model. Each variant is listed in the table below with the failure it
showed, the rule chosen and the case of the testbench that now covers it.

.. list-table:: Pool pipeline model findings
   :header-rows: 1
   :widths: 22 30 22 26

   * - Variant
     - Failure found
     - Rule chosen
     - Testbench case
   * - A release to a full pool is dropped before a paired acquire is served
     - A release paired with an acquire to a full pool is dropped, and the
       acquire takes the previous top
     - The pair pushes and pops, and nothing is dropped
     - ``pool_limits`` run, an acquire and a release reaching both inputs
       at the same edge on a full pool
   * - A release waits only for a full cache
     - Releases in the cycle a fill starts and in its landing cycle push the
       fill beyond the cache
     - A release waits while cached + 2 landing >= C
     - ``pool_limits`` run, release while a fill of the pool is in flight
   * - An acquire waits only while the SRAM holds words
     - An acquire that meets an empty cache while the last word is in flight
       is answered with failure
     - An acquire also waits while a fill lands
     - ``pool_limits`` run, acquire while the last SRAM word is in flight
   * - Fill mark 2 at C = 4
     - The cache overflows when a release meets the landing fill
     - Fill mark at most C - 3
     - ``pool_limits`` run, fill started at the fill mark with releases at
       its start and landing
   * - Spill mark 2 at C = 3
     - A spill and an acquire in one cycle take the same entry
     - Spill mark at least 3
     - None, the marks are fixed by the formula of section 3.3
   * - Spill mark one lower, at fill mark + 2
     - No error, but an idle pool alternates between fills and spills
     - Spill mark three above the fill mark
     - None, the marks are fixed by the formula of section 3.3

The paired release is seen only by the data check on paired requests,
because a dropped handle returns outside and leaves ownership and order
intact. The model leaves out the other three banks, which share only the
request register, and five of the eight pools of a bank. Its pool capacity
is six instead of 64. The depletion flags, the thresholds, the response
fields other than the handle, the drop counter, the arbitration of the
acquire sources ahead of the pool request register, handles released twice,
clock gating, reset and the SRAM read timing are not modelled. The marks at
``CACHED_HANDLES`` of 6, 8 and 12, the limit on the entries that take fill
data, and the decode of a full pool and of the landing entries from the cache
level are checked by the pool manager unit test and not by the model.

14. Cell lists
==============

The flow restricts the standard cells through three lists in
``flow/cells``, one pattern a line with its reason. The don't-use list is
written into the run-time platform by ``flow/platform.sh``, the clock-tree
list becomes the flow's ``CTS_BUF_LIST`` in ``flow/backend.mk``, and the
clock stage (``flow/clock.tcl``) lifts the bar from the cells of the
hold-fix list before its timing repair. Each pattern covers the LVT, RVT and
SLVT cells alike unless it names one.

14.1 Don't-use cells
--------------------

The kit bars 63 cells of each threshold voltage by two name patterns, and
the set-up keeps both. Of these cells, 39 are functions that the library
has in no other drive (complex AOI and OAI gates, NAND4, NAND5, NOR4,
NOR5, MAJIxp5 and the half adder HAxp5), and synthesis builds them from
other cells. The ASAP7 tutorial (ASAP7 Predictive Design Kit Development
and Cell Design Technology Co-optimization, sections "Gear Ratio and Cell
Height" and "Cell Architecture Impact on Library Richness") ties the pins
that a cell can offer to the few horizontal tracks inside its height. The
six-track thesis (Improving Pin Accessibility of 6-track Standard Cells
with 7nm Technology, section 3.5) takes cells with difficult pins out of a
library altogether and finds that this alone is not a viable remedy there,
because the library loses too many functions. The 7.5-track library keeps
a full-drive version of every other function. Three more cells are barred
because the router's markers gather on them. They are six- and
five-input gates with their inputs on M1 stubs across the cell, the kind of
cell that the thesis names in section 3.2. Their markers were counted by
``scripts/drc_by_master.py`` from the report of the router's first iteration,
by the cell under each marker. With the three barred, synthesis gives
76,787 cells against 73,399 and a chip area, macros included, of 16,923 um2
against 16,593 um2, which is 3.2% more standard-cell area. Their effect on
routing is not yet measured. The cells barred are listed below.

.. list-table:: Don't-use cells
   :header-rows: 1
   :widths: 22 14 64

   * - Pattern
     - Source
     - Reason
   * - ``*x1p*_ASAP7*``
     - Kit
     - NAND2x1p5 and NOR2x1p5, barred with the fractional drives
   * - ``*xp*_ASAP7*``
     - Kit
     - Fractional-drive cells (xp2 to xp75), barred for pin access and
       congestion. The pattern also takes the HB delay cells, which hold
       repair gets back (section 14.3).
   * - ``SDF*``
     - Kit
     - Scan flops. Synthesis maps to DFFHQN, and the scan swap after
       floorplan replaces each with its SDFH twin (section 8).
   * - ``ICG*``
     - Kit
     - Clock gates. ICGx1 is instantiated in ``bpm_clock_gate`` only
       (section 6).
   * - ``DFFHQx4_ASAP7*``
     - Project
     - No scan twin with a Q output, so flops must map to DFFHQN for the
       scan swap
   * - ``AO221x*_ASAP7*``
     - Project
     - Pin access. After the router's first iteration in run r18 the 3,016
       AO221x1 held 4,662 markers, 154.6 for every 100 cells and 94% of
       them on M2, against 39.7 for the scan flops and 19.9 for AO21x1.
       AO221x2 has the same five input pins, and synthesis took it in
       place of AO221x1 when only that was barred.
   * - ``OA222x2_ASAP7*``
     - Project
     - Pin access. 111.1 markers for every 100 cells, 87% on M2 (run r18)
   * - ``AO222x2_ASAP7*``
     - Project
     - Pin access. 80.0 markers for every 100 cells, 88% on M2 (run r18)
   * - ``AO32x*_ASAP7*``
     - Project
     - Pin access. With the three above barred, the router's first
       iteration in run r22 left 1,866 markers on the 2,223 AO32x1, 83.9
       for every 100 cells and 91% of them on M2, the most of any cell
       against 42.4 for the scan flops. AO32x2 has the same five input
       pins. Not yet measured in a run with the bar.

14.2 Clock tree cells
---------------------

The trees are built of one buffer and no inverter, so that every level has
the same cell, and in the flops' threshold voltage, so that clock and data
paths follow each other across the corners. The tutorial (section "Cell
Library Description") notes that the library's drives are sized for area
rather than for balanced rise and fall, so that clock tree cells must be
chosen with care, and (section "P:N Ratio") that its balanced P to N ratio
needs no separate clock cells. The same buffer drives each SRAM clock pin
from the register tree. The cell is listed below.

.. list-table:: Clock tree cells
   :header-rows: 1
   :widths: 30 70

   * - Cell
     - Use
   * - ``BUFx12_ASAP7_75t_L``
     - Every level of both trees, the root buffer beside each clock pin,
       and the buffer beside each SRAM clock pin

14.3 Hold repair cells
----------------------

Hold repair in the clock stage may use the cells below. The HB delay cells
are barred by the kit's ``*xp*`` pattern and are freed only for this
repair. Without them hold repair stopped at -18 ps on the pool SRAM write
data (run r07), and with them it met hold on the flow's estimates (run
r06). Buffers are not barred, and hold repair may insert them as well.

.. list-table:: Hold repair cells
   :header-rows: 1
   :widths: 30 70

   * - Pattern
     - Reason
   * - ``HB*_ASAP7_75t_*``
     - Delay cells HB1xp67 to HB4xp67, freed from the kit's bar in the
       clock stage
   * - ``BUF*_ASAP7_75t_*``
     - Buffers, which no list bars

Hold repair times each new delay cell where it inserts it, on top of its
driver, and legalizing then moves it. The HB cells drive weakly, so the move
costs them delay: on a ring input of run r22, an HB4xp67 went from 0.6 to
2.5 fF of load and from 111 to 136 ps at SS. The clock stage read +30.2 ps
of setup before legalizing and -37.5 ps after it, on 42 ring inputs whose
hold slack at FF stood at 63 to 80 ps. After legalizing, the clock stage
therefore replaces each hold cell on a path below global route's setup
margin with the fastest cell that keeps the clock stage's hold margin
(``flow/hold_trim.tcl``), in this order: BUFx2 in SLVT, LVT and RVT, then
HB1xp67 to HB4xp67. On run r22's clock-stage database this replaced 139 of
the 293 hold cells; setup rose to +30.2 ps, hold stayed at +9.9 ps, and
global route read +15.5 ps of setup against -44.6 ps in run r22 (a trial
of the clock and global-route stages from run r22's placement, 3 threads).
