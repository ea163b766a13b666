Clock ECO in the chain to GDS
=============================

Record 25's clock ECO (variant 4) stood as a target of its own. Commit a1e66df puts it in the chain: the timing ECO opens ``5_2_clock.odb`` and the extraction of its report session, and ``make check-eco-route`` compares the timing ECO's database against it. This record is the first build of that chain and its sign-off runs.

The build
---------

On this machine, from an empty build folder (``build/`` linked to a new folder under /var/cache) at commit a1e66df, with the Makefile's thread counts (8 for the flow, 12 for detailed routing and both ECO stages, 6 jobs for each sign-off run). Nothing else ran on the machine until detailed routing had finished.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, power grid, scan
     - 3 min 13 s
   * - global placement
     - 11 min 20 s
   * - placement
     - 10 min 21 s
   * - clock tree (two sessions)
     - 11 min 33 s
   * - global routing
     - 10 min 14 s
   * - detailed routing (12 threads)
     - 49 min 35 s, router counts 15,572, 1,494, 696, 1, 0 as in records 20 and 22
   * - clock ECO: edits, then the route of its 162 nets in 18 steps
     - 1 min 45 s and 19 min 3 s
   * - timing ECO: repair, then the route of its 168 nets in 18 steps
     - 5 min 10 s and 15 min 34 s
   * - finish stage, reports and GDS
     - about 4 min

The clock ECO made the edits of record 25's variant 4 on this database, line for line: skew 124.2 ps before, 20 buffers beside far gates, 1 balance buffer out, 7 macro delay buffers, 55 leaf delay buffers, 82 cells and 162 nets. Before the timing ECO the clock ECO's database closes setup by -8.0 ps at SS and hold by -5.6 ps at FF in both modes (its own reports); the timing ECO adds or resizes 83 cells (75 of them BUFx2 hold buffers) and ends at setup +5.1 ps at SS and hold +5.1 ps at FF in both modes, 68,284 standard cells, 57.2% utilization.

First chain: one short left by the ECO route
--------------------------------------------

The first ``signoff run signoff/rcc.toml --record -j 6`` on this chain (commit a1e66df) passed every check but two::

    FAIL  lvs          6 of 7 items passed, 499 s
            fail shorts: 1 shorts: clock_eco_leaf_net_46 to net7134
    PASS  clocks       10 of 10 items passed, 1231 s
    PASS  ir           2 of 2 items passed, 1979 s
    FAIL  routing      3 of 5 items passed, 2214 s
            fail rules/Short/M2: 1 in .../routing/violations.txt: clock_eco_leaf_net_46 and net7134 at 61.358 86.175 um
            fail shorts: 1 shorts: clock_eco_leaf_net_46 to net7134 on M2 at 61.353 86.175 um
    SIGNOFF FAIL rcc (not signed off): 26 passed; failed: routing, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clock slew, the check that failed record 25's first variant, passed. The project's own checks on the same database (``make own-checks``, run beside the sign-off run) all passed: skew over all sinks 57.2 ps at SS and 43.9 ps at FF with port registers within 20.5 and 16.7 ps of the mean, utilization 57.2%, SLVT 3.49%, spares 2.47% with every row point within 13.1 um of a cluster, L1 slack +451.9 ps, scan shift and reset gates on the final netlist, and idle power 14.3% of busy (3.016 of 21.028 mW). The ``views-check``, B stepping and B checks of that target did not finish (below).

Record 25 had left the same router violation unread. The clock ECO's route report of the step that kept it::

    violation type: Short
            srcs: obstruction:  obstruction:  obstruction:  net:clock_eco_leaf_net_46
            bbox = (61.3390, 86.1660) - (61.3760, 86.1840) on Layer M2

``clock_eco_leaf_net_46`` joins the new leaf delay buffer ``clock_eco_leaf_buffer_46`` (placed at 61.020, 86.130 um) to the old leaf buffer, and reaches the new cell's output pin with a via stack at x = 61.353 um on the M2 track at y = 86.175 um. ``net7134``, an enable of list 105's time gate, already had an M2 wire from 61.065 to 62.181 um on that track, across the new cell. The route loop worked as designed but could not meet the two nets: pass 1 routed the leaf net in window 3 (the band of the die that holds its guides' centre), found the short against the held wire, and released ``net7134``; pass 2 routed ``net7134`` alone in window 2, where its guides are centred, and it took the same track; the leaf net, routed next in window 3, found the short again and released ``net7134`` again; pass 3 did the same, and as the last pass it copied the wire with its short. The stage reported ``1 violations after detailed routing`` and went on.

The fix (commit 0330e37, ``flow/eco_route.tcl``):

- A released net and the routed nets of the violation that released it keep that session's window for the next pass, as a property of each net in the database, so the router meets them in one session and may move either. A net that is routed and copied loses the property.
- A violation left after the last pass fails the stage, with its database and router report written; the loop no longer copies a known short into the chain.

Second chain
------------

The clock ECO's route with the fix: pass 1 as before (window 3: 28 nets, 14 violations, 2 nets left and 3 released), then in pass 2 the 5 nets of that violation went into window 3 together and the router ended with 0 violations; pass 2's window 2 and all of pass 3 had nothing left to route. Every step of the timing ECO's route that follows ended with 0 violations after its last pass. The timing figures are those of the first chain (setup +5.1 ps at SS, hold +5.1 ps at FF, both modes, 68,284 cells).

An earlier attempt at this route failed in its report session with ``[ERROR STA-1670] build/rcc/reports/5_2_clock_func.spef line 2734127, syntax error``: the first chain's own-check target was still running and, seeing the changed route script, wrote the same SPEF at the same time. Both reports were removed and rerun alone; the route database itself was written by one session only.

``signoff run signoff/rcc.toml --record -j 6`` on the second chain's database (started 21:43, 46 minutes beside the views, the B stepping and the own checks)::

    PASS  lvs          7 of 7 items passed, 573 s
    PASS  routing      5 of 5 items passed: 0 of 69540 signal nets open, 0 violations, 0 shorts, 0 nets above M7
    PASS  clocks       10 of 10 items passed: clock slew 31.851 ps at TT (at most 60), 0 of 10551 pins over;
                       port skew 20.5 ps at SS, 16.5 ps at TT, 16.7 ps at FF (at most 55.55), 0 of 826 port registers over
    PASS  slack        36 of 36 items passed: setup +5.135 ps at SS (close_push_valid_reg into u_acc0's read address)
    PASS  ir           VDD 2.8659 %, VSS 2.6366 % (at most 3)
    PASS  drc          0 violations on 58 sampled windows of 288; 34,248 markers in the 16 rules that stock blocks break too
    SIGNOFF PASS rcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures: hold slack +5.115 ps, power 51.99 mW at TT on the workload's busy window (30.80 mW of it in the macros, an estimate through the macro's view), wire length 690,524 um, cell area 9,878.9 um2. Against release 1.0 (record 22): setup +5.1 ps for +6.9, hold +5.1 ps for +5.8, 68,284 standard cells for 68,130, the skew over all sinks 57.2 ps at SS for 124.5.

``make own-checks`` on the signed-off database, run beside the sign-off run, passed every check: skew over all sinks 57.3 ps at SS and 43.9 ps at FF, port registers within 20.5 and 16.7 ps of the mean, utilization 57.2%, SLVT 3.49%, spares 2.47% (reach 13.1 um), L1 slack +451.9 ps, scan shift and reset gates on the final netlist, idle power 14.3% (3.016 of 21.028 mW), and the four-state reset on the RTL.

Stamps brought up to date by hand
---------------------------------

Commit e4cdc6b changed ``flow/eco_route.tcl`` again after the A chain's two ECO routes had run: after the last pass only a short fails the stage, and other rule markers are listed and left to sign-off's routing check, because the B stepping's route (named nets, no release) ended its last pass with two end-of-line keep-out markers against held wires (``Lef58EolKeepOut`` on M2 at 15.620, 151.362 um on ``net10804`` and on M3 at 25.146, 154.267 um on ``u_lookup.l1_combine_enable``). Neither A route ended a pass with a marker left, so the change leaves their results as they were. Bringing the two route stamps up to date with ``make build/rcc/stamps/clock_eco_route.hash build/rcc/stamps/eco_route.hash`` reran the clock ECO's route and the timing ECO's repair (their reruns gave the same counts in their logs), and ``5_2_clock.odb``, ``5_3_eco.odb`` and their reports were then touched so that make would not redo the finish stage under the sign-off run. So the signed-off ``6_final.odb`` is the one that the chain at 0330e37 wrote, and this build folder's ``5_3_eco_repair.odb`` is the rerun's. A clean build at e4cdc6b has not been run; it is the next release run.

The B stepping on this database
-------------------------------

The B stepping's metal ECO on the first chain's database stopped in its route with ``[ERROR STA-0341] incomplete command at end of file``: the route script was edited while the session was reading it. On the second chain's database its route ended the last pass with the two end-of-line keep-out markers above, which commit 0330e37 turned into a failure and commit e4cdc6b leaves to sign-off. With commit e4cdc6b the B stepping was built on the signed-off A database (``make b-gds b-synth``, 9 min 15 s): 4 spare cells and 11 nets as in release 1.0, its 10 nets routed in two passes of one window (206 s and 315 s on 3 threads), and the last pass ended with ``ECO route: violations left after the last pass, none a short, for sign-off's routing check: Lef58EolKeepOut 2``.

Beside it, ``make -k views-check b-views b-checks b-timing``: the A and B views read back and timed alone (``views-check A``, ``views-check B``: CHECK PASS), the XOR below M1 against the A GDS (CHECK PASS) and its fault case (a moved cell caught), the ECO's fault case (caught), ``make b-route-check`` (``10 nets rerouted and 0 released, 69532 kept their wires, 0 others changed``; fill unchanged; ``violations 92 before, 92 after, 0 new, 0 gone, 0 on rerouted nets``: CHECK PASS, so the router's checker on the finished layout does not find the two end-of-line markers either) and its fault case (a blockage over the combine enable's wire: caught), scan shift and four-state reset on the B netlist, and ``make b-timing``: the ECO's nets at least +73.3 ps setup and +31.4 ps hold. The target ended with status 0.

The first ``signoff run signoff/rcc_b.toml --record -j 6`` on it ended ``SIGNOFF FAIL rcc_b (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals``, all from ``fail files: 1 named files do not exist: build/b/tb/model/rcc_model.sv``: the B bench is a patched copy that ``make signoff`` makes first (``build/b/tb/patched``), and the hand-run chain of this record did not. ``routing`` passed in that run (5 of 5: no open, short or rule violation), so the two end-of-line keep-out markers of the ECO route's scratch copy are not violations of the finished B layout by sign-off's count, and ``clocks``, ``slack`` (setup +5.144 ps, hold +5.115 ps), ``drc``, ``lvs``, ``frozen`` and ``equiv`` passed. A second run, after ``make build/b/tb/patched`` made the bench copy (started 23:23, 51 minutes beside the B own checks)::

    PASS  frozen       8 of 8 items passed: 0 changes to placement, base layers, clock tree, ports, pins, pin order, outline, V0
    PASS  routing      5 of 5 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           VDD 2.831 %, VSS 2.6149 % (at most 3)
    PASS  goals        0 cells added, resized or moved; die 27,869 um2, height over width 1.9982
    SIGNOFF PASS rcc_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +5.144 ps, hold +5.115 ps, 51.80 mW at TT on the busy window, 60,738 cells after synthesis of the B RTL.

So both steppings of the chain with the clock ECO are signed off, and every own check of both passes. ``--release`` was not run on either, and the build was not one ``make signoff`` from a clean checkout (the README's open list).
