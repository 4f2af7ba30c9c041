=============================================
r05: clock tree with SRAM clock buffers
=============================================

Run r05 built the clock trees on a placement of commit b6ef0fc (the ring
arbitration, credit start and paired-release changes), with the clock
stage of commit ec5ec7a. Each SRAM clock pin hung on a BUFx12 of its own
beside the macro, fed from the net above the nearest ungated leaf, the HB
delay cells were free for hold repair, and hold was repaired to a 10 ps
margin in place of 20. The run did not go on to global route, because its
setup misses called for an RTL change (below).

The trees after repair are listed below (runs/r05_clock/clock_tree.txt).

.. list-table:: Clock trees, func mode, after repair (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (min, mean, max)
     - Skew
     - Port registers against the mean (bar)
   * - core_clk
     - slow
     - 419.1, 467.2, 515.6
     - 96.6
     - 46.5 (58.1)
   * - core_clk
     - fast
     - 232.8, 261.5, 292.6
     - 59.9
     - 28.3 (58.1)
   * - ingress_clk
     - slow
     - 185.0, 188.0, 197.7
     - 12.7
     - 9.5 (128.0)
   * - ingress_clk
     - fast
     - 99.2, 101.7, 109.4
     - 10.2
     - 7.5 (128.0)

The pool SRAMs are now clocked 46 to 50 ps after the register mean at the
slow corner, where run r04 had 63 to 123 ps. Hold repair converged: 8,436
endpoints below the margin took 2,553 buffers (+5.2% area) in 35 minutes to
a worst of +9.6 ps, where run r04 was stopped at -108.5 ps after 15,626.

Setup before repair was -410.4 ps on 93 endpoints, all enables of the clock
gates of the ring class buffers. The path ran from the dispatch's pool
register through the pool manager's ready, back through the dispatch, into
the eject queue's room, the buffer push and the gate enable, and the gates
are clocked about 240 ps before the registers behind them. Repair left
-14.8 ps. Commit 592568e decodes each eject queue's room from its own count,
which cuts the path at the queue, at a cost of 0.008 requests a cycle in the
rate model.

The run also showed that the scan enable tree was never built. The buffer
that clock.tcl inserts on scan_en drove all 15,543 scan enable pins (61.7 pF,
slew up to 108 ns), because repair_design ran before the new net had
parasitics. In a session of its own on this database, repair_design built
the tree with 244 buffers. clock.tcl now estimates the parasitics first.

Not checked in this run: global route, everything after it, and the scan
shift of the clock-stage netlist.
