Snakefly-RCC specification
==========================

Snakefly-RCC is the reduction cache in one port of the 64-port switch. It gathers the fetch-and-add requests that share a destination and an address during a combine window, sends one merged add per list to the crossbar, and splits the returned value into one response per member. It takes one request and gives one response per cycle at 900 MHz.

The block is flat in ASAP7, with 17 SRAM macros, about 50,000 standard cells, one clock and one reset. What is visible at the ports and registers is specified in the Snakefly-RCC interface note and is not repeated here. Figures that rest on the macro's typical-only timing view are estimates.

Function
--------

A request enters at the west edge on the 160-bit valid/ready ingress channel. Decode sorts it into a combinable add, a single request or a configuration packet. A combinable add looks up its key (destination and ``address[47:3]``) in a four-way table of 128 sets. When the key has an open list whose window has not ended, the request joins that list. Its operand is added to the list's running sum, and the member is appended to the list's wait list with its prefix, the sum of the operands of the members ahead of it. Otherwise the request opens a new list and becomes its first member.

The timeout scanner closes each list when its window ends, and the close engine puts one merged add carrying the list's sum into the egress queue. The egress queue sends merged adds and single requests to the crossbar on the 160-bit credit channel at the east edge. Results come back on the 96-bit return channel and are stored at once. The split engine then walks the list and answers each member with the fetched value plus its prefix, on the 96-bit response channel at the west edge. Members of one list are answered in join order, which gives each member the value of a serial order of all the adds (the combining rule of The NYU Ultracomputer, section 3.1.3).

Units
-----

One module per file. SRAMs, clock gates and the reset synchronizer sit behind wrappers.

.. list-table::
   :header-rows: 1

   * - Module
     - Work
   * - ``rcc``
     - top level, unit instances and the 17 macro wrappers
   * - ``rcc_ingress``
     - ingress register (L0), decode and class, set index, configuration registers and reads
   * - ``rcc_lookup``
     - tag compare and age test (L1), entry state, forwarding, way choice, slot and ID claims, CLOSING marks
   * - ``rcc_accumulate``
     - accumulator read data, sum bypass and 64-bit add (L2), accumulator write, prefix
   * - ``rcc_wait_list``
     - member write (L3), slot pool, list table, key write, list walk reads
   * - ``rcc_scanner``
     - opening order of the lists, expiry, close engine and merged add
   * - ``rcc_egress``
     - egress queue of ``QUEUE_DEPTH`` entries, crossbar request credits
   * - ``rcc_return``
     - return register, ID check, result store write, return credits, quarantine after reset
   * - ``rcc_split``
     - order of lists to split, first-member priority register, member responses, release of slots
   * - ``rcc_response``
     - response queue of ``QUEUE_DEPTH`` entries, output register and arbitration, release of IDs
   * - ``rcc_sram_128x64``
     - wrapper of ``fakeregfile_128x64`` (write mask tied high)
   * - ``rcc_clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_L``, test enable from ``scan_en``
   * - ``rcc_reset_sync``
     - two-flop synchronizer of ``rst_n``

Pipeline
--------

The lookup pipeline has four stages, takes one request per cycle in order, and never stalls once a request is accepted. Stage Ln of a request accepted at edge e is the cycle that follows edge e + n. Configuration packets pass through the same stages in order with the requests.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - L0
     - ``rcc_ingress``
     - flit register at the west edge, class decode, set index ``destination[6:0] ^ address[9:3]``, configuration access, read of all four tag ways at the end of the cycle
   * - L1
     - ``rcc_lookup``
     - compare and age test, way choice, slot and ID claims, entry state update, read of the hit way's accumulator at the end of the cycle
   * - L2
     - ``rcc_accumulate``
     - old and new sum, accumulator write and tag write of an allocation at the end of the cycle
   * - L3
     - ``rcc_wait_list``
     - member and list table writes, key write of an allocation, single request into the egress queue and configuration read into the response queue at the end of the cycle

L1 is the lookup proper.

- A way hits when its entry is OPEN, its destination and ``address[47:10]`` equal the request's, and its age ``(now - open_time) mod 128`` is below the window. ``now`` is a free-running 7-bit cycle counter, the window timer.
- A tag word is written at the end of L2, so the words of the allocations in L2 and L3 are not yet readable (the one in L3 is written at the edge that reads this request's word). Both are forwarded into the compare and replace the SRAM word of their way, list ID and open time included.
- The result is a hit way, an allocation way or a single request. The allocation way is a FREE entry, taken first from the ways with no close waiting and then round robin.
- A request is single when it would allocate and the set has no FREE entry, when the slot count is zero, or when the close engine has taken its hit way's accumulator port in this cycle. The slot count is the number of free pool slots less the claims of the requests in L2 and L3.
- An allocation and a join each claim one pool slot. An allocation and a single request each claim one list ID.
- A join that takes the last free pool slot marks its entry CLOSING, so no later request joins that list.
- An OPEN entry whose key matches but whose age test fails is marked CLOSING. After the window falls and rises again while the scanner lags, an expired list would otherwise pass its age test again next to the newer list of the same key. With this rule one key never has two OPEN entries.
- Entry state is written at the end of L1, so the next request sees it. Only the hit way's accumulator is read.

L2 holds the accumulate loop. The old sum is the accumulator word, or the sum register when the same entry was updated in the previous cycle, because that update is written at the edge that reads the word. The new sum is the old sum plus the operand modulo 2\ :sup:`64`, or the operand for an allocation. It is written back and kept in the sum register. The member's prefix is the old sum, or 0 for a first member.

L3 writes the member (source, tag, opcode and link) into its slot and the prefix into the prefix bank of that slot. A first member or a single request goes into the head slot of its ID, a join into its list's tail. The link is the pool slot claimed at L1, which becomes the new tail. The list table's tail and count are updated, with a one-cycle bypass for back-to-back joins to one list. An allocation also writes its key (destination, ``address[47:3]`` and way) into ``u_wlp0[ID]``.

A join and a timeout race only through the age test at L1, so the outcome depends only on the cycle in which the request reaches L1. The close engine reads a list's sum only after every request that passed its age test has written it (section Scanner and close).

Memories
--------

All 17 macros are ``fakeregfile_128x64``: 1R1W, 128 words of 64 bits, 8.36 x 33.6 um, pins on the left edge on M4, separate read and write clocks, read data 218 ps after ``rclk``, typical view only. The write mask is tied high.

.. list-table::
   :header-rows: 1

   * - Instances
     - Index
     - Word
     - Read
     - Write
   * - ``u_tag0..3`` (way)
     - set
     - destination 12, ``address[47:10]`` 38, list ID 7, open time 7
     - every request, end of L0
     - allocation, end of L2
   * - ``u_acc0..3`` (way)
     - set
     - running sum 64
     - join (hit way only), end of L1, and close
     - join and allocation, end of L2
   * - ``u_wlm0..3`` (bank ``slot[8:7]``)
     - ``slot[6:0]``
     - source 12, tag 12, opcode 4, link 9
     - split walk
     - member write, end of L3
   * - ``u_wlp0..3`` (bank ``slot[8:7]``)
     - ``slot[6:0]``
     - prefix 64, in bank 0 the list's key
     - split walk (banks 1 to 3), close (bank 0)
     - member write and key write, end of L3
   * - ``u_res``
     - list ID
     - fetched value 64
     - split, further members
     - result acceptance

The tag word holds ``address[47:10]`` only, because ``address[9:3]`` follows from the set and ``destination[6:0]``.

No macro word is read at the edge that writes it. The forwarding at L1, the sum bypass at L2 and the close timing keep the design clear of that case, so the simulation model of the macro returns X for such a read and the testbench finds any breach. The shipped Verilog model of ``fakeregfile_128x64`` is single-port with other pin names, so the project keeps its own model with the LEF's pins.

List IDs, slots and pools
-------------------------

The registers that the scanner and the lookup change in the same cycles form the outstanding table: the entry state and the list table.

.. list-table::
   :header-rows: 1

   * - Register array
     - Size
     - Contents
   * - entry state
     - 512 x 2
     - FREE, OPEN or CLOSING for each set and way
   * - list table
     - 128 x 35
     - ID state 3, set 7, way 2, tail slot 9, member count 7, open time 7
   * - slot pool
     - 384 + count
     - free bit of each pool slot, number of free slots

The 128 list IDs are the low 7 bits of the crossbar tag. Each ID moves through the states below.

.. list-table::
   :header-rows: 1

   * - ID state
     - Entered when
   * - FREE
     - reset, or the last response of its list is transferred on the response channel
   * - COLLECT
     - an allocation claims it at L1
   * - SEND
     - a single request claims it at L1, or the close engine reads its list's sum
   * - WAIT
     - its merged add or single request leaves the egress queue
   * - SPLIT
     - its result is accepted

There are 512 wait-list slots, numbered so that ``slot[8:7]`` is the bank and ``slot[6:0]`` the word. List ID n owns slot n in bank 0 for its first member, so the head is implicit. Slots 128 to 511 (banks 1 to 3) form the pool for further members. An open list always holds one reserved pool slot, its tail, into which its next member is written, so each append is one write and the link is known when the member is written. At close the unused tail goes back to the pool.

The head's prefix is always 0 and is never stored. Its prefix word ``u_wlp0[ID]`` holds the list's key instead (destination 12, ``address[47:3]`` 45 and way 2), which the close reads. A single request writes its member into the head slot of its ID and is split as a list of one member. A pool slot returns to the pool when the split engine has read its member.

A list gains at most one member per cycle while its age is below the window, so it has at most 64 members and 7 bits hold the count.

Scanner and close
-----------------

The scanner keeps the open lists in opening order and marks the oldest OPEN list CLOSING when its age reaches the window. With one window for the port, the oldest open list always expires first. The scanner uses the current ``WINDOW`` value, the same one that L1 uses in that cycle. While the list at the front has expired, the scanner advances by at least one list per cycle, marking it, or skipping it when L1 has already marked it.

At most one list opens per cycle, so while the scanner is busy the age of the list at the front cannot grow. It starts at 64 or less, because every list expires by that age, so every list is marked by age 64 and ages never wrap at 128. After the window falls from 64 to 8, up to 56 lists expire at once and the scanner may stay up to 56 cycles behind while new lists keep opening.

The close engine takes CLOSING lists in the order in which they were marked and holds at most one waiting close per way, so a close held on one way does not delay the others. A close reads the key from ``u_wlp0[ID]`` and the sum from the accumulator of the list's way. It reads no earlier than the third edge after the cycle in which the entry became CLOSING. The last request that could join was at L1 in the cycle before, or in that cycle for a join that took the last slot, and has written its sum by the second edge.

- A close reads the accumulator of its way only in a cycle in which L1 does not read that way.
- A close that has waited 16 cycles takes the port. The request at L1 that hits that way in that cycle, in any set, is sent single, so ``in_ready`` never drops for an accumulator read.
- At most one close reads per cycle, because ``u_wlp0`` has one read port.

After the read the entry returns to FREE, the ID goes to SEND, the tail returns to the pool, and the merged add is written into the egress queue. Its fields are given in the Snakefly-RCC interface note, section Crossbar requests.

Egress
------

The egress queue holds ``QUEUE_DEPTH`` entries, of which the head entry is the output register that drives ``xreq_flit``. The close engine and L3 can both write in one cycle, the close ahead of the single request. The head leaves when the crossbar credit count is not zero. ``xreq_valid`` is then high for one cycle, the count falls by one, the entry is released, and the ID goes to WAIT.

The credit count is 6 bits, zero after reset, and rises by one in every cycle in which the registered ``xreq_credit`` is high. A credit can be used by a flit that leaves two cycles after the credit pulse is sampled.

Return
------

``xret_valid`` and ``xret_flit`` are registered at the east edge. A result is accepted when its ID is in WAIT and the quarantine after reset has ended. It is then written into ``u_res`` at the next edge, the ID goes to SPLIT, and the list is handed to the split engine. Any other result is dropped. This drop is the "no valid outstanding entry" decision that the B stepping's sticky flag records.

- Every result, accepted or dropped, gives one credit back on ``xret_credit`` in the second cycle after it is sampled, so the return channel never waits on the split engine.
- After the internal reset ends, results are dropped and ``in_ready`` is held low for 4096 cycles (a 12-bit counter). No result of a request sent before the reset can then meet an ID that is reused after it.
- The 8 initial credits go out one per cycle, starting 16 cycles after the internal reset ends.
- A further-member counter counts the cycles in which a first response is transferred while a further member's response is waiting in the response queue or at the split engine's output. It clears when a further member is transferred. At 32 the block withholds the credits of arriving results (at most 8) until a further member has been transferred, and then returns them one per cycle. This stops new results, and with them new first responses, so the queue drains.

Split and responses
-------------------

The split engine takes lists in the order in which their results were accepted. A new result's first member goes ahead of the further members of lists already being split. The first member's record is read from ``u_wlm0[ID]``, its value is the fetched value held from the return register, and its response goes to a one-entry priority register ahead of the response queue.

Further members are found by walking the links from the head. For each the engine reads the member and prefix words of the slot's bank and the fetched value from ``u_res[ID]``, adds the prefix to the fetched value modulo 2\ :sup:`64`, and writes the response into the response queue. Members of one list are written in join order, one per cycle while the list is walked back to back. Responses of different lists may interleave.

The first response of a result leaves within 8 cycles of its acceptance when the response channel is ready and no earlier first response waits (Snakefly-RCC interface note, section Responses). Our budget for a result sampled at edge A:

- cycle A, ID check against the list table
- edge A + 1, ``u_res`` write and first-member read address
- edge A + 2, ``u_wlm0`` read
- edge A + 3, priority register
- edge A + 4, output register, so the response is transferred at edge A + 5 at the earliest

The three cycles left cover an output register that still holds an earlier response.

The response output register holds ``rsp_valid`` and ``rsp_flit`` until the transfer. It is loaded from the priority register when that holds a response, and otherwise from the head of the response queue. The response queue holds ``QUEUE_DEPTH`` entries behind the output register and takes further members from the split engine and configuration reads from L3. When both arrive in one cycle the configuration read is written first, because its entry was claimed at ingress. Each entry carries the list ID and a last-member mark, so the ID is released when its last response is transferred.

Flow control
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Kind
     - Rule in the block
   * - ``in_*``
     - valid/ready, ``in_ready`` registered
     - ``in_ready`` is high when at least one list ID, one egress entry and one response entry remain after the claims of the requests in L0 to L3 and of the request that the present ``in_ready`` may admit, no close waits for an egress entry, and the block is neither in reset nor in the quarantine
   * - ``rsp_*``
     - valid/ready
     - output register held until the transfer, priority register first
   * - ``xreq_*``
     - credits from the crossbar port
     - a flit only with a credit, at most 63 credits outstanding
   * - ``xret_*``
     - credits from the block
     - 8 initial credits, one back for each result, withheld under the rule in section Return

The count of each resource is registered, so an entry counts as free from the cycle after the edge that frees it. A close that waits for an egress entry takes it ahead of the ingress, so under a stream of single requests that fills the egress queue ``in_ready`` drops for one cycle per close. A single request claims an ID and an egress entry, an allocation an ID, and a configuration read a response entry. Until L1 decides, every request that is not a configuration packet counts as a single request. Configuration writes and joins claim none of these.

Configuration and opcodes
-------------------------

The registers and their reset values are given in the Snakefly-RCC interface note, section Configuration registers. A configuration write takes effect at the edge that ends its L0. The request right behind it then sees the new ``ENABLE`` at its L0 and the new ``WINDOW`` at its L1, while the request ahead, then in L1, still sees the old window. A configuration read samples the registers in L0 and its response enters the response queue at the end of L3.

The opcode map is given in the Snakefly-RCC interface note, section Opcodes. A request is combinable when ``opcode[3:1] = 3'b001``, ``address[2:0] = 0`` and ``ENABLE[destination[11:8]]`` is set. The low opcode bit is a don't-care in the A stepping, so the B stepping's saturating add ``4'h3`` is combined as fetch-and-add until the B change (section B stepping). Codes ``4'hE`` and ``4'hF`` are configuration packets. Every other request is single.

Reset
-----

The block has one clock and one reset domain. ``rst_n`` is asynchronous at the pin and synchronized by ``rcc_reset_sync``. Every register has a synchronous reset, since the ASAP7 scan flops have none, and every clock gate's enable includes the internal reset so that the reset reaches gated banks. The internal reset starts 2 or 3 edges after ``rst_n`` falls and ends 2 or 3 edges after it rises. ``rst_n`` must stay low for at least 4 rising edges of ``clk``.

In reset no port accepts a transfer. Every entry goes to FREE, every ID to FREE, the pool to 384 free slots, the queues to empty, the counters and the crossbar credit count to 0, and the configuration registers to their reset values. Requests accepted before the reset get no response. The SRAM words are not cleared, because every word is qualified by the entry state, the ID state or the slot's owner before it is used.

After the internal reset ends, the quarantine and the initial result credits follow section Return, and crossbar credits are counted from the first cycle. The crossbar port is reset with the block, and the rules for the chip are in the Snakefly-RCC integration notes, section Reset. If the block is reset without its crossbar port, the quarantine still drops the results that arrive in its 4096 cycles, but a later result of an earlier request can be accepted for a reused ID.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Use
   * - ``func``
     - ``clk``, 1.111 ns (900 MHz)
     - normal operation, ``scan_en`` low
   * - ``shift``
     - ``scan_clk``, 10 ns (100 MHz), on the port ``clk``, asynchronous to ``clk``
     - scan shift, ``scan_en`` high

Every flop, spares and the reset synchronizer included, is an ``SDFH`` cell on one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are balanced to within one flop (about 607 flops each) and stitched by placement. ``scan_en`` is also the test enable of every clock gate, so every flop shifts. State after shift is undefined until a reset. The macros are not on the chains and have no test mode.

Clocking
--------

The block has one clock, ``clk``. Register banks and the macros' ``rclk`` and ``wclk`` pins sit behind ``rcc_clock_gate`` cells whose enable is the bank's valid or write enable, or the internal reset. A stage's valid flop is gated by its incoming valid or its own valid, so an idle stage receives no clock edge.

The registers that are not gated are the reset synchronizer, the window timer, the credit logic (crossbar credit count, return credits, initial credit timer, quarantine counter, withheld credits, ``in_ready``) and the spare scan flops on ungated leaves (section Spare cells). With the port idle and the clock running, only the tree down to the gates, these registers and leakage draw power. The standard-cell power of the idle port must stay within 15% of that of the sustained workload.

Library use
-----------

- LVT is the base library.
- SLVT is used on the critical paths only, at most 25% of cells, counted by a project script on the final netlist.
- RVT replaces LVT where it saves leakage at no timing cost, mainly in the list table, the pools and the configuration logic.
- Spare cells are LVT.

Sizes
-----

Queue depth
~~~~~~~~~~~

At one single request per cycle, each request holds an egress entry, in the count that ``in_ready`` uses, for the cycles below (request accepted at edge 0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the entry is counted
   * - -2
     - ``in_ready`` logic keeps one entry for the request that the next ``in_ready`` admits
   * - -1
     - registered ``in_ready`` high, the request not yet in a stage
   * - 0 to 3
     - claim of the request in L0, L1, L2 and L3
   * - 4
     - queue entry written at edge 4
   * - 5
     - output register, ``xreq_valid`` high
   * - 6
     - free again, released at edge 6

The entry is held for 8 cycles, so one request per cycle needs 8 entries. The least ``QUEUE_DEPTH`` is therefore 8, with crossbar credits at hand, and the same depth lets configuration reads pass at one per cycle with ``rsp_ready`` high. The first synthesis picks the value from 8 to 12 whose cell count is nearest 50,000. Each step adds one egress entry (135 flops) and one response entry (100 flops), about 500 cells, and lets the queues ride out longer credit gaps and response stalls.

Crossbar round trip
~~~~~~~~~~~~~~~~~~~

The round trip RT is counted from the edge at which a flit leaves the block to the edge at which its result is sampled into the return register. The holds below take the first response at its 8-cycle bound and one cycle for a release to reach the counts.

- A single request holds its ID for 2 cycles before acceptance, 4 in L0 to L3, 2 in the egress queue, RT, 8 to its response and 1 to release, which is RT + 17.
- A list of W members (one hot counter at one request per cycle) opens every W cycles. It is marked W cycles after it opens, closes 3 cycles later and reaches the crossbar 3 cycles after that. Its ID is held for RT + 2W + 17 cycles and each pool slot for RT + W + 16 cycles.
- A list of one member (distinct counters) holds its ID for RT + W + 18 cycles.

.. list-table::
   :header-rows: 1

   * - Traffic at one request per cycle
     - Binding resource
     - Condition
     - Round trip at full rate
   * - single requests
     - 128 list IDs
     - RT + 17 <= 128
     - RT <= 111 cycles (123 ns)
   * - one hot counter, window W
     - 384 pool slots
     - RT + W + 16 <= 384
     - RT <= 368 - W (304 at W = 64)
   * - one hot counter, window W
     - 128 list IDs
     - (RT + 2W + 17) / W <= 128
     - RT <= 126 W - 17 (991 at W = 8), not binding
   * - lists of one member, window W
     - 128 list IDs
     - RT + W + 18 <= 128
     - RT <= 110 - W (94 at the reset window of 16, 46 at W = 64)

Mixes of a few hot counters fall between these rows. Note that combinable traffic that finds nothing to combine holds each ID for a whole window before its add even leaves, so at a long window the IDs limit the rate at a shorter round trip than single requests do.

Timing budget
-------------

Sign-off is at SS, 0.63 V, 100 C, with 5% derate early and late on cells and nets and 10% on the macros, which have a typical view only. Of the 1,111 ps period we keep 30 ps setup uncertainty and about 50 ps for skew and derate on the clock paths (about 25 ps of skew between a macro clock pin and a register, and 5% of about 250 ps of clock path not common to launch and capture). About 1,030 ps remain for a path, endpoint setup included.

.. list-table::
   :header-rows: 1

   * - Path
     - Items (ps)
     - Estimate (ps)
     - Slack (ps)
   * - L1, tag read to accumulator address
     - tag read 218 + 10% = 240, compare, age test and way choice 250, wire across ``u_tag`` and ``u_acc`` 80, address setup 50
     - 620
     - 410
   * - L2, accumulator to sum register and write data
     - accumulator read 240, bypass select 30, 64-bit parallel-prefix adder 250, wire 30, setup 50
     - 600
     - 430
   * - L2, around the loop
     - sum register to output 80, bypass select 30, adder 250, wire and setup 40
     - 400
     - 630
   * - list walk, link to next address
     - link read 240, bank select 40, head or link select 30, wire along the 176 um column 80, address setup 50
     - 440
     - 590

The L1 compare and the L2 loop have the least slack of the core paths and are the ones to watch in the first synthesis. The B stepping adds one gate to L1 (section B stepping).

Every port has a register within 30 um of its pin, and port budgets count from the mean clock arrival at the port registers. The inside budget is the period less the outside delay and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay (ps)
     - Inside budget (ps)
     - Inside path (ps)
   * - west inputs (``in_valid``, ``in_flit``, ``rsp_ready``)
     - 400
     - 1111 - 400 - 30 = 681
     - about 100 (buffer and wire 40, setup 30, register clock up to 30 early)
   * - west outputs (``in_ready``, ``rsp_valid``, ``rsp_flit``)
     - 420
     - 1111 - 420 - 30 = 661
     - about 150 (register clock up to 30 late, clock to output 80, wire and BUFx4 into 4 fF 40)
   * - east inputs (``xret_valid``, ``xret_flit``, ``xreq_credit``)
     - 560
     - 1111 - 560 - 30 = 521
     - about 100
   * - east outputs (``xreq_valid``, ``xreq_flit``, ``xret_credit``)
     - 580
     - 1111 - 580 - 30 = 501
     - about 150

The Snakefly-RCC architecture plan, section Budgets, rounds these down by 1 ps (680, 660, 520 and 500 ps). For hold at FF the inputs have a minimum outside delay of 0 and a register clock up to 30 ps late, so each input path needs about 40 ps of delay besides the flop's hold time, which the flow's hold repair adds.

Floorplan
---------

Die and core
~~~~~~~~~~~~

We count about 9,700 flops, of which about 9,000 hold the entry state, the list table, the pools and the queues. The count depends most on how the scanner and the split engine keep their order of lists (up to 900 flops each as queues of IDs), and the first synthesis gives the real figure. The estimate of 7,500 um2 at 9,000 flops (Snakefly-RCC architecture plan, section Budgets) implies a mean of (7,500 - 9,000 x 0.3645) / 41,000 = 0.103 um2 for the other cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Area (um2)
   * - scan flops
     - 9,700 x 0.3645 (``SDFHx1``, 1.35 x 0.27 um)
     - 3,536
   * - other cells
     - 40,300 x 0.103
     - 4,151
   * - standard cells
     - 50,000 cells
     - 7,687
   * - spare cells
     - 2.5% of 7,687
     - 192
   * - tap and end cells
     - 829 rows x about 7.5 x 0.029
     - 181
   * - macros
     - 17 x 8.36 x 33.6
     - 4,775
   * - placed total
     -
     - 12,835
   * - core at 52%
     - 12,835 / 0.52
     - 24,683

The die is 114 x 228 um, a 1:2 rectangle with west and east as the long edges. The core is inset by 2 um on each side, 110 x 224 um (24,640 um2), which gives 52.1% starting utilization with spares and taps included. This is larger than the 109 x 218 um core of the Snakefly-RCC architecture plan, section First floorplan, which left out the spares, the taps and 700 flops. The first synthesis fixes the final size.

The macro columns fit. A column of 4 macros is 4 x 33.6 + 3 x 2 = 140.4 um tall and the column of 5 is 5 x 33.6 + 4 x 2 = 176.0 um, which leaves 41.8 um and 24.0 um above and below in the 224 um core. The field is 4 x 8.36 + 20 = 53.4 um wide, 57.4 um with a 2 um halo on each outer side, which leaves 52.6 um of the 110 um core for the west and east regions.

Macro placement
~~~~~~~~~~~~~~~

The macros stand in four columns, two back-to-back pairs with a logic channel between them. Each column is centred vertically with 2 um gaps between macros. Positions are in die coordinates (x from the west edge).

.. list-table::
   :header-rows: 1

   * - Column
     - Instances (north to south)
     - Orientation
     - x (um)
   * - 1
     - ``u_tag0..3``
     - R0, pins west to the compare logic
     - 22.00 to 30.36
   * - 2
     - ``u_acc0..3``
     - MY, pins east into the channel
     - 30.36 to 38.72
   * - channel
     - logic, about 20 um
     -
     - 38.72 to 58.72
   * - 3
     - ``u_wlp0..3``
     - R0, pins west into the channel
     - 58.72 to 67.08
   * - 4
     - ``u_wlm0..3``, ``u_res``
     - MY, pins east
     - 67.08 to 75.44

``u_res`` is at the south end of its column, next to the return path. The gaps of columns 1 and 2 line up, those of columns 3 and 4 do not, so crossings of the east pair use M6 over the macros or the strips above and below the columns.

Logic regions
~~~~~~~~~~~~~

The east region holds about 7,000 of the 9,700 flops (list table, pools, egress queue, scanner order), so the field is set west of centre.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
     - Cells (um2, estimate)
   * - west
     - 2 to 20
     - ingress register, decode, configuration, entry state, tag compare and lookup control, response queue and output registers
     - 2,200, about 55% of the strip
   * - channel
     - 38.72 to 58.72
     - accumulate loop and sum bypass, prefix writes and reads, close engine, response adder, clock root
     - 900
   * - east
     - 77.44 to 112
     - egress queue and output registers, return register, list walk, result store access, pools, list table, scanner order
     - 4,600, about 60% of the strip

The strips above and below the columns extend the region beside them. The density map of the first placement sets the final x offset of the field.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
   * - west, north half
     - M4
     - ``in_valid``, ``in_flit``, ``in_ready``
     - 162
   * - west, south half
     - M4
     - ``rsp_valid``, ``rsp_flit``, ``rsp_ready``
     - 98
   * - east, north half
     - M4
     - ``xreq_valid``, ``xreq_flit``, ``xreq_credit``
     - 162
   * - east, south half
     - M4
     - ``xret_valid``, ``xret_flit``, ``xret_credit``
     - 98
   * - north, middle
     - M5
     - ``clk``, ``rst_n``
     - 2
   * - south
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33

Ingress and crossbar request pins take the north halves of their edges, so the request path runs along the north of the die and the return path along the south.

A 228 um edge has 228 / 0.048 = 4,750 M4 tracks, 2,375 per half. The 162 pins of a north half take one track in 14.7, so pins are spread evenly over their half with 10 um kept free at each corner. The north and south edges have 2,375 M5 tracks each for 2 and 33 pins.

Both 160-bit buses and the 96-bit response cross the macro field from a register on one side to a register on the other, never through logic alone. The ingress data crosses the west pair between L1 and L2 and the east pair between L3 and the egress queue, on M6 over the macros and on M2 and M4 through the gaps. Over a column of 140 um, M6 has 2,190 tracks, of which about 1,900 remain beside the supply straps, for about 350 crossings (160 and 96 data bits and their control).

Power grid
~~~~~~~~~~

- M1 and M2 rails follow the rows, and M5 and M6 straps run at the stock pitch of 5.4 um.
- M5 straps over each macro join its M4 supply rails.
- An M7 to M9 mesh carries the supply, and its M9 straps are the block's supply pins. M9 straps run in VDD and VSS pairs at 25 um pitch, so every bump site has a strap of its net within a few microns.
- Signal routing stays on M1 to M7.

Static IR drop is judged at the typical corner with feed points on M9 at the bump sites of a 50 um grid, not on every strap. The sites start 25 um from the south-west corner and alternate between VDD and VSS, which gives 10 sites on the die, 5 for each net. Each macro counts as 1.8 mW in place of its Liberty's placeholder, so the macros draw 17 x 1.8 = 30.6 mW, 43.7 mA at 0.7 V, and the standard cells add the workload's figure. The limit is 3% per rail, 21 mV on VDD and 21 mV on VSS. Strap widths are set from the first IR run.

Clock tree
~~~~~~~~~~

The ``clk`` pin is in the middle of the north edge above the channel. The root buffer is near the die centre in the channel, and a balanced trunk runs down the channel and out to both edges. The macro clock pins hang on the register tree behind their clock gates, not on a tree of their own. Port registers on both edges must be within 30 ps of the mean clock arrival, because the port budgets count from it.

Spare cells
~~~~~~~~~~~

Spare cells take 2 to 3% of the standard-cell area. A spare group is 2 ``NAND2xp5``, 2 ``NOR2xp33``, 2 ``INVx2``, ``AND2x2``, ``OR2x2``, ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``, ``BUFx2``, ``TIEHIx1`` and ``TIELOx1``, about 1.0 um2.

- 130 groups in a regular pattern over the placeable area, about one per 12 x 12 um.
- 15 more groups beside the L1 compare and 15 beside the return and configuration logic.
- 40 spare ``SDFHx1`` beside the groups, on gated clock leaves and on the scan chains.
- 8 spare ``SDFHx1`` on ungated clock leaves, 4 beside the return logic and 4 beside the configuration logic, for the B stepping's sticky flag. Their clock pins toggle in idle and count in the idle budget.

That is 160 x 1.0 + 48 x 0.36 = 176 um2, 2.3% of 7,687 um2. Spare inputs are tied, outputs left open, and spare flops have their D tied low and their scan pins on the chains.

B stepping
----------

The B stepping is a metal-only ECO on the routed A database. Each change is at most 30 gates taken from spares. No cell may be added, moved or resized, a flop must be a spare scan flop already on a clock leaf and a scan chain, and the clock tree stays as it is. The layers below M1 must XOR clean against the A stepping in KLayout. The ECO is a script that is proved equivalent to the patched RTL and signed off again.

- Saturating add. ``4'h3`` must never combine. The B change gates the L1 hit and allocate condition with the inverted ``opcode[0]`` of the L1 request, so a ``4'h3`` request is sent single and forwarded unchanged. The A stepping keeps at least 60 ps of setup slack on every path through that condition at sign-off.
- Sticky error flag. A spare flop on an ungated leaf is set by the return stage's drop of a result that matches no valid outstanding entry, holds until reset, and is read as ``STATUS`` bit 0. A result dropped in the quarantine sets it too, because the crossbar port must discard such results itself.

To keep each change to a cut and a few gates, the A netlist keeps three nets by name through synthesis: the L1 combine enable, the return stage's drop, and the ``STATUS`` bit 0 input of the configuration read multiplexer, which a preserved tie cell drives low in the A stepping.

Protocol models
---------------

The Murphi models of the combining protocol and of the lookup pipeline, what they check and what they leave out, are described in the Snakefly-RCC protocol models note.

Decisions from the RTL
----------------------

The RTL's own decisions are added here when it is frozen.
