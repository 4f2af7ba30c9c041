=============================================
r01 and r02: cache size and the first outline
=============================================

The first synthesis of the full RTL (ORFS yosys at the slow corner with LVT,
RVT and SLVT) gave far more cells than the planned 50,000. The handle cache
is most of the excess, so CACHED_HANDLES was synthesized at three values.

.. list-table:: Cells after synthesis, buffers included
   :header-rows: 1

   * - CACHED_HANDLES
     - Cells
     - Pool manager
     - Flops
     - Standard cells (um2)
     - Workload burst (acquires, releases a cycle)
   * - 4
     - 58,751
     - 29,204
     - 13,350
     - 8,482
     - 0.941 and 0.945 (seed 1), 1.000 and 1.000, 0.996 and 1.000
   * - 6
     - 73,416
     - 43,894
     - 15,430
     - 10,342
     - 1.000 and 1.000 for seeds 1 to 3
   * - 8
     - 82,628
     - 52,926
     - 17,478
     - 11,665
     - 1.000 and 1.000 (testbench workload run)

Four is nearest 50,000 cells but misses the required 1.0 a cycle, so six
was chosen. The pool manager takes 6.6 cells per flop at six, against the
three of the plan.

r01 placed a trial with CACHED_HANDLES 8 and draft ring units that were
replaced before they were committed. Its worst path was an output port at
-9.1 ps:

::

  u_ring_stop/s[106]$_SDFF_PP0_/QN (bpm_tile) cw_out_flit[103] (output)  -9.09

r02 placed the committed RTL at six on the outline fixed from the synthesis
at eight (224.2 by 172.5 um). Timing was met with ideal clocks (WNS 0), but
the check script measured 46.0% utilization against the 54% target, because
the outline had been sized for the larger cache. The outline was therefore
derived again from the synthesis at six (flow/outline.mk), which run r03
placed.
