Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit fa5dfca. ``make signoff`` ran once on a fresh clone of that commit, with ``build/`` linked to an empty folder under /var/cache and the Makefile's thread counts (8 for the flow, 12 for detailed routing and the timing ECO, 6 jobs for each sign-off run). It built both steppings to GDS with their views, ran ``signoff run`` with ``--record`` and then ``--release`` for ``rcc`` and for ``rcc_b``, one run at a time, and the project's own checks of both steppings beside those runs. Other jobs shared the machine for part of it: the clock tree trials of record 21 (3 and 4 threads) during global placement, the clock tree stage and detailed routing, and bench runs and two partial sign-off runs of the bench on a branch (3 and 4 threads) during the sign-off runs.

The build
---------

The whole target took 5 h 42 min (``/usr/bin/time``, peak 27.6 GB in the router) and ended with ``make: *** [Makefile:306: signoff] Error 1`` because of the own clock check. The chain from an empty folder to the A stepping's GDS took 2 h 2 min, and to the start of the first sign-off run 2 h 40 min. The router's counts after each iteration were those of record 20 (15,572, 1,494, 696, 1, 0), and the final DEF is byte for byte record 20's (``md5sum build/rcc/6_final.def``: 0b52f8ee...). The GDS files differ in their bytes, and KLayout's ``strmxor`` over every layer of the two (``strmxor build/rcc/6_final.gds`` against record 20's) reported ``No differences found``. The sign-off figures below match record 20's to the last digit (``--record`` left ``runs/signoff.csv`` unchanged).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, power grid, scan
     - 4 min 55 s
   * - global placement
     - 12 min 46 s
   * - placement
     - 10 min 29 s
   * - clock tree (two sessions)
     - 10 min 4 s
   * - global routing
     - 9 min 35 s
   * - detailed routing (12 threads)
     - 55 min 1 s
   * - extraction and report of the route
     - 2 min 38 s
   * - timing ECO (repair and reroute windows, 12 threads)
     - 14 min 31 s
   * - finish stage, reports and GDS
     - 7 min 1 s
   * - A views (9 sessions)
     - 16 min 24 s
   * - B RTL, metal ECO, reroute, GDS and B synthesis
     - 15 min 19 s

Sign-off
--------

From ``build/signoff_rcc.log``, ``build/signoff_rcc_release.log`` and those of ``rcc_b``::

    SIGNOFF PASS rcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rcc_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rcc_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/rcc.toml --record``
     - SIGNOFF PASS, 28 checks; 20 figures written to ``runs/signoff.csv``, which they left unchanged
     - 42 min (01:07 to 01:49)
   * - ``signoff run signoff/rcc.toml --release``
     - SIGNOFF PASS, 29 checks (``record`` 22 of 22 figures matched)
     - 43 min
   * - ``signoff run signoff/rcc_b.toml --record``
     - SIGNOFF PASS, 29 checks (``frozen`` 8 of 8, ``goals`` 7 of 7); 20 figures written, which left ``runs/signoff.csv`` unchanged
     - 47 min (02:33 to 03:20)
   * - ``signoff run signoff/rcc_b.toml --release``
     - SIGNOFF PASS, 30 checks (``record`` 22 of 22 figures matched)
     - 49 min (03:20 to 04:09)

The figures are record 20's: +6.9 ps setup at SS and +5.8 ps hold at FF, 51.9 mW, IR drop 2.86% on VDD and 2.64% on VSS, 690.4 mm of wire, 29 of 30 and 19 of 20 mutants caught in the A draw, and 58 of 288 DRC windows sampled. The B stepping's draw, on the bench of this commit, caught 26 of 30 and 18 of 20 as in record 20, with 8, 12, 26, 30, 99 and 104 left. The bench steps of commit 10c566b, made after this release, catch 8, 26, 30 and 99 in the same draw (runs table, known weaknesses).

Own checks
----------

The own checks ran beside the sign-off runs (``build/signoff_own.log``). Every one passed except the clock check, so ``make signoff`` ended with an error, as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset on the RTL (``check-reset``)
     - pass
   * - utilization, SLVT, spares
     - pass: 57.2%, 3.50%, 2.47% with every row point within 13.1 um of a cluster
   * - clock (``check-clock``)
     - **fail**: skew over all sinks 124.5 ps at SS and 79.1 ps at FF against the project's own 60 ps; port registers within 20.6 and 17.2 ps of the mean, inside 30 ps
   * - L1 slack for the B stepping
     - pass: +451.4 ps (60 ps needed)
   * - scan shift and four-state reset on the final netlist
     - pass
   * - idle power
     - pass: 14.3% (3.010 of 20.982 mW, bound 15%)
   * - A and B views read back and timed alone (``views-check``, ``b-views``)
     - pass
   * - B checks (XOR below M1, its fault case, the ECO fault case, route check and its fault case, scan, reset)
     - pass, and each fault case fails as it should
   * - B timing (``b-timing``)
     - pass: setup at least +73.6 ps, hold at least +31.4 ps on the ECO's nets

The skew miss is the one open row of signoff/pending. Records 09, 12, 16 and 21 tried to close it, and record 21 gives its causes and its best trial.

Not run
-------

The B stepping's DEF and netlist are byte for byte record 20's as well, and its GDS was not compared by XOR. CI (``.ci/run``) was not part of this run.
