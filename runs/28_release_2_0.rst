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

CI (``.ci/run``) was not part of this run. The B stepping's GDS was compared with record 26's after it (below). The layout picture of record 26 (runs/figures/final_0330e37.png) stands for this database, whose DEF is the same.

After the release
-----------------

Both B databases, this release's (build folder of the fresh clone) and record 26's, have the same ``6_final.def`` and ``6_final.v`` (``md5sum``: fc4e075dd5f4cc93... and 4ffb4c76c7c5d5b1... for both), and ``strmxor`` over every layer of the two B GDS files (one thread, the machine otherwise idle but for the next release build's synthesis and placement) reported ``No differences found``.

The two end-of-line keep-out markers that the B route's last pass left (record 26, ``build/rcc_b/reports/5_eco_route_step2_drc.rpt``) were read against the finished B layout, from its DEF (every net's wire within 0.25 um of each marker, M1 to M4):

- ``Lef58EolKeepOut`` on M2, the line from (15.620, 151.362) to (15.620, 151.380) um, sources three obstructions and ``net10804``. ``net10804`` comes down from M3 by a ``VIA23`` at (15.525, 151.389) and runs on M2 to a ``VIA12`` at (15.597, 151.389), with a patch from 15.611 to 15.620 um; the marker lies on the line through that line end's east edge, just below it. The nearest other M2 shapes are the VDD follow-pin rail 63 nm above the wire and the ``VIA23`` landing of ``_016713_`` at (15.525, 151.245) um.
- ``Lef58EolKeepOut`` on M3, the box (25.146, 154.267) to (25.164, 154.276) um, sources eight obstructions and ``u_lookup.l1_combine_enable``. It lies on the combine enable's M3 line end above its ``VIA23`` at (25.137, 154.251), whose patches reach 154.268 and 154.276 um, with the centre line of ``_003214_``'s M3 wire 36 nm to the west of the enable's and ``_031311_``'s via stack to its east.

The router's checker over the bands of the finished B layout that hold both places (``make b-route-check``, record 26) reports no marker at either place and none on a rerouted net (92 markers before and after the ECO, all on held nets), and sign-off ``routing`` passed. The markers' other sources are obstructions of the scratch copy, in which every held wire is cut into one blockage per shape; that copy is not kept, so which held shapes they stood for was not recovered, and why the checker flags them there and not on the finished layout is not shown.
