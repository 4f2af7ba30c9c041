=============
bpm_tile runs
=============

1. Run table
============

Every flow run that decided something is listed below, failed ones too.
Slack is in func mode at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and the 35 ps setup uncertainty, with ideal clocks before the clock tree.
Area is standard-cell area after placement, macros (6,437 um2) excluded;
for a run that reaches sign-off, it is the sign-off's cell area of the
routed layout. Sign-off slack counts the ports too (r14: -32.0 ps inside,
-57.1 ps at an output).
Hold, global-route overflow and DRC stay empty until a run reaches the
stage that measures them.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 14 20 9 9 7 9 7 10 7

   * - Run
     - Commit
     - Design
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Area (um2)
     - DRC
   * - r01
     - none
     - CACHED_HANDLES 8, draft ring units, 224.2 x 172.5 um core
     - placed
     - -9.1
     - -9.1
     -
     -
     - 12,884
     -
   * - r02
     - 9d1152d
     - CACHED_HANDLES 6, 224.2 x 172.5 um core
     - placed
     - 0.0
     - 0.0
     -
     -
     - 12,414
     -
   * - r03
     - d722b88
     - CACHED_HANDLES 6, 217.4 x 167.1 um core
     - placed
     - 0.0
     - 0.0
     -
     -
     - 11,369
     -
   * - r04
     - 860406a
     - r03 placement, clock stage
     - clock tree
     - +0.1
     - 0.0
     - -108.5
     -
     - 11,369 + 6.2%
     -
   * - r05
     - b6ef0fc, clock stage ec5ec7a
     - ring and pool fixes, SRAM clock buffers, HB cells for hold
     - clock tree
     - -14.8
     - -41.1
     - +9.6
     -
     - placed + 5.2%
     -
   * - r06
     - 592568e, flow a39dd46
     - frozen RTL, scan enable tree before global route
     - global route
     - -50.8
     - -506.8
     - -0.5
     - 0
     - placed + 5.2%
     -
   * - r07
     - 592568e, flow e924943
     - r06 placement, HB delay cells barred in hold repair
     - global route
     - -54.3
     - -338.4
     - -14.0
     - 0
     - placed + 5.8%
     -
   * - r08
     - 8be33c0
     - ``make signoff`` from a clean clone; stages as r06
     - detailed route (running)
     - -50.8
     - -506.8
     - -0.5
     - 0
     - placed + 5.2%
     - 46,710 after iteration 0
   * - r09
     - 8be33c0 + trial clock.tcl
     - r08 placement, delay cells on the pool cache clock gates
     - global route
     - -38.4
     - -128.4
     - -46.5
     - 0
     - placed + 5.3%
     -
   * - r10
     - 8be33c0 + trial CTS_ARGS
     - r08 placement, -balance_levels (obsolete, same tree)
     - clock tree, stopped
     - +0.2
     - 0.0
     - +8.6
     -
     - placed + 5.2%
     -
   * - r11
     - 8be33c0 + trial backend.mk
     - r08 placement, 40 ps setup margin in the clock stage
     - global route
     - -12.8
     - -29.8
     - -21.2
     - 0
     - placed + 5.2%
     -
   * - r12
     - 8be33c0 + trial backend.mk, clock.tcl
     - r11 with a second hold pass without the setup margin
     - global route
     - -16.5
     - -43.9
     - +0.3
     - 0
     - placed + 5.3%
     -
   * - r13
     - 8be33c0 + trial route_pre.tcl
     - r12 clock stage, global-route adjustments M2 0.65, M3 0.5, above 0.15
     - global route
     - -31.0
     - -74.0
     - -0.1
     - 0
     - placed + 5.3%
     -

   * - r14
     - de096b6, sign-off steps 04fbe87
     - ``make signoff`` from a clean clone; r12 clock stage, r13 layer adjustments
     - sign-off (FAIL: slack, clocks, electrical)
     - -57.1
     - -107.8
     - -6.7
     - 0
     - 12,802 after route
     - 0 (router), deck pass

   * - r15
     - 04fbe87, make run of flow/eco.tcl
     - r14 routed database, timing ECO on the flow's extraction
     - ECO repair done, detailed route stopped at 10% of iteration 0
     - +1.1 (after repair, before routing)
     - 0.0
     - -0.1 against a 5 ps margin
     -
     - r14 + 46 hold buffers
     -

   * - r16
     - d9e66f9
     - r14 with port registers in the edge strips and scan order by clock gate
     - global route
     - -21.0
     - -487.9
     - -8.6
     - 0
     -
     -

   * - r17
     - f1a5a73
     - r16 with stage margins, fitted layer RC, 35% slew margin, tree clusters, no dead flops
     - global route
     - +16.2
     - 0.0
     - -18.7
     - 0
     -
     -

   * - r18
     - bb325c8
     - ``make signoff`` from a clean clone beside the checkout; r17 with one-hot pool targets and placement padding
     - sign-off (FAIL: slack, clocks, electrical)
     - -4.1
     - -7.7
     - -37.2
     - 0
     - 12,257 after route
     - 0 (router), deck pass

   * - r19
     - bb325c8 with two changes
     - r18's placement, clock-stage hold margin 20 ps, SRAM clocks two levels up
     - clock stage (stopped)
     - -47.5
     -
     -
     -
     -
     -

   * - r20
     - bb325c8 with one change
     - r18's placement, SRAM clocks two levels above their leaf
     - global route
     - -36.4
     - -371.7
     - -16.6
     - 0
     -
     -

   * - r21
     - c8ec940 (flow/eco.tcl) on r18
     - routed ECO on run r18's database, outside make signoff
     - sign-off (slack, lvs and electrical failed)
     - -6.0
     - -13.6
     - met
     - 0
     -
     - 0 (router)

   * - r22
     - 1ed9412
     - ``make signoff`` from a clean clone beside the checkout; r18 with the ECO in the chain, a 46% slew margin, AO221, OA222x2 and AO222x2 barred
     - route (the ECO stage failed, GRT-0703; r22b to r22e reran it in the clone)
     - -46.2
     - -1048.1
     - -32.4
     - 0
     -
     - 0 (router)

   * - r22e
     - 1ed9412, ECO of 9d6439e
     - r22's clone with the ECO run again: hold-cell trim, repair without the incremental global route, one route
     - sign-off (FAIL: routing, drc, lvs)
     - +13.4
     - 0
     - +3.9
     - 0
     -
     - 5 (ECO's router); routing check 31,403 lines

   * - r22g
     - 1ed9412, ECO of 12f6c94
     - trial on r22's routed database: the ECO in sessions of its own (extraction apart, reroute rounds); sign-off's routing, drc and lvs only
     - sign-off, three checks (FAIL: routing, drc)
     - +10.7 (flow)
     -
     - +3.9 (flow)
     - 0
     -
     - 0 (ECO's router after one round); routing check 28 lines, deck 6; LVS passed

   * - r22h
     - 1ed9412, trial script
     - trial on r22g's database: 37 nets rerouted with every other wire regular and without guides
     - stopped in the router's first iteration (memory)
     -
     -
     -
     -
     -
     -

   * - r23
     - 12f6c94, ECO and pending list of 565536d
     - ``make signoff`` from a clean clone beside the checkout; r22 with the clock-stage hold-cell trim, AO32x1 and AO32x2 barred, the ECO in sessions of its own
     - sign-off (FAIL: drc on its stale pending row; OPEN: routing)
     - +24.8
     - 0
     - +3.2
     - 0
     - 12,788
     - 0 (router), 0 (ECO's router after one round); routing check 27 lines; deck clean in 75 of 374 windows; LVS passed

   * - r23b
     - 0d1e3a9, trial
     - trial on r23's ECO database: the 29 nets of sign-off's 27 routing lines rerouted in one more round
     - sign-off, three checks (OPEN: routing)
     -
     -
     -
     - 0
     -
     - 0 (ECO's router); routing check 2 lines; deck clean in 75 windows; LVS passed

   * - t24
     - 8f0934c, trial
     - trial on r23's ECO database: the ECO's rule check in windows round its routes and two further rounds (57, 23 and 13 windows; 29 then 4 nets rerouted); sign-off's routing, drc and lvs only
     - sign-off, three checks (routing clean: FAIL only on the pending row that it left with nothing under it)
     - +23.4 (flow)
     -
     - +3.0 (flow)
     - 0
     -
     - 0 (ECO's router and its rule check after round 2); routing check clean; deck clean in 75 of 374 windows; LVS passed

   * - r24
     - 411a5d5, ECO of 8f0934c, pending list of c641c78
     - ``make signoff`` from a clean clone beside the checkout; r23 with the ECO's rule check in windows round each route and further rounds
     - SIGNOFF PASS (28 passed); own checks 20 passed, net_rc failed
     - +21.7
     - 0
     - +3.2
     - 0
     - 12,788
     - 0 (router), 0 (ECO's routes and rule check after two further rounds); routing passed; deck clean in 75 of 374 windows; LVS passed

   * - r25
     - 9fb5ceb (release 1.0)
     - ``make signoff`` from a clean clone beside the checkout, then ``signoff run --release``; r24's design and flow, with ``make net-rc-bounds`` among the own checks (an earlier start on 145ba67 was ended by a machine stop in its ECO)
     - SIGNOFF PASS (29 passed), release bars PASS (29 passed); own checks 21 of 22 steps passed, net_rc failed
     - +21.7
     - 0
     - +3.2
     - 0
     - 12,788
     - 0 (router), 0 (ECO's routes and rule check after two further rounds); routing passed; deck clean in 75 of 374 windows (each run); LVS passed

   * - r26
     - 64670c1
     - ``make signoff`` from a clean clone beside the checkout; release 1.0 with the guide term in ``make net-rc-bounds`` and path-free stage records
     - SIGNOFF PASS (29 passed); own checks 21 of 22 steps passed, net_rc failed; the same final database as r25
     - +21.7
     - 0
     - +3.2
     - 0
     - 12,788
     - 0 (router), 0 (ECO); routing passed; deck clean in 75 of 374 windows; LVS passed
   * - r27
     - 907ad5e
     - ``make signoff`` from a clean clone beside the checkout; one root buffer beside each clock pin, flat timing of two stops in the run
     - SIGNOFF FAIL (28 passed; clocks: 5 pins of one leaf net at 72.9 ps TT against 60); flat timing passed; own checks 22 of 24 steps, net_rc and sign-off failed
     - +25.2
     - 0
     - +2.4
     - 0
     - 12,762
     - 0 (router), 0 (ECO); routing passed; deck clean in 75 of 374 windows; LVS passed
   * - r28
     - 87b54d7
     - ``make signoff`` from a clean clone beside the checkout; the ECO splits clock pins above 54 ps at SS
     - ended in the ECO when the machine stopped (run r27's figures through the detailed route)
     -
     -
     -
     -
     -
     -
   * - r29
     - 657cd7b
     - as r28 (the flow of 87b54d7)
     - SIGNOFF FAIL (28 passed; clocks: the same 5 pins at 72.9 ps TT, since the ECO's split moved no pin); own checks 22 of 24 steps, net_rc and sign-off failed
     - +25.2
     - 0
     - +2.4
     - 0
     - 12,762
     - 0 (router), 0 (ECO); routing passed; deck clean in 75 of 374 windows; LVS passed
   * - r30
     - cf587fd
     - ``make signoff`` from a clean clone beside the checkout, then ``signoff run --release``; the ECO's clock split hands over timing pins; release 1.1
     - SIGNOFF PASS (29 passed), and again under the release bars; own checks 23 of 24 steps, net_rc failed
     - +24.0
     - 0
     - +2.4
     - 0
     - 12,762
     - 0 (router), 0 (ECO); routing passed; deck clean in 75 of 374 windows; LVS passed
   * - r31
     - ca177b2
     - ``make signoff`` from a clean clone beside the checkout, then ``signoff run --release``; late and early Liberty models with the derates, model timing against flat; release 1.2; final database byte for byte run r30's
     - SIGNOFF PASS (29 passed), and again under the release bars; own checks 25 of 26 steps, net_rc failed
     - +24.0
     - 0
     - +2.4
     - 0
     - 12,762
     - 0 (router), 0 (ECO); routing passed; deck clean in 75 of 374 windows; LVS passed
   * - r32
     - f815b38
     - ``make signoff THREADS=10`` from a clean clone beside the checkout; the pass turn and the doubling hold in the ring arbiter, ingress_tready gated by an ingress_rst_n synchronizer
     - SIGNOFF FAIL (27 passed; routing: 3 end-of-line markers between two nets that the ECO left named; record: two figures moved by the RTL); own checks 24 of 26 steps, net_rc and sign-off failed
     - +22.6
     - 0
     - +3.8
     - 0
     - 12,834
     - 0 (router), 0 (ECO route); sign-off routing 3 Lef58EolKeepOut on M2; deck clean in 75 of 374 windows; LVS passed
   * - r33
     - aad7460, 5de3719
     - Run r32's clone from its ECO database: the pin swap after the ECO, ``make signoff SIGNOFF_ARGS=--record``, then ``signoff run --release``; release 1.3
     - SIGNOFF PASS (28 passed, record written), and again under the release bars (29 passed); own checks 25 of 26 steps, net_rc failed
     - +22.6
     - 0
     - +3.8
     - 0
     - 12,834
     - 0 (router), 0 (ECO and swap); routing passed; deck clean in 75 of 374 windows; LVS passed

2. Records
==========

* r01 and r02: r01_r02_cache_size.rst (cell count per cached-handle
  setting, and the outline of the first synthesis).
* r03: r03_place.rst, with its report excerpts and layout picture in
  r03_place/.
* r04: r04_clock.rst, with the clock tree and stage summaries in
  r04_clock/.
* r05: r05_clock.rst, with the clock tree summary in r05_clock/.
* r06: r06_route.rst, with the clock tree, global route and placement
  picture in r06_route/.
* r07: r07_route.rst, with the global route summary in r07_route/.
* r08: r08_signoff.rst, with report excerpts in r08_signoff/.
* r09 and r10: r09_gate_delay.rst.
* r11 to r13: r11_setup_margin.rst, with run r12's global route summary
  in r11_setup_margin/.
* r14 and r15: r14_signoff.rst, with the router's lines, the sign-off
  lines, the step summary, every stage's slack, the net capacitance file
  and the layout picture in r14_signoff/.
* r16: r16_port_scan.rst (port registers, scan order and hold buffers).
* r17: r17_margins_rc.rst (margins, layer RC, slew margin, tree settings).
* r18: r18_signoff.rst, with the sign-off lines, the step summary, the
  router's lines, iteration 0 by cell master, every stage's slack and the
  layout pictures in r18_signoff/.
* r19: r19_hold_margin.rst (a 20 ps hold margin at the clock stage).
* r20: r20_sram_clock.rst (pool SRAMs clocked one level up).
* r21: r21_eco.rst (the routed ECO on run r18's database).
* r22 to r22h: r22_signoff.rst (the ECO inside make signoff, the
  synthesis repeat, the clock stage's hold cells, the ECO's extraction as
  the cause of r22e's layout misses, the held-wiring trials), with
  iteration 0 by cell master in r22_signoff/.
* r23 and r23b: r23_signoff.rst (the first full run through the ECO
  without a rerun: the ECO's sessions, the sign-off, the margins check; a
  further reroute round on sign-off's routing lines), with the
  sign-off lines, stage slack, net capacitance, iteration 0 by cell master,
  the margins table and the layout picture in r23_signoff/.
* t24 and r24: r24_signoff.rst (the ECO's rule check on run r23's ECO
  database, then the full run that signed off), with the sign-off lines,
  the ECO's lines, stage slack, net capacitance, the margins table and the
  layout picture in r24_signoff/.
* r25: r25_release.rst (the release run: ``make signoff`` from a clean
  clone and the release bars; the own clock report of the final database),
  with the sign-off and release lines, the ECO's lines, stage slack, net
  capacitance, net-rc-bounds, the margins table and the layout picture in
  r25_release/.
* r26: r26_head.rst (``make signoff`` of the commit after the release,
  which rebuilt run r25's databases), with the sign-off lines and
  net-rc-bounds in r26_head/.
* r27: r27_clock_root.rst (clock root buffers, flat timing in a parent,
  one leaf clock net over the clock slew limit after routing), with the
  sign-off lines, flat timing, clock slew, ECO and stage slack in
  r27_clock_root/.
* r28 and r29: r29_clock_split.rst (the ECO's clock pin split, which
  moved no pin, and its fix), with the sign-off lines, the ECO's lines and
  stage slack in r29_clock_split/.
* r30: r30_release.rst (release 1.1: ``make signoff`` from a clean clone
  and the release bars), with the sign-off and release lines, the worst
  path of each slack item, the ECO's lines, stage slack, the clock report,
  flat timing, net capacitance, net-rc-bounds, the margins table and the
  layout picture in r30_release/.
* r31: r31_release.rst (release 1.2: ``make signoff`` from a clean clone
  and the release bars, on run r30's layout, with the late and early
  timing models), with the sign-off and release lines, the model writer's
  lines, the views' Liberty checks and the model timing against flat in
  r31_release/.
* r32: r32_signoff.rst (the mended arbiter and ingress_tready laid out
  anew; the two nets that the ECO left named and the record), with the
  sign-off lines, the ECO's lines and the routing markers in r32_signoff/.
* r33: r33_release.rst (release 1.3: the pin swap after the ECO, the
  renewed record and the release bars), with the sign-off and release
  lines, the worst path of each slack item, the ECO's and the swap's
  lines, stage slack, the clock report, flat timing, model timing, net
  capacitance, net-rc-bounds, the margins table and the layout picture in
  r33_release/.
