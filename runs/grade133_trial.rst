Speed grade 133: values, benches and trial placement
=====================================================

The 133.3 MHz grade runs ``core_clk`` at 7.5 ns and ``axi_clk`` at 15.0 ns in release 1.1's outline, pins and floorplan. This record covers the first step: the values that follow the core clock, the benches at both periods, the grade's sign-off configurations and a trial synthesis and placement of both levels. Closure, sign-off and a release of the grade are not part of it. Figures come from the commits of this step on 2026-12-24, each run named below.

Values that follow the core clock
---------------------------------

We searched the RTL, model, benches, own scripts, constraints and fixtures for 8.503, 8503, 4.2515, 117.6, 117,600, 1,494,473,314, 2,943 and 17.006.

.. list-table::
   :header-rows: 1

   * - Where
     - Value
     - How each grade selects it
   * - ``rtl/trk_pkg.sv``
     - ``SAMPLES_PER_CORE_CYCLE``, ``DEFAULT_EPOCH_PERIOD``
     - define ``GRADE_133``, which only the grade's design descriptions set
   * - ``constraints/trk_part.func.sdc``, ``constraints/trk_top.func.sdc``
     - ``core_clk`` 8.503 ns, ``axi_clk`` 17.006 ns
     - ``GRADE`` (sign-off's mode variables, the flow's environment)
   * - ``design.json``, ``designs/*.json``, ``signoff/*_g133.limits.toml``
     - clock periods, ``bench_block_cycles`` 3,336
     - own description and locked limits per grade and level
   * - ``tb/trk_tb_pkg.sv``, ``tb/trk_top_tb.sv``, ``tb/trk_part_tb.sv``
     - ``MEASURE_CYCLES`` 2,943, the 2,943-cycle waits, deadlines and busiest-block check, the 8.503 ns default, ``EPOCH_PERIOD_RESET`` 117,600
     - cycle counts from ``+period_ns``; the epoch default from a table of the two grades by period, which stops at any other period; a missing period stops the run
   * - ``model/top.py``, ``tests/model/test_top.py``
     - ``CORE_FREQUENCY``, ``SAMPLES_PER_CORE_CYCLE``, epoch period 117,600
     - ``GRADES`` table by period (117.6 MHz, 400/3 MHz), any other period refused; tests for both grades
   * - ``tests/unit/*`` (eleven benches and four run scripts)
     - ``CORE_PERIOD`` 8.503 and ``#4.2515`` clocks, ``block_period`` 2,943, latency limit 12, word cycles 23, ``117600`` register defaults, stand-in block length 2,950
     - ``PERIOD`` (``tests/unit/grade.sh``, which adds ``-DGRADE_133`` at 7.5 ns) and ``+period_ns`` (``tests/unit/core_grade_pkg.sv``, which stops on a period that does not match the build)
   * - ``tests/lane_latency``
     - ``--period`` default 8.503, the bench's 8.503 default
     - the period of the design description given (``--design``), whose defines the RTL build takes
   * - ``tests/four_state``
     - ``CORE_PERIOD`` 8.503
     - ``+period_ns`` from the design description, whose defines the top's RTL run takes
   * - ``tests/fixtures/reports/*.sdc``
     - 8.503 and 17.006 ns
     - unchanged: inputs of the report scripts' self-test, which judge release 1.1's reports
   * - ``tests/final_netlist/run.py``
     - period from ``design.json``
     - unchanged; it reads the product's description and will need the grade's once the grade has routed netlists

``tests/scan_shift`` shifts at 40 ns on every clock and holds no core period. The model cases in ``tests/cases`` hold samples and records and use no core period (``generate.py`` takes only the aiding word from the top model), so none was regenerated and ``generate.py --check`` passes. The grade's placed report called for two more grade-only changes in the RTL, given below under the trial.

Release 1.1 unchanged
---------------------

``make layout-part layout-top layout-eco1 THREADS=8`` was run in a fresh build folder at each commit that touched the RTL, the constraints or the flow, and ``scripts/compare_builds.py`` compared the result with a build of release 1.1 (commit 9f9ddc4, clean clone). The comparison covers each level's synthesized netlist, the DEF of every stage, the routed netlists and ECO 1's DEFs and netlist, 19 files. At commit df628ea (grade values, constraints, both grade-only RTL changes and the flow's window reading) all 19 are equal:

::

   trk_part/synth.v             14476b6407288909 14476b6407288909 equal
   trk_part/final.def           de6c955d66b95f4a de6c955d66b95f4a equal
   trk_top/synth.v              61553dc8f675b891 61553dc8f675b891 equal
   trk_top/final.def            8ff2fa98b790a281 8ff2fa98b790a281 equal
   trk_top_eco1/final.def       ffd9ab14d86a35d1 ffd9ab14d86a35d1 equal
   trk_top_eco1/final.v         b615380e78203f55 b615380e78203f55 equal
   PASS: 19 files equal

The script failed, as it must, on a build folder without ECO 1 (3 files missing) and on a copy with one changed netlist (``trk_top/synth.v DIFFERS``).

The partition's sign-off configuration now takes its shared settings from ``signoff/trk_part.common.toml``, and the benches changed. A whole ``signoff run signoff/trk_part.toml -j 8`` on the product's routed partition (equal to 1.1's) at commit 40b9fe0 gave SIGNOFF PASS with 30 checks passed, mutants 26 of 30 and control 20 of 20, as at release 1.1.

Trial synthesis and placement
-----------------------------

``make trial-g133 THREADS=8`` synthesizes both levels at 7.5 ns with the grade's values, places them on release 1.1's floorplan with scan, clock gates, OCV, uncertainty and, at the top, the clock pin window, builds the partition's clock tree and reports named path groups at the slow corner (``make paths-part``, ``make paths-top``). The top is placed on the grade partition's placed views. The pictures are ``runs/grade133/trk_part.place.png`` and ``runs/grade133/trk_top.place.png``, the summaries beside them.

Area
~~~~

.. list-table::
   :header-rows: 1

   * - Partition
     - 117.6 MHz (release 1.1)
     - 133.3 MHz trial
   * - Synthesized cells
     - 30,420
     - 30,997
   * - Cells and SRAMs after synthesis
     - 741,295 um2
     - 744,180 um2
   * - Utilization at the floorplan
     - 51.7%
     - 51.9%
   * - Placed cells, cell area
     - 33,790, 562,072 um2
     - 34,522, 565,269 um2

The grade starts at 51.9% in the 1,564,946 um2 core, within the 52% of the plan. Synthesis at the shorter period used 2,885 um2 of the about 4,700 um2 of room, so no further area recovery was needed, and the floorplan check passes all 28 items on the grade's placement. The top synthesizes to 10,937 cells against 10,358; 141 of the 579 more are the registers of the grade-only changes below.

Placed timing, first run
~~~~~~~~~~~~~~~~~~~~~~~~

Slow corner, clocks ideal, wires estimated from placement. The aim is about 5% of the period, -0.375 ns.

::

   trk_top  worst setup paths, one an endpoint
     -0.724  18 cells  9 buffers  u_axi_regs.request_address[3] -> u_top_regs.read_data[31]
     -0.569  18 cells  9 buffers  u_axi_regs.request_address[3] -> u_top_regs.read_data[27]
     -0.491  11 cells  8 buffers  meas_ready -> u_meas_collector.meas_data[45]
     -0.317  17 cells  6 buffers  meas_ready -> u_meas_collector.meas_count[20]
   deskew
     -0.047  33 cells  0 buffers  u_deskew_ctrl.lane[1] -> u_deskew_ctrl.sum[47]

Two groups missed the aim, and both are wire between places that the floorplan fixes:

- ``meas_ready`` enters at the south end of the east edge (y = 70.6 um). The collector sits under the north SRAMs (y = 2,270 to 2,300 um), so four ``buf_16`` repeaters take 0.97 ns before any logic, and the ready then feeds the queue's data enables, the fill level and the 32-bit record count in the same cycle.
- ``axi_clk`` to ``core_clk``: a top register read was decoded in one core cycle from the address held by the AXI side under the AXI pins (y = 3,765 um) and muxed into ``u_top_regs.read_data`` 1.2 mm to the south (y = 2,548 um); 1.71 ns of the path are the first three repeaters.

Grade-only RTL changes
~~~~~~~~~~~~~~~~~~~~~~

Both are under ``GRADE_133`` and leave the product's netlists equal (above).

- ``rtl/meas_collector.sv``: a skid stage at the measurement port. ``meas_ready`` reaches only the enables of the port and skid registers, the queue sees the registered ready ``!skid_valid``, and records are counted at the port one cycle late. The port keeps its valid and ready rules.
- ``rtl/top_regs.sv``: a top register read holds ``request_address[11:2]`` for a cycle in the core domain (state ``READ``) and is answered a cycle later. The AXI side waits for the answer in any case.

Placed timing with the changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group (slow corner)
     - 1.1 placed, 8.503 ns
     - Trial, first run
     - Trial, with the changes
   * - Top, worst ``core_clk``
     - +0.319
     - -0.724
     - +0.154 (column 3's reset stage to ``u_part3/core_rst_n``)
   * - East input ``meas_ready``
     - +0.559
     - -0.491
     - +0.427 (to ``skid_data[5]``)
   * - East inputs ``aid_valid``, ``aid_data``
     - not listed
     - not listed
     - +0.534, +1.352
   * - East outputs ``meas_data``, ``meas_valid``, ``aid_ready``
     - not listed
     - +0.445
     - +0.657, +0.854, +1.604
   * - Deskew arithmetic
     - +0.477
     - -0.047
     - +0.258 (``reference_lane[0]`` to ``offset[46]``, 34 cells)
   * - ``axi_clk`` to ``core_clk``
     - +0.319
     - -0.724
     - +1.059
   * - ``core_clk`` to ``axi_clk``
     - +3.070
     - +2.675
     - +1.911
   * - Partition, worst ``core_clk``
     - +0.927
     - +0.192
     - +0.192 (unchanged RTL)
   * - History SRAM read
     - +1.197
     - +0.192
     - +0.312 after the partition's clock tree

Release 1.1's placed column is its own top and partition at 8.503 ns without the window (``make paths-part`` and ``paths-top`` on its build). Every group of the trial now has positive placed slack. The deskew arithmetic keeps +0.258 ns and ``aid_valid`` +0.534 ns, so they get no pipeline stage or skid buffer.

Partition
~~~~~~~~~

::

   worst setup paths, one an endpoint
     0.192   u_loop_update.u_smoother.u_history.u_macro/A_DOUT[13] -> u_history.read_data[13]   (ten history bits, 0.192 to 0.196)
   worst setup paths not from the history SRAM
     0.325  23 cells  0 buffers  u_lane_capture.u_sample_count_sync.stage2[31] -> u_lane_capture.u_position.count_binary[5]
     0.436  23 cells  2 buffers  meas_ready -> u_loop_update.u_record.drop_count[31]
     0.512  22 cells  0 buffers  u_lane_capture.u_sample_count_sync.stage2[31] -> u_lane_capture.u_position.count_binary[6]
     0.518  22 cells  2 buffers  meas_ready -> u_loop_update.u_record.drop_count[30]
     0.554  23 cells  3 buffers  meas_ready -> u_loop_update.u_record.drop_count[29]

The history SRAM reads in 6.38 to 6.52 ns at the slow corner, so its read path stays the partition's worst. After the partition's clock tree (``make paths-part REPORT_STAGE=4_cts``) it keeps +0.312 ns: the SRAM's clock pin arrives at 1.117 to 1.263 ns and its read register's at 1.281 to 1.450 ns, so the tree makes the SRAM's clock 0.16 to 0.19 ns early and not late. The tree's setup repair leaves +0.312 ns on ``core_clk`` and +0.100 ns of hold at the fast corner.

``make equiv-part GRADE=g133`` proves the grade's placed partition, scan held off, equal to the grade's RTL (the reference is written with the description's ``GRADE_133``).

Benches at both periods
-----------------------

``signoff run CONFIG --only bench`` passed every run of both benches, the product's configurations at 8.503 ns on the product's RTL and the grade's at 7.5 ns on the grade's RTL with both grade-only changes. Simulation time of all runs together, as sign-off reports it (``rtl_simulation_s``), on a machine that was running other jobs:

.. list-table::
   :header-rows: 1

   * - Bench
     - 8.503 ns
     - 7.5 ns
   * - Top, 12 runs
     - 27.7 to 32.5 s
     - 34.6 s
   * - Partition, 11 runs
     - 27.4 to 38.3 s
     - 34.1 to 37.5 s

The partition's runs come within 2 s of the 40 s limit when the machine is loaded. The busiest block takes 2,891 core cycles at both periods, since the correlator's schedule is counted in cycles, against 2,943 and 3,336.

``make periods`` runs, at each period, the unit benches (about two minutes each), the lane-latency test and the four-state run of the top on the RTL, and once the model tests and the failing case below. Lane latency on the RTL is 11.87 core cycles from the last lane of a word and 13.48 from a lane's own pin (lane 2) at 8.503 ns, and 12.26 and 14.06 at 7.5 ns, against 18. At 7.5 ns two unit benches first failed on races of their own. ``lane_part_tb`` compared a block number at an arbitrary time after its read loop and now records it at every ``block_ready``. ``top_release_tb`` counted a lane that fell in the cycle the others became ready as ready at once, where the RTL clears its flag a cycle later. Neither was an RTL fault, and each bench still catches its planted faults at both periods.

DR-18 failing case
------------------

``+test=deskew +ppm=0 +seed=2`` now ends with a trailing case: lanes 1 to 3 trail the reference by 0.46, 0.445 and 0.455 sample. ``tests/grade_values/run.py`` builds the top bench and the partition bench at 7.5 ns, each with and without ``GRADE_133``:

::

   trk_top_tb with GRADE_133, +test=deskew +ppm=0 +seed=2 +period_ns=7.5: as expected: BENCH PASS
   trk_top_tb without GRADE_133, +test=deskew +ppm=0 +seed=2 +period_ns=7.5: as expected: BENCH FAIL,
     the trailing case failing on lanes [1, 2, 3] (0 residual errors)
       ERROR: 486533.500 ns trailing: lane 1 LANE_FRAC 31375 is -0.0613 sample from the true fraction 0.5400
       ERROR: 486683.500 ns trailing: lane 2 LANE_FRAC 32488 is -0.0593 sample from the true fraction 0.5550
       ERROR: 486833.500 ns trailing: lane 3 LANE_FRAC 31731 is -0.0608 sample from the true fraction 0.5450
   trk_part_tb without GRADE_133, +test=deskew +part=0 +ppm=-100 +seed=7 +period_ns=7.5: as expected: BENCH FAIL
       ERROR: 373534.750 ns lane position 2280 + 27553/65536 is 0.0811 sample off the first measurement's offset
   GRADE VALUES PASS

With the product's step the gaps are measured at about 0.52 sample, so each trailing lane takes the far neighbour, the one-sample residual that DR-18 describes. The bench's tie band, within 1/16 sample of the half (0.4375 to 0.5625), allows either neighbour there, and a step 13.4% long pushes a gap past the half only if it is above 0.441 sample, inside the band. So no gap outside the band can show the residual, and the run fails on ``LANE_FRAC`` instead (0 residual errors reported). The script passes only on this pattern and fails on any other outcome.

Grade configurations
--------------------

``signoff run --only lock,design,bench,coverage,mutants -j 4`` on the RTL and benches of commit fa71d49:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Mutants, all / control
     - Coverage, lines / branches
   * - ``trk_part_g133``
     - PARTIAL, all five groups pass
     - 26 of 30 / 20 of 20
     - 99.0% / 97.5%
   * - ``trk_top_g133``
     - FAIL on mutants, before its pending row
     - 24 of 30 / 20 of 20; 25 of 30 with the second history run
     - 99.2% / 97.5%
   * - ``trk_part`` (release 1.1's)
     - bench, coverage and mutants pass
     - 26 of 30 / 20 of 20
     - 99.0% / 97.5%
   * - ``trk_top`` (release 1.1's)
     - OPEN on mutants
     - 25 of 30 / 20 of 20, the same five survivors
     - 99.1% / 97.5%

The grade's top draws the product's survivors 1, 9, 12 and 20 again (its 1, 8, 11 and 19) and two of its own. Survivor 12 is in the grade's top-register read. With ``request_write`` stuck at 0 a top-register write passes through the read state, so it is answered one core cycle later and leaves the register's value in ``s_axi_rdata`` while RVALID is low, neither of which the interface defines. Survivor 36 inverts bit 21 of ``SLOPE_THRESHOLD`` in partition 1's slope compare, which only a history run of that partition reaches, and the top's history run tracks lanes 0 and 3. A second history run, ``+test=history +case=history_mid`` on lanes 1 and 2 (``tests/cases/history_mid``, whose generator checks that inverting bit 21 of either partition's threshold changes at least one restart decision in the model), was then added to the top's extra bench. With it the grade's top catches 25 of 30, control 20 of 20, survivor 36 caught by the new run; the product's top stays at 25 of 30 and 20 of 20 with the same five survivors (``--only bench,coverage,mutants -j 4``, 2,228 s and 1,923 s). The new run takes about 41 s at either period. ``signoff/pending`` holds ``trk_top_g133:mutants`` with these figures.

Continuous integration runs ``lock,design,bench`` of both grade configurations besides the product's checks.

Not done or not run
-------------------

- No layout of the grade past placement, the partition's clock tree aside: no routing, extraction, sign-off timing, flat timing, hold or drop.
- The top was placed on the grade partition's placed views, not on routed ones.
- Placed timing uses ideal clocks and placement parasitics. Release 1.1's placed figures read up to 0.7 ns worse than its routed ones on the same paths (``axi_clk`` to ``core_clk``: +0.319 placed against +1.042 routed).
- No hold figure for the window between ``core_clk`` and ``axi_clk`` at 7.5 ns, which needs the top's clock tree.
- The deskew runs on a routed netlist and the scan-shift, four-state and lane-latency runs on netlists were not run for the grade, which has none.
- At 7.5 ns and +100 ppm a sample is 3.2581 core cycles, close to 101/31, so the lane position's error spreads to a standard deviation of 0.0033 sample (0.0003 at 8.503 ns), and the unit bench's lane-to-lane errors reach -0.0072 to +0.0092 sample against its limit of 0.01. This is a weakness of the grade, listed here and in the test plan.
- Survivor 12 of the grade's top has no better test; it changes only what the interface leaves free.
