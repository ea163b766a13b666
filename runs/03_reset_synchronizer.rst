Reset synchronizer: a metastable stage feeding logic
====================================================

Found by reading the placed netlist of commit 598d5c4 before any crossing check was run.

The port registers (``in_ready``, ``rsp_valid``, ``xreq_valid``, ``xret_credit``) were reset from ``~first_stage | ~second_stage`` of ``rcc_reset_sync``, so that they would be low one cycle ahead of the internal reset. The first stage samples the asynchronous ``rst_n`` and can be metastable, so it must feed nothing but the second stage. The crossing check of sign-off requires exactly that of a synchronizer.

Fix, in commit c1a8232: a third flop delays the synchronized reset for the core, and the port registers take ``~second_stage | ~third_stage``. The ports still enter reset one cycle ahead of the core and leave it with the core. Every reset edge moved one cycle later at the pins (``F + 1`` became ``F + 2`` in the interface note, section Reset), and the bench's reset timing and the four-state reset simulation were moved with the note.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - bench ``+test=reset`` with the old bench timing
     - pass
     - fail (expected: outputs one edge later)
   * - bench, ten runs, with the note's new timing
     - pass
     - pass
   * - ``make check-reset``
     - pass
     - pass

A first version reset the ports from the second stage alone. The bench's one-cycle reset pulse then caught ``rsp_valid`` high in the last cycle of the internal reset, because the response output register reloaded from a queue that was reset at the same edge. The ports now stay in reset through the core's reset.
