Snakefly-RCC interface
======================

Snakefly-RCC sits between one port of the switch and the crossbar. It accepts one request per cycle from the port's ingress buffer, merges fetch-and-add requests that share a destination and an address during a combine window, sends one merged add per list to the crossbar, and splits each returned value into one response per member. This note gives everything that is visible at the ports and registers, so that a testbench can be written from it alone. The internal pipeline and the derivation of its sizes are in the Snakefly-RCC specification.

Cycles are counted in rising edges of ``clk``. A transfer on a valid/ready channel takes place at an edge where both valid and ready are high. Unless stated, "cycle N" of a request is the edge at which it is transferred on the ingress channel.

Ports
-----

Every output is driven from a register. No input reaches an output through logic alone.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 900 MHz; in scan shift the 100 MHz shift clock arrives on the same pin
   * - ``rst_n``
     - in
     - 1
     - north
     - reset, active low, asynchronous at the pin, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable and test enable of every clock gate; held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - south
     - scan chains, connected after synthesis
   * - ``in_valid``, ``in_flit``, ``in_ready``
     - in, in, out
     - 1, 160, 1
     - west
     - requests and configuration packets from the ingress buffer
   * - ``rsp_valid``, ``rsp_flit``, ``rsp_ready``
     - out, out, in
     - 1, 96, 1
     - west
     - responses to the port
   * - ``xreq_valid``, ``xreq_flit``, ``xreq_credit``
     - out, out, in
     - 1, 160, 1
     - east
     - merged and single requests to the crossbar, one credit per ``xreq_credit`` cycle
   * - ``xret_valid``, ``xret_flit``, ``xret_credit``
     - in, in, out
     - 1, 96, 1
     - east
     - results from the crossbar, one credit returned per ``xret_credit`` cycle

Flit formats
------------

Request flit (``in_flit`` and ``xreq_flit``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - operand
   * - 111:64
     - address (byte address)
   * - 115:112
     - opcode
   * - 127:116
     - tag
   * - 139:128
     - source
   * - 151:140
     - destination
   * - 159:152
     - reserved, ignored on ``in_flit``, zero on ``xreq_flit``

Response flit (``rsp_flit``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - value
   * - 75:64
     - tag of the request
   * - 87:76
     - source of the request
   * - 91:88
     - opcode of the request
   * - 95:92
     - zero

Result flit (``xret_flit``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - value fetched at the destination
   * - 70:64
     - list ID, the low 7 bits of the tag sent on ``xreq_flit``
   * - 95:71
     - ignored

Opcodes
-------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Handling
   * - ``4'h2``
     - fetch-and-add
     - combinable
   * - ``4'h3``
     - reserved for the B stepping's saturating add
     - decoded with ``4'h2`` (the low bit is a don't-care), so it is combined as fetch-and-add. In the B stepping it is never combined. It is single, forwarded unchanged apart from tag, source and reserved bits, and its response carries the fetched value
   * - ``4'hE``
     - configuration write
     - writes a register, no response
   * - ``4'hF``
     - configuration read
     - one response carrying the register
   * - any other
     - load, store, swap and the rest
     - single, forwarded unchanged apart from tag, source and reserved bits

A request is combinable when its opcode is ``4'h2`` or ``4'h3`` (only ``4'h2`` in the B stepping), its address is 8-byte aligned (``address[2:0] = 0``), and the enable of its destination class (``destination[11:8]``) is set. Every other request that is not a configuration packet is single. Its key is the destination and ``address[47:3]``.

Configuration registers
-----------------------

A configuration packet selects a register with ``address[5:3]``. Destination and the other address bits are ignored. A write takes its data from the operand.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - ``WINDOW``
     - read/write
     - 16
     - combine window in cycles, bits 6:0, other bits read 0; a written value below 8 is stored as 8 and one above 64 as 64 (only operand bits 6:0 are taken, so a write of 200 stores 64 because 200 mod 128 is 72)
   * - 1
     - ``ENABLE``
     - read/write
     - ``16'hFFFF``
     - bit n enables combining for destination class n, bits 15:0, other bits read 0
   * - 2
     - ``STATUS``
     - read only
     - 0
     - bit 0 is reserved for the B stepping's sticky error flag and reads 0; other bits read 0. In the B stepping, bit 0 is the sticky error flag (section Flow control) and the other bits read 0
   * - 3 to 7
     - none
     - read only
     - 0
     - read as 0, writes ignored

Configuration packets stay in order with requests. A write acts on every request accepted after it and on none accepted before it. A read returns the values written by every packet accepted before it. Its response carries the packet's source, tag and opcode. Writes and reads to registers 3 to 7 behave as stated and raise no error.

Combining
---------

Requests to one key are gathered in a list. Each list has a list ID (0 to 127) and a first member, whose transfer cycle ``F`` opens the list. A combinable request ``R`` transferred in cycle ``C`` with window ``W`` in force (the ``WINDOW`` value after every configuration write accepted before ``R``) is handled as follows:

1. It joins the list open for its key if ``C - F < W`` and none of the exceptions below applies. A member's position in the list is its join order, which is its ingress order.
2. Otherwise it opens a new list for its key, with itself as the first member.
3. It is single instead when the exceptions below leave no list for it.

Exceptions, each caused by resources inside the block:

- Full set. Keys fall into 128 sets by ``destination[6:0] ^ address[9:3]``, and a set holds four lists that are open or waiting to close. A request that would open a list in a full set is single.
- Empty slot pool. The wait list has 384 pool slots. An open list holds one pool slot for its next member, and every member but the first holds one. A request that finds no free pool slot, counting the slots claimed by the two requests ahead of it, is single. The join that takes the last free slot closes its list, so the next request to that key opens a new list or is single. A member's slot is free again once the block has read the member to make its response, and the slot held for a list's next member once its last member has been read. Both are free for a request transferred at the edge at which that member's response is transferred, or later.
- Forced close. Each way has one accumulator read port for all 128 sets. A close that has waited 16 cycles for the port of its way takes it, and a request that would join a list in that way, in any set, in that cycle is single.
- Expired list. A request whose key matches an open list with ``C - F >= W`` closes that list and opens a new one. One key never has two open lists.

A list closes when the window ends or for one of the exceptions above. The window ends in the first cycle ``C`` with ``C - F >= W``, where ``W`` is the window in force in cycle ``C`` (the ``WINDOW`` value after every configuration write transferred before ``C``), the same one that a request transferred in ``C`` uses. Every list sends exactly one merged add, even a list of one member. Whether a request joins a list that expired under a smaller window and would pass the age test under a larger window written since is free: it may join, or the list may already have closed and the request opens a new one. This happens only when a configuration write raises the window while lists are open.

Close bound. The close of a list waits for an entry in the block's queue to the crossbar. Requests accepted meanwhile may take the entries that are freed, but once 16 have been freed while the close waits, ``in_ready`` is held low until the close has the next one. Let a flit leave for the crossbar at least once in every ``T`` cycles while that queue holds one. A list whose window ends in cycle ``E`` then has its merged add queued by cycle ``E + 23 + 17T`` and sampled by the crossbar by cycle ``E + 23 + 25T``, when no other close waits with it and no join takes its way's accumulator port. Closes that wait together take their entries one at a time, in round-robin order of list ID.

A closed list is waiting to close, and holds its place in the set, until the block reads its sum for the merged add. The merged add leaves for the crossbar after that read, so the closed list no longer holds its place for a request transferred three cycles before the crossbar samples the merged add, or later.

Crossbar requests
-----------------

The crossbar flit of a list (merged add) carries the key's destination, the address ``{address[47:3], 3'b000}``, opcode ``4'h2``, the sum of all members' operands modulo 2\ :sup:`64` as operand, source 0, reserved bits 0 and the tag ``{5'b0, ID}``.

The crossbar flit of a single request carries its destination, address, opcode and operand unchanged, source 0, reserved bits 0 and the tag ``{5'b0, ID}``. A single request holds a list ID of its own.

An ID is held from the cycle its list opens (or its single request is accepted) until the last response of the list has been transferred on the response channel. A request is outstanding at the crossbar from the edge at which the crossbar samples its flit (``xreq_valid`` high) until a result is accepted for it. No two requests outstanding at the crossbar share an ID.

Merged adds and single requests leave in the order in which lists close and singles pass the pipeline. That order is free for the testbench.

Responses
---------

Every request that is not a configuration write gets exactly one response, unless a reset intervenes.

- The member at position ``k`` (from 0) of a list gets the fetched value plus the sum of the operands of members 0 to ``k - 1``, modulo 2\ :sup:`64`. The first member gets the fetched value. This is the combining rule of The NYU Ultracomputer (Gottlieb and others, 1982), section 3.1.3: the values returned for one address are those of a serial order of all the adds, in which the members of one list are consecutive and in join order.
- A single request gets the fetched value.
- A configuration read gets the register's contents.

The members of one list are answered in join order. Responses of different lists, single requests and configuration reads may interleave in any order. Requests to one address that are not in one list (a single request, a request after a close, a request in a full set) reach the crossbar in any order.

First-response bound: when a result is accepted at edge ``A``, ``rsp_ready`` is high at every edge from ``A`` on, and no first response of an earlier result is still waiting, the first member's response is transferred no later than edge ``A + 8``. A single request's response counts as a first response. An earlier first response that is transferred at edge ``A`` itself counts as still waiting.

Further members are not starved. The block counts the cycles in which a first response takes the channel while a further member or a configuration read waits behind it. At 32 it withholds return credits until a response that waited has been transferred, and then returns the withheld credits, at most one per cycle. The 8-cycle bound is therefore kept by slowing the arrival of results. Between two transfers from the response queue with ``rsp_ready`` high, at most the first responses of those 32 cycles plus those of the results already credited (at most 8) or already accepted are transferred, so a further member waits one such round for each queued response ahead of it and one for itself.

Further members behind configuration reads. A configuration read takes its response entry at acceptance, so a stream of reads could take every entry that the response queue frees. Once 16 entries have been freed while the walk of further members waits with none, ``in_ready`` is held low until the walk has the next one. The walk's count stops at 16 in the cycle that raises the hold and clears in the cycles in which the walk takes the entry and holds it, so each member costs up to 19 freed entries. While reads keep coming, a further member is transferred within ``19k + 28`` transfers from the response queue after its list's result is accepted, where ``k`` counts that member and the further members walked ahead of it since then.

Flow control
------------

Ingress. ``in_ready`` is registered and does not depend on ``in_valid`` in the same cycle. ``in_flit`` is ignored when ``in_valid`` is low. ``in_valid`` may fall, and ``in_flit`` change, before the transfer. The block never stalls a request once accepted. ``in_ready`` is high exactly when the block is out of reset and past the quarantine after it, and when, after the claims of the packets already accepted and of its own closes and responses in flight, it has at least one free list ID, one free entry in its queue to the crossbar and one free entry in its response queue, and no close or walk of further members holds it low for an entry (sections Combining and Responses). Every packet counts as a possible configuration read, because ``in_ready`` is set before the packet is seen.

Responses. Once ``rsp_valid`` is high it stays high, with ``rsp_flit`` unchanged, until the transfer.

Crossbar requests. The block holds a count of crossbar credits, zero after reset, and adds one for every cycle in which ``xreq_credit`` is high. It sends a flit (``xreq_valid`` high for one cycle) only with a credit, and each flit uses one. The crossbar port must never grant more than 63 credits outstanding.

Results. The crossbar port sends a result (``xret_valid`` high for one cycle) only with a credit from the block. The block grants 8 initial credits, one per cycle, in cycles 16 to 23 after its reset ends (section Reset). It returns one credit for every result it receives, accepted or dropped, normally in the second cycle after the result, and later while credits are withheld as stated above. Credits that fall due in one cycle go out one per cycle in the cycles that follow.

A result is accepted when its list ID has a request outstanding at the crossbar with no result accepted for it yet, and a result transferred at the edge that makes the request outstanding is accepted. Any other result (an ID that is free, a request not yet sampled by the crossbar, a list already being split, a duplicate) is dropped, its credit is returned and no response follows. A duplicate is dropped only while its ID does not wait for a result. Once the ID has been reused and its new request sent, a duplicate is taken as the new request's result, so the crossbar port must deliver each result at most once.

In the B stepping, a dropped result sets the sticky error flag, ``STATUS`` bit 0, which holds until the next reset. Results dropped in the quarantine after reset set it too. A configuration read returns 1 in bit 0 when a result transferred after the reset and before the read's own transfer edge was dropped. A result transferred at that same edge is not counted.

Reset
-----

``rst_n`` is sampled by two flops in series and then delayed by one more. Let ``F`` be the first edge at which the first flop samples ``rst_n`` low and ``R`` the first edge at which it samples ``rst_n`` high again. The port registers are reset from edge ``F + 2``, the internal reset lasts from edge ``F + 2`` to edge ``R + 2``, and cycle 0 is the first cycle after edge ``R + 2``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Behaviour
   * - ``in_ready``
     - low from edge ``F + 2`` through cycle 4095, and from cycle 4096 high when the block has room
   * - ``rsp_valid``, ``xreq_valid``
     - low from edge ``F + 2`` until the block has a response or a flit after the reset. A response transferred at edge ``F + 2`` is valid.
   * - ``xret_credit``
     - low from edge ``F + 2``, the 8 initial credits high in cycles 16 to 23
   * - ``in_valid``, ``in_flit``
     - a request transferred at edge ``F + 2``, the last edge at which ``in_ready`` can be high, gets no response
   * - ``xreq_credit``, ``xret_valid``
     - ignored from edge ``F + 2`` to edge ``R + 2``, taken from cycle 0 on

In reset every list ends. Requests accepted before the reset get no response and their merged adds are not sent. The configuration registers return to their reset values.

The quarantine of 4096 cycles makes sure that no result of a request sent before the reset can meet a list ID reused after it. The crossbar port is reset with the block and must not deliver a result of a request sent before the reset later than cycle 4095 (the integration notes state the rule for the chip). Results that arrive in the quarantine are dropped and their credits returned. The crossbar port must grant its initial request credits no earlier than 16 cycles after its own reset ends, and the two resets must end within 16 cycles of each other.

Scan shift
----------

In scan shift ``scan_en`` is high, the shift clock runs at 100 MHz on ``clk``, and 16 chains connect ``scan_in[i]`` to ``scan_out[i]``. The chains hold every flop of the block. State after shift is undefined until a reset.
