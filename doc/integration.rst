Snakefly-RCC integration notes
==============================

Snakefly-RCC is a flat hard block, one in each port of the switch, placed between the port's ingress buffer on its west edge and the crossbar port on its east edge. The first floorplan run made it 117.18 x 234.36 um, with west and east as the long edges, and the flow sizes it again from each synthesis. These notes give the rules that the chip must keep at the block's pins. What the block does at its ports is in the Snakefly-RCC interface note, and its internals are in the Snakefly-RCC specification.

Clock
-----

- The block has one clock pin, ``clk``, on the north edge.
- In functional operation ``clk`` runs at 900 MHz (1.111 ns).
- In scan shift the chip's clock controller drives the 100 MHz shift clock on the same pin. It is asynchronous to the functional clock, and the controller must switch between the two without a glitch.
- The block's constraints reserve 30 ps of setup and 8 ps of hold uncertainty on ``clk``. The chip's jitter and clock uncertainty at the pin must fit inside them.
- Port budgets count from the mean clock arrival at the block's port registers. The block's Liberty view gives that latency, and the chip balances the clocks of the port logic and the crossbar port to it.

Reset
-----

- ``rst_n`` is active low and asynchronous at the pin, on the north edge. The block samples it with two flops, so its internal reset starts and ends 2 or 3 edges after the pin falls or rises. The least low time is given in the Snakefly-RCC specification, section Reset, and ``clk`` must run while ``rst_n`` is low.
- ``rst_n`` needs no timing against ``clk`` at the pin. The block bounds its path to the first synchronizer flop at 500 ps and checks no hold there, so the chip may release it at any point of the cycle.
- ``in_ready``, ``rsp_valid``, ``xreq_valid`` and ``xret_credit`` are low from the first cycle of the internal reset. A request transferred at the edge where ``in_ready`` falls gets no response.
- The crossbar port is reset together with the block. A reset of the block alone is not supported.
- The internal resets of the block and of the crossbar port must end within 16 cycles of each other.
- Each side grants its initial credits no earlier than 16 cycles after its own reset ends, so the credits never reach a side that is still in reset. The block's 8 result credits are high in cycles 16 to 23, counting the first cycle after its internal reset as cycle 0. It counts request credits from cycle 0.
- ``in_ready`` stays low in cycles 0 to 4095 (4.6 us). The port's ingress buffer must hold its requests for that long.
- The crossbar port must not deliver a result of a request sent before the reset later than cycle 4095. The block drops every result in those cycles and returns its credit, but a later one could meet a list ID that has been reused. The simplest way to meet this rule is for the crossbar port to discard, at its own reset, every result of an earlier request.

Credits
-------

Both crossbar channels use credits, one credit for each cycle in which the credit pin is high.

.. list-table::
   :header-rows: 1

   * - Credits
     - Pin
     - Granted by
     - Number
     - Rate
   * - request credits
     - ``xreq_credit``
     - crossbar port
     - at most 63 outstanding
     - ``xreq_credit`` is registered, so a flit can have ``xreq_valid`` high three cycles after the cycle in which its credit pulse is high. For one flit per cycle the crossbar port must keep as many credits outstanding as the cycles from a flit's ``xreq_valid`` to the pulse of its credit, plus 3.
   * - result credits
     - ``xret_credit``
     - block
     - 8
     - The block returns a credit in the second cycle after each result, accepted or dropped. Credits that fall due in one cycle go out one per cycle in the cycles that follow. For one result per cycle the crossbar port must send a result within 6 cycles of receiving a credit. The block holds credits back while further members of a list starve (Snakefly-RCC interface note, section Responses).

Results
-------

- The crossbar port must deliver each result at most once. The block drops a duplicate only while its list ID waits for no result. Once the ID has been reused and its new request sent, a duplicate is taken as the result of that request.
- A request counts as outstanding from the edge at which the crossbar port samples its flit. A result that arrives before that edge is dropped.
- While the block withholds result credits, the results of the credits already granted still arrive, and their first responses go ahead of a waiting further member. Between two transfers from the response queue with ``rsp_ready`` high, the block can transfer the first responses of 32 cycles plus those of up to 8 credited results and of the results already accepted. A further member waits one such round for each queued response ahead of it and one for itself. The port logic must not rely on a shorter wait.

Pins
----

West and east pins are on M4, north and south pins on M5. Budgets are the outside delays that the block is timed with, counted from the mean clock arrival at its port registers, with a minimum of 0. Every input is timed as driven by ``BUFx4_ASAP7_75t_L`` and every output as loaded with 4 fF, so the chip places a driver of at least that strength at each input and a register or buffer close to each output.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Input budget (ps)
     - Output budget (ps)
   * - west, north half
     - ``in_valid``, ``in_flit``, ``in_ready``
     - 400
     - 420
   * - west, south half
     - ``rsp_valid``, ``rsp_flit``, ``rsp_ready``
     - 400
     - 420
   * - east, north half
     - ``xreq_valid``, ``xreq_flit``, ``xreq_credit``
     - 560
     - 580
   * - east, south half
     - ``xret_valid``, ``xret_flit``, ``xret_credit``
     - 560
     - 580
   * - north, middle
     - ``clk``, ``rst_n``
     -
     -
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 4000 in shift, 555 in func
     - 4000 in shift, 555 in func

The request path runs along the north of the block and the return path along the south, so the port logic and the crossbar port should face the matching halves.

The budgets hold in both modes, counted in shift mode from the shift clock. The scan ports are static in functional mode and get half the period on each side there, so the chain ends stay timed without an exception. In shift mode the tester's side of each chain has 40% of the 10 ns period both into ``scan_in`` and out of ``scan_out``.

Power
-----

- The supply pins are the M9 straps of the block's VDD and VSS mesh.
- The block's M9 straps run north to south in VSS and VDD pairs, 25 um apart. In the grid of record 12 the VSS strap of the first pair is centred at x = 6.16 um and its VDD strap at 10.16 um. The database of record 10, from which the views below were written, has 1.6 um straps with the VDD strap 0.8 um further west (8.56 to 10.16 um in its LEF), which the 16 um pads still cover.
- The static IR drop is judged with the bump map below, as a package would give it: 16 um pads on a staggered grid, 50 um apart along every row and every column, with VDD and VSS alternating along both. Each pad lands on the M9 strap of its own net. The drop is held within 3% per rail from those pads inward, and the chip's own drop up to the pads adds to it and must be budgeted at chip level.
- The chip must place bumps of both supplies at least as densely as this map over the block. ``scripts/bump_map.py --table`` prints it.

.. list-table::
   :header-rows: 1

   * - Row y (um)
     - VDD pads, x (um)
     - VSS pads, x (um)
   * - 18
     - 10.16, 110.16
     - 56.16
   * - 43
     - 35.16
     - 81.16
   * - 68
     - 60.16
     - 6.16, 106.16
   * - 93
     - 85.16
     - 31.16
   * - 118
     - 10.16, 110.16
     - 56.16
   * - 143
     - 35.16
     - 81.16
   * - 168
     - 60.16
     - 6.16, 106.16
   * - 193
     - 85.16
     - 31.16
   * - 218
     - 10.16, 110.16
     - 56.16

- Each of the 17 macros is counted as 1.8 mW in that analysis.
- The block uses every metal layer up to M9. Signals stay on M1 to M7 and M7 to M9 carry its supply mesh, so no chip routing may cross the block.

Scan
----

The block is timed in two modes, and the hand-off gives constraints for each.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock on ``clk``
     - ``scan_en``
     - Use
   * - ``func``
     - 1.111 ns (900 MHz)
     - low
     - normal operation
   * - ``shift``
     - 10 ns (100 MHz)
     - high
     - scan shift through every chain

- The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, balanced to within one flop (about 650 flops each, 6.5 us per load at 100 MHz).
- ``scan_en`` is high during shift and must be low in functional operation. It is also the test enable of every clock gate.
- State after shift is undefined, so the block must be reset before functional use.
- The 17 macros are not on the chains and have no test mode.

Hand-off views
--------------

Each stepping is handed over as one folder of views. ``make views`` writes the A stepping's folder from the flow's routed database, and ``make b-views`` writes the B stepping's from the database of the metal ECO. The B stepping changes metal only, so its outline, pins and layers below M1 are those of the A stepping, and the chip's floorplan does not change between the two.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use at the chip
   * - ``rcc.gds``
     - layout of the routed block, with the 17 macros as empty cells named ``fakeregfile_128x64``
     - GDS merge, which puts the macro's own layout into those cells
   * - ``rcc.lef``
     - abstract with the outline, the signal pins on M4 and M5, VDD and VSS on the M9 straps, and obstructions over every layer the block uses
     - floorplan and routing
   * - ``rcc_CORNER.lib``
     - timing model of the block at one corner
     - chip timing with the block as one cell
   * - ``rcc.v``
     - netlist of the routed block, without fill and tap cells
     - flat timing, equivalence and gate-level simulation
   * - ``rcc_CORNER.spef``
     - parasitics of every routed net
     - flat timing with ``rcc.v``
   * - ``rcc_MODE_CORNER.sdc``
     - the block's constraints in mode ``func`` or ``shift``, with every port delay given as a figure
     - timing the block alone from ``rcc.v`` and the SPEF of the same corner, and the source of the port budgets
   * - ``manifest.txt``
     - each file with its corner and size
     -

.. list-table::
   :header-rows: 1

   * - Corner
     - Kit libraries
     - Voltage, temperature
   * - slow
     - SS
     - 0.63 V, 100 C
   * - typical
     - TT
     - 0.70 V, 25 C
   * - fast
     - FF
     - 0.77 V, 0 C

- The macro has a typical view only, and it serves every corner.
- The kit has one set of extraction rules, so the three SPEF files hold the same parasitics.
- Each Liberty view is written in an OpenROAD session with only its own corner loaded. With several corners loaded, the fast view takes the slow corner's clock-to-output delays, which hides hold misses at the chip.
- The Liberty views are written from constraints with no driving cell on any input, because ``write_timing_model`` counts the clock port's driving cell into every arc. The views carry no derate and no clock uncertainty, so the chip applies its own.
- The clock latency to the registers lies inside the arcs, and ``clk`` carries it as minimum and maximum clock-tree-path arcs. The chip must time the block with a propagated clock, because an ideal clock takes the latency off the arcs again (338 ps in place of 814 ps from ``clk`` to ``xreq_flit[119]`` in the slow view of record 10).
- The SDC files stand alone. They read nothing from the flow or the sign-off installation, and ``flow/handoff_sdc.tcl`` writes them from the project's constraints and the routed database.

Port delays in the hand-off SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's constraints count each budget from the mean clock arrival at the block's registers, by way of a reference flop whose arrival is nearest that mean. The hand-off SDC counts from the clock edge at the ``clk`` pin instead. An input delay is the budget plus the clock arrival at the reference flop, and an output delay is the budget less it. OpenSTA takes the late arrival for a ``-max`` delay and the early one for a ``-min`` delay, so the SDC does the same. The arrival differs from corner to corner, which is why each mode has one SDC for each corner.

At the slow corner in ``func`` mode, for example, the west inputs' budgets of 400 ps and 0 ps become ``-max 807.34`` and ``-min 350.39``, and the west outputs' 420 ps and 0 ps become ``-max 12.66`` and ``-min -350.39``. The arrivals below come from ``make views`` on the routed A database of record 30. Every register is timed in both modes, so the two modes have the same reference flop and arrivals.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Late arrival (ps)
     - Early arrival (ps)
     - Mean over the registers (ps)
   * - ``func``
     - slow
     - 407.34
     - 350.39
     - 378.86
   * - ``func``
     - typical
     - 302.04
     - 261.59
     - 281.82
   * - ``func``
     - fast
     - 243.94
     - 211.33
     - 227.64
   * - ``shift``
     - slow
     - 407.34
     - 350.39
     - 378.86
   * - ``shift``
     - typical
     - 302.04
     - 261.59
     - 281.82
   * - ``shift``
     - fast
     - 243.94
     - 211.33
     - 227.64

The B stepping's arrivals, from the routed B database named in section View check, are within 0.4 ps of these. Its reference flop in ``func`` mode at the slow corner is another flop, ``u_wait_list.u_slot_pool.bitmap[372]_reg``.

In shift mode the SDC holds the SE pin of every scan flop at 1 and leaves ``scan_en`` and the clock gates' test enables free, because OpenSTA passes no clock edge through a gate whose test enable is constant. Every register is then timed in both modes, with the project's SDC and the hand-off SDC alike, and the mean counts every register.

The Liberty views of record 30 give the latency as clock-tree-path arcs on ``clk``, for a rising edge:

.. list-table::
   :header-rows: 1

   * - Corner
     - Least (ps)
     - Greatest (ps)
   * - slow
     - 316.22
     - 395.07
   * - typical
     - 237.21
     - 296.51
   * - fast
     - 191.92
     - 241.36

View check
~~~~~~~~~~

``make views-check`` reads the hand-off files back into fresh sessions, without the database, and ``make b-views`` runs it for the B stepping too.

- For each corner and mode, OpenSTA reads ``rcc.v``, the kit's Liberty of that corner, the SPEF and the hand-off SDC. Every driver with a load must have parasitics, and the worst setup and hold slack over all paths, from the inputs and to the outputs must equal the figures of the routed database under the project's constraints within 0.05 ps.
- The three Liberty views are read into one session with a wrapper that instantiates the block. The cell must have a pin for every port of the netlist, and the latest output must come later from the fast to the slow corner.
- The abstract must have the DEF's outline and pins, each pin on the DEF's layer, and the GDS the DEF's outline, one top cell and 17 empty macro cells.
- Every file of the manifest must be present with its size and end as its format ends.

``make views-check-fault`` breaks one input of each check in a copy of the folder and must see every check fail: the typical SPEF cut in half, for the timing and the manifest, the slow view renamed as the fast one, the LEF without the pin ``scan_en``, and a DEF outline 54 nm narrower for the GDS.

We ran the views and the check on three databases. A is the routed database of record 10. B is the database that ``make b-eco`` writes from it, whose 10 ECO nets have no wires (``ECO_B_ROUTE=0``), and routed B is the copy of it whose ECO nets were routed in the trial of the touched-net route (eco/README.rst, section Routing).

.. list-table::
   :header-rows: 1

   * - Check
     - A
     - B
     - Routed B
   * - slack of netlist, SPEF and SDC alone, 6 figures in each of 6 sets
     - equal within 0.01 ps
     - equal within 0.01 ps
     - equal within 0.01 ps
   * - loaded drivers without parasitics
     - 0 (1,514 drivers have no load)
     - 10, the ECO's nets, in every set, so the check fails
     - 0 (1,511 drivers have no load)
   * - Liberty views, latest output at fast, typical and slow
     - 472.6, 586.6 and 813.6 ps
     - 472.6, 586.6 and 813.5 ps
     - 472.6, 586.6 and 813.6 ps
   * - abstract and GDS against the DEF
     - 118.044 x 235.98 um, 557 pins, 17 empty macro cells
     - the same
     - the same
   * - manifest
     - 15 files
     - 15 files
     - 15 files
   * - verdict
     - pass
     - fail
     - pass

On A, ``make views-check-fault`` caught all five faults. With the typical SPEF cut in half, 35,434 loaded drivers had no parasitics, every slack moved (worst setup 171.96 ps against 218.97 ps), and the manifest check found the SPEF short and without its last line. With the slow view in place of the fast one, the latest outputs read 813.6, 586.6 and 813.6 ps. The abstract check named ``scan_en`` as missing from the LEF, and the GDS check the outline.

The hand-off of the B stepping is therefore complete only from a routed B database. The routed B database above is a trial copy outside the make chain. ``make b-eco`` routes the ECO nets itself (runs, record 17), and ``make b-views`` writes and checks the views of the database it routes.
