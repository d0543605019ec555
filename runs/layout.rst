Clock trees, routing and GDS of both levels
===========================================

Both levels were taken from placement to GDS with ``make layout-part``, then ``make layout-top runs-layout``, on the RTL of commit 3d97fe7 (the frozen RTL). Every stage repairs and times the slow and fast corners in one session; the routed figures use extracted parasitics. Sign-off ran with ``--only slack,electrical,clocks,placement,routing``.

Timing by stage
---------------

Worst slack over all path groups (clocks, recovery and removal, crossing bounds), in ns; TNS was 0.000 at every stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
     - Utilization
   * - ``trk_part``
     - placement, ideal clocks
     - +0.962
     - not timed
     - not timed
     - not timed
     - 53.2%
   * - ``trk_part``
     - clock tree and repair
     - +1.301
     - +0.235
     - +4.552
     - +0.100
     - 54.2%
   * - ``trk_part``
     - global route and repair
     - +1.042
     - +0.255
     - +4.440
     - +0.100
     - 54.6%
   * - ``trk_part``
     - routed, extracted
     - +1.066
     - +0.186
     - +4.441
     - +0.070
     - 54.6%
   * - ``trk_top``
     - placement on the routed partition's views
     - +0.055
     - not timed
     - not timed
     - not timed
     - 82.8%
   * - ``trk_top``
     - clock tree and repair
     - +0.445
     - +0.277
     - +2.319
     - +0.101
     - 82.7%
   * - ``trk_top``
     - global route and repair
     - +0.599
     - +0.320
     - +2.592
     - +0.100
     - 82.8%
   * - ``trk_top``
     - routed, extracted
     - +0.689
     - +0.251
     - +2.624
     - +0.087
     - 82.8%

The top's utilization counts the four partitions as macros; its own cells fill the east column, the strip under the SRAMs and the channels.

Clock trees
-----------

Insertion at the registers and the spread between them, slow corner, routed. "Both levels" is read from both netlists with their extracted wires (``make flat-top``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Where
     - Insertion (ns)
     - Skew (ns)
     - Budget
   * - ``core_clk``
     - partition alone
     - 1.168 to 1.457
     - 0.289
     - about 2 ns inside
   * - ``lane_clk``
     - partition alone
     - 0.430 to 0.435
     - 0.005
     - 2.7, 0.5
   * - ``core_clk`` and ``axi_clk``
     - top's own registers
     - 1.737 to 1.872
     - 0.135
     -
   * - ``core_clk`` and ``axi_clk``
     - both levels, 20,907 registers
     - 1.584 to 1.911
     - 0.327
     - 5.1, 0.7
   * - ``lane_clk0`` .. ``lane_clk3``
     - both levels
     - 0.433 to 0.438
     - 0.005
     - 2.7, 0.5

At the fast corner both levels together read 0.697 to 0.830 ns for ``core_clk`` and ``axi_clk`` (skew 0.133). ``axi_clk`` has ten ``sg13g2_buf_4`` at its port, which bring its registers within 0.023 ns of ``core_clk``'s mean arrival; before them it arrived 1.2 ns early. The top's tree reaches the partitions' clock pins 0.48 to 0.62 ns after the port and its own registers 1.74 to 1.86 ns after it, as the partitions' views ask.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer adjustments
     - Overflow at global route
     - Router violations
     - Antenna violations
     - Edge diodes
     - Wire
   * - ``trk_part``
     - Metal2 0.65, Metal3 0.5, above 0.15
     - 12 tracks on 4 gcell edges
     - 0
     - 0
     - 162
     - 1.96 m, 270,902 vias
   * - ``trk_top``
     - Metal2 0.3, Metal3 0.3, above 0.1
     - 2 tracks on 2 gcell edges
     - 0
     - 0
     - 667
     - 2.34 m, 135,675 vias

Overflow counts against the adjusted capacity; every congested edge kept free tracks, and detailed routing closed with no violation on both levels.

- The partition's overflow lies at its east edge beside the history SRAM, which reaches to the core's edge: the east pins between y = 700 and 872 um escape only through the 4.8 um between the SRAM and the die edge. At adjustments of 0.5 and 0.4 three edges still overflowed. East pins below the SRAM's lower edge, or the SRAM about 20 um off the east edge, would clear it.
- The top at the partition's adjustments overflowed by 3,466 tracks on 2,951 edges, all in the east column. A column of 350 um left 66 tracks, and 375 or 400 um left 62 and 122: the rest sits beside the partitions' east pins, where the column stages fan out. The column stays 300 um wide, and the lower adjustments leave 2.

Sign-off
--------

Every item of slack, electrical, clocks, placement and routing passed at both levels; each group fails only on its row in ``signoff/pending``, under which nothing fails now. The top ran with the partition's routed views (``build/trk_part/views``) in place of the placed ones that ``signoff/trk_top.toml`` names.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Clock latency (ns)
     - Clock skew (ns)
     - Port skew (ns)
     - Clock slew (ps)
     - Placed cells
   * - ``trk_part``
     - +1.080
     - +0.083
     - 1.478
     - 0.160
     - 0.082
     - 60.9
     - 35,781
   * - ``trk_top``
     - +0.645
     - +0.069
     - 1.929
     - 0.105
     - 0.053
     - 61.4
     - 15,607

The top's first run, on the placed views, failed slew at the partitions' ``core_clk`` pins (2.19 ns at the slow corner), since a placed view carries every register's clock pin as the pin's load, and hold into the partitions by up to 0.28 ns. Its run on the routed views then failed one capacitance limit, 311 fF on a buffer that setup repair had left on a long net; the global-route stage now repairs electrical limits with a margin of 10% after timing repair.

Pictures: ``layout/trk_part.route.png`` and ``layout/trk_top.route.png``.

East-edge pin escape
--------------------

The partition's floorplan now spreads the east pins evenly between 20 um above the core's south edge and 20 um below the history SRAM's halo, with the clock pin at mid-height as before. The pins above the SRAM's lower edge (y = 700 to 872 um) had to escape through the 4.8 um die margin east of it. Both levels were rebuilt to GDS and views with ``make layout-part layout-top THREADS=8`` on the frozen RTL.

The global-route stage also counted overflow wrongly. An incremental route that ends clean stores no congestion markers and writes the first route's markers again as its report, so the stage reported the overflow of the route before antenna and timing repair. It now drops those markers before the incremental route, and the count is that of the guides that detailed routing takes. The first route of the new partition still shows 1 track on 1 gcell edge inside the correlator, which the incremental route clears.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trk_part`` before
     - ``trk_part`` east pins moved
     - ``trk_top`` before
     - ``trk_top`` east pins moved
   * - Global-route overflow (adjusted capacity)
     - 12 tracks on 4 edges
     - 0
     - 2 tracks on 2 edges
     - 4 tracks on 4 edges
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Setup slow / hold fast, routed (ns)
     - +1.066 / +0.070
     - +1.212 / +0.073
     - +0.689 / +0.087
     - +0.508 / +0.097
   * - Cells, fill aside
     - 35,781
     - 35,326
     - 15,607
     - 15,461
   * - Wire, vias
     - 1.96 m, 270,902
     - 1.89 m, 267,932
     - 2.34 m, 135,675
     - 2.35 m, 134,660

In that layout the top's four edges lay in the first 45 um east of the partitions, one track each: one beside the upper end of partition 3's east pins and three at partition 2's north-east corner, where the column's north-south wires pass. Each keeps free real tracks (the router's GRT-9010 note), and detailed routing closes with no violation, so the adjustments hold there. The plan, section Routing layers, gives the reason for every adjustment.

Memory read registers and the SRAM strip
----------------------------------------

Sign-off's timing of the top on that layout (``--only`` its layout checks) kept +0.276 ns of setup slack at the slow corner, against +0.645 before. The worst path ran from the measurement FIFO's read data to its read register through two ``sg13g2_inv_1`` that repair had left on a 206 fF net (1.3 ns slew). The placer had pulled all 64 read registers into the east column, toward their loads, up to 1 mm from the SRAM's pins, although the plan puts every SRAM's read register beside its pins. The partition's channel-state read registers also spread up to 260 um from their SRAM.

Every SRAM's read registers now sit in an exclusive fence 20 um deep in front of its pins, past the halo (``fence_read_registers`` in ``flow/macros.tcl``), at both levels. At the top the 40 um strip under the two SRAMs could not carry their read buses to the east column once the registers sat there:

.. list-table::
   :header-rows: 1

   * - Top floorplan
     - Global-route overflow
     - Setup slow, flow (ns)
   * - Fence, strip 40 um
     - 115 tracks on 91 edges
     - +0.855
   * - Fence that other cells may share, strip 40 um
     - 89 tracks on 71 edges
     - +0.439
   * - Fence, FIFO moved to the strip's east end, strip 40 um
     - 75 tracks on 63 edges
     - +0.547
   * - Fence, strip 85 um, channels 37.8 um
     - 2 tracks on 2 edges
     - +0.646

The congestion lay at the strip's east end, where about 250 nets of both memories turn into the column: 64 read and 64 write data of the FIFO, the aiding table's rate, addresses and controls. With the FIFO moved east the bottleneck only moved with it. The channels between the partitions carried no congested edge, so they gave 15.1 um each to the strip and the outline kept its width (the plan, section Floorplan). The FIFO stays at its first place.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trk_part`` east pins moved
     - ``trk_part`` closing
     - ``trk_top`` east pins moved
     - ``trk_top`` closing
   * - Global-route overflow (adjusted capacity)
     - 0
     - 0
     - 4 tracks on 4 edges
     - 2 tracks on 2 edges
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Setup slow / hold fast, routed (ns)
     - +1.212 / +0.073
     - +1.237 / +0.078
     - +0.508 / +0.097
     - +0.646 / +0.050
   * - Sign-off setup slow / hold (ns)
     - +1.307 / +0.070
     - see the closing run
     - +0.276 / +0.101
     - +0.829 / +0.092
   * - Cells, fill aside
     - 35,326
     - 35,148
     - 15,461
     - 15,735
   * - Wire, vias
     - 1.89 m, 267,932
     - 1.90 m, 267,129
     - 2.35 m, 134,660
     - 2.33 m, 134,225

The top's two remaining edges lie in the first 15 um east of partition 1, one track each, with free real tracks, and detailed routing closes with no violation. The top's worst hold at the fast corner, +0.050 ns in the flow's report, is the FIFO's write data from column stage 0 (the worst-path record); sign-off reads +0.092 ns on the top alone. Die of the top: 2,103.84 x 3,953.88 um (8,318,064 um2, goal 8,330,000). The sign-off figures of the two closing layouts are those of the closing run (the run index).
