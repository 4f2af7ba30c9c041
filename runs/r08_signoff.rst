==========================================================
r08: the first full build and sign-off from a clean clone
==========================================================

Run r08 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 8be33c0 (RTL 592568e, the flow that frees the HB delay
cells for hold repair) with an empty build folder. It started at 10:46 UTC
on 2026-12-20 and builds every stage from synthesis on, then the views, the
project's own checks on the final layout and the full sign-off run.

Stages
======

Synthesis gave 72,485 standard cells (8,118 buffers, 15,448 flops,
10,249.4 um2) and the nine macros (6,437.2 um2), by flow/report_units.tcl.
Placement reports 49% utilization (17,923 um2 of design area). The clock
stage reproduced run r06 to the picosecond: setup -44.1 ps and hold
-71.0 ps before repair, +0.2 and +8.6 ps after it, with 9,371 hold buffers,
in 15 minutes. Global route also equals run r06: no overflow, 26.69% of the
resources (M2 the fullest at 40.73%, M5 at 9.44%, M7 at 0.19%), and on the
guides' parasitics setup -50.8 ps (TNS -506.8 ps) at the slow corner and
hold -0.5 ps at the fast one (stage_slack.csv). Global route took 14
minutes.

Detailed route
==============

Detailed route runs on 8 threads. Its pin access took 10 minutes, and its
first iteration 88 minutes at a peak of 30.4 GB, leaving 46,710 violations
(runs/r08_signoff/detailed_route.txt). 31,751 of them (68%) are on M2 and
9,149 on M3, and the largest class is the end-of-line keep-out on M2
(17,598). M2
is also the fullest layer at global route, while M5 and M7 carry almost
nothing: the platform's global-route adjustment is 0.25 on every layer.

The second iteration took 122 minutes and left 9,049 violations, 6,046 of
them on M2 (4,065 end-of-line keep-out). The third iteration was running
when this record was written; the rest of the run (fill, final stage, GDS,
views, own checks and sign-off) follows it in the same command.

What the next run changes
=========================

* The clock stage repairs setup with a 40 ps margin and then hold without
  it (runs r11 and r12, now in the flow).
* Detailed route is most of the time. It is crowded on M2 at global route
  already (40.7%, against 9.4% on M5 and 0.2% on M7), and most of the
  router's violations are on M2. Larger global-route adjustments on M2
  and M3 (trial run r13) halved the M2 demand at global route for 15% more
  vias and 14.5 ps of setup; a detailed route with them is the next
  measure.
