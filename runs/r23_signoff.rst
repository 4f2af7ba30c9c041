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
     - +35.4 / +9.5; the trim found no hold cell below its floor (11 min 25 s)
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

(The final stage, the GDS and the sign-off lanes were still running when
this record was first written; the section is completed from their logs.)
