Clock ECO on the routed database (trial, not in the chain to GDS)
=================================================================

Release 1.0 (record 22) fails only the project's own clock check: skew over all sinks 124.5 ps at SS and 79.1 ps at FF on the routed database, against the 60 ps bound. The arrivals move by up to 30 ps between the placement estimate and the extracted route, so a balance made at the clock tree stage (records 09, 12, 16, 21) has not landed within the window. This trial mends the tree after routing, from the extraction, as a scripted stage (``make clock_eco``, ``flow/clock_eco.tcl``) on the routed database. Its nets are routed alone by the timing ECO's window loop.

Causes on the routed database
-----------------------------

From every sink's arrival at SS on release 1.0's routed database (midway between early and late arrival): late, bank registers behind wait list gates (ICGx2) placed 44 to 85 um from their output buffer at the registers' centre, up to +58 ps, and one balance buffer whose sinks are all late (+36 ps); early, four macro clock pins, ``u_wlp0`` and ``u_res`` write (-66 ps), ``u_wlm0`` read (-61 ps), ``u_wlm1`` write (-34 ps).

Variants
--------

Variants 1 to 3 ran on a copy of release 1.0's build folder on the machine that was replaced; their logs are not kept, and the figures below are the ones written down from those runs. Variant 4 ran on this machine from an empty build folder (``make detail_route`` of the branch at release 1.0's flow, 1 h 31 min, router counts 15,572, 1,494, 696, 1, 0 as in record 22; the stage read 124.2 ps of skew before its edits, as in variant 1).

.. list-table::
   :header-rows: 1

   * - variant
     - edits
     - own skew after the clock ECO, SS / FF
     - outcome
   * - 1
     - gate output buffer moved beside its far gate; the all-late balance buffer out; 1 or 2 BUFx4 before each early macro pin
     - 55.1 / 55.2 ps, port registers 20.1 / 17.3 ps
     - after the timing ECO setup +5.9 ps, hold +5.1 ps; the whole ``signoff run`` of ``rcc`` failed ``clocks`` alone: clock slew 150.33 ps at TT on ``u_wait_list.g_list[28].place_q[6]_reg/CLK``, 87 pins over 60 ps. The moved buffer left the long wire on the leaf net, which the global router keeps on M2 and M3 (only non-leaf clock nets get M4 to M7). Every other check passed
   * - 2
     - a new BUFx12f beside the far gate instead of moving (the long wire becomes a non-leaf net)
     - 62.9 / 46.0 ps
     - misses by 2.9 ps; latest groups 32 to 37 ps behind four of the far gates
   * - 3
     - variant 2, and a BUFx4 before every leaf buffer whose registers all arrive earlier than -16 ps
     - 87.4 / 61.0 ps
     - a fault in the script: sinks behind a mended branch were marked -1000 ps and delayed too; one leaf delay buffer shifts its registers by +13.5 to +30 ps, median +20.9 ps
   * - 4
     - variant 3 with the fault mended (20 buffers beside far gates, 1 balance buffer out, 7 macro delay buffers, 55 leaf delay buffers; 82 cells, 162 nets)
     - **56.9 / 43.8 ps**, port registers 20.4 / 16.7 ps (``make check-clock OWN_DB=build/rcc/5_2_clock.odb``: CHECK PASS)
     - the 162 nets routed in 18 steps (1,258 s on 12 threads, 112 s of edits); the last step's router reported 1 violation. The timing ECO from it: setup +5.1 ps at SS, hold +5.1 ps at FF in both modes, 68,284 standard cells (timing ECO's own reports)

Variant 4's clock ECO stage for the record::

    clock ECO: before, 10585 sinks from -66.5 to 57.7 ps around the register mean of 367.1 ps, skew 124.2 ps
    clock ECO: clock_gate_buffer_644 (sinks from +43.4 ps) 84.6 um from its gate u_wait_list.g_list\[96\].u_time_gate.u_cell gets a buffer beside the gate
    clock ECO: clock_balance_36 (sinks from +36.0 ps) taken out, 2 loads joined to u_wait_list.clk_split32
    clock ECO: 55 leaf buffers with every register before -16 ps get a delay buffer
    clock ECO: u_wlp0.u_macro/wclk at -66.5 ps gets 2 delay buffers
    clock ECO: 20 buffers beside far gates, 1 balance buffers taken out, 7 delay buffers added
    clock ECO: 82 cells placed, 162 nets to reroute

Not run, and why the stage is not in the chain
----------------------------------------------

- Variant 4 has not been through the finish stage or a ``signoff run``: its clock slew (the check that failed variant 1), routing, drc and the rest are not known. The one router violation left after its ECO routing was not read.
- ``make check-eco-route`` (wires and rules) was not run on variant 4.
- Hold cells and idle power after the clock ECO were not counted.

So ``make clock_eco`` stands as a target of its own, and the timing ECO still starts from the routed stage: the chain to GDS and release 1.0 are unchanged. Putting the stage in the chain needs the timing ECO to read ``5_2_clock.odb`` and its extraction, and a whole sign-off run of that chain.

Since commit a1e66df the stage is in the chain to GDS, and record 26 takes it through a sign-off run.
