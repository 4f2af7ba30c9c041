===========================================
r04: clock tree, hold repair not converging
===========================================

Run r04 built the clock trees on the placement of run r03 (commit 860406a
for the clock stage), with clock wires estimated on M5, BUFx12
buffers, and the SRAM clock pins taken off before the tree and hung on the
nearest ungated register branch after it. The constraints were read again
with the tree built, so the port budgets count from the mean arrival. Setup
repair then met timing, but hold repair was stopped after nine minutes with
15,626 buffers added and the worst hold still at -108.5 ps, so the run did
not reach global route.

The trees are listed below, from the tree before repair.

.. list-table:: Clock trees, func mode (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (min, mean, max)
     - Skew
     - Port registers against the mean (bar)
   * - core_clk
     - slow
     - 409.8, 452.3, 506.7
     - 96.9
     - 33.9 (58.1)
   * - core_clk
     - fast
     - 227.0, 252.7, 294.7
     - 67.7
     - 25.5 (58.1)
   * - ingress_clk
     - slow
     - 186.1, 188.3, 199.9
     - 13.8
     - 11.6 (128.0)
   * - ingress_clk
     - fast
     - 99.5, 101.6, 111.1
     - 11.6
     - 9.5 (128.0)

Two causes were found for the hold misses.

* The tree builder put the 259 clock gates on a tree of their own, and the
  registers behind them are clocked about 100 ps after the ungated ones.
  Scan links run from one flop's output straight to the next flop's scan
  input, so with the 20 ps hold margin almost every one of the 15,000 links
  asked for a buffer (3,189 scan inputs below zero before repair).
* The four pool SRAMs were clocked 63 to 123 ps after the register mean,
  because the nearest ungated branch ends 62 to 72 um from their clock
  pins. Their write-data pins carried the worst hold miss (-136.5 ps at the
  fast corner before repair, -108.5 ps when repair was stopped).

Setup before repair was -265.3 ps on 33 endpoints, all clock-gate enables in
the ring stop, because a gate is clocked at the root of its own branch. The
setup repair fixed them in 11 minutes with 77 buffers (worst +0.1 ps). The
run also found scan_en without a buffer tree (15,000 loads held by case
analysis at placement) and an OpenSTA crash in set_load when the SDC is read
a second time in one session, which flow/clock.tcl now avoids.

The next run should delay the ungated branches by about 100 ps after the
tree, give each pool SRAM its own clock buffer beside its pin, buffer
scan_en before repair, and then judge global route before detailed route.
If hold still needs many buffers, stitching the chains by clock branch
(flow/scan_stitch.tcl) is the next step. Global route, detailed route,
parasitics, power, IR drop, DRC and LVS were not run.
