Clock tree trials on record 20's tree: far gates, macro pins and the delay chain
===============================================================================

Record 20's routed database fails only the project's own clock check: the skew over all sinks is 124.5 ps at SS against the 60 ps bound, and 83.7 ps over the registers alone. The macro balance of record 16 was tried on the stock tree only. These trials look for the causes on record 20's routed database and try three fixes on its placement, judged at the clock tree stage and, for the last one, at global routing.

Every trial ran ``make cts`` (and ``make global_route`` for the third) in a copy of the build folder of record 20's pre-route stages, with only the clock tree scripts changed, at 3 or 4 threads beside the release run of this record's commit. The changes are kept as patches in ``runs/trials`` (written by ``git diff`` between the trial commits), and none of them is in the flow. Skew and port register figures come from ``make check-clock`` with ``OWN_DB`` set to the stage's database, and hold cells from ``make report-hold-cells``.

Causes on the routed database
-----------------------------

Every sink's arrival at SS was dumped with the timing session of the clock check on ``build/rcc/6_final.odb`` (extracted parasitics). The registers spread from 25.7 ps before to 58.0 ps after their mean of 367.1 ps, and the macro clock pins from 66.5 ps before to 27.2 ps after it.

- Late: 115 registers lie more than 25 ps after the mean, all of them wait list bank registers (``tail_q``, ``place_q`` and ``open_time_q`` of a few lists). Their bank gates sit 44 to 85 um from their registers, between the registers and the list logic that drives the enable. The ICGx2 drives that wire to the gate's output buffer at the registers' centre::

       1   17.4  117.1   51.6 1451.6 ^ u_wait_list.g_list[15].u_tail_gate.u_cell/GCLK (ICGx2_ASAP7_75t_L)
       9    9.2   20.1   33.7 1502.7 ^ clock_gate_buffer_287/Y (BUFx12f_ASAP7_75t_L)

  against 4.3 fF, 31.9 ps of slew and 29.3 ps for list 14's gate beside its registers. 20 bank gates lie 44 to 85 um from their output buffers.
- Early: three macro clock pins, 61 to 67 ps before the mean (``u_wlp0`` write, ``u_res`` write and ``u_wlm0`` read). The balance stage leaves macro pins out, and their gates hang on the root tree.
- The ungated registers hang behind the tree builder's chain of seven ``BUFx12f`` delay buffers (``delaybuf_0_`` to ``delaybuf_6_``), sized for the gated branches as the tree builder saw them before the gate buffers and the balance.

Trials
------

- **Trial 1** (``runs/trials/21_trial_1.patch``): the macro clock pins are loads of the balance stage, as in record 16, and a gate's output buffer goes beside the gate, not at its loads' centre, when the gate is over 20 um from that centre, so that the ``BUFx12f`` drives the long wire. 114 of 1,228 buffers moved.
- **Trial 2** (``runs/trials/21_trial_2.patch``, on trial 1): the root loads whose registers mostly capture an input port (719 registers, 37 loads) are balanced 15 ps before the mean to cut the input ports' hold cells, and the delay chain loses buffers from its end while its registers are late, with the moving mean allowed for (1 of 7 bypassed).
- **Trial 3** (``runs/trials/21_trial_3.patch``, on trial 2): the input capture offset taken out again, so trial 1 with the chain trim. It went on to global routing.

.. list-table::
   :header-rows: 1

   * - Stage, run
     - Hold cells at the tree
     - Skew over all sinks, registers alone, SS (ps)
     - Port registers from the mean, SS (ps)
     - Skew, FF (ps)
   * - clock tree, record 20's tree (record 16)
     - 1,705
     - 111.7, 62.9
     - 25.6
     - not measured
   * - clock tree, trial 1
     - 2,042
     - 64.6, 64.6
     - 40.7 (``egress_credit[2]_reg``)
     - 47.9
   * - clock tree, trial 2
     - 1,889
     - 66.4, 66.4
     - 27.8
     - 47.4
   * - global routing, record 20's tree
     - 1,705 and 197
     - 117.3, 72.6
     - 21.7
     - 74.0
   * - global routing, trial 3
     - 2,039 and 85
     - 81.9, 81.9
     - 32.0 (``u_ingress.id_credit[4]_reg``)
     - 72.9

Hold cells by the pin they delay, at the clock tree stage:

.. list-table::
   :header-rows: 1

   * - Chain from, to
     - Record 20's tree
     - Trial 1
     - Trial 2
   * - input port to register D pins
     - 557
     - 659
     - 527
   * - register QN to SI
     - 436
     - 441
     - 441
   * - logic to register D pins
     - 239
     - 342
     - 265
   * - register or logic to macro pins
     - 269
     - 351
     - 434
   * - register to register D pins, through logic
     - 149
     - 153
     - 183

At global routing, trial 3 gave +7.1 ps setup at SS (+3.5 on record 20's tree), 68,236 cells (68,127) and 57.2% utilization. Its hold repair ended at a worst hold slack of +12.0 ps (85 cells) in the stage's own session, yet the stage report, which reads the database afresh, finds -11.8 ps in functional mode and -23.0 ps in shift mode at FF::

    Startpoint: xret_flit[2] (input port clocked by scan_clk)
    Endpoint: result_write_data[2]_reg
      185.8 ^ now[5]_reg/CLK            reference register of the port budgets
      244.7 v result_write_data[2]_reg/D
      254.6 ^ result_write_data[2]_reg/CLK
      -23.0   slack (VIOLATED)

The port budgets count from the register nearest the mean arrival at every corner, which the constraints choose when they are read. In this report it is ``now[5]_reg``, one of the ungated registers that the chain trim moved earlier, with an early arrival of 185.8 ps at FF against 254.6 ps at the capturing register. Whether the stage's own session chose the same register was not checked, so the step from +12.0 to -23.0 ps is not explained beyond this path.

Findings
--------

- The far-gate buffers remove the late bank registers: no ``tail_q`` register lies more than 25 ps after the mean at global routing in trial 3 (the latest 17.9 ps), where 49 did on record 20's route and set its maximum.
- Balancing the macro pins moves them inside the registers' spread, as on the stock tree, so the skew over all sinks becomes that of the registers (117.3 to 81.9 ps at global routing). It costs 80 to 165 hold cells at the macro pins.
- The registers alone spread more, 72.6 to 81.9 ps. The early side is now the ungated registers (``now``, ``id_credit``, ``response_credit``, 29 to 33 ps before the mean), since one 18.7 ps delay buffer removed on a placement estimate of 12.3 ps late turned into about 30 ps early at global routing, and one port register left the 30 ps bound. The late side is a flat band of wait list state registers and scanner pending registers about 30 ps after the mean.
- The input capture offset saved 30 cells at the input ports, not the hundreds that the 15 ps suggested, and spread the registers by 12 ps more.
- None of the trials is taken into the flow. The skew over all sinks stays a miss of the project's own check, at 124.5 ps on record 20's routed and signed-off database, with the best figure of these trials 81.9 ps at global routing, which the routed figure would likely exceed, as record 20's did by 7 ps over all sinks and 11 ps over registers. A next trial would keep the far-gate buffers and the macro balance, leave the delay chain whole, and balance the ungated registers' leaves against the mean with the balance stage's buffers instead, and fix the port budgets' reference register for a stage and the reports after it.

Not run: trials 1 and 2 stopped at the clock tree stage. No trial was routed, and sign-off was not run on any of them.
