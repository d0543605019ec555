Butternut-TRK integration notes
===============================

``trk_top`` is delivered as a hard block with its four partitions inside. These notes give the chip team what it needs to place, supply, clock and test the block. Port functions and registers are in the interface note, and the function and floorplan in the plan.

Unless another source is named, the figures are measured on the routed levels that ``make signoff`` built from commit d0d5887 for the 117.6 MHz product. The partition is read after its spare stage (``build/trk_part_eco2/final.def``), and the top after its hold stage, which added 75 delay cells, and its spare stage (``build/trk_top_eco2/final.def``). These are the layouts that the hand-off views are built from. The outline, pins and supply straps are read from those DEFs, the scan chains from the scan shift run on their netlists, and the clock trees from ``build/reports/clock_trees.txt``. The slacks come from the worst-path record of the same layouts (``runs/worst_paths.rst``, section Top port groups and clock pairs).

Outline and pins
----------------

The die is 2,103.84 um wide and 3,953.88 um high, with its origin at the lower left. The four partitions (1,778.88 x 899.64 um each) are stacked at x = 20.16 um with 37.8 um between them, ``u_part0`` at the north. Their lower left corners lie at y = 2,842.56 um (``u_part0``), 1,905.12 um, 967.68 um and 30.24 um (``u_part3``). The east column holds the top's own logic and pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
     - Span (um)
   * - West
     - ``lane_clk*``, ``lane_data*``, ``lane_rst_n*``
     - Metal3
     - 24
     - y 430.08 to 3,342.36
   * - East
     - ``core_clk``, ``core_rst_n``, ``aid_*``, ``meas_*``
     - Metal3
     - 134
     - y 42.00 to 3,911.88
   * - North
     - ``axi_clk``, ``axi_rst_n``, ``s_axi_*``
     - Metal2
     - 116
     - x 1,820.16 to 2,077.92
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in*``, ``scan_out*``
     - Metal2
     - 48
     - x 1,821.60 to 2,076.48

Spans are given between pin centres. Every signal pin is 0.2 um wide and 0.72 um deep. ``core_clk`` enters at mid-height of the east edge (2,103.48, 1,976.94) and ``axi_clk`` at the west end of the north pins (1,820.16, 3,953.52).

Each lane's six pins are level with its partition, lane 0 at the north. From north to south they run ``lane_clk``, ``lane_data[3]``, ``lane_data[2]``, ``lane_data[1]``, ``lane_data[0]`` and ``lane_rst_n``, about 20 um apart, from y = 3,342.36 um for ``lane_clk0`` to y = 430.08 um for ``lane_rst_n3``. Their coordinates are in the west-edge pin table (West-edge lane pins), which the hand-off checks against the routed top.

Routing layers
--------------

- The top routes its signals on Metal1 to TopMetal1, and the partitions on Metal1 to Metal5 under their own TopMetal1 grid.
- The chip must not route on Metal1 to TopMetal1 anywhere over the outline.
- TopMetal2 carries only the block's supply straps, which are also its supply pins. Chip signals may cross the block on TopMetal2, west to east, in the 35.6 um between neighbouring straps, with the kit's spacing to them. Shorter strap pieces, 2.2 um wide and starting at x = 4.8 um, lie in three of these gaps and along the south edge, so those three gaps are open to chip signals only east of the pieces. Their lower edges and east ends are:

  - ``VDD`` at y = 12.9 um (south edge), 948.9 um and 2,812.9 um, each to x = 1,877.0 um
  - ``VSS`` at y = 1,884.9 um, to x = 1,839.2 um

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V, with no power domains. Both pins lie on TopMetal2.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Lower edges (um)
     - Width, pitch (um)
     - Extent (um)
   * - ``VDD``
     - 52 across the whole width
     - y = 63.16 + 75.6 k
     - 2.2, 75.6
     - x 4.8 to 2,099.04
   * - ``VSS``
     - 52 across the whole width
     - y = 25.36 + 75.6 k
     - 2.2, 75.6
     - x 4.8 to 2,099.04

Inside, the TopMetal2 straps land on TopMetal1 straps of the same pitch, which reach the Metal1 rails. The SRAMs are joined through Metal5 straps over their pins, and each partition's TopMetal1 supply pins are joined from the TopMetal2 straps above them.

The chip's grid should join the block by laying its own TopMetal2 straps over the block's, at the same pitch and offset, and feeding them along their length. Our drop figures assume supply over the whole TopMetal2 layer. Straps joined only at their west and east ends would add the drop along 2.1 mm of 2.2 um TopMetal2, which we have not analysed.

We take 1.5% of the 3% static drop allowed on each rail, counted from the block's TopMetal2 pins, so the chip's grid may drop the other 1.5% (18 mV) up to those pins. Sign-off's ``ir`` check feeds each level over all its supply pin shapes (TopMetal1 in the partition, TopMetal2 in the top), at the typical corner with the workload's activity. In the partition the worst rail is ``VDD``, which drops 0.612 mV (0.051%).

Clocks
------

- ``core_clk``, 117.6 MHz, from the SoC clock generator.
- ``axi_clk``, 58.8 MHz, the same source divided by two, with its rising edges aligned to ``core_clk``. It must never be asynchronous to ``core_clk``.
- ``lane_clk0`` to ``lane_clk3``, 40.92 MHz from each front end's synthesizer. All four come from one TCXO (+/-100 ppm) with unrelated phases, and they are asynchronous to ``core_clk``.
- In scan shift all six clocks run at 25 MHz from the tester.

The block's own trees run from its pins to every register of both levels. Arrivals after the edge at the pin, as ``build/reports/clock_trees.txt`` gives them:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Slow: insertion, skew (ns)
     - Fast: insertion, skew (ns)
     - Limit: insertion, skew (ns)
   * - ``core_clk`` and ``axi_clk``, balanced together
     - 21,497
     - 1.518 to 1.820, 0.302
     - 0.649 to 0.798, 0.149
     - 5.1, 0.7
   * - each of ``lane_clk0`` to ``lane_clk3``
     - 150
     - 0.411 to 0.416, 0.005
     - 0.178 to 0.181, 0.003
     - 2.7, 0.5

What the chip's trees must match:

- ``core_clk`` and ``axi_clk`` are timed with a window between their pins, and paths between them run both ways. ``axi_clk`` may reach its pin anywhere from 0.25 ns before to 0.25 ns after ``core_clk`` reaches its own, at every corner. The block's constraints hold the window as inter-clock uncertainty, 0.25 ns above each capturing clock's own figure, for setup and for hold and in both directions; the hand-off SDC carries it. With it the worst paths in the functional mode keep +5.263 ns of setup and +0.153 ns of hold from ``core_clk`` to ``axi_clk``, and +1.309 ns and +0.182 ns from ``axi_clk`` to ``core_clk`` (setup at the slow corner, hold at the fast one). The plan (Window between the two clock pins) derives the 0.25 ns from the divider's delay across the corners and what a chip tree can match.
- The east and AXI budgets count from the clock edge at the block's port registers, which lies one insertion from the table after the edge at the pin. The chip's registers on these interfaces should see their edge at that time. An earlier edge comes off the hold slack of the inputs (+0.132 ns east, +0.121 ns AXI, fast corner) and a later one off their setup slack. For the outputs it is the other way round.
- The lane budgets count from the lane clock at the pin, because the front end launches on its own clock. The chip's wiring may delay a lane clock by up to 2.98 ns more than that lane's data (the lane inputs' hold slack, fast corner, +2.985 ns), and the data by up to 13.29 ns more than the clock (setup slack, slow corner, +13.294 ns).

Port timing assumptions
-----------------------

We assume that every input is driven by an ``sg13g2_buf_4`` and that every output drives 20 fF. The budgets below are met at the top's pins with those drivers and loads, with the worst slack given in the last column (setup at the slow corner, hold at the fast corner, functional mode).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Slack, setup / hold (ns)
   * - ``lane_data0`` .. ``lane_data3``
     - own ``lane_clkN``, at the pin
     - 3.0 ns min, 10.0 ns max after the rising edge
     -
     - +13.294 / +2.985
   * - ``aid_*``, ``meas_*``
     - ``core_clk``
     - 0 ns min, 4.3 ns max
     - 0 ns min, 3.8 ns max
     - inputs +1.090 / +0.132, outputs +1.381 / +0.360
   * - ``s_axi_*``
     - ``axi_clk``
     - 0 ns min, 6.8 ns max
     - 0 ns min, 6.8 ns max
     - inputs +7.440 / +0.121, outputs +0.519 / +0.223
   * - ``scan_in*``, ``scan_out*`` (shift mode)
     - chain's clock
     - 0 ns min, 6.0 ns max
     - 0 ns min, 6.0 ns max
     - inputs +27.179 / +0.113, outputs +28.166 / +0.369

The lane budgets count from the lane clock at the pin in both modes, and so do those of the lane chains' ports (``scan_in`` and ``scan_out`` 4, 9, 14 and 19), because the top has no lane register. The lane clock tree is kept under 2.7 ns of insertion to hold the 3.0 ns minimum. The east and AXI budgets and those of the other 19 chains count from the mean clock arrival at the port registers. The stand-alone SDC of the hand-off names one register's clock pin as the reference for each of these.

``axi_rst_n`` also reaches the AXI outputs through logic. The pin takes ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` low directly, and until the synchronizer clears ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` it chooses which answer they show. The constraints bound every path from a reset port with an 8.5 ns maximum delay. For these outputs the bound includes their 6.8 ns output delay, which leaves the block 1.7 ns from pin to pin. The worst of them, ``axi_rst_n`` to ``s_axi_rdata[1]``, takes 1.18 ns at the slow corner (+0.519 ns), and it sets the AXI outputs' setup slack in the table. Hold is not timed from the reset ports.

Scan
----

The block has 23 scan chains, all shifted with ``scan_en`` and ``test_mode`` at 1 and every reset port held at 1. Every chain stays inside one clock domain and needs no lockup latch. Chain ``5p + c`` is chain ``c`` of partition ``p``, passed through the top to its south edge. Lengths are measured by shifting every chain of the routed netlists of both levels in simulation (``make scan-shift``). They add up to the scan flops of those netlists (4,790 in each partition and 2,919 in the top's own logic, 22,079 in all). The spare groups' flops are on no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops in each
   * - 0 to 3, 5 to 8, 10 to 13, 15 to 18
     - ``scan_in[i]``, ``scan_out[i]``
     - ``core_clk``
     - 1,160
   * - 4, 9, 14, 19
     - ``scan_in[i]``, ``scan_out[i]``
     - ``lane_clk0`` to ``lane_clk3``, in that order
     - 150
   * - 20
     - ``scan_in[20]``, ``scan_out[20]``
     - ``core_clk``
     - 1,359
   * - 21
     - ``scan_in[21]``, ``scan_out[21]``
     - ``core_clk``
     - 1,358
   * - 22
     - ``scan_in[22]``, ``scan_out[22]``
     - ``axi_clk``
     - 202

The longest chain takes 1,359 shift cycles. In functional use ``scan_en`` and ``test_mode`` must be held at 0.

Reset sequence
--------------

1. Hold ``core_rst_n`` and ``axi_rst_n`` low with ``core_clk`` and ``axi_clk`` running, for at least 16 ``core_clk`` cycles and 4 ``axi_clk`` cycles. The lane resets may stay low.
2. Release ``core_rst_n`` and ``axi_rst_n``. The registers can be reached once both are out of reset, when ``s_axi_awready`` and ``s_axi_arready`` rise.
3. Write ``EPOCH_PERIOD`` if another strobe period is wanted, and the partitions' shared registers.
4. Release the lane resets, at least 40 ``core_clk`` cycles after ``core_rst_n``. A lane is measured at the next epoch strobe after it comes up and is aligned about a block later, as ``LANE_STATUS`` shows.
5. Write the aiding table over the east port, and start channels with their start commands, each with a start block ahead of ``BLOCK_TIME``.

The AXI readies and valids fall with ``axi_rst_n`` itself and stay low while it is low. ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` are cleared to 0, OKAY and OKAY through the two-stage synchronizer, from the second rising edge of ``axi_clk`` after the fall.

A lane reset alone, held for at least three lane periods, stops that lane's channels and leaves the others running. The lane is aligned again once it is back, and its channels need new start commands. A core reset alone disables everything in the core domain. The AXI side sees it at the first rising edge of ``axi_clk`` after ``core_rst_n`` falls (the second, if the fall comes within the reset's path delay and setup time of the first), and accesses in flight are answered with SLVERR. The AXI side registers the core's done flag and read data before it answers, so every access that needs the core is answered one ``axi_clk`` edge after the core has served it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - LEF of ``trk_top``
     - Chip floorplan, placement and routing. It gives the outline, the pins, the blockages and the supply straps.
   * - Merged GDS of ``trk_top``
     - Chip stream-out, DRC and LVS. It holds the four partitions and the SRAMs.
   * - GDS and LEF of ``trk_part``
     - Only where the top's own layout is read apart from its partitions, such as a hierarchical LVS.
   * - Liberty of ``trk_top`` at slow, typical and fast
     - Chip timing with the block as one cell. Its arcs include the block's own clock insertion.
   * - Liberty of ``trk_part`` at slow, typical and fast
     - Timing of the top's netlist with the partitions as cells.
   * - Routed netlists of both levels
     - Flat chip timing, gate-level simulation and the chip's equivalence check.
   * - SPEF of each level at the slow, typical and fast extraction corners
     - Flat chip timing with the routed netlists, the partition's SPEF read once under each of ``u_part0`` to ``u_part3``.
   * - Stand-alone SDC of ``trk_top``, ``func`` and ``shift``
     - The block's budgets in chip timing, and its own timing on the views above. It reads no other file.
   * - Gray-bus and lane-latency reports
     - The crossings inside the partitions, which the Liberty views do not show.
   * - West-edge pin table
     - Routing from the front ends to the lane pins.
   * - Manifest
     - The list of the delivered files, to check a copy against.

The views come from the partition after its spare stage (``build/trk_part_eco2``) and the top after its hold and spare stages (``build/trk_top_eco2``), which are revision B. The stand-alone SDC of each mode carries the clock pin window. ``make handoff-sdc-check`` times the hand-off SDC against the project's constraints with the window on the hand-off's views and parasitics: all 667 compared slacks of each mode and corner agree within 1 ps, and the worst hold of the top's own logic is +0.1070 ns at the fast corner, against +0.1 ns required.

The lane-latency report gives, for each run, the latency from the last lane of each word to its write into the sample buffer (11.87 core cycles at most) and from each lane's own pin (13.48 core cycles at most, lane 2), both against the 18-cycle limit, and checks that every lane writes a word in the same cycle.

When the block is timed flat, the partitions' own crossing exceptions must be applied under each partition instance with that partition's lane clock, as our flat timing sessions do. Without them the Gray buses are timed as synchronous paths and fail.

Speed grade 133
---------------

The 133.3 MHz grade is a drop-in for the product above. Sign-off's ``frozen`` check compares its routed levels with the product's (``build/trk_part/final.def`` and ``build/trk_top_eco1/final.def``) and holds the ports, pin shapes, pin order and outline of both. The TopMetal2 supply straps, the partition places, the scan ports and their clocks, and the reset sequence are the same as well. What differs is below. The figures are measured on the grade's routed levels from the same ``make signoff``: the partition (``build/trk_part_g133/final.def``) and the top after its hold stage, which added 91 delay cells (``build/trk_top_g133_eco1/final.def``). The slacks come from the grade's worst-path record (``runs/worst_paths_g133.rst``).

- Clocks. ``core_clk`` runs at 133.3 MHz (7.5 ns) and ``axi_clk`` at 66.7 MHz (15.0 ns), again divided by two from the same source with rising edges aligned, and with the same window of 0.25 ns either way between the two pins. The lane clocks and the scan shift clocks are unchanged.
- Insertion delays. ``core_clk`` with ``axi_clk`` reach the 21,638 registers of both levels 1.583 to 1.901 ns after the pin at the slow corner (skew 0.318 ns) and 0.707 to 0.831 ns at the fast corner (skew 0.124 ns), 0.03 to 0.08 ns later than in the product. Each lane clock takes 0.432 to 0.439 ns (slow) and 0.187 to 0.191 ns (fast). For the grade's deskew budget the clock-tree check holds the ``core_clk`` skew across the levels to 0.5 ns, which the block's own tree meets, so the chip adds none inside the block.
- Port budgets. The chip's budgets in nanoseconds are the same as the product's, so at 7.5 ns they leave less time inside the block. The worst slacks, functional mode, setup at the slow corner and hold at the fast corner, with the window:

.. list-table::
   :header-rows: 1

   * - Ports
     - Slack, setup / hold (ns)
   * - ``lane_data0`` .. ``lane_data3``
     - +13.371 / +2.986
   * - ``aid_*``, ``meas_*``
     - inputs +0.544 / +0.168, outputs +1.118 / +0.284
   * - ``s_axi_*``
     - inputs +5.395 / +0.112, outputs +0.479 / +0.232
   * - ``scan_in*``, ``scan_out*`` (shift mode)
     - inputs +28.715 / +0.132, outputs +28.660 / +0.348
   * - between ``core_clk`` and ``axi_clk``
     - ``core_clk`` to ``axi_clk`` +4.410 / +0.155, ``axi_clk`` to ``core_clk`` +0.402 / +0.509

- Reset paths. As in the product, the AXI outputs' worst setup slack is the path from ``axi_rst_n`` (``s_axi_rdata[23]``, +0.479 ns within the 1.7 ns left from pin to pin).
- Scan. The partitions' chains are the product's. Chains 20 and 21 hold 1,429 flops each. The top's own logic thus has 3,060 scan flops and the block 22,220, and the longest chain takes 1,429 shift cycles.
- Views. The grade's hand-off comes from ``make GRADE=g133 handoff`` into ``build/g133/handoff``, with the same files and manifest as the product's. Its Liberty views are timed at 7.5 and 15.0 ns, and its stand-alone SDC of each mode carries 7.5 and 15.0 ns and the clock pin window. Its ``handoff-sdc-check`` agrees on all 667 compared slacks of each mode and corner within 1 ps, and the top's own hold is +0.1130 ns at the fast corner. The grade's views must not be mixed with the product's: a grade top with the product's partition views would be timed against 8.503 ns paths.
- Function. The grade is revision A and has no spare groups. ``ID`` reads 0x54524B01, and a write to ``MEAS_LEVEL`` is answered with SLVERR. A top register read answers one ``core_clk`` cycle later than in the product, and the measurement port has a skid stage, so a record may leave one cycle later after ``meas_ready`` rises. Neither of these two changes the AXI or the measurement port's rules (the plan, Speed grade 133).
- Lane latency. From a lane's own pin it is 14.06 core cycles at worst (lane 2), 105 ns, against 13.48 cycles (115 ns) in the product, and 12.26 cycles from the last lane of a word. The limit is 18 cycles.
- Open items. The grade is not signed off: its partition fails sign-off's ``parasitics`` check on one net that the check's extraction splits and the flow's extraction joins, so its top fails ``levels``, and its top's mutant check stands open at 25 of 30 (``signoff/pending``).

Revision B and spare groups
---------------------------

The 117.6 MHz product is revision B in its RTL and in its layout, and ``make handoff`` delivers it. ``ID`` reads 0x54524B02, a write to ``MEAS_LEVEL`` with all four strobes is answered OKAY and sets the most-held field [24:16] to the beats held, and ``EPOCH_PERIOD`` is loaded only by a write to 0x004 (the interface note, Revision B). Every port, pin and timing rule is the same in both revisions.

- Groups. The partition holds 35 spare groups and the top 25, each of 18 cells: a scan flop, three delay cells, three inverters, two NAND2, two NOR2, an A21OI, an O21AI, a MUX2, an XOR2, an antenna diode and a tie-low and a tie-high cell. The partition's groups lie on a grid over its core, with four more beside lane capture, the loop update, the smoother and the partition registers. The top's groups lie along the east column, beside the AXI slave, the top registers, the collector, deskew control and each column stage, and six along the north strip.
- Connections. Every spare input is tied to its group's tie-low cell and every output is left open. The spare flops' clock pins are tied low. No spare is a clock tree sink or sits on a scan chain, and the tables above count none of them.
- Placement. The spare stage added only the groups (630 cells in the partition, 450 in the top) and moved fillers. Every other cell has the same master and place as in the routed partition and in the top after its hold stage.
