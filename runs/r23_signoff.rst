==============================================================================
r23: make signoff from a clean clone, the ECO in sessions of its own
==============================================================================

Run r23 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 12f6c94, placed beside the project's own checkout, with an
empty build folder. It started at 13:29 UTC on 2026-12-21. Against run r22
it has the clock stage's hold-cell trim (``flow/hold_trim.tcl`` after
legalizing), AO32x1 and AO32x2 barred for pin access, and the ECO in
sessions of its own (extraction apart, reroute rounds; specification
12.11).

At 15:58, during the detailed route and before its ECO stage, the clone was
fast-forwarded to commit 565536d, and its ECO input record was written
again with ``make build/flow/stamps/eco.inputs``, so that the later make
calls of ``make signoff`` would not run the ECO a second time. Commit
565536d changes, against 12f6c94, only ``flow/eco_reroute.tcl`` (nets found
by their names without escapes), ``signoff/pending`` and documents; no
stage before the ECO reads any of them. The ECO therefore ran with the
scripts of commit 565536d, and sign-off read that commit's pending list.

Stages
======

In ps at SS for setup and FF for hold, from the flow's logs; the stage rows
of ``stage_slack.csv`` are in r23_signoff/.

.. list-table:: Stage figures, r22 against r23
   :header-rows: 1

   * - Stage
     - r22
     - r23
   * - Synthesis, cells (time)
     - 76,778
     - 76,644 (4 min 16 s)
   * - Placement: slew repair
     - 928 buffers on 429 nets, 108 cells resized
     - 802 buffers on 396 nets, 94 cells resized
   * - Clock stage setup / hold FF (log)
     - -37.5 / +9.9
     - +35.3 / +9.5 (the log: +35.35); the trim found no hold cell below its floor (11 min 25 s)
   * - Global route setup / hold FF
     - -44.6 / -28.1
     - +24.1 / -28.2 (13 min)
   * - Global route demand (M2), overflow
     - 1,346,326 (188,237), 0
     - 1,355,366 (189,432), 0
   * - Detailed route
     - 2 h 59 min
     - 2 h 42 min 50 s, 0 violations, peak 35.6 GB
   * - Routed, flow extraction: setup / hold FF / slew violations
     - -46.2 / -32.4 / 119
     - +23.4 / -34.6 / 176

The router's iterations, on 14 threads. Beside it ran, on 3 or 4 threads,
the trial ECO r22g and its three sign-off checks (14:14 to 15:46), trial
r22h (two spells, 27 minutes in all) and a trial of the router's rule check
(five minutes), so its time is longer than the route alone would take:

::

  iteration 0   23,014 violations   (r22: 24,007)
  iteration 1    2,256              (r22:  2,634)
  iteration 2    1,278
  iteration 3       20
  iterations 4 to 6: 10, 4, 0

Iteration 0's markers by the cell under them
(r23_signoff/drc_iter0_by_master.txt): the scan flops carry the most
(6,447, 42.0 a hundred cells, 51% on M2); per cell, OA33x2 (167.3 a hundred
cells, 49 cells), ICGx1 (56.2) and OA211x2 (53.1) lead. AO32x1, which led
run r22 with 83.9, is no longer used.

The ECO
=======

``flow/eco.tcl`` of commit 565536d, one session a step, on 14 threads with
a trial of the router's rule check on 1 thread beside it (log lines):

::

  eco_in     setup +23.4   hold FF -34.6 (TNS -1213.8)   176 slew violations   (2 min 52 s)
  hold_trim: 0 hold cells below the setup floor of 10 ps, 0 replaced
  design repair: 7 slew violations, 7 buffers on 7 nets
  setup repair: no setup violations found
  hold repair: 135 endpoints, 214 hold buffers (to 5 ps)
  eco: 490 new, resized or moved cells, 0 removed
  eco: 978 changed nets (490 new), 978 nets to route
  eco: 490 cells borrow access points, 0 from the other M1 offset
  eco: 80148 nets held
  5_4_eco: detailed route took 12 min 45 s; 4 violations on 2 nets:
           u_pool_manager/_09064_ u_pool_manager/net8600   (session 20 min 04 s)
  5_4_eco_1: the 2 nets rerouted, 0 violations                (session 2 min 38 s)
  eco_out    setup +23.4   hold FF +3.0   0 slew and 0 capacitance violations   (3 min 13 s)

Sign-off
========

``signoff run signoff/bpm_tile.toml -j 11 --record`` inside ``make
signoff``, on the ECO's result, from 17:44 to 18:06. It ended ``SIGNOFF
FAIL bpm_tile (not signed off): 26 passed; failed: drc; open: routing``;
every line is in r23_signoff/signoff.txt.

::

  PASS  lvs          7 of 7 items passed, 696 s
  PASS  slack        42 of 42 items passed, 549 s
  PASS  clocks       16 of 16 items passed, 1702 s
  PASS  electrical   13 of 13 items passed, 529 s
  PASS  power        4 of 4 items passed, 920 s
  PASS  ir           2 of 2 items passed, 1386 s
  PASS  mutants      2 of 2 items passed, 1850 s
  FAIL  drc          3 of 4 items passed, 1859 s
          fail pending/rule/*: nothing fails under the pending row bpm_tile:drc:rule/*: remove the row
          note: the deck ran on 75 of the die's 374 windows; --seed draws others
  OPEN  routing      5 of 12 items passed, 1958 s
          fail rules/Corner_Spacing/M2: 10 ...   M4: 3
          fail rules/Lef58EolKeepOut/M2: 3   M3: 6   M4: 3
          fail rules/Lef58SpacingEndOfLine/M3: 1   M4: 1

The drc check failed only on its pending row: the deck found nothing in
the 75 windows that it drew, and the row, written from trial r22g's
markers, had to go. The row is removed now. The routing check's 27 lines
are the open cause of trial r22g again, on this run's own ECO. A dump of
every wire of ``5_3_fillcell.odb`` and ``5_4_eco.odb``, compared shape by
shape, shows that each of the 27 lines pairs a net whose shapes the ECO
changed (u_response_queue/net16203, u_pool_manager/net16389, ...) with a
net whose shapes it kept, and the ECO's router reported none of them. The deck's windows may not have covered
their places; a deck run on every window was not made.

Worst slack in sign-off's own timing reports (ps); the SRAM paths are
estimates, since the SRAM views are typical only:

::

  func SS   setup +24.8   ccw_in_flit[55] to u_ring_stop/u_ccw.input_flit[55]
  func SS   hold  +17.8
  func TT   setup +146.2  hold +13.2
  func FF   setup +210.5  hold +3.2   u_ring_stop/u_ccw.input_flit[21] to u_ring_stop/u_ccw.gen_class[0].u_buffer.gen_entry[4].data[21]
  shift     setup +539.7 at SS, hold as func

Other figures of the sign-off: power 70.32 mW on the workload at TT (58.17
mW of it in the SRAMs, an estimate), IR drop 1.68% (11.8 mV, an estimate
from the SRAM powers), clock slew 43.5 ps at TT, ring and port registers
within 25.6 ps of the mean at SS against 58.1 ps, cell area 12,788 um2,
778,590 um of wire, mutants 28 of 30 and 20 of 20 in control.

The project's own checks in ``make signoff`` (19 passed, 2 failed):

* check-margins passed, for the first time on a full run:

::

  check  stage   stage WNS  margin    floor  sign-off
       setup  place        72.8    70.0      2.8      24.8
       hold   place        -9.3    55.0    -64.3       3.2
       setup  clock        35.3    80.0    -44.7      24.8
       hold   clock         9.5    10.0     -0.5       3.2
       setup  grt          24.1    30.0     -5.9      24.8
       hold   grt         -28.2    15.0    -43.2       3.2
  stage margins: PASS

Run r22's placement read +145.3 ps, because its ring inputs were timed
without the hold cells that came later; run r23's placement reads +72.8
ps, and sign-off lost 48.0 ps from it against the 70 ps margin.

* net_rc failed (r23_signoff/net_rc.txt): the placement estimate 10.6% at
  the median and 30.8% at the 90th percentile, global route 9.6% and
  31.3%, over 14,796 nets, against 5% and 15%. The worst nets by layer mix
  are in r23_signoff/net_rc_worst.txt.
* slew-margin passed: extracted over estimated slew 1.696 at the 99th
  percentile over 2,025 pins above 200 ps, which asks 41.0% against the 46%
  used; no pin above 320 ps.
* vt-share passed (SLVT 21.4% of 81,101 cells), scan-shift passed (16
  chains, 15,341 flops), the four-state reset check, the floorplan check,
  the views and every bad case passed.
* signoff failed (above).

The clock report of the final database (flow extraction) put the core
clock's sinks between 349.9 and 441.2 ps at SS (mean 405.2), the ring port
registers within 20.1 ps of the mean at SS and 12.6 ps at FF, and the
worst register clock slew at 48.8 ps at SS.

The final layout picture (r23_signoff/final.jpg) shows the units, the SRAMs
and the pin sides.

Left unchecked: the deck on the 299 windows that it did not draw; the
ECO's route against a deck run on the places of the 27 routing lines.

r23b: one more round on the nets of the routing lines
======================================================

A trial in run r23's clone after its sign-off, outside ``make signoff``:
the 29 nets named by the 27 routing lines lost their wires and were routed
again by ``flow/eco_reroute.tcl`` (round 9, 4 threads; every other net held
as in the ECO), then the final stage, the GDS and ``signoff run
signoff/bpm_tile.toml --only routing,drc,lvs -j 11`` with the pending list
of commit 0d1e3a9. The router's own report went to 0 violations in 10 min
05 s.

::

  PASS  lvs          7 of 7 items passed, 314 s
  PASS  drc          3 of 3 items passed, 1019 s
          note: the deck ran on 75 of the die's 374 windows; --seed draws others
  OPEN  routing      5 of 7 items passed, 1458 s
          fail rules/Corner_Spacing/M2: 1 ... dequeue_response_data[126] and u_response_queue/net16203 at 50.053 33.381 um
          fail rules/Corner_Spacing/M4: 1 ... u_pool_manager/gen_pool[10].u_pool_cache.fill_data[13] and u_pool_manager/gen_pool[10].u_pool_cache.fill_data[44] at 80.151 108.900 um

One round took the 27 lines to 2, both new and each against a held wire
again. A round fed with the pairs of a full rule check converges, but the
flow has no such check of its own yet: sign-off's lines were its input
here, so this trial is no flow result. The router's own rule check over
the whole die (``drt::check_drc`` in a session of its own on run r23's ECO
database, 12 threads) grew past 42 GB and was ended by the kernel's
out-of-memory killer; a check limited to windows round the changed nets is
the next candidate.
