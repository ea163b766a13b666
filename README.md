# Snakefly-RCC

Snakefly-RCC is the reduction cache in each port of a 64-port HPC switch. During collectives it merges fetch-and-add requests that share a destination and an address within a combine window, sends one merged add per list to the crossbar, and splits the returned value into one response per member, each member getting the fetched value plus the sum of the operands ahead of it. It accepts one request and emits one response per cycle at 900 MHz. The block is flat in ASAP7, with 17 SRAM macros (`fakeregfile_128x64`) and about 74,000 standard cells after the clock tree and global routing.

<img src="runs/figures/cts_ea34547.png" width="180" alt="Block after the clock tree: four macro columns in two back-to-back pairs, logic west, east and in the channel, M9 straps">

Block after the clock tree, RTL of commit ea34547 (die 118.0 x 236.0 um, west and east the long edges).

## Targets and results

Figures are from the runs named in the last column (records in runs/). Timing before detailed routing uses placement or global-route parasitics, so it is an estimate, as is anything that rests on the macro's typical-only timing view. The current figures are those of the unit-gated RTL (commit 96d370e) on the flow of commit c26ecf5 (record 09). The block is **not signed off**.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 1111 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | +5.9 ps worst setup slack after the clock tree and repair; -5.8 ps (TNS -12.3 ps) after global routing and repair | record 09, RTL 96d370e, flow c26ecf5 |
| Hold, 8 ps uncertainty, also at FF | -4.9 ps at the fast corner after the clock tree; -2.6 ps after global routing | record 09 |
| Scan shift clock 100 MHz | +447 ps setup, -5.3 ps hold at the fast corner (shift mode, after global routing) | record 09 |
| L1 hit and allocate path keeps 60 ps for the B stepping | +429.8 ps through the kept L1 combine enable (`make check-l1-slack`, global routing database) | record 09 |
| One request per cycle (`bench_requests_per_cycle` at least 1.0) | 1.0 | bench `+test=workload`, 88b875c |
| First response at most 8 cycles after its result | held in every run (bench assertion) | bench, all runs, 88b875c |
| About 50,000 cells, `QUEUE_DEPTH` 4 to 12 | 54,600 logic cells, 60,413 in all, at `QUEUE_DEPTH` 8 (about 9% over the estimate, nothing padded or cut); 73,807 after the clock tree and hold repair, 74,414 after global routing | synthesis, record 09 |
| Outline 1:2, west and east long, 52% starting utilization with spares | die 118.0 x 236.0 um, 53.3% after placement, 59.8% after global routing (`make check-utilization`) | record 09 |
| Spare cells 2 to 3% of standard-cell area, spread | **1.99%** of the grown cell area after global routing, a miss; none more than 13.2 um from any row point (`make check-spares`) | record 09 |
| SLVT at most 25% of cells | 3.12% (`make check-slvt`, global routing database) | record 09 |
| Full scan, 16 chains | 10,521 flops in 16 chains of 657 and 658, shifted through every chain on the clock tree netlist of the frozen RTL | `make check-scan-final`, ea34547 |
| Standard-cell idle power at most 15% of full load | 11.7% (2.572 of 22.043 mW, typical corner) | `make check-idle-power`, clock tree database, record 09 |
| Port registers near the mean clock arrival (30 ps) | within 28.0 ps at SS and 15.8 ps at FF; skew over all sinks 75.1 ps at SS (own bound 60 ps, a miss) | `make check-clock`, clock tree database, record 09 |
| Signal routing on M1 to M7 | global routing on M2 to M7 without overflow (33.4% of capacity); detailed routing converges but slowly: 20,872 violations after its first iteration (59 min at 14 threads), 2,129 after the second (95 min); not finished within the session | record 09 |
| Static IR drop within 3% per rail | not measured yet | open |
| DRC, LVS, antennas, sign-off timing with extracted parasitics | not measured yet | open |

A sign-off run of the checks that need no routing (`structure`, `crossings`, `equiv`, `rtl`, `gatesim`, `size`, `macros`, `grid`, `placement`) on the globally routed database of the frozen RTL passed all nine after the flit formats' constant and ignored bits were listed (commit be5ef8b).

## Status

RTL freeze is declared at commit ea34547. Since then an RTL change needs a reason from a report, a review or a failing test, written in its commit and in runs/. One change has been made since: unit clock gates ahead of the bank gates (commit 96d370e), for the idle power miss that `make check-idle-power` reported (records 07 and 08). It passes the bench, coverage, mutants and a co-simulation against the frozen RTL.

Closed:

- The Snakefly-RCC specification, interface note, integration notes and design review table (in doc/), with two Murphi protocol models (`make model`). Each review finding names the run that covers it, and those runs pass.
- The whole RTL, with the three nets of the B stepping kept by name (L1 combine enable, the return stage's drop, `STATUS` bit 0) and the egress and response queues sharing one module.
- A self-checking testbench with a reference model (ten runs, about 15 s together), and a check bound into every clock gate under `make sim` that a gate enabled at a clock edge receives that edge. Coverage is 100% of lines (591) and of branches (230), with one exclusion and its reason. Mutants caught on the unit-gated RTL: 29 of 30 and 19 of 20 (default draw), 29 of 30 and 17 of 20 (seed 2), 26 of 30 and 16 of 20 (seed 3); the survivors are listed in runs/.
- Constraints for the `func` and `shift` modes, and the flow through global routing: synthesis, floorplan, power grid, scan flops, spares, global placement with chain stitching, placement, clock tree with split and sized clock gates and balance buffers, and global routing with repair. Detailed routing, fill, the GDS and the hand-off views are scripted (`make final`, `make views`).
- Idle power within its target on the unit-gated RTL (11.7% of busy), and the port registers within 30 ps of the mean clock arrival, both at the clock tree stage.
- Own checks under make, each seen to fail once on a bad input: four-state reset on RTL and netlists, scan shift through every chain, floorplan and scan targets, utilization, SLVT share, spares, clock skew and port registers, L1 slack for the B stepping, and idle against busy power (`make own-checks`).
- CI (`make ci`) with coverage and mutants from the RTL freeze on, and `make sim` with the clock gate check.

Open:

- Detailed routing converges (20,872 violations after its first iteration, 2,129 after its second) but takes 59 and 95 minutes for those iterations at 14 threads, so a pass to GDS does not fit in a session unless it starts at the beginning (record 09). Most violations left are M2 end-of-line conflicts at the cells' pins. There is no clean routed database yet, so DRC, LVS, antennas, IR and sign-off timing stand in signoff/pending, and the timing ECO stage (`flow/timing_eco.tcl`) has not run.
- Clock skew over all sinks is 75.1 ps at SS against the project's own bound of 60 ps; the balance buffers raised the mean insertion delay by about 85 ps.
- Spare cells are 1.99% of standard-cell area after global routing, just under the 2% floor, because hold repair and the balance buffers grew the other cells.
- The B stepping.
- Known weaknesses are listed with the table of runs in runs/.

## Building

The project needs the machine's `signoff` command, which is its sign-off and which nothing here wraps or copies, and Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on a clean checkout: `signoff run --only lock,design,bench,coverage,mutants`, `make sim` with the clock gate check, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, and the four-state reset simulation |
| `make signoff` | every stage to GDS and the hand-off views, the whole `signoff run`, and the project's own checks; takes hours |
| `make final` | every stage through the GDS into `build/rcc/` |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place`, `cts`, `global_route`, `detail_route` | one stage and what it needs; a stage is redone when the content of its inputs changes |
| `make detail_route ROUTE_ITERATIONS=N` | detailed routing on `ROUTE_THREADS` threads (14), stopped after iterations 0 to N instead of the tool's 64; iterations 0 and 1 took 59 and 95 minutes (record 09) |
| `make views` | Liberty and SPEF for each corner, the abstract LEF, netlist, GDS and constraints in `build/rcc/views/` |
| `make sim` | the testbench on the RTL with Verilator (`TEST=name` for one run), with a check bound into every clock gate that an enabled gate receives its clock edge |
| `make model` | the Murphi models, outside CI |
| `make own-checks` | utilization, SLVT, spares, clock, L1 slack, scan shift and four-state reset on the final netlist, and idle power, on `OWN_DB` (default `build/rcc/6_final.odb`) |
| `make check-reset`, `check-reset-gates`, `check-scan`, `check-floorplan` | the project's own checks of the RTL, the synthesized netlist and the placed database |

`build/` holds every generated file and is not committed. On this machine `make ci` took 28 to 32 minutes from a clean checkout (mutation check 7 minutes, flow through global placement 20 to 23), the last time at commit 96d370e: 5 passed, 0 failed. The `make sim` step was added after that run.
