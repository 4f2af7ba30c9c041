===================================
r03: placement on the final outline
===================================

Run r03 placed the RTL with CACHED_HANDLES 6 on the outline derived from
its own synthesis: a core of 217.40 by 167.13 um (1.30 to 1) inside a die
of 219.56 by 169.29 um. The scan swap, 16 stitched chains, the power grid to
M9 and timing-driven placement at density 0.60 were in. Timing is met in
func mode at the slow corner with ideal clocks. The worst path overall is a
ring output port, and the worst internal path runs from the enqueue engine
through the portal queues and dispatch into a ring buffer's write select.

::

  u_ring_stop/u_ccw.out_flit[31]$_DFF_P_/QN (bpm_tile) ccw_out_flit[31] (output)   30.2
  u_enqueue_engine/drain_pointer[1] -> u_ring_stop/u_ccw.gen_class[0].u_buffer.write_select[4]   62.5

The figures of the run are listed below.

.. list-table:: Run r03 figures
   :header-rows: 1

   * - Figure
     - Value
   * - WNS and TNS, func, slow corner, ideal clocks
     - 0.0 ps and 0.0 ps
   * - Utilization (cells, taps and macros over the core)
     - 49.0%
   * - Band densities (west strip, east strip, north, middle, south)
     - 24.8%, 22.7%, 41.9%, 53.7%, 39.3%
   * - Placed instances, taps excluded
     - 69,791
   * - SLVT share of those instances
     - 25.8% (18,025)
   * - Scan chains
     - 16 (15 of 1,006 to 1,007 flops on core_clk, one of 160 on ingress_clk)
   * - Early sign-off
     - PARTIAL, with lock, placement, exceptions, constrained and sdc passing

Utilization is 5 points under the 54% target before the clock tree, hold
buffers and repair, which the outline allows 15% of cell area for. The ring
port registers are not yet held to the edge strips (the strips are at 23 to
25% density), and clock-tree latency, hold, routing, parasitics, power and
IR drop were not run. The excerpts in r03_place/ are the worst paths
(worst_paths.txt), the floorplan check (floorplan_check.txt), the early
sign-off summary (early_signoff.txt) and the layout picture (layout.jpg).
