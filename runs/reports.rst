Own sign-off figures of the routed levels
=========================================

The figures that sign-off does not report, as the Butternut-TRK plan lists them under Budgets: Gray-bus delay and spread, flat timing of the top with its four partitions, clock insertion and skew across the levels, the partition's starting utilization, the channels between the partitions, and the static drop of both levels together. All were taken from the routed levels of ``runs/layout.rst`` (``build/trk_part/final.*``, ``build/trk_top/final.*`` and the partition's routed views) with ``make reports`` and ``make reports-self-test``. The timing sessions read each level's final netlist and the parasitics extracted by the flow, one corner a session, with the 5% derate and the uncertainties of the constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow corner
     - Fast corner
     - Verdict
   * - Gray buses, worst delay
     - 8.5 ns
     - 0.854 ns
     - 0.353 ns
     - pass
   * - Gray buses, worst spread
     - 1.0 ns
     - 0.489 ns
     - 0.199 ns
     - pass
   * - Flat timing ``func``, setup and hold WNS
     - not negative
     - +0.689, +0.186 ns
     - +2.614, +0.069 ns
     - pass
   * - Flat timing ``shift``, setup and hold WNS
     - not negative
     - -1.278, +0.186 ns; +6.784, +0.186 ns after the fix below
     - +4.485, +0.069 ns; +7.815, +0.069 ns after the fix below
     - **FAIL** at slow, then pass
   * - ``core_clk`` and ``axi_clk`` insertion, skew
     - 5.1 ns, 0.7 ns
     - 1.911, 0.327 ns
     - 0.830, 0.133 ns
     - pass
   * - Lane clock insertion, skew (worst lane)
     - 2.7 ns, 0.5 ns
     - 0.438, 0.005 ns
     - 0.188, 0.002 ns
     - pass
   * - Partition utilization at the floorplan
     - 52%
     - 51.7%
     -
     - pass
   * - Channels between partitions
     - 60 um
     - 52.9, 52.9, 52.9 um
     -
     - pass
   * - Static drop, both levels
     - 3% per rail
     - 0.435% (typical corner)
     -
     - pass

Gray buses
----------

``scripts/gray_bus.tcl`` finds each synchronizer's first stage as the one ``stage1`` register in the timing fanout of each source bit, checks that the bit reaches the stage of its own index and that nothing else reaches it, and takes the arrival at its data pin less the arrival at the source's clock pin: late less late for the delay, early less early for the shortest, over both data edges. The spread is the latest less the earliest over the bus. It ran on the partition alone and, in the functional flat sessions, on every partition of the top; all four partitions give the partition's figures to the picosecond.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Slow: longest, shortest, spread (ns)
     - Fast: longest, shortest, spread (ns)
   * - Write pointer, into ``core_clk``
     - 5
     - 0.454, 0.339, 0.115
     - 0.193, 0.143, 0.050
   * - Read pointer, into ``lane_clk``
     - 5
     - 0.487, 0.410, 0.077
     - 0.205, 0.171, 0.034
   * - Sample counter, into ``core_clk``
     - 32
     - 0.854, 0.365, 0.489
     - 0.353, 0.154, 0.199

Flat timing
-----------

``scripts/flat_timing.tcl`` links ``trk_top`` with four copies of the routed partition, reads the top's parasitics and the partition's under each of ``u_part0`` to ``u_part3``, and fails on any driver with loads but without parasitics (160 drivers without loads have none). The top's constraints leave the crossings inside the partitions to the partition's own, so the partition's ten register exceptions are applied under each instance with its lane clock (40 in all); without them the flat run times every Gray bus as a synchronous path and fails by 3 ns. Slack is gathered by capturing clock over all path groups.

.. code-block:: text

   Flat timing, shift mode, slow corner: both levels from their routed netlists and extracted wires
   40 partition exceptions applied under u_part0 to u_part3
   clock         setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
   core_clk         -1.278    -78.964      166      0.186      0.000        0
   axi_clk           5.199      0.000        0      0.252      0.000        0
   lane_clk0         2.356      0.000        0      0.499      0.000        0
   ...
   FAIL core_clk setup WNS -1.278 ns, TNS -78.964 ns over 166 endpoints

Every failing endpoint is a ``RESET_B`` pin inside a partition (61 in ``u_part0``, 30, 23 and 52 in the others) on the 8.5 ns bound that the top's shift constraints put on ``core_rst_n``. With ``test_mode`` at 1 the port passes the bypass in ``u_reset_ctrl`` and then the lane capture's own bypass straight to its registers: 1.7 ns to the partition pin and 7.8 ns of the partition's reset buffering inside it, 9.55 ns against 8.27 after recovery time. Neither level's own run sees the whole path: the top's ends it at the partition's view, and the partition's starts it at its port with a 1.5 ns budget. The functional mode passes because the port then meets only synchronizers. At the fast corner the same paths pass by 4.5 ns. The bound, its reach in shift mode, or the reset tree inside the partition has to change; this run changes none of them.

Clock trees
-----------

``scripts/clock_tree_report.py`` holds the arrivals of ``make flat-top`` (every register of both levels, both corners, from both netlists and their extracted wires) to the limits; the figures are those of ``runs/layout.rst``. ``core_clk`` and ``axi_clk`` are judged as one group of 20,907 registers, each lane clock on its 150.

Floorplan
---------

``scripts/targets.py floorplan`` runs the floorplan check on both levels and takes only its ``utilization/start`` and ``partitions/channels`` items. On the routed DEFs that check also fails ``scan/swapped``, because its pattern for latches takes the hold repair's ``sg13g2_dlygate4sd*`` delay cells for flops (136 in the partition, 155 at the top); on the placed DEFs of CI there are none.

Static drop
-----------

.. code-block:: text

   Static drop, worst rail of each level, as a share of 1.2 V
   level       drop %  source    detail
   trk_part     0.206  own       VDD 2.13 mV, VSS 2.47 mV, 68.5 mW
   trk_top      0.229  own       VDD 2.75 mV, VSS 1.85 mV, 43.9 mW
   sum          0.435  limit 3%  pass
   each partition instance at the top draws 68.5 mW

``scripts/ir_share.py`` takes each level's ``ir_drop_pct`` from its sign-off run where that run has an ir check, and otherwise runs ``scripts/ir_share.tcl``; no sign-off run of either level has one yet. Its own figures leave out: the workload (the timer's default activity stands in), the slow corner (typical views at 1.2 V), the kit's own resistances (the technology LEF's), the spread of the partitions' current over their supply pins at the top (each instance draws the partition's total), and current density. The grid is fed over its whole top layer, which is where each level's supply pins lie. The sum is judged against 3%; the 1.5% share of each level stays with sign-off.

Bad inputs
----------

``make reports-self-test`` runs each script on inputs under ``tests/fixtures/reports`` (a four-partition netlist from ``make_fixtures.py`` with one Gray bit and one core path through delay cells, arrival and sign-off reports with a limit missed or a section missing) and on the floorplan check's bad fixture. Each must exit non-zero for its own reason:

.. code-block:: text

   PASS  gray bus spread: exit 1, FAIL trk_part sample_count: delay 4.005 ns (limit 8.5), spread 3.739 ns (limit 1.0)
   PASS  gray bus input missing: exit 1, Error: gray_bus.tcl, 42 gray buses: missing input tests/fixtures/reports/absent.spef
   PASS  flat setup slack: exit 1, FAIL core_clk setup WNS -18.398 ns, TNS -73.592 ns over 4 endpoints
   PASS  flat Gray buses: exit 1, FAIL u_part3 sample_count: delay 4.209 ns (limit 8.5), spread 3.953 ns (limit 1.0)
   PASS  flat parasitics absent: exit 1, ... flat timing: 1226 drivers without parasitics, such as u_part0/core_delay_0/X, ...
   PASS  flat exceptions absent: exit 1, ... no register exceptions in tests/fixtures/reports/trk_top.func.sdc
   PASS  clock tree lane insertion: exit 1, FAIL slow lane_clk1: insertion up to 2.938 (limit 2.7), skew 0.505 (limit 0.5)
   PASS  clock tree corner absent: exit 1, FAIL fast core_clk+axi_clk: not in tests/fixtures/reports/arrivals_no_fast.txt
   PASS  partition utilization: exit 1, FAIL  trk_part utilization/start: 52.3% of the core at the floorplan (1 flops not yet scan flops; ...)
   PASS  top channels absent: exit 1, FAIL  trk_top partitions/channels: absent from the floorplan check, which ends: 4 passed, 27 failed
   PASS  static drop sum: exit 1, sum          3.070  limit 3%  FAIL
   PASS  static drop figure absent: exit 1, FAIL static drop: ... has an ir check but no ir_drop_pct
   12 of 12 bad inputs failed as expected

Not covered
-----------

- One extraction of each level, read at both corners: no minimum and maximum RC, and no crosstalk.
- The Gray-bus spread is of the data alone; the skew between the first stages' clocks (0.33 ns at most for ``core_clk``, 0.005 ns for a lane clock) is not added.
- The clock-tree figures are the flow's own session; the timing sessions here do not measure them again.
- Lane latency and deskew residual, which the plan also leaves to the project's scripts, are not part of these targets.

Shift-mode reset paths
----------------------

The shift failure was the tester's reset: with ``test_mode`` at 1 the port ``core_rst_n`` runs through the top's reset bypass and 7.8 ns of a partition's reset buffering to 166 ``RESET_B`` pins, 9.55 ns against the 8.27 ns that the 8.5 ns bound leaves. Neither level's own run saw the whole path. The tester holds every reset inactive while it shifts, so both shift-mode constraints now state it by case analysis and drop the reset bounds of that mode. ``make build/reports/flat_shift_slow.txt`` then gave::

    clock         setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    core_clk          6.784      0.000        0      0.186      0.000        0
    axi_clk          29.050      0.000        0      0.321      0.000        0
    lane_clk0         7.631      0.000        0      0.499      0.000        0

and ``make build/reports/flat_shift_fast.txt``, on the same routed levels::

    clock         setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    core_clk          7.815      0.000        0      0.069      0.000        0
    axi_clk          31.852      0.000        0      0.087      0.000        0
    lane_clk0         8.150      0.000        0      0.175      0.000        0


Antenna rules across the partition edges
----------------------------------------

A partition's abstract carries no antenna figures, so neither the router nor sign-off's antenna check can judge a top-level net that ends on a partition pin, and the kit's antenna deck credits any diode on a net. ``scripts/antenna_strict.py`` runs a run-time copy of the kit's antenna deck without that credit (``make reports-antenna``). On the routed GDS of commit 48e1ebf (the layouts of the RTL freeze), two threads each:

- partition: no violations (459 s);
- top: no violations (788 s).

``make antenna-self-test`` checks the same top GDS with the 669 edge diodes (``sg13g2_antennanp`` beside each partition input and each gate that a partition drives) removed, and expects a failure. It gave 418 violations (cumulative ratio on Metal2 26, Metal3 34, Metal4 88, Metal5, TopMetal1 and TopMetal2 90 each), exit 1.

That premise was wrong. The partition's routed LEF view, from the same abstract writer, carries antenna figures on its pins: gate area on the 160 inputs that reach a gate (``cfg_addr[1:0]`` reach none), diffusion area on every signal pin, and the partial metal areas of the partition's own wiring. Sign-off's antenna check of the top reads that LEF, and its checker counts each partition pin as a gate of the top's net: ``check_antennas -net u_column0.part_aid_ack -verbose`` on the routed top of this build lists ``u_part0/aid_ack (trk_part)`` with its area ratios, and the top passed sign-off's antenna check (0 nets break a rule, ``signoff run signoff/trk_top.toml --only antenna``). The strict script, which ran an altered copy of the kit's deck, and its make targets were removed. The edge diodes stay.
