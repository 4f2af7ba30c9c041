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

![Placed bpm_tile, run r03](runs/r03_place/layout.jpg)

## Status

The tile is placed, not signed off. The RTL, the testbench and the flow
through placement are complete. The first clock-tree run (r04) met setup
after repair, but its hold repair did not converge, so routing and the full
sign-off have not run yet. The figures below come from commit d722b88 (run
r03, placement) and commit 4e4cb39 (testbench and sign-off checks of the
RTL). Runs are recorded in [runs/runs.rst](runs/runs.rst), and every open
item stands in [signoff/pending](signoff/pending).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, func, SS 0.63 V 100 C, 5% OCV | 1162.574 ps | WNS 0.0 ps, TNS 0.0 ps at placement, ideal clocks | run r03 |
| Burst acquires a cycle | at least 1.0 | 1.000 | testbench workload run |
| Burst releases a cycle | at least 1.0 | 1.000 | testbench workload run |
| Acquire latency | at most 8 cycles | 6 cycles | testbench workload run |
| Standard cells | about 50,000 | 73,416 after synthesis (open) | run r02 |
| Utilization | 54% | 49.0% at placement (open) | run r03 |
| SLVT share of instances | at most 35% | 25.8% at placement | run r03 |
| Scan | 16 chains | 16 stitched (15 on core_clk, 1 on ingress_clk), all 16 shift their pattern through | run r03, `make scan-shift` |
| Control outputs after reset | never unknown | known from release on, four-state Icarus | `make xcheck` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage check |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off mutants check |
| Ring port registers against the mean clock arrival | within 58.1 ps | 33.9 ps slow, 25.5 ps fast, before repair | run r04 |
| Hold, fast corner | met | -108.5 ps when repair was stopped (open) | run r04 |
| Slew, parasitics, IR drop, DRC, LVS | per the limits | not run | |

Closed: the function checks (lock, design, bench, coverage, mutants), the
protocol models, the throughput and latency goals, and placed timing with
ideal clocks. Open: the cell count, utilization, hold after the clock tree,
and every check from routing on. The RTL is not frozen yet.

## Known weaknesses

- The mix run measures 0.899 releases a cycle against the request mix
  model's 0.933, and the model does not yet explain the difference.
- The pool manager's own unit test saw one-cycle stalls in 8 of 1,000
  random bursts at CACHED_HANDLES 6 (none at 8).
- Two mutants survive: the reset of one FIFO Gray-pointer synchronizer bit
  and portal RAM 0's write enable stuck at 1. Neither changes a port for
  resets of at least two cycles of each clock, which the interface requires.
- The response queue takes at most one dequeue or configuration response a
  cycle, which holds because dispatch issues no dequeue while the
  configuration registers are busy. The config run covers it.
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
the placed database, and the four-state reset and SLVT share checks. It
takes about 30 minutes on 12 cores. The four-state check rewrites two RTL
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
