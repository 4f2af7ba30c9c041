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
The tile is laid out and checked in orientation R0, and its pins are mapped in
section 7.

The ring hops on either side of the tile are long, and the port budgets of
section 6 leave the chip 755 ps for each of them. Ring outputs are
characterized into 5 fF, so a hop needs a repeater close to the output pin.
Chip signals are not routed over the tile.

2. Clocks
=========

The chip supplies the two clocks below. The tile divides no clock, and
``core_clk`` must run for the ingress side to leave reset. ``ingress_clk``
may stop and restart between beats while ``core_clk`` runs. A reset needs
both clocks running (bpm_tile interface, section 6).

.. list-table:: Clocks to supply
   :header-rows: 1
   :widths: 16 24 60

   * - Port
     - Functional mode
     - Relationship
   * - core_clk
     - 860.16 MHz (1162.574 ps)
     - Seven times the 122.88 MHz radio reference, the same clock as the
       other stops of the ring
   * - ingress_clk
     - 390.625 MHz (2560 ps)
     - From the packet engine, the clock that launches ``ingress_tvalid``
       and ``ingress_tdata`` and captures ``ingress_tready``.
       Asynchronous to ``core_clk``.

Both clocks run at 100 MHz in shift mode. The two functional clocks have no
phase relation. The only data that crosses between them are the Gray-coded
pointers of the ingress FIFO and the read side's reset, each through a
two-flop synchronizer, and these paths are held inside the tile to 1,160 ps,
just below one core period. The chip needs no constraint between the two
clocks.

Each clock pin drives a single buffer placed beside it, and the whole tree
of that clock inside the tile lies below that buffer. The chip's clock
driver therefore sees one buffer input and a few micrometres of wire, and
the skew inside the tile does not depend on the slew that it delivers.

3. Resets
=========

Each domain has an active-low reset, asserted asynchronously. The chip
supplies the two resets below.

.. list-table:: Resets to supply
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Supply
   * - core_rst_n
     - Common to every stop of the ring, asserted at all stops together
   * - ingress_rst_n
     - From the reset of the packet engine

Each reset input must stay low for at least two cycles of ``core_clk`` and
of ``ingress_clk``, with both clocks running. What each reset alone clears,
and the first transfer that each port accepts after it, are specified in
the bpm_tile interface, section 6.

The ring is reset as a whole by ``core_rst_n``. Each stop synchronizes the
release itself, so the stops may leave reset in different cycles, which the
receiver-granted credits allow. A sender still in reset loses the grants
that it receives. The tile's synchronized reset ends at the second
``core_clk`` edge after ``core_rst_n`` rises, and its first credit grant
leaves the credit register at the nineteenth edge, 17 cycles later. The
synchronized resets of two neighbouring stops must therefore end within 16
cycles of each other. A common ``core_rst_n`` through synchronizers of two
or three flops meets this with a wide margin. No stop of a ring may be reset
while the others run, because the flits in its buffers and the credits that
it holds would be lost.

4. Ring neighbours
==================

The flow control of the ring works only if every stop keeps the same rules
as the tile. Each stop on a ring that carries a ``bpm_tile`` must meet the
following.

1. It keeps the bubble rule. It forwards a through flit when it holds one
   credit of the class and injects a flit of its own only when it holds two.
   It never holds a flit of one class for the credits of the other. It
   holds through flits for a flit of its own only for a bounded number of
   cycles at a time, and then lets one pass. The tile holds for 8 cycles
   first and doubles each further hold for the same flit, up to 32,768
   cycles, so that its own response leaves however the neighbour spaces
   its credits within that bound (bpm_tile interface, section 2.3).
2. Credits are granted by the receiver, one pulse on the credit wire of the
   class for each flit that leaves the input buffer (bpm_tile interface,
   section 2.2). Senders reset their credit counts to zero.
3. Its input buffer holds five flits per class, and it grants its five
   credits per class, one a cycle, only after its own synchronized reset has
   ended and no earlier than its neighbours can count them (section 3).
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

5. Straps
=========

Each tile has its own straps, with the values below. The straps must be
stable while ``core_rst_n`` is low and must not change while the tile is
out of reset.

.. list-table:: Strap values
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Value
   * - strap_ring_stops[3:0]
     - Number of stops on the ring, 2 to 15
   * - strap_stop_id[3:0]
     - Number of the tile on its ring, below ``strap_ring_stops`` and
       different from that of every other stop

Strap values in error stop the tile from injecting and set ERROR_STATUS
bit 3. Through traffic goes on (bpm_tile interface, section 2.5).

6. Port timing
==============

The port budgets below are the limits of the specification in functional
mode and in shift mode. The chip must fit each external delay into its
budget at the slow corner and keep the minimum above zero at the fast
corner. Minimum delays are zero on every port. Every input is characterized
as driven by a BUFx2_ASAP7_75t_R and every output into a load of 5 fF.

.. list-table:: Port budgets (ps)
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
   * - ingress_tvalid, ingress_tdata, ingress_tready
     - func
     - ingress_clk
     - 1150
     - 1150
   * - depletion, status_*
     - func
     - core_clk
     -
     - 580
   * - strap_*, scan_en, scan_in and scan_out of chains 0 to 14
     - func
     - core_clk
     - 580
     - 580
   * - scan_in[15], scan_out[15]
     - func
     - ingress_clk
     - 1150
     - 580
   * - Every port
     - shift
     - own clock
     - 3000
     - 3000

The delays count from the clock arrival at one register inside the tile,
the register whose arrival lies nearest the mean of all registers of that
clock. The hand-off SDC names its clock pin as the reference pin of every
port delay. The port registers lie within 26.5 ps of that mean at the
slow corner (run r33, sign-off's clock check), the ring port registers
alone within 26.3 ps at SS and 23.6 ps at FF (run r33, the project's clock
report of the final database, ``make clock-reports``).

The reset inputs carry no budget. The func constraints hold the wire from
each reset input to the clear pins of its reset synchronizers to 1,160 ps.
The timer has no arc through a clear pin, so this bounds no path beyond
those pins. The release of each reset is synchronized. Every output but
``ingress_tready`` changes only at an edge of its clock. ``ingress_tready``
also falls at once when ``ingress_rst_n`` asserts, through that reset's
own synchronizer and one AND gate, a fall that the constraints do not
time. A core reset alone takes it low at the next ``ingress_clk`` edge.

The Liberty models count from the clock pin of the tile, so the mean
arrival must be added to a port's model values before they are held
against its budget. The mean arrivals on the final database of run r33,
with the flow's extraction of the routed wires, are given below (ps).

.. list-table:: Mean register clock arrival, run r33
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - SS
     - FF
   * - core_clk
     - 391.3
     - 230.9
   * - ingress_clk
     - 196.4
     - 109.5

The external delay of a ring port is the part of the hop that belongs to
the chip: the launch at the neighbouring stop, the wire and its repeaters,
and the clock skew between the two stops. The tile meets the rest of the
period inside (bpm_tile specification, section 9). On run r33 the least
setup slack at a ring port is +22.6 ps at ``ccw_in_flit[84]`` (sign-off,
SS, 5% derate).

7. Pin map
==========

The signal pins lie on the edges below, as the abstract LEF places them.
The clockwise ports take the upper half of the west and east edges and the
counterclockwise ports the lower half, so that through flits run straight
across.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 62 10 18

   * - Edge
     - Ports
     - Layer
     - Pins
   * - West
     - cw_in_valid, cw_in_flit, cw_in_credit in the upper half,
       ccw_out_valid, ccw_out_flit, ccw_out_credit in the lower half
     - M4
     - 294
   * - East
     - cw_out_valid, cw_out_flit, cw_out_credit in the upper half,
       ccw_in_valid, ccw_in_flit, ccw_in_credit in the lower half
     - M4
     - 294
   * - South
     - ingress_clk, ingress_rst_n, ingress_tvalid, ingress_tready,
       ingress_tdata, within 40 um of the centre
     - M5
     - 132
   * - North
     - depletion, status_portal_nonempty, status_error, core_clk,
       core_rst_n at the centre, straps and scan at the ends
     - M5
     - 84

The die of run r33 is 219.564 um by 169.29 um. Every layer from M1 to M9
is obstructed over the whole block.

8. Power
========

The power pins of the tile are its VDD and VSS straps on M8 and M9, which
carry no signal. The chip grid connects to them on those layers.

The static IR drop limit of the tile is 3% of the supply on each rail,
measured from its own power pins. This is the tile's own share. In the
chip, the drop of the chip grid up to the tile's pins adds to the drop
inside the tile, so the chip grid must hold its drop at the tile's pins to
the chip's total budget less the tile's 3%. With a total budget of 5%, for
example, the chip grid has 2% up to the tile's pins.

The measured figures are given below (run r33, sign-off). Both rest on the
typical-only SRAM views and are estimates.

.. list-table:: Power and static IR drop, run r33
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Power, workload at TT
     - 70.85 mW, of which 58.16 mW in the SRAMs, 4.72 mW in the clock
       and 1.44 mW leakage
   * - Static IR drop, VDD
     - 1.66% (11.7 mV), worst at the ingress FIFO register file
   * - Static IR drop, VSS
     - 1.58% (11.0 mV), at the same place

9. Scan
=======

The tile has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. ``scan_en``
is also the test enable of every clock gate in the tile. In functional mode
``scan_en`` must be held at 0. Both reset inputs must be held high during
scan test, because the reset synchronizer flops are not on a chain and
their outputs are controlled only through the reset pins.

The SDFH scan flops invert the scan input, so a chain inverts at every
stage, and a chain with an odd number of flops delivers its pattern
inverted. The chains of run r33 are listed below.

.. list-table:: Scan chains, run r33
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops
     - Pattern at scan_out
   * - 3, 4, 10, 12, 13, 14
     - core_clk
     - 1,044, 954, 1,040, 1,022, 1,012, 1,020
     - As shifted in
   * - 0, 1, 2, 5, 6, 7, 8, 9, 11
     - core_clk
     - 1,023, 1,049, 947, 1,077, 999, 1,033, 1,065, 943, 1,009
     - Inverted
   * - 15
     - ingress_clk
     - 160
     - As shifted in

The chains keep the flops under one clock gate together, so their lengths
differ. All 16 chains shift their pattern through the final netlist of run
r33 (15,397 flops, ``make scan-shift``).

10. Views
=========

The views below are handed over for the chip. They are built by
``make views`` from the final database of a run, each checked before it
stands.

.. list-table:: Views handed over
   :header-rows: 1
   :widths: 14 86

   * - View
     - Content
   * - GDS
     - Layout of the tile. The SRAM and register file macros ship no
       layout in the kit, so their cells are empty and must be filled from
       the memory views of the chip.
   * - LEF
     - Abstract with the outline, signal pins on their edges (section 7),
       VDD and VSS on M8 and M9, and obstructions
   * - Liberty
     - Timing models of the ports in functional mode at SS (0.63 V,
       100 C), TT (0.70 V, 0 C) and FF (0.77 V, 25 C), each written by a run
       of OpenROAD that reads only its corner's libraries, on the routed
       parasitics. Each corner has a late model, ``bpm_tile_CORNER.lib``,
       for setup, and an early one, ``bpm_tile_CORNER_early.lib``, for
       hold. Both carry the 5% derates of the func SDC (10% on the
       macros) in their setup and hold margins; the late model's
       clock-to-output tables hold each output's latest derated arrival and
       the early model's its earliest, at each load on top of the tile's own
       port net. Read the late model with ``read_liberty -max`` (or a
       scene's ``-liberty_max``) and the early one with ``-min``, and do
       not derate their arcs again (``tests/flat/bpm_pair_models.sdc``).
   * - Netlist
     - Gate-level Verilog of the tile with scan chains and clock tree,
       without taps, fillers and decaps, with the ports of the RTL
   * - SPEF
     - Parasitics of the routed tile, one extraction corner
   * - SDC
     - Constraints of the tile in functional and shift mode, with the
       reference pins named (section 6) and no file sourced

On the final database of run r33, the database of release 1.3, every view
passes its check (``make views`` inside ``make signoff``): the LEF has the
804 signal pins on their planned edges and layers and VDD and VSS on M8
and M9, the netlist has the 804 port bits of the RTL, the SDC of each mode
has both clocks, names its 2 reference pins and sources nothing, and 799
ports with a budget have the arc of their budget at all three corners, in
the late and in the early model. Against the budgets, with the mean
arrival of section 6 added, the slow late model of run r33 leaves at least
48.1 ps on the ring inputs (at ``ccw_in_flit[83]``; sign-off reads +22.6 ps
at ``ccw_in_flit[84]``), 217.3 ps on the core clock outputs (at
``cw_out_flit[15]``), 1,104.1 ps on the ingress inputs and 1,142.1 ps on
``ingress_tready``. The models of releases 1.0 and 1.1 carry no derate and
give each output its latest arrival for hold as well: timed from them, the
ring link hold of two stops at FF read +68.0 ps against +45.8 ps flat on
run r30, and ``ingress_tready``'s earliest path at FF lay 60 ps before its
arc (bpm_tile specification, section 12.13). Use the models of release
1.3. Timed from them, the same two stops read every ring link hold within
1 ps of flat timing at SS and FF and setup at most 5.9 ps above it
(``make model-timing``, run r33).

The views of run r33 were also timed flat, two instances closing one ring
(``make flat-timing``, bpm_tile specification, section 12.12): hold at FF
inside each tile read +3.7 ps against +3.6 ps alone, setup at SS inside
each tile +56.9 ps against +56.9 ps alone, and the ring links between the
two stops +54.1 ps of hold at FF and at least +685.5 ps of setup at SS.
The views of run r25 (release 1.0), timed the same way after that release,
read -1.9 ps of hold at FF inside each tile against +3.0 ps alone, because
each clock port's net fed two tree roots up to 120 um apart; release 1.1
puts one root buffer beside each clock pin.

The SRAM and register file macros have one Liberty view, a typical one,
which every corner reads. The Liberty models at all three corners, the
power and IR drop figures of section 8 and every timing figure of the tile
through a macro therefore rest on typical-only SRAM models and are
estimates. The SDC gives the macros twice the derate of the other cells
for this reason.

11. Known weaknesses
====================

Release 1.3 comes from runs r32 and r33 (``runs/r32_signoff.rst``,
``runs/r33_release.rst``); on run r33 the sign-off command passed for the
sign-off and for the release bars. One of
the project's own checks fails on it (the wire capacitance estimate below),
so by the project's definition the tile is not signed off. The points
below stand in that release.

.. list-table:: Open points
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Effect on the chip
   * - Routing rules after the ECO
     - The ECO checks its own routes with the router's rule check in
       windows 1 um round their wires, and only markers that name one of
       its nets. Two nets that it left named at the inputs of one cell
       were swapped between those inputs and routed again (run r33).
       Sign-off's routing check passed on run r33, and the deck judged 75
       of 374 windows of this layout, all clean. Internal to the tile.
   * - Hold, FF
     - Met with +3.8 ps from a pool cache entry to the write data of
       ``u_pool_manager/u_pool_ram1`` (typical-only view). Timed flat, two
       stops closing one ring read +3.7 ps there (section 10), with both
       stops' clock pins reached at the same time and the ring links as
       ideal wires carrying the port nets' capacitance. Clock skew between
       the two stops' pins, or repeaters on the links, change these paths:
       the parent should time them flat with its own tree and parasitics.
   * - Setup, SS
     - Met with +22.6 ps at the ring input ``ccw_in_flit[84]``, whose
       register sits beside its pin behind hold delay cells. The input
       budget of section 6 holds with that slack.
   * - SRAM views
     - Typical only (section 10): every SRAM timing and power figure is an
       estimate.
   * - Physical checks
     - The kit has no LVS deck, so connectivity was checked by tracing
       metal to the pins, and no antenna rules, so antennas are not
       signed off.
   * - Wire capacitance estimate
     - The flow's estimates before routing miss the project's bars against
       extraction (10.2% at the median and 28.4% at the 90th percentile on
       placement, run r33; bpm_tile specification, section 12.9). Every
       sign-off figure rests on the extraction of the routed layout, not
       on these estimates; a parent that times the tile before routing
       should use the Liberty models or the SPEF.
   * - Ring link proof
     - Progress on a four-stop ring is shown in a reduced model (one tag,
       no reset skew), as reachability of a state in which every request
       is answered. The bound on an own response's wait under slowly
       returned credits rests on the doubling hold and is checked by the
       testbench (bpm_tile specification, section 13.1).
   * - Timing models
     - Their setup and hold checks are single values, timed at an ideal
       transition on the input, and their transition tables are those of
       ``write_timing_model``. Two stops timed from them read the ring
       link hold within 1 ps of flat timing and setup up to 5.9 ps above
       it at SS (run r33), where flat timing lumps the port nets' wire at the
       driver (bpm_tile specification, section 12.13).

Two mutants of the sign-off draw survive the tests. One of them, the reset
of a FIFO synchronizer bit, changes no port for resets of at least two
cycles of each clock, which section 3 requires; the other holds a portal
SRAM's write pin at 1, which writes a word only in a cycle that also reads
it.
