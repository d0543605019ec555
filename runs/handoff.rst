Hand-off views for chip integration
===================================

``make handoff`` builds what chip integration needs to place ``trk_top`` as a hard block, from the routed databases of both levels, into ``build/handoff``. Nothing there is committed. We ran it from scratch on the layouts then in the build (commit fda5e11, work tree with uncommitted changes, so the manifest says ``dirty``). It took 4 min 24 s with four threads a session, and 2.4 s when run again with nothing changed.

What is built
-------------

- Both GDS files are the flow's own. The rule checks that each has one top cell, that ``trk_top`` places ``trk_part`` four times and that the partition cell holds its own layout.
- The LEF abstracts are written with ``write_abstract_lef -bloat_occupied_layers`` in the slow-corner session, as for the partition's routed views. Each has every signal pin, ``VDD`` and ``VSS`` (TopMetal1 in the partition, TopMetal2 in the top) and obstructions over every layer that it uses.
- The Liberty views come from ``write_timing_model``, one corner a session, on constraints without ``set_driving_cell``, each on its own corner's parasitics. The top's model is built on its routed netlist with the hand-off's partition views. The partition's typical view equals the flow's routed view byte for byte.
- ``trk_top.v`` holds the routed ``trk_part`` module ahead of the routed ``trk_top``. The rule checks that each netlist defines its module alone and that the top has four partitions.
- Sign-off extracts once and reads the capacitance 12% high at the slow corner (maximum RC) and 12% low at the fast one (minimum RC), with resistance unchanged. Its corner files of the partition differ only in ``*C_UNIT`` (1.12, 1 and 0.88 pF). We scale every capacitance of each level's own extraction by the same factors, and keep 1 pF as the unit, which every reader takes.
- The two SDC files are written by ``write_sdc`` from a timing session of the routed top with the slow and fast corners loaded, after the tree and with the parasitics read first. Every port budget then names its reference register, so the files source nothing. ``set_driving_cell`` is written without ``-library``, because the slow library is not loaded at the other corners. The rule fails if ``source``, ``at_mean_arrival`` or the helper's path is left in.
- The reports are those of ``make reports-gray``, the flat functional timing at slow and fast (which writes the Gray buses across the levels) and ``make lane-latency``.
- ``west_pins.rst`` is generated again and compared with the committed west-edge pin table (see below).

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
   * - ``trk_top/trk_top.gds``
     - 78,235,282
   * - ``trk_top/trk_top.lef``
     - 164,292
   * - ``trk_top/trk_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 889,846, 896,212, 897,772
   * - ``trk_top/trk_top.v``
     - 6,646,916
   * - ``trk_top/trk_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 32,079,117, 32,094,283, 32,100,970
   * - ``trk_top/trk_top.func.sdc``, ``trk_top.shift.sdc``
     - 141,130, 139,631
   * - ``trk_part/trk_part.gds``
     - 48,744,152
   * - ``trk_part/trk_part.lef``
     - 138,489
   * - ``trk_part/trk_part_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 1,030,444, 1,052,945, 1,063,489
   * - ``trk_part/trk_part.v``
     - 4,594,237
   * - ``trk_part/trk_part_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 53,236,488, 53,255,278, 53,259,511
   * - ``reports/gray_part_slow.txt``, ``gray_part_fast.txt``
     - 478, 478
   * - ``reports/gray_top_slow.txt``, ``gray_top_fast.txt``
     - 1,324, 1,324
   * - ``reports/flat_func_slow.txt``, ``flat_func_fast.txt``
     - 678, 678
   * - ``reports/lane_latency.txt``
     - 1,656
   * - ``west_pins.rst``
     - 5,219

``MANIFEST.txt`` gives the same list with the SHA-256 of each file and the commit. The manifest fails on a missing or empty file and on any file in the folder that the hand-off does not build.

Antenna figures in the abstracts
--------------------------------

The router's abstract writer does write ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``, with ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALMETALSIDEAREA`` and ``ANTENNAPARTIALCUTAREA`` by layer, ``ANTENNAMODEL OXIDE1`` and the ``ANTENNAMAX*CAR`` ratios:

.. list-table::
   :header-rows: 1

   * - Level
     - Inputs with gate area
     - Inputs with diffusion area
     - Outputs with diffusion area
   * - ``trk_top``
     - 166 of 192
     - 5
     - 130 of 130
   * - ``trk_part``
     - 160 of 162
     - 162
     - 159 of 159

The inputs without gate area read nothing (``aid_data[57:32]`` at the top, ``cfg_addr[1:0]`` in the partition). A top pin wired straight to a partition pin, such as ``lane_clk0``, carries the gate and diffusion area of the partition's pin. The writer has no option for these figures, so they can be neither left out nor set, and it writes the first oxide model only. The comment above ``reports-antenna`` in the Makefile, that the partition's abstract has no antenna figures, no longer holds for this writer.

Hand-off constraints against the project's
------------------------------------------

``make handoff-sdc-check`` times the routed top in a plain timing session (the routed netlist, the hand-off's partition views and corner parasitics, slow and fast loaded together) once with the project's constraints and once with the hand-off's, in each mode. It compares the worst setup and hold slack at each corner over the design, by path group, from every input and to every output, 666 figures a corner, and fails on any difference over 1 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, project (ns)
     - Setup, hand-off (ns)
     - Hold, project (ns)
     - Hold, hand-off (ns)
     - Figures over 1 ps apart
   * - ``func``
     - slow
     - 0.2836
     - 0.2836
     - 0.2903
     - 0.2903
     - 0 of 666
   * - ``func``
     - fast
     - 2.6491
     - 2.6491
     - 0.0666
     - 0.0666
     - 0 of 666
   * - ``shift``
     - slow
     - 27.5157
     - 27.5157
     - 0.2904
     - 0.2904
     - 0 of 666
   * - ``shift``
     - fast
     - 29.1110
     - 29.1110
     - 0.0667
     - 0.0667
     - 0 of 666

The check took 1 min 10 s. With one budget changed in a copy of the hand-off constraints (``aid_data[0]``, ``-max`` 4.30 to 4.31 ns), it failed as it should, although no worst slack moved::

   func   fast           2.6491          2.6491        0.0666         0.0666       666       1
   func   slow           0.2836          0.2836        0.2903         0.2903       666       1
   FAIL func fast setup from:aid_data[0]: project 3.2137, hand-off 3.2037
   FAIL func slow setup from:aid_data[0]: project 2.1262, hand-off 2.1162
   sdc check: 2 slacks differ by more than 1 ps

Two limits of the hand-off constraints should be known:

- ``at_mean_arrival`` picks the reference register nearest the mean at every loaded corner. Sign-off times one corner a session and may pick another. Timed that way, one corner a session, the hand-off constraints moved the port paths of the east and AXI interfaces by up to 1.5 ps at slow and 3.9 ps at fast, and the functional worst setup at fast by 0.4 ps (2.6491 against 2.6495 ns). The tightest port path, a hold at fast from ``s_axi_wdata[10]``, has 0.100 ns of slack.
- In a plain timing session the helper takes the partitions' clock pins for registers, so the project's shift constraints count the lane budgets, and those of ``scan_in`` and ``scan_out`` 4, 9, 14 and 19, from ``u_partN/lane_clk``. Sign-off knows the partition as a block, finds no lane register in the top and counts them from the clock at the pin, as the constraint's comment intends. The two meanings are 36 to 45 ps apart at slow and 15 to 19 ps at fast, against at least 27 ns of setup and 3 ns of hold slack. The hand-off constraints follow the plain session, which is what an integrator runs. Giving these budgets with ``-clock lane_clkN`` alone, as the functional constraints do, would make all sessions agree.

West-edge pin table
-------------------

``scripts/west_pins.py`` reads the top's routed DEF, the kit's cell LEF (for the pin directions) and the functional constraints (for the lane data budgets). It follows each lane pin's net through buffers and antenna diodes to the partition pin, and stops on any other cell, on a pin off the west edge, and on a pin that reaches another partition or another pin than its own. The committed table is the one generated from the layouts then in the build. ``make handoff`` generates it into ``build/handoff`` and fails on any difference.

From the north, each lane's pins lie in the order ``lane_clk``, ``lane_data[3]`` to ``lane_data[0]``, ``lane_rst_n``. The integration notes, section West-edge pin order, say ``lane_data[0]`` comes first, which the layout does not do.

With one pin moved 2 um in a copy of the DEF, ``make handoff-west-pins`` failed as it should::

   -     - 3327.660
   +     - 3329.660
   failed: doc/west_pins.rst differs from the routed top's pins

The script itself stopped on a DEF with ``lane_rst_n3`` moved 5 um into the die ("not on the west edge") and on one with ``lane_data2[2]`` wired to ``u_part1`` ("reaches u_part1/lane_data[2], not u_part2/lane_data[2]").

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make handoff`` from scratch (layouts current)
     - 4 min 24 s
   * - Flat functional timing and Gray buses, slow and fast
     - 3 min 13 s
   * - Lane latency
     - 2 min 5 s
   * - LEF and Liberty, six sessions
     - under 20 s
   * - Hand-off constraints, two sessions
     - 20 s
   * - ``make handoff`` with nothing changed
     - 2.4 s
   * - ``make handoff-sdc-check``
     - 1 min 10 s

Not built or not checked
------------------------

- The views were not given to sign-off. Whether the top's LEF and Liberty agree with its layout is checked by nothing here.
- The corner parasitics scale one extraction. Sign-off's own extraction of the partition is 25% smaller as a file, and the two were not compared net by net.
- The timing model leaves out exceptions given with ``-through`` or ``-to`` (the router warns of it), so the top's views may be too tight on the paths through ``u_partN/core_rst_n``.
- The Gray-bus and flat reports are the project's own rules. They time each level's extraction as it is at both corners, not the hand-off's corner parasitics. The lane latency comes from simulation and has no corner.
- The hand-off constraints name registers inside ``trk_top``. They serve a timing run on the routed netlist, not one that takes the top as its Liberty model.
- Every change of the top's floorplan or pins fails ``make handoff`` until the west-edge table is generated again and committed.
- Our first run also ran the partition's synthesis again, because a design file had changed in the work tree. Its netlist came out the same, so no later stage ran.
