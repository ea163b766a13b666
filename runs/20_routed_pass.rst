Routed pass with the clock tree of record 16: router to zero, timing ECO, sign-off
===================================================================================

This pass took the database of record 16's check of the merged main (RTL of commit 7d59ecc; synthesis through placement from record 15's run of the flow of commit b865531, the clock tree and global routing from the flow of commit 5bdcf9a) through detailed routing, the timing ECO and the finish stage, and then through a whole ``signoff run`` of both steppings. The flow files of those stages are the same at commit cafedaa: ``make global_route`` on a copy of that build folder found every stage up to date. Detailed routing ran with ``make detail_route`` (12 threads, the router's own schedule, with two 2-thread placement probes beside it for 35 of its 54 minutes), and the rest with ``make -j3 final`` at the flow of commit 49cae70, which runs the timing ECO on 12 threads.

Detailed routing
----------------

The router reached zero violations in its fifth iteration, 51 min 44 s after it started, at a peak of 27.1 GB. It wrote a snapshot after each of iterations 0 to 3. From ``build/rcc/logs/5_2_route.log``::

    [INFO DRT-0199]   Number of violations = 15572.
    [INFO DRT-0267] cpu time = 03:01:14, elapsed time = 00:16:48, memory = 22748.92 (MB), peak = 25170.84 (MB)
    [INFO DRT-0199]   Number of violations = 1494.
    [INFO DRT-0267] cpu time = 04:04:26, elapsed time = 00:22:58, memory = 22853.52 (MB), peak = 27050.79 (MB)
    [INFO DRT-0199]   Number of violations = 696.
    [INFO DRT-0267] cpu time = 01:30:52, elapsed time = 00:08:48, memory = 22410.98 (MB), peak = 27050.79 (MB)
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0267] cpu time = 00:25:40, elapsed time = 00:02:40, memory = 21221.09 (MB), peak = 27050.79 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
     - Violations, record 15
     - Time, record 15
   * - 0 (every worker)
     - 15,572
     - 16 min 48 s
     - 22,147
     - 2 h 7 min 38 s
   * - 1 (every worker)
     - 1,494
     - 22 min 58 s
     - stopped at 20%
     - 27 min to 20%
   * - 2 (every worker)
     - 696
     - 8 min 48 s
     - 
     - 
   * - 3 (workers with violations)
     - 1
     - 2 min 40 s
     - 
     - 
   * - 4
     - 0
     - 8 s
     - 
     - 

The routed block has 690 mm of signal wire (M2 95, M3 217, M4 104, M5 187, M6 43, M7 45 mm) and 794,781 vias.

Against record 15, iteration 0 is 7.6 times faster and leaves 30% fewer violations. The M2 end-of-line keep-outs are nearly as many as before (6,270 against 6,522), so the pin pairs of record 19 are still there, but they cleared in the later iterations. The violations that fell are those of the upper layers: M3 spacing 1,313 to 495, M5 spacing 794 to 43, M5 shorts 681 to 156 and V4 cut spacing 926 to 210.

The two databases differ in their clock nets. We counted the nets of both global-routed databases with a short odb query:

.. list-table::
   :header-rows: 1

   * - Global-routed database
     - Signal and clock nets
     - Clock nets
     - Nets with a non-default rule
     - Standard cells, utilization
   * - record 15 (tree builder's subtrees)
     - 72,379
     - 5,802
     - 2,543 (1,232 rules)
     - 71,123, 60.1%
   * - this pass (record 16's tree)
     - 69,383
     - 3,100
     - 11
     - 68,127, 57.2%

The tree builder gives every net it builds its double-spacing rule, one rule for each subtree. Record 16 replaced the two buffer levels below each clock gate with one buffer, and the rule now sits only on the 11 nets at the root. The router has to keep twice the spacing around each such net, and at 2,543 of them it did so all over the die. We take this as the main cause of the faster iteration, but no trial separated it from the three points of utilization and 3,000 cells that the new tree also removed, or from the load of record 15's machine, which had other jobs beside the router.

Timing ECO
----------

Extracted, the routed database missed setup by 8.1 ps at SS (TNS -26.8 ps), on the path from a macro read port of ``u_wlm1`` into the split unit's next-value gate, the worst path of record 15 as well. Hold at FF was +3.2 ps. The timing ECO (``flow/timing_eco.tcl``) added or resized 10 cells (2 ``BUFx5``, 2 ``BUFx3``, 5 ``BUFx2`` and one ``AOI21x1`` upsized to SLVT) and rerouted the 22 nets they touch, in 3 passes of 6 windows. One window left one violation on the first pass, and its net was released with the wire that blocked it and routed clean on the second. The repair took 3 min 42 s and the route 13 min 33 s. Each window with nets to route took 1.5 to 3 minutes, of which 34 to 58 s built its scratch database, and each empty one 6 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS func (ps)
     - Hold WNS FF func, shift (ps)
     - Standard cells, utilization
   * - global routing
     - +3.5
     - +7.8, +3.5
     - 68,127, 57.2%
   * - detailed routing, extracted
     - -8.1
     - +3.2, not reported
     - 68,127, 57.2%
   * - after the timing ECO, extracted
     - +6.4
     - +5.8, +5.8
     - 68,130, 57.2%

Global routing to extraction lost 11.6 ps of setup here, against 16 ps in record 13. The chain from the global-routed database to the GDS took 77 minutes (3,223 s of detailed routing, then extraction, the ECO, the finish stage and the GDS), with the reports of each stage beside it.

Sign-off of the A stepping
--------------------------

``signoff run signoff/rcc.toml --record -j 11`` on the finished database took 44 minutes (the longest checks ``equiv`` 2,621 s and ``rtl`` 2,090 s). Every check passed its items, and the six that failed did so only on their pending rows, which nothing failed under any more::

    FAIL  routing      5 of 6 items passed, 1420 s
            fail pending/*: nothing fails under the pending row rcc:routing: remove the row
    SIGNOFF FAIL rcc (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +6.9 ps at SS (``close_push_valid_reg`` into ``u_acc0.u_macro/raddr_in[5]``), hold +5.8 ps at FF (``l2_destination[5]_reg`` into ``u_tag0.u_macro/wdata_in[57]``), both modes; shift setup +442.8 ps
   * - clocks
     - slew 31.8 ps at TT, 0 of 10,551 pins over 60 ps; 826 port registers within 20.6 ps of the mean at SS
   * - electrical
     - 0 pins over slew, capacitance or fanout at any corner (worst slew 241.7 ps at SS against 250)
   * - routing
     - 0 of 69,386 signal nets open, 0 shorts, 0 rule violations
   * - drc
     - passes on the 58 sampled windows of 288 (34,225 markers in the 16 rules that stock blocks break too)
   * - lvs
     - passes (metal and vias traced to the cells' pins)
   * - ir
     - VDD 2.86%, VSS 2.64%
   * - power
     - 51.9 mW at TT on the workload's busy window, 30.8 mW of it in the macros
   * - mutants
     - 29 of 30 and 19 of 20, survivors 12 and 104 as in record 18

The own checks on the same database (``make own-checks THREADS=2``): utilization 57.2%, SLVT 3.50%, spares 2.47% with a reach of 13.1 um, L1 slack +451.4 ps, scan shift through every chain and the four-state reset on the final netlist pass. The clock check fails, as it has in every pass::

    CHECK FAIL clock-slow slow skew 124.5 ps (bound 60.0), port registers within 20.6 ps of the mean (bound 30.0)
    CHECK FAIL clock-fast fast skew 79.1 ps (bound 60.0), port registers within 17.2 ps of the mean (bound 30.0)

Over registers alone the skew is 83.7 ps at SS, and the macros' mean arrival is within 3 ps of the registers'. At placement parasitics the same tree read 111.7 and 62.9 ps (record 16), so the extracted wires spread the registers by another 21 ps. ``make views`` and ``make views-check`` built and read back the hand-off views of this database and passed.

The six pending rows were removed from signoff/pending, and the whole run was started again for its verdict. The first repeat was killed by the kernel when memory ran out, with the B stepping's sign-off run, the own checks and the view check beside it (``Out of memory: Killed process 29998 (python3)``, 12.8 GB resident). A sign-off run with its DRC windows needs 13 GB and more, so two runs and the own checks do not fit in this machine's 47 GB together.

The second repeat (``-j 8``) ran with the B stepping's checks and a sign-off run of its power and IR drop beside it, and passed in 44 minutes::

    SIGNOFF PASS rcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Layout picture and excerpts
---------------------------

figures/floorplan_49cae70.png (the README's picture) and figures/final_49cae70.png are ``make floorplan-image`` and the finish stage's picture of this database. reports/routed_49cae70.txt holds the timing summaries and worst paths of the finished database, the global routing congestion, every router iteration and the sign-off run's layout and timing checks, written by scripts/report_excerpts.py.

B stepping on the routed A database
-----------------------------------

``make b-gds b-synth`` ran the metal ECO on this database for the first time (``B_THREADS`` 3). The edit took 50 s and used 4 spare cells for the two changes (saturating add: ``spare_109_ao21x1``; sticky error flag: ``spare_114_sdfhx1``, ``spare_109_nor2x1``, ``spare_114_ao21x1``), with 11 nets touched, no cell added, moved or resized and the clock nets unchanged. Its 10 nets were routed alone in two passes of one window (6 min and 6 min 13 s). The window's router left 2 end-of-line keep-outs (M2 and M3) after the last pass and copied its nets anyway. Sign-off's ``routing`` found no violation on the B database, and the route check below found none new, so the two were not followed further.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make b-xor``
     - no polygon differs on any layer below M1 between the A and B GDS; ``b-xor-fault`` sees a cell moved by 54 nm in a scratch copy fail on 12 layers
   * - ``make b-eco-fault``
     - the ECO session stops on a cell moved in it
   * - ``make b-route-check``
     - fill unchanged (113,536 cells), 92 rule violations in the bands before and 92 after, 0 new and 0 on rerouted nets; its fault case fails as it should. Sign-off's ``routing`` counts 0 on the whole A route, and why the band check counts 92 was not looked into
   * - ``make b-scan``, ``make b-reset``
     - scan shift through every chain and the four-state reset pass on the B netlist
   * - ``make b-timing``
     - the edited nets have at least 73.6 ps of setup at SS (into the flag's flop) and 31.4 ps of hold at FF
   * - ``make b-views``
     - the B views are written and each reads back and times as the database does

The first whole ``signoff run signoff/rcc_b.toml --record -j 4`` passed 27 checks, among them ``frozen`` (8 of 8: placement, base layers, clock tree, ports, pins, pin order, outline and V0 unchanged), ``goals`` (no cell added, resized or moved) and ``equiv`` against the B RTL as synthesized by ``make b-synth``. ``power`` and ``ir`` could not run::

    ERROR power        0 of 1 items passed, 731 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,stepping=B, ...

The configuration named the A bench's run (``test=workload``) as the workload, and the B bench names its runs with ``stepping=B``. With that mended (commit 4c87808), ``--only power,ir`` passed both (51.8 mW at TT on the B workload run, VDD 2.83% and VSS 2.61%). The same commit makes ``make signoff`` build the B bench's patched copy, which the first attempt of the run had found missing.

The mutant draw of the B RTL catches 26 of 30 and 18 of 20 (bars 85% and 70%). The survivors are 12 and 104 as in the A draw, 8 (the scanner's pick), 26 and 30 (way candidates of the L1 allocation) and 99 (the open-state term of list 108's mark enable); the last four have no bench step that catches them yet (runs table, known weaknesses).

The whole run repeated with the mended configuration (``-j 10``, 49 minutes) passed::

    SIGNOFF PASS rcc_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Global placement probe
----------------------

The two probes beside the router timed the global placement stage of CI (the database ``2_3_scan.odb`` of the CI run of commit a1db647, with the stage's own commands in a scratch script and no database saved) at 2 threads, to find what holds CI at 26 to 31 minutes. The whole stage took 1,004.7 s in that CI run at 10 threads, with jobs of 4 and 6 threads beside it. In the probes, ``global_placement -timing_driven`` took 830.8 s and 1,037.1 s, the spares 12 to 16 s and the chain stitching 2 s. Time stamps on the placer's output of the second probe put the Nesterov iterations at about 1.5 s for every 10 (about 75 s in all), the first timing-driven round at about 11 minutes (the repair of slew and capacitance 25 s, then buffer removal and rebuffering over 55,000 pins 10.5 minutes), and the second at about 3 minutes. The placer's timing-driven repairs therefore take about 14 of the stage's 17 minutes, and they do not run faster with more threads. Any change to them moves the placement of the signed-off block, so none was made in this pass.

After the sign-off runs and a CI run on a clean clone of commit c96e6e2 (7 passed in 25 min 1 s), ``signoff run signoff/rcc.toml --release -j 12`` on the same database applied the release bars, and its record check compared the 22 figures with runs/signoff.csv. It passed in 26 minutes::

    SIGNOFF PASS rcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not run
----------------

- ``make signoff`` itself, from a clean checkout, and the ``--release`` run of ``rcc_b``. The runs above used the build folder of this pass, one command at a time, so release 1.0 is not made.
- No trial separated the causes of the router's shorter time (the non-default-rule nets, the three points of utilization, the machine load).
- The rise of idle power from 11.7% to 14.3% and the placement of the skew's extremes among the macro clock pins were not analysed.
- The router's end-of-line keep-outs in the B route window, and the 92 violations that the band check counts on the A database, were not followed up.
