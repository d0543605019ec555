Hand-off views for chip integration
===================================

``make handoff`` builds what chip integration needs to place ``trk_top`` as a hard block, from the routed databases of both levels, into ``build/handoff``. Nothing there is committed. We ran it with ``THREADS=4`` on the closing layouts of commit ea310c2 (work tree with uncommitted changes, so the manifest says ``dirty``). The folder still held the views of the earlier layouts, all older than these, so every file was built again, while no synthesis or layout stage ran. It took 5 min 53 s with four threads a session, and 2.1 s when run again with nothing changed.

What is built
-------------

- Both GDS files are the flow's own. The rule checks that each has one top cell, that ``trk_top`` places ``trk_part`` four times and that the partition cell holds its own layout.
- The LEF abstracts are written with ``write_abstract_lef -bloat_occupied_layers`` in the slow-corner session, as for the partition's routed views. Each has every signal pin, ``VDD`` and ``VSS`` (TopMetal1 in the partition, TopMetal2 in the top) and obstructions over every layer that it uses.
- The Liberty views come from ``write_timing_model``, one corner a session, on constraints without ``set_driving_cell``, each on its own corner's parasitics. The top's model is built on its routed netlist with the hand-off's partition views. The partition's typical view equals the flow's routed view byte for byte.
- ``trk_top.v`` holds the routed ``trk_part`` module ahead of the routed ``trk_top``. The rule checks that each netlist defines its module alone and that the top has four partitions.
- Sign-off extracts once and reads the capacitance 12% high at the slow corner (maximum RC) and 12% low at the fast one (minimum RC), with resistance unchanged. Its corner files of the partition differ only in ``*C_UNIT`` (1.12, 1 and 0.88 pF). We scale every capacitance of each level's own extraction by the same factors, and keep 1 pF as the unit, which every reader takes.
- The two SDC files are written by ``write_sdc`` from a timing session of the routed top with the slow and fast corners loaded, after the tree and with the parasitics read first. Every port budget then names its reference register, so the files source nothing. ``set_driving_cell`` is written without ``-library``, because the slow library is not loaded at the other corners. The rule fails if ``source``, ``at_mean_arrival`` or the path of sign-off's constraint library is left in.
- The reports are those of ``make reports-gray``, the flat functional timing at slow and fast (which writes the Gray buses across the levels) and ``make lane-latency``.
- ``west_pins.rst`` is generated again and compared with the committed west-edge pin table (see below).

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
   * - ``trk_top/trk_top.gds``
     - 78,037,650
   * - ``trk_top/trk_top.lef``
     - 163,044
   * - ``trk_top/trk_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 888,622, 895,865, 898,474
   * - ``trk_top/trk_top.v``
     - 6,662,720
   * - ``trk_top/trk_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 31,802,921, 31,816,617, 31,824,705
   * - ``trk_top/trk_top.func.sdc``, ``trk_top.shift.sdc``
     - 141,314, 138,375
   * - ``trk_part/trk_part.gds``
     - 48,800,240
   * - ``trk_part/trk_part.lef``
     - 137,187
   * - ``trk_part/trk_part_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 1,034,967, 1,053,426, 1,061,158
   * - ``trk_part/trk_part.v``
     - 4,589,133
   * - ``trk_part/trk_part_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 53,084,692, 53,104,892, 53,108,923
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
     - 4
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
     - 0.4862
     - 0.4862
     - 0.2234
     - 0.2234
     - 0 of 666
   * - ``func``
     - fast
     - 2.6778
     - 2.6778
     - 0.0240
     - 0.0240
     - 0 of 666
   * - ``shift``
     - slow
     - 27.7488
     - 27.7488
     - 0.2234
     - 0.2234
     - 0 of 666
   * - ``shift``
     - fast
     - 29.1305
     - 29.1305
     - 0.0240
     - 0.0240
     - 0 of 666

The check took 1 min 1 s. These sessions read the hand-off's corner parasitics and the partition's Liberty views, so their slacks differ from those of the flat timing. The worst hold, +0.0240 ns at the fast corner, lies in the ``core_clk`` group, below the flat timing's +0.050 ns at the minimum RC. With one budget changed in a copy of the hand-off constraints (``aid_data[0]``, ``-max`` 4.30 to 4.31 ns), the functional check failed as it should, although no worst slack moved::

   func   slow           0.4862          0.4862        0.2234         0.2234       666       1
   func   fast           2.6778          2.6778        0.0240         0.0240       666       1
   FAIL func slow setup from:aid_data[0]: project 2.3193, hand-off 2.3093
   FAIL func fast setup from:aid_data[0]: project 3.297, hand-off 3.287
   sdc check: 2 slacks differ by more than 1 ps

One limit of the hand-off constraints should be known. ``at_mean_arrival`` picks the reference register nearest the mean at every loaded corner, while sign-off times one corner a session and may pick another. We timed the routed top that way too, one corner a session, with both sets of constraints. The hand-off constraints then moved the port paths of the east interface and of the ``core_clk`` scan chains by up to 1.5 ps at slow and 1.0 ps at fast, and the shift-mode ``core_clk`` group's setup at slow by 1.4 ps (28.7048 against 28.7062 ns). No worst slack and no AXI port moved by more than 1 ps. The tightest port path, a hold at fast from ``s_axi_araddr[12]``, has 0.1025 ns of slack in the check above.

The lane budgets in shift mode no longer differ between sessions. In the earlier layouts the project's shift constraints took them, and those of ``scan_in`` and ``scan_out`` 4, 9, 14 and 19, from the mean arrival. A plain timing session then counted them from the partitions' ``lane_clk`` pins, while sign-off, which finds no lane register in the top, counted them from the clock at the pin, 15 to 45 ps apart. The project's constraints now give these budgets with ``-clock lane_clkN`` alone in both modes, as the functional lane inputs are given, and the hand-off constraints carry them in the same form with no reference register. The check above agrees in both modes, and in the sessions of one corner each no lane port and no port of the lane chains differs.

West-edge pin table
-------------------

``scripts/west_pins.py`` reads the top's routed DEF, the kit's cell LEF (for the pin directions) and the functional constraints (for the lane data budgets). It follows each lane pin's net through buffers and antenna diodes to the partition pin, and stops on any other cell, on a pin off the west edge, and on a pin that reaches another partition or another pin than its own. The committed table is the one generated from the layouts then in the build. ``make handoff`` generates it into ``build/handoff`` and fails on any difference.

From the north, each lane's pins lie in the order ``lane_clk``, ``lane_data[3]`` to ``lane_data[0]``, ``lane_rst_n``, as the integration notes (section Outline and pins) now give it. The committed table matches these layouts.

With ``lane_data0[1]`` moved 2 um north in a copy of the DEF, ``make handoff-west-pins`` failed as it should::

   -     - 3282.300
   +     - 3284.300
   failed: doc/west_pins.rst differs from the routed top's pins

On the earlier layouts the script itself stopped on a DEF with ``lane_rst_n3`` moved 5 um into the die ("not on the west edge") and on one with ``lane_data2[2]`` wired to ``u_part1`` ("reaches u_part1/lane_data[2], not u_part2/lane_data[2]").

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make handoff``, every file built again (layouts current)
     - 5 min 53 s
   * - GDS, netlists and corner parasitics
     - 15 s
   * - LEF and Liberty, six sessions
     - 11 s
   * - Hand-off constraints, two sessions
     - 28 s
   * - Flat functional timing and Gray buses, slow and fast
     - 2 min 51 s
   * - Lane latency
     - 2 min 7 s
   * - ``make handoff`` with nothing changed
     - 2.1 s
   * - ``make handoff-sdc-check``
     - 1 min 1 s

Not built or not checked
------------------------

- The views were not given to sign-off. Whether the top's LEF and Liberty agree with its layout is checked by nothing here.
- The corner parasitics scale one extraction. Sign-off's own extraction of the partition is 25% smaller as a file, and the two were not compared net by net.
- The timing model leaves out exceptions given with ``-through`` or ``-to`` (the router warns of it), so the top's views may be too tight on the paths through ``u_partN/core_rst_n``.
- The Gray-bus and flat reports are the project's own rules. They time each level's extraction as it is at both corners, not the hand-off's corner parasitics. The lane latency comes from simulation and has no corner.
- The hand-off constraints name registers inside ``trk_top``. They serve a timing run on the routed netlist, not one that takes the top as its Liberty model.
- Every change of the top's floorplan or pins fails ``make handoff`` until the west-edge table is generated again and committed.
- The script's own failure runs on a pin off the edge and on a pin wired to the wrong partition were not repeated on these layouts.

Closing run
-----------

``make signoff`` on a clean checkout of commit feff563 (release 1.0) built the hand-off again from scratch on the same layouts: 28 files and the manifest, which names commit feff563 as ``dirty`` because the recording run had rewritten ``runs/signoff.csv`` and the worst-path record in the clone before the hand-off ran. ``make handoff-sdc-check`` then found every one of the 666 compared slacks of each mode and corner equal::

    mode   corner  project setup  hand-off setup  project hold  hand-off hold  compared  differ
    func   slow           0.4862          0.4862        0.2234         0.2234       666       0
    func   fast           2.6778          2.6778        0.0240         0.0240       666       0
    shift  slow          27.7488         27.7488        0.2234         0.2234       666       0
    shift  fast          29.1305         29.1305        0.0240         0.0240       666       0
    sdc check: every slack agrees within 1 ps
