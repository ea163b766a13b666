First synthesis and the queue depth
===================================

Run of ``make synth`` on the RTL of commit c96b5ab, at two values of ``QUEUE_DEPTH``. Cells are counted by the synthesis report (``build/rcc/reports/synth_stat.txt``): ``logic_cells`` leaves out buffers and ties, ``synth_cells`` counts all.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - logic_cells
     - synth_cells
     - SLVT share
   * - 8
     - 53,058
     - 58,520
     - 10.1%
   * - 12
     - 57,524
     - 63,858
     - 9.7%

The RTL's own runs showed that 8 is the least depth that sustains one request per cycle on a mixed workload (0.94 requests per cycle at 6, 0.99 at 7, 1.0 at 8 and 12). Both depths lie above the planned 50,000 cells, and 8 is the nearer, so ``QUEUE_DEPTH`` stays at 8. The design is about 6% over its planned cell count with ``QUEUE_DEPTH`` set. Nothing was padded or cut to move it.

Most of the cells hold state that the plan puts in registers: the list table (3,584 flops), the entry state (1,024), the scanner's order queue (896) and the egress and response queues (1,880). The synthesis has 10,235 flops and 710 clock gates.
