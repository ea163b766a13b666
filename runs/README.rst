Runs
====

Each row is one run of the flow, with 8 threads, from a clean build folder unless its record says otherwise. Timing is at the slow corner for setup and the fast corner for hold, in functional mode. Up to placement the clocks are ideal; from the clock tree on they are propagated. Parasitics come from placement or, at global routing, from the global routes, so every timing figure is an estimate until a routed database is extracted. Overflow is that of global routing and DRC the detailed router's count. Area is the standard-cell count and the utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - first synthesis (record 01)
     - c96b5ab
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 58,520 cells, 12,196 um2 with macros
   * - first global placement (record 02)
     - c96b5ab
     - global placement
     - -354.0
     - -205,135
     - -15.0
     - 
     - 
     - 60,848 cells, 53.3%
   * - first placement (record 02)
     - c96b5ab
     - placement
     - -195.9
     - -79,713
     - -15.2
     - 
     - 
     - 61,110 cells, 53.8%
   * - placement after the path fixes
     - 598d5c4
     - placement
     - -19.4
     - -19.4
     - -14.5
     - 
     - 
     - 61,793 cells, 53.3%
   * - placement after the reset fix (record 04)
     - c1a8232
     - placement
     - -0.1
     - -0.1
     - -13.6
     - 
     - 
     - 62,090 cells, 53.4%
   * - clock tree trials on the c1a8232 placement (record 05)
     - 6c6f458 to ea34547
     - clock tree
     - -75.5
     - -718
     - 3.5
     - 
     - 
     - 69,675 instances
   * - first pass to routing (record 06)
     - ea34547 RTL, a800db7 flow
     - clock tree
     - 0.7
     - 0.0
     - -0.3
     - 
     - 
     - 69,227 cells, 58.0%
   * - first pass to routing (record 06)
     - ea34547 RTL, a800db7 flow
     - global routing
     - -9.7
     - -35.5
     - -6.0
     - 0
     - 
     - 
   * - first pass to routing (record 06)
     - ea34547 RTL, a800db7 flow
     - detailed routing, stopped in the second iteration
     - 
     - 
     - 
     - 
     - 21,777 after the first iteration
     - 
   * - gates clustered by 20 (record 07)
     - 0f95251
     - clock tree
     - 0.7
     - 0.0
     - 1.3
     - 
     - 
     - idle power 18.9%, skew 116.8 ps
   * - routed pass of the unit-gated RTL (record 09)
     - 96d370e RTL, c26ecf5 flow
     - placement
     - 9.3
     - 0.0
     - -13.5
     - 
     - 
     - 62,025 cells, 53.3%
   * - routed pass of the unit-gated RTL (record 09)
     - 96d370e RTL, c26ecf5 flow
     - clock tree with balance buffers
     - 5.9
     - 0.0
     - -4.9
     - 
     - 
     - 73,807 cells, 59.4%, skew 75.1 ps
   * - routed pass of the unit-gated RTL (record 09)
     - 96d370e RTL, c26ecf5 flow
     - global routing
     - -5.8
     - -12.3
     - -2.6
     - 0
     - 
     - 74,414 cells, 59.8%
   * - routed pass of the unit-gated RTL (record 09)
     - 96d370e RTL, c26ecf5 flow
     - detailed routing, stopped in the third iteration
     - 
     - 
     - 
     - 
     - 20,872 after the first iteration, 2,129 after the second
     - 
   * - first pass to GDS (record 10)
     - 96d370e RTL, a54acdd flow
     - GDS, hand-off views and a whole sign-off run
     - 1.0 (extracted)
     - 0
     - -6.8 (TNS -70.7)
     - 0
     - 2,129 (router); sign-off: 1,466 rule violations and 93 shorts, 31 deck violations in 58 of 288 windows
     - 75,812 placed cells, 59.8%
   * - timing ECO on record 10's route (record 11)
     - 96d370e RTL, a54acdd flow to routing, d3a893a ECO
     - timing ECO, rerouted
     - 5.3 (extracted)
     - 0
     - 5.0 (TNS 0)
     - 
     - router: none left in the last pass; checker: 8 new violations on rerouted nets (2,158 after, 2,305 before)
     - 74,791 standard cells, 59.9%
   * - closure pass, clock-ordered scan (record 12)
     - 96d370e RTL, ea0ab4e flow
     - global routing
     - 6.4
     - 0
     - -3.0 (TNS -3.0)
     - 0
     - 
     - 69,914 cells, 58.8%
   * - closure pass, snapshot after routing iteration 0 (record 12)
     - 96d370e RTL, ea0ab4e flow
     - detailed routing, iteration 0 of a run to convergence (not finished)
     - 7.0 (extracted)
     - 0
     - 3.0
     - 0
     - 20,544 (router, iteration 0)
     - 69,914 cells, 58.8%
   * - second closure pass, clock slew and spares (record 13)
     - 96d370e RTL, 37498ad flow
     - global routing
     - 1.5
     - 0
     - 5.7
     - 0
     - 
     - 71,684 cells, 60.3%
   * - second closure pass, snapshot after routing iteration 0 (record 13)
     - 96d370e RTL, 37498ad flow
     - detailed routing, iteration 0 of a run to convergence (stopped in iteration 1)
     - -14.6 (extracted)
     - -142.8
     - -10.0
     - 0
     - 21,733 (router, iteration 0)
     - 71,684 cells, 60.3%
   * - list accept check, CI on a clean checkout (record 14)
     - 7d59ecc RTL, f26c194 flow
     - global placement
     - -21.0
     - -35.8
     - -13.9
     - 
     - 
     - 61,857 cells, 53.1%
   * - third closure pass, list accept check in each list (record 15)
     - 7d59ecc RTL, b865531 flow
     - global routing
     - 8.7
     - 0
     - 4.3
     - 0
     - 
     - 71,123 cells, 60.1%
   * - third closure pass, router iteration 0 (record 15)
     - 7d59ecc RTL, b865531 flow
     - detailed routing, iteration 0, then stopped at 20% of the first repair iteration
     - 
     - 
     - 
     - 0
     - 22,147 (router, iteration 0)
     - 71,123 cells, 60.1%
   * - clock tree study, taken flow (record 16)
     - RTL and placement of b865531, ac8d4c4 flow
     - clock tree
     - 18.0
     - 0
     - 9.5
     - 
     - 
     - 67,917 cells, 57.1%, 1,705 hold cells
   * - clock tree of record 16 merged, global routing on record 15's placement (record 16)
     - 7d59ecc RTL, b865531 placement, 5bdcf9a flow
     - global routing
     - 3.5
     - 0
     - 7.8
     - 0
     - 
     - 68,127 cells, 57.2%, 1,705 hold cells
   * - B reroute by the ECO loop, trial on the main pass's global route (record 17)
     - b865531 flow to global routing, 13fdb41 ECO
     - B stepping edit and reroute of its 10 nets
     - 
     - 
     - 
     - 
     - none after the first pass (router, in a design without other wires)
     - 4 spare cells, no cell added or moved
   * - routed pass with record 16's tree (record 20)
     - 7d59ecc RTL, 5bdcf9a flow to global routing, cafedaa routing
     - detailed routing, extracted
     - -8.1
     - -26.8
     - 3.2
     - 
     - 0 after iteration 4 (15,572 after iteration 0, in 17 minutes)
     - 68,127 cells, 57.2%
   * - routed pass with record 16's tree (record 20)
     - 7d59ecc RTL, 49cae70 ECO and finish
     - timing ECO, finish, ``signoff run`` of ``rcc``
     - 6.9
     - 0
     - 5.8
     - 
     - 0 (sign-off ``routing`` and ``drc``)
     - 68,130 cells, 57.2%, SIGNOFF PASS after the pending rows went
   * - B stepping on record 20's routed database (record 20)
     - 49cae70 flow, 4c87808 sign-off configuration
     - metal ECO, GDS, ``signoff run`` of ``rcc_b``
     - 6.9
     - 0
     - 5.8
     - 
     - 0 (sign-off ``routing``, ``make b-route-check``)
     - 4 spare cells, no cell added or moved, SIGNOFF PASS
   * - clock trials 1 and 2 on record 20's placement (record 21)
     - fa5dfca flow with runs/trials patches
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 2,042 and 1,889 hold cells, skew 64.6 and 66.4 ps at placement parasitics
   * - clock trial 3 on record 20's placement (record 21)
     - fa5dfca flow with runs/trials patches
     - global routing
     - 7.1
     - 0
     - -23.0 (shift), -11.8 (func)
     - 0
     - 
     - 68,236 cells, 57.2%, skew 81.9 ps, a port register 32.0 ps from the mean
   * - release 1.0: ``make signoff`` from a clean checkout (record 22)
     - fa5dfca
     - both steppings to GDS, four sign-off runs, own checks
     - 6.9
     - 0
     - 5.8
     - 0
     - 0 (router, sign-off ``routing``)
     - record 20's database again (same DEF); SIGNOFF PASS for ``rcc`` and ``rcc_b``, ``--release`` for both; own clock check fails
   * - CI time, ``.ci/run`` on a clean clone (record 24)
     - 51145c1
     - global placement
     - -110.0
     - -3,514.6
     - -14.6
     - 
     - 
     - 61,809 cells, 53.0%, the databases of the CI run of 347d85e byte for byte; 22 min 17 s against 24 min 38 s
   * - clock ECO in the chain (record 26)
     - a1e66df, 0330e37
     - final, sign-off
     - 5.1
     - 0
     - 5.1
     - 0
     - 0 (router, both ECO routes, sign-off ``routing``)
     - 68,284 cells, 57.2%; SIGNOFF PASS for ``rcc`` and ``rcc_b``; skew over all sinks 57.3 ps at SS, every own check passes
   * - release 2.0: ``make signoff`` from a clean checkout, two invocations on one build folder (record 28)
     - a303822 (build), dd29982 (sign-off)
     - both steppings to GDS, two release runs, own checks
     - 5.1
     - 0
     - 5.1
     - 0
     - 0 (router, both ECO routes, sign-off ``routing``)
     - record 26's database again (same DEF, GDS equal by XOR); SIGNOFF PASS under ``--release`` for ``rcc`` and ``rcc_b``; every own check passes
   * - release 2.1: one ``make signoff`` from a clean checkout (record 29)
     - 8c867b9
     - both steppings to GDS, two release runs, own checks
     - 5.1
     - 0
     - 5.1
     - 0
     - 0 (router, both ECO routes, sign-off ``routing``)
     - record 26's database again (same DEF, A GDS equal by XOR); SIGNOFF PASS under ``--release`` for ``rcc`` and ``rcc_b``; every own check passes; exit 0 in 4 h 42 min
   * - claims behind full-rate ingress, shift-mode timing, idle power at SS: a new layout (record 30)
     - 35ae9fd (build), 6d5afb1 (sign-off)
     - both steppings to GDS, two release runs, own checks
     - 5.3
     - 0
     - 5.0
     - 0
     - 0 (router, all ECO routes, sign-off ``routing``)
     - 68,263 cells, 57.1%; SIGNOFF FAIL under ``--release`` for ``rcc`` and ``rcc_b``, each only on VSS static IR (3.024% and 3.011%, in pending); own clock check (66.1 ps skew, one port register at 34.9 ps) and idle power at SS (21.6%) fail, in pending
   * - channel M5 pair, wide balance links, clock ECO by routed delays: a new layout (record 31)
     - cc8c97c (build and sign-off)
     - both steppings to GDS, two release runs, own checks
     - 5.8
     - 0
     - 5.0
     - 0
     - 0 (router, all ECO routes, sign-off ``routing``)
     - 67,925 cells, 57.0%; SIGNOFF PASS under ``--release`` for ``rcc`` and ``rcc_b``; VSS IR 1.72%; own clock check 56.5 ps skew, port registers within 20.4 ps; idle power at SS (20.1%) fails, in pending
   * - clock path slew held to the SDC's 90 ps, way choice beside a waiting close: a new layout (record 32)
     - 1282312 (build), 6535c32 (sign-off)
     - both steppings to GDS, record and release runs, own checks
     - 5.8
     - 0
     - 5.1
     - 0
     - 0 (router, all ECO routes, sign-off ``routing``)
     - 67,778 cells, 57.0%; SIGNOFF PASS under ``--release`` for ``rcc`` and ``rcc_b``; no clock path pin over 90 ps at any corner (85.7 ps worst, at SS); own clock check 52.6 ps skew, port registers within 23.3 ps; idle power at SS (19.7%) fails, in pending

Records
-------

- 01: first synthesis and the queue depth.
- 02: first placement, three long paths in the RTL.
- 03: the reset synchronizer's first stage fed logic.
- 04: placement after the RTL fixes.
- 05: clock tree trials, the split and sized clock gates and the delay cells for hold.
- 06: the first pass from synthesis to detailed routing on the frozen RTL.
- 07: idle power at the clock tree and the clustering trial.
- 08: unit clock gates, the change after RTL freeze for the idle power miss.
- 09: clock balance buffers, the halved M5 and M6 straps, and the first routed pass of the unit-gated RTL.
- 10: the first pass to GDS with the router bounded to two iterations, the first whole sign-off run, the own checks on the routed database, and the first timing ECO trial.
- 11: the timing ECO on record 10's route: the repair with a margin of its own, the touched nets routed alone in walled windows, and the route check against the database before.
- 12: the closure pass: scan chains ordered by the clock tree, balance chains by location, the package bump map and the stronger M7 to M9 mesh, the cause of the M2 end-of-line keep-outs, the router run to convergence with snapshots, and sign-off checks on the snapshot after its first iteration.
- 13: second closure pass: clock slew, scan port buffers and spare reach mended at their causes, the clock tree stage in two sessions, router iteration 0 and the first run of ``ROUTE_RESUME``.
- 14: the list accept check moved from the return stage into each list (a change after RTL freeze for record 13's worst setup path), its proof against the frozen RTL, the bench, coverage and mutants on it, and the floorplan's column snap that stopped CI (mended on main by b865531).
- 15: third closure pass: the list accept check in each list, the largest core within the outline, less global-routing capacity on M3, and the router's repair schedule tried and dropped after iteration 0.
- 16: clock tree study on one placement: hold cells by the pin they delay, the tree builder's subtrees and delay buffers below every gate, the balance step, the macro clock pins, and one buffer behind each gate in place of the subtrees.
- 17: the B stepping's nets rerouted by the timing ECO's loop in make, limited to the nets of the edit, and the B route check.
- 18: a bench step that sends a result for every list ID while its list is free, open, closed, split and ended, which catches record 14's survivor 103 (mutants 29 of 30 and 19 of 20).
- 19: pin access clips of record 15's global route to router iteration 0: the M2 end-of-line keep-outs between two pins of one cell come from the router's choice of access point and the 28 nm M2 pad of ``VIA12``, not from pin access options; a shorter V1 pad cut them by 40 to 67% on three clips.
- 20: the routed pass with record 16's clock tree: the router at zero violations after 52 minutes, the timing ECO in the chain, and whole sign-off runs of both steppings.
- 21: clock tree trials on record 20's placement: gate buffers beside far bank gates, the macro clock pins balanced, an input capture offset and the tree builder's delay chain shortened; none taken into the flow.
- 22: release 1.0, ``make signoff`` once from a clean checkout of commit fa5dfca: record 20's database rebuilt exactly, SIGNOFF PASS and ``--release`` for both steppings, and every own check but the clock skew.
- 23: the 92 markers of ``make b-route-check`` on record 20's A database, traced to the router's checker, whose workers load shapes up to a 4 um halo set by the clock tree's non-default rules and report where a via is loaded without its wire. The layout there is within the design rules.
- 24: CI run time: both supplies checked side by side, a faster search for the spares' coverage and the early sign-off beside the reports take CI from 24 min 38 s to 22 min 17 s with the same databases; global placement's timing-driven rounds hold it above 20 minutes. A later run on a clean clone of 7d0da42 passed in 17 min 28 s with a flow run beside it.
- 25: Clock ECO on the routed database, four variants (trial, ``make clock_eco``, not in the chain to GDS): the first reached 55.1 ps but failed sign-off's clock slew on a moved buffer's leaf wire; the fourth reaches 56.9 ps at SS and 43.8 ps at FF and passes ``make check-clock``, and has not been through a sign-off run.
- 26: the clock ECO in the chain to GDS, built from an empty folder: the first chain failed sign-off ``routing`` and ``lvs`` on one short that the ECO route left (a released net routed in another window than the net it blocked); with the fix, SIGNOFF PASS for ``rcc`` and, on its B stepping, for ``rcc_b``; every own check of both passes, the skew over all sinks 57.3 ps at SS.
- 27: idle power by cell class on record 26's database (``make report-idle-power``, no change to the design or flow): the clock distribution ahead of the gates is 2.00 of the 3.016 mW idle, the 404 balance buffers 0.953 mW of it, and the hold and input buffers on the ingress payload 0.37 mW under the bench's idle noise.
- 28: release 2.0: ``make signoff`` from a fresh clone and an empty build folder; the first invocation built everything and stopped at the sign-off command, which refuses ``--record`` in a release run, and the second, after the fix, rebuilt nothing and gave SIGNOFF PASS under ``--release`` for both steppings with every own check passing.
- 29: release 2.1: one ``make signoff`` from a fresh clone and an empty build folder at commit 8c867b9 builds both steppings (record 26's databases byte for byte) and gives SIGNOFF PASS under ``--release`` for both with every own check passing, exit 0 in 4 h 42 min.
- 30: a close or the walk that loses 16 freed queue entries to the ingress channel holds ``in_ready`` low until it takes one, for merged adds and further members starved by a full-rate stream (bench claims phases, failing before the change); shift mode constrained so that every register is timed; idle power judged at SS, where it misses (21.6%); a new layout of both steppings with a second timing ECO round, in which VSS static IR misses by 0.02 points.
- 31: the VSS drop traced to the rails of the channel's rows, which reached one M5 pair, and an extra pair there (3.02% to 1.72%); the late clock branches of record 30 traced to a BUFx4 before 14 gates, buffers beside gates 20 to 33 um away and a balance buffer kept for a shared write clock, and the balance stage and clock ECO changed; three clock ECO forms on the new layout, the second of which shorted a resized gate to held wires; a new layout of both steppings signed off with skew 56.5 ps at SS.
- 32: clock path pins over the SDC's 90 ps at all three corners on record 31's layout, which neither the timer's own limit list nor sign-off's ``electrical`` check shows: ``make check-electrical``, a clock slew stage at the tree (sizing, splits, repeaters) and a slow-gate rule in the clock ECO; a bench step for the way preference beside a waiting close, caught by ``make sim-mutants`` with the preference removed; a new layout of both steppings.

The picture figures/place_c1a8232.png and the excerpts in reports/ named after c1a8232 come from the run of record 04, figures/cts_ea34547.png and the excerpts named after ea34547 from the run of record 06, the excerpts named after c26ecf5 (written by scripts/report_excerpts.py) from the run of record 09, and figures/final_a54acdd.png, figures/floorplan_a54acdd.png and the excerpts named after a54acdd from the run of record 10. figures/final_0330e37.png and reports/clock_eco_0330e37.txt come from the chain of record 26 and its sign-off run that passed, figures/final_35ae9fd.png, figures/floorplan_35ae9fd.png and the excerpts named after 6d5afb1 from record 30, figures/final_cc8c97c.png, figures/floorplan_cc8c97c.png and the excerpts named after cc8c97c from record 31, and figures/final_1282312.png, figures/floorplan_1282312.png, the excerpts named after 1282312 and reports/electrical_30c1bb5.txt (record 31's layout rebuilt at 30c1bb5) from record 32. Records 12 and 13 have no finished route, so they have no layout picture; the excerpts named after 37498ad come from record 13's global routing and from the snapshot after its router's iteration 0.

Known weaknesses
----------------

- Behind a stream of configuration reads the walk takes one response entry for every 19 freed (the 16 it counts and those freed in the cycles in which it raises the hold, takes the entry and holds it), so further members are answered at about one in 19 queue transfers (485 cycles for the 28th member in the claims phases, record 30). The interface note states that bound; a hold kept until the walk holds two credits could double that share.
- The interface note's close bound has two parts, the merged add queued by ``E + 23 + 17T`` and sampled by the crossbar by ``E + 23 + 25T``. The bench sees only the crossbar side, so it checks the second alone, with ``T`` taken as the longest gap between flits of the phase.
- The claims phases end the ``resources`` run rather than standing as a run of their own, because sign-off takes at most 12 bench runs and the B stepping's bench already has 12. They start with a reset, so nothing of the resources phases carries into them.
- The ECO stages reroute the nets of the cells they add, move or resize, not the held wires that a resized cell comes to cover. In record 31 a place gate resized from ICGx1 to ICGx4 by a trial form of the clock ECO shorted two held M2 wires, which sign-off ``routing`` and ``lvs`` found; the clock ECO no longer resizes, but the timing ECO still does (two cells on record 31), and only the sign-off checks would find such a short.
- The skew over all sinks on record 32 is 52.6 ps at SS against the project's own 60 ps, with the latest sink 32.2 ps after the register mean and the earliest 20.4 ps before it. On record 31 it was 56.5 ps, and its latest sink was wlm1's read clock, 36.5 ps after the register mean, behind an ICGx5 read gate (the largest of the family the flow uses) and a balance chain that also clocks registers, and its earliest were the scanner's registers at -19.9 ps. The clock ECO takes a balance buffer's saving as the buffer's own routed delay and does not model the load its loads add to the net they join.
- The timing ECO repairs on the extraction of the database before it, and its reroute moves the parasitics of the nets it touches. On record 30 the first round took one input port path from +19.7 to -3.9 ps of hold at SS. A second round on the first one's extraction mended it, and its own 8 rerouted nets were checked only by the final extraction and sign-off.
- The ECO route (``flow/eco_route.tcl``) routes in a scratch copy where every other wire is an obstruction. After its last pass a short fails the stage, since record 26 found one that the loop had copied into the chain, but other rule markers against those obstructions are listed and left to sign-off's ``routing`` check; the B stepping's route on record 26's database ends with two end-of-line keep-out markers, with which sign-off ``routing`` of the B layout passed. Read by hand on the finished layout (record 28), neither is found there by the router's checker; the held shapes that the scratch copy's obstructions stood for were not recovered.
- The project's clock check counted 798 port registers and the sign-off command 826. The own check now finds them with the timer, registers that start or end a timed path at a port, scan chain ends included, and counts 826 on record 10's database with ``slot_free_count[5]_reg`` worst at 30.4 ps, as the command does. The two lists were compared by count and worst register, not name by name.
- The hold cells are 2,672 after the tree on record 12's pass, not yet in the hundreds: interface inputs, macro pins and register paths across a 472 ps tree take most of them.
- The skew over all sinks rose to 89.4 ps at SS on record 12's snapshot (71.2 ps in record 10), with the balance chains split into 20 um bins, and to 140.2 ps on record 13's (registers alone 84.1 ps). The balance stage does not balance the macro clock pins, and registers behind one unit gate differ by up to 37.7 ps because its bank gates' subtrees differ (record 13).
- Until record 10 the clock, L1 slack and idle power checks had never run on a routed database, and there they timed it without wire parasitics, since the extraction was not read back. The first routed results were wrong until that was fixed; the fixed clock check equals the sign-off command's mean insertion delay and skew.
- Mutants in the unit clock gates' enables (draw of commit 96d370e): 92 (the slot pool's busy flag inverted) is caught by the resources run, which releases a list's slots into a full pool while the wait list idles. 12 (a term of the lookup gate's enable stuck at 1) and 103 (the scanner's busy term inverted) survive the sign-off bench, as do the seed 3 survivors in the split unit's busy and waiting flags (7, 93, 94). Each only opens a gate more often or loses a term that another flag always covers, so no port tells them apart and the sign-off proof left them undecided. With seeds 2 and 3 the draws are 29 of 30 and 17 of 20, and 26 of 30 and 16 of 20 (at the bar of 26).
- Their only effect is clock activity, so ``make sim`` now has an idle check. Once nothing is owed at the ports and the last packet, result, response and reset lie 72, 4, 6 and 12 edges back, no clock gate may pass an edge until new work arrives, and the split and response gates must stay closed between the results they serve. The mutants were applied by hand to a copy of the RTL in the build folder, because a sign-off mutants run would take the cores of the routing run. The draws' exact terms were not looked up, so every candidate was tried: the lookup term stuck at 1, each of the 7 terms of the scanner's busy flag and the 12 of the split unit's inverted, and the input of each split waiting flag inverted. 13 of these 22 pass all ten runs of the previous ``make sim`` and fail all ten of the new one, and the other 9 close a gate while its unit works, which the clock gate check already caught. The lookup, scanner and split busy mutants fail in the idle spell after the reset (``clock gate rcc_tb.dut.u_lookup_gate passed an edge 0 edges into an idle spell since the reset``) and again in the workload run's 2,000 idle cycles. The inverted waiting flags stay low until the first result, and in every run the split gate check catches them 5 edges after the last list being split is answered (``u_split_gate open with no list to split for 5 edges and no result for 23 edges``). The scanner's busy flag inverted as a whole in its gate's enable closes the gate while the scanner works, which the clock gate check already caught, so draw 103 is one of the flag's terms. The sign-off count is unchanged, because its bench may not reach inside the design. Apart from the workload run, the idle spells after traffic are short (18 to 208 edges a run), because every drain ends 24 cycles after its last response.
- The seed 2 draw left draw 5 in the scanner's close pick, bit 0 of the constant inverted in the compare of ID 0 with the pointer (``rtl/rcc_round_robin.sv`` line 20 in ``u_scanner.u_pick``), so that ID 0 stays in the upper half at pointer 1. It shows only when the pick that follows a pick of ID 0 finds ID 0 waiting again beside another list, so ID 0 must be freed, reused and closed while nothing else is picked. The close-turn check cannot see it, because after the other list starts waiting ID 0 is served only once. Commit 344c4f5 adds the last step of ``resources`` and a model check for it.

  - The step builds the case from the specification's rules. Parked single requests hold every list ID, so each list takes the ID that the bench frees for it. List A closes alone on ID 0, list B opens on ID 1, and list C reuses ID 0 16 cycles later. The block holds no request credit after A, and eight single requests fill the egress queue before B's window ends, so no close can be picked until the credits return. The step fails unless A, B and C took IDs 0, 1 and 0 and the eight singles were taken in time.
  - The model checks every run for a close sent right behind a close of the same ID while another list waited for certain. A list waits for certain from 80 cycles after its first member, as in the close-turn check, and the later close cannot be picked before its window ends unless the slot pool may have run out. Any add of opcode ``4'h2`` may be a close, so only closes with no such add between them count as back to back. Like the close-turn check, this rests on the round-robin pick of the specification, since the interface note leaves the order of merged adds free.
  - With the mutant applied by hand to a copy of the RTL in the build folder (a parameter of ``rcc_round_robin`` set in the scanner's instance only), ``resources`` fails with ``close of list ID 0 sent at edge 28371 right behind a close of the same ID sent at edge 28252, while list ID 1 waited from edge 28334 to 28372``. The sign-off run of the seed 2 draw gives the same line for draw 5.
  - A copy of the bench with two bad inputs, IDs 2 to 9 freed ahead of ID 0 and seven singles in place of eight, fails both setup checks on the unchanged RTL, with ``pick: list C was expected with two members on ID 0`` (C took ID 6) and ``pick: 7 single requests taken before list B's window ended, expected 8 to fill the egress queue``. The copy is not kept.
  - ``make sim`` passes on the unchanged RTL, its ten runs taking 26.7 s together with other jobs on the machine. ``resources`` takes 3.8 s and ends at cycle 28,518 in place of 28,015. ``make sim-b`` passes with the tb patch refreshed for the new line numbers (12 of 12 runs, 45.7 s), and ``make sim-b-mutants`` catches all 17 hand mutants, ``pick_keeps_0`` among them (eco/README-bench.rst).

  Sign-off runs on the bench of commit 378a550, each with ``-j 3``:

  .. list-table::
     :header-rows: 1

     * - Command
       - Before
       - After
       - Survivors after
     * - ``signoff run signoff/rcc.toml --only mutants --seed 2``
       - 29 of 30, 17 of 20 (bench of 4c12a5f)
       - 30 of 30, 17 of 20
       - 100, 101, 102
     * - ``signoff run signoff/rcc.toml --only bench,mutants``
       - 29 of 30, 19 of 20 (bench of 10c566b)
       - 29 of 30, 19 of 20, bench 13 of 13
       - 12, 104

  The other survivors of the three draws change only values that the interface note leaves undefined (flits while valid is low) or states that no reader distinguishes, and 12 and 104 only open a clock gate more often (above). The seed 3 draw and the B stepping's sign-off draw were not rerun.
- The timer of this OpenROAD does not apply the SDC's ``set_max_transition -clock_path``, and sign-off's ``electrical`` check passed record 31's layout with 37 clock path pins over 90 ps at SS (record 32). ``make check-electrical`` stands in with its own walk of the clock paths. The flow holds the limit with the clock slew stage on placement estimates and the clock ECO's rule for gate wires on the routed extraction. A routed tree net over the limit that is not a gate's wire would be found by the check but not mended by the flow, and the targets (75 ps and 80 ps at SS) were set from two layouts.
- The hand-written mutants of ``make sim-mutants`` hold one fault so far, the way preference of record 32. The sign-off command's own draw has not drawn that line, so its mutant count says nothing about it.
- Under scarce crossbar credits a close can wait thousands of cycles behind single requests (about 3,600 seen), because a close needs two free egress entries and ``in_ready`` takes every entry that frees up. The wait ends when list IDs run out, and no rule of the specification is broken.
- The Murphi pipeline model holds one waiting close, leaves out slot numbers and links, and lets ages saturate instead of wrapping at 128 (the Snakefly-RCC protocol models note lists the rest).
- The skew over all sinks is over the project's own 60 ps bound: 124.5 ps at SS on record 20's routed database, 83.7 ps over registers alone. Record 21 finds the late sinks behind bank gates placed far from their registers and the early ones at three macro clock pins. Its best trial reaches 81.9 ps at global routing but leaves a port register 32.0 ps from the mean and a hold miss of -23.0 ps, so it was not taken. The clock ECO of record 25 reaches 56.9 ps at SS on the routed database, but it is not in the chain to GDS until a sign-off run of it passes.
- Record 21's third trial repaired hold at global routing to +12.0 ps in the stage's session, and the stage report, reading the database afresh, found -23.0 ps on input paths measured from ``now[5]_reg``, the port budgets' reference register in that report. The step was not explained further.
- Idle power was 11.7% of busy power on record 10's database and is 14.3% on record 26's, against the 15% target. Record 27 splits it by cell class: 404 balance buffers draw 0.953 mW idle, against 204 in record 09, and about 200 more of them would account for most of the rise, but record 10's classes were not measured, so the attribution is an estimate. Its margin to the target is 0.7 points.
- The B stepping's mutant draw on the patched RTL (record 20) left 8 (the scanner's upper-half pick term stuck at 0), 12 and 104 (clock gate enables, as in the A draw), 26 and 30 (a way candidate of the L1 allocation search stuck) and 99 (list 108's open-state term of its mark enable stuck at 1), and passed the bars with 26 of 30 and 18 of 20 against 85% and 70%. The draw names the expression but not the unrolled index or search step, so we built copies of the RTL in the build folder in which a plusarg selects the index of 8 and the step of 26 and 30, and ran the sign-off bench on each choice (the files of design.json, and the patched bench with ``+stepping=B`` on the B RTL). Those copies and their scripts are not kept. With the bench of fa5dfca the B runs passed with 8 at each of IDs 0 to 59 and at all IDs at once, with 26 in the third and last steps of the search, with 30 in the last step and with 99, so the draws are among these forms. The steps of commits 83678db and b7d76ad make both steppings fail on every one of them except 26 in the last step. ``make sim`` and ``make sim-b`` pass on the unchanged RTL. The ten A runs now simulate 200,527 cycles where they simulated 187,052 (7% more). Under ``make sim`` they took 24.5 s against 21.2 s at fa5dfca earlier the same night, with the router running beside both.

  - 8 keeps one list ID out of the pick's upper half, so its close is picked only when it is the lowest pending ID and none lies above the pointer. Under a backlog of closes the list then waits while other IDs are picked twice, which the close-turn check reports. That check counts only lists that cannot be single requests, and in the B stepping every list of the R4 credit step has a single member of ``4'h2``, so it counts none of them. ``resources`` therefore repeats that step with two-member lists, whose sets are taken in turn so that none fills, and checks that all 128 IDs held one. Both steppings now fail at each of the 128 indices, at 112 in the B stepping with ``close of list ID 112 waited from edge 21830 to 27576 while list ID 10 was served twice, at edges 27335 and 27575``. Index 112 was the only one that the A runs of fa5dfca missed. The interface note leaves the order of merged adds free, so this catch rests on the round-robin pick of the specification, on which the close-turn check is built.
  - 26 and 30 steer an allocation into a way that is not free, or past the only free one, and the open list there is overwritten. ``config`` now ends with twelve patterns in empty sets, each an allocation behind one, two or three lists of its set, with four patterns to each count so that the search starts once from every way. Way 1 taken as free in the third step (26) and way 2 passed over in the last step (30) fail there on the overwritten list's sum (``members of list ID 0 add up past its merged operand 000000000000006b`` in the B stepping). Way 1 taken as free in the last step changes nothing that a port shows. The search reaches its last step only when the way there is the only candidate left, so that way is taken in any case, and without an allocation the chosen way selects only an accumulator word that no output uses. If draw 26 is that form, it stays a survivor.
  - 99 needs a close mark for a list that is not OPEN. The scanner's mark reaches the entry state one edge after its age test, so a request of the key W + 1 cycles after the first member still finds the entry OPEN at L1 and marks the list again after it has turned CLOSING. The last step of ``windows`` (finding S2 of the Snakefly-RCC design review) sends four keys of two members in each period of W + 1 cycles at window 8, with results held between 230 and 290 cycles so that the IDs in use climb to the top, and checks that every list ID went through this. Both steppings fail at each of the 128 IDs, for 108 in the B stepping with ``crossbar request reuses ID 108, outstanding since cycle 31229 with no result``.

  ``make sim-b-mutants MUTANTS="pick_skips_112 way_1_taken way_2_skipped mark_not_open" THREADS=3`` repeats the four forms on the B RTL with the bench of ``make sim-b`` at b7d76ad, with 8 at index 112. Each fails exactly one run, ``resources``, ``config``, ``config`` and ``windows`` in that order, and the quoted lines are from it. The sign-off mutants check has not been rerun, because it would take the cores of the routing run, so the draw's own count is still that of record 20.

  With these steps the sign-off command's draw of the B stepping (``signoff run signoff/rcc_b.toml --only bench,mutants`` on the bench of commit 10c566b) catches 29 of 30 and 19 of 20, with 8, 26, 30 and 99 caught by the ``resources``, ``config``, ``config`` and ``windows`` runs and only 12 and 104 left, and the A draw (``--only lock,design,bench,coverage,mutants``) stays at 29 of 30 and 19 of 20 with the same two. So the form of 26 that was drawn is one that a port shows.
- ``make b-route-check`` counts 92 rule violations in its bands on record 20's A database, where the router ended with 0 and sign-off's ``routing`` counts 0. Record 23 finds every one of them made by the router's checker (``drt::check_drc``) itself. It tiles the die into workers of 3.99 um, each loading the wires and vias whose bounding boxes touch its tile grown by 4 um (the clock tree builder's non-default rules double the Pad layer's 2 um spacing, and the widest such spacing sets this halo). At that edge a via is loaded whole while the wire joining it to the next is not, and the checker keeps the resulting markers although they lie outside the worker's own tile. All 92 lie within 26 nm of a halo edge, and with the Pad spacing set to 0.08 um in the checker's session they move to the 2 um edges (55 others). The layout at every marker is within the design rule manual's limits. The band check compares before and after, so its verdict stands, but its count says nothing about the route, and the check was not changed.
- ``check-idle-power`` builds its gate-level bench with behavioural models of the SDFH, DFFHQN and ICG cells, because the kit's models of those cells fail in Verilator. It counts one extra toggle on a net that is high at the start of a window, which overstates power slightly.
- ``check-scan`` and ``check-reset-gates`` run on Icarus with the kit's RVT models standing in for the LVT and SLVT cells of the same function.
