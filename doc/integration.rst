===========================
bpm_tile integration notes
===========================

1. Placement
============

The processor carries two instances of ``bpm_tile``, one on the ring of each
eight-core cluster. Both are instances of one hard block with one set of
views. Each tile is a stop of its own cluster ring. Its west edge faces the
stop that sends it clockwise traffic and receives its counterclockwise
traffic, and its east edge faces the other neighbour. The south edge faces
the fronthaul packet engine and the north edge the cluster flow control.
The pin sides are given in the bpm_tile specification, section 10.3, and
the tile is signed off in orientation R0.

The ring hops on either side of the tile are long, and the port budgets of
section 4 leave the chip 755 ps for each of them. Ring outputs are
characterized into 5 fF, so a hop needs a repeater close to the output pin.
Chip signals are not routed over the tile.

2. Ring neighbours
==================

The flow control of the ring works only if every stop keeps the same rules
as the tile. Each stop on a ring that carries a ``bpm_tile`` must meet the
following.

1. It keeps the bubble rule. It forwards a through flit when it holds one
   credit of the class and injects a flit of its own only when it holds two.
   It never holds a flit of one class for the credits of the other, and it
   holds through flits for a flit of its own only for a bounded number of
   cycles (bpm_tile interface, section 2.3).
2. Credits are granted by the receiver, one pulse on the credit wire of the
   class for each flit that leaves the input buffer (bpm_tile interface,
   section 2.2). Senders reset their credit counts to zero.
3. Its input buffer holds five flits per class, and it grants its five
   credits per class, one a cycle, only after its own synchronized reset has
   ended, and no earlier than its neighbours can count them (see below).
4. Its credit loop with each neighbour is at most four cycles, counting the
   credit register, the credit input register, the output register and the
   input register. A longer loop lowers the rate of the link.
5. Its ring inputs carry their own hold cells, because the links are timed
   with a minimum external delay of zero.
6. Every core accepts every response addressed to it, so that the response
   class always drains.
7. Flits addressed to the tile carry one of the request types of the
   bpm_tile interface, section 2.1. The tile drops and counts any other
   flit addressed to it.

The ring is reset as a whole by ``core_rst_n``. Every stop of one ring
receives the same core reset, asserted together. Each stop synchronizes the
release itself, so the stops may leave reset in different cycles, which the
receiver-granted credits allow. A sender still in reset loses the grants it
receives. The tile's synchronized reset ends at the second ``core_clk``
edge after ``core_rst_n`` rises, and its first grant leaves the credit
register at the nineteenth, 17 cycles later, so the synchronized resets of two neighbouring stops must end within
16 cycles of each other. A common ``core_rst_n`` through synchronizers of
two or three flops meets this with a wide margin. No stop of a ring may be reset while the
others run, because the flits in its buffers and the credits it holds would
be lost.

Each tile has its own straps. ``strap_ring_stops`` gives the number of
stops on the ring, from 2 to 15, and ``strap_stop_id`` the number of the
tile on it, which must be below ``strap_ring_stops`` and different from
every other stop. The straps must be stable while ``core_rst_n`` is low and
must not change while the tile is out of reset. Strap values in error stop
the tile from injecting and set ERROR_STATUS bit 3 (bpm_tile interface,
section 2.5).

3. Clocks and resets
====================

The chip supplies the clocks and resets listed below. The tile divides no
clock and generates no reset. Each reset input must stay low for at least
two cycles of ``core_clk`` and of ``ingress_clk``, with both clocks running.

.. list-table:: Clocks and resets to supply
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Supply
   * - core_clk
     - 860.16 MHz, seven times the 122.88 MHz radio reference, the same
       clock as the other stops of the ring. 100 MHz in shift mode.
   * - ingress_clk
     - 390.625 MHz from the packet engine, the clock that launches
       ``ingress_tvalid`` and ``ingress_tdata`` and captures
       ``ingress_tready``. Asynchronous to ``core_clk``. 100 MHz in shift
       mode.
   * - core_rst_n
     - Active low, asserted asynchronously, common to every stop of the
       ring.
   * - ingress_rst_n
     - Active low, asserted asynchronously, from the reset of the packet
       engine.

The effect of each reset alone, and the first transfer that each port
accepts after it, are specified in the bpm_tile interface, section 6.
``core_clk`` must run for the ingress side to leave reset.

4. Port timing
==============

The port budgets below are the limits of the specification in functional
mode and in shift mode. Delays are in ps and count from the mean clock
arrival at the port registers of the tile. Minimum delays are zero on every
port. Every input is characterized as driven by a BUFx2_ASAP7_75t_R and
every output into a load of 5 fF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - cw_*, ccw_*
     - func
     - core_clk
     - 755
     - 755
   * - ingress_* (ingress_tready is the output)
     - func
     - ingress_clk
     - 1150
     - 1150
   * - depletion, status_*
     - func
     - core_clk
     -
     - 580
   * - Straps, core_rst_n, scan ports
     - func
     - core_clk
     - 580
     - 580
   * - Every port
     - shift
     - both
     - 3000
     - 3000

The external delay of a ring port is the part of the hop that belongs to
the chip: the launch at the neighbouring stop, the wire and its repeaters,
and the clock skew between the two stops. The chip must fit each of these
into its budget at the slow corner and keep the minimum above zero at the
fast corner. The tile meets the rest of the period inside (bpm_tile
specification, section 9).

5. Power
========

The power pins of the tile are its VDD and VSS straps on M8 and M9, which
carry no signal. The chip grid connects to them on those layers.

The static IR drop limit of the tile is 3% of the supply on each rail,
measured from its own power pins. In the chip, the drop of the chip grid up
to the tile's pins adds to the drop inside the tile, so the total budget for
a cell in the tile is divided between the two levels. The chip grid must
therefore hold its own drop at the tile's pins to the chip's total budget
less the 3% of the tile. With a total budget of 5%, for example, the chip
grid has 2% up to the tile's pins. The tile's analysis takes the macros at
34 mW (6 mW per 256x128 SRAM, 4 mW per 256x64 SRAM and 2 mW per other
macro).

.. Section filled from the first power analysis: standard cell power from
   the activity of the workload run, and the current per rail.

6. Scan
=======

The tile has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 are clocked by ``core_clk`` and chain 15 by ``ingress_clk``.
In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. ``scan_en``
is also the test enable of every clock gate in the tile. In functional mode
``scan_en`` must be held at 0. Both reset inputs must be held high during
scan test, because the reset synchronizer flops are not on a chain and
their outputs are controlled only through the reset pins.

.. Section filled from the first synthesis: chain lengths.

7. Views
========

The views below are handed over for the chip. They are built by the
repository's Makefile from the routed database of the sign-off run.

.. list-table:: Views handed over
   :header-rows: 1
   :widths: 14 86

   * - View
     - Content
   * - GDS
     - Layout of the tile with the macro layouts merged
   * - LEF
     - Abstract with the outline, signal pins on their edges, power pins on
       M8 and M9, and obstructions
   * - Liberty
     - Timing model of the ports in functional mode at the slow and fast
       corners. Arcs through a macro rest on typical-only SRAM views and are
       estimates.
   * - Netlist
     - Gate-level Verilog of the tile with scan chains and clock tree
   * - SPEF
     - Parasitics of the routed tile
   * - SDC
     - Constraints of the tile in functional and shift mode
