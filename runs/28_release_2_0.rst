Release 2.0: make signoff from a clean checkout, with the clock ECO
=====================================================================

``make signoff`` ran on a fresh clone of main with ``build/`` linked to an empty folder under /var/cache and the Makefile's thread counts (8 for the flow, 12 for detailed routing and both ECOs, 6 jobs for each sign-off run). The chain is that of record 26, with the clock ECO ahead of the timing ECO; the flow's scripts are those of commit e4cdc6b, the last to change them.

Two invocations
---------------

The first invocation, at commit a303822, was to run one sign-off run of each stepping with ``--release --record`` in place of record 22's record run followed by a release run. It built both steppings to GDS with their views and the B synthesis from the empty folder, and then both sign-off runs stopped at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks had started beside them, and that make was stopped by hand at 04:11 so that nothing ran twice. Commit dd29982 makes ``make signoff`` run ``--release`` alone, whose ``record`` check compares the run's figures with the committed runs/signoff.csv (written by record 26's runs), and adds ``make signoff-record`` for writing the record in runs of its own. ``make signoff`` at dd29982, on the same clone after ``git pull`` and on the same build folder, rebuilt nothing (no flow session in its log: every stage's content stamp matched) and ran the two release runs and the own checks. The Makefile is no input of any stage. So the release is the build of the first invocation and the verdicts of the second; no one invocation did both.

The build
---------

From the first invocation's stage times (``build/rcc/logs/*.seconds``) and file times. Only short report sessions (record 27, 2 threads) during global placement, and a GDS XOR on one thread from the views to the first release run, shared the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, power grid, scan
     - 4 min 24 s
   * - global placement
     - 17 min 4 s
   * - placement
     - 14 min 6 s
   * - clock tree (two sessions)
     - 14 min 27 s
   * - global routing
     - 12 min 41 s
   * - detailed routing (12 threads)
     - 62 min 23 s
   * - extraction and report of the route
     - 3 min 15 s
   * - clock ECO (edits and its nets routed alone, 12 threads)
     - 19 min 32 s
   * - timing ECO (repair and its nets routed alone, 12 threads)
     - 20 min 8 s
   * - finish stage, reports and GDS
     - 3 min 43 s
   * - A views (9 sessions)
     - 15 min 55 s
   * - B RTL, metal ECO, reroute, GDS and B synthesis
     - 14 min 25 s

The A stepping's GDS was written 2 h 49 min after the start (00:40 to 03:29), and the last B input 3 h 26 min after it (04:05). The router's counts after each iteration were those of record 26 (15,572, 1,494, 696, 1, 0), and the final DEF is byte for byte that of record 26's signed-off database (``md5sum build/rcc/6_final.def``: 93c22b96db5ed09b... for both). The GDS files differ in their bytes, and KLayout's ``strmxor`` over every layer of the two (``strmxor build/rcc/6_final.gds`` against record 26's) reported ``No differences found``.

Sign-off
--------

From ``build/signoff_rcc.log`` and ``build/signoff_rcc_b.log`` (the verdict lines of both runs and of the own checks are in runs/reports/release_2_0_dd29982.txt)::

    SIGNOFF PASS rcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rcc_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/rcc.toml --release``
     - SIGNOFF PASS, 29 checks (``record`` 22 of 22 figures matched)
     - 49 min (04:12 to 05:01)
   * - ``signoff run signoff/rcc_b.toml --release``
     - SIGNOFF PASS, 30 checks (``frozen`` 8 of 8, ``goals`` 7 of 7, ``record`` 22 of 22)
     - 51 min (05:02 to 05:53)

The figures are record 26's: +5.135 ps setup at SS and +5.115 ps hold at FF for ``rcc`` (+5.144 and +5.115 ps for ``rcc_b``), 51.99 and 51.80 mW, 690.5 and 690.7 mm of wire, 29 of 30 and 19 of 20 mutants caught with 12 and 104 left, and 58 of 288 DRC windows sampled (34,248 markers in the 16 rules that stock blocks break too).

Own checks
----------

The own checks ran beside the release runs (``build/signoff_own.log``, exit 0) and all passed: four-state reset on the RTL; utilization 57.2%, SLVT 3.49%, spares 2.47% with every row point within 13.1 um of a cluster; skew over all sinks 57.3 ps at SS and 43.9 ps at FF, port registers within 20.5 and 16.7 ps of the mean; L1 slack +451.9 ps; scan shift and reset gates on the final netlist; idle power 14.3% (3.016 of 21.028 mW); ``views-check`` of both steppings; the B checks (XOR below M1, the ECO route check, scan, reset), each fault case failing as it should; and ``b-timing``, with the ECO's nets at least +73.3 ps setup and +31.4 ps hold. ``make signoff`` ended with exit status 0.

Not run
-------

The B stepping's GDS was not compared with record 26's by XOR, and CI (``.ci/run``) was not part of this run. The layout picture of record 26 (runs/figures/final_0330e37.png) stands for this database, whose DEF is the same.
