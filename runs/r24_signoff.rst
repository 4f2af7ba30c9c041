==============================================================================
r24: make signoff from a clean clone, the ECO with its own rule check
==============================================================================

Run r24 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 411a5d5, placed beside the project's own checkout, with an
empty build folder. It started at 19:27 UTC on 2026-12-21 and ended at
00:18 on 2026-12-22 with ``SIGNOFF PASS bpm_tile: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. Against run
r23 it has only the ECO's rule check (specification 12.11): after each of
the ECO's routes, the router's own rule check in windows round the wires
that the route made, and a further round for the nets of every marker that
names one of the ECO's nets.

The clone was fast-forwarded twice, each time before its ECO stage began:
at 20:10, during the global route, to commit 8f0934c (the rule check:
``flow/eco.tcl``, ``flow/eco_check.tcl``, ``flow/eco_route.tcl``,
``flow/eco_reroute.tcl``, the Makefile's ECO inputs and its
``eco-check-test`` target, ``tests/``, CI), and at 20:53, during the
detailed route, to commit c641c78 (a comment of ``flow/eco_check.tcl``,
``signoff/pending`` without the routing row, documents). Each time the ECO
input record was written again with ``make
build/flow/stamps/eco.inputs``, so that it held the new Makefile's list of
ECO inputs and their hashes; the running make had recorded the old list at
19:27 and had not yet run the ECO, which then ran with the scripts of
c641c78, and the later make calls of ``make signoff`` found the record
unchanged and did not run it again. No stage before the ECO reads any of
the files that changed, and every stage before it gave the figures of run
r23 to the decimal (below).

Trial t24
=========

Before run r24 reached its ECO, trial t24 ran the rule check on run r23's
ECO database as its route and one round had left it (``5_4_eco_r23.odb``,
with the 979 nets whose wires differ from ``5_3_fillcell.odb`` taken as the
ECO's nets), through a copy of ``flow/eco.tcl`` as it stood before commit
8f0934c moved the reading of the check's reports into a procedure
(``marker_nets``, which ``make eco-check-test`` tests), without its first
two sessions, on 9 threads beside run r24:

::

  5_4_eco:   57 windows, 656 markers, 39 on ECO nets, naming 29 nets   (8 min 14 s)
  5_4_eco_1: 29 nets routed again (7 min 24 s); 23 windows, 373 markers, 3 on ECO nets, 4 nets
  5_4_eco_2: 4 nets routed again (6 min 24 s); 13 windows, 230 markers, 0 on ECO nets
  eco_out    setup +23.4   hold FF +3.0   0 slew violations

The 29 nets are exactly those of sign-off's 27 routing lines on run r23.
Then the final stage, the GDS and ``signoff run signoff/bpm_tile.toml
--only routing,drc,lvs -j 11`` in run r23's clone: routing found nothing
(it failed only on run r23's pending row, which had nothing left under
it), the deck nothing in its 75 windows, and LVS passed. Two more draws of
the deck on the same GDS (``--only drc --seed 2`` and ``--seed 3``, 75
windows each, beside run r24) found nothing either.

Stages
======

In ps at SS for setup and FF for hold, from the flow's logs; the stage rows
of ``stage_slack.csv`` are in r24_signoff/.

.. list-table:: Stage figures, r23 against r24
   :header-rows: 1

   * - Stage
     - r23
     - r24
   * - Synthesis, cells
     - 76,644
     - 76,644 (3 min 36 s)
   * - Placement / clock stage setup
     - +72.8 / +35.3
     - +72.8 / +35.3
   * - Global route setup / hold FF
     - +24.1 / -28.2
     - +24.1 / -28.2
   * - Detailed route
     - 2 h 42 min 50 s with trials beside it
     - 2 h 29 min 55 s (8,901 s in detailed_route), 0 violations, peak 35.6 GB, with trial t24 and two deck draws beside it
   * - Router iterations
     - 23,014, 2,256, 1,278, 20, 10, 4, 0
     - the same
   * - Routed, flow extraction: setup / hold FF
     - +23.4 / -34.6
     - +23.4 / -34.6

The ECO
=======

``flow/eco.tcl`` of commit c641c78 on 14 threads, its check sessions on 4
threads each (log lines, all in r24_signoff/eco.txt):

::

  5_4_eco_in      2 min 57 s
  5_4_eco_repair  21 min 26 s: 7 slew buffers, 214 hold buffers, 490 new cells,
                  978 nets routed in 14 min 08 s; the route's report: 2 nets
  check           57 windows, 660 markers, 43 on ECO nets, naming 31 nets   (7 min 11 s)
  5_4_eco_1       31 nets routed again in 4 min 33 s, 0 in its report       (6 min 08 s)
  check           26 windows, 408 markers, 3 on ECO nets, naming 4 nets     (3 min 41 s)
  5_4_eco_2       4 nets routed again in 2 min 53 s, 0 in its report        (4 min 29 s)
  check           13 windows, 230 markers, 0 on ECO nets                    (2 min 21 s)
  5_4_eco_out     setup +23.4   hold FF +3.0   0 slew violations            (3 min 49 s)

52 minutes in all, against 29 in run r23. The markers that name no ECO net
were there before the ECO, or lie between wires that it did not touch;
sign-off's routing check judges them (it passed).

Sign-off
========

``signoff run signoff/bpm_tile.toml -j 11 --record`` inside ``make
signoff``, on the ECO's result: ``SIGNOFF PASS bpm_tile: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. Every line
is in r24_signoff/signoff.txt; ``runs/signoff.csv`` holds its figures.

::

  PASS  lvs          7 of 7 items passed, 687 s
  PASS  slack        42 of 42 items passed, 534 s
  PASS  electrical   13 of 13 items passed, 516 s
  PASS  power        4 of 4 items passed, 922 s
  PASS  routing      6 of 6 items passed, 1732 s
  PASS  clocks       16 of 16 items passed, 1875 s
  PASS  mutants      2 of 2 items passed, 1876 s
  PASS  drc          3 of 3 items passed, 1898 s
          note: the deck ran on 75 of the die's 374 windows; --seed draws others

Worst slack in sign-off's own timing reports (ps); the SRAM paths are
estimates, since the SRAM views are typical only:

::

  func SS   setup +21.7   ccw_in_flit[55] to u_ring_stop/u_ccw.input_flit[55]
  func SS   hold  +14.6
  func TT   setup +146.2  hold +13.2
  func FF   setup +210.5  hold +3.2   u_ring_stop/u_ccw.input_flit[21] to u_ring_stop/u_ccw.gen_class[0].u_buffer.gen_entry[4].data[21]
  shift     setup +536.6 at SS, hold as func

Setup at SS is 3.1 ps below run r23's +24.8 on the same ring input, and
hold at SS 3.2 ps below its +17.8: the rounds rerouted 35 nets, and
neighbouring wires moved.

Other figures of the sign-off: power 70.32 mW on the workload at TT (58.17
mW of it in the SRAMs, an estimate), IR drop 1.68% (11.8 mV, an estimate
from the SRAM powers), clock slew 43.5 ps at TT, port registers within
25.6 ps of the mean at SS against 58.1 ps, cell area 12,788 um2, 81,101
cells, 778,620 um of wire, mutants 28 of 30 and 20 of 20 in control.

The project's own checks in ``make signoff`` (20 passed, 1 failed):

* check-margins passed (r24_signoff/margins.txt): setup placement +72.8,
  clock +35.3, global route +24.1 against sign-off +21.7 (margins 70, 80,
  30); hold -9.3, +9.5, -28.2 against +3.2 (margins 55, 10, 15).
* net_rc failed (r24_signoff/net_rc.txt): the placement estimate 10.6% at
  the median and 30.8% at the 90th percentile, global route 9.6% and
  31.3%, over 14,796 nets, against 5% and 15%, as in run r23. The cause is
  in specification 12.9; the worst nets by layer mix are in
  r24_signoff/net_rc_worst.txt.
* slew-margin passed: extracted over estimated slew 1.696 at the 99th
  percentile over 2,031 pins above 200 ps, which asks 41.0% against the 46%
  used; no pin above 320 ps.
* vt-share passed (SLVT 21.4% of 81,101 cells), scan-shift passed (16
  chains, 15,341 flops), the four-state reset check, the floorplan check,
  the views and every bad case passed.
* signoff passed (above).

The own clock report of the clock stage (estimated wires) put the core
clock's sinks between 370.7 and 463.7 ps at SS (mean 422.0), the ring port
registers within 25.4 ps of the mean at SS and 18.6 ps at FF, and the worst
register clock slew at 33.4 ps at SS. This paragraph first gave these
figures as the final database's; the report of the final database was not
read on run r24. Run r25, whose routed database has the SHA-1 of run
r24's and whose sign-off figures are run r24's, gives it
(r25_release.rst).

The final layout picture (r24_signoff/final.jpg) shows the units, the SRAMs
and the pin sides.

Left unchecked: the deck on the 299 windows that it did not draw on run
r24's GDS (on trial t24's GDS, three draws covered up to 225 windows, with
overlaps not counted); a violation between two nets that the ECO held,
which its check does not act on; the views against a parent's flat timing.
