ECO 2
=====

Release 1.1's layouts held no spare cells, so any later change would have needed every mask again. ECO 2 adds spare groups to the product's routed partition (``trk_part``, as released in 1.0) and to its top after ECO 1 (release 1.1), in one all-layer change, and makes the configurations ``trk_part_eco2`` and ``trk_top_eco2``. The RTL, constraints and layout scripts of release 1.1 are unchanged, and ``make`` rebuilds them exactly: the top's and ECO 1's DEFs and netlists built in this checkout equal release 1.3's by SHA-256 (``build/trk_top/final.def``, ``build/trk_top_eco1/final.def`` and ``final.v``), and rebuilding ECO 2 from them gives the same DEFs and GDS byte for byte.

Figures come from the working checkout at the commits named, on layouts whose DEFs are the ones the sign-off runs read.

Spare groups
------------

A group is 18 cells in two abutting rows of about 30 um: the flop (``sdfrbpq_1``), the three delay cells and ``tielo`` in one row, and two ``inv_1``, an ``inv_4``, two ``nand2_1``, two ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``, the diode (``antennanp``) and ``tiehi`` in the other (61 um of rows, 230 um2). Every input, the flop's clock and reset included, is tied to the group's ``spare_NN_low`` net, and every output is open; the flop therefore holds 0 and is no clock sink. Instances are ``spare_NN_MM_<cell>`` and, with their tie nets, dont_touch.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Share of the level's cells
     - Placement
   * - ``trk_part``
     - 35
     - 630
     - 1.79% of 35,151
     - a 7 by 5 grid over the core; the grid point nearest each of ``part_regs``, the loop update's control, the smoother and the core side of lane capture moves onto that unit's centre
   * - ``trk_top``
     - 25
     - 450
     - 2.84% of 15,857
     - four beside each of the AXI decode, ``top_regs``' handshake and the collector's level counters (where revision B's patch goes), three beside ``deskew_ctrl``, one beside each column stage, six along the north strip

The settings are ``flow/trk_part.spares.tcl`` and ``flow/trk_top.spares.tcl``. One box of the partition is kept free of groups: a first run placed a group there whose tie net the router took up to Metal3.

Procedure
---------

``make eco2`` runs ``flow/eco2.tcl`` on each level's routed database (``build/trk_part/final.odb``; ``build/trk_top_eco1/final.odb`` with the clock pin window and the new partition's routed views), then the level's own final stage, GDS merge and, for the partition, its routed views one corner a session, and for the top its clock arrivals.

- Every start cell is locked before the first spare goes in, and no placer runs: each group takes a window of two adjacent rows in runs of abutting fillers nearest its target, outside the fences. Fillers under other nets' Metal1 wiring do not count as free (``scripts/def_hold.py covered``), so that no spare pin lands under a held wire; the rows are cut at the SRAM halos. The fillers in the window are removed and the gaps filled again (``ECO2_FILL_*``).
- The tie nets are routed on Metal1 and Metal2 only (``set_net_routing -layers Metal1-Metal2``), the router's antenna cure left off; ``check_antennas`` and ``check_wiring`` judge the result, and the stage fails on any router or antenna violation, any wiring fault beyond the start's and any diode added.

Two earlier forms were dropped. Lowering the design's top routing layer to Metal2 for the router made it route anew every net with wire above Metal2 (865,707 violations), and setting the layers with ``set_routing_layers`` only for global routing left one tie net on Metal3 and moved 1,867 of the top's nets, with 9 antenna violations, because the router's own antenna cure then rerouted nets far from the spares. A route with every other net held as special wiring (the scratch session that ECO 3 uses) left 2 to 18 violations at the groups' pins, where a spare pin lay under another net's Metal2; ECO 2 may move other wires, so it routes in the level's own session.

.. list-table::
   :header-rows: 1

   * - Item (``6_route.report.txt``, ``eco2.report.txt``)
     - ``trk_part``
     - ``trk_top``
   * - Fillers removed / placed again
     - 605 / 74
     - 420 / 45
   * - Router violations / antenna violations / diodes added
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - Wiring faults, start / after (all loops of wire)
     - 0 / 0
     - 72 / 40
   * - Nets whose wires the router moved (DEF against the start)
     - 53
     - 224
   * - Farthest group from its target
     - 232.8 um (grid points on an SRAM or its fence move to the nearest free rows)
     - 290.8 um (``deskew_ctrl``'s third group)

Spread and reach
----------------

``make spares-check`` runs ``scripts/spare_groups.py`` on both final DEFs (``build/eco2/reports/spares_trk_*.txt``). It checks each group's mix and rows, the ties and their layers, and the plan's spread and reach, and fails with a reason on any rule not met; its self-test (``tests/spares``, 21 cases, in CI) has a bad layout for each rule. It also failed once on a real layout: a top rebuilt by mistake on the partition's placed views put one group 7 um west of the east column, and the edge rule caught it.

::

    PASS  count: 630 spare cells in 35 groups, 1.79% of 35151 cells (at least 1%, at most 35 groups of 630 cells)
    PASS  tie_layers: 70 tie nets routed on Metal1, Via1 and Metal2 only
    PASS  spread: 35148 of 35148 standard cells within 250 um of a group's centre, farthest _29476_ at 246.7 um
    PASS  reach/part_regs: 6 groups within 100 um of its 256 cells, 1 needed; nearest spare_19 at 10.3 um
    PASS  reach/lane_capture_core: 3 groups within 100 um of its 89 cells, 1 needed; nearest spare_14 at 10.6 um
    PASS  count: 450 spare cells in 25 groups, 2.84% of 15857 cells (at least 1%, at most 25 groups of 450 cells)
    PASS  reach/axi_regs: 5 groups within 100 um of its 134 cells, 3 needed; nearest spare_02 at 11.3 um
    PASS  reach/top_regs: 10 groups within 100 um of its 107 cells, 3 needed; nearest spare_06 at 9.5 um
    PASS  reach/meas_collector: 11 groups within 100 um of its 473 cells, 3 needed; nearest spare_22 at 12.6 um
    PASS  reach/deskew_ctrl: 6 groups within 100 um of its 605 cells, 3 needed; nearest spare_12 at 21.0 um

Revision B's patch, counted in spare cells, needs five ``inv_1``, five ``nand2_1``, one ``nor2_1`` and two ``mux2_1``; the 18 groups within 100 um of ``axi_regs``, ``top_regs`` or ``meas_collector`` hold 36, 36, 36 and 18 of them (``make revision-b-proof``). The plan asks for that count before the groups are placed; here the groups were placed from the plan's spread first and the patch counted against them afterwards, and the rule holds.

.. image:: eco2/trk_part_eco2.spares.png
   :width: 100%

.. image:: eco2/trk_top_eco2.spares.png
   :width: 40%

Spare groups in red over the placed cells (grey) and macros (dark), drawn by ``scripts/pictures/spares_map.py``.

Timing
------

Before and after, slow and fast corners, functional mode with the clock pin window. Release 1.1's figures are the sign-off record's (``runs/signoff.csv``) and the flat timing of the same layouts in ``build/reports``; ECO 2's are its sign-off run and ``make own-checks-eco2`` (``build/eco2/reports``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 2
   * - ``trk_part`` setup / hold slack, sign-off
     - +1.107 / +0.0736 ns
     - +1.107 / +0.0735 ns
   * - Top, flat: ``core_clk`` setup slow / hold fast
     - +0.646 / +0.078 ns
     - +0.646 / +0.078 ns
   * - Top, flat: ``axi_clk`` setup slow / hold fast
     - +3.808 / +0.105 ns
     - +3.493 / +0.105 ns
   * - Top's own hold at the fast corner (limit 0.1 ns)
     - +0.116 ns
     - +0.138 ns
   * - ``core_clk`` skew across both levels, slow / fast
     - 0.321 / 0.160 ns
     - 0.321 / 0.160 ns

The ``axi_clk`` setup figure moves by 0.315 ns on a path whose wires the router moved; it keeps 3.5 ns. Gray buses, clock trees, floorplan, four-state runs, scan shift (all 23 chains of the top) and lane latency (13.48 core cycles from a lane's own pin, 11.87 from the last lane) pass on ECO 2's layouts as on release 1.1's (``build/logs/own_checks_eco2.log``), and the static drop is 0.224% (``make reports-ir``). The deskew runs on ECO 2's final netlists pass all four (``FINAL NETLIST DESKEW PASS: 4 runs``, 54 to 183 s a run), after the front-end model's fix below.

Sign-off
--------

``trk_part_eco2`` (``signoff run signoff/trk_part_eco2.toml``): every check passed on the first run but ``record``, which needs the configuration's row in ``runs/signoff.csv``; the ``frozen`` check kept ports, pins, pin order, outline, placement, clock tree and logic with the spares excepted (35 changes allowed in the clock tree and the logic, the 35 spare flops), and the goals held cells added at 630 of 630 and none removed, resized or moved. The results of the recorded runs of both levels are in ``release_1.4.rst``.

What failed or was not run
--------------------------

- The own scan-shift check failed on ECO 2's partition at first: it counts every scan flop of the netlist against the chain lengths, and the 35 spare flops are on no chain. It now leaves out the spare groups' flops and says how many.
- The deskew runs on ECO 2's final netlists first timed out, every run stalled at 28,963 ns. The cause was the bench, not the layout: the front-end model's wait for a moved rise (the AXI order's fix) looped at one time step under the cell models' 10 ps timescale, and release 1.1's netlists stalled the same way. With the loop ended there they pass.
- No hand-off views of ECO 2's layouts were written; revision B's are (``runs/eco3.rst``).
