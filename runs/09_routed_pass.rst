Clock balance and the first routed pass of the unit-gated RTL
=============================================================

The stages from synthesis to global routing ran from a clean build folder with 8 threads (``make place``, ``make cts``, ``make global_route``), and detailed routing with 14 (``make detail_route ROUTE_ITERATIONS=2``), on the RTL of commit 96d370e (unit clock gates) and the flow of commit c26ecf5. Detailed routing was bounded (``-droute_end_iter 2``, which runs iterations 0 to 2) so that a routed database, however dirty, could reach the GDS and a whole sign-off run within the session. It did not: the third iteration was at 30% (1,832 violations) after half an hour when the session had to land, so there is again no routed database, GDS or whole sign-off run from this pass.

Clock tree
----------

On the first tree of the unit-gated RTL (record 08) the ingress L0 registers arrived 56.4 ps before the register mean and the skew over all sinks was 129.8 ps. Most registers meet the clock through a unit gate and a bank gate, while the L0 and return gates and the ungated registers hang on the root tree through one gate or none, and the tree builder balances those branches coarsely.

``flow/clock_balance.tcl`` now runs after the tree. It judges each load of the root tree by the mean latency of the registers behind it against the register mean that the constraints use, and puts a chain of clock buffers in front of the early loads of each leaf net. Delaying a large branch moves the mean, so the chain lengths are solved first against the mean that results (14 ps a buffer), then three rounds add a buffer where a load is still early. A first version that only added one buffer a round chased the mean upwards and ended with loads 40 ps early after four rounds. From the stage log::

    clock balance before: mean 392.8 ps, loads from 52.3 ps before to 70.0 ps after it
    clock balance: 143 buffers on 166 loads, solved mean 428.8 ps
    clock balance round 3: mean 475.0 ps, loads from 33.9 ps before to 27.9 ps after it
    clock balance: 204 buffers
    clock balance after: mean 478.0 ps, loads from 16.3 ps before to 26.8 ps after it

``make check-clock`` on the clock tree database::

    insertion delay 436.5 / 468.1 / 511.6 ps (min / mean / max), skew 75.1 ps, registers alone 75.1 ps
    798 port registers arrive 452.7 to 496.1 ps against a register mean of 468.0 ps
    CHECK FAIL clock-slow slow skew 75.1 ps (bound 60.0), port registers within 28.0 ps of the mean (bound 30.0)
    CHECK FAIL clock-fast fast skew 63.7 ps (bound 60.0), port registers within 15.8 ps of the mean (bound 30.0)

The port registers now lie within the 30 ps of the specification at both corners. The skew over all sinks is still above the project's own 60 ps bound. The buffers raise the mean insertion delay by about 85 ps, and idle power stays within its target (``make check-idle-power``: 11.7% of busy, 2.572 of 22.043 mW, against 10.3% before the balance buffers).

Power grid
----------

The M5 and M6 straps now stand 10.8 um apart instead of 5.4, as in the kit's own grid. Each M5 strap drops a via stack from M2 at every rail of its net, and those stacks block M3 and M4 tracks where the cells' pins are reached. The first routing pass had most of its violations on M2 and M3 (record 06). The mesh on M7 to M9 is unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
     - Seconds
   * - placement
     - 9.3
     - -13.5 (before hold repair)
     - 62,025
     - 53.3%
     - 257
   * - clock tree
     - 5.9
     - -4.9 func, -8.8 shift
     - 73,807 (7,823 hold cells)
     - 59.4%
     - 1,281
   * - global routing
     - -5.8 (TNS -12.3)
     - -2.6 func, -5.3 shift
     - 74,414 (400 more hold cells)
     - 59.8%
     - 1,003

Global routing has no overflow and uses 33.4% of M2 to M7 (M2 48.0%, M3 63.0% of their adjusted capacity).

Detailed routing
----------------

The first two iterations, from ``build/rcc/logs/5_2_route.log`` (14 threads, peak 28.6 GB)::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 50% with 5298 violations.
        elapsed time = 00:13:07, memory = 19032.64 (MB).
        Completing 100% with 15402 violations.
        elapsed time = 00:58:30, memory = 23757.40 (MB).
    [INFO DRT-0199]   Number of violations = 20872.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0    860      0    129      0    135      0     26      0      2      0      3
    Metal Spacing       62    499      0   1283      0    523      0    595      0      9      0     17
    Recheck             17   2644      0   1756      0    836      0    192      0     21      0      4
    Short                0   1162     36    409     15    256     93    419      4     19      3     14
    eolKeepOut           0   6696      0    517      0    618      0    156      0      9      0      9
    [INFO DRT-0267] cpu time = 13:03:15, elapsed time = 00:58:34, memory = 23502.89 (MB), peak = 26475.54 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 1658 violations.
        elapsed time = 01:34:49, memory = 25657.80 (MB).
    [INFO DRT-0199]   Number of violations = 2129.

The router converges: the second iteration took the violations from 20,872 to 2,129. It is slow, though. The first iteration took 59 minutes and the second 95, and in both the second half of the workers took three times as long as the first half. With 5.4 um straps the first iteration had left 21,777 violations (record 06), so halving the straps changed the count by 4% only.

The violations after the second iteration (``build/rcc/reports/5_2_route_drc.rpt-1.rpt``) are spread over the whole die, a little denser in the western 30 um along the in and rsp ports and in the channel between the macro pairs. By kind, end-of-line keep-out on M2 leads (726), then recheck on M2 (258), M3 spacing (243) and recheck on M3 (188). End-of-line keep-out between M2 stubs at neighbouring pins is the router's known weak point with this kit's M2 rule.

What failed or went unchecked
-----------------------------

- The routing stage did not finish within the session, so the finish stage, the GDS, the hand-off views, the whole sign-off run and the own checks of the final netlist did not run on this pass.
- ``make check-spares`` on the global routing database fails at 1.99% of standard-cell area, against the floor of 2%.
- The skew over all sinks (75.1 ps) stays above the project's own 60 ps bound.

Next
----

- Start the flow to GDS at the beginning of a session: about an hour to global routing at 8 threads, and for detailed routing at least two and a half hours for its first two iterations at 14 threads.
- Lower the M2 end-of-line conflicts at the cells' pins before routing, judged on the violation map of the first iteration: cell padding in the last legalization and a lower local density where the violations cluster.
- Raise the spare fraction at global placement so that the spares stay above 2% after hold repair.
