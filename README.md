# Snakefly-RCC

Snakefly-RCC is the reduction cache in each port of a 64-port HPC switch. During collectives it merges fetch-and-add requests that share a destination and an address within a combine window, sends one merged add per list to the crossbar, and splits the returned value into one response per member, each member getting the fetched value plus the sum of the operands ahead of it. It accepts one request and emits one response per cycle at 900 MHz. The block is flat in ASAP7, with 17 SRAM macros (`fakeregfile_128x64`) and about 62,000 placed standard cells.

<img src="runs/figures/place_c1a8232.png" width="180" alt="Placed block: four macro columns in two back-to-back pairs, logic west, east and in the channel">

Placed block at commit c1a8232 (die 118.0 x 236.0 um, west and east the long edges).

## Targets and results

Figures are from the runs named in the last column. Timing before the clock tree uses ideal clocks and placement parasitics, so it is an estimate, as is anything that rests on the macro's typical-only timing view.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 1111 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | -0.1 ps worst setup slack (TNS -0.1 ps) after placement; hold -13.6 ps at the fast corner, not yet repaired (no clock tree) | placement, c1a8232 |
| L1 hit and allocate path keeps 60 ps for the B stepping | +66 ps after placement | placement, c1a8232 |
| One request per cycle (`bench_requests_per_cycle` at least 1.0) | 1.0 over 10,000 cycles | bench `+test=workload`, c1a8232 |
| First response at most 8 cycles after its result | held in every run (bench assertion) | bench, all runs, c1a8232 |
| About 50,000 cells, `QUEUE_DEPTH` 4 to 12 | 54,416 logic cells, 60,176 in all, at `QUEUE_DEPTH` 8 (about 9% over); 62,090 placed | synthesis, c1a8232 |
| Outline 1:2, west and east long, 52% starting utilization with spares | die 118.0 x 236.0 um, 52.6% at the floorplan | floorplan, c1a8232 |
| Spare cells 2 to 3% of standard-cell area | 2.46%, 165 clusters with a spare scan flop each, all on the ungated clock | global placement, c1a8232 |
| SLVT at most 25% of cells | 3.6% after placement | placement, c1a8232 |
| Full scan, 16 chains | 10,521 flops in 16 chains of 657 and 658, balanced and checked | `make check-floorplan` and `make check-scan` (shift through every chain), c1a8232 |
| Signal routing on M1 to M7 | not routed yet (flow setting M2 to M7) | open |
| Static IR drop within 3% per rail | not measured yet | open |
| Idle standard-cell power at most 15% of full load | not measured yet | open |
| DRC, LVS, antennas, sign-off timing with extracted parasitics | not run yet | open |

## Status

Closed:

- The Snakefly-RCC specification, interface note, integration notes and design review table (in doc/), with two Murphi protocol models (`make model`).
- The whole RTL, a self-checking testbench with a reference model (ten runs, about 6 s together), coverage above 90% of lines and branches, and 29 of 30 mutants caught (19 of 20 in control logic) in the draw of commit effbe88.
- Constraints for the `func` and `shift` modes, and the flow through placement: synthesis, floorplan, power grid, scan flops, spares, global placement with chain stitching, and placement.
- Own checks: the four-state reset simulation on RTL and netlist (`make check-reset`, `make check-reset-gates`), the scan shift simulation through every chain (`make check-scan`), and the floorplan and scan target check (`make check-floorplan`).

Open:

- Clock tree, hold repair, routing, GDS and a whole `signoff run`. The design is not signed off.
- The project's checks of utilization after routing, clock skew and insertion delay, SLVT share on the final netlist and idle against sustained power.
- RTL freeze is not declared.
- The B stepping.
- Known weaknesses are listed with the table of runs in runs/, and the run records there give the cause and fix of each decision.

## Building

The project needs the machine's `signoff` command, which is its sign-off and which nothing here wraps or copies, and Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on a clean checkout: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, and the four-state reset simulation |
| `make place` | every stage through placement into `build/rcc/` |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place` | one stage and what it needs; a stage is redone when the content of its inputs changes |
| `make sim` | the testbench on the RTL with Verilator (`TEST=name` for one run) |
| `make model` | the Murphi models, outside CI |
| `make check-reset`, `check-reset-gates`, `check-scan`, `check-floorplan` | the project's own checks |

`build/` holds every generated file and is not committed. On this machine `make ci` took about 28 minutes from a clean checkout (mutation check 5 minutes, flow through global placement 20).
