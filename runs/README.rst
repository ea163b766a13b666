Runs
====

Each row is one run of the flow from a clean build folder, with 8 threads. Timing is at the slow corner for setup and the fast corner for hold, in functional mode, with ideal clocks and placement parasitics (no clock tree yet), so every figure is an estimate. Overflow and DRC count need routing, which no run has reached. Area is the placed standard-cell count and the utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - first synthesis (record 01)
     - c96b5ab
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 58,520 cells, 12,196 um2 with macros
   * - first global placement (record 02)
     - c96b5ab
     - global placement
     - -354.0
     - -205,135
     - -15.0
     - 
     - 
     - 60,848 cells, 53.3%
   * - first placement (record 02)
     - c96b5ab
     - placement
     - -195.9
     - -79,713
     - -15.2
     - 
     - 
     - 61,110 cells, 53.8%
   * - placement after the path fixes
     - 598d5c4
     - placement
     - -19.4
     - -19.4
     - -14.5
     - 
     - 
     - 61,793 cells, 53.3%
   * - placement after the reset fix (record 04)
     - c1a8232
     - placement
     - -0.1
     - -0.1
     - -13.6
     - 
     - 
     - 62,090 cells, 53.4%

Records
-------

- 01: first synthesis and the queue depth.
- 02: first placement, three long paths in the RTL.
- 03: the reset synchronizer's first stage fed logic.
- 04: placement after the RTL fixes.

The picture figures/place_c1a8232.png and the excerpts in reports/ come from the run of record 04.

Known weaknesses
----------------

- Mutants that survive the bench: the scanner's round-robin pick stuck to one side (the interface leaves the order of merged adds free), and the response output register reloading from the queue head while it waits (no change at the ports was found). Earlier draws also left the allocation's way preference, which changes no outcome that the ports can show.
- The Murphi pipeline model holds one waiting close, leaves out slot numbers and links, and lets ages saturate instead of wrapping at 128 (the Snakefly-RCC protocol models note lists the rest).
- The B stepping's nets (the L1 combine enable, the return stage's drop and STATUS bit 0) are not kept by name through synthesis.
- ``check-scan`` and ``check-reset-gates`` run on Icarus with the kit's RVT models standing in for the LVT and SLVT cells of the same function.
