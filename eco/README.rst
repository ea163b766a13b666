B stepping RTL
==============

The B stepping's RTL is the A stepping's RTL with two patches applied in this order. The files in ``rtl/`` stay as they are, so the A database can still be rebuilt from them.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Files
   * - ``rtl/01_saturating_add.patch``
     - opcode ``4'h3`` never combines and is sent single
     - ``rcc_lookup.sv``, a comment in ``rcc_ingress.sv``
   * - ``rtl/02_sticky_error_flag.patch``
     - a dropped result sets ``STATUS`` bit 0 until reset
     - ``rcc_return.sv``, ``rcc_ingress.sv``, ``rcc.sv``

``make b-rtl`` copies the files of the A list to ``build/b`` and applies the patches there. It stops on a hunk that fails, and also on one that applies only with fuzz or at an offset, because either means the A files have moved under the patch. ``B_RTL_FILES`` lists the patched files in the order of the A list. Synthesis and the bench take the list on the command line::

    make b-rtl synth BUILD=build/rcc_b RTL_FILES='$(B_RTL_FILES)'
    make sim BENCH_RTL='$(B_RTL_FILES) $(wildcard macros/*.sv)' BENCH_DIR=build/tb_b

``make b-rtl-lint`` runs Verilator's lint with every warning on the patched files.

Each change is written as the smallest logic change at its kept nets, so that the metal ECO on the routed A database can be proved equivalent to it. The counts below are the spare cells the ECO needs. Both are far below the limit of 30 gates per change.

Saturating add
--------------

The kept buffer ``u_lookup.u_combine_enable_buffer`` now drives ``l1_combinable_buffered``, and ``l1_combine_enable`` becomes that signal ANDed with ``~l1_opcode[0]``. A ``4'h3`` request therefore matches no way, marks no expired list and allocates nothing. The single decision still reads ``l1_combinable``, so the request goes to L2 as a single request. It claims a list ID and an egress entry, its crossbar flit carries its own opcode, address and operand, and its response is the fetched value. Its tag read at L0 still takes place and is not used.

Gate-level form on the A netlist, 1 gate:

- The Y pin of ``u_lookup.u_combine_enable_buffer.u_cell`` is cut from ``u_lookup.l1_combine_enable`` and taken to A1 of a spare ``AO21x1``.
- A2 takes ``~l1_opcode[0]`` from the QN pin of the L1 opcode flop. Synthesis names that flop ``config_response[88]_reg``, because the L1 opcode register also feeds the opcode field of the configuration response.
- B stays on the cluster's tie-low, so Y is A1 AND A2.
- Y drives ``u_lookup.l1_combine_enable`` and its six loads.

Mapped by ABC onto the spare cells with no tied input, the same cone takes an ``INVx2`` and a ``NOR2x1``, so 2 gates is the bound if the tie-low cannot be kept. Note that the ``AO21x1`` replaces a ``BUFx2`` as the driver of the six loads on the L1 compare path. If timing at sign-off falls short there, a spare ``BUFx2`` behind the ``AO21x1`` brings the change to 2 gates.

Sticky error flag
-----------------

``rcc_return`` brings ``result_drop`` out as a port, and ``rcc_ingress`` replaces the tie cell ``u_status_tie`` with a register on ``status_error``. The register is on the ungated ``clk`` and has a synchronous reset from the internal reset, like the other ungated registers. It is set by ``result_drop`` and feeds the ``STATUS`` read multiplexer in place of the tie. The other ``STATUS`` bits still read 0. No list is SENT in the quarantine, so every result that arrives there is dropped and sets the flag.

The spare ``SDFHx1`` has only a QN output, which holds the inverse of D. The ECO therefore loads D with the inverse of the next flag, and QN is the flag itself::

    D = reset | ~(flag | result_drop)

Gate-level form on the A netlist, 2 gates and the spare flop:

- ``NOR2x1`` with A on the flop's QN and B on ``u_return.result_drop``
- ``AO21x1`` with A1 and A2 on the ``NOR2x1`` output and B on ``reset`` (the QN of ``u_reset_sync.core_stage_reg``, or a buffer of its tree), Y to D of the flop
- ``u_ingress.status_error`` moved from ``u_ingress.u_status_tie.u_cell`` to the flop's QN, and the tie cell left in place without a load

The flop keeps its clock on the ungated root, and its SI and SE on the scan chain. ABC maps the cone onto the spare cells as an ``AO21x1`` and two ``INVx2``, 3 gates. Where an inverted reset net is at hand, one ``OAI22x1`` (A1 on QN, A2 on the drop, B1 and B2 on the inverted reset) does the whole cone.

Checks
------

We ran the following on the patched files. The synthesis is ``flow/synth.tcl`` as the A flow runs it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make b-rtl``
     - both patches apply with no fuzz or offset; a patch with one context line changed and a patch moved by four lines each stop the target
   * - ``make b-rtl-lint``
     - no warnings
   * - synthesis
     - ``u_lookup.l1_combine_enable``, ``u_return.result_drop`` and ``u_ingress.status_error`` are present by name and driven by cells, and the flag is ``u_ingress.status_error_reg``
   * - edge rule of ``STATUS`` bit 0
     - a short directed simulation, not kept, reads 0 for a drop at the read's own edge, 1 for a drop one edge earlier, 1 after a drop in the quarantine and 0 after reset; the A RTL reads 0 in every case
   * - A bench on the B RTL
     - every run fails, see below

Synthesis of both steppings from this tree:

.. list-table::
   :header-rows: 1

   * - Stepping
     - Cells
     - Logic cells
     - Flops
     - Tie-low cells
   * - A
     - 60,413
     - 54,600
     - 10,359
     - 2
   * - B
     - 60,336
     - 54,600
     - 10,360
     - 1

ABC rebuilds the logic of the whole block, so the difference in buffers says nothing about the ECO. The flop and the tie cell are the changes that carry over.

The A bench expects the A behaviour of ``4'h3`` throughout. It uses ``4'h3`` for adds that must combine, and it expects ``STATUS`` to read 0 after results were dropped, so all ten runs fail on the B RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Reason
   * - ``workload``, ``windows``, ``throughput``, ``config``, ``random,seed=2``
     - ``4'h3`` adds sent single where the model expects a join or a new list
   * - ``results``, ``reset``, ``random,seed=1``
     - the same, and ``STATUS`` reads that return 1 after a dropped result
   * - ``resources``
     - the last-slot test feeds ``4'h3`` with results held until 390 requests pass, and as single requests they take all 128 list IDs first, so the bench stalls with 371 requests queued
   * - ``sweep``
     - the same model errors, and its coverage counts find no merged list among its ``4'h3`` openers

To see whether anything else differs, we ran the bench once more with a copy of the model that excuses a ``4'h3`` sent single and a ``STATUS`` bit 0 read as 1. The copy was not kept. Eight runs passed, ``resources`` stalled as above, and ``sweep`` failed only its 11 coverage counts. The A bench on the A RTL passed all ten runs in the same tree. A full check of the B stepping needs a model and tests with the B rules.

Not checked here: the equivalence of an ECO netlist with the patched RTL, the timing of either change on the routed database, and the scan chain with the flag's flop in use.
