# Snakefly-RCC

Snakefly-RCC is the reduction cache in each port of a 64-port HPC switch. During collectives it merges fetch-and-add requests that share a destination and an address within a combine window, sends one merged add per list to the crossbar, and splits the returned value into one response per member, each member getting the fetched value plus the sum of the operands ahead of it. It accepts one request and emits one response per cycle at 900 MHz. The block is flat in ASAP7, with 17 SRAM macros (`fakeregfile_128x64`) and about 69,000 standard cells after the clock tree.

<img src="runs/figures/cts_ea34547.png" width="180" alt="Block after the clock tree: four macro columns in two back-to-back pairs, logic west, east and in the channel, M9 straps">

Block after the clock tree, RTL of commit ea34547 (die 118.0 x 236.0 um, west and east the long edges).

## Targets and results

Figures are from the runs named in the last column (records in runs/). Timing before detailed routing uses placement or global-route parasitics, so it is an estimate, as is anything that rests on the macro's typical-only timing view. The block has not been routed to the end yet, so it is **not signed off**.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 1111 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | +0.7 ps worst setup slack after the clock tree and repair; -9.7 ps (TNS -35.5 ps) after global routing and repair | first pass (record 06), RTL ea34547, flow a800db7 |
| Hold, 8 ps uncertainty, also at FF | -0.3 ps at the fast corner after the clock tree; -6.0 ps after global routing | first pass (record 06) |
| Scan shift clock 100 MHz | +446 ps setup, +3.9 ps hold (shift mode, after the clock tree) | first pass (record 06) |
| L1 hit and allocate path keeps 60 ps for the B stepping | +419 ps through the kept L1 combine enable (`make check-l1-slack`, clock tree database) | first pass, ea34547 |
| One request per cycle (`bench_requests_per_cycle` at least 1.0) | 1.0 | bench `+test=workload`, 88b875c |
| First response at most 8 cycles after its result | held in every run (bench assertion) | bench, all runs, 88b875c |
| About 50,000 cells, `QUEUE_DEPTH` 4 to 12 | 54,436 logic cells, 60,188 in all, at `QUEUE_DEPTH` 8 (about 9% over the estimate, nothing padded or cut); 69,227 after the clock tree and hold repair | synthesis and clock tree, ea34547 |
| Outline 1:2, west and east long, 52% starting utilization with spares | die 118.0 x 236.0 um, 52.6% at the floorplan, 58.0% after the clock tree | first pass |
| Spare cells 2 to 3% of standard-cell area, spread | 2.46% at global placement, 165 clusters, none more than 13.1 um from any row point; 2.08% of the grown cell area after the clock tree | `make check-floorplan`, `make check-spares`, ea34547 |
| SLVT at most 25% of cells | 2.9% | `make check-slvt`, clock tree database |
| Full scan, 16 chains | 10,521 flops in 16 chains of 657 and 658, shifted through every chain on the clock tree netlist | `make check-scan-final`, ea34547 |
| Standard-cell idle power at most 15% of full load | **23.9%** (4.94 of 20.66 mW, typical corner), a miss (record 07) | `make check-idle-power`, clock tree database |
| Clock skew and port registers near the mean | 64.2 ps over all sinks at SS (own bound 60 ps, a miss); port registers within 21.2 ps of the mean (30 ps allowed) | `make check-clock`, clock tree database |
| Signal routing on M1 to M7 | global routing on M2 to M7 without overflow (35% of capacity); detailed routing not finished (21,777 violations after its first iteration) | first pass (record 06) |
| Static IR drop within 3% per rail | not measured: needs the routed database | open |
| DRC, LVS, antennas, sign-off timing with extracted parasitics | not run: need the routed database | open |

A sign-off run of the checks that need no routing (`structure`, `crossings`, `equiv`, `rtl`, `gatesim`, `size`, `macros`, `grid`, `placement`) on the globally routed database of the first pass passed all nine after the flit formats' constant and ignored bits were listed (commit be5ef8b).

## Status

RTL freeze is declared at commit ea34547. Since then an RTL change needs a reason from a report, a review or a failing test, written in its commit and in runs/. One change has been made since: unit clock gates ahead of the bank gates (commit 96d370e), for the idle power miss that `make check-idle-power` reported (records 07 and 08). It passes the bench, coverage, mutants and a co-simulation against the frozen RTL. It has been through the clock tree stage only (record 08), so the layout figures above are those of the frozen RTL.

Closed:

- The Snakefly-RCC specification, interface note, integration notes and design review table (in doc/), with two Murphi protocol models (`make model`). Each review finding names the run that covers it, and those runs pass.
- The whole RTL, with the three nets of the B stepping kept by name (L1 combine enable, the return stage's drop, `STATUS` bit 0) and the egress and response queues sharing one module.
- A self-checking testbench with a reference model (ten runs, about 12 s together). Coverage is 100% of lines and 99.6% of branches, with one exclusion and its reason. Mutants caught: 30 of 30 and 20 of 20 (seed 1), 29 of 30 and 17 of 20 (seed 2), 27 of 30 and 17 of 20 (seed 3); the survivors are equivalent by the interface note, apart from one listed in runs/.
- Constraints for the `func` and `shift` modes, and the flow through global routing: synthesis, floorplan, power grid, scan flops, spares, global placement with chain stitching, placement, clock tree with split and sized clock gates, and global routing with repair. Detailed routing, fill, the GDS and the hand-off views are scripted (`make final`, `make views`); fill, netlist and GDS were tried on an unrouted database only.
- Own checks under make, each seen to fail once on a bad input: four-state reset on RTL and netlists, scan shift through every chain, floorplan and scan targets, utilization, SLVT share, spares, clock skew and port registers, L1 slack for the B stepping, and idle against busy power (`make own-checks`).
- CI (`make ci`) with coverage and mutants from the RTL freeze on.

Open:

- Detailed routing does not finish in a session (record 06). Without a routed database there is no GDS, no whole `signoff run`, no IR, DRC or LVS figure, and the timing ECO stage (`flow/timing_eco.tcl`) has not run. These stand in signoff/pending.
- Idle power is 23.9% of busy against 15% on the frozen RTL. The root clock tree to the 985 clock gates draws most of it (record 07). The unit clock gates of commit 96d370e are the fix. At the clock tree stage they close setup and hold (+2.6 and +0.7 ps), but the skew doubles to 129.8 ps, the ingress L0 registers arrive 56 ps from the register mean (30 ps allowed), hold repair takes 7,125 cells. Idle power on that tree is 10.3% of busy, within the 15% (record 08).
- Clock skew over all sinks is 64.2 ps at SS against the project's own bound of 60 ps.
- Spare cells fall to about 2.1% of standard-cell area as hold repair adds cells, close to the 2% floor.
- Mutants in the unit gates' enables (three in the draw of commit 96d370e) survive the bench; the co-simulation that catches them is not a project check yet.
- The B stepping.
- Known weaknesses are listed with the table of runs in runs/.

## Building

The project needs the machine's `signoff` command, which is its sign-off and which nothing here wraps or copies, and Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on a clean checkout: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, and the four-state reset simulation |
| `make signoff` | every stage to GDS and the hand-off views, the whole `signoff run`, and the project's own checks; takes hours |
| `make final` | every stage through the GDS into `build/rcc/` |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place`, `cts`, `global_route`, `detail_route` | one stage and what it needs; a stage is redone when the content of its inputs changes |
| `make views` | Liberty and SPEF for each corner, the abstract LEF, netlist, GDS and constraints in `build/rcc/views/` |
| `make sim` | the testbench on the RTL with Verilator (`TEST=name` for one run), with a check bound into every clock gate that an enabled gate receives its clock edge |
| `make model` | the Murphi models, outside CI |
| `make own-checks` | utilization, SLVT, spares, clock, L1 slack, scan shift and four-state reset on the final netlist, and idle power, on `OWN_DB` (default `build/rcc/6_final.odb`) |
| `make check-reset`, `check-reset-gates`, `check-scan`, `check-floorplan` | the project's own checks of the RTL, the synthesized netlist and the placed database |

`build/` holds every generated file and is not committed. On this machine `make ci` took 28 to 32 minutes from a clean checkout (mutation check 7 minutes, flow through global placement 20 to 23), the last time at commit 96d370e: 5 passed, 0 failed.
