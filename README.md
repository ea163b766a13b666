# Snakefly-RCC

Snakefly-RCC is the reduction cache in each port of a 64-port HPC switch. During collectives it merges fetch-and-add requests that share a destination and an address within a combine window, sends one merged add per list to the crossbar, and splits the returned value into one response per member, each member getting the fetched value plus the sum of the operands ahead of it. It accepts one request and emits one response per cycle at 900 MHz. The block is flat in ASAP7, with 17 SRAM macros (`fakeregfile_128x64`) and 75,812 placed cells, taps included, in the routed database.

<img src="runs/figures/final_a54acdd.png" width="180" alt="Routed block: signal wires on M2 to M7 over four macro columns in two back-to-back pairs, pins on the west and east edges, M9 straps">

Routed block, RTL of commit 96d370e on the flow of commit a54acdd (die 118.0 x 236.0 um, west and east the long edges): the signal wires of M2 to M7 under the macros' outlines.

## Targets and results

Figures are from the runs named in the last column (records in runs/). The current figures are those of the first pass to GDS (record 10): the unit-gated RTL of commit 96d370e on the flow of commit a54acdd, timed with extracted parasitics by the whole `signoff run`. Figures that rest on the macro's typical-only timing and power view are estimates. The block is **not signed off**: the router stops after its second iteration and leaves violations in, and hold misses by 6.8 ps.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 1111 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | +1.0 ps worst setup slack (extracted, sign-off) | record 10, a54acdd |
| Hold, 8 ps uncertainty, also at FF | **-6.8 ps** at FF on 40 scan inputs (TNS -70.7 ps), a miss; the timing ECO that repairs it is not routed yet | record 10 |
| Scan shift clock 100 MHz | +449.2 ps setup; hold as in functional mode (the scan inputs), -6.8 ps at FF | record 10 |
| L1 hit and allocate path keeps 60 ps for the B stepping | +447.0 ps through the kept L1 combine enable (`make check-l1-slack`, extracted) | record 10 |
| One request per cycle (`bench_requests_per_cycle` at least 1.0) | 1.0 (sign-off goal) | record 10 |
| First response at most 8 cycles after its result | held in every run (bench assertion), and in the gate-level runs of the final netlist | record 10 |
| About 50,000 cells, `QUEUE_DEPTH` 4 to 12 | 54,600 logic cells, 60,413 in all, at `QUEUE_DEPTH` 8 (about 9% over the estimate, nothing padded or cut); 75,812 placed cells in the routed database, taps, hold and clock cells included | record 10 |
| Outline 1:2, west and east long, 52% starting utilization with spares | die 118.0 x 236.0 um; 59.8% of the core in the routed database (`make check-utilization`) | record 10 |
| Spare cells 2 to 3% of standard-cell area, spread | **1.99%**, a miss; every row point within 13.2 um of a spare cluster (`make check-spares`) | record 10 |
| SLVT at most 25% of cells | 3.12% (`make check-slvt`) | record 10 |
| Full scan, 16 chains | 10,524 scan flops (spares included) in 16 chains of 657 and 658, shifted through every chain of the final netlist (`make check-scan-final`) | record 10 |
| Standard-cell idle power at most 15% of full load | 11.7% (2.599 of 22.132 mW, typical corner, extracted parasitics; `make check-idle-power`) | record 10 |
| Port registers near the mean clock arrival (30 ps) | within 28.4 ps at SS and 17.1 ps at FF over the project's 798 port registers (`make check-clock`); the sign-off command counts 826 and finds one 30.4 ps from the mean (its own limit is 55.6 ps); skew over all sinks 71.2 ps at SS against the project's own 60 ps bound, a miss | record 10 |
| Signal routing on M1 to M7 | M2 to M7, 650 mm of wire; the router stops after its second iteration with 2,129 of its own violations (1,466 rule violations and 93 shorts by sign-off's count) | record 10 |
| Static IR drop within 3% per rail | VDD within; **VSS 3.43%**, a miss, with 8 VSS bumps on the die against 15 VDD | record 10 |
| DRC, LVS, antennas | antennas clean; DRC 31 violations in 58 of 288 sampled windows; LVS 70 shorts, all among the router's violations | record 10 |
| Standard-cell and macro power | 53.1 mW on the workload's busy window at TT, 30.8 mW of it in the macros (estimate) | record 10 |

The whole sign-off run of record 10 gave `SIGNOFF FAIL` only because four pending rows were left over from before the routed database; signoff/pending now names exactly the checks that miss (routing, DRC, LVS, slack, clocks, electrical, IR) and the project's own misses.

## Status

RTL freeze is declared at commit ea34547. Since then an RTL change needs a reason from a report, a review or a failing test, written in its commit and in runs/. One change has been made since: unit clock gates ahead of the bank gates (commit 96d370e), for the idle power miss that `make check-idle-power` reported (records 07 and 08). It passes the bench, coverage, mutants and a co-simulation against the frozen RTL.

Closed:

- The Snakefly-RCC specification, interface note, integration notes and design review table (in doc/), with two Murphi protocol models (`make model`). Each review finding names the run that covers it, and those runs pass.
- The whole RTL, with the three nets of the B stepping kept by name (L1 combine enable, the return stage's drop, `STATUS` bit 0) and the egress and response queues sharing one module.
- A self-checking testbench with a reference model (ten runs, about 15 s together), and two checks bound into the design under `make sim`: a gate enabled at a clock edge must receive that edge, and no clock gate may pass an edge while the port is idle. Coverage is 100% of lines (591) and of branches (230), with one exclusion and its reason. Mutants caught on the unit-gated RTL: 29 of 30 and 19 of 20 (default draw), 29 of 30 and 17 of 20 (seed 2), 26 of 30 and 16 of 20 (seed 3); the survivors are listed in runs/.
- Constraints for the `func` and `shift` modes, and the flow to GDS: synthesis, floorplan, power grid, scan flops, spares, global placement with chain stitching, placement, clock tree with split and sized clock gates and balance buffers, global routing with repair, fill, detailed routing, the GDS and the hand-off views (Liberty and SPEF at three corners, LEF, netlist, SDC). A first whole sign-off run on the routed block (record 10): 19 checks pass, among them the bench on the final netlist, equivalence, the RTL proof, crossings, antennas, power and the grid.
- Idle power within its target on the unit-gated RTL.
- Own checks under make, each seen to fail once on a bad input: four-state reset on RTL and netlists, scan shift through every chain, floorplan and scan targets, utilization, SLVT share, spares, clock skew and port registers, L1 slack for the B stepping, and idle against busy power (`make own-checks`).
- CI (`make ci`) with coverage and mutants from the RTL freeze on, and `make sim` with the clock gate and idle checks.

Open:

- Detailed routing stops after its second iteration (2 h 55 min at 14 threads), so the routed database keeps 2,129 of the router's violations, and routing, DRC and LVS fail on them (record 10). A third full iteration costs another 1.5 hours; the remaining violations are to be repaired on the routed database, where the router starts from the existing wires.
- Hold misses by 6.8 ps at FF on 40 scan inputs. The timing ECO stage (`make eco`) repairs it with hold buffers, but its routing step did not finish within the session.
- Clock slew at TT on 83 clock pins (86.1 ps against 60), 65 of them spare scan flops that the balance buffers drive in scattered groups; 19 clock gate enables over the 0.25 ns slew limit at SS.
- Static drop on VSS 3.43% against 3%.
- Clock skew over all sinks 71.2 ps at SS against the project's own bound of 60 ps; spare cells 1.99% of standard-cell area against the 2% floor.
- The B stepping.
- Known weaknesses are listed with the table of runs in runs/.

## Building

The project needs the machine's `signoff` command, which is its sign-off and which nothing here wraps or copies, and Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on a clean checkout: `signoff run --only lock,design,bench,coverage,mutants`, `make sim` with the clock gate and idle checks, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, and the four-state reset simulation |
| `make signoff` | every stage to GDS and the hand-off views, the whole `signoff run`, and the project's own checks; takes hours |
| `make final` | every stage through the GDS into `build/rcc/` |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place`, `cts`, `global_route`, `detail_route` | one stage and what it needs; a stage is redone when the content of its inputs changes |
| `make detail_route` | detailed routing on `ROUTE_THREADS` threads (14), stopped after iterations 0 and 1 (`ROUTE_ITERATIONS=1`; 64 is the tool's own default); the two took 69 and 103 minutes (record 10) |
| `make eco` | the timing ECO on the routed database (`build/rcc/5_3_eco.odb`), not yet part of the chain to GDS |
| `make views` | Liberty and SPEF for each corner, the abstract LEF, netlist, GDS and constraints in `build/rcc/views/` |
| `make sim` | the testbench on the RTL with Verilator (`TEST=name` for one run), with a check bound into every clock gate that an enabled gate receives its clock edge |
| `make model` | the Murphi models, outside CI |
| `make own-checks` | utilization, SLVT, spares, clock, L1 slack, scan shift and four-state reset on the final netlist, and idle power, on `OWN_DB` (default `build/rcc/6_final.odb`) |
| `make check-reset`, `check-reset-gates`, `check-scan`, `check-floorplan` | the project's own checks of the RTL, the synthesized netlist and the placed database |

`build/` holds every generated file and is not committed. On this machine `.ci/run` took 30 minutes from a clean checkout with an empty HOME (mutation check and the rest of the sign-off function checks 5.5 minutes, `make sim` 3, flow through global placement 19), the last time at commit 4a93b2d: 6 passed, 0 failed.
