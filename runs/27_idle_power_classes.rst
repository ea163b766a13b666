Idle power by cell class
========================

``make check-idle-power`` passes on record 26's signed-off database with 14.3% of busy power (3.016 of 21.028 mW, typical corner, extracted parasitics) against the specification's 15%. Record 10's database gave 11.7% (2.599 of 22.132 mW) on the clock tree before record 16. The rise had not been analysed. This record splits both windows by cell class on record 26's database. Record 10's database is not on this machine any more and was not rebuilt, so what is said below about the rise rests on cell counts from the records, not on a second measurement.

What was run
------------

``make report-idle-power`` (``scripts/report_idle_power.tcl``, commit of this record) opens the database copy that ``check-idle-power`` leaves in its work folder, extracts it, reads the busy and the idle window activity of the same check, and sums OpenSTA's ``instance_power`` over every cell by class. The classes follow the names that the flow gives its cells: ``clock_balance*`` (the balance stage's ``BUFx4`` chains), ``clock_split*`` (long clock nets split after the tree), ``clkbuf*`` (the tree builder's buffers), ``clock_gate_buffer*`` (one buffer behind each gate), ``clock_eco*`` and ``delaybuf*`` (the clock ECO), ``hold*``, the ICG cells, the flops, and the rest. The report stops with an error if the classes do not add up to the design's own total within 0.1%, and it stops on a missing window activity (seen once on an empty work folder). A cell counts as active above 0.2 uW. The whole table is runs/reports/idle_power_classes_0330e37.txt; the session ran on 2 threads beside the release run's global placement.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Active idle
     - Idle (mW)
     - Share of idle
     - Busy (mW)
   * - balance buffers
     - 404
     - 357
     - 0.953
     - 31.6%
     - 1.108
   * - tree builder's buffers
     - 76
     - 76
     - 0.730
     - 24.2%
     - 0.730
   * - flops
     - 10,551
     - 467
     - 0.376
     - 12.5%
     - 3.951
   * - split buffers
     - 49
     - 49
     - 0.316
     - 10.5%
     - 0.316
   * - hold buffers
     - 1,977
     - 893
     - 0.283
     - 9.4%
     - 0.265
   * - other cells, fill included
     - 172,703
     - 268
     - 0.228
     - 7.5%
     - 9.604
   * - ICG cells
     - 1,334
     - 175
     - 0.064
     - 2.1%
     - 1.399
   * - clock ECO buffers
     - 89
     - 10
     - 0.057
     - 1.9%
     - 0.116
   * - buffers behind gates
     - 1,228
     - 0
     - 0.010
     - 0.3%
     - 3.539

Reading
-------

- The clock distribution ahead of the gates, which toggles whether the port works or not, is 2.00 mW of the 3.016 mW idle: the tree builder's buffers, the split buffers and 357 of the 404 balance buffers. The 1,228 buffers behind the gates and 1,159 of the 1,334 gates stay below the 0.2 uW of an active cell in the idle window (leakage only), so the unit clock gates of record 08 do what they were made for.
- The balance buffers are the largest class: 0.953 mW idle, 4.5% of busy power on their own. Record 09's balance stage placed 204 of them and raised idle power from 10.3% to 11.7% of busy. The balance stage of record 16 (24 ps a buffer, and balance below gates) places 404 on this database. At the measured 2.36 uW each, about 200 more buffers of this kind account for about 0.47 mW, which is of the order of the idle rise from record 10's 2.599 mW to 3.016 mW. Busy power fell from 22.132 to 21.028 mW over the same records, which alone would move the ratio from 11.7% to 12.4%. This attribution is an estimate from counts; the classes of record 10's database were not measured.
- Hold buffers draw more idle than busy (0.283 against 0.265 mW): 893 of them toggle in the idle window. The ones at the top of the list lie on input paths into the L0 registers (``l0_opcode``, ``l0_address``, ``l0_destination``, ``u_ingress.l0_request_operand``). The bench drives random flits on ``in_flit`` whenever ``in_valid`` is low (the interface note leaves flits undefined while valid is low), so the idle window's input payload toggles every cycle, and with it the 245 input buffers (0.083 mW) and these hold buffers. A sender that holds its payload while idle would save most of that 0.37 mW. The check keeps the bench's noise, which is the harder case.
- 467 flops are active in the idle window (0.376 mW, most of it internal power at the clock pin). Which gates they sit behind was not looked up.

Not changed
-----------

Nothing in the design or flow was changed by this record, and the figure passes its target. If a later change raises idle power, the balance chains are the first place to look: the same delay could come from fewer, slower cells, which was not tried.
