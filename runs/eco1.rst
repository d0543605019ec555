ECO 1
=====

ECO 1 repairs hold on the routed top of release 1.0 (commit feff563), against a window between the two synchronous clock pins, and becomes release 1.1. The partition is unchanged. The RTL, the layout scripts and the constraints of 1.0 are unchanged too, so ``make`` rebuilds 1.0's databases as before; the routed DEFs of 1.0 built at commit 9f9ddc4 equal those of feff563 byte for byte (``make signoff`` in a fresh clone, ``release_1.1.rst``).

Every figure below comes from that run of ``make signoff RECORD=--record THREADS=8`` at commit 9f9ddc4, or from sessions on the same layouts in the working checkout, whose DEF, netlist and SPEF files have the same SHA-256 as the clone's; each figure names its source.

Targets
-------

- The chip may deliver ``axi_clk`` to its pin from 0.25 ns before to 0.25 ns after ``core_clk`` reaches its own, at both corners. ``constraints/trk_top.window.sdc`` holds it as inter-clock uncertainty in both directions, for setup and for hold, 0.25 ns above the capturing clock's own figure; the plan derives it (Butternut-TRK plan, Window between the two clock pins). The ECO stage, the ECO's sign-off configuration (``signoff/trk_top_eco1.toml``, both modes), the flat timing, the worst-path record, the ECO path record and the hand-off constraints read it.
- Every hold path that starts and ends in the top's own logic (its registers and SRAM pins, no port, no partition pin) keeps at least +0.1 ns at the fast corner after extraction, in the flat timing (``scripts/flat_timing.tcl`` with ``OWN_HOLD_MIN``) and in the hand-off check (``make handoff-sdc-check``, the ``own hold`` column). Both judge the slow corner too.
- Setup stays met at the slow corner with the window, and no DRC, antenna, slew, capacitance or fanout violation is added.

The window's failing case
-------------------------

Release 1.0's top, timed flat with the window (``make window-self-test``, and first by hand on the 1.0 database before the ECO was written), fails as it must:

::

    top's own hold: worst -0.181 ns from u_top_regs.running$_DFF_PP0_/Q to u_axi_regs.core_up$_DFF_PN0_/D; limit 0.100 ns, 38 paths below it
    FAIL axi_clk hold WNS -0.181 ns, TNS -0.181 ns over 1 endpoints
    FAIL top's own hold: 38 paths below 0.100 ns, worst -0.181 ns

That is +0.069 - 0.25 ns on the direct path into ``u_axi_regs.core_up``. The other 37 paths below 0.1 ns at the fast corner were 28 of the 32 AXI read-data paths from ``u_top_regs.read_data`` (``core_clk``) into ``u_axi_regs.s_axi_rdata`` (``axi_clk``), from +0.018 ns, and nine of the FIFO's write-data pins (``A_DIN``), from +0.050 ns. At the slow corner only the ``core_up`` path missed (-0.045 ns).

The ECO stage
-------------

``make eco1`` runs ``flow/eco1.tcl`` on 1.0's ``build/trk_top/final.odb`` and ``final.spef``, with the top's constraints and the window, the routed partition's views and the slow and fast corners, and writes ``build/trk_top_eco1``. ``make layout-eco1`` then runs the top's own final stage (checks and extraction), GDS merge and clock arrivals on that folder.

- Endpoints: every hold path of the top's own logic below 0.15 ns at the fast corner on 1.0's extraction. The 0.15 ns is the 0.1 ns target, plus the 0.03 ns by which the hand-off sessions read hold below the flat timing in 1.0 (+0.024 against +0.050 ns), plus 0.02 ns for the new wires.
- Cells: one ``sg13g2_dlygate4sd1_1``, ``sd2_1`` or ``sd3_1`` before the capturing pin (``insert_buffer -load_pins``), the smallest whose fast delay covers what is missing and 0.05 ns more, provided setup at the slow corner keeps 0.5 ns after it. A first trial without the 0.05 ns lost 0.034 ns at the FIFO's write data once the new net was routed and extracted, and ended at +0.116 ns there.
- Place: the nearest run of abutting fillers outside the fences (the SRAM read-register fences keep other cells out) that is wide enough; the fillers under the cell are destroyed. A trial that cleared fillers in a square round the pin moved the FIFO's delay cells up to 604 um, because the pins lie behind the fence; the run search keeps every cell within 55.2 um of its pin.
- Every other instance is ``LOCKED`` around ``detailed_placement`` and gets its status back after it; the gaps are refilled with ``ECO1_FILL_*``.
- Routing: ``global_route -start_incremental`` before the edits, the wires of every net whose pins changed destroyed, ``global_route -end_incremental``, ``detailed_route``, then ``check_antennas`` (a repair and a new route would follow a violation).
- Three rounds at most; the second and third time the endpoints with the new cells on the start's extraction.

Result of the stage (``build/trk_top_eco1/eco1.report.txt``, identical in the clone):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Endpoints below 0.15 ns, round 1 / round 2 / round 3
     - 87 / 29 / 0
   * - Delay cells added
     - 116: 89 ``sd1``, 20 ``sd2``, 7 ``sd3``
   * - By endpoint
     - 32 AXI read-data registers (``u_axi_regs.s_axi_rdata``), ``u_axi_regs.core_up`` (two cells in series, ``sd3`` and ``sd1``), 23 FIFO write-data pins and one FIFO address pin, 56 scan-data pins (``SCD``) of ``core_clk`` registers whose shift paths held 0.11 to 0.15 ns, and the data pins of ``u_column0.part_cfg_addr[1]`` and ``u_column1.part_word_release``
   * - Fillers removed / placed again
     - 230 / 132
   * - Nets rerouted by the stage / counted by sign-off's frozen check
     - 231 / 359 (the router also moved neighbours' wires)
   * - Router violations after the first pass / at the end
     - 213 / 0
   * - Antenna violations
     - 0; no repair round was needed
   * - Farthest new cell from its pin
     - 55.2 um (FIFO write data, outside the SRAM's read-register fence)
   * - Stage time
     - about 15 s with the final stage, GDS and clock arrivals (laid out on 8 threads)

Paths before and after
----------------------

Flat timing of the top with the four routed partitions, worst slack by capturing clock in ns, setup / hold. "Own" is the worst hold path of the top's own logic. Release 1.0 without the window: sessions of ``scripts/flat_timing.tcl`` without ``WINDOW_SDC`` on 1.0's top; with it: the failing case above; after the ECO with the window: ``make reports`` in the release run; after the ECO without the window: the same script without ``WINDOW_SDC``.

.. list-table::
   :header-rows: 1

   * - Top, window
     - ``func`` slow: ``core_clk`` / ``axi_clk`` / own hold
     - ``func`` fast: ``core_clk`` / ``axi_clk`` / own hold
     - ``shift`` slow: ``core_clk`` / ``axi_clk``
     - ``shift`` fast: ``core_clk`` / ``axi_clk``
   * - 1.0, without
     - +0.646 / +0.160; +4.308 / +0.205; +0.160
     - +2.607 / +0.050; +6.429 / +0.069; +0.050
     - +6.727 / +0.160; +29.217 / +0.205
     - +7.793 / +0.050; +31.693 / +0.069
   * - 1.0, with
     - +0.646 / +0.160; +4.058 / **-0.045**; **-0.045**
     - +2.607 / +0.050; +6.179 / **-0.181**; **-0.181**
     - +6.727 / +0.160; +29.217 / **-0.045**
     - +7.793 / +0.050; +31.693 / **-0.181**
   * - After ECO 1, without
     - +0.646 / +0.193; +3.738 / +0.337; +0.337
     - +2.617 / +0.078; +6.188 / +0.105; +0.140
     - +6.727 / +0.193; +29.217 / +0.337
     - +7.793 / +0.078; +31.693 / +0.105
   * - After ECO 1, with
     - +0.646 / +0.193; +3.488 / +0.337; +0.337
     - +2.617 / +0.078; +5.938 / +0.105; +0.138
     - +6.727 / +0.193; +29.217 / +0.337
     - +7.793 / +0.078; +31.693 / +0.105

After the ECO the remaining hold figures by clock are not the top's own: ``core_clk`` +0.078 ns is the partitions' history SRAM, inside each partition, and ``axi_clk`` +0.105 ns is the AXI inputs' budget (minimum input delay 0 ns), as in 1.0. The own worst, +0.138 ns at the fast corner, is the ``core_up`` path; at the slow corner it is the FIFO's write data, +0.337 ns.

Named paths, flat, fast corner hold with the window unless said (``runs/eco1_paths.rst`` lists all 115 endpoints):

.. list-table::
   :header-rows: 1

   * - Path
     - 1.0
     - After ECO 1
   * - ``u_top_regs.running`` to ``u_axi_regs.core_up``, ``core_clk`` to ``axi_clk``
     - -0.181 (+0.069 without the window)
     - +0.138
   * - ``u_top_regs.read_data`` to ``u_axi_regs.s_axi_rdata``, worst bit
     - +0.018 (bit 0)
     - +0.172 (bit 16)
   * - ``u_column0.north_beat_data[60]`` to the FIFO's ``A_DIN[60]``
     - +0.050
     - +0.153
   * - Setup of the FIFO's ``A_DIN[60]``, slow corner
     - +7.426
     - +7.110

Sign-off and hand-off
---------------------

- ``signoff run signoff/trk_top_eco1.toml`` in ``make signoff`` of release 1.1: SIGNOFF OPEN, 29 passed, open: mutants (25 of 30, the same five survivors as the top, ``tool:`` row in ``signoff/pending``). Both modes read the window. Setup +0.673 ns and hold +0.113 ns, worst of both modes and three corners on sign-off's own extraction (1.0's top without the window: +0.829 / +0.092 ns). Slack, clocks, electrical (slew, capacitance, fanout), antenna, DRC, LVS, grid, routing, IR (0.174%), equivalence with synthesis and with the RTL, gate-level simulation and structure all pass.
- Frozen, against 1.0's routed top (``build/trk_top/final.def``; sign-off's OpenROAD cannot read the flow's database, schema 0.139 against 0.129): ports, pins, pin order, outline, clock tree, logic and placement unchanged, 7 of 7. Figures: 116 cells added, 0 removed, 0 resized, 0 moved, 359 nets rerouted; the comparison leaves fillers out. The ECO's goals (at most 150 cells added, none removed, resized or moved) pass, with the specification's (throughput, outline).
- At a release the configuration fails on mutants by its own bench, 24 of 30, as the top does (``release_1.1.rst``).
- Hand-off from the top after the ECO (``make handoff`` and ``make handoff-sdc-check``): the stand-alone SDC of each mode carries the window; all 667 compared slacks of each mode and corner equal the project's within 1 ps; the top's own hold is +0.3643 ns at the slow corner and +0.1095 ns at the fast one in both sessions, against 0.1 ns. 1.0's hand-off sessions gave the top's worst hold as +0.024 ns; they now give +0.1026 ns in ``func`` and +0.0611 ns in ``shift``, the latter at a scan input port, whose budget is as before.
- The own checks on the top after the ECO all pass: flat timing with the window, clock trees, Gray buses, lane latency, deskew on the final netlist, scan shift, four-state (``release_1.1.rst``).

Not checked, or open
--------------------

- The margin to the 0.1 ns target is thin in the hand-off check (+0.1095 ns at the fast corner, in sessions that load both corners and read the hand-off's scaled corner parasitics); the flat timing gives +0.138 ns.
- The ECO stage times its endpoints on 1.0's extraction, with the new nets unannotated until the final stage extracts them; the flat timing after extraction is the judge.
- Mutants fail at this configuration as at the top (same RTL, bench and draw); ``signoff/pending`` holds the row.
- The window's effect on the chip-level paths outside the block (the chip's own registers on ``core_clk`` and ``axi_clk``) is the chip's to time.
