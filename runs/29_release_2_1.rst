Release 2.1: one make signoff from a clean checkout
===================================================

Record 28 met the sign-off criterion in two invocations of ``make signoff`` on one build folder. This record is one invocation. ``make signoff`` ran on a fresh clone of main at commit 8c867b9, with ``build/`` linked to an empty folder under /var/cache and the Makefile's thread counts (8 for the flow, 12 for detailed routing and both ECOs, 6 jobs for each sign-off run). The flow's scripts are those of commit e4cdc6b, as in record 28; commits after dd29982 changed documents only. Started 06:37:44, ended 11:19:37 with exit status 0: 4 h 42 min in all.

The build
---------

From ``build/rcc/logs/*.seconds`` and the file times. Two GDS XORs on one thread (``nice``) shared the machine, one during synthesis and placement, one during the A views; nothing else ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, power grid, scan
     - 3 min 50 s
   * - global placement
     - 13 min 35 s
   * - placement
     - 12 min 17 s
   * - clock tree (two sessions)
     - 13 min 23 s
   * - global routing
     - 11 min 14 s
   * - detailed routing (12 threads)
     - 52 min 34 s
   * - extraction and report of the route
     - 3 min 18 s
   * - clock ECO (edits and its nets routed alone, 12 threads)
     - 20 min 44 s
   * - timing ECO (repair and its nets routed alone, 12 threads)
     - 20 min 1 s
   * - finish stage, reports and GDS
     - 1 min 27 s
   * - A views (reports and 9 sessions)
     - 23 min 45 s
   * - B RTL, metal ECO, reroute, GDS and B synthesis
     - 14 min 40 s

The A stepping's GDS was written 2 h 32 min after the start (09:10), and the last B input 3 h 11 min after it (09:48). The router's counts after each iteration were those of records 26 and 28 (15,572, 1,494, 696, 1, 0). The final DEF and netlist are byte for byte those of record 26's signed-off database (``md5sum``: 93c22b96db5ed09b... and 4182626db4e3e1d7... for both), and ``strmxor`` over every layer of the A GDS against record 26's reported ``No differences found``.

Sign-off
--------

From ``build/signoff_rcc.log`` and ``build/signoff_rcc_b.log`` (verdict lines of both runs and of the own checks in runs/reports/release_2_1_8c867b9.txt)::

    SIGNOFF PASS rcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rcc_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/rcc.toml --release``
     - SIGNOFF PASS, 29 checks (``record`` 22 of 22 figures matched)
     - 42 min (09:48 to 10:30)
   * - ``signoff run signoff/rcc_b.toml --release``
     - SIGNOFF PASS, 30 checks (``frozen``, ``goals`` and ``record`` 22 of 22 passed)
     - 48 min (10:31 to 11:19)

The figures are record 26's: +5.135 ps setup at SS and +5.115 ps hold at FF for ``rcc`` (+5.144 and +5.115 ps for ``rcc_b``), 51.99 and 51.80 mW, 690.5 and 690.7 mm of wire.

Own checks
----------

They ran beside the release runs (``build/signoff_own.log``) and all passed: four-state reset on the RTL; utilization 57.2%, SLVT 3.49%, spares 2.47% with every row point within 13.1 um of a cluster; skew over all sinks 57.3 ps at SS and 43.9 ps at FF, port registers within 20.5 and 16.7 ps of the mean; L1 slack +451.9 ps; scan shift and reset gates on the final netlist; idle power 14.3% (3.016 of 21.028 mW); ``views-check`` of both steppings; the B checks (XOR below M1, the ECO route check, scan, reset), with each fault case failing as it should (a moved cell caught by the XOR and by the ECO check, a blockage over the combine enable's wire caught by the route check); and ``b-timing``, the ECO's nets at least +73.3 ps setup and +31.4 ps hold. ``make signoff`` ended with exit status 0.

So one ``make signoff`` from a clean checkout gives SIGNOFF PASS for ``rcc`` and for ``rcc_b`` with every own script passing, in 4 h 42 min on this machine.

Not run
-------

The B GDS of this build was not compared with record 26's by XOR; its DEF and netlist are byte for byte record 26's (``md5sum``: fc4e075dd5f4cc93... and 4ffb4c76c7c5d5b1...), and record 28's B GDS, from the same DEF, was equal to record 26's by XOR. CI (``.ci/run``) was not part of this run. The layout picture of record 26 (runs/figures/final_0330e37.png) stands for this database, whose DEF is the same.
