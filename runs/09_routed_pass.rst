Clock balance and the first routed pass of the unit-gated RTL
=============================================================

The stages from synthesis to global routing ran from a clean build folder with 8 threads (``make place``, ``make cts``, ``make global_route``), and detailed routing with 14 (``make detail_route ROUTE_ITERATIONS=2``), on the RTL of commit 96d370e (unit clock gates) and the flow of commit c26ecf5. Detailed routing was bounded to two iterations, so that a routed database, however dirty, could reach the GDS and a whole sign-off run.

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
