==============================================================================
r31: release 1.2, make signoff from a clean clone and the release bars
==============================================================================

Run r31 is ``make signoff THREADS=14`` in a fresh clone of commit ca177b2,
placed beside the project's own checkout, with an empty build folder,
followed in the same clone by ``signoff run signoff/bpm_tile.toml
--release --out build/release -j 14`` on its results. ``make signoff``
started at 04:47 UTC on 2026-12-23 and its sign-off ended at 06:51 with
``SIGNOFF PASS bpm_tile: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` (r31_release/signoff.txt); the release run
started at 06:52 and ended at 07:05 with the same line, its report
marking the release bars as applied (r31_release/release.txt).
Commit ca177b2 is release 1.2. One of the project's own checks, net_rc,
failed in the run as in every run since r23, so the tile is not signed off
by the project's definition, which asks for SIGNOFF PASS and every own
check; the release went on with that item open in the pending list.

Against release 1.1 (run r30, commit cf587fd), commit ca177b2 changes the
hand-off timing models and adds checks; the RTL, the constraints and the
flow up to the final stage are unchanged:

* ``make views`` writes a late and an early Liberty model at each corner,
  with the derates of the func SDC in their arcs and the earliest
  clock-to-output in the early model (commit 44f95d5, bpm_tile
  specification, section 12.13).
* ``make model-timing`` times two stops closing one ring from those models
  and holds each ring link against flat timing, with its bad case, inside
  ``make signoff`` (commit 44f95d5).
* ``make model-ring4`` runs the reduced four-stop ring link model with its
  progress property (commit ca177b2), outside ``make signoff``.

The layout is run r30's
========================

Every stage repeated run r30 exactly at 14 threads: the synthesized
netlist, the clock-stage and global-route databases, the routed database
(5_3_fillcell.odb) and the final database (6_final.odb) are byte for byte
those of run r30, and the netlist view too. The GDS and SPEF views differ
from run r30's only in their time stamps' bytes. The stage figures, the
ECO's figures (10 slew, 1 setup and 398 hold buffers, 1 clock buffer for 5
pins), the sign-off lines but for the order of two notes, the stage-margin
table, the net capacitance figures and the flat timing are those of
runs/r30_release.rst and its folder, which hold the worst paths, the clock
report and the layout picture (r30_release/final.jpg) for this layout as
well. Detailed route took 57 min 06 s (r30: 56 min 51 s), the ECO about
26 minutes, and ``make signoff`` 2 hours 4 minutes in all.

Sign-off
========

``signoff run signoff/bpm_tile.toml -j 11`` inside ``make signoff``:
``SIGNOFF PASS bpm_tile: 29 passed``, every line in r31_release/signoff.txt.
Worst slack in sign-off's reports, as in run r30 (ps; the SRAM paths are
estimates, since the SRAM views are typical only):

::

  func SS   setup +24.0   ccw_in_flit[55]      hold +17.9
  func TT   setup +146.7                       hold +12.8
  func FF   setup +210.7                       hold  +2.4 (pool cache entry to u_pool_ram3 wd_in[26])
  outputs   setup +187.8 at SS (ccw_in_credit[0])

Power 70.34 mW at TT (an estimate), IR drop 1.68% on VDD (an estimate),
clock slew 45.8 ps at TT, port registers within 25.8 ps of the mean at SS,
80,839 cells, cell area 12,762 um2, die 37,170 um2, worst slew 0.285 ns
at SS, mutants 28 of 30 and 20 of 20, coverage 592 of 592 lines and 243 of
243 branches, burst rates 1.000 and 1.000 a cycle, acquire latency 6
cycles.

The release bars
================

``signoff run signoff/bpm_tile.toml --release --out build/release -j 14``
in the clone, on the same results (r31_release/release.txt): ``SIGNOFF
PASS bpm_tile: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, in 13 minutes, and its report.json has ``"release":
true`` and no check left unrun. The pending list has one row, net_rc, the project's own, which
sign-off does not judge.

The project's own checks
========================

``make signoff`` ran 26 steps, the build, the sign-off and 24 of the
project's own: 25 passed, and net_rc failed with run r30's figures
(placement 10.4% at the median and 30.4% at the 90th percentile, global
route 9.6% and 31.1%, over 14,770 nets, against 5% and 15%).

* views passed (r31_release/views_liberty.txt): LEF, netlist and SDC as in
  run r30; Liberty at SS, TT and FF, late and early, each with 799 ports
  carrying the arc of their budget. The slow late model leaves at least
  47.4 ps on the ring inputs (``ccw_in_flit[55]``; the underated model of
  run r30 read 76.3 ps, sign-off +24.0 ps), 198.9 ps on the core clock
  outputs (``ccw_in_credit[0]``), 1,097.1 ps on the ingress inputs and
  1,107.9 ps on ``ingress_tready``. The model writer moved 898 setup,
  894 hold and 704 clock-to-output tables at each corner
  (r31_release/liberty_derate.txt); at the first load of their tables,
  against the models as ``write_timing_model`` writes them, the early
  ``ingress_tready`` arc lies 118.4 ps earlier at SS and 60.7 ps at FF,
  and the late ``scan_out[1]`` arc 100.9 ps later at SS, whose port net
  the written model had left out. The views' bad cases failed as they
  should, the model writer's among them (a derated hold slack of
  ``cw_in_flit[0]`` 100 ps above the plain one).
* flat timing passed with run r30's figures, its bad case failed.
* model timing passed (r31_release/model_timing.txt): against flat timing,
  the ring links timed from the models read hold at most +0.0 ps above at
  FF and -0.3 ps at SS, and setup at most +2.8 ps at FF and +6.2 ps at SS
  (``cw_out_credit``), within the 1 ps and 10 ps allowed. Its bad case,
  the raw fast model read for setup and hold alike, read the ``cw_in``
  hold 35.0 ps above flat (+80.8 against +45.8 ps) and failed as it should.
* check-margins, floorplan, SLVT share, scan shift, four-state reset,
  slew margin, clock report and picture passed, each with its bad case
  where it has one, with run r30's figures.

Left unchecked: as in run r30, the deck's other windows (the sign-off's
draw judged 75 of 374; run r30's eight further draws on this same layout
brought that to 275), a violation between two nets that the ECO held, and
the SRAM corners, since the SRAM views are typical only. The timing models
were held against flat timing on the ring links only, at SS and FF; the
typical models and the other ports were checked only against their
budgets.
