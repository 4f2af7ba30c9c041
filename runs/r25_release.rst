==============================================================================
r25: the release run, make signoff from a clean clone and the release bars
==============================================================================

Run r25 is ``make signoff THREADS=14`` in a fresh clone of commit 9fb5ceb,
placed beside the project's own checkout, with an empty build folder,
followed in the same clone by ``signoff run signoff/bpm_tile.toml
--release --out build/release -j 14`` on its results. ``make signoff``
started at 12:52 UTC on 2026-12-22 and its sign-off ended at 14:32 with
``SIGNOFF PASS bpm_tile: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``; the release run started at 14:32 and ended at
14:43 with the same line, its report marking the release bars as applied.
Commit 9fb5ceb is release 1.0. One of the project's own checks, net_rc,
failed in the run as in runs r23 and r24, so the tile is not signed off by
the project's definition, which asks for SIGNOFF PASS and every own check;
the release went on with that item open in the pending list.

Commit 9fb5ceb differs from run r24's commits only in ``make
net-rc-bounds``, which ``make signoff`` now runs among its own checks and
which judges nothing, in ``flow/net_cap_common.tcl`` (the net selection
that ``flow/report_net_cap.tcl`` already made, moved into a file of its
own; its output is the same to the byte on run r24's files), and in
documents. Every stage gave run r24's figures again: the same synthesis
(76,644 cells), the same global route, the same router iterations, a
routed database with the same SHA-1 as run r24's (f822a58fdb9d...), the
same ECO and the same sign-off figures to the last digit.

This machine ran the flow faster than the one of run r24, at the same 14
threads: the detailed route took 45 minutes 56 seconds (run r24: 2 hours
29 minutes 55 seconds) for the same work and result, and the whole run
1 hour 40 minutes (4 hours 51 minutes).

An earlier start of this run, on commit 145ba67 on the machine of run r24,
reproduced run r24 through the detailed route (the same global route log,
23,014 violations in the router's first iteration, a route of 2 hours 24
minutes and a routed database with the same SHA-1) and was ended in its
ECO when that machine stopped; its build folder went with it, and nothing
of it is used here.

Before that, the release bars were tried on run r24's own databases, in a
clone of commit c641c78 (``signoff run signoff/bpm_tile.toml --release -j
3``, 80 minutes): ``SIGNOFF PASS bpm_tile: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with the comparison against
``runs/signoff.csv`` passing 22 of 22 items.

Stages
======

In ps at SS for setup and FF for hold, from the flow's logs; the stage rows
of ``stage_slack.csv`` are in r25_release/.

.. list-table:: Stage figures, r24 against r25
   :header-rows: 1

   * - Stage
     - r24
     - r25
   * - Synthesis, cells
     - 76,644 (3 min 36 s)
     - 76,644 (1 min 44 s)
   * - Placement / clock stage setup
     - +72.8 / +35.3
     - +72.8 / +35.3
   * - Placement / clock stage hold FF
     - -9.3 / +9.5
     - -9.3 / +9.5
   * - Global route setup / hold FF
     - +24.1 / -28.2
     - +24.1 / -28.2 (4 min 17 s)
   * - Detailed route
     - 2 h 29 min 55 s, 0 violations, peak 35.6 GB
     - 45 min 56 s (43 min 29 s in detailed_route), 0 violations, peak 35.5 GB
   * - Router iterations
     - 23,014, 2,256, 1,278, 20, 10, 4, 0
     - the same
   * - Routed, flow extraction: setup / hold FF
     - +23.4 / -34.6
     - +23.4 / -34.6
   * - After the ECO: setup / hold FF
     - +23.4 / +3.0
     - +23.4 / +3.0

The ECO
=======

``flow/eco.tcl`` on 14 threads, its check sessions on 4 threads each (log
lines, all in r25_release/eco.txt):

::

  5_4_eco_in      1 min 30 s: 176 slew violations on extracted wires
  5_4_eco_repair  7 min 55 s: 7 slew buffers, 214 hold buffers, 490 new cells,
                  978 nets routed in 4 min 31 s; the route's report: 2 nets
  check           57 windows, 660 markers, 43 on ECO nets, naming 31 nets   (2 min 37 s)
  5_4_eco_1       31 nets routed again in 1 min 27 s, 0 in its report       (2 min 09 s)
  check           26 windows, 408 markers, 3 on ECO nets, naming 4 nets     (1 min 28 s)
  5_4_eco_2       4 nets routed again in 1 min 00 s, 0 in its report        (1 min 39 s)
  check           13 windows, 230 markers, 0 on ECO nets                    (0 min 49 s)
  5_4_eco_out     setup +23.4   hold FF +3.0   0 slew violations            (1 min 29 s)

19 minutes in all (run r24: 52), with the same nets, markers and rounds.

Sign-off
========

``signoff run signoff/bpm_tile.toml -j 11`` inside ``make signoff``, on
the ECO's result: ``SIGNOFF PASS bpm_tile: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, in 12 minutes. Every line is
in r25_release/signoff.txt. Against run r24's lines, only the record check
differs: run r24 wrote ``runs/signoff.csv`` (``--record``), and run r25
compared its figures with it, 22 of 22 items passing.

Worst slack in sign-off's own timing reports (ps); the SRAM paths are
estimates, since the SRAM views are typical only:

::

  func SS   setup +21.7   ccw_in_flit[55]     hold +14.6
  func TT   setup +146.2  hold +13.2
  func FF   setup +210.5  hold +3.2
  shift     setup +536.6 at SS, +720.4 at TT, +821.5 at FF; hold as func

Other figures of the sign-off, all as in run r24: power 70.32 mW on the
workload at TT (58.17 mW of it in the SRAMs, an estimate), IR drop 1.68%
on VDD (11.8 mV) and 1.59% on VSS (11.1 mV), both at the high ingress FIFO
register file and both estimates from the SRAM powers, clock slew 43.5 ps
at TT, port registers within 25.6 ps of the mean at SS against 58.1 ps,
cell area 12,788 um2, 81,101 cells, utilization 53.4%, 778,620 um of wire,
mutants 28 of 30 and 20 of 20 in control, burst rates 1.000 acquires and
1.000 releases a cycle, acquire latency 6 cycles.

The release bars
================

``signoff run signoff/bpm_tile.toml --release --out build/release -j 14``
in the clone, on the same results (r25_release/release.txt): ``SIGNOFF
PASS bpm_tile: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, in 10 minutes, and its report.json has ``"release":
true`` and no check left unrun. Under the release bars nothing of
sign-off's may be open; the pending list has no row keyed to a sign-off
check, and its one row, net_rc, is the project's own, which sign-off does
not judge.

The project's own checks
========================

``make signoff`` ran 22 steps, the build, the sign-off and 20 of the
project's own: 21 passed, and net_rc failed, as in runs r23 and r24.

* check-margins passed (r25_release/margins.txt): setup placement +72.8,
  clock +35.3, global route +24.1 against sign-off +21.7 (margins 70, 80,
  30); hold -9.3, +9.5, -28.2 against +3.2 (margins 55, 10, 15). Its bad
  case failed as it should (global route -31.0 against sign-off -62.5).
* net_rc failed (r25_release/net_rc.txt): the placement estimate 10.6% at
  the median and 30.8% at the 90th percentile, global route 9.6% and
  31.3%, over 14,796 nets of more than 10 um, against 5% and 15%. The worst
  nets by layer mix are in r25_release/net_rc_worst.txt.
* net-rc-bounds (r25_release/net_rc_bounds.txt) gave run r24's table on
  run r25 to the decimal: the best refit on placement 8.3% and 25.2%
  (horizontal and vertical values), on global route 8.4% and 26.0% (one
  value per guide layer), the bound of the routed lengths 6.9% and 21.7%,
  and the fitted ground part with the extracted coupling 3.5% and 11.0%
  (specification 12.9).
* After the run, ``make net-rc-bounds`` gained a fourth way, a term for
  the other nets' global-route guides beside each net
  (``scripts/net_guide_density.py``). It ran on run r25's databases from a
  clone of the commit that adds it, whose build folder linked run r25's
  flow and platform folders, with ``make net-rc-bounds NET_RC_RUN=r25
  THREADS=1`` (2 minutes 34 seconds; r25_release/net_rc_bounds_guides.txt,
  where every earlier row reads as in the run): the global-route estimate
  with the term 6.7% and 20.9% (least squares) and 6.7% and 20.4% (lowest
  90th percentile), the routed lengths with it 5.2% and 16.7%, and 5.4%
  and 16.4%, over the 14,706 nets with guides. None meets the bars.
* slew-margin passed: extracted over estimated slew 1.696 at the 99th
  percentile over 2,031 pins above 200 ps, which asks 41.0% against the 46%
  used; no pin above 320 ps.
* vt-share passed (SLVT 21.4% of 81,101 cells), scan-shift passed (16
  chains, 15,341 flops, 1,204 shift cycles), the four-state reset check
  passed (9 outputs known from release), the floorplan check passed (588
  of 588 ring port registers beside their pins), and every bad case
  failed as it should.
* The views (``make views``) were built from the final database and passed
  their checks: LEF with 804 signal pins on their planned edges, VDD and
  VSS on M8 and M9; netlist with the 804 port bits of the RTL; SDC of both
  modes with 2 reference pins and no outside path; Liberty at SS, TT and
  FF, one corner a session, 799 ports with the arc of their budget. The
  slow model leaves 25.9 ps on the ring inputs (``ccw_in_flit[55]``) and
  288.8 ps on the ring outputs against their budgets.

The project's clock report of the final database (``clock_tree_final``,
flow extraction) put the core clock's registers between 349.9 and 441.2
ps at SS (mean 405.2), the ring port registers within 20.1 ps of the mean
at SS and 12.6 ps at FF, all 670 port registers within 25.6 ps at SS, and
the worst register clock slew at 48.8 ps at SS and 41.8 ps at FF (ring
buffer entries of the counterclockwise direction). Run r24's record and
the README gave the clock stage's report (370.7 to 463.7 ps, mean 422.0,
25.4 and 18.6 ps, slew 33.4 ps) as the final database's; the final
database's figures are those above.

The final layout picture (r25_release/final.jpg) shows the units, the SRAMs
and the pin sides. It is the same picture as run r24's, byte for byte.

Left unchecked at the release: the deck on the 299 windows that it did not
draw on run r25's GDS (the release run's deck also drew 75 windows and
found nothing; whether they are the same windows was not checked); a
violation between two nets that the ECO held, which its check does not act
on; the views against a parent's flat timing.

Checked after the release, on run r25's results:

* Four further draws of the deck's windows (``signoff run
  signoff/bpm_tile.toml --only drc --seed N``, N from 1 to 4, each with its
  own output folder) passed, each on 75 windows, with markers only in the
  rules that stock blocks break too. With the sign-off run's draw they
  covered 221 of the 374 windows (r25_release/drc_windows.txt, counted by
  ``scripts/drc_window_cover.py``). The draw favours the windows with more
  wires, so the 153 left are the emptier ones.
* The flat timing of two stops (specification 12.12) failed on the release
  views: hold at FF inside each tile -1.9 ps, against +3.0 ps for the tile
  alone (r25_release/flat_timing.txt), which run r27 traced to the clock
  port nets.
