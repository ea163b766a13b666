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
   * - ``rcc_pkg``
     - opcodes, list states, sizes, response and crossbar entry layouts
   * - ``rcc_ingress``
     - ingress register (L0), decode and class, set index, configuration registers and reads, quarantine counter, initial credit timing, ``in_ready``
   * - ``rcc_lookup``
     - window timer and age bounds, tag compare and age test (L1), entry state, forwarding, way choice, slot and ID claims, CLOSING marks, L2 register
   * - ``rcc_accumulate``
     - accumulator read port arbitration, sum bypass and 64-bit add (L2), accumulator write, prefix
   * - ``rcc_wait_list``
     - slot and ID pools, list table, key write, member and prefix writes (L3)
   * - ``rcc_scanner``
     - order of open lists, expiry marks, close requests and candidates, close engine and merged add
   * - ``rcc_egress``
     - egress queue of ``QUEUE_DEPTH`` entries and output register, crossbar request credits
   * - ``rcc_return``
     - return register, ID check, result store write, return credits
   * - ``rcc_split``
     - first-member path, walk of further members, member adder, release of slots
   * - ``rcc_response``
     - priority buffer of first responses, response queue of ``QUEUE_DEPTH`` entries, output register, starvation counter, release of IDs
   * - ``rcc_adder``
     - Sklansky parallel-prefix adder, 64 bits
   * - ``rcc_free_pool``
     - free map with a four-entry prefetch queue, used for slots and IDs
   * - ``rcc_round_robin``, ``rcc_find_first``
     - round-robin pick over a request vector, lowest set bit
   * - ``rcc_sram_128x64``
     - wrapper of ``fakeregfile_128x64`` with gated read and write clocks (write mask tied high)
   * - ``rcc_queue``
     - queue with two push ports, used for the egress and response queues
   * - ``rcc_clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_L``, test enable from ``scan_en``
   * - ``rcc_keep_buffer``, ``rcc_tie_low``
     - wrappers of ``BUFx2_ASAP7_75t_L`` and ``TIELOx1_ASAP7_75t_L`` that drive two of the B stepping's nets (section B stepping)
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
     - flit register at the west edge, class decode, set index ``destination[6:0] ^ address[9:3]``, configuration write and register sampling for a read, read of all four tag ways of a combinable request at the end of the cycle
   * - L1
     - ``rcc_lookup``
     - compare and age test, way choice, slot and ID claims, marks, read of the hit way's accumulator and configuration read into the response queue at the end of the cycle
   * - L2
     - ``rcc_accumulate``, ``rcc_lookup``, ``rcc_wait_list``
     - old and new sum, and at the end of the cycle the accumulator write, the tag and key writes of an allocation, the entry state and list table updates, the slot and ID taken from their pools, and a single request into the egress queue
   * - L3
     - ``rcc_wait_list``
     - member and prefix writes at the end of the cycle

L1 is the lookup proper.

- A way hits when its entry is OPEN, its destination and ``address[47:10]`` equal the request's, and its open time passes the age test (section Decisions from the RTL). ``now`` is a free-running 7-bit cycle counter, the window timer.
- A tag word is written at the end of L2, so the words of the allocations in L2 and L3 are not yet readable (the one in L3 is written at the edge that reads this request's word). Both are forwarded into the compare and replace the SRAM word of their way, list ID included. Their key equality is computed in L0, one cycle early, and they pass the age test because they opened at most two cycles earlier.
- Entry state is written at the end of L2. The allocation and the mark of the request in L2 are forwarded into the state of the set, so the next request sees them.
- The result is a hit way, an allocation way or a single request. The allocation way is a FREE entry (section Decisions from the RTL).
- A request is single when it would allocate and the set has no FREE entry, when the slot count is zero, or when a forced close owns its hit way's accumulator port in this cycle. The slot count is the pool's free count, from which the request in L3 has already taken its slot, less the claim of the request in L2.
- An allocation and a join each claim one pool slot. An allocation and a single request each claim one list ID, the first or second entry of the ID pool's prefetch queue.
- A join that takes the last free pool slot marks its entry CLOSING, so no later request joins that list.
- An OPEN entry whose key matches but whose age test fails is marked CLOSING. After the window falls and rises again while the scanner lags, an expired list would otherwise pass its age test again next to the newer list of the same key. With this rule one key never has two OPEN entries.
- Only the hit way's accumulator is read.

L2 holds the accumulate loop. The old sum is the accumulator word, or the sum register when the same entry was written in the previous cycle, because that write is at the edge that reads the word. The new sum is the old sum plus the operand modulo 2\ :sup:`64`. An allocation adds its operand to zero, so no select follows the adder into the heavy write data load. The sum is written back and kept in the sum register. The member's prefix is the old sum. A first member's prefix is not stored.

L2 also writes the list table. An allocation sets its ID OPEN with its set, way and open time, a single request sets its ID QUEUED, and an allocation or a join moves the list's tail to the pool slot taken at that edge. An allocation writes its key into ``u_wlp0[ID]``. L3 writes the member (source, tag, opcode and link) into its slot and, for a join, the prefix into the prefix bank of that slot. A first member or a single request goes into the head slot of its ID, a join into its list's tail as read from the list table in L2. The link is the new tail, or the head slot itself for a single request.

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
     - combinable request, end of L0
     - allocation, end of L2
   * - ``u_acc0..3`` (way)
     - set
     - running sum 64
     - join (hit way only), end of L1, and close
     - join and allocation, end of L2
   * - ``u_wlm0..3`` (bank ``slot[8:7]``)
     - ``slot[6:0]``
     - source 12, tag 12, opcode 4, link 9
     - first member (bank 0), split walk (banks 1 to 3)
     - member write, end of L3
   * - ``u_wlp0..3`` (bank ``slot[8:7]``)
     - ``slot[6:0]``
     - prefix 64, in bank 0 the list's key
     - split walk (banks 1 to 3), close (bank 0)
     - prefix write, end of L3 (banks 1 to 3), key write, end of L2 (bank 0)
   * - ``u_res``
     - list ID
     - fetched value 64
     - first member and split walk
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
     - open and busy bits of each set and way, giving FREE, OPEN or CLOSING
   * - list table
     - 128 x 28
     - ID state 3, place 9 (set and way while the list is open or closing, then the slot of the next member to split), tail slot 9, open time 7
   * - slot pool
     - 384 + prefetch + count
     - free bit of each pool slot, four prefetched free slots, number of free slots
   * - ID pool
     - 128 + prefetch
     - free bit of each list ID, four prefetched free IDs

The 128 list IDs are the low 7 bits of the crossbar tag. Each ID moves through the states below.

.. list-table::
   :header-rows: 1

   * - ID state
     - Entered when
   * - FREE
     - reset, or one cycle after the last response of its list is transferred on the response channel
   * - OPEN
     - an allocation that claimed it reaches the end of L2
   * - CLOSING
     - an OPEN list is marked by the scanner or at L1
   * - QUEUED
     - a single request that claimed it reaches the end of L2, or the close writes its merged add into the egress queue
   * - SENT
     - the crossbar samples its flit
   * - SPLIT
     - its result is accepted

There are 512 wait-list slots, numbered so that ``slot[8:7]`` is the bank and ``slot[6:0]`` the word. List ID n owns slot n in bank 0 for its first member, so the head is implicit. Slots 128 to 511 (banks 1 to 3) form the pool for further members. An open list always holds one reserved pool slot, its tail, into which its next member is written, so each append is one write and the link is known when the member is written. The tail is the link of the list's last member.

The head's prefix is always 0 and is never stored. Its prefix word ``u_wlp0[ID]`` holds the list's key instead, which the close reads. A single request writes its member into the head slot of its ID and is split as a list of one member. A pool slot returns to the pool when the split engine has read its member, and the tail when the last member is split.

Both pools keep a free map whose lowest free index is searched into a four-entry prefetch queue. A release reaches the map and the count one cycle late, so an index is never counted free before the search can find it.

A list gains at most one member per cycle while its age is below the window, so it has at most 64 members.

Scanner and close
-----------------

The scanner keeps the open lists in allocation order and marks the oldest OPEN list CLOSING when its age reaches the window. With one window for the port, the oldest open list always expires first. The scanner uses the ``WINDOW`` value in force in its cycle, the same one that L1 uses in that cycle. While the list at the front has expired, the scanner advances by one list per cycle, marking it, or skipping it when L1 has already marked it or its ID has been reused.

At most one list opens per cycle, so while the scanner is busy the age of the list at the front cannot grow. It starts at 64 or less, because every list expires by that age, so every list is marked by age 64 and ages never wrap at 128. After the window falls from 64 to 8, up to 56 lists expire at once and the scanner may stay up to 56 cycles behind while new lists keep opening.

Marks from the scanner and from L1 reach the list table, which raises a close request when it moves a list from OPEN to CLOSING. Close requests collect in a close-pending vector, and a round-robin pick moves them into a two-entry candidate queue. Only the head candidate reads. The close has two stages.

- C0. The head candidate reads its key from ``u_wlp0[ID]`` and its sum from the accumulator of its way, with set and way taken from the list table. Both reads repeat in every cycle while it waits, and they count only in a cycle in which L1 does not read that way.
- C1. The merged add is written into the egress queue, the entry returns to FREE, and the ID goes to QUEUED.

The last request that could join a list is at L1 no later than the cycle after its mark and has written its sum two edges later. The close reads one edge after that at the earliest (section Decisions from the RTL).

- A close that has been blocked for 16 cycles takes the port. The request at L1 that hits that way in that cycle, in any set, is sent single, so ``in_ready`` never drops for an accumulator read.
- At most one close reads per cycle, because ``u_wlp0`` has one read port.

The fields of the merged add are given in the Snakefly-RCC interface note, section Crossbar requests.

Egress
------

The egress queue holds ``QUEUE_DEPTH`` entries behind the output register that drives ``xreq_flit``. C1 and L2 can both write in one cycle. The head moves to the output register when the crossbar credit count is not zero. ``xreq_valid`` is then high for one cycle, the count falls by one, and the entry is free again.

The credit count is 6 bits and zero after reset. The pin is registered, so the count takes a pulse one edge after the pin register samples it.

Return
------

``xret_valid`` and ``xret_flit`` are registered at the east edge. In the next cycle the result's ID is checked against the list table. A result is accepted when its ID is SENT. It is then written into ``u_res`` at the next edge, the ID goes to SPLIT, and the list is handed to the split engine. Any other result is dropped. No list is SENT during the quarantine after reset, so every result in it is dropped by the same check. This drop is the "no valid outstanding entry" decision that the B stepping's sticky flag records.

- Every result, accepted or dropped, gives one credit back on ``xret_credit`` in the second cycle after it is sampled, so the return channel never waits on the split engine. Credits that fall due in one cycle, such as a returned credit in a cycle of the initial credits, go out one per cycle in the cycles that follow.
- After the internal reset ends, ``in_ready`` is held low for 4096 cycles by a 12-bit counter. No result of a request sent before the reset can then meet an ID that is reused after it.
- The 8 initial credits go out one per cycle, timed by the same counter.
- Credits are withheld while further members starve, and the credits of the results that arrive meanwhile are returned one per cycle afterwards (section Decisions from the RTL). This stops new results, and with them new first responses, so the queue drains.

Split and responses
-------------------

The split engine has a first-member path and a walk of further members. Both use the read port of ``u_res`` and one list-table read. The first-member path goes first, and a walk refused in one cycle goes first in the next.

Accepted IDs wait in a first-pending vector. A round-robin pick loads the first candidate register, and a result accepted while nothing waits goes straight into it. When the priority buffer has room, counting the response in flight, the candidate reads the fetched value from ``u_res[ID]``, the head member from ``u_wlm0[ID]`` and the tail from the list table. In the next cycle the head's link is compared with the tail, which finds a list of one member, and the response goes into a three-entry priority buffer ahead of the response queue.

A list with further members goes into a walk-pending vector. Each member's response is its fetched value plus its prefix, made by the prefix adder. Members of one list are written into the response queue in join order, one per cycle while the list is walked back to back. Responses of different lists may interleave.

The first response of a result leaves within 8 cycles of its acceptance when the response channel is ready and no earlier first response waits (Snakefly-RCC interface note, section Responses). Our budget for a result sampled at edge A:

- cycle A, ID check against the list table
- edge A + 1, ``u_res`` write and first candidate register
- edge A + 2, ``u_res``, ``u_wlm0`` and tail reads
- edge A + 3, priority buffer
- edge A + 4, output register, so the response is transferred at edge A + 5 at the earliest

The three cycles left cover a walk that had been refused these reads, which delays the first member by one cycle, and an output register that still holds a response from the queue.

The response output register holds ``rsp_valid`` and ``rsp_flit`` until the transfer. It is loaded from the priority buffer when that holds a response, and otherwise from the head of the response queue. The response queue holds ``QUEUE_DEPTH`` entries and takes configuration reads from L1 and further members from the walk. Each entry carries the list ID and a last-member mark, so the ID is released when its last response is transferred.

Flow control
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Kind
     - Rule in the block
   * - ``in_*``
     - valid/ready, ``in_ready`` registered
     - ``in_ready`` is high when at least one list ID, one egress entry and one response entry remain free after the claims in flight and in the present cycle, no close or walk holds it low, and the block is neither in reset nor in the quarantine
   * - ``rsp_*``
     - valid/ready
     - output register held until the transfer, priority buffer first
   * - ``xreq_*``
     - credits from the crossbar port
     - a flit only with a credit, at most 63 credits outstanding
   * - ``xret_*``
     - credits from the block
     - 8 initial credits, one back for each result, withheld under the starvation rule

The counts of free IDs, egress entries and response entries that ``in_ready`` uses are registered. Each is lowered by the claims of accepted packets and raised when a release is applied, so an entry counts as free from the cycle after the edge that frees it. The claims and releases of each packet are given in section Decisions from the RTL.

Configuration and opcodes
-------------------------

The registers and their reset values are given in the Snakefly-RCC interface note, section Configuration registers. A configuration write takes effect at the edge that ends its L0. The request right behind it then sees the new ``ENABLE`` at its L0 and the new ``WINDOW`` at its L1, while the request ahead, then in L1, still sees the old window. A configuration read samples the registers in L0 and its response enters the response queue at the end of L1.

The opcode map is given in the Snakefly-RCC interface note, section Opcodes. A request is combinable when ``opcode[3:1] = 3'b001``, ``address[2:0] = 0`` and ``ENABLE[destination[11:8]]`` is set. The low opcode bit is a don't-care in the A stepping, so the B stepping's saturating add ``4'h3`` is combined as fetch-and-add until the B change (section B stepping). Codes ``4'hE`` and ``4'hF`` are configuration packets. Every other request is single.

Reset
-----

The block has one clock and one reset domain. ``rst_n`` is asynchronous at the pin and sampled by the two flops of ``rcc_reset_sync``. The second flop's output is the synchronized reset, which resets the port registers, and a third flop delays it by one cycle for the internal reset. The internal reset therefore starts two edges after the first flop samples ``rst_n`` low and ends two edges after the first flop samples it high. The first flop feeds only the second, because it can be metastable. Every state and valid register has a synchronous reset, since the ASAP7 scan flops have none, and data registers behind a valid flop have none. Every clock gate's enable includes the internal reset so that the reset reaches gated banks. ``rst_n`` must stay low for at least 4 rising edges of ``clk``.

In reset no port accepts a transfer. Every entry goes to FREE, every ID to FREE, the pool to 384 free slots, the queues to empty, the counters and the crossbar credit count to 0, and the configuration registers to their reset values. Requests accepted before the reset get no response. The SRAM words are not cleared, because every word is qualified by the entry state, the ID state or the slot's owner before it is used.

The crossbar port is reset with the block, and the rules for the chip are in the Snakefly-RCC integration notes, section Reset. If the block is reset without its crossbar port, the quarantine still drops the results that arrive in its 4096 cycles, but a later result of an earlier request can be accepted for a reused ID.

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

Every flop, spares and the reset synchronizer included, is an ``SDFH`` cell on one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are balanced to within one flop (about 650 flops each) and stitched by placement. ``scan_en`` is also the test enable of every clock gate, so every flop shifts. State after shift is undefined until a reset. The macros are not on the chains and have no test mode.

Clocking
--------

The block has one clock, ``clk``, gated at two levels. Register banks and the macros' ``rclk`` and ``wclk`` pins sit behind bank gates, ``rcc_clock_gate`` cells whose enable is the bank's valid or write enable, or the internal reset. A stage's valid flop is gated by its incoming valid or its own valid, so an idle stage receives no clock edge.

Most bank gates take their clock from a unit gate rather than from ``clk``. A unit gate's enable is an OR of registered valid and busy flags, because it is timed against the clock near the root of the tree, where a decoded enable would arrive too late. The flags are chosen so that the enable covers every bank enable of the unit in the same cycle, and every unit gate's enable includes the reset, so no bank misses an edge. The read gate of a macro hangs below the unit that reads it and the write gate below the unit that writes it.

.. list-table::
   :header-rows: 1

   * - Unit gate
     - Bank gates below it
     - Enable besides the internal reset
   * - ``u_lookup_gate``
     - ``rcc_lookup``, ``u_tag0..3``
     - L0, L1 and L2 valid, allocation in L3, scanner mark, C1 valid
   * - ``u_accumulate_gate``
     - ``rcc_accumulate``, ``u_acc0..3``
     - L1 and L2 valid, allocation in L3, head close candidate
   * - ``u_wait_list_gate``
     - ``rcc_wait_list`` with both pools, writes of ``u_wlm0..3`` and ``u_wlp0..3``
     - L2 and L3 valid, a pool's prefetch queue not full or a release pending, scanner mark, C1 valid, ``xreq_valid``, return register valid, first and walk responses, list release
   * - ``u_scanner_gate``
     - ``rcc_scanner``, read of ``u_wlp0``
     - L2 valid, lists in the order queue, mark, close pending, candidates, wait count, C1 valid
   * - ``u_egress_gate``
     - egress queue and output register
     - single request in L2, C1 valid, queue not empty
   * - ``u_split_gate``
     - ``rcc_split``, ``u_res``, reads of ``u_wlm0..3`` and ``u_wlp1..3``
     - return register valid, first or walk pending, the valid of every split stage, held response credits, refused walk
   * - ``u_response_gate``
     - ``rcc_response``
     - configuration response, first and walk responses, buffer or queue not empty, ``rsp_valid``, starvation count, list release, with the port reset instead of the internal reset

The bank gates of ``rcc_ingress`` and of the return register stay on ``clk``. The L0 register loads in the cycle of ``in_valid`` and the return register in the cycle of ``xret_valid``, and no registered flag foresees either.

The registers that are not gated are the reset synchronizer, the window timer and age bounds, the ``in_ready`` logic and its counts, the crossbar credit count with its input register and ``xreq_valid``, the return register's valid flop, the owed return credits and ``xret_credit``, and the spare scan flops (section Spare cells). The window timer is free-running, so it stays on ``clk`` even while no list is open. The quarantine counter is gated off once the quarantine ends. With the port idle and the clock running, every unit gate is closed. Only the tree down to the unit gates and to the bank gates left on ``clk``, these registers and leakage then draw power. The standard-cell power of the idle port must stay within 15% of that of the sustained workload, at the slow corner (SS, 0.63 V, 100 C) like every other target.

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

At one single request per cycle, each request holds an egress entry, in the count that ``in_ready`` uses, from its acceptance edge until its flit moves to the output register four edges later. ``in_ready`` needs one entry free after each edge's claims, so a stream of single requests alone needs 5 entries. Merged adds hold an entry from their pick to their send, and gaps in the crossbar credits and stalls of the response channel hold entries longer, so we set ``QUEUE_DEPTH`` from the RTL's own runs.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Requests per cycle, workload run
     - Logic cells, first synthesis
     - Cells in all
   * - 4
     - 0.68
     -
     -
   * - 6
     - 0.94
     -
     -
   * - 7
     - 0.99
     -
     -
   * - 8
     - 1.0
     - 53,058
     - 58,520
   * - 12
     - 1.0
     - 57,524
     - 63,858

Depth 8 is the least depth that sustained one request per cycle. Both synthesized depths are above the planned 50,000 cells and 8 is the nearest, so ``QUEUE_DEPTH`` is 8. With it the design is about 6% over its planned cell count. Nothing was padded or cut to reach the plan. Logic cells exclude buffers. The later timing fixes of the RTL and the reset synchronizer raised the logic cells to 54,416 (about 9% over the plan).

Crossbar round trip
~~~~~~~~~~~~~~~~~~~

The round trip RT is counted from the edge at which the crossbar samples a flit to the edge at which its result is sampled into the return register. The holds below take the first response at its 8-cycle bound and count until the freed ID can be taken by a newly accepted request.

- A single request takes its ID at its acceptance edge 0, and its flit is sampled at edge 5. Its response is transferred by edge RT + 13, and the ID is back for an acceptance at edge RT + 16.
- A list of one hot counter at one request per cycle has W members. It is marked in the L1 cycle of the request W behind its first member, and its merged add is sampled at edge W + 8. Its last member is answered W - 1 cycles after its first, so its ID is held for RT + 2W + 18 cycles and each pool slot for at most RT + W + 16 cycles.
- A list of one member (distinct counters) holds its ID for RT + W + 19 cycles.

.. list-table::
   :header-rows: 1

   * - Traffic at one request per cycle
     - Binding resource
     - Condition
     - Round trip at full rate
   * - single requests
     - 128 list IDs
     - RT + 16 <= 128
     - RT <= 112 cycles (124 ns)
   * - one hot counter, window W
     - 384 pool slots
     - RT + W + 16 <= 384
     - RT <= 368 - W (304 at W = 64)
   * - one hot counter, window W
     - 128 list IDs
     - (RT + 2W + 18) / W <= 128
     - RT <= 126 W - 18 (990 at W = 8), not binding
   * - lists of one member, window W
     - 128 list IDs
     - RT + W + 19 <= 128
     - RT <= 109 - W (93 at the reset window of 16, 45 at W = 64)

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

The flow sizes the core from each synthesis: the standard-cell area, with flops counted at the area of their scan twins, plus 2.5% of spares and the macros, at 52% utilization, in a 1:2 rectangle with west and east as the long edges. The core is inset by 2.16 um on the west and east and by 4.32 um on the north and south. The first floorplan run gave the figures below. The RTL timing fixes since then moved the cell count by about 3%.

.. list-table::
   :header-rows: 1

   * - Item
     - First floorplan run
   * - die
     - 117.18 x 234.36 um
   * - core
     - 112.86 x 225.72 um
   * - standard-cell area
     - 8,263.8 um2
   * - macros
     - 17 x 8.36 x 33.6 = 4,775 um2
   * - spares
     - 159 clusters, 1,431 spare cells, 159 spare scan flops, 2.35% of the standard-cell area
   * - utilization at the floorplan
     - 52.6%, spares and taps included

The macro columns fit. A column of 4 macros is 4 x 33.6 + 3 x 2 = 140.4 um tall and the column of 5 is 5 x 33.6 + 4 x 2 = 176.0 um, which leaves 42.7 um and 24.9 um above and below in the 225.72 um core. The field is 4 x 8.36 + 20 = 53.4 um wide, 57.4 um with a 2 um halo on each outer side, which leaves 55.4 um of the 112.86 um core for the west and east regions.

Macro placement
~~~~~~~~~~~~~~~

The macros stand in four columns, two back-to-back pairs with a logic channel between them. The field is centred in the core, and each column is centred vertically with 2 um gaps between macros. Positions are the west edges of the columns in die coordinates from the first floorplan run.

.. list-table::
   :header-rows: 1

   * - Column
     - Instances (north to south)
     - Orientation
     - x (um)
   * - 1
     - ``u_tag0..3``
     - R0, pins west to the compare logic
     - 31.86
   * - 2
     - ``u_acc0..3``
     - MY, pins east into the channel
     - 40.23
   * - channel
     - logic, 20 um
     -
     - 48.59 to 68.58
   * - 3
     - ``u_wlp0..3``
     - R0, pins west into the channel
     - 68.58
   * - 4
     - ``u_wlm0..3``, ``u_res``
     - MY, pins east
     - 76.95

``u_res`` is at the south end of its column, next to the return path. The gaps of columns 1 and 2 line up, those of columns 3 and 4 do not, so crossings of the east pair use M6 over the macros or the strips above and below the columns.

Logic regions
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
   * - west
     - 2.16 to 29.86
     - ingress register, decode, configuration, entry state, tag compare and lookup control, response queue and output registers
   * - channel
     - 50.59 to 66.58
     - accumulate loop and sum bypass, prefix writes and reads, close engine, response adder, clock root
   * - east
     - 87.31 to 115.02
     - egress queue and output registers, return register, list walk, result store access, pools, list table, scanner order

The strips above and below the columns extend the region beside them.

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

A 234.36 um edge has 4,882 M4 tracks, 2,441 per half. The 162 pins of a north half take one track in 15, so pins are spread evenly over their half in bus order, with 4 um kept free at each corner. The north and south edges have 2,441 M5 tracks each for 2 and 33 pins. Each scan chain's ``scan_in`` and ``scan_out`` sit side by side below the strip of the core that the chain covers.

Both 160-bit buses and the 96-bit response cross the macro field from a register on one side to a register on the other, never through logic alone. The ingress data crosses the west pair between L1 and L2 and the east pair between L2 and the egress queue, on M6 over the macros and on M2 and M4 through the gaps. Over a column of 140 um, M6 has 2,190 tracks, of which about 1,900 remain beside the supply straps, for about 350 crossings (160 and 96 data bits and their control).

Power grid
~~~~~~~~~~

- M1 and M2 rails follow the rows, and M5 and M6 straps run at 10.8 um, the kit's own pitch. The macro halos cut the M5 straps beside the columns, so the logic channel has an extra M5 pair halfway between the regular ones, and no row in it is more than 5.4 um of rail from an M5 pair.
- M5 straps over each macro join its M4 supply rails.
- An M7 to M9 mesh carries the supply, and its M9 straps are the block's supply pins. M9 straps run in VDD and VSS pairs at 25 um pitch, so every bump site has a strap of its net within a few microns.
- Signal routing stays on M1 to M7.

Static IR drop is judged at the typical corner with feed points on M9 at the bump sites of a staggered 50 um grid, not on every strap. The map has 12 VDD and 11 VSS sites, each on a strap of its own net, and is given in the Snakefly-RCC integration notes, section Power. Each macro counts as 1.8 mW in place of its Liberty's placeholder, so the macros draw 17 x 1.8 = 30.6 mW, 43.7 mA at 0.7 V, and the standard cells add the workload's figure. The limit is 3% per rail, 21 mV on VDD and 21 mV on VSS. Strap widths are set from the first IR run.

Clock tree
~~~~~~~~~~

The ``clk`` pin is in the middle of the north edge above the channel. The root buffer is near the die centre in the channel, and a balanced trunk runs down the channel and out to both edges. The macro clock pins hang on the register tree behind their clock gates, not on a tree of their own. Port registers on both edges must be within 30 ps of the mean clock arrival, because the port budgets count from it.

Every pin of the clock tree must stay within the SDC's 90 ps transition at all three corners. The timer does not apply the SDC's clock path limit, so the flow holds it itself. The clock tree stage sizes up any tree driver whose net has a pin over 75 ps at SS on placement estimates, and where the driver is already the largest it splits the loads or puts a repeater halfway along the wire. On the routed database the clock ECO puts a buffer beside any gate whose wire to its output buffer is over 80 ps at SS. ``make check-electrical`` judges every clock path pin against the SDC in both modes.

Spare cells
~~~~~~~~~~~

Spare clusters take 2.5% of the standard-cell area. A cluster is one ``NAND2x1``, ``NOR2x1``, ``INVx2``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``AO21x1``, ``BUFx2`` and ``SDFHx1``, beside its own ``TIELOx1``.

- Clusters stand on a regular grid over the free core, clear of the macro halos.
- A second grid at half pitch covers the west region (L1 compare and configuration logic) and the south-east region (return logic), where the B stepping's changes will land.
- The pitch is found by bisection so that the clusters meet the area share.
- Spare inputs are tied low and outputs left open. The spare logic cells are marked dont_touch.
- Every spare flop has its clock pin on the ungated clock root and its scan enable on ``scan_en``, and it joins the scan chains. Its clock pin toggles in idle and counts in the idle budget.

B stepping
----------

The B stepping is a metal-only ECO on the routed A database. Each change is at most 30 gates taken from spares. No cell may be added, moved or resized, a flop must be a spare scan flop already on a clock leaf and a scan chain, and the clock tree stays as it is. The layers below M1 must XOR clean against the A stepping in KLayout. The ECO is a script that is proved equivalent to the patched RTL and signed off again.

- Saturating add. ``4'h3`` must never combine. The B change gates the L1 hit and allocate condition with the inverted ``opcode[0]`` of the L1 request, so a ``4'h3`` request is sent single and forwarded unchanged. The A stepping keeps at least 60 ps of setup slack on every path through that condition at sign-off.
- Sticky error flag. A spare flop on the ungated clock root is set by the return stage's drop of a result that matches no valid outstanding entry, holds until reset, and is read as ``STATUS`` bit 0. A result dropped in the quarantine sets it too, because the crossbar port must discard such results itself.

To keep each change to a cut and a few gates, three nets carry the ``keep`` attribute and survive synthesis by name. Each has a driver of its own, at which the ECO cuts or moves the net.

.. list-table::
   :header-rows: 1

   * - Net in the netlist
     - Driver
     - Loads in the A stepping
     - B change
   * - ``u_lookup.l1_combine_enable``
     - kept buffer ``u_lookup.u_combine_enable_buffer.u_cell``, fed by ``l1_combinable``
     - way compare, expired match and allocation at L1
     - cut at the buffer and ANDed with the inverted ``opcode[0]`` of the L1 request
   * - ``u_return.result_drop``
     - ID check, high for a sampled result whose ID is not SENT
     - none
     - sets the sticky error flag
   * - ``u_ingress.status_error``
     - kept tie-low cell ``u_ingress.u_status_tie.u_cell``
     - ``STATUS`` bit 0 of the configuration read multiplexer
     - moved from the tie cell to the output of the flag's spare flop

The single decision at L1 reads ``l1_combinable`` rather than the combine enable, so a request whose combine enable is cut is sent single. The buffer and the tie cell are kit cells behind the wrappers ``rcc_keep_buffer`` and ``rcc_tie_low``. Without them synthesis feeds the compare logic from the L1 flop directly and folds a constant ``STATUS`` bit into the multiplexer, which leaves nothing to cut. Placement and timing repair must keep both cells and the three nets as synthesized.

Protocol models
---------------

The Murphi models of the combining protocol and of the lookup pipeline, what they check and what they leave out, are described in the Snakefly-RCC protocol models note.

Decisions from the RTL
----------------------

Lookup and lists:

- The open time of a list is the window timer ``now`` in its first member's L1 cycle, so a request's age ``(now - open_time) mod 128`` equals the difference of the two transfer cycles.
- The L1 age test compares the tag's open time with ``now`` and with ``age_low = now - WINDOW + 1``. ``age_low`` and ``age_wrap`` (the passing open times wrap past zero) are registered one cycle ahead from the next values of ``now`` and of the window, so the test is two magnitude compares on the tag word.
- Way choice takes the free ways other than the head close candidate's way first, and then searches round robin from one pointer common to all sets, starting after the way of the last allocation (the one in L2 included).
- Only a join that takes the last free pool slot closes its list. An allocation that takes it does not.
- The key word in ``u_wlp0[ID]`` is ``{7'b0, destination, address[47:3]}``. The way is not stored there, because the list table holds set and way.
- The reserved tail slot of a list is released when its last member is split, since it is that member's link. It is not released at close.
- The 64-bit sums of L2 and of the member responses use ``rcc_adder``, a Sklansky parallel-prefix adder whose prefix nodes are kept through synthesis. ABC otherwise rebuilds them as a ripple chain, because its delay target does not see the late arrival of the SRAM read data.

Scanner and close:

- The scanner's order queue holds 64 entries (ID and open time) in allocation order, with the head copied into a register. The head is popped in each cycle in which it has expired, and it is marked only if its list is still OPEN with the same open time, so the scanner marks at most one list per cycle.
- A close request is raised only when the list table moves a list from OPEN to CLOSING, so duplicate marks never close a list twice.
- A list marked at L1 (an expired match or a join that takes the last slot) raises its close request from the list table at L2, like a scanner mark. Its order-queue entry is skipped when it reaches the head.
- Close requests set a bit of a 128-bit close-pending vector. A round-robin pick moves one per cycle into a two-entry candidate queue, so among expired lists of one age the order of closes is free.
- The mark is registered, so the entry state turns CLOSING one cycle after the mark, and the accumulator is read at the earliest at the edge that ends the third cycle after the mark.
- The close's wait count runs only while the head candidate is blocked by an L1 join to its way. At 16 the close is forced, and while it is forced a join to that way is sent single and does not allocate.
- The smallest ``WINDOW``, 8, is above the two cycles from L1 to the list-table write, so the scanner sees every list before it can expire.

Queues and flow control:

- Every accepted packet reserves one list ID and one egress entry until L2 resolves it. A join or a configuration packet returns both, an allocation keeps the ID, and a single request keeps both.
- A configuration read takes a response entry at its acceptance. Any packet may be a configuration read and a registered ``in_ready`` cannot know the next packet's opcode, so ``in_ready`` is low whenever the response queue has no free entry.
- A close takes its egress entry when it is picked into the candidate queue, and only if the egress queue has more free entries than ``in_ready`` may admit. The walk holds up to two response credits ahead of its reads under the same rule.
- At one request per cycle ``in_ready`` hands every freed entry to the next packet, so under that rule alone a close, or the walk behind a stream of configuration reads, could wait without end. Each of the two counts the entries of its queue freed while it is blocked (the walk only while it holds no credit), and the count clears in any cycle in which it is not blocked. At 16 it holds ``in_ready`` low until it takes an entry. The hold lasts one cycle when the queue has a free entry, so the stream loses at most one cycle in 17 to each of them.
- The egress queue and the response queue are both ``rcc_queue``, which has two push ports and writes the first port's entry ahead of the second's in one cycle. In the egress queue a close goes ahead of a single request pushed in the same cycle. In the response queue a configuration read goes ahead of a walk member.
- ``xreq_credit`` is registered, so a pulse in cycle k is usable from cycle k + 2, when the head can move to the output register, and its flit has ``xreq_valid`` high in cycle k + 3 at the earliest.
- A list becomes SENT at the edge where the crossbar samples its flit. A result for a list that is queued but not yet sent, or sampled before that edge, is dropped.
- A list ID is freed when the last response of its list transfers on the response channel. The list table shows it FREE one cycle later, and the ID pool counts it free one cycle after that.

First responses and the walk:

- The first-member path is a registered first candidate and a three-entry priority buffer ahead of the response queue. The buffer's room check is registered, so one entry could not take one first response per cycle.
- The first response is in the output register 4 edges after the result is sampled and is transferred at the fifth edge at the earliest, which leaves 3 cycles of the 8-cycle bound.
- The walk is a round-robin pick, a registered pick ID, a list-table read, a registered next-list stage and then the SRAM address of the member and prefix banks. Within a list it reads one member per cycle, and the member value comes from the prefix adder.
- The starvation counter counts the cycles in which the output register loads a first response while the response queue is not empty, and a configuration read at the head of the queue counts as waiting. It clears when a response from the queue transfers, and at 32 it withholds return credits.

Clocking:

- A unit gate's enable is built from registered flags that imply the bank enables, never from the bank enables themselves, which come from the tag compare, the round-robin picks and the macro read data. The gate therefore opens in some cycles in which none of its banks loads. The 128-bit close, first-member and walk pending vectors enter as one flag each, registered from the vector and its new requests of the cycle before, so no enable carries a 128-bit OR.

Reset:

- ``in_ready``, ``rsp_valid``, ``xreq_valid`` and ``xret_credit`` are reset from the synchronizer's second stage, one cycle ahead of the internal reset. A request accepted in the cycle before the internal reset starts gets no response.
- Cycle 0 is the first cycle out of reset. ``in_ready`` can first be high in cycle 4096, the 8 initial result credits are on ``xret_credit`` in cycles 16 to 23, and crossbar request credits are counted from cycle 0.

Sizes:

- ``QUEUE_DEPTH`` is 8, the least depth that sustained one request per cycle in the RTL's own runs (section Queue depth).
