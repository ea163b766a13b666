First placement: three long paths in the RTL
============================================

Global placement and placement of the RTL of commit c96b5ab, with scan flops, clock gates, 5% OCV, 30 ps setup uncertainty and ideal clocks, at the slow corner (SS, 0.63 V, 100 C).

What the tool reported
----------------------

Worst slack per group of start and end registers at global placement (``build/rcc/3_1_global_place.odb``, setup, ps)::

    -354.0      8 u_split.u_walk_pick.pointer -> u_wlp2.u_macro
    -351.1      9 u_split.u_walk_pick.pointer -> u_split.walk_tail
    -338.0    512 u_scanner.order_read_pointer -> u_lookup.entry_open
    -203.1     29 u_acc3.u_macro -> u_acc3.u_macro
    -144.2     22 u_acc3.u_macro -> u_accumulate.sum_register
     -79.3      7 u_scanner.pick_pointer -> close_head_set
     -30.1      7 u_tag3.u_macro -> key_read_address
     -13.0      1 u_tag3.u_macro -> u_acc3.u_macro

The accumulator path shows the adder as a chain::

     2  239.8  239.8 ^ u_acc3.u_macro/rdata_out[1] (fakeregfile_128x64)
     ...                 (25 levels of AO, OA and OR gates)
     2   35.0 1207.0 ^ place7852/Y (BUFx24_ASAP7_75t_L)
         24.2 1231.2 ^ u_acc0.u_macro/wdata_in[62] (fakeregfile_128x64)
              -200.2   slack (VIOLATED)

Diagnosis
---------

- The split walk picked a list among 128 with a round-robin tree, read the list table by the picked ID and drove the SRAM address in the same cycle, about 35 levels.
- The scanner read the order-queue head, then the list table by that ID, compared the open time and decoded the entry-state write, in one cycle.
- ABC rebuilt the 64-bit sum as a ripple chain. Its delay target assumes every input at time zero, so it does not see the 218 ps SRAM read in front of the adder.
- The scanner's candidate logic also hung off the L1 compare, which put it on the L1 path.

Fix
---

Commit 598d5c4 registers the pick and the list-table read ahead of the SRAM address, registers the order-queue head and the mark, takes the close engine off the L1 path, prepares the age-test bounds one cycle early, and adds a hand-written Sklansky adder whose prefix nodes are kept through synthesis.

.. list-table::
   :header-rows: 1

   * - Group
     - Synthesis slack before (ps)
     - after (ps)
   * - walk pick to wait-list read address
     - -153.0
     - +336.9
   * - scanner mark to entry state
     - +77.7
     - +636
   * - accumulator write data
     - -210.5
     - +236.1
   * - L1 to accumulator read
     - +121.3
     - +297.4

Logic cells rose from 52,823 to 54,285 (2.8%). The bench passed all runs before and after, and the workload still gives 1.0 requests per cycle.

The placement of this run (``3_place``, after repair at placement) reached -195.9 ps of worst slack and -79.7 ns of total negative slack. Its scan enable was still unbuffered in shift mode, with a fanout of 11,104.
