=============================================================
r09: delay cells on the pool cache clock gates (not adopted)
=============================================================

Run r09 tried a cure for the worst setup paths at global route of runs r06
and r08: the dispatch's pool requests into the enables of the pool cache
clock gates, whose clock pins are reached about 140 ps before the launching
registers. It started from run r08's placement (commit 8be33c0) and redid
the clock stage and global route on 4 threads, with one change to
flow/clock.tcl that was not committed: after the SRAM clock buffers, each
leaf net that feeds pool cache clock gates got one HB3xp67 delay cell
ahead of those gates (57 cells for the 192 gates).

The change was judged on run r08's clock-stage database first (placement
parasitics): the pool cache gates' enables had 6.7 ps of setup slack at
worst, and the registers behind the gates launched nothing with less than
248.7 ps, so a later gate clock looked free.

Results against run r08, which is the same flow without the delay cells
(ps, func mode; the flow's own reports, 4_1_cts.log and stage_slack.csv):

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Clock stage, setup before repair
     - -44.1
     - +16.7
   * - Clock stage, hold before repair
     - -71.0
     - -139.1
   * - Clock stage, after repair (setup, hold)
     - +0.2, +8.6
     - +0.4, -35.4 (RSZ-0064)
   * - Hold buffers
     - 9,371
     - 9,585
   * - Global route, slow: setup WNS, TNS
     - -50.8, -506.8
     - -38.4, -128.4
   * - Global route, slow: hold WNS, TNS
     - +2.3, 0.0
     - -109.4, -4,270.4
   * - Global route, fast: hold WNS, TNS
     - -0.5, -0.5
     - -46.5, -858.0

The delay cell also delays the registers behind each gate, whose gated
branch is the gate and two levels of BUFx12 (one root, four leaves, for
32 flops). In run r08 the tree reaches the gates' clock pins early: at global
route the gates of pool 4 entry 3 and pool 28 entry 5 are clocked at 394.5
and 415.3 ps, against a mean of 503.5 ps over the 15,135 core_clk register
clock pins (guides' parasitics, read in a session of its own). In run r09
the delay cells made the gated registers late instead: pool 4's entries
read 651 ps of clock latency at global route. Hold then failed wherever a
path enters a gated entry from an ungated register: scan links and the
scan_en port's SE pins (-109.4 ps at the slow corner; sign-off holds
scan_en by case analysis in both modes, so these SE paths count in the
flow only). The gate-enable paths gained only 27 ps (-23.2 ps on pool 28's
gate), and the worst setup path moved to the ring's acquire queue count
(-38.4 ps), through a 139 ps HB4xp67 hold buffer on the output of a pool
cache's cached-count register. That hold buffer serves a hold path into the
late gated entries and costs setup on the other paths of the same register.

Conclusion: the delay cells move the misses, they do not remove them. The
likely cause, from these readings, is the gated branches' own latency (the
gate and two buffer levels): run r08 reaches the gates' clock pins about
100 ps before the register mean. The latency of the registers behind the
gates in run r08 was not read. Run r10 tries the tree builder's
level balancing (-balance_levels) for the gated branches instead; see below.

Run r10, the same clock stage with CTS_ARGS adding -balance_levels, was
stopped after its clock stage: this OpenROAD reports the option obsolete
(CTS-0132) and built the same tree, with the same slack before and after
repair as run r08 (-44.1 and -71.0 ps before, +0.2 and +8.6 ps after,
9,371 hold buffers).
