Claims behind full-rate ingress, shift-mode timing and idle power at SS: a new layout of both steppings
=======================================================================================================

Three changes to a block that had been laid out went into one new layout of the A stepping, with the B stepping's patches and metal ECO redone on it.

Closes and further members behind a full-rate stream
----------------------------------------------------

A close takes its egress entry only when the egress queue has more free entries than ``in_ready`` may admit, and the walk takes a response credit under the same rule. At one request per cycle every freed entry went to the next accepted packet, so two entries were never free at once. A bench run written for the purpose (``claims``) shows both cases on the RTL of commit 5186bac:

- Merged adds behind single requests: one add to a new key in every 200 packets, ``in_valid`` high in every cycle, the crossbar port holding 2 request credits and returning each 4 cycles after its flit. All 9 lists of the phase were still unsent when the traffic stopped, the slowest left 6,017 cycles after its window. With 9 credits returned after 7 cycles, 5 of 28 lists were unsent at the end of the traffic.
- Further members behind configuration reads: with ``WINDOW`` 8, 32 adds to four keys and then a configuration read in every cycle. 23 of the 32 members had no response after 4,000 cycles of reads, with ``rsp_ready`` high in every cycle and in 90% of cycles.

The fix (commit cf1dd6c) gives the scanner's close pick and the walk a count of the entries of their queue freed while they are blocked (the walk only while it holds no credit). The count clears in any cycle in which the claim is not blocked. At 16 the claim holds ``in_ready`` low until it takes an entry, which it does in the next cycle when the queue has one. A first form counted cycles instead of freed entries. It held ``in_ready`` low while the response channel was stalled and nothing competed for the entry, and the ``resources`` run then no longer reached its pool and list ID exhaustion cases. Counting freed entries keeps the hold to the case of a claim that loses entries to the ingress channel. The model's check of ``in_ready`` drops allows at most two such cycles in any 17.

.. list-table::
   :header-rows: 1

   * - ``claims`` phase
     - RTL of 5186bac
     - RTL of cf1dd6c
     - Bound checked
   * - adds behind singles, 2 credits back after 4 cycles
     - 9 of 9 lists unsent at the end of the traffic, longest 6,017 cycles
     - longest 89 cycles from the window's end to the crossbar
     - 173 cycles (23 + 25 times the longest gap between flits, 6)
   * - the same, 9 credits back after 7 cycles
     - 5 of 28 unsent, longest 1,770 cycles
     - longest 31 cycles
     - 73 cycles
   * - the same, 63 credits back after 1 cycle
     - longest 8 cycles
     - longest 8 cycles
     - 48 cycles
   * - further members behind reads, ``rsp_ready`` always high
     - 23 of 32 members unanswered
     - longest 433 cycles from the list's result to the response
     - 504 cycles (17 for each of 28 further members plus 28)
   * - the same, ``rsp_ready`` high in 90% of cycles
     - 23 of 32 unanswered
     - longest 462 cycles
     - 560 cycles

The interface note states both bounds (sections Combining and Responses). The bench, coverage and mutants of ``signoff run --only lock,design,bench,coverage,mutants`` on commit 328792b passed: 11 runs, lines and branches 100% (601 and 236), mutants 29 of 30 and 19 of 20 with the survivors 12 and 104 of earlier draws, and ``bench_requests_per_cycle`` 1 with the same busy window as before. ``make sim-b`` passes its 13 runs with the B patches redone for the new line numbers (eco/rtl, commit 328792b); the patches that applied to the RTL before the fix are those of commit 5186bac.

Shift mode
----------

``constraints/rcc_shift.sdc`` held the port ``scan_en`` at 1. OpenSTA passes no clock edge through a clock gate whose test enable is constant, so the registers behind unit and bank gates were untimed in shift mode, in the project's SDC and in the hand-off SDC. The SDC now holds the SE pin of every scan flop at 1 and leaves the port and the gates' test enables free, and the hand-off SDC writes the same command with the filter spelled out. Every register is timed in both modes, and the two modes now have the same reference flop and arrivals (integration notes, section Port delays in the hand-off SDC).

Idle power at the slow corner
-----------------------------

``make check-idle-power`` timed its two windows at the typical corner. It now opens the slow corner, where every other target is set. On the new A database (record 30's own check, routed and extracted):

.. list-table::
   :header-rows: 1

   * - Corner
     - Idle (mW)
     - Busy (mW)
     - Ratio
   * - slow (the check)
     - 3.900
     - 18.078
     - 21.6%
   * - typical (the same windows, a scratch copy of the session)
     - 3.304
     - 21.007
     - 15.7%

By cell class at the slow corner (``make report-idle-power``), the idle 3.900 mW holds 1.34 mW of leakage (0.90 mW in the logic, 0.28 mW in the flops) and 1.79 mW in the clock distribution ahead of the gates (0.96 mW in 503 balance buffers, 0.57 mW in the root tree, 0.25 mW in the split buffers). The busy window's leakage is the same 1.34 mW, so leakage alone takes the ratio up by several points at SS. The typical-corner ratio is also above 15% on this database (14.3% on record 26's), with 503 balance buffers against 404. The miss is listed in signoff/pending. Recovering leakage with RVT cells on paths with slack, and fewer balance buffers, are the attempts still to make. A first look at the resizer's power recovery (``repair_timing -recover_power 100 -setup_margin 5`` on a scratch session of the final database, outside the flow) stopped with signal 11 in the global router's callback on its first swap, so it gave no figure.

The layout
----------

``make final views b-gds b-synth`` at commit 35ae9fd (8 threads, 12 for routing and the ECOs), then ``make signoff`` at commit b27660a, stopped during the B run (section Sign-off), and again at commit 6d5afb1. Neither rebuilt anything. Two flow changes were needed on the way:

- The first placement stopped in ``repair_design`` with ``RSZ-3006``: the resizer had to buffer a net whose load was the dont_touch driver of the B stepping's net ``u_return.result_drop``, an AND2 whose input net has other loads. Only the kept buffer and tie cells of those nets stay dont_touch now; the ECO needs the drop net by name and its driver only for distance (commit 6b2abec).
- After the timing ECO, hold failed by 3.9 ps at SS and 1.6 ps at FF on one input port path (``in_flit[17]`` into its L0 register). The ECO had repaired on the clock ECO's extraction, where the wire from the input buffer carried 17.1 fF and 45.3 ps. Its reroute gave the net 10.1 fF and 21.1 ps, so the path fell from +19.7 to -3.9 ps. A second round of the same script on the first round's result and extraction (``make eco2``, commit 35ae9fd) found one slew violation and 3 hold endpoints, added 4 buffers and rerouted 8 nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, power grid, scan
     - 2 min 37 s
   * - global placement
     - 8 min 18 s
   * - placement
     - 7 min 19 s
   * - clock tree (two sessions)
     - 6 min 45 s
   * - global routing
     - 5 min 21 s
   * - detailed routing (12 threads), 15,341, 1,533, 667, 10, 3, 3 and 0 violations
     - 21 min 34 s
   * - clock ECO (22 buffers beside far gates, 2 balance buffers out, 14 delay buffers; 133 nets)
     - 9 min 53 s
   * - timing ECO, first round (7 slew buffers, 4 VT swaps, 46 hold buffers; 115 nets)
     - 11 min 46 s
   * - timing ECO, second round (1 slew buffer, 3 hold buffers; 8 nets)
     - 5 min 52 s

.. list-table::
   :header-rows: 1

   * - Figure (flow reports, slow corner setup, fast corner hold)
     - Record 26
     - Record 30
   * - setup, ``func``
     - +5.1 ps
     - +5.3 ps
   * - hold, ``func`` and ``shift``, at FF
     - +5.1 ps
     - +5.0 ps (+8.8 ps at SS)
   * - setup, ``shift``
     - +442.8 ps
     - +441.2 ps
   * - standard cells, utilization
     - 68,284, 57.2%
     - 68,263, 57.1%
   * - synthesized cells
     - 60,879
     - 60,749
   * - scan flops
     - 10,551
     - 10,561

Sign-off
--------

``make signoff`` at commit 6d5afb1 rebuilt nothing and ran both release runs one after the other, with the own checks beside them (verdict lines in runs/reports/release_record_30_6d5afb1.txt, report excerpts of the A run in runs/reports/final_6d5afb1.txt)::

    SIGNOFF FAIL rcc (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rcc_b (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, levels, faults

Each failed only on the static IR drop of VSS, 3.024% for ``rcc`` (21.2 mV at ``u_wlp1.u_read_gate.u_cell``, 66.3 um, 151.2 um) and 3.011% for ``rcc_b`` (at ``clkbuf_2_3_0_clk``, 66.4 um, 180.4 um), against 3%. VDD is at 2.71%. The grid and bump map are record 26's, whose layout had 2.64% on VSS. Both items stand in signoff/pending, and a release run fails on any open item. Every other check passed, among them ``slack`` (setup +5.272 ps at SS, ``accept_id[0]_reg`` into a clock gate enable of the split unit; hold +5.019 ps at FF and +10.715 ps at SS in both modes), ``clocks`` (slew 26.9 ps at TT), ``routing``, ``drc``, ``lvs``, ``gatesim`` (22 of 22), ``equiv``, ``mutants`` and ``record``.

An earlier run of the same database at commit b27660a failed ``record`` as well, on ``timed_endpoints``: 48,672 against the 47,472 recorded, because shift mode now times every register. ``signoff run --record --only constrained`` of each stepping renewed that figure alone (48,672 and 48,674) in commits 8045d3f and 6d5afb1. In the same earlier run ``rcc_b`` failed ``design`` on its bench, 13 runs against at most 12, with ``claims`` as a run of its own. The claims phases now end the ``resources`` run.

Own checks
----------

From ``build/signoff_own.log``: the four-state reset on the RTL, utilization 57.1%, SLVT 4.15%, spares 2.47% with every row point within 13.2 um of a cluster, L1 slack +538.3 ps, scan shift and reset gates on the final netlist, and ``views-check`` of both steppings pass. The B checks pass: the XOR below M1, the ECO route check, scan and reset on the B netlist, with each fault case caught (a moved cell by the XOR and the ECO check, a blockage over the combine enable's wire by the route check), and ``b-timing`` gives the ECO's nets at least +223.9 ps setup and +33.3 ps hold. The B ECO used 4 spare cells and 11 nets as before, with no cell added, moved or resized (sign-off ``frozen`` and ``goals`` pass). Two fail and are listed in signoff/pending:

- ``check-clock``: skew over all sinks 66.1 ps at SS (registers alone 55.6 ps) against the project's own 60 ps, and port register ``u_wait_list.g_list[122].place_q[7]_reg`` 34.9 ps after the register mean of 378.9 ps against the plan's 30 ps. At FF both pass (41.1 and 14.3 ps). The clock ECO took the skew from 121.7 ps and gave that list's place gate a buffer beside the gate.
- ``check-idle-power``: 21.6% at SS, above.

Not run
-------

The XOR of the A GDS against an earlier layout is not meaningful here, since the layout is new. CI (``.ci/run``) ran apart from it on a fresh clone of commit 8045d3f with an empty HOME and passed 7 of 7 in 12 min 24 s, with the sign-off runs beside it. No attempt at the three misses was made on this layout: a mend of the grid or the clock tree needs a new layout and sign-off, which did not fit in the time left. The B GDS was not compared by XOR with anything but the A GDS of the same build.
