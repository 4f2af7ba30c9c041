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

![Placed bpm_tile, run r06](runs/r06_route/place.jpg)

## Status

The RTL is frozen at commit 592568e. The tile is placed, clocked and
globally routed, not signed off. Run r08 is the first `make signoff` from a
clean clone (commit 8be33c0, empty build folder). Its clock tree and global
route give run r06's figures: setup and hold met after the
clock tree (+0.2 and +8.6 ps), no overflow at global route, and -50.8 ps of
setup there on the pool cache clock-gate enables. Its detailed route is
still running on 8 threads: its first iteration took 88 minutes and left
46,710 violations, its second 122 minutes and 9,049, and the third was
under way when this was written, so the views, the project's own checks on the final layout and the full
sign-off have not run yet. Since run r08 the flow repairs setup with a
40 ps margin in the clock stage and then hold without it: on run r08's
placement that took global-route setup from -50.8 to -16.5 ps and
fast-corner hold from -0.5 to +0.3 ps (trial run r12). No run of that flow
has gone past global route. The figures below come from run r08 and from the
function sign-off of commit 7e5f03f and later. Runs are recorded in
[runs/runs.rst](runs/runs.rst), and every open item stands in
[signoff/pending](signoff/pending).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, func, SS 0.63 V 100 C, 5% OCV | 1162.574 ps | placement WNS 0.0 ps (ideal clocks); clock tree +0.2 ps; global route -50.8 ps, TNS -506.8 ps (open) | run r08 |
| Hold, fast corner | met | clock tree +8.6 ps (9,371 hold buffers, +5.2% area), global route -0.5 ps (open) | run r08 |
| Burst acquires a cycle | at least 1.0 | 1.000 | testbench workload run |
| Burst releases a cycle | at least 1.0 | 1.000 | testbench workload run |
| Acquire latency | at most 8 cycles | 6 cycles | testbench workload run |
| Standard cells | about 50,000 | 72,485 after synthesis (open) | run r08 |
| Utilization | 54% | 49% at placement, before tree and hold buffers (open) | run r08 |
| SLVT share of instances | at most 35% | 24.4% at placement | CI, `make vt-share` |
| Scan | 16 chains | 16 stitched (15 on core_clk, 1 on ingress_clk); all 16 shift their pattern through the global-route netlist (15,282 flops) | run r06, `scripts/scan_shift.py` |
| Control outputs after reset | never unknown | known from release on, four-state Icarus | `make xcheck` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage check |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off mutants check |
| Core clock skew, ring port registers against the mean | within 58.1 ps | skew 62.0 ps slow, 37.4 ps fast; ports within 32.6 ps slow, 20.9 ps fast | run r06, clock stage (run r08's clock stage gave the same slack; its tree was not reported) |
| Global route | no overflow | 0 overflow, 26.7% of the routing resources | run r08 |
| Detailed route | no violation | 46,710 violations after iteration 0, 9,049 after iteration 1, still running (open) | run r08 |
| Slew, parasitics, IR drop, DRC, LVS, antennas | per the limits | not run | |

Closed: the function checks (lock, design, bench, coverage, mutants), the
protocol models as far as section 13 of the specification lists them, the
throughput and latency goals, setup after the clock tree, and global route
without overflow. Open: the cell count, utilization, setup and hold after
global route, detailed route and every check after it.

## Known weaknesses

- The mix run measures 0.907 acquires a cycle against the rate model's
  0.926 for a registered full flag; the release rate matches (0.925). The
  model's burst spread (0.828 to 0.987) covers both.
- The pool manager's own unit test saw one-cycle stalls in 8 of 1,000
  random bursts at CACHED_HANDLES 6 (none at 8).
- Three mutants survive: the reset of one FIFO synchronizer bit, address
  bit 7 of the 256x32 SRAM wrapper and the 256x128 SRAM wrapper's write
  stuck at 1. The first changes no port for resets of at least two cycles
  of each clock, which the interface requires; the two SRAM faults are not
  yet reached by a test.
- The response queue takes at most one dequeue or configuration response a
  cycle, which holds because dispatch issues no dequeue while the
  configuration registers are busy. The config run covers it.
- The ring link model has no result for the progress property on four
  stops; deadlock freedom there is checked only in a reduced model (one
  tag, no reset skew).
- The clock stage's repair_design does not build the scan enable tree, even
  with fresh estimates; route_pre.tcl builds it before global route. The
  cause is not known.
- Scan links between flops of different gated clock branches take most of
  the 9,371 hold buffers of run r08 (+5.2% area). Reordering the chains by leaf
  net after the tree was tried on a database of run r05, but timing after
  the reorder did not finish in eight minutes and the cause was not found.
- The tree reaches the pool cache clock gates about 100 ps before the
  register mean (run r08: 394.5 and 415.3 ps against 503.5 ps at global
  route), which is what the gate-enable setup misses come from. Delay cells
  on the gates' clocks (run r09) delayed the gated registers as well and
  broke hold; the tree builder's -balance_levels is obsolete in this
  OpenROAD (run r10).
- Detailed route is slow and crowded on M2: run r08's first iteration took
  88 minutes and left 46,710 violations, 68% of them on M2, while global
  route used 40.7% of M2 and 9.4% of M5. The platform's global-route
  adjustment is 0.25 on every layer. Larger ones on M2 and M3 halved the
  M2 demand at global route, for 15% more vias and 14.5 ps of setup (trial
  run r13); their effect on detailed route is not measured.
- Run r08 synthesised 72,485 cells where run r06's record gives 72,292 for
  the same synthesis inputs; the clock stage slack of both runs is the
  same to the picosecond. The difference is not explained.
- The ring port registers are not yet held to the edge strips, and the
  floorplan stage removes 160 flops as dead logic that have not been
  identified.

## Tools

The project needs these tools, all on the machine's path:

- `signoff`, the machine's sign-off command, which judges every result;
  only `SIGNOFF PASS` is signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with Yosys (read_slang built in),
  OpenROAD and KLayout.
- Verilator 5 for the testbench (sign-off builds it), and Icarus Verilog
  for the scan shift and four-state reset simulations.
- Rumur, from Debian's `rumur` package, for `make model`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function sign-off (lock, design, bench, coverage and mutants), the flow
through placement with its own checks (every endpoint constrained, every
constraint matching, legal macros, connected supplies, the floorplan
targets), the floorplan check against a bad floorplan, and early sign-off on
the placed database, and the four-state reset and SLVT share checks. A
clean clone of commit 85725c5 passed it (8 passed, 0 failed) in 32 minutes
on 15 cores, with a detailed route running beside it. The four-state check rewrites two RTL
constructs that Icarus 13 cannot read (a named assignment pattern and one
indexed loop) in run-time copies, without changing what they do.

Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make place-reports` | worst paths, densities and the layout picture at placement |
| `make model` | both Murphi models, outside CI |
| `make bench`, `make mutants`, `make coverage` | single sign-off checks |
| `make early` | early sign-off on the placed database |
| `make clock`, `make grt`, `make route`, `make final`, `make gds` | the later stages, each from the database of the one before |
| `make views` | hand-off views in `build/views/`: GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC of both modes |
| `make signoff` | the layout to GDS, the views, the project's own checks on the final layout, and every group of `signoff run signoff/bpm_tile.toml` |
| `make scan-shift`, `make xcheck`, `make vt-share` | the project's own checks: scan shift through every chain on the placed netlist, four-state reset simulation, SLVT share; each has a `-test` target that shows it fails on its bad case in `tests/cases/` |

Each stage is rerun only when the content of its inputs changes. `build/`
may be a link to a cache folder.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/lib/` holds the SRAM, clock-gate and synchronizer wrappers |
| `models/` | behavioural models of the four SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `murphi/` | protocol models of the ring link and the pool pipeline |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | flow settings and per-stage Tcl |
| `scripts/` | CI steps, the floorplan check, the request mix model |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and report excerpts |
