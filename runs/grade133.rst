Speed grade 133: closure and sign-off at 7.5 ns
===============================================

The 133.3 MHz grade runs ``core_clk`` at 7.5 ns and ``axi_clk`` at 15.0 ns in release 1.1's outline, pins, floorplan, fences, power grid and clock structure. Its partition and top are built by the product's scripts with ``GRADE=g133`` into ``build/trk_part_g133``, ``build/trk_top_g133`` and, after the top's hold ECO, ``build/trk_top_g133_eco1``; the own checks and the hand-off go to ``build/g133``. The figures below come from the builds of 2026-12-24 at commits 36b2828 to f3a3c20 (layout, own checks, path groups), from sign-off runs of the grade's two configurations on that layout, and from the release run (``release_1.2.rst``). No macro, fence or pin moved, and the grade needed no RTL change beyond the two of its first step (``grade133_trial.rst``).

What limited closure
--------------------

Partition. The partition closed in the product's flow as it stands: +0.313 ns of setup at the slow corner and +0.059 ns of hold at the fast corner after extraction, no overflow to speak of (1 track on 1 gcell edge of the adjusted capacity), no router or antenna violation. Its worst setup paths are the history SRAM's reads (below), then the loop filter's integrator and the code NCO at +0.38 to +0.42 ns, all with the partition's own tree and no useful skew added.

Top, own hold paths after extraction. The top reads the clock pin window from its first stage and is repaired for hold with 0.1 ns in hand, yet after extraction 21 of its own hold paths were under the 0.1 ns that the flat timing and the hand-off check ask for, worst +0.058 ns at the fast corner, all ``core_clk`` to ``axi_clk`` (``u_top_regs.read_data`` and ``state`` into ``u_axi_regs``). The cause lies in the estimate that the repair works from. At global route the ``core_clk`` tree reads 0.92 to 1.10 ns at the fast corner and ``axi_clk`` 0.79 to 0.82 ns; extracted they are 0.70 to 0.75 ns and 0.74 to 0.75 ns. The launching clock of these paths comes out about 0.2 ns earlier than the repair saw, and the capturing one barely moves, so their hold falls by that much.

- Attempt 1, a repair margin of 0.15 ns for the grade's top: worst +0.104 ns flat at the fast corner, which the hand-off's corner parasitics read about 0.03 ns lower.
- Attempt 2, 0.2 ns: worst +0.096 ns (``u_top_regs.state[0]`` to ``u_axi_regs.core_busy_seen``), with 1,281 hold buffers inserted. A larger margin against the same estimate does not reach paths whose loss comes after it.
- Attempt 3, the fix: the grade's top keeps the product's margin of 0.1 ns and then gets the product's ECO 1 as a scripted stage on its routed database (``make GRADE=g133 eco1``, ``flow/eco1.tcl``): delay cells before the capturing pins to 0.15 ns on the routed extraction, 0.5 ns of setup kept, every other cell locked, only the changed nets rerouted. It added 87 cells in three rounds and rerouted 174 nets, with no router or antenna violation. The top's own hold is now +0.151 ns at the fast corner and +0.359 ns at the slow one in the flat timing.

Setup at the top was never short. After routing the worst top paths are the ``aid_valid`` input (+0.419 ns), the deskew arithmetic (+0.489 ns), the measurement port's ready input (+0.600 ns) and the register reads from ``axi_clk`` to ``core_clk`` (+2.311 ns). The grade's RTL changes of the first step, the skid stage at the measurement port and the registered address of top register reads, hold.

History SRAM read
-----------------

The history SRAM's read into its registers is the partition's critical path at both periods. At 7.5 ns it keeps +0.312 ns after the tree and +0.313 ns after routing (path groups at ``REPORT_STAGE=final``, on the extraction). The SRAM's clock pin is reached at 1.078 to 1.222 ns at the slow corner and its read registers' at 1.232 to 1.397 ns, so the SRAM is clocked 0.15 to 0.18 ns earlier than the registers that take its data, as after the tree. That lateness of the capture is in the read's favour, so it was left as the tree builder made it. The write side into the SRAM has the partition's worst hold, +0.059 ns at the fast corner (``cmc_value`` into ``A_DIN``), which the flow repairs with the product's 0.1 ns margin on the estimate.

Worst paths
-----------

The first path of each level, mode and corner, timed as the worst-path record does (``make GRADE=g133 reports-paths``, the partition alone and the top flat with the four partitions and the window; the full record is ``worst_paths_g133.rst``).

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - partition, ``func``, slow
     - +0.313
     - history SRAM ``A_DOUT[1]`` to ``read_data[1]``
     - +0.171
     - ``cmc_value[11]`` to the history SRAM's ``A_DIN[11]``
   * - partition, ``func``, fast
     - +3.537
     - ``epoch_strobe`` to the lane position sum
     - +0.059
     - the same
   * - partition, ``shift``, slow / fast
     - +6.693 / +7.765
     - lane word packing
     - +0.171 / +0.059
     - the same
   * - top, ``func``, slow
     - +0.313
     - the partitions' history SRAM read
     - +0.171
     - the partitions' ``A_DIN``; the top's own +0.359
   * - top, ``func``, fast
     - +1.869
     - ``aid_valid`` to ``u_aiding_table.aid_count``
     - +0.059
     - the partitions' ``A_DIN``; the top's own +0.108 (``s_axi_araddr``), +0.151 register to register
   * - top, ``shift``, slow / fast
     - +6.693 / +7.765
     - the partitions' lane word packing
     - +0.171 / +0.059
     - the partitions' ``A_DIN``

Before and after
----------------

Release 1.1 against the grade, both routed and extracted. The 1.1 figures are those of ``release_1.1.rst``; the grade's come from the runs named in the last column.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 at 8.503 ns
     - Grade at 7.5 ns
     - Grade's run
   * - Partition cells / cell area (um2)
     - 35,148 / 578,465
     - 35,655 / 581,938
     - sign-off ``placement``
   * - Partition utilization, start / routed
     - 51.7% / 54.2%
     - 51.9% / 54.4%
     - ``make GRADE=g133 reports-floorplan``, sign-off
   * - Top cells / cell area (um2), after the ECO
     - 15,851 / 304,041
     - 16,469 / 316,929
     - the flow's final report
   * - Partition setup / hold, sign-off
     - +1.107 / +0.074
     - +0.324 / +0.059
     - sign-off of ``trk_part_g133``
   * - Top setup / hold, sign-off, with the window
     - +0.673 / +0.113
     - +0.580 / +0.081
     - sign-off of ``trk_top_g133``
   * - Static drop, top
     - 0.174%
     - 0.188%
     - sign-off ``ir``
   * - Top power, workload
     - 109.6 mW
     - 119.7 mW
     - sign-off ``power``
   * - Flat, ``func``: setup (slow) / hold (fast)
     - +0.646 / +0.078
     - +0.313 / +0.059
     - ``make GRADE=g133 reports-flat``
   * - Top's own hold, fast corner, flat
     - +0.138
     - +0.151
     - the same
   * - ``core_clk`` with ``axi_clk``: insertion / skew, slow
     - 1.92 / 0.32
     - 1.79 / 0.377
     - ``make GRADE=g133 reports-clock-tree``
   * - Lane clocks: insertion / skew, slow
     - 0.42 / 0.006
     - 0.412 / 0.005
     - the same
   * - Gray buses: delay / spread, slow and fast
     - 0.65 / 0.32, 0.27 / 0.13
     - 0.569 / 0.234, 0.239 / 0.097
     - ``make GRADE=g133 reports-gray``
   * - Lane latency: own pin / last lane (core cycles)
     - 13.48 / 11.87
     - 14.06 / 12.26
     - ``make GRADE=g133 lane-latency``
   * - Static drop, partition
     - 0.050%
     - 0.069%
     - sign-off ``ir``
   * - Partition power, workload
     - 21.6 mW
     - 23.1 mW
     - sign-off ``power``
   * - Partition wire length (um)
     - 1,898,940
     - 1,956,109
     - sign-off ``routing``

Frozen items
------------

Each grade configuration has a ``[frozen]`` table whose start is release 1.1's routed DEF of its level: ``build/trk_part/final.def`` for the partition and ``build/trk_top_eco1/final.def`` (the top after ECO 1) for the top. Both keep ``ports``, ``pins``, ``pin_order`` and ``outline``, so the grade drops into a chip floorplan made for 1.1. Sign-off's ``frozen`` check passed all four items at both levels. Cells, placement and wires are free and differ throughout (the partition's comparison counts 6,094 cells added and 5,587 removed against 1.1).

Pictures
--------

``grade133/trk_part.route.png`` and ``grade133/trk_top.route.png`` show the routed partition and top (the top before its ECO, which adds 87 cells), made by ``make GRADE=g133 RUNS_LAYOUT=runs/grade133 runs-layout``. The placed pictures of the first step stay beside them.

Own checks
----------

``make -k GRADE=g133`` with the own checks of ``make signoff`` ran on this layout: the flat timing of both modes at both corners with the window, the clock trees with the grade's 0.5 ns skew limit for ``core_clk`` (plan, Deskew error budget; the check was seen to fail at 0.3 ns on these arrivals), the Gray buses, the floorplan (51.9% at the start, channels 37.8 um), the worst paths, scan shift through every chain of both levels, the four-state runs of the top's RTL, the routed partition and the routed top, the lane latency and its self-test, the four deskew runs of the top bench on the grade's routed netlists (``FINAL NETLIST DESKEW PASS: 4 runs``), and the hand-off with its constraint check. In the release run (``make signoff RECORD=--record`` at 1da1c0c) all of them passed (``own_checks_g133.rc`` 0). The hand-off's stand-alone SDC of each mode carries 7.5 and 15.0 ns and the window as inter-clock uncertainty (0.75 and 0.30 ns from ``core_clk`` to ``axi_clk``), and its check agreed with the project's constraints on all 667 compared slacks of each mode and corner:

::

   mode   corner  project setup  hand-off setup  project hold  hand-off hold  own hold  compared  differ
   func   slow           0.3234          0.3234        0.3526         0.3526    0.4356       667       0
   func   fast           1.9262          1.9262        0.1030         0.1030    0.1151       667       0
   shift  slow          28.3318         28.3318        0.3526         0.3526    0.4356       667       0
   shift  fast          29.1190         29.1190        0.0482         0.0482    0.1151       667       0
   sdc check: every slack agrees within 1 ps, and the top's own hold keeps 0.100 ns

The top's own hold reads +0.1151 ns in the hand-off check against +0.151 ns in the flat timing, the 0.03 ns that the ECO's target allows for the hand-off's corner parasitics.

Sign-off
--------

In ``make signoff RECORD=--record`` on a clean checkout of 1da1c0c (``release_1.2.rst``):

::

    SIGNOFF PASS trk_part_g133: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 1748 s
            note: black boxes, not checked inside: trk_part (passed in build/signoff/trk_part_g133/report.json)
    PASS  frozen       4 of 4 items passed, 108 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 4 set aside)
    SIGNOFF OPEN trk_top_g133 (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, faults, record

The grade's top is timed on the grade partition's views (DR-23): its ``macros`` check reads ``build/trk_part_g133/views/trk_part.lef``, its timing sessions the grade partition's Liberty of each corner (``trk_part_slow.lib`` and the others in the same folder), and its DRC takes the partition as passed from the grade partition's own run. Its worst slacks are +0.580 ns setup and +0.081 ns hold over both modes and three corners, and the port slacks are those of ``worst_paths_g133.rst`` (section Top port groups and clock pairs).

Failed or not run
-----------------

- The grade's top misses the mutant bar as the product's does (25 of 30, bar 26; ``signoff/pending``). The own proofs of its survivors 12 and 19, and of its failing cases, had no answer (test plan, Survivor proofs).
- The deskew budget's half margin rests on the measured ``core_clk`` skew (0.377 ns against 0.5 ns); the lane unit bench's worst-phase run misses the bench's own 0.01-sample limit (DR-24).
- The path groups at ``REPORT_STAGE=final`` use one extraction for every corner and report the slow corner only; the flat timing and the worst-path record cover both corners.
- The routed top's picture is the top before its ECO.
- Two raised repair margins for the top (attempts 1 and 2 above) were judged by the flat timing and discarded; their layouts were not kept.
