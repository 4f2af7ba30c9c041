# gumiho-bpm

`bpm_tile` is the buffer-pool manager and descriptor-enqueue tile of one
eight-core cluster, in the ASAP7 kit at 860.16 MHz. It keeps 32 pools of
buffer handles (a handle cache in flops above four 256x64 SRAMs), takes
128-bit descriptors from the packet engine over AXI4-Stream through a
two-clock FIFO, classifies them in a 256-entry flow table, and enqueues them
to eight portal queues in two 256x128 SRAMs. Cores reach it over both
directions of the cluster ring with 144-bit flits. It is one flat block with
nine SRAM macros, and the repository holds its RTL, testbench, protocol
models, constraints, flow library and sign-off configuration.

![Routed bpm_tile after the ECO and the pin swap, run r33 (release 1.3): units in colour, macros and pin sides named](runs/r33_release/final.jpg)

## Status

**Release 1.3 is commit 5de3719** (tag v1.3), made by runs r32 and r33
(records: [runs/r32_signoff.rst](runs/r32_signoff.rst) and
[runs/r33_release.rst](runs/r33_release.rst)). Run r32 is `make signoff
THREADS=10` from a clean clone of commit f815b38 beside the project's
checkout, with an empty build folder, fast-forwarded before its sign-off
steps to commit 64a986a, which changes no input of the flow. Its sign-off
failed routing on three end-of-line markers between two nets that its ECO
had left named at the inputs of one cell, and the comparison with the
record of run r24 on two figures that the new RTL moved. Run r33 is `make
signoff THREADS=14 SIGNOFF_ARGS=--record` in the same clone at commit
aad7460, which adds a scripted pin swap after the ECO (`make eco-swap`,
`flow/eco_swap.tcl`); it went on from run r32's ECO database and ended
`SIGNOFF PASS bpm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`. The release run, `signoff run signoff/bpm_tile.toml
--release --out build/release -j 14` in the same clone at commit
5de3719, which holds the renewed record, ended `SIGNOFF PASS bpm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. The
sign-off met timing at every corner in both modes (setup +22.6 ps at
SS, hold +3.8 ps at FF), slew and every electrical limit, the clocks,
IR drop, routing, the deck in its 75 of 374 windows, LVS, the function
checks and the goals, and `make views` built every hand-off view from the
released database and passed its checks. Flat timing of two stops closing
one ring passed, and so did the same ring timed from the Liberty models
against it.

Release 1.3 mends three faults that release 1.2 showed at its ports, and
its layout is new:

- An own response short of its two credits never left when the neighbour
  returned response credits more than eight cycles apart, since a fixed
  hold of eight cycles gave every credit to a through response. The hold
  now starts at 8 cycles and doubles after each through response that it
  lets pass, up to 32,768 (specification 2.5).
- While a through request without a credit held the turn, through
  responses arriving every cycle kept a credited own response waiting for
  good. The sources that pass a waiting one now take turns of their own.
- `ingress_tready` fell at once when `core_rst_n` asserted alone, between
  `ingress_clk` edges. It now changes only at an `ingress_clk` edge while
  `ingress_rst_n` is high (interface 6).

The testbench has a test for each (each fails on release 1.2), and the
ring link model checks the new rule, on four stops in its reduced form.
The flow's ECO runs on each layout as a stage of `make`; no ECO script or
patch of an earlier layout is kept outside it.

Releases 1.2 (commit ca177b2, run r31), 1.1 (commit cf587fd, run r30) and
1.0 (commit 9fb5ceb, run r25) stand, with the three port faults above.

**bpm_tile is not signed off.** The project's definition of sign-off asks
for SIGNOFF PASS and for every one of its own checks to pass, and one of
them fails: net_rc, the first flow result, the wire-capacitance estimate
before routing against the extraction, stays over its bars (run r33:
placement 10.2% at the median and 28.4% at the 90th percentile, global
route 9.3% and 29.3%, against 5% and 15%). Four different ways of closing
it were measured on the run's own nets (`make net-rc-bounds`, runs r25,
r30 and r33), and none meets the bars, since the coupling capacitance to
each net's routed neighbours (57.3% of the wire capacitance at the median
in run r33) is not known before routing. The best global-route estimate,
with a term for the other nets' guides beside each net, reads 6.4% and
20.0%, and even each net's exact routed lengths with that term give 5.0%
and 15.9% (run r33; specification 12.9). The item stays in
[signoff/pending](signoff/pending) with this figure and cause, and
releases 1.1 to 1.3 went on with it open. It concerns the flow's
estimates only: every sign-off figure rests on the extraction of the
routed layout. Every other own check of run r33 passed, the stage-margin
check (the second flow result) among them.

The figures in the table come from run r33, release 1.3, unless a row
names another source. Runs are recorded in [runs/runs.rst](runs/runs.rst).

Run r24 was the first run to end SIGNOFF PASS (record:
[runs/r24_signoff.rst](runs/r24_signoff.rst)). It was `make signoff
THREADS=14 SIGNOFF_ARGS=--record` from a clean clone of commit 411a5d5,
fast-forwarded before its ECO to commit c641c78, ended `SIGNOFF PASS
bpm_tile: 28 passed` and wrote the figures that run r25's record check
compared. Run r23, the run before it, ended SIGNOFF FAIL. Routing was
open with 27 lines of corner spacing and end-of-line rules between the ECO's new routes
and the wires that it held, which the router's own report did not name,
and drc failed only on a stale pending row, since removed. The ECO holds every
untouched net as special wiring while it routes, and the router keeps
neither rule against special wiring. The ECO now follows each of its
routes with the router's own rule check (`drt::check_drc`) in 20 um
windows round the wires that the route made, with every net regular
again, and routes the nets of each marker that names one of its nets once
more (`flow/eco_check.tcl`, commit 8f0934c, specification 12.11). In run
r24 the first check named 31 nets (29 of them those of run r23's 27
lines, and the 2 nets of the route's own report), the second 4, and the
third none; the ECO took 52 minutes in all.

Run r22e's layout misses (25,337 V1 enclosure markers, 31,403 routing
lines, a short and 4 missing M2 slivers) came from the ECO's own
extraction: OpenRCX encodes every wire again as it extracts, and the ECO
had extracted in the session that wrote its database. The ECO runs each
step in a session of its own since commit 12f6c94.

Against run r22, run r24's clock stage read setup +35.3 ps (run r22: -37.5),
global route +24.1 ps (-44.6) and the routed database +23.4 ps (-46.2) on
the flow's extraction. The router's first iteration counted 23,014
violations (24,007) with AO32x1 and AO32x2 barred, and the route took 2
hours 30 minutes (2 hours 59). The ECO added 214 hold buffers and 7 slew
buffers; its first route of 978 nets took 14 minutes 8 seconds.

Against run r14, run r18 met the output setup (-57.1 ps), the clock-gate
enable setup (-32.0 ps) and the clock slew (101.3 ps), cut the slew misses
from 20 pins at 0.419 ns to 8 pins at 0.322 ns, the hold buffers from
8,093 to 1,431, and the detailed route from 3 hours 37 minutes to 2 hours
57. It has these changes at the causes:

- The ring port registers are held beside their pins in the edge strips
  (`flow/port_registers.tcl`, checked by `scripts/check_floorplan.py`).
- Scan chains keep each clock gate's flops together.
- Placement and the clock stage repair setup to margins derived per
  endpoint from run r14 (`flow/stage_margins.csv`, specification 12.8).
  Every full run checks sign-off WNS against them (`make check-margins`).
- Every stage, report and the ECO load one layer RC table fitted to the
  kit's extraction (`flow/layer_rc_table.tcl`, specification 12.9).
- The tree uses clusters of 12 sinks within 40 um, and leaf sinks far from
  their buffer get one of their own.
- The pool cache clock-gate enables come from one-hot pool targets
  registered in the request dispatch.
- 160 dead flops left the RTL, and two tests kill two more mutants.

Since run r18, design repair works to a 46% slew margin (from run r18's
measured ratio of extracted to estimated slew, specification 12.10), the
ECO to a 10 ps setup margin, and synthesis gives 76,778 cells, the same
netlist byte for byte in two syntheses of commit 1ed9412.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, func, SS 0.63 V 100 C, 5% OCV | 1162.574 ps | sign-off setup +22.6 ps (ccw_in_flit[84]); flow: placement +73.2, clock stage +31.0, global route +23.7, routed +25.4, after the ECO +25.4 ps | run r33 (flow: run r32) |
| Hold, fast corner | met | sign-off +3.8 ps at FF (pool cache entry to the write data of u_pool_ram1), +10.7 ps at TT, +10.1 ps at SS; flow: routed -19.0, after the ECO +3.6 ps; flat in a parent of two stops +3.7 ps at FF | run r33 |
| Burst acquires a cycle | at least 1.0 | 1.000 | run r33, sign-off bench |
| Burst releases a cycle | at least 1.0 | 1.000 | run r33, sign-off bench |
| Acquire latency | at most 8 cycles | 6 cycles | run r33, sign-off bench |
| Standard cells | 72,500 planned | 76,682 after synthesis, 81,425 in the final layout; the sign-off size check passed | run r33 |
| Die area | at most 37,171 um2 | 37,170.0 um2 (219.564 x 169.29 um) | run r33, sign-off |
| Utilization | 54% | 53.5% of the core on the routed layout (`scripts/check_floorplan.py`) | run r33 |
| SLVT share of instances | at most 35% | 18.4% of 81,425 cells | run r33, `make vt-share` |
| Scan | 16 chains | all 16 shift their pattern through the final netlist (15,397 flops) | run r33, `scripts/scan_shift.py` |
| Control outputs after reset | never unknown | known from release on, four-state Icarus | run r33, `make xcheck` |
| Coverage | 90% of lines and branches | 600 of 600 lines, 249 of 250 branches (not the hold limit at its top) | run r33, sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | run r33, sign-off mutants |
| Ring port registers against the mean | within 58.1 ps | 26.5 ps at SS over all port registers (sign-off clocks); ring registers 26.3 ps at SS, 23.6 ps at FF (own clock report of the final database) | run r33 |
| Clock slew | 60 ps | 42.7 ps at TT (sign-off clocks), 46.6 ps at SS (own clock report of the final database) | run r33 |
| Slew | 0.32 ns | met at every corner (electrical 13 of 13, worst 0.285 ns at FF); slew-margin check asking 41.0% against 46% | run r33, sign-off electrical |
| Net capacitance, estimate against extracted | 5% at the median, 15% at the 90th percentile | placement 10.2% and 28.4%, global route 9.3% and 29.3% over 14,855 nets (open) | run r33, `make net-rc` |
| Stage margins | sign-off no worse than each stage less its margin | held at every stage for setup and hold | run r33, `make check-margins` |
| Detailed route | no violation | full route 0 (1 h 28 min 50 s on 10 threads; iteration 0 22,929); the ECO's routes 0; its rule check left two nets at one cell's inputs, and the pin swap after it routed them with no marker | runs r32 and r33 |
| DRC, LVS, routing | clean | routing passed, LVS passed, the deck found nothing in its 75 of 374 windows, in the sign-off and again in the release run | run r33 |
| Power, workload at TT | reported | 70.85 mW (estimate: typical-only SRAM views; 58.16 mW in the SRAMs) | run r33, sign-off power |
| IR drop | at most 3% | 1.66% (11.7 mV) (estimate, from the SRAM powers) | run r33, sign-off ir |
| Antennas | none | the kit has no antenna rules (sign-off N/A) | run r33 |
| Hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes | built from the released database and checked: a late and an early Liberty model at each corner with 799 ports carrying their budget's arc (slow late model: 48.1 ps left on the ring inputs), no outside path in the SDC | run r33, `make views` |
| Flat timing in a parent | not asked; integration | two stops closing one ring, from the views: hold at FF +3.7 ps flat against +3.6 ps alone, ring links +54.1 ps of hold at FF and at least +685.5 ps of setup at SS | run r33, `make flat-timing` |
| Timing models against flat | not asked; integration | the same two stops timed from the late and early models: ring link hold at most 0.0 ps above flat at FF and 0.4 ps below it or more at SS, setup at most 2.6 ps above at FF and 5.9 ps at SS (allowed: 1 ps for hold, 10 ps for setup) | run r33, `make model-timing` |
| Release bars | `signoff run --release` passes | SIGNOFF PASS bpm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults | run r33 |

Closed in run r33: setup and hold at every corner in both modes, slew and
the other electrical limits, the clocks (slew and port register spread),
IR drop, routing, the deck's windows, LVS, gate-level simulation, the
function checks, equivalence, the throughput and latency goals, scan, the
SLVT share, the size, the stage margins, the slew-margin check, flat
timing in a parent, the timing models against flat timing, the lock
comparison, the hand-off views, the sign-off and the release bars. The
record was written again by run r33 and compared in the release run.
Open: the net capacitance bars (net_rc), a measure of the flow's estimates
before routing, so the tile is not signed off by the project's definition.

## Known weaknesses

- The mix run measures 0.907 acquires a cycle against the rate model's
  0.926 for a registered full flag; the release rate matches (0.925). The
  model's burst spread (0.828 to 0.987) covers both.
- The pool manager's own unit test saw one-cycle stalls in 8 of 1,000
  random bursts at CACHED_HANDLES 6 (none at 8).
- Two mutants of the sign-off draw survive (the mutants check on commit
  7467b0f's bench catches 28 of 30, against 26 in run r14), and neither
  can change a port. The first leaves the read-side synchronizer of write
  pointer bit 0 without its reset. Its input is the write pointer, which
  the write side clears at the first ingress_clk edge of any reset, and
  the interface requires each reset to last two cycles of both clocks, so
  that edge falls inside the reset. The read side leaves reset two core
  edges after the later reset input rises, and those edges sample the
  cleared pointer, which stays 0 until ingress_tready rises. No order or
  phase of the two resets changes this. The second holds the write pin of
  u_portal_ram0 at 1, which writes a word only in the cycle that reads it.
  Every read is a dequeue that moves the head past the word, so an
  enqueue writes it again before it is next read. The flow table walk of
  the memories run and the pool sweep from an odd fill catch the other
  two survivors of run r14.
- The response queue takes at most one dequeue or configuration response a
  cycle, which holds because dispatch issues no dequeue while the
  configuration registers are busy. The config run covers it.
- The ring link model checks progress as reachability (from every state a
  state where the property holds can be reached), which rules out
  deadlocks and livelocks but not an order of steps that postpones a
  credit for good. The own response's bounded wait under slowly returned
  credits rests on the doubling hold and is checked by the testbench at
  one spacing (nine cycles) only.
  On four stops progress is shown in a reduced model (one tag, no reset
  skew; `make model-ring4`, 11,311,986 states, no error), and the full
  four-stop model was not run with the rule as built.
- The doubling hold bounds an own response's wait only for credits
  returned up to 32,768 cycles apart. A neighbour that never lets the
  tile hold two response credits lets the through responses behind a
  waiting own response pass one a hold, 11, 19, 35 and so on up to
  32,771 cycles apart, and in the state of design review finding R11 the
  ring moves one hop a hold. How long such a ring takes to drain was not
  measured.
- `ingress_tready` falls at once when `ingress_rst_n` asserts, through
  its synchronizer's clear and one AND gate. The timer has no arc through
  a clear pin, so that fall is not timed, and the testbench checks the
  port low in reset only from the second ingress_clk edge.
- The Liberty models' setup and hold checks are single values timed at an
  ideal transition on the input, and their transition tables are those of
  `write_timing_model`. Against flat timing of two stops they read the
  ring link hold within 1 ps and setup up to 6.2 ps above at SS (run r31),
  where flat timing lumps the port nets' wire at the driver; the other
  ports are held against their budgets only.
- The clock stage's repair_design does not build the scan enable tree, even
  with fresh estimates; route_pre.tcl builds it before global route. The
  cause is not known.
- The pool cache clock gates are clocked about 85 to 100 ps before the
  register mean, because two buffer levels of each gated branch sit below
  the gate (run r14). The RTL now registers one-hot pool targets so that
  the enables arrive earlier; the tree itself is unchanged.
- The pool SRAMs need 50 ps of hold on their write data and are clocked
  about 56 ps after the registers that launch it (run r17 at FF). The
  clock stage meets its 10 ps hold margin there, and global route then
  reads -18.7 ps. A 20 ps margin at the clock stage took 12,336 hold
  buffers (run r19), so these misses are left to the routed ECO. Feeding
  the SRAM clocks one level higher (run r20) cut the hold total from -330.6
  to -26.8 ps at global route, but setup on the ring inputs ended 33 ps
  worse, and the flow does not take it yet.
- The ring input registers, now beside their pins, need hold delay cells:
  the minimum input delay is 0 and they are clocked about 41 ps after the
  mean register at FF. Hold repair times its HB4xp67 cells on top of their
  drivers, and legalizing then slows them by 25 to 35 ps at SS each, which
  took 42 ring inputs from +30.2 to -37.5 ps of setup in run r22's clock
  stage. The hold-cell trim after legalizing (`flow/hold_trim.tcl`) mends
  it on run r22's placement. In run r23, the first full run with it, the
  clock stage found no hold cell below its floor to trim and read setup
  +35.3 ps.
- The routed ECO holds every untouched net as special wiring while it
  routes the nets that it changed, so that the router cannot move them,
  and the router keeps neither corner spacing nor the end-of-line rules
  against special wiring and does not report them (27 routing lines in run
  r23). The ECO now finds them with the router's own rule check in windows
  round its routes and routes their nets again (runs r24 and r25: 31, then 4, then
  none). The check covers only the windows of 20 um round the ECO's wires,
  widened by 1 um, and acts only on markers that name one of the ECO's
  nets; a rule whose reach exceeds 1 um, or a violation between two held
  nets, would go past it to sign-off. The whole die in one check went past
  42 GB. Left as regular nets with their guides, the untouched nets are
  taken up by the router (1,129,427 violations at 30% of the first
  iteration, run r22f); left as regular wires without guides, the router
  printed no progress in the first ten minutes of its first iteration and
  grew to 12.9 GB (trial r22h, stopped). New and resized cells borrow the
  access points of placed twins, since the router's own pin access crashed
  as it wrote them back (run r22c).
- The router's first iteration leaves 23,014 markers in runs r23 to r25
  22,569 in runs r27 to r30 and 22,929 in run r32 (10 threads), with AO32x1 and AO32x2 barred (24,007 in run r22, 31,981 in run r18). The
  scan flops carry the most (6,447, 42.0 a hundred cells); per cell the
  most sit on OA33x2 (167.3 a hundred cells, 49 cells), ICGx1 (56.2) and
  OA211x2 (53.1).
- Detailed route is the longest stage: 3 hours 37 minutes on 14 threads
  in run r14, 2 hours 45 minutes of it in the first three iterations,
  which reroute every net. The global-route layer adjustments (M2 0.65,
  M3 0.5, above 0.15) cut the first iteration's violations from 46,710
  (run r08) to 36,306, 62% of them still on M2, and cost 14.5 ps of setup
  at global route.
- The floorplan stage of run r14 removed 360 instances of the synthesized
  netlist as dead logic, 160 of them flops. Payload bits 31:16 of the four
  entries of each direction's other eject queue (128 flops) were never
  read, because dequeues and configuration requests ignore them, and bits
  127:96 of the flow classifier's stage register (32 flops) held the
  handle field that the enqueue engine replaces. The rest were their
  select and enable gates and eight buffers. The RTL no longer stores
  these bits.

- Hold at FF inside the tile is met by +3.8 ps (run r33), on the write
  data of a pool SRAM, whose view is typical only. Flat timing of two
  stops (`make flat-timing`) read +3.7 ps there; it models the ring links
  as ideal wires with the port nets' extracted capacitance lumped on them
  (OpenSTA puts no SPEF on a net that crosses the tile edge), and its
  clocks reach both tiles at the same time, each pin through a BUFx2. A
  chip whose clock tree feeds the two stops with skew between them, or whose ring wires carry
  repeaters, must time these paths flat with its own parasitics.
- The ECO splits register clock pins above 54 ps at SS onto a buffer of
  their own (run r30: one leaf net, 5 pins; run r32: none). The bound rests on the SS
  figure reading 7 to 12% above sign-off's TT figure in runs r25 and r27;
  a pin between 54 and 60 ps at TT whose SS figure reads less would pass
  the ECO and fail sign-off. The split does not cover macro clock pins.
- Sign-off's deck judges 75 of the 374 windows of the die in each run.
  On run r30's layout, eight further draws with other seeds passed, and
  with the sign-off's draw they covered 275 of the 374 windows
  (runs/r30_release/drc_windows.txt). The layout of release 1.3 is new,
  and only the draw of its sign-off and release runs judged it, 75 of the
  374 windows.
- The pin swap after the ECO handles only nets that the ECO leaves named
  at two inputs of one cell that its function treats alike (the AO22,
  AOI22, OA22 and OAI22 pairs and two-input gates). A net left elsewhere
  goes to sign-off's routing check as before.

## Tools

The project needs these tools, all on the machine's path:

- `signoff`, the machine's sign-off command, which judges every result;
  only `SIGNOFF PASS` is signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with Yosys (read_slang built in),
  OpenROAD and KLayout, and OpenSTA (`sta`) for `make flat-timing` and
  `make model-timing`.
- Verilator 5 for the testbench (sign-off builds it), and Icarus Verilog
  for the scan shift and four-state reset simulations.
- Rumur, from Debian's `rumur` package, for `make model`.
- Tcl 8.6 (`tclsh`, Debian's `tcl` package) for `make eco-check-test`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function sign-off (lock, design, bench, coverage and mutants), the flow
through placement with its own checks (every endpoint constrained, every
constraint matching, legal macros, connected supplies, the floorplan
targets), the floorplan check against a bad floorplan, and early sign-off on
the placed database, the platform check, and the four-state reset and SLVT
share checks, each own check with its bad case, and the ECO's reading of
the router's rule check on known and broken reports (`make eco-check-test`).
A clean clone of commit 5de3719 passed `.ci/run` (11 passed, 0 failed) in
18 minutes on 15 cores, beside the release run, with a fresh HOME and an
empty build folder.
The four-state check rewrites two RTL
constructs that Icarus 13 cannot read (a named assignment pattern and one
indexed loop) in run-time copies, without changing what they do.

Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make place-reports` | worst paths, densities and the layout picture at placement |
| `make model` | both Murphi models, outside CI |
| `make model-ring4` | the ring link model on four stops, reduced, with its progress property (48 minutes on four threads, up to two hours allowed), outside CI |
| `make bench`, `make mutants`, `make coverage` | single sign-off checks |
| `make early` | early sign-off on the placed database |
| `make clock`, `make grt`, `make route`, `make final`, `make gds` | the later stages, each from the database of the one before |
| `make views` | hand-off views in `build/views/`: GDS, abstract LEF, a late and an early Liberty model at SS, TT and FF with the SDC's derates, netlist, SPEF, SDC of both modes with fixed reference pins |
| `make signoff` | the layout to GDS, then side by side: the views, the project's own checks on the final layout with the stage reports and the routed picture, and every group of `signoff run signoff/bpm_tile.toml` |
| `make eco-swap` | after the ECO, swaps two nets that its last rule check still names between two inputs of one cell that its function treats alike, routes them again and runs the rule check round their wires (`flow/eco_swap.tcl`); `make signoff` runs it before the final stage |
| `make eco` | timing ECO on the routed database (`flow/eco.tcl`): hold-cell trim, design, setup and hold repair on extracted wires, a route of the changed nets alone, and the router's rule check in windows round each route with up to three further rounds; `make signoff` runs it between the route and the final stage |
| `make final-reports`, `make final-picture` | slack of each stage at both corners and the final layout's picture |
| `make net-rc`, `make net-rc-test` | placement and global-route estimates of net capacitance against the extraction, judged against their bars, and the bad case; `make layer-rc-table LAYER_RC_RUN=NAME` fits `flow/layer_rc_table.tcl` from the same tables; `make net-rc-bounds` fits tables by direction and by layer on the run's own nets, with and without a term for the other nets' global-route guides beside each net, and gives the bound that the routed lengths set (specification 12.9), and judges nothing |
| `make flat-timing`, `make flat-timing-test` | two stops closing one ring (`tests/flat/bpm_pair.v`), timed flat in OpenSTA at SS and FF from the views, each tile's paths against the tile alone and the ring links between them; the test target shows it failing on 300 ps of clock skew between the stops (`tests/cases/flat_skew_bad.sdc`) |
| `make model-timing`, `make model-timing-test` | the same two stops timed from the late and early Liberty models at SS and FF, each ring link held against its flat figure (specification 12.13); the test target shows it failing on the fast model as `write_timing_model` writes it |
| `make check-platform` | the run-time platform against the installed kit: only the M7 top signal layer and the added don't-use cells may differ; `check-platform-test` shows it failing on `tests/cases/platform_bad.sh` |
| `make scan-shift`, `make xcheck`, `make vt-share` | the project's own checks: scan shift through every chain on the placed netlist, four-state reset simulation, SLVT share; each has a `-test` target that shows it fails on its bad case in `tests/cases/` |

Each stage is rerun only when the content of its inputs changes. `build/`
may be a link to a cache folder. The stage records name files of the
checkout relative to it, so a build copied with its dates into a clone in
another folder is found up to date. This was tried with run r25's flow
and platform folders, copied into one clone, with the records written
there and every stage marked done, and that build copied with its dates
into a clone in another folder, where `make gds` ran nothing. With the
Makefile of commit 31969f5, whose records held the hook scripts' absolute
paths, the same copy began again at the clock stage.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/lib/` holds the SRAM, clock-gate and synchronizer wrappers |
| `models/` | behavioural models of the four SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `murphi/` | protocol models of the ring link and the pool pipeline |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | flow settings and per-stage Tcl; `flow/cells/` holds the don't-use, clock-tree and hold-fix cell lists |
| `scripts/` | CI steps, the floorplan check, the request mix model |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and report excerpts |
