=====================================================================
r11 to r13: a setup margin for the clock stage, and layer adjustments
=====================================================================

Global route reads setup about 50 ps worse than the clock stage (runs r06
and r08: +0.2 ps after the clock stage's repair, -50.8 ps at global route,
both with the same cells). The clock stage repairs setup to a margin of 0,
so every path that the guides' wires slow down fails at global route. Runs
r11 and r12 start from run r08's placement (commit 8be33c0) and redo the
clock stage and global route on 4 threads, with SETUP_SLACK_MARGIN = 40 in
the clock stage's settings (flow/backend.mk). Neither change is committed
yet.

Run r11
=======

Setup repair found 44 endpoints under the 40 ps margin (9 under 0) and
took the worst to +21.3 ps by resizing 40 cells and inserting 8 buffers;
after the stage the worst setup slack was +28.7 ps. Hold repair keeps the
setup margin, and stopped at -18.6 ps (RSZ-0064) on the write data of pool
SRAM 0, whose setup and hold windows leave less than the margin. Area grew
5.2%, as in run r08.

At global route (guides' parasitics, the flow's stage_slack.csv, ps):

.. list-table::
   :header-rows: 1

   * - Corner and check
     - r08
     - r11
   * - slow, setup WNS, TNS
     - -50.8, -506.8
     - -12.8, -29.8
   * - slow, hold WNS, TNS
     - +2.3, 0.0
     - +6.9, 0.0
   * - fast, hold WNS, TNS
     - -0.5, -0.5
     - -21.2, -364.0

The four remaining setup misses are three pool cache clock-gate enables
(-12.8 ps at worst) and the write data of pool SRAM 2 (wd_in[40], -5.8 ps). The fast-corner
hold misses are the pool SRAM 0 write data that the clock stage left.
Global route had no overflow (26.70% of the resources, M2 at 40.60%).

Run r12
=======

Run r12 is run r11 with a second hold pass after the first repair, without
the setup margin (repair_timing -hold -setup_margin 0, in flow/clock.tcl).
It found 95 endpoints under the hold margin and inserted 126 buffers; after
the stage the worst hold slack was +8.6 ps and the worst setup slack +1.4
ps, the second pass having spent the setup margin of the SRAM write-data
paths.

.. list-table:: Global route (guides' parasitics, stage_slack.csv, ps)
   :header-rows: 1

   * - Corner and check
     - r08
     - r11
     - r12
   * - slow, setup WNS, TNS
     - -50.8, -506.8
     - -12.8, -29.8
     - -16.5, -43.9
   * - slow, hold WNS, TNS
     - +2.3, 0.0
     - +6.9, 0.0
     - +7.0, 0.0
   * - fast, hold WNS, TNS
     - -0.5, -0.5
     - -21.2, -364.0
     - +0.3, 0.0

The worst setup paths left are the clock-gate enables of pool 30 entry 2
(-16.5 ps) and pool 26 entry 3 (-9.9 ps), two ring input flit registers
(-7.0 and -4.3 ps) and pool SRAM 2's write data (-6.3 ps). Global route had
no overflow (26.69% of the resources, M2 at 40.70%). The clock stage took
21 minutes on 4 threads, global route about 25.

Both changes of run r12 are taken into the flow (flow/backend.mk,
flow/clock.tcl), with no other change to the clock stage. No run of the
committed flow has yet gone past global route.

Run r13 (not adopted yet)
=========================

Run r13 redid only the global route of run r12, with global-route layer
adjustments set in route_pre.tcl (M2 0.65, M3 0.5, M4 to M7 0.15, in place
of the platform's 0.25 on every layer), to take wires off M2, where most of
run r08's detailed-route violations lie. The change is not committed.

.. list-table:: Global route, r12 against r13
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - M2 demand (usage)
     - 310,274 (40.70%)
     - 160,470 (48.89%)
   * - M3, M4, M5, M6, M7 demand
     - 363,415; 286,545; 79,271; 214,892; 1,082
     - 291,918; 371,159; 152,217; 273,535; 6,917
   * - Overflow
     - 0
     - 0
   * - Wirelength (um), vias
     - 889,750; 812,210
     - 892,419; 932,203
   * - slow setup WNS, TNS (ps)
     - -16.5, -43.9
     - -31.0, -74.0
   * - fast hold WNS, TNS (ps)
     - +0.3, 0.0
     - -0.1, -0.1

M2 carries half the wire at the cost of 15% more vias and 14.5 ps of setup
on the worst clock-gate enable. Whether it shortens detailed route is not
known until a route runs with it.
