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
globally routed, not signed off. Run r06 (RTL 592568e, flow of commit
a39dd46) met setup and hold after the clock tree and reached global route
with no overflow, but its detailed route was stopped after the first
iteration (93 minutes, 46,710 violations). Run r07 (flow of commit e924943)
barred the HB delay cells of r06's hold repair, on the suspicion that their
pin access caused the violations, and reached global route with no
overflow. Its first detailed-route iteration counted about as many
violations part way through (10,626 at 30%, against 10,497 in r06), so the
suspicion is not borne out and the cause is open. From commit 8047f39 on,
the flow frees the HB cells again. Neither run has been through detailed
route, so the full sign-off (`make signoff`) has not run. The figures below
come from runs r06 and r07 and from the function sign-off of commit 7e5f03f
and later. Runs are recorded in [runs/runs.rst](runs/runs.rst), and every
open item stands in [signoff/pending](signoff/pending).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, func, SS 0.63 V 100 C, 5% OCV | 1162.574 ps | placement WNS 0.0 ps (ideal clocks); clock tree +1.1 ps; global route -54.3 ps, TNS -338.4 ps (open) | runs r06, r07 |
| Hold, fast corner | met | HB cells free: clock tree +8.6 ps (9,370 delay cells), global route -0.5 ps. HB cells barred: clock tree -18.2 ps at the pool SRAM write data (14,620 buffers), global route -14.0 ps (open) | runs r06, r07 |
| Burst acquires a cycle | at least 1.0 | 1.000 | testbench workload run |
| Burst releases a cycle | at least 1.0 | 1.000 | testbench workload run |
| Acquire latency | at most 8 cycles | 6 cycles | testbench workload run |
| Standard cells | about 50,000 | 72,292 after synthesis (open) | run r06 |
| Utilization | 54% | 49% at placement, before tree and hold buffers (open) | run r06 |
| SLVT share of instances | at most 35% | 24.4% at placement | CI, `make vt-share` |
| Scan | 16 chains | 16 stitched (15 on core_clk, 1 on ingress_clk); all 16 shift their pattern through the global-route netlist (15,282 flops) | run r06, `scripts/scan_shift.py` |
| Control outputs after reset | never unknown | known from release on, four-state Icarus | `make xcheck` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage check |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off mutants check |
| Core clock skew, ring port registers against the mean | within 58.1 ps | skew 62.0 ps slow, 37.4 ps fast; ports within 32.6 ps slow, 20.9 ps fast | run r06, clock stage |
| Global route | no overflow | 0 overflow, 26.8% of the routing resources | run r07 |
| Detailed route | no violation | 46,710 violations after the first iteration, stopped (open) | run r06 |
| Slew, parasitics, IR drop, DRC, LVS, antennas | per the limits | not run | |

Closed: the function checks (lock, design, bench, coverage, mutants), the
protocol models as far as section 13 of the specification lists them, the
throughput and latency goals, setup after the clock tree, and global route
without overflow. Open: the cell count, utilization, hold at the pool SRAM
write data, setup after global route, detailed route and every check after
it.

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
  the 14,620 hold buffers of run r07 (+5.8% area). Reordering the chains by leaf
  net after the tree was tried on a database of run r05, but timing after
  the reorder did not finish in eight minutes and the cause was not found.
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
