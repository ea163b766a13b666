Clock path slew against the SDC, and the way choice beside a waiting close
===========================================================================

Two faults were reported against commit 30c1bb5 that nothing in CI or sign-off showed. On record 31's layout, clock path pins broke the SDC's 90 ps transition limit at all three corners in both modes. In the RTL, a lookup with its way preference removed (line 301 of ``rtl/rcc_lookup.sv``) passed every bench run. We added a check for each and mended the layout. The RTL is unchanged. A new layout of both steppings carries the flow changes.

Clock path slew
---------------

``make check-electrical`` is new. It times the routed database in six sessions (``func`` and ``shift`` at SS, TT and FF), each with one corner's Liberty, the extraction and the mode's SDC as written. It parses the timer's ``report_check_types`` list strictly. It then walks every pin from each clock's source port through buffers, inverters and gates to the register and macro clock pins and compares each pin's slew with the SDC's clock path limit. ``make b-electrical`` runs it on the B database, and both are part of ``make own-checks`` and ``make b-checks``.

We rebuilt record 31's layout with ``make final`` at commit 30c1bb5 from an empty build folder. The router's counts (15,438 and 1,567 after its first two iterations) and the own clock check (56.5 ps skew at SS) repeat record 31. The check fails on it in all six sessions (runs/reports/electrical_30c1bb5.txt)::

    FAIL slew/func/SS: 37 pins over; worst clock_gate_buffer_555/A 0.1556 ns (at most 0.09), u_wait_list.g_list[76].u_tail_gate.u_cell/GCLK 0.1431 ns (at most 0.09); 37 are over the SDC's limit on clock paths
    FAIL slew/func/TT: 11 pins over; worst clkbuf_leaf_11_clk_regs/A 0.1242 ns (at most 0.09), clkbuf_leaf_10_clk_regs/A 0.1187 ns (at most 0.09); 11 are over the SDC's limit on clock paths
    FAIL slew/func/FF: 10 pins over; worst clkbuf_leaf_11_clk_regs/A 0.1187 ns (at most 0.09), clkbuf_leaf_10_clk_regs/A 0.1129 ns (at most 0.09); 10 are over the SDC's limit on clock paths

The ``shift`` sessions give the same pins. None of the 37 is in the timer's own list. This OpenSTA does not apply ``set_max_transition -clock_path``, so ``repair_design`` never saw them, the 60 ps that ``read_mode`` sets on clock paths for the flow had no effect, and sign-off's ``electrical`` check passed. Sign-off's ``clocks`` check bars 60 ps at TT on register clock pins only, where the worst was 27.5 ps.

Three kinds of net were over, read from the placement estimates at the clock tree stage and from the routed extraction:

- A gate drives the wire to its output buffer, which sits at its registers' centre. Gates left where global placement put them, near their enable logic, were up to 108 um from the buffer. ``clock_gate_net_555`` behind an ICGx2 read 150.4 ps at SS on placement estimates and 155.6 ps routed. The clock ECO adds a buffer beside such a gate only when its branch is late.
- Two nets of the register tree's upper level span 188 um and 190 um and feed 11 leaf buffers each (``clknet_1_1_0_clk_regs`` and ``clknet_1_0_0_clk_regs``). Their far pins read 163.6 ps at SS on estimates and 138.9 ps routed. They are wire-limited, so they stay over the limit at FF (118.7 ps).
- The clock port's net runs 104 um to the root buffer (``clkbuf_0_clk/A``, 108.8 ps at SS).

``flow/clock_slew.tcl`` runs in the clock tree stage after the gate output buffers and again after the balance stage. Any tree driver whose net has a pin over 75 ps at SS on placement estimates is sized up within its family (ICGx1 to ICGx5, BUFx4 to BUFx16f), one step a pass. A net whose driver is already the largest has its loads split between two BUFx12f at their centres, or, with one load or on the port's net, gets a BUFx12f halfway along its wire. On the new placement it sized up 41 drivers, split 5 nets and added 5 repeaters, and after the balance stage it sized up 2 more. The balance stage then left 263 buffers where record 31's left 342.

At global routing the worst clock path pin read 81.9 ps at SS, against 151.8 ps on the rebuilt record 31. After the clock ECO the routed wire from ``u_wait_list.g_list[31].u_tail_gate`` (an ICGx3) to its buffer, 66.5 um, still read 92.7 ps at SS, so the placement estimate had been 24 ps low on it. The clock ECO now measures, before any change, every gate whose output or whose buffer's input is over 80 ps at SS on the routed extraction, and puts a BUFx12f beside the gate, as it does for a far late gate. That took three gates (the buffers of lists 125, 19 and 31, at 86.9, 85.6 and 92.7 ps).

.. list-table::
   :header-rows: 1

   * - Layout
     - Record 31 rebuilt at 30c1bb5
     - This record
   * - clock path pins over 90 ps, SS / TT / FF (both modes)
     - 37 / 11 / 10
     - 0 / 0 / 0
   * - worst clock path pin, SS
     - 155.6 ps, ``clock_gate_buffer_555/A``
     - 85.7 ps, ``clock_eco_buffer_5/Y`` (a delay buffer before wlm2's read clock)
   * - worst clock path pin, TT / FF
     - 124.2 / 118.7 ps
     - 65.1 / 62.8 ps
   * - balance buffers
     - 342
     - 263
   * - skew over all sinks, SS / FF (``make check-clock``)
     - 56.5 / 42.1 ps
     - 52.6 / 39.5 ps
   * - port registers from the register mean, SS / FF
     - 20.4 / 14.0 ps
     - 23.3 / 13.1 ps
   * - setup at SS, hold at FF and SS (flow reports)
     - +5.8, +5.1, +6.1 ps
     - +5.8, +5.1, +9.3 ps
   * - standard cells, utilization
     - 67,925, 57.0%
     - 67,778, 57.0%
   * - wire after detailed routing
     - 679.7 mm
     - 678.5 mm

Way choice beside a waiting close
---------------------------------

The lookup prefers free ways other than the head close candidate's, because joins to a new list in that way take the accumulator port that the close waits for (Snakefly-RCC design review, finding R7). With the preference removed, the new list can land in the close's way, its joins keep the close blocked until it is forced, and one of its requests goes to the crossbar single. The bench model allows a forced single, so no check saw the difference.

A new step at the end of the ``throughput`` run builds the case from the pipeline's fixed timing. Key A and key J share a way through the allocation pointer, J joins every cycle so that A's close waits at the head from cycle 67, three keys in empty sets bring the pointer back to that way, and key N opens in an empty set at cycle 75 and sends 40 requests. N must leave as one merged add of 40 members. The step first checks its own spacing (J and N open exactly 20 and 75 cycles after A, and A's merged add leaves 1 to 8 cycles after N's first request), so a setup that drifts fails rather than passes. The step adds about 290 cycles to the run.

``make sim-mutants`` builds hand-written mutants of the A RTL in ``build/tb/mutants`` and fails unless every one fails a run. It runs in CI. Its first mutant removes line 301::

    preferred_way_dropped  way choice without the preference for ways other than the head close candidate's   caught by throughput
      throughput: ERROR cycle 6973: R7 way choice: N went out as 2 crossbar requests, so its list took the way of the head close candidate and its joins held a close of that way until forced

``make sim`` passes its ten runs and ``make sim-b`` its twelve. The B stepping's bench patches still apply without fuzz.

Flow
----

The layout was built in a second build folder from the placement of the rebuilt record 31 (synthesis to placement are unchanged), with ``make global_route`` and ``make final`` at the flow of commit 1282312. The clock ECO and the stages after it ran twice, the second time with the slow-gate rule.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - clock tree (two sessions)
     - 8 min 8 s
   * - global routing
     - 5 min 50 s
   * - detailed routing (12 threads), 15,363, 1,465, 728, 13, 2, 2 and 0 violations
     - 22 min 4 s
   * - clock ECO (7 buffers beside far or slow gates, 8 balance buffers out, 5 delay buffers; 123 nets)
     - 11 min 5 s
   * - timing ECO, first round (104 hold and slew buffers; 204 nets)
     - 11 min 7 s
   * - timing ECO, second round (4 hold buffers; 8 nets)
     - 3 min 29 s

Sign-off
--------

``make signoff-record`` at commit fb37f37, which merges the flow of 1282312, gave SIGNOFF PASS for ``rcc`` (28 checks). Its ``rcc_b`` run failed on the B bench's patched copy, which ``make signoff-record``, unlike ``make signoff``, did not build in a fresh build folder (commit ff06263 adds it); ``signoff run signoff/rcc_b.toml --record`` after ``make build/b/tb/patched`` gave SIGNOFF PASS (29 checks). The figures went into runs/signoff.csv (commit 6535c32). Among them: setup +5.784 ps at SS (``first_push_valid_reg`` into ``u_split.next_tail[0]_reg``), hold +5.109 ps at FF and +10.8 ps at SS, ``clocks`` 36.7 ps worst register clock slew at TT and port registers within 23.3 ps, ``electrical`` 19 of 19 (the SDC's clock path limit not among them), ``ir`` VSS 1.71% and VDD 1.62% (``rcc_b`` 1.72% and 1.61%), power 51.5 mW (``rcc_b`` 51.3 mW), wire 678.8 mm, ``drc`` with 34,407 markers in the 16 unjudged rules, ``gatesim`` 20 of 20 (``rcc_b`` 24 of 24), ``mutants`` with survivors 12 and 104 as before, and for ``rcc_b`` ``frozen`` 8 of 8 and ``goals`` 7 of 7 with the same 4 spares and 11 nets.

CI (``.ci/run``) on a fresh clone of commit ff06263 with an empty HOME and an empty build folder passed 8 of 8 in 9 min 24 s, with the ``rcc_b`` record run beside it. The hand-written mutants step took 207 s of it, beside the flow.

``make signoff`` at commit 6535c32 rebuilt nothing and ran both release runs one after the other with the own checks beside them, in 50 minutes: SIGNOFF PASS under ``--release`` for ``rcc`` (29 checks) and ``rcc_b`` (30 checks), with the record check within 2% of the new runs/signoff.csv (runs/reports/release_record_32_6535c32.txt, excerpts of the A run in runs/reports/final_1282312.txt). Every own check passes on both steppings but idle power at SS, 19.7% (3.472 of 17.630 mW, 20.1% on record 31), which stays in signoff/pending, so the target ended with exit status 2. ``make check-electrical`` and ``make b-electrical`` pass in all six sessions (runs/reports/electrical_1282312.txt). ``make b-timing`` gives the B ECO's nets at least +202.1 ps setup and +32.3 ps hold, and ``make b-checks`` passes with each of its fault cases caught.

A rebuild from a fresh clone of commit 3f7dc79, whose flow files differ from the layout's only in comments, ran ``make final`` from an empty build folder beside the documents. Its placement differs from the layout's in the orientation of one cell (``_072150_``, FS against S), and from there on the router's counts (15,363, 1,465, 728, 13, 2, 2, 0), the clock ECO's skew before (113.5 ps) and its 7, 8 and 5 changes on 123 nets, and the timing ECO's 104 cells on 204 nets repeat this record. It had not reached the GDS when these notes were written, so its final database was not compared.

Not checked
-----------

- The clock slew stage works on placement estimates, and the one gate wire it left over the limit was found only on the routed extraction. A routed wire that the clock ECO's rule does not cover (a tree net that is not a gate's wire) would be found by ``make check-electrical`` and not mended by the flow.
- The 75 ps and 80 ps repair targets were set from this layout and record 31's, not from a sweep.
