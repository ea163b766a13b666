# Snakefly-RCC

Snakefly-RCC is the reduction cache in each port of a 64-port HPC switch. During collectives it merges fetch-and-add requests that share a destination and an address within a combine window, sends one merged add per list to the crossbar, and splits the returned value into one response per member, each member getting the fetched value plus the sum of the operands ahead of it. It accepts one request and emits one response per cycle at 900 MHz. The block is flat in ASAP7, with 17 SRAM macros (`fakeregfile_128x64`) and 67,778 standard cells after routing, the clock ECO and two rounds of the timing ECO (record 32).

<img src="runs/figures/floorplan_1282312.png" height="360" alt="Floorplan: four macro columns with the logic channel between the second and third, standard cells around them, ports marked on the edge they use">

Floorplan of the routed block of record 32 (die 118.1 x 236.0 um, west and east the long edges), from `make floorplan-image`: the macro columns (tag, acc, wlp, wlm with res), the logic channel, the standard cells without fill, and the ports by edge (ingress and responses west, crossbar requests and results east, clock and reset north, scan south). The routed layout of the same database is runs/figures/final_1282312.png.

## Targets and results

The figures are from record 32, a new layout of both steppings in which the flow holds every clock path pin within the SDC's 90 ps transition limit, which the timer does not apply and sign-off's `electrical` check does not judge, and which record 31's layout broke at 37 pins at SS. `make global_route` and `make final` built the A stepping at the flow of commit 1282312 from record 31's placement rebuilt at 30c1bb5 (synthesis to placement unchanged), `make -j3 views b-gds b-synth` and `make signoff-record` followed at fb37f37, and `make signoff` at commit 6535c32 rebuilt nothing and ran `signoff run --release` for `rcc` and `rcc_b` with the own checks beside them. Both release runs end **SIGNOFF PASS** (`rcc` 29 checks, `rcc_b` 30), and every own check passes but idle power at SS, which stands in signoff/pending, so the target ended with exit status 2 after 50 minutes. `make check-electrical` and `make b-electrical` pass in all six sessions. Later commits change documents and comments in flow/library.tcl, which every stage hashes, flow/clock_slew.tcl and flow/clock_eco.tcl, so `make` after them rebuilds from synthesis. The library comment stated that the flow held clock slew through the timer, which record 32 found untrue. Timing figures are sign-off's, on extracted wires with 5% OCV. Figures that rest on the macro's typical-only timing and power view are estimates.

| Target (specification) | Measured, A stepping | Run |
|---|---|---|
| Core clock 1111 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | +5.8 ps (`first_push_valid_reg` into the split unit's `next_tail[0]_reg`) | record 32 |
| Hold, 8 ps uncertainty, also at FF | +5.1 ps at FF in both modes (`slot_release_index[21]_reg` into the slot pool), +10.8 ps at SS (`in_flit[28]` into its L0 register); after the first timing ECO round -0.5 ps at SS (flow report), mended by the second round | record 32 |
| Scan shift clock 100 MHz | +441.5 ps setup at SS; every register timed in shift mode, hold as above | record 32 |
| L1 hit and allocate path keeps 60 ps for the B stepping | +540.8 ps through the kept L1 combine enable (`make check-l1-slack`) | record 32 |
| One request per cycle (`bench_requests_per_cycle` at least 1.0) | 1.0 (sign-off goal) | record 32 |
| First response at most 8 cycles after its result | held in every run (bench assertion), and in the gate-level runs of the synthesized and final netlists (sign-off `gatesim`, 20 of 20) | record 32 |
| Closes and further members not starved | with `in_valid` high in every cycle, merged adds reach the crossbar within the interface note's bound (longest 89 cycles after the window at one flit in 3.5 cycles), and further members behind a configuration read in every cycle within theirs, `19k + 28` transfers from the response queue for the `k`-th member walked since the list's result (longest 485 cycles from the list's result, with `rsp_ready` high in 90% of cycles); before the change 9 of 9 lists and 23 of 32 members waited until the stream stopped | record 30 |
| About 50,000 cells, `QUEUE_DEPTH` 4 to 12 | 60,732 cells after synthesis at `QUEUE_DEPTH` 8 (sign-off's `synth_cells`; about 9% over the estimate, nothing padded or cut); 67,778 standard cells after the timing ECO | record 32 |
| Outline 1:2, west and east long, 52% starting utilization with spares | die 118.1 x 236.0 um (27,869 um2, height over width 1.998); 57.0% routed | record 32 |
| Spare cells 2 to 3% of standard-cell area, spread | 2.48%, every row point within 13.2 um of a cluster (`make check-spares`) | record 32 |
| SLVT at most 25% of cells | 3.82% (`make check-slvt`) | record 32 |
| Full scan, 16 chains | 10,561 scan flops in 16 chains of 660 and 661, ordered by the clock tree; shift through every chain of the final netlist (`make check-scan-final`) | record 32 |
| Standard-cell idle power at most 15% of full load, at SS | **missed**: 19.7% (3.472 of 17.630 mW, extracted parasitics, `make check-idle-power`; 20.1% on record 31's layout, whose balance stage left 342 buffers against 263 here); listed in signoff/pending | record 32 |
| Clock slew within 60 ps (sign-off `clocks`) | 36.7 ps worst at TT, 0 of 10,561 register clock pins over | record 32 |
| Transition within the SDC's limits: 90 ps on clock paths, 250 ps elsewhere, in both modes at SS, TT and FF | every clock path pin within 90 ps, worst 85.7 ps at SS, 65.1 ps at TT and 62.8 ps at FF; no pin over the Liberty's or the SDC's slew, capacitance or fanout limits (`make check-electrical`, which sign-off's `electrical` check does not replace, since it leaves out the SDC's clock path limit); record 31's layout had 37 clock path pins over at SS, 11 at TT and 10 at FF | record 32 |
| Port registers near the mean clock arrival (30 ps) | 827 port registers within 23.3 ps of the register mean at SS, 13.1 ps at FF; skew over all sinks 52.6 ps at SS and 39.5 ps at FF against the project's own 60 ps (`make check-clock`), after the clock ECO (113.5 ps before it) | record 32 |
| Signal routing on M1 to M7 | M2 to M7, 679 mm; the router reached 0 violations after seven iterations and 22 minutes on 12 threads (15,363 after the first); the clock ECO's 123 nets and the two timing ECO rounds' 204 and 8 were routed alone; sign-off `routing` found 0 opens, shorts and rule violations | record 32 |
| Static IR drop within 3% per rail | VSS 1.71% (12.0 mV), VDD 1.62% (11.4 mV) (sign-off `ir`, bumps alternating VDD and VSS at 50 um, as in the integration notes); 3.02% on VSS before the channel's extra M5 pair (record 31) | record 32 |
| DRC, LVS, antennas | sign-off `drc` passes on its 58 sampled windows of 288 (34,407 markers in the 16 rules that stock blocks break too); `lvs` passes (metal and vias traced to the cells' pins, as ASAP7 has no LVS deck); the kit has no antenna rules, and the router's own check found none | record 32 |
| Standard-cell and macro power | 51.5 mW on the workload's busy window at TT, 30.8 mW of it in the macros (estimate) | record 32 |

| Target, B stepping (specification) | Measured, B stepping | Run |
|---|---|---|
| Saturating add and sticky error flag as a metal-only ECO, each change at most 30 gates, spares only | saturating add 1 spare gate, sticky error flag 2 spare gates and a spare scan flop on the ungated clock and a scan chain; 4 spares and 11 nets in all, 10 nets rerouted alone; no cell added, moved or resized, clock tree unchanged (sign-off `frozen` 8 of 8, `goals` 7 of 7) | record 32 |
| B netlist equivalent to the patched RTL | sign-off `equiv` against the B RTL synthesized by the A flow's script | record 32 |
| Layers below M1 unchanged | XOR clean against the A GDS (`make b-xor`), and a moved cell in a scratch copy is caught | record 32 |
| Core clock 1111 ps at SS, hold at FF | +5.8 ps setup, +5.1 ps hold at FF; the ECO's nets at least +202.1 ps setup and +32.3 ps hold (`make b-timing`) | record 32 |
| Static IR drop within 3% per rail | VSS 1.72% (12.0 mV), VDD 1.61% (sign-off `ir`) | record 32 |
| Transition within the SDC's limits in both modes at SS, TT and FF | every clock path pin within 90 ps, worst 85.7 ps at SS (`make b-electrical`) | record 32 |
| Routing | sign-off `routing` clean, and no new rule violation in the bands around the rerouted wires (`make b-route-check`) | record 32 |
| Scan and reset | shift through every chain and four-state reset on the B netlist | record 32 |
| Power | 51.3 mW on the busy window at TT (estimate) | record 32 |

signoff/pending lists the one miss above, idle power at SS. The B stepping's patches and metal ECO were redone on the new layout; they apply unchanged, and no ECO script or patch became unneeded. Record 31's layouts are those of commit 30c1bb5, whose `make final` rebuilt record 31's A layout in record 32 (same router counts and clock figures). The patches that applied to the RTL before commit cf1dd6c, and the A and B layouts of release 2.1 (record 29), are those of commit 5186bac, where `make signoff` rebuilds them; record 30's layouts are those of commit 6d5afb1.

## Status

RTL freeze is declared at commit ea34547. Since then an RTL change needs a reason from a report, a review or a failing test, written in its commit and in runs/. Three changes have been made since. Unit clock gates ahead of the bank gates (commit 96d370e) answer the idle power miss that `make check-idle-power` reported (records 07 and 08), and pass the bench, coverage, mutants and a co-simulation against the frozen RTL. In commit 7d59ecc each list checks a returned result against its own state instead of the return stage's table read, for record 13's worst setup path. `make check-accept-equiv` proves that the return stage and wait list behave exactly as before, and the bench, coverage and mutants pass (record 14). In commit cf1dd6c a close, or the walk of further members with no response credit, that has seen 16 entries of its queue freed to the ingress channel while it waited holds `in_ready` low until it takes the next one. It answers closes and further members starved by a full-rate stream of single requests or configuration reads (the bench's claims phases, record 30), and the bench, coverage and mutants pass on it.

Closed:

- The Snakefly-RCC specification, interface note, integration notes and design review table (in doc/), with two Murphi protocol models (`make model`). Each review finding names the run that covers it, and those runs pass.
- The whole RTL, with the three nets of the B stepping kept by name (L1 combine enable, the return stage's drop, `STATUS` bit 0) and the egress and response queues sharing one module.
- A self-checking testbench with a reference model (ten runs, about 30 s together; the `resources` run ends with the claims phases, merged adds behind full-rate single requests and further members behind a configuration read in every cycle, checked against the interface note's bounds, record 30; the `results` run sends a result to every list ID in every state that waits for none, record 18), and two checks bound into the design under `make sim`: a gate enabled at a clock edge must receive that edge, and no clock gate may pass an edge while the port is idle. The `throughput` run ends with a new key opened while a close waits at the head, blocked by joins to its way, which must take another way and leave as one merged add (record 32). With the lookup's way preference removed, a fault that every earlier run passed, it fails there, and `make sim-mutants` (in CI) shows that. Coverage is 100% of lines and of branches, with one exclusion and its reason. Mutants caught by sign-off on the RTL of commit 7d59ecc: 29 of 30 and 19 of 20 (default draw; survivors 12 and 104 only open a clock gate more often, runs/). On the B stepping's patched RTL the draw of record 20 left 8, 26, 30 and 99 as well; bench steps added after release 1.0 (commit 10c566b) catch them, and `signoff run --only bench,mutants` of both steppings on that bench gives 29 of 30 and 19 of 20 with 12 and 104 left (runs/, known weaknesses). The seed 2 draw on the RTL of 7d59ecc gave 29 of 30 and 17 of 20, and with the `resources` step of commit 344c4f5, which catches its draw 5 in the scanner's close pick, it gives 30 of 30 and 17 of 20 (runs/, known weaknesses). On the unit-gated RTL before it, 29 of 30 and 17 of 20 (seed 2) and 26 of 30 and 16 of 20 (seed 3).
- Constraints for the `func` and `shift` modes, and the flow to GDS: synthesis, floorplan, power grid, scan flops, spares, global placement with chain stitching, placement, clock tree with split and sized clock gates, one buffer behind each gate and balance buffers, a second stitch by leaf, global routing with repair, fill, detailed routing to convergence with a snapshot after every iteration, the clock ECO and two rounds of the timing ECO on the routed database with their nets routed alone (the second on the first one's extraction, record 30), the GDS, and the hand-off views of each stepping (`make views`, `make b-views`: GDS, LEF and netlist, and for each corner the Liberty, the SPEF and a stand-alone SDC of each mode with the port budgets as figures), read back and timed alone by `make views-check` (integration notes, section Hand-off views).
- Detailed routing to zero violations in 52 minutes (record 20), and in 24 minutes on record 31's layout. The clock tree of record 16 leaves 11 nets with the tree builder's double-spacing rule where the tree before it left 2,543, and the router's iteration 0 fell from over two hours to 17 minutes.
- Record 32's layout of both steppings (flow of commit 1282312, sign-off at 6535c32): `make signoff` gives SIGNOFF PASS under `--release` for `rcc` (29 checks) and `rcc_b` (30 checks), and every own check passes beside them but idle power at SS, which stands in signoff/pending. Every clock path pin of both steppings is within the SDC's 90 ps at SS, TT and FF in both modes (85.7 ps worst, `make check-electrical` and `make b-electrical`), where record 31's layout had 37 pins over at SS, 11 at TT and 10 at FF. The flow's clock slew stage sizes up tree drivers, splits loads or adds repeaters against 75 ps at SS on placement estimates, and the clock ECO puts a buffer beside a gate whose routed wire is over 80 ps. The skew over all sinks came to 52.6 ps at SS and the balance stage left 263 buffers (342 before).
- Record 31's layout of both steppings (build and sign-off at commit cc8c97c): `make signoff` gives SIGNOFF PASS under `--release` for `rcc` (29 checks, 24 minutes) and `rcc_b` (30 checks, 25 minutes), and every own check passes beside them but idle power at SS, which stands in signoff/pending. Static IR drop on both rails of both steppings is within 3% (VSS 1.72% on `rcc`), after an extra M5 pair in the logic channel (3.02% before), and the clock skew and port registers are within their bounds (above).
- Release 2.1 of the layout before record 30 (record 29, commit 8c867b9): one `make signoff` from a clean checkout builds both steppings to GDS (A GDS after 2 h 32 min, last B input after 3 h 11 min), gives SIGNOFF PASS under `--release` for `rcc` (42 minutes) and `rcc_b` (48 minutes), passes every own check beside them and ends with exit status 0 after 4 h 42 min. This meets the sign-off criterion in one invocation.
- Release 2.0 (records 26 and 28): from an empty build folder, the chain to the A stepping's GDS takes 2 h 49 min and to the last B input 3 h 26 min; `signoff run --release` gives SIGNOFF PASS for `rcc` (49 minutes) and for `rcc_b` (51 minutes), and `make own-checks`, `views-check`, `b-views`, `b-checks` and `b-timing` pass beside them. That release took two invocations on one build folder (record 28).
- Release 1.0 (commit fa5dfca, record 22): `make signoff` from a clean checkout builds both steppings to GDS in 2 h 40 min, and gives SIGNOFF PASS for `rcc` and for `rcc_b`, with `--release` passing for each. The build reproduces record 20's database exactly. The whole target took 5 h 42 min and ended with an error, because the own clock check failed (closed since by the clock ECO, record 26). signoff/pending has no `rcc` or `rcc_b` row of the command's checks.
- The B stepping as a metal-only ECO of that database: `signoff run signoff/rcc_b.toml` gives SIGNOFF PASS, and `make b-checks`, `make b-timing` and `make b-views` pass on it (release 1.0). The same holds for the B stepping of record 26's database with the clock ECO (its first sign-off run failed only on the B bench copy that the hand-run chain had not made; the second passed).
- Skew over all sinks within the project's own 60 ps and port registers within 30 ps of the mean on record 32's signed-off layout: 52.6 ps and 23.3 ps at SS, 39.5 ps and 13.1 ps at FF (56.5 ps and 20.4 ps at SS on record 31's, 57.3 ps at SS on record 26's, 124.5 ps in release 1.0). The balance stage ends a chain in front of more than four loads with a BUFx12f, and a clock ECO on the routed database (`make clock_eco`, records 25, 26 and 31) reads the routed arrivals from the extraction, puts a buffer beside each late gate placed 40 um or more from its buffer and beside each gate whose routed wire to its buffer is over 80 ps at SS (record 32), takes out a balance buffer whose latest sink is late when its routed delay leaves its earliest register at -16 ps or later, and delays the early macro clock pins and leaf buffers (71 cells, 140 nets routed alone on record 31); the timing ECO starts from its database. Records 09, 12, 16 and 21 had tried to balance the tree before routing. The ECO route keeps a released net with the net it blocked, and a short left after its last pass fails the stage (record 26).
- Clock slew within sign-off's 60 ps, the scan port buffers after the second stitch, and the spread of spares, each mended at its cause (gates split by span, macro gates beside their pins, long clock nets split after the tree, spare clusters added for reach).
- Scan chains ordered by the clock tree (2,672 hold cells after the tree against 7,823 before the ordering in record 12, and 1,705 with the tree of record 16).
- The B stepping's two changes as patches on a copy of the RTL (`make b-rtl`: saturating add in 1 gate, sticky error flag in 2 gates and a spare flop), its bench and model as patches (`make sim-b`: the ten A runs and two B runs pass; both B runs fail on the A RTL; 17 of 17 hand-drawn mutants of the patched RTL caught, four of them forms of the B draw's survivors and one the form of the seed 2 draw's survivor in the close pick; eco/README.rst and eco/README-bench.rst), and the metal ECO on the routed A database (`make b-eco`: 4 spare cells, 11 nets, its 10 nets rerouted alone).
- Own checks under make, each seen to fail once on a bad input: four-state reset on RTL and netlists, scan shift through every chain, floorplan and scan targets, utilization, SLVT share, spares, clock skew and port registers (counted by the timer, as sign-off counts them), slew, capacitance and fanout against the Liberty and the SDC as written in both modes at every corner (sign-off's `electrical` check does not apply the SDC's clock path limit, record 32), L1 slack for the B stepping, and idle against busy power (`make own-checks`).
- CI (`make ci`) with coverage and mutants from the RTL freeze on, `make sim` with the clock gate and idle checks, `make sim-b` and `make sim-mutants`, beside the flow through global placement. At commit ff06263, `env -i PATH="$PATH" FLOW_HOME="$FLOW_HOME" PDK_ROOT="$PDK_ROOT" HOME=<empty folder> bash -c 'time bash .ci/run'` on a fresh clone with `build/` linked to an empty folder passed 8 of 8 in 9 min 24 s, with a sign-off run of record 32's B stepping beside it; later commits change documents, the pending list, the recorded figures and comments in flow scripts only. At commit 737e174, `env -i PATH="$PATH" FLOW_HOME="$FLOW_HOME" PDK_ROOT="$PDK_ROOT" HOME=<empty folder> bash -c 'time bash .ci/run'` on a fresh clone with `build/` linked to an empty folder passed 7 of 7 in 7 min 55 s with nothing else running; at commit c1dd04a it passed in 12 min 17 s with a sign-off run of record 31 beside it, and at 8045d3f in 12 min 24 s; later commits change documents only. It passed 7 of 7 in 17 min 28 s on a clean clone of commit 7d0da42 with an empty HOME, under the 20-minute aim, with another flow run beside it (record 24, later run); one run of 20 min 11 s on the same commit and 22 min 17 s at commit 51145c1 came before it. Global placement is most of it, and about 12 minutes of that are the placer's two timing-driven rounds, which set the placement of the signed-off block and stay.

Open:

- Idle power at the slow corner, where the requirements set it: 19.7% of busy standard-cell power against 15% on record 32's A database (3.472 of 17.630 mW); 20.1% on record 31's and 21.6% on record 30's. Of the idle power, 1.31 mW is leakage, which the kit's SS cells draw at about 8 to 12 times the TT figure, and 1.33 mW the clock distribution ahead of the gates (0.51 mW in 255 balance buffers, 0.49 mW in the root tree). No attempt at the slow corner has been made; leakage recovery with RVT cells on paths with slack and fewer balance buffers are the candidates (signoff/pending).
- Hold cells are not in the hundreds: 1,705 after the tree and 197 more at global routing. By the pin they delay, 557 are on input port paths (the port budgets count from a reference register, and the hold check pays the 5% derate on both its clock and the capturing one), 436 on shift paths (uncertainty and margin against a short clock-to-QN), 269 at macro pins and the rest on register paths. Records 12 and 16 took them from 7,823 to 1,705 with chains ordered by the clock tree and one buffer behind each gate, and record 21's trial of input capture registers clocked 15 ps early saved only 30.
- The split unit's pending-gate enables still use the return stage's 128-way table read (+5.9 ps at global routing). The routed block of record 31 closes setup by +5.8 ps after the clock ECO and the timing ECO, so the margin for later ECO rounds rests on that stage.
- After the ECO route's last pass only a short fails the stage; other rule markers against held wires are left to sign-off's `routing` check. The B stepping's route on record 26's database ends with two end-of-line keep-out markers of that kind; sign-off `routing` of the B layout passed with them. Read by hand on the finished B layout (record 28, section After the release): both sit at a line end of a rerouted net (`net10804` on M2, `u_lookup.l1_combine_enable` on M3), the router's checker over that band of the finished layout reports no marker there, and their other sources were the scratch copy's obstructions, which were not kept, so the held shapes they stood for were not recovered.
- Known weaknesses are listed with the table of runs in runs/.

## Building

The project needs the machine's `signoff` command, which is its sign-off and which nothing here wraps or copies, and Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on a clean checkout: the flow through global placement on 10 threads, then `signoff run --early` on the placed database on 6 jobs beside the func and shift reports, the floorplan and scan check and the four-state reset simulation, while `signoff run --only lock,design,bench,coverage,mutants`, `make sim` with the clock gate and idle checks, `make sim-b` and `make sim-mutants` run beside the flow |
| `make signoff` | both steppings to GDS with their views, one whole `signoff run --release` of `signoff/rcc.toml` and of `signoff/rcc_b.toml` (the release bars, whose record check compares the figures with the committed runs/signoff.csv; until commit c88b6cf a record run and then a release run of each), and the project's own checks on both, which run beside the sign-off runs; the sign-off runs go one at a time, since two of them and the own checks together ran this machine's 47 GB out of memory (record 20). From a clean checkout it took 3 h 11 min to the last B input, 42 and 48 minutes for the two release runs, and 4 h 42 min in all (record 29) |
| `make signoff-record` | both steppings' figures written to runs/signoff.csv by `signoff run --record`, in runs of their own (the command refuses `--record` in a release run) |
| `make final` | every stage through the GDS into `build/rcc/` |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place`, `cts`, `global_route`, `detail_route` | one stage and what it needs; a stage is redone when the content of its inputs changes |
| `make detail_route` | detailed routing on `ROUTE_THREADS` threads (12) to convergence, with a snapshot after every iteration in `build/rcc/route_snapshots`; `ROUTE_RESUME=N` goes on from the snapshot after iteration N with one pass over every worker first, and writes no snapshots itself; `ROUTE_SCHEDULE=repair` goes from iteration 0 to the repair iterations (no snapshots, no time saved in record 15). The router reached zero violations in 52 minutes in record 20. Give the router's threads as `ROUTE_THREADS`: `THREADS` on make's command line overrides it |
| `make clock_eco` | the clock ECO on the routed database from its extraction (`build/rcc/5_2_clock.odb`) on `ECO_THREADS` threads (12), its nets routed alone |
| `make eco` | the timing ECO on the clock ECO's database (`build/rcc/5_3_eco.odb`) on `ECO_THREADS` threads (12) |
| `make eco2` | the timing ECO's second round on the first round's database and extraction (`build/rcc/5_4_eco.odb`), which the finish stage reads |
| `make views` | the hand-off views in `build/rcc/views/` with a manifest: Liberty, SPEF and the SDC of both modes for each corner, the abstract LEF, netlist and GDS; `VIEWS_FROM` names another routed database's folder |
| `make views-check`, `views-check-fault` | each view read back without the database: netlist, SPEF and SDC timed alone against the database's slack, the Liberty views, the LEF and GDS against the DEF; the fault target must see a cut SPEF and a swapped fast view fail |
| `make b-views` | the same views and check for a routed B database (`B_VIEWS_FROM`) in `build/rcc_b/views/` |
| `make floorplan-image` | the README's floorplan picture from the final DEF (`IMAGE_FROM`) |
| `make sim` | the testbench on the RTL with Verilator (`TEST=name` for one run, `TEST=claims` for the claims phases alone), with a check bound into every clock gate that an enabled gate receives its clock edge |
| `make sim-mutants` | hand-written mutants of the A RTL (tb/bench_mutants.sh), each built in `build/tb/mutants` and run on the runs aimed at it; every one must fail a run |
| `make b-rtl`, `make sim-b` | the B stepping's RTL (patches in eco/rtl applied to a copy in `build/b`) and its bench with the two B runs (patches in eco/tb); `make sim-b-on-a` and `make sim-b-mutants` show the B runs fail on the A RTL and on mutants |
| `make model` | the Murphi models, outside CI |
| `make report-idle-power` | idle and busy power by cell class, from the work folder of `check-idle-power` (record 27) |
| `make own-checks` | utilization, SLVT, spares, clock, electrical, L1 slack, scan shift and four-state reset on the final netlist, and idle power, on `OWN_DB` (default `build/rcc/6_final.odb`) |
| `make check-electrical` | slew, capacitance and fanout on `OWN_DB` against the Liberty and the SDC as written, `func` and `shift` at SS, TT and FF, one session each, every clock path pin against the SDC's clock path limit; `make b-electrical` runs it on the B database |
| `make check-reset`, `check-reset-gates`, `check-scan`, `check-floorplan` | the project's own checks of the RTL, the synthesized netlist and the placed database |
| `make check-accept-equiv` | the proof that the wait list of commit 7d59ecc, which checks a returned result against each list's own state, behaves as that of 31f1b13 beside the return stage (record 14); `ACCEPT_LIST` names another wait list to try |

`build/` holds every generated file and is not committed. At commit 7d0da42, `env -i PATH="$PATH" FLOW_HOME="$FLOW_HOME" PDK_ROOT="$PDK_ROOT" HOME=<empty folder> bash -c 'time bash .ci/run'` on a fresh clone with `build/` linked to an empty folder passed 7 of 7 in 17 min 28 s, with a flow run from synthesis to detailed routing beside it (record 24, later run). At commit 51145c1 the same run took 22 min 17 s, and on a clean clone of commit 347d85e 24 min 38 s, both with other jobs beside them. Commit 51145c1 checks the two supplies side by side, finds the spares' coverage faster and runs the early sign-off beside the reports, and it writes the same databases through global placement byte for byte. Earlier runs took 25 min 1 s at commit c96e6e2 with the machine otherwise idle, and 26 min 53 s and 30 min 58 s at commits a1db647 and 5bdcf9a with other jobs beside them.
