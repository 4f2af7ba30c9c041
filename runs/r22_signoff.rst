=================================================================
r22: make signoff from a clean clone, the ECO inside it
=================================================================

Run r22 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 1ed9412, placed beside the project's own checkout, with an
empty build folder. It started at 06:15 UTC on 2026-12-21. Against run r18
it has the routed ECO inside the chain (route, eco, final, gds), a 46%
slew margin in place of 35%, a 10 ps setup margin for the ECO in place of
0, and AO221, OA222x2 and AO222x2 barred for pin access. Its build step
stopped in the ECO at 10:12 (GRT-0703, below). The ECO and everything after
it then ran again in the same clone (runs r22b and r22c below), with
flow/eco.tcl and flow/hold_trim.tcl of later commits; the stages before
the ECO are those of commit 1ed9412.

Synthesis repeats
=================

Commit 1ed9412 was synthesized twice, in run r22's clone on 14 threads and
in a second clone on 1 thread. The two netlists (1_2_yosys.v) are the same
byte for byte, with 76,778 cells.

Stages
======

In ps; the stage rows come from the flow's logs and ``stage_slack.csv``.

.. list-table:: Stage figures, r18 against r22
   :header-rows: 1

   * - Stage
     - r18
     - r22
   * - Synthesis, cells
     - 73,399
     - 76,778
   * - Placement: slew repair (46% margin)
     - (35% margin)
     - 523 violations, 928 buffers on 429 nets, 108 cells resized
   * - Placement setup (ideal clocks)
     - +125.5
     - +155.2
   * - Clock stage setup / hold FF
     - +1.1 / +9.9
     - -37.5 / +9.9
   * - Global route setup / hold FF
     - -3.4 / -35.2
     - -44.6 / -28.1
   * - Global route demand (M2), overflow
     - 1,312,773 (180,001), 0
     - 1,346,326 (188,237), 0
   * - Detailed route
     - 2 h 57 min
     - 2 h 59 min (see below)
   * - Routed, flow extraction: setup / hold FF / slew violations
     - +3.1 / -37.4 / 14
     - -46.2 / -32.4 / 119

The router's iterations, on 14 threads:

::

  iteration 0   24,007 violations   46 min   (r18: 31,981)
  iteration 1    2,634                       (r18:  5,213)
  iterations 2 and on ... 29, 7, 7, ... 0

For 55 minutes of iterations 1 and 2 the machine also ran the CI test
command on 8 threads, and for an hour a trial of the clock stage on 3, so
the route's 2 h 59 min is longer than the route alone would take; the
iteration counts are not affected.

Iteration 0's markers by the cell under them
(r22_signoff/drc_iter0_by_master.txt): with AO221, OA222x2 and AO222x2
gone, the most per cell are on AO32x1 (83.9 a hundred cells, 91% on M2),
ICGx1 (69.2), OR5x1 (54.1) and OA211x2 (48.9), against 42.4 on the scan
flops, which carry the most markers in all (6,505).

The clock stage's setup miss
============================

The clock stage ended at -37.5 ps of setup on 42 clockwise ring inputs,
after it had read +30.2 ps at the end of its hold repair. The miss comes
from legalizing: hold repair times each new HB4xp67 where it inserts it,
on top of its driver, and the legalizer then spreads the cells along the
ring-port strip. On cw_in_flit[113] the two HB4xp67 went from 0.67 and
0.60 fF of load to 2.51 and 2.65 fF, and from 111.7 and 109.3 ps to 135.8
and 145.3 ps at SS. The same endpoints stood at 63 to 80 ps of hold slack
at FF, so one delay cell fewer would have kept hold:

::

  before legalizing   cw_in_flit[113]  setup +37.2 ps at SS
  after legalizing    cw_in_flit[113]  setup -37.5 ps at SS, hold +79.7 ps at FF
                      cw_in_flit[140]  (one HB4xp67)  hold +10.9 ps at FF

``flow/hold_trim.tcl`` (commit bca1b84) now replaces, after legalizing,
each hold cell on a path below global route's setup margin with the
fastest cell that keeps the hold margin. A trial of the clock stage and
global route from run r22's placement, on 3 threads, replaced 139 of the
hold cells: the clock stage ended at setup +30.2 ps and hold +9.9 ps, and
global route at setup +15.5 ps and hold -28.4 ps at FF, against -44.6 and
-28.1 ps in run r22. Run r22 itself was not rerun with it.

The ECO
=======

r22, commit 1ed9412's flow/eco.tcl. Setup repair stopped at its first
move:

::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
  Error: eco.tcl, 87 GRT-0703

The repair ran under ``global_route -start_incremental``, which follows
every change of a net through its routed wire. Run r21's ECO, whose setup
repair found nothing to do, never met it.

r22b, commit a321877: the repair runs without the incremental global
route, changed nets lose their wires and get guides from one global route
after the repair, and the router runs its own pin access. The hold-cell
trim runs first. It replaced 86 cells, and repair_design then stopped on
a stale parasitics state (EST-0104).

r22c, commit a450efd: the extracted SPEF is read again after the trim.
The trim replaced 86 hold cells on 172 below the 10 ps setup floor, and
setup repair then found no endpoint under its margin (on the flow's
extraction: -46.2 ps before). Design repair put 5 buffers on 5 nets, and
hold repair inserted 512 buffers to reach its 5 ps margin (from -32.4 ps at
FF). 603 cells were new, resized or moved, and 1,203 nets had lost their
wires. The global route for their guides routed only the nets without
wires (8,206 um). The router, with its own pin access (10 s), went from
755 violations in iteration 0 to 108, 64, 3 and 2, and ended its 30
iterations with 5 on M2: a short between cw_in_flit[103] and a new net,
and an end-of-line spacing between two pool manager nets, against wires
that it held fixed. It then crashed as it wrote the access points back:

::

  [INFO DRT-0267] cpu time = 02:49:24, elapsed time = 00:16:15, memory = 17443.21 (MB), peak = 19843.02 (MB)
  Signal 11 received
   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
   3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

r22d, commit 21e9a27: the access points of new and resized cells are
borrowed from placed twins again and the router skips its pin access, as in
run r21; the trim keeps to placed masters; a violation left against a held
wire sends the nets that it names back to global and detailed route in a
further round, up to three rounds. The first round's router went from 706
violations to 5, as in run r22c, and the second round's detailed_route
stopped at once:

::

  eco: round 1 left violations on 4 nets, 4 of them rerouted next
  [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.
  Error: eco.tcl, 354 DRT-0053

r22e, commit 9d6439e: one detailed route a session, as in run r21; the nets
of the violations that it leaves are listed.
The ECO of run r22e, on the flow's extraction (stage_slack.csv, ps):

::

  eco_in    setup -46.2 (TNS -1048.1)   hold FF -32.4 (TNS -1460.0)   119 slew violations
  hold_trim: 172 hold cells below the setup floor of 10 ps, 86 replaced with faster cells at a hold floor of 5 ps
  setup repair: no setup violations found
  hold repair: 501 hold buffers (to 5 ps)
  eco: 592 new, resized or moved cells, 0 removed
  eco: 1181 changed nets (506 new), 1181 nets to route
  eco: 592 cells borrow access points, 0 from the other M1 offset
  eco: 80347 nets held
  router: 706 violations after iteration 0, 5 after iteration 30
  eco: detailed route took 15 min 49 s
  eco: the route left violations on 4 nets: cw_in_flit[103] net13696 u_pool_manager/_03555_ u_pool_manager/net8694
  eco_out   setup +10.7   hold FF +3.9   0 slew and 0 capacitance violations

Sign-off of run r22e
====================

``signoff run signoff/bpm_tile.toml -j 11 --record`` inside ``make
signoff``, on the ECO's result. It ended ``SIGNOFF FAIL bpm_tile (not
signed off): 25 passed; failed: routing, drc, lvs``; every line is in
r22_signoff/signoff.txt. Its first lines:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 65 s
  PASS  size         2 of 2 items passed, 75 s
  PASS  structure    6 of 6 items passed, 87 s
  PASS  grid         7 of 7 items passed, 101 s
  PASS  design       14 of 14 items passed, 106 s
  PASS  bench        16 of 16 items passed, 114 s
  PASS  coverage     3 of 3 items passed, 157 s
  PASS  equiv        6 of 6 items passed, 212 s
  PASS  crossings    5 of 5 items passed, 213 s
  FAIL  lvs          5 of 7 items passed, 479 s
          fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 24.723 um, on M2 at 70.674 31.977 um, on M2 at 180.696 72.315 um, on M2 at 194.376 101.475 um
          fail shorts: 1 shorts: cw_in_flit[103] to net13696
  PASS  electrical   13 of 13 items passed, 529 s
  PASS  parasitics   3 of 3 items passed, 535 s
  PASS  corners      11 of 11 items passed, 538 s
  PASS  slack        42 of 42 items passed, 539 s
  PASS  macros       19 of 19 items passed, 615 s
  PASS  power        4 of 4 items passed, 732 s

Worst slack in sign-off's own timing reports (ps):

::

  func SS   setup +13.4   cw_in_flit[121] to u_ring_stop/u_cw.input_flit[121]
  func TT   setup +140.0  hold +12.3
  func FF   setup +206.7  hold +3.9    u_enqueue_engine/slot_body[257] to u_portal_queues/u_portal_ram1 (write data)
  func SS   hold +20.9

So the ECO closed every timing and slew miss of the routed database: setup
from -46.2 ps (flow extraction) to +13.4 ps at sign-off, hold at FF from
-32.4 to +3.9 ps, and the 119 slew violations. The SRAM figures are
estimates, since the SRAM views are typical only.

LVS failed on two counts:

* The short is the router's: the ECO's route left 5 violations at two
  places after its 30 iterations, and one of them is a short on M2 between
  cw_in_flit[103] and the new net net13696 at (5.395, 91.296) um. The
  other place is an end-of-line spacing on M2 between two pool manager
  nets.
* The 4 shapes missing from the GDS are slivers of M2 wire beyond a 3 nm
  jog of the ECO's routes. At (180.696, 72.315) the DEF holds the path
  ``NEW M2 ( 180513 72315 ) ( 180690 * ) ( 180693 * 0 )``: the database
  takes the first segment with its default end extension, to 180.699 um,
  while the GDS (KLayout's DEF reader, through the flow's def2stream)
  ends the joined path at 180.693 um with the last point's zero extension.
  The GDS shape there runs from 180.504 to 180.693 um. The same pattern
  stands at the other three places, each beside a scan flop; run r21's
  10 missing shapes (one of them also at x = 56.994 um) are likely the
  same. The 3 nm jogs come from the ECO's routes to cells whose access
  points were borrowed; run r18, signed off without an ECO, lost none.

The final layout picture (r22_signoff/final.jpg) shows the units, the
SRAMs and the pin sides of run r22e's database. The own checks of the
run: floorplan, its bad case, vt share (SLVT 21.7% of 81,425 cells) and
its bad case, scan shift, and net_rc's bad case passed; net_rc failed
(placement estimate 10.2% at the median and 30.5% at the 90th percentile,
global route 9.9% and 31.6%, over 14,513 nets; r22_signoff/net_rc.txt).

The checks that ended after the lines above: rtl, ir, gatesim, mutants,
exceptions, constrained, clocks, sdc and goals passed; drc and routing
failed:

::

  FAIL  drc          2 of 8 items passed, 1310 s
          fail rule/M2.S.6: 172 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
          fail rule/M3.S.6: 1215 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
          fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' ...
          fail rule/V1.M2.EN.2: 25337 of 'enclosure of V1 by M2 on one side : 5nm' ...
          fail rule/V1.S.3: 9 of 'Min. corner-to-corner spacing between two V1 instances ...' ...
  FAIL  routing      4 of 24 items passed, 1618 s
          fail rules/Corner_Spacing/M2: 614 ...   M3: 4586   M4: 2034   M5: 95   M6: 1
          fail rules/Lef58EolKeepOut/M2: 3   M3: 9   M4: 21
          fail rules/Lef58SpacingEndOfLine/M3: 3   M4: 7
          fail rules/Metal_Spacing/M2: 1   M3: 3

Run r18's full route passed both. The violations pair the ECO's new nets
with nets whose wires it held (classified_data[1] against
u_enqueue_engine/net11906, acquire_response_handle[18] against net10898):
the ECO turns every untouched net into a special net for its route, and
its router, which saw 5 violations, does not hold corner spacing,
end-of-line rules or the via enclosure against special wiring. Run r21's
sign-off had not reached these two checks, so the held-net route was never
judged by them before. The way out is the stock one: let the router take
the untouched wires as its own starting route, with the changed nets'
wires destroyed, as the flow's own incremental routes do.

The project's own checks in ``make signoff`` (18 passed, 3 failed):
net_rc failed (above); check-margins failed on setup at placement, where
sign-off's +13.4 ps lies 131.9 ps under the placement figure of +145.3 ps
against a 70 ps margin (the ring inputs, whose hold cells come after
placement); slew-margin passed (extracted over estimated slew 1.798 at the
99th percentile, which asks 44.4% against the 46% used); the floorplan,
vt-share, scan-shift and four-state checks and every bad case passed. The
clock report of the final database put the ring port registers within
22.2 ps of the mean at SS and 15.7 ps at FF, against 58.1 ps.

r22f: the route without held nets
=================================

A trial in run r22's clone, outside ``make signoff``: the ECO of commit
9d6439e with the held-net step taken out, so that the router saw every
untouched net as a regular net with its wire and its guides of the
global-route stage. ``make eco THREADS=14`` repaired as in run r22e (592
cells, 1,181 nets without wires), and the router's iteration 0 then read:

::

  Completing 10% with 0 violations.
  Completing 20% with 0 violations.
  Completing 30% with 1129427 violations.

It was stopped there, 24 minutes in. The router takes up every net with
guides as its own to route, so an ECO route needs the untouched nets as
fixed obstacles that it checks every rule against, which neither the
held special nets nor the plain wires give it yet.

r22g: the ECO in sessions of its own
====================================

A trial in run r22's clone, outside ``make signoff``, on 4 threads beside
run r23: the ECO of commit 12f6c94 on run r22's routed database, then the
final stage and the GDS of the flow, and ``signoff run
signoff/bpm_tile.toml --only routing,drc,lvs -j 3``.

Run r22e's sign-off misses had a cause that its record above gets wrong.
OpenRCX, which the ECO ran in the session that wrote ``5_4_eco.odb``,
orders every net's wire again as it extracts, as one chain through its
vias. A dump of every wire of ``5_3_fillcell.odb`` and of run r22e's
``5_4_eco.odb``, shape by shape, found 15,493 nets encoded differently:
661 of them are the ECO's, and the other 14,832 have exactly the same
shapes. A DEF written from ``5_3_fillcell.odb`` after ``extract_parasitics``
shows the chain encoding; one written without it does not. The chains
lose the M2 extension at vias in the middle of a path once streamed, and
the missing shape at (180.696, 72.315) um lies on net16330, which the ECO
did not change. The ECO therefore extracts in sessions of its own now
(``flow/eco_extract.tcl``), and the nets that a route leaves with
violations are routed again in further sessions (``flow/eco_reroute.tcl``).

::

  eco_in     setup -46.2   hold FF -32.4   119 slew violations   (3 min 50 s)
  eco_repair hold_trim 86 cells, 5 buffers for slew, 501 hold buffers,
             592 cells and 1,181 nets changed, 80,347 nets held
             route: 706 violations after iteration 0, 5 after iteration 30,
             45 min 06 s on 4 threads beside run r23's route (54 min 22 s the session)
  eco_1      4 nets rerouted (cw_in_flit[103], net13696, u_pool_manager/_03555_,
             u_pool_manager/net8694): 0 violations, 3 min 30 s (6 min 19 s the session)
  eco_out    setup +10.7   hold FF +3.9   0 slew and 0 capacitance violations

Sign-off's three layout checks on the result:

::

  PASS  lvs          7 of 7 items passed, 286 s
  FAIL  routing      5 of 9 items passed, 2350 s
          fail rules/Corner_Spacing/M2: 17 ...
          fail rules/Corner_Spacing/M4: 3 ...
          fail rules/Lef58EolKeepOut/M5: 6 ...
          fail rules/Lef58SpacingEndOfLine/M5: 2 ...
  FAIL  drc          3 of 5 items passed, 3819 s
          fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (24.36, 141.38) in bpm_tile, (27.17, 139.49) in bpm_tile
          fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at (4.76, 94.83) in bpm_tile, (4.76, 94.87) in bpm_tile, (7.12, 91.80) in bpm_tile and 1 more
          note: the deck ran on 75 of the die's 374 windows; --seed draws others

LVS passed: no short and no shape missing from the GDS. The V1 enclosure
markers, the M3 corner spacing and the 31,403 routing lines of run r22e
are gone. What is left are 28 routing lines in 4 rules, each between a net
that the ECO routed and a wire that it held (u_pool_manager/net16510, a new
net, against five untouched nets, for example), and the deck's markers at
the same places. The ECO's router reported no violation after its round,
so it does not keep corner spacing and the M5 end-of-line rules against
special wiring; the held-net route stays the open cause.

r22h: the route with untouched wires regular and without guides
===============================================================

A trial on the database of run r22g, outside the flow, on 3 threads beside
run r23's detailed route: the 37 nets that r22g's routing check names lost
their wires and got guides from a global route, every other wired net kept
its wire as a regular net and lost its guides, and ``detailed_route
-no_pin_access`` ran. The router took 1,121 guides and assigned tracks to
the new wires only, then printed no progress line in the first ten minutes
of its first iteration while its memory grew to 12.9 GB; with 0.3 GB of
memory left on the machine, it was stopped to keep run r23's route alive.
A first start had been stopped after eight minutes (8.6 GB) for the same
reason.
Whether the router keeps such wires and checks every rule against them is
not known.
