Channel straps and the clock tree's late branches: a new layout of both steppings
================================================================================

Record 30's layout missed the static IR drop on VSS in both steppings (3.024% and 3.011% against 3%) and, in the project's own clock check, the skew over all sinks (66.1 ps at SS against 60 ps) and one port register (34.9 ps after the register mean against 30 ps). The causes were read on record 30's routed databases and mended in the grid, the clock balance stage and the clock ECO. One new layout of the A stepping carries the changes, with the B stepping's patches and metal ECO redone on it. The RTL, constraints, bump map and macro power are those of record 30.

Static IR drop on VSS
---------------------

Sign-off's VSS solve on record 30's A layout (``build/signoff/rcc/ir/VSS.voltage.csv``) puts the worst points on the rows between 51.1 and 67.0 um, the logic channel between the acc and wlp macro columns. Along the row at y = 151.2 um the drop is flat at 10.4 mV up to x = 56.4 um and then climbs to 21.2 mV at the row end, x = 67.0 um. That ramp is the M1/M2 rail: the macro halos cut the M5 straps that fall beside the columns (x = 45.6 and 67.2 um), so the channel's rows reach one M5 pair, at x = 56.4 um, and their rails carry up to 10.6 um of row to its via stack. The row ends beside the wlp column hold the macro read gates and a root clock buffer (``clkbuf_2_3_0_clk``, the B stepping's worst point), so that stretch carries the most current.

The grid now adds an M5 pair halfway between the regular ones wherever it clears the halos: one pair, at x = 61.8 um (commit 60aa163). Before the new layout, the grid was rebuilt on record 30's routed A database with the old and the new ``flow/pdn.tcl`` (supply wires removed, the grid commands rerun) and sign-off's own VSS script was rerun on each with record 30's instance powers:

.. list-table::
   :header-rows: 1

   * - Grid on record 30's A database
     - VSS worst drop
     - Where
   * - as laid (sign-off ``ir``)
     - 21.2 mV, 3.024%
     - 66.3 um, 151.2 um
   * - rebuilt, unchanged ``pdn.tcl``
     - 21.2 mV, 3.02%
     - the same
   * - rebuilt with the channel pair
     - 12.3 mV, 1.76% (VDD 11.1 mV, 1.59%)
     - 29.5 um, 151.2 um, the row end west of the tag column

The unchanged grid, rebuilt the same way, gives sign-off's figure again, so the comparison isolates the grid. Global routing of the new layout has no overflow, with M3 at 68.45% against 68.28% on record 30, and detailed routing reached zero violations in its fifth iteration.

Clock skew and the port register
--------------------------------

Record 30's late sinks after its clock ECO, read with the timer on the final database and its extraction at SS, were wait-list gate branches (place and tail gates of lists 99, 111, 117, 121, 122 and 125, time gate of list 41) at +33.7 to +37.9 ps and macro read clocks (wlm1 +41.1, wlp3 +37.6, wlm3 +36.0 ps). Three causes:

- The balance stage puts one chain in front of the early loads of a net within a 20 um bin. ``clock_balance_29``, a BUFx4, drove 14 wait-list gates over 33 fF, with 110 ps of slew and 70 ps of delay once routed, and the gates behind it then switched slowly. The port register ``u_wait_list.g_list[122].place_q[7]_reg`` was behind it. A chain in front of more than four loads now ends in a BUFx12f (commit 91c158f).
- The clock ECO gave a buffer beside the gate to every late branch whose gate stood more than 20 um from its buffer. Compared branch by branch before and after that ECO, the added buffer made every branch with a gate 20 to 33 um away later, by up to 7 ps (list 122's place gate went from +27.8 to +34.9 ps), and every branch with a gate 42 um or more away earlier, by 3 to 18 ps. The distance is now 40 um.
- A balance buffer was taken out only when all the sinks below it were late, so wlm1's read clock at +41.1 ps kept the four balance buffers it shared with its write clock at +13.8 ps.

Three forms of the clock ECO ran on the new layout's routed database, each followed by ``make check-clock`` on its result:

- Commit 91c158f took out a balance buffer when its latest sink was late and its earliest register stayed above -16 ps after 24 ps, the estimate of a chain link on placement. ``clock_balance_193`` in front of two wait-list unit gate splits saved 34.6 ps instead of 24, and nine lists' place registers went from +9 to -25.5 ps: 62.9 ps of skew at SS (registers 62.2 ps), port registers within 21.1 ps.
- Commit cf49a63 reads each balance buffer's own routed delay, input to output, before any change and takes that as its saving, leaves macro pins taken early to the delay buffers that follow, and tried an ICGx4 in place of a late ICGx1 or ICGx2 gate within 40 um of its buffer, kept where the timer found the gate buffer's output at least 3 ps earlier. It resized 30 gates (3.3 to 25.4 ps earlier) and took out no balance buffer, since the resized branches counted as mended. Skew came to 56.4 ps at SS (registers 50.5 ps), and this layout went through the timing ECO, views, the B stepping and a release run of ``rcc``: SIGNOFF FAIL on ``routing``, ``drc`` and ``lvs`` (26 checks passed, ``ir`` among them at 1.72%). The resized place gate of list 47 had grown over two held M2 wires (``net10270`` into the cell, ``net8215`` and ``net8534`` into ``u_wait_list.clk_split11``), and the rerouted balance net ``clock_balance_net_24`` left a corner spacing marker on M2. The ECO route reroutes the nets of changed cells, not the held wires that a grown cell comes to cover.
- Commit cc8c97c drops the resizing, which had moved no sink at either end of the window: with and without it the latest sink was wlm1's read clock at 394.2 ps and the earliest sink arrived at 337.8 ps. It gives 11 far gates a buffer beside them, takes out 5 balance buffers (25.8 to 41.1 ps each, registers from +21.4 to +25.6 ps before), adds 16 delay buffers on 9 macro clock pins earlier than -20 ps (the limit was -25 ps before commit 91c158f) and one in front of each of 44 early leaf buffers, and reroutes 140 nets alone.

.. list-table::
   :header-rows: 1

   * - ``make check-clock``
     - SS skew, all sinks (registers)
     - SS port registers
     - FF skew
     - FF port registers
   * - record 30, final
     - 66.1 ps (55.6)
     - 34.9 ps
     - 41.1 ps
     - 14.3 ps
   * - new layout, global routing (estimates, before the clock ECO)
     - 103.5 ps (54.6)
     - 17.9 ps
     - 66.3 ps
     - 14.1 ps
   * - new layout, first clock ECO
     - 62.9 ps (62.2)
     - 21.1 ps
     - 42.1 ps
     - 15.0 ps
   * - new layout, second clock ECO (gates resized)
     - 56.4 ps (50.5)
     - 19.1 ps
     - 43.6 ps
     - 14.0 ps
   * - new layout, third clock ECO
     - 56.4 ps (55.8)
     - 20.4 ps
     - 42.1 ps
     - 14.0 ps
   * - new layout, final
     - 56.5 ps (55.9)
     - 20.4 ps
     - 42.1 ps
     - 14.0 ps

The latest sink after the third clock ECO is still wlm1's read clock, 36.6 ps after the register mean. Its gate is an ICGx5, the largest gate of the cell family that the flow uses, and the chain above it also clocks registers that a removal would take below -16 ps.

The balance stage on the new placement left 342 buffers where record 30's left 505.

Flow
----

The layout was built at commit cc8c97c: ``make final`` from the power grid stage on (synthesis and floorplan unchanged from record 30), then ``make -j3 views b-gds b-synth``. The stages before the clock ECO ran once, on the files of commit 91c158f, whose grid and clock balance are those of cc8c97c; the clock ECO and everything after it ran again at cf49a63 and at cc8c97c.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - global placement, placement
     - 6 min 57 s, 7 min 6 s
   * - clock tree (two sessions)
     - 7 min 42 s
   * - global routing
     - 5 min 45 s
   * - detailed routing (12 threads), 15,438, 1,567, 641, 5 and 0 violations
     - 24 min 1 s
   * - clock ECO (11 buffers beside far gates, 5 balance buffers out, 60 delay buffers; 140 nets)
     - 8 min 47 s
   * - timing ECO, first round (38 hold and slew buffers, 2 resized cells; 84 nets)
     - 11 min 18 s
   * - timing ECO, second round (4 hold buffers; 8 nets)
     - 3 min 25 s

.. list-table::
   :header-rows: 1

   * - Figure (flow reports, slow corner setup, fast corner hold)
     - Record 30
     - Record 31
   * - setup, ``func``
     - +5.3 ps
     - +5.8 ps
   * - hold, ``func`` and ``shift``, at FF
     - +5.0 ps (+8.8 ps at SS)
     - +5.1 ps (+6.1 ps at SS)
   * - setup, ``shift``
     - +441.2 ps
     - +441.2 ps
   * - standard cells, utilization
     - 68,263, 57.1%
     - 67,925, 57.0%
   * - balance buffers after the clock tree stage
     - 505
     - 342

After the first timing ECO round hold was again short on the slow corner's input port paths (-4.4 ps at SS, -6.5 ps at FF in the reports), and the second round mended it, as on record 30.

Sign-off
--------

``make signoff`` at commit cc8c97c rebuilt nothing and ran both release runs one after the other, with the own checks beside them, in 49 minutes (verdict lines in runs/reports/release_record_31_cc8c97c.txt, report excerpts of the A run in runs/reports/final_cc8c97c.txt)::

    SIGNOFF PASS rcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rcc_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``rcc`` run took 24 minutes and the ``rcc_b`` run 25. Among the checks: ``ir`` VSS 1.72% (12.0 mV at ``hold15128``, 30.1 um, 151.2 um, the row end west of the tag column) and VDD 1.62% for ``rcc``, VSS 1.71% and VDD 1.61% for ``rcc_b``; ``slack`` setup +5.797 ps at SS (``l1_set[2]_reg`` into the read clock gate enable of acc bank 1) and hold +4.975 ps at FF and +6.909 ps at SS in both modes; ``clocks`` slew 27.5 ps at TT and port registers within 20.4 ps of the mean at SS by its own count; ``routing`` 0 opens, shorts and rule violations; ``drc`` and ``lvs``; ``gatesim`` 20 of 20 (``rcc_b`` 24 of 24); ``mutants`` with the survivors 12 and 104 of earlier draws; ``record`` 22 of 22 against runs/signoff.csv, which was not renewed, since every recorded figure stayed within its band (power 51.6 mW against 52.0, wire 680 mm against 691). The B ECO used 4 spare cells and 11 nets, with no cell added, moved or resized (``frozen`` 8 of 8, ``goals`` 7 of 7).

A release run of ``rcc`` on the layout of commit cf49a63, the clock ECO form with gate resizing, failed ``routing``, ``drc`` and ``lvs`` on the shorts and the marker named above, with 26 checks passing; that layout's B stepping was not run through sign-off.

Own checks
----------

From ``build/signoff_own.log``: the four-state reset on the RTL, utilization 57.0%, SLVT 3.93%, spares 2.48% with every row point within 13.2 um of a cluster, the clock check (skew over all sinks 56.5 ps at SS, registers alone 55.9 ps, port registers within 20.4 ps of the mean; 42.1 and 14.0 ps at FF), L1 slack +548.8 ps, scan shift and reset gates on the final netlist, and ``views-check`` of both steppings pass. The B checks pass: the XOR below M1, the ECO route check, scan and reset on the B netlist, with each fault case caught, and ``b-timing`` gives the ECO's nets at least +219.7 ps setup and +27.1 ps hold. One fails and stays in signoff/pending:

- ``check-idle-power``: 20.1% at SS (3.564 of 17.725 mW) against 15%. By cell class (``make report-idle-power``) the idle window holds 1.32 mW of leakage and 1.55 mW in the clock distribution ahead of the gates (0.67 mW in 337 balance buffers, 0.57 mW in the root tree, 0.27 mW in the split buffers). Record 30's layout gave 21.6% with 503 balance buffers after its clock ECO. No attempt at this miss was made on this layout.

Not run
-------

The XOR of the A GDS against record 30's is not meaningful, since the layout is new. CI (``.ci/run``) ran on a fresh clone of commit c1dd04a with an empty HOME beside the first release run and passed 7 of 7 in 12 min 17 s, and on a fresh clone of commit 737e174, this record's, with nothing else running, in 7 min 55 s. The B stepping of the cf49a63 layout and the first clock ECO form's layout were not signed off. The IR comparison on record 30's database used sign-off's own VSS script and instance powers copied from that run's folder in a scratch folder; it is a stand-in for a sign-off run, not one.
