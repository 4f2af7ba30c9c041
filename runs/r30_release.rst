==============================================================================
r30: release 1.1, make signoff from a clean clone and the release bars
==============================================================================

Run r30 is ``make signoff THREADS=14`` in a fresh clone of commit cf587fd,
placed beside the project's own checkout, with an empty build folder,
followed in the same clone by ``signoff run signoff/bpm_tile.toml
--release --out build/release -j 14`` on its results. ``make signoff``
started at 00:26 UTC on 2026-12-23 and its sign-off ended at 02:25 with
``SIGNOFF PASS bpm_tile: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` (r30_release/signoff.txt); the release run
started at 02:25 and ended at 02:36 with the same line, its report marking
the release bars as applied (r30_release/release.txt).
Commit cf587fd is release 1.1. One of the project's own checks, net_rc,
failed in the run as in every run since r23, so the tile is not signed off
by the project's definition, which asks for SIGNOFF PASS and every own
check; the release went on with that item open in the pending list.

Against release 1.0 (run r25, commit 9fb5ceb), commit cf587fd adds one
root buffer beside each clock pin ahead of both trees of its clock (commit
033df44), the flat timing of two stops in a parent inside ``make signoff``
(commits 033df44 and 907ad5e), and the ECO's split of register clock pins
above 54 ps at SS onto a buffer of their own (commit 87b54d7, with the
timing-pin hand-over of commit cf587fd, runs r28 and r29).

Stages
======

In ps at SS for setup and FF for hold, from the flow's logs; the stage rows
are in r30_release/stage_slack.csv.

.. list-table:: Stage figures, r25 against r30
   :header-rows: 1

   * - Stage
     - r25 (release 1.0)
     - r30 (release 1.1)
   * - Synthesis, cells
     - 76,644
     - 76,644
   * - Placement setup / hold FF
     - +72.8 / -9.3
     - +72.8 / -9.3
   * - Clock stage setup / hold FF
     - +35.3 / +9.5
     - +38.0 / +9.8
   * - Clock stage hold buffers
     - 2,011 + 41
     - 1,688 + 41
   * - Global route setup / hold FF
     - +24.1 / -28.2
     - +10.1 / -23.2
   * - Detailed route
     - 45 min 56 s, 0 violations
     - 56 min 51 s, 0 violations, peak 35.5 GB
   * - Router iterations
     - 23,014, 2,256, 1,278, 20, 10, 4, 0
     - 22,569, 2,137, 1,151, 9, 2, 2, 0
   * - Routed, flow extraction: setup / hold FF
     - +23.4 / -34.6
     - -3.8 / -33.8
   * - ECO: slew, setup, hold, clock
     - 7 slew buffers, 214 hold buffers
     - 10 slew buffers, 1 setup buffer, 398 hold buffers, 1 clock buffer for 5 pins
   * - After the ECO: setup / hold FF
     - +23.4 / +3.0
     - +24.1 / +2.4

Global route read +10.1 ps at SS, on the enable of the clockwise output
gate launched from the stop number register, as in runs r27 and r29; the
routed database read -3.8 ps there, and the ECO repaired it with one buffer.

The ECO
=======

``flow/eco.tcl`` on 14 threads, its check sessions on 4 threads each (lines
in r30_release/eco.txt):

::

  5_4_eco_in      1 min 55 s: 119 slew violations on extracted wires
  5_4_eco_repair  9 min 18 s: clknet_leaf_186_core_clk_regs gives 5 clock pins
                  over 54 ps to eco_clock_buffer_0; 10 slew buffers, 1 setup
                  buffer, 398 hold buffers, 410 new cells, 819 nets routed in
                  4 min 03 s; the route's report: 0 nets
  check           61 windows, 754 markers, 30 on ECO nets, naming 26 nets
  5_4_eco_1       26 nets routed again in 1 min 46 s, 0 in its report
  check           25 windows, 383 markers, 8 on ECO nets, naming 10 nets
  5_4_eco_2       10 nets routed again in 1 min 07 s, 0 in its report
  check           12 windows, 156 markers, 0 on ECO nets
  5_4_eco_out     setup +24.1   hold FF +2.4   0 slew violations

About 23 minutes in all. The five clock pins that failed runs r27 and r29
(72.9 ps at TT) are on the new buffer's net; the worst register clock pin
of the final database reads 49.8 ps at SS (the project's clock report,
r30_release/clock_tree.txt) and 45.8 ps at TT in sign-off.

Sign-off
========

``signoff run signoff/bpm_tile.toml -j 11`` inside ``make signoff``, on
the ECO's result: ``SIGNOFF PASS bpm_tile: 29 passed``, every line in
r30_release/signoff.txt, the worst path of each slack item in
r30_release/worst_paths.txt. The record check compared 22 of 22 items with
run r24's figures in ``runs/signoff.csv``.

Worst slack in sign-off's own timing reports (ps); the SRAM paths are
estimates, since the SRAM views are typical only:

::

  func SS   setup +24.0   ccw_in_flit[55]      hold +17.9 (scan_in[10] to a pool cache entry)
  func TT   setup +146.7  ccw_in_flit[55]      hold +12.8 (ring buffer counter, scan input)
  func FF   setup +210.7  ccw_in_flit[55]      hold  +2.4 (pool cache entry to u_pool_ram3 wd_in[26])
  outputs   setup +187.8 at SS (ccw_in_credit[0]), hold +29.3 at FF (cw_out_flit[129])
  shift     setup +956.7 at SS; hold as func

Other figures of the sign-off: power 70.34 mW on the workload at TT
(58.17 mW in the SRAMs, 4.67 mW in the clock, 1.48 mW leakage; an
estimate), IR drop 1.68% on VDD (11.8 mV) and 1.59% on VSS (11.1 mV), both
at the high ingress FIFO register file and both estimates from the SRAM
powers, clock slew 45.8 ps at TT, port registers within 25.8 ps of the
mean at SS against 58.1 ps, cell area 12,762 um2, 80,839 cells, wire
778,830 um, electrical limits met at every corner (worst slew 0.285 ns at
SS against 0.32), routing with 0 opens, shorts and rule violations, LVS
passed, the deck clean in its windows, mutants 28 of 30 and 20 of 20 in
control, coverage 592 of 592 lines and 243 of 243 branches, burst rates
1.000 acquires and 1.000 releases a cycle, acquire latency 6 cycles, die
37,170 um2.

The release bars
================

``signoff run signoff/bpm_tile.toml --release --out build/release -j 14``
in the clone, on the same results (r30_release/release.txt): ``SIGNOFF
PASS bpm_tile: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, in 11 minutes, and its report.json has ``"release":
true`` and no check left unrun. The pending list has one row, net_rc, the project's
own, which sign-off does not judge.

The project's own checks
========================

``make signoff`` ran 24 steps, the build, the sign-off and 22 of the
project's own: 23 passed, and net_rc failed.

* check-margins passed (r30_release/margins.txt): setup placement +72.8,
  clock stage +38.0 and global route +10.1 against sign-off +24.0, each
  within its margin (70, 80, 30); hold likewise against +2.4.
* net_rc failed (r30_release/net_rc.txt): over 14,770 nets longer than
  10 um, the placement estimate errs by 10.4% at the median and 30.4% at
  the 90th percentile, the global-route estimate by 9.6% and 31.1%,
  against 5% and 15%. ``make net-rc-bounds`` (r30_release/net_rc_bounds.txt)
  gives the same picture as in run r25: coupling is 56.8% of the extracted
  wire capacitance at the median.
* flat timing passed (r30_release/flat_timing.txt): two stops closing one
  ring read hold at FF inside a tile +2.5 ps flat against +2.4 ps alone,
  setup at SS +24.4 against +24.1, and the ring links +45.8 ps of hold at
  FF and at least +715.9 ps of setup at SS; its bad case (300 ps of source
  latency on one stop) failed as it should.
* views passed: LEF with 804 signal pins on their planned edges and VDD
  and VSS on M8 and M9, netlist with the 804 port bits of the RTL, SDC of
  both modes with 2 reference pins and no outside path, Liberty at SS, TT
  and FF with 799 ports carrying the arc of their budget; the slow model's
  least margins are 76.3 ps on the ring inputs (``ccw_in_flit[55]``),
  225.5 ps on the core clock outputs (``ccw_in_credit[0]``), 1,113.8 ps on
  the ingress inputs and 1,128.2 ps on ``ingress_tready``.
* scan shift: all 16 chains, 15,341 flops; four-state reset: the control
  outputs known from release; SLVT 21.4% of 80,839 cells; floorplan,
  slew margin, clock report and picture passed, each with its bad case
  where it has one.

Layout
======

r30_release/final.jpg is the routed tile after the ECO: the four pool
SRAMs along the north edge, the two portal SRAMs at the south-west and
south-east, the ingress FIFO register files and flow table at the south
centre, units in colour, and the pin sides named.

Checked after the release, on run r30's results: eight further draws of
the deck's windows (``signoff run signoff/bpm_tile.toml --only drc --seed
N --out build/drc_seedN -j 7``, N from 1 to 8) passed, each on 75
windows, with markers only in the rules that stock blocks break too. With
the sign-off's draw they covered 275 of the 374 windows
(r30_release/drc_windows.txt, counted by ``scripts/drc_window_cover.py``).

Left unchecked: the deck's other 99 windows, the emptier ones; a
violation between two nets that the ECO held; the SRAM corners, since the
SRAM views are typical only.
