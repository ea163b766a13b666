First pass to GDS and the first whole sign-off run
==================================================

``make signoff`` ran on the flow of commit a54acdd with the RTL of commit 96d370e. The stages up to global routing were not run again, because the content of their inputs had not changed since record 09, so detailed routing started from the global routing database of that record. Detailed routing ran at 14 threads and stopped after its second iteration (``ROUTE_ITERATIONS=1``, now the default), with its violations left in. The finish stage, the GDS, the stage reports with extracted parasitics, the hand-off views, the whole ``signoff run`` (6 jobs) and the project's own checks followed.

Detailed routing
----------------

The router repeats exactly at a fixed thread count: both iterations gave the same counts as in record 09 (20,872 and 2,129 violations). They took 69 and 103 minutes, against 59 and 95 in record 09, with a single-threaded bench build beside them. The whole stage took 10,486 s and peaked at 30.0 GB. From ``build/rcc/logs/5_2_route.log``::

    [INFO DRT-0199]   Number of violations = 2129.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0     54      0     67      0      4      0      6
    EOL                  0    137      0     13      0     15      0      1      0      0      0
    Metal Spacing       17     66      0    243      0     25      0     38      0      1      0
    Recheck              9    258      0    188      0     24      0      0      0      0      0
    Short                0     65      1     38      0      5      0      0      0      0      0
    eolKeepOut           0    726      0     67      0     58      0      3      0      0      0
    [INFO DRT-0267] cpu time = 23:05:09, elapsed time = 01:43:11, memory = 25207.96 (MB), peak = 29959.41 (MB)
    Total wire length = 650373 um.
    Total number of vias = 830753.

``check_antennas`` found no violation (the kit's technology LEF has no antenna rules). The finish stage took 82 s, and the three Liberty views 96 to 104 s each.

Timing with extracted parasitics
--------------------------------

The stage reports extract the routed database with the platform's RC rules and read the result into both corners. Their figures equal the sign-off command's to the tenth of a picosecond:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func, SS
     - 1.0
     - 1.4
     - 0
   * - func, FF
     - 284.2
     - -6.8
     - -70.7
   * - shift, SS
     - 449.2
     - 1.4
     - 0
   * - shift, FF
     - 473.1
     - -6.8
     - -70.7

Setup came out 6.8 ps better than at global routing (-5.8 ps there), and the worst path is still a list's state gate enable in the wait list (``accept_id[0]_reg`` to ``u_wait_list.g_list[25].u_state_gate.u_cell``). Hold got 4.2 ps worse. All 40 endpoints that miss are scan inputs (SI) at the fast corner: behind spare scan flops (``spare_138_sdfhx1`` to ``u_lookup.entry_busy[192]_reg``, -6.8 ps) and between neighbouring registers of the scanner's order (``u_scanner.g_order[18].id_q[2]_reg`` to ``g_order[23].id_q[2]_reg``, -5.1 ps). The SI pin is timed in both modes, which is why the two modes show the same hold figures.

Whole sign-off run
------------------

``signoff run signoff/rcc.toml --record -j 6`` took 60 minutes (the longest check, ``rtl``, 3,576 s). Its last line::

    SIGNOFF FAIL rcc (not signed off): 19 passed; failed: antenna, power, parasitics, record; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The four failures are pending rows under which nothing failed any more (antenna, parasitics, power and record, written before a routed database existed). signoff/pending now lists exactly the checks that miss, so a run on the same database should end SIGNOFF OPEN; that run has not been made. By check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure and cause
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
     - pass
     - lines and branches 100%, mutants 29 of 30 and 19 of 20; the bench passes on the synthesized and the final netlist
   * - placement, macros, grid, corners, sdc, constrained, exceptions, goals
     - pass
     - 75,812 placed cells, 59.8% of the core; ``bench_requests_per_cycle`` 1.0
   * - antenna, parasitics
     - pass
     - no antenna violation; every loaded net carries extracted parasitics
   * - power
     - pass
     - 53.1 mW on the workload's busy window (macros 30.8 mW, clock 8.7 mW, leakage 0.13 mW at TT); the macros' figure rests on the typical-only view
   * - routing
     - open
     - 1,466 rule violations and 93 shorts that the router left (726 M2 end-of-line keep-out)
   * - drc
     - open
     - 31 in the 58 sampled windows of 288: 22 V4 and 8 M4 spacing at the router's violations, and 1 V6 spacing in the grid's via arrays
   * - lvs
     - open
     - 70 shorts, all among the router's violations
   * - slack
     - open
     - hold -6.8 ps at FF (40 scan inputs, -70.7 ps in all); setup +1.0 ps at SS
   * - clocks
     - open
     - clock slew 86.1 ps at TT against 60 on 83 of 10,524 clock pins; skew 71.2 ps, port registers within 30.4 ps of the mean arrival (458.3 ps at SS)
   * - electrical
     - open
     - 19 clock gate enable pins over the 0.25 ns slew limit at SS (worst 0.302 ns)
   * - ir
     - open
     - VSS 3.43% (24 mV) against 3%, VDD within
   * - record
     - pass once its row is gone
     - runs/signoff.csv written with 19 figures

Of the 83 clock pins over the slew limit, 65 are spare scan flops. The clock balance stage puts one chain in front of the early loads of a leaf net, and a leaf net on the ungated root holds many spare flops spread over the die, so ``clock_balance_163`` (BUFx4) drives 19 spare flops scattered over the western half. The chains must be split by location, with a buffer near each group.

The VSS drop is at a clock buffer in the middle of the die (66.3, 118.3 um). The two 50 um bump grids sit 25 um apart, so the die gets 15 VDD bumps in three columns and only 8 VSS bumps in two; the stronger supply passes.


Own checks
----------

``make signoff`` ran ``make check-reset`` and ``make own-checks`` on the final database after the sign-off run. The first results of the clock, L1 slack and idle power checks were wrong: ``scripts/check_session.tcl`` extracted a routed database but never read the result into the timer, so those sessions timed the routed block without wire parasitics. ``make check-clock`` gave a mean insertion delay of 331.3 ps at the slow corner against the sign-off command's 458.3 ps, and ``make check-l1-slack`` 611.8 ps. The session now writes the extraction to a SPEF and reads it back, and the three checks ran again. The slow corner's mean, skew and insertion delay now equal the sign-off figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Without wire parasitics
     - With the extraction read back
   * - clock, slow
     - mean 331.3 ps, skew 135.9 ps, port registers 51.1 ps
     - mean 458.3 ps, skew 71.2 ps, port registers 28.4 ps (fails the own 60 ps skew bound)
   * - clock, fast
     - mean 192.6 ps, skew 80.8 ps, port registers 32.7 ps
     - mean 274.8 ps, skew 44.5 ps, port registers 17.1 ps (passes)
   * - l1-slack
     - 611.8 ps
     - 447.0 ps (bound 60 ps)
   * - idle-power
     - 12.2% (2.132 of 17.450 mW)
     - 11.7% (2.599 of 22.132 mW, bound 15%)

The other checks read no parasitics and stand as run: reset (RTL) and reset-gates-final pass with no unknown control output after reset; scan-final shifts through all 16 chains of the final netlist (657 and 658 flops, 10,524 scan flops, chains 12 to 15 inverting) without a mismatch; utilization 59.8% of the core (bound 75%); SLVT 3.12% of 75,812 cells; spares 1.99% of the standard-cell area, a miss, with every row point within 13.2 um of a cluster.

The project's own check counts 798 port registers and finds them within 28.4 ps of the mean at the slow corner. The sign-off command counts 826 and finds one, ``slot_free_count[5]_reg``, 30.4 ps early, which passes its own limit of 55.6 ps but not the 30 ps of the plan. The two lists of port registers have not been reconciled.

Timing ECO trial
----------------

``make eco`` (``flow/timing_eco.tcl``, 8 threads) ran on the routed database beside the sign-off run. Its repair found no setup miss and closed hold in its own estimate::

    worst slack max 1.04
    worst slack min -6.85
    [INFO RSZ-0046] Found 367 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -6.847 | -70.671 | u_lookup.entry_busy[192]_reg/SI
        final |       0 |     151 |            0 |    +0.2% |   5.007 |   0.000 | u_scanner.g_order[44].time_q[6]_reg/SI
    [INFO RSZ-0032] Inserted 151 hold buffers.
    timing ECO: 361 cells added or resized
    timing ECO: 720 nets rerouted

Legalization moved only the new cells (at most 10.5 um). The router then started from the existing wires, but its first, incremental iteration still visits every worker of the die: it reached 10% after 10 minutes at 8 threads and made no further progress in the next 15, with the sign-off run taking the other cores. It was stopped.

A second run added ``repair_design`` for the slew misses and a list of the changed cells by master. ``repair_design`` inserted 7 buffers and resized 3 cells, and hold repair inserted 369 buffers (``BUFx2_ASAP7_75t_R``); all 379 changed cells are these. The first run did not list its 361 by master, so whether they were all hold buffers, against the 151 that its last repair message names, was not checked.

The second run's router, at 10 threads beside the own checks, was no better off. Its incremental iteration reached 20% after 24 minutes, and at 30% (37 minutes, 32.3 GB) it counted 1,045,916 violations, with the log full of ``marker bloat 4x width but could not find two grids to add marker cost`` on M3. It was stopped. Fill is taken out before the repair and put back before the router, and the router may read the new fill, or the existing wires around the destroyed nets, as a mass of new conflicts. The cause has not been found, so the ECO stage stays outside the chain to GDS.

What failed or went unchecked
-----------------------------

- The routed database keeps the router's 2,129 violations, so routing, DRC and LVS fail (LVS finds the 70 shorts among them).
- Hold misses by 6.8 ps at FF on 40 scan inputs. The timing ECO that closes them has not been routed.
- 83 clock pins over the 60 ps clock slew limit at TT (86.1 ps), 65 of them spare scan flops behind balance buffers; 19 clock gate enable pins over the 0.25 ns slew limit at SS.
- Static drop on VSS 3.43% against 3%.
- The clock skew over all sinks (71.2 ps at SS) stays above the project's own 60 ps bound, and the spares (1.99%) below their 2% floor.
- The sign-off DRC deck ran on 58 of the die's 288 windows, so the 31 deck violations are a sample.
- Power, IR drop and paths through the macros rest on the macro's typical-only view and are estimates.

Next
----

- Route the ECO's hold buffers and the router's remaining violations in one stage on the routed database, then put the stage in the chain to GDS. The incremental iterations have to be bounded, or the violation-only iterations reached directly, since a sweep over every worker costs about as much as a full iteration here.
- Split the clock balance chains by location, so that no balance buffer drives spare flops spread over half the die.
- Give the VSS grid more feed (wider or denser M7 to M9 straps between its bumps), and the M6 to M7 vias a wider cut pitch.
- Lower the M2 end-of-line conflicts before routing (cell padding in the last legalization, a lower local density where they cluster), and raise the spare fraction so that spares stay above 2% after hold repair.
