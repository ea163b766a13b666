Snakefly-RCC protocol models
============================

The combining protocol of Snakefly-RCC and the lookup pipeline that reads and writes its state are checked by two Murphi models, ``murphi/rcc_messages.m`` and ``murphi/rcc_pipeline.m``. Both are explored exhaustively by Rumur at the smallest size at which requests collide. ``make model`` runs each model as written and once with each fix turned off. A model as written must finish with no error, and a model without a fix must fail on the property that the fix protects.

Message model
-------------

The message model holds three endpoints, the block, the crossbar port and one memory word. Every step is one message or one internal action of the block, with no notion of cycles. Each message that the receiving side does not expect in its state is an error.

- An endpoint sends a fetch-and-add, a single request (any other opcode), a configuration write of ``ENABLE`` or a configuration read, one outstanding request at a time. Each endpoint adds its own operand (1, 2 or 3), so every prefix is distinct.
- The block joins an add to the open list, opens a list, or sends the request single. A list closes at any step (the window is not timed here). Closed lists and singles leave through the egress queue with a crossbar credit. A result is accepted only while its list waits for one, its first member goes to the priority register and further members to the response queue, and the ID is released when the last response is transferred.
- The crossbar port adds a merged add to memory and returns the old value as a result, out of order. It sends results only with return credits from the block.
- A reset in mid-traffic resets the block and the crossbar port. Results already in the fabric survive it. The block and the port leave reset in either order, each grants its initial credits once the other side is out of reset, and ``in_ready`` stays low until no result from before the reset is left in the fabric.
- The fabric delivers one duplicate or unknown result with any value, while its ID does not wait for a result.
- First responses overtake a further member at the head of the response queue. From the first overtaking on, the block withholds the credits of arriving results until a further member is transferred.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Block
   * - endpoints, requests each
     - 3, 2
     - any
   * - list IDs
     - 2
     - 128
   * - members of a list
     - up to 3
     - up to 64
   * - response queue
     - 2 entries and the priority register
     - ``QUEUE_DEPTH`` and the priority register
   * - crossbar request credits, return credits
     - 1, 1
     - up to 63, 8
   * - overtakings before credits are withheld
     - 1
     - 32 cycles
   * - values
     - modulo 4, initial memory value 1
     - modulo 2\ :sup:`64`
   * - resets, faulty results
     - 1, 1
     - any

It checks:

- Ownership. A response reaches only an endpoint that waits for it. A list's members are endpoints that wait for that list at that position. No two requests outstanding at the crossbar share an ID. An accepted result belongs to the generation of the list that holds its ID, after any reset.
- Data. Every member receives the fetched value plus the operands of the members ahead of it. Every merged add carries the sum of its members' operands. When all traffic is done, memory holds the initial value plus every add that reached it, and without a reset every accepted operand reached it. A configuration read returns the value of the writes ahead of it.
- Order. The members of a list are answered in join order.
- Deadlock. No state is stuck before all traffic is done, and from every state a state with no waiting endpoint can be reached.
- Starvation. A further member is overtaken at most 4 times (the threshold plus the credited and the already accepted results).

It leaves out the cycle timing, the window and the scanner, the pipeline (a request is handled in one step), ``WINDOW`` writes, more than one address, the 8-cycle bound on the first response, queue sizing (the egress queue holds every ID, so it never fills) and the B stepping's opcode.

Pipeline model
--------------

The pipeline model takes one rule per clock edge. In each cycle a request, a ``WINDOW`` write or a bubble enters L0, every stage advances, and all registers and SRAM words change together, as at a clock edge. A SRAM word read at the edge that writes it returns the old word.

- L0 holds the request. At the end of L0 the tag words of its set are read and a ``WINDOW`` write takes effect.
- L1 compares the tag words of the set with the allocations in L2 and L3 forwarded over them, tests the age against the window, chooses the hit, an allocation or a single request, claims a slot against the free count less the claims in L2 and L3, marks an expired match CLOSING, marks the entry CLOSING for the join that takes the last slot, and sends the hit single when a forced close takes its way's accumulator port. It claims the lowest free ID for an allocation or a single request. The hit way's accumulator is read at the end of L1.
- L2 adds the operand to the old sum (the word read at L1, or the sum register when the same entry was written in the previous cycle) and writes the accumulator and, for an allocation, the tag word.
- L3 takes the slot from the pool and writes the list table (state, set, way, age, member count).
- The scanner marks one OPEN list per cycle CLOSING, the oldest whose age has reached the window.
- The close engine takes one CLOSING list, reads its accumulator when no join or allocation of that list is in L2 or L3 and L1 does not read that way, takes the port once it has waited one cycle, returns the unused tail slot, and frees the entry.
- A list that has closed, or a single request, is released between any two edges. The release returns the list's remaining slots and its ID. This stands for the result, the split and the responses.
- ``in_ready`` is high when the free IDs exceed the requests in L0 and L1.

Every operand is 1, so a list's sum equals its member count, and a member's prefix equals its join position.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Block
   * - sets, ways
     - 2, 2
     - 128, 4
   * - keys
     - 3 (one in set 0, two in set 1)
     - any
   * - list IDs, pool slots
     - 4, 4
     - 128, 384
   * - windows
     - 3 and 5, starting at 5, at most two writes
     - 8 to 64
   * - ages
     - saturate at 5
     - 7 bits, modulo 128
   * - close wait before the port is taken
     - 1 cycle
     - 16 cycles

The smallest window is 3 because a list reaches the list table two cycles after L1. The block's smallest window, 8, is also larger than those two cycles, so in both the scanner sees every list before it can expire.

It checks:

- One request hits at most one way, and a join finds its list open.
- One key never has two OPEN entries.
- A member's prefix (the old sum at L2) equals the number of members ahead of it, which checks the sum bypass.
- A close reads every member's operand, and the list table counts every member.
- The free slots and the slots held by lists add up to the pool, the claims in L2 and L3 never exceed the free slots, and every member finds a slot at L3.
- A request that needs an ID at L1 always finds one.
- ``in_ready`` never drops for a close.

It leaves out the egress, return and split units (a release stands for them), the wait-list slot numbers and links (slots are counted), the list table's bypass for back-to-back joins, ``ENABLE`` and single opcodes at the input, configuration reads, and the age wrap at 128, because ages saturate. ``in_ready`` is not registered, so the model admits more requests than the block. The close engine holds one waiting close, while the block holds one per way. An expired match marked by L1 reaches the close engine through the scanner one or more cycles later.

Runs
----

``make model`` generates each verifier with ``rumur --threads $(THREADS) --pack-state off --deadlock-detection stuck``, compiles it with ``cc -std=c11 -O2 -mcx16``, and runs it under a 300 s limit in ``build/murphi/``. The figures below are from one run with 8 threads while placement jobs ran on the same machine (load 7 to 10 on 15 cores), and the whole of ``make model`` took 5 min 26 s. The state counts of the failing runs vary from run to run, because the threads search in parallel and stop at the first error.

.. list-table::
   :header-rows: 1

   * - Run
     - Fix turned off
     - Verdict
     - States
     - Time
   * - ``messages``
     - none
     - no error
     - 7,754,639
     - 110 s
   * - ``messages_accept``
     - result accepted only while its list waits
     - accepted result not of its list
     - 897
     - 0 s
   * - ``messages_quarantine``
     - quarantine after reset
     - accepted result not of its list
     - 341,609
     - 0 s
   * - ``messages_credits``
     - initial credits after the other side's reset
     - deadlock
     - 36,290
     - 0 s
   * - ``pipeline``
     - none
     - no error
     - 4,094,236
     - 134 s
   * - ``pipeline_tag_write``
     - tag word written at the end of L2 (R2)
     - two OPEN entries for one key
     - 2,536
     - 0 s
   * - ``pipeline_slot_claim``
     - slot claims at L1 (R3)
     - claims exceed the free slots
     - 24,462
     - 0 s
   * - ``pipeline_forced_close``
     - forced close sends the hit single (R7)
     - ``in_ready`` dropped for a close
     - 54,231
     - 0 s
   * - ``pipeline_expired``
     - expired match marked CLOSING (S2)
     - two OPEN entries for one key
     - 174,600
     - 3 s

Counterexamples and their tests
-------------------------------

Each run without a fix gives the shortest failing trace. Each trace becomes a bench test, described here in the block's terms.

Adds to a new counter with one idle cycle before the third (R2).
  The trace sends adds to one new key in cycles 0, 1 and 3 with the window at 5. The third add reads its tag word at the edge that writes it (when the word is written at the end of L3), so it misses and opens a second list while the first is still OPEN. The test sends, after a window boundary, adds to a new counter at every spacing of up to 4 cycles within the window (for example cycles 0, 1, 3 and 0, 2, 3, and 0, 3), and checks that exactly one merged add leaves, with the sum of all operands, and that the responses are the fetched value plus each prefix in ingress order.

Five back-to-back adds to one counter with four pool slots free (R3).
  The trace sends five adds to one key in five cycles with four free slots. Without the claims in flight, the fifth passes L1 while the joins in L2 and L3 still hold unclaimed slots. The test first brings the pool down to four free slots by holding ``xreq_credit`` low while closed lists of known length wait in the egress queue, then sends five adds to a new counter in five cycles. It checks that the list closes with four members, that the fifth request is sent single, and that every request gets exactly one response.

A counter expires while a counter of another set in the same way takes a join every cycle (R7).
  The trace opens a counter in set 0 way 0, opens a counter in set 1 in way 0, and sends joins to it every cycle while the first counter expires. The close waits for way 0's accumulator port, and when the wait limit is reached without the fix, ``in_ready`` drops. The test, at window 64, opens counter A in cycle 0 and, from cycle 30, opens counters in another set until one is allocated to A's way (the testbench reads the allocation way inside the block). It sends adds to that counter in every cycle from cycle 60 to cycle 100. It checks that ``in_ready`` stays high, that exactly one of these adds leaves as a single request with its own ID, about 16 cycles after A expires, and that both merged adds carry their members' operands.

The window is lowered while the scanner still has expired lists to mark (S2).
  The trace opens three counters in three consecutive cycles (two in one set, one in the other), lowers ``WINDOW`` from 5 to 3, and sends an add to the youngest counter. The scanner marks one list per cycle, so the add finds its list expired but still OPEN, and without the fix it opens a second list for the same key. The test opens 40 counters in consecutive cycles at window 64, writes ``WINDOW`` to 8 ten cycles after the last one opens, sends adds to the youngest counters for 10 cycles, writes 64 again and sends more adds to them. It checks that every merged add carries exactly the operands of its members, that the responses of each key form a serial order of all its adds, and that no request is answered twice.

An unknown result arrives for an ID whose single request has not yet left (R6).
  The trace sends a single request and, while it waits in the egress queue, delivers a result for its ID. Without the fix that result is accepted. The test holds ``xreq_credit`` low with one single request queued, delivers a result for its ID and a result for a free ID, then releases the credit and returns the genuine result. It checks that both early results are dropped with their credits returned, and that the genuine result gives the only response. A duplicate of a result while its list is split is checked in the same test.

A result of a request sent before a reset arrives after it (S3).
  The trace sends a merged add for ID 0, resets the block and its port, reuses ID 0 at once, and then delivers the old result, which is accepted for the new list. The test resets the block in mid-traffic with merged adds outstanding, returns their results 1 to 4,000 cycles after the reset ends, keeps ``in_valid`` high from the first cycle after reset, and checks that ``in_ready`` stays low for 4096 cycles, that every old result is dropped with its credit returned, and that the first request accepted after the quarantine gets a correct response.

The block leaves reset before its crossbar port (S4).
  The trace resets both sides, lets the block leave reset and grant its result credits while the port is still in reset, and then the port has no credit for the result of the next merged add, so the traffic stops. The test releases the crossbar port's reset up to 16 cycles after the block's (and the block's up to 16 cycles after the port's), with a crossbar model that ignores ``xret_credit`` while in its reset, and checks that all 8 result credits arrive and that a burst of 8 merged adds completes.

Decisions
---------

The models had to settle the following points, each stated as a rule of the design.

- A list ID is free again only when the last response of its list has been transferred on the response channel. Every response entry carries its list ID and a last-member mark.
- A close reads a list's sum only when no join or allocation of that list is in L2 or L3. This is the specification's rule of the third edge after the mark, and it lets the close return the unused tail slot at once.
- The scanner may mark as few as one list per cycle, and among expired lists of one age the order is free.
- After the preference for ways with no close waiting, any free way may be taken. The model leaves the choice free, so the block's single rotating pointer is covered.
- The smallest ``WINDOW`` must exceed the two cycles from L1 to the list-table write, so the scanner sees each list before it expires.
- The quarantine rests on the rule that the fabric delivers no result later than 4096 cycles after the block's reset ends, and the initial credit delay on the rule that the two resets end within 16 cycles of each other.
- A further member waits for at most the withholding threshold plus the first responses of results already credited or accepted.
- The block can drop a duplicate result only while its ID does not wait for a result. A duplicate that arrives after its ID has been reused and its new list sent is taken as that list's result, so the crossbar must deliver each result at most once.
