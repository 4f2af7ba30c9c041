==================================================
r07: hold repair without the HB delay cells
==================================================

Run r07 repeats the clock stage and global route of run r06 (frozen RTL,
commit 592568e) with the HB delay cells barred again (flow of commit
e924943), because the 9,370 HB4xp67 cells of run r06 were suspected of its
46,710 detailed-route violations. Synthesis, floorplan and placement are
those of run r06.

The results of the two runs are compared below (ps; global-route slack on
the guides' parasitics, from runs/r07_route/global_route.txt and
runs/r06_route/global_route.txt).

.. list-table:: Runs r06 and r07 at the clock stage and global route
   :header-rows: 1

   * - Figure
     - r06 (HB cells free)
     - r07 (HB cells barred)
   * - Hold buffers
     - 9,370 HB4xp67
     - 14,620 buffers
   * - Area added by hold repair
     - 5.2%
     - 5.8%
   * - Hold after the clock stage
     - +8.6
     - -18.2 (repair stopped short, RSZ-0064, at pool SRAM write data)
   * - Setup after the clock stage
     - +0.2
     - +1.1
   * - Global route overflow
     - 0 (26.7%)
     - 0 (26.8%)
   * - Setup at global route, slow
     - -50.8, TNS -506.8
     - -54.3, TNS -338.4
   * - Hold at global route, fast
     - -0.5
     - -14.0, TNS -317.9

Without the delay cells, hold repair ran out of ways to delay the pool
SRAM write-data pins, whose macro model asks for about 50 ps of hold. Those
pins want a few delay cells each, which an ECO on the routed database can
place where pin access allows. Most of the other hold buffers sit on scan
links between flops of different gated clock branches.

Detailed route of run r07 was started. Its first iteration counted 10,626
violations at 30%, about as many as run r06 at that point (10,497), so the
delay cells were not the main cause of r06's violations. It had not
finished when it was stopped, still in its first iteration, because the
flow had moved on to free the HB cells again. From commit 8047f39 on, the flow frees
the HB cells for hold repair again.
