Placement after the RTL fixes
=============================

``make place`` at commit c1a8232, 8 threads, from a clean build folder. This run carries the pipelined split walk, scanner mark and close, the prefix adder (598d5c4) and the reset synchronizer fix.

What the tool reported
----------------------

Worst setup endpoints at the slow corner, functional mode (``scripts/report_endpoints.tcl``)::

    l2_id[5]_reg/D (SDFHx1_ASAP7_75t_L)  1052.68 1052.73   -0.06 (VIOLATED)
    l2_mark_valid_reg/D (SDFHx1_ASAP7_75t_L) 1057.95 1056.18    1.77 (MET)
    l2_id[6]_reg/D (SDFHx1_ASAP7_75t_L)  1052.76 1044.47    8.29 (MET)
    u_acc0.u_macro/raddr_in[6] (fakeregfile_128x64) 1031.00 1012.10   18.90 (MET)

The same, for paths that start at the tag read (the L1 compare)::

    l2_mark_valid_reg/D (SDFHx1_ASAP7_75t_L) 1043.70  977.53   66.17 (MET)
    l2_id[5]_reg/D (SDFHx1_ASAP7_75t_L)  1057.41  971.26   86.15 (MET)

Diagnosis
---------

Every group of the first placement is gone. The worst path left starts at ``close_push_valid_reg``, the close engine's claim of an accumulator port, and runs through the way choice into the L2 registers (17 levels). The L1 paths from the tag read keep 66 ps and more, above the 60 ps that the B stepping's decode term needs, but with little to spare. Hold at the fast corner (-13.6 ps) is left to the repair after the clock tree. The shift mode meets setup with 433 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (c96b5ab)
     - This run (c1a8232)
   * - setup WNS, func, slow (ps)
     - -195.9
     - -0.1
   * - setup TNS, func, slow (ps)
     - -79,713
     - -0.1
   * - hold WNS, func, fast, ideal clocks (ps)
     - -15.2
     - -13.6
   * - standard cells placed
     - 61,110
     - 62,090
   * - utilization placed
     - 53.8%
     - 53.4%
   * - SLVT share of cells
     - 5.7%
     - 3.6%

Next
----

- Register the close's port claim one cycle earlier, which takes ``close_push_valid_reg`` off the way choice and widens the L1 margin before the clock tree costs some of it.
- The placement session frees ``scan_en`` so that its tree of 11,000 loads is buffered, and the repair then works on a ``scan_en`` to SE path that no mode times (-390 ps at the start of repair). Taking the input delay off ``scan_en`` in that session alone would save repair effort.
