=========================
bpm_tile specification
=========================

1. Design
=========

bpm_tile is the buffer-pool manager and descriptor-enqueue tile of one
eight-core cluster. The processor carries two of them, one on each cluster
ring. The tile is one flat block in the ASAP7 PDK with two clock domains,
about 50,000 standard cells and nine SRAM macros, and its core clock runs at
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

The tile contains the units below, each one module. The band is the area of
the floorplan in which the unit is placed (section 10).

.. list-table:: Units
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Function
     - Band
   * - ring_stop
     - Both ring directions: input registers, input buffers per message
       class, eject decode, eject queues, output arbitration and credits
     - West and east edge strips
   * - request_dispatch
     - Routes ejected requests to the pool manager, the portal queues and
       the configuration registers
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
It is set at the first synthesis to bring the tile nearest 50,000 standard
cells (section 11), and the burst that the tile sustains at full rate
depends on it (section 12.6).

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

A stop forwards a through flit when it holds one credit of the class and
injects a flit of its own only when it holds two. This bubble rule keeps
one slot of each class free for through traffic. Without it, a stop could
inject into the last free slot of a class at a moment when no flit of that
class is at its destination, and the class would stop for good. Every stop
of the ring must keep the rule, and the integration notes list it among the
duties of the ring neighbours.

2.3 Input and ejection
----------------------

Each flit is captured by a plain input register behind one port buffer and
is written into the input buffer of its class in the next cycle. At the head
of the request buffer, a request addressed to the tile moves into one of the
three eject queues of its direction: acquire, release and other (dequeue and
configuration). Each queue is four deep (section 12.2). A head request waits
while its own queue is full. Because the queues are separated by type, an
acquire held up by the pool pipeline never blocks a release behind it.

Flits that fail the address and type checks are dropped at the head of the
buffer, counted and flagged (bpm_tile interface, section 2.5). A flit
addressed to a stop that does not exist would otherwise circulate for ever
and hold a credit.

2.4 Output arbitration
----------------------

Each output register takes one flit a cycle from three sources in
round-robin order: through requests, through responses and the tile's own
responses. When the source whose turn it is lacks the credits it needs, the
output waits for them instead of passing the turn, so that injection and
through traffic cannot starve each other. Responses go the shorter way round
to the requester, and a tie goes clockwise (bpm_tile interface, sections 2.3
and 2.4).

2.5 Through path
----------------

A through flit that meets no contention passes three registers: the input
register at edge *n*, the input buffer at edge *n* + 1 and the output
register at edge *n* + 2. This gives the two cycles per stop of the
bpm_tile interface, section 2.3. The step from the input buffer in one edge
strip to the output register in the other crosses the whole block in one
core cycle, which makes it the longest wire path of the design
(section 9).

3. Pool manager
===============

3.1 Storage
-----------

Each of the 32 pools is a stack of 32-bit handles with a capacity of 64, so
the tile manages 2,048 buffers. The top ``CACHED_HANDLES`` handles of every
pool are held in flops as a shift stack, which keeps the top of the stack in
entry 0. The rest of the stack is in SRAM. Pool *p* uses bank *p* / 8
(``u_pool_ram0`` to ``u_pool_ram3``) and words 32 (*p* mod 8) to
32 (*p* mod 8) + 31 of it, with two handles in each 64-bit word. Every pool
also has a free count (0 to 64), an SRAM count, a low and a high depletion
threshold and a depleted flag. After a core reset every pool is empty, and
software fills the pools with RELEASE requests.

3.2 Request pipeline
--------------------

The pipeline accepts one acquire and one release every cycle. A round-robin
arbiter chooses the acquire from the two acquire eject queues and the
enqueue engine, and a second arbiter chooses the release from the two
release eject queues. The chosen requests are held in the pool request
register. In the next stage (P1) the state of the pool is read, updated and
written back in one cycle, so consecutive requests to one pool need no
bypass. An acquire and a release to one pool in the same cycle are applied
as a push followed by a pop, and the acquire receives the released handle.

An acquire to a pool without handles is answered with failure. An acquire to
a pool whose cache is empty while its SRAM still holds handles waits until a
fill of that pool lands. A release to a full pool is
dropped and counted. The outcomes seen at the ports are given in the bpm_tile
interface, sections 3.1 and 5.

3.3 Fill and spill
------------------

Each bank has a scheduler that starts at most one SRAM access a cycle. It
reads one word (two handles) into the bottom of the cache of a pool whose
cache has fallen to the fill mark, and it writes the bottom two handles to
SRAM when the cache has risen to the spill mark. The scheduler counts the
fills and spills in flight, so that no decision is taken on a count that a
landing access will change.

.. Section filled from the unit design notes: fill and spill marks for each
   CACHED_HANDLES, fill latency, scheduler priority between pools, and the
   burst that CACHED_HANDLES guarantees when all requests go to the pools of
   one bank.

3.4 Depletion
-------------

The depleted flag of all 32 pools is recomputed every cycle from the free
counts and thresholds, with the hysteresis of the bpm_tile interface,
section 3.2, and is registered before the ``depletion`` port.

.. Section filled from the unit design notes: pool manager micro-architecture.

4. Front end and portal queues
==============================

4.1 Ingress FIFO
----------------

The AXI4-Stream input takes one 128-bit descriptor per beat into an input
register in the ingress domain. The register writes the FIFO, whose 64
entries are held in two 64x64 register files, bits 63:0 in
``u_ingress_fifo_lo`` and bits 127:64 in ``u_ingress_fifo_hi``. The write
port runs on ``ingress_clk`` and the read port on ``core_clk``. The write
and read pointers cross between the domains in Gray code through two-flop
synchronizers. ``ingress_tready`` is driven from a flop and is low while the
FIFO is full or any part of it is in reset.

4.2 Classification and enqueue
------------------------------

Descriptor bits 7:0 address the flow table ``u_flow_table``, whose entry
gives the pool and the destination core. The 256 valid bits are held in
flops and cleared by the core reset, because the SRAM contents are unknown
after power-up. The enqueue engine requests a handle through the acquire
arbiter of the pool manager, writes the handle into descriptor bits 127:96
and appends the descriptor to the portal queue of its core. Descriptors are
handled in arrival order. A table miss or a failed acquire drops the
descriptor and counts it.

4.3 Portal queues
-----------------

The portal queues of cores 0 to 3 are held in ``u_portal_ram0`` and those
of cores 4 to 7 in ``u_portal_ram1``. Core *c* uses words 64 (*c* mod 4) to
64 (*c* mod 4) + 63 of its SRAM as a circular queue, with head, tail and
count in flops. An enqueue and a dequeue that meet on one SRAM are served in
turn. A full portal queue stalls the front end, which then holds
``ingress_tready`` low once the FIFO has filled.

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
data is either registered or used in the cycle it appears. The memories run
of the testbench rewrites a word of each macro and reads it back.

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

7. Resets
=========

Each domain has its own asynchronous, active-low reset input. What a reset
of each domain alone does, and when each port accepts its first transfer
afterwards, is specified in the bpm_tile interface, section 6.

Inside the tile, ``core_rst_n`` enters a reset synchronizer on ``core_clk``
that asserts at once and releases after two clock edges. Its output drives
the synchronous reset of every core flop. The ingress FIFO is reset as a
whole by either reset. Either input asserts the reset synchronizers of both
FIFO sides together, each side leaves reset in its own clock, and the write
side holds ``ingress_tready`` low until both sides are out of reset, so that
the two pointers always restart together.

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
synchronizer. With the estimate of section 11 at ``CACHED_HANDLES`` = 6,
each core chain holds about 890 flops, and the ingress chain about 160.

.. Section filled from the first synthesis: chain lengths.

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

The through flit path from the input buffer to the output register on the
far edge has one core period, 1,127.6 ps after uncertainty. Paths between
the clock domains are held to 1,160 ps (section 6). SLVT cells may make up
at most 35% of the instances.

10. Floorplan
=============

10.1 Outline
------------

The outline has an aspect ratio of about 1.3 to 1 with the long side
east-west, and it is sized for 54% utilization, counting standard cells,
taps and macros over the core area. The estimates of section 11 give the
core sizes in the table below. The outline is fixed from the flow's first
synthesis and frozen at RTL freeze, and its row of the table is completed
from that run.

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
   * - First synthesis
     - Entered from the run
     - Open

.. Outline filled from the first synthesis: CACHED_HANDLES, cell area,
   core and die size, utilization.

10.2 Bands and macros
---------------------

A strip 15 um deep along the west and east edges holds the ring input
registers, the input buffers and the output registers of the directions
that enter and leave on that edge. Each strip holds 1,730 flops (two classes
of five 144-bit slots, one input register and one output register), which at
0.3645 um2 per SDFHx1 is 631 um2, or 28% of a 15 by 150.7 um strip before
the buffer multiplexers. No macro enters a strip.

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
At a core height of 150.7 um the 294 pins of a side are about 0.51 um
apart, which is about ten tracks of the 48 nm M4 pitch.

Signals route on M1 to M7. M8 and M9 carry power only. The power grid has
M1 and M2 rails, straps on M5 to M7, and wide straps on M8 and M9 that are
the power pins of the block. Each macro has its own straps over its M4
supply pins. The static IR drop limit is 3% per rail, with the macros taken
at 6 mW per 256x128, 4 mW per 256x64 and 2 mW per other macro, 34 mW in all.

11. Size estimate
=================

Each cached handle bit is a scan flop with a four-way next-state select, and
the cache therefore sets the size. The estimate below is taken at
``CACHED_HANDLES`` = 8 and checked at the first synthesis.

.. list-table:: Size at CACHED_HANDLES = 8
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Flops
     - Cells
     - Scales with CACHED_HANDLES
   * - Handle cache, 32 x 8 x 32 bits, and handle select
     - 8,192
     - 30,000
     - Yes
   * - Pool state, depletion, fill and spill schedulers
     - 1,000
     - 5,000
     - No
   * - Ring stop, input buffers, eject queues and arbiters
     - 4,600
     - 14,000
     - No
   * - Front end, portal control, configuration
     - 1,800
     - 10,000
     - No
   * - Total
     - 15,592
     - 59,000
     -

The ring stop flops are made up of 2,880 in the input buffers
(2 directions x 2 classes x 5 slots x 144 bits), 580 in the input and output
registers, and 1,008 in the eject queues (2 directions x 4 entries x 126
bits for the acquire, release and other queues), with about 130 for credit
counts, pointers and arbiters. The response queues are not itemized, and an
entry of the other-response queue costs about 150 flops because a dequeue
response carries a whole descriptor.

The cache contributes 3,750 cells and 1,024 flops per cached handle, and the
rest of the tile 29,000 cells and 7,400 flops. The area basis is 10,900 um2
of standard cells at ``CACHED_HANDLES`` = 8, including scan, hold buffers,
taps and clock tree, which is about 0.185 um2 per cell. The core sizes below
follow from that, the 6,437.2 um2 of macros, 54% utilization and an aspect
ratio of 1.3.

.. list-table:: Size against CACHED_HANDLES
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

The setting nearest 50,000 cells is 6 (51,500 cells, against 47,750 at 5).
The value used is set from the cell count of the first synthesis.

.. Section filled from the first synthesis: CACHED_HANDLES chosen, with the
   synthesized cell and flop counts.

12. Main sizes and margins
==========================

12.1 Input buffer depth
-----------------------

The credit loop of a link has four register stages outside the input buffer:
the credit register of the receiver, the credit input register of the
sender, the output register of the sender and the input register of the
receiver. A slot freed at edge *t* is therefore filled again at edge
*t* + 4 at the earliest, which is a round trip of *R* = 4 cycles.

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

An eject queue must keep taking one request a cycle from the head of its
buffer while the pool pipeline serves other sources. The acquire arbiter has
three sources (two directions and the enqueue engine), so an acquire that
reaches the head of its queue is taken at the latest in the third cycle, and
in those three cycles its direction can eject three acquires. Three entries
therefore carry a direction through one whole turn of the arbiter. The
fourth entry covers the cycle in which a freed entry is not yet seen when
the full flag is taken from a register, which keeps the pool arbiter out of
the ejection path at the ring edge. The release and other queues have the same
depth, which is more than their two-source arbiters need.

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
then fills and holds the head of its buffer. With ``--seed 1`` to
``--seed 10`` the first case lies between 0.930 and 0.938. The workload
pattern never offers two acquires or two releases in one cycle, so it runs
at the full rate that the workload run must measure.

The request mix run of the testbench measures the rates over a burst of 512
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

The request mix run passes when both of its rates are at least 0.82. This
lies below every result of the eject queues and above every result of the
single register.

12.4 Acquire latency
--------------------

An uncontended acquire passes the registers below. Edges are counted as in
the bpm_tile interface, section 2.3, from the edge *n* at which the input
register samples the request.

.. list-table:: Acquire path
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Register
     - Unit
   * - *n*
     - Input register
     - ring_stop
   * - *n* + 1
     - Request input buffer
     - ring_stop
   * - *n* + 2
     - Acquire eject queue
     - ring_stop
   * - *n* + 3
     - Pool request register, after the acquire arbiter
     - pool_manager
   * - *n* + 4
     - P1, pool state written back and handle taken
     - pool_manager
   * - *n* + 5
     - Response register, flit built and direction chosen
     - response_queue
   * - *n* + 6
     - Output register
     - ring_stop

The response is on the ring output after edge *n* + 6, six cycles after the
request arrived. The limit is eight cycles, which leaves two cycles of
margin.

12.5 Front-end rate
-------------------

The packet engine can deliver one descriptor per ``ingress_clk`` cycle,
390.6 million a second. The front end takes at least one descriptor every
two core cycles when nothing stalls it, which is 430.1 million a second, a
margin of 10.1%. At the full ingress rate the 64-entry FIFO fills in
163.8 ns, or 140.9 core cycles, so an empty FIFO absorbs a front-end stall
of that length before ``ingress_tready`` falls. While both ring directions
offer an acquire every cycle, the acquire arbiter gives the enqueue engine
one turn in three, which is 286.7 million descriptors a second. During such
a burst the FIFO fills and ``ingress_tready`` goes low, and no descriptor is
lost.

12.6 Handle cache
-----------------

.. Section filled from the unit design notes: fill and spill marks, and the
   burst at one acquire and one release a cycle that CACHED_HANDLES
   guarantees when every request goes to the pools of one bank.

13. Protocol models
===================

The ring link and the pool pipeline are model-checked in Murphi.
``murphi/ring_link.m`` covers the credits, the bubble rule and the output
arbitration over a ring of three stops. ``murphi/pool_pipeline.m`` covers
the pool pipeline of one SRAM bank cycle by cycle. Both are run by
``make model`` outside CI.

.. Section filled from the unit design notes: model sizes and run times,
   findings, decisions taken while writing the models, what each model
   leaves out, and the testbench run that each counterexample became.
