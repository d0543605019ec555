Butternut-TRK design review
===========================

The plan was reviewed against the requirements before design work, by working concrete cases through it. A second review of the plan added cases DR-12 to DR-17, and the review of the 133.3 MHz speed grade cases DR-18 to DR-24. Each row gives the failing case, its severity, the fix now in the plan, and the test or run that covers it. Bench runs are named by their plusargs (the test plan lists them).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Lane 1 lags lane 0 by 0.6 sample. A strobe in the last 9.8 ns of lane 0's sample sees both counts include their latest edge, so equal indices are paired although lane 1's previous sample is nearer. One integer count carries no sub-sample phase.
     - serious
     - Each partition measures its lane's position at the strobe to 2^-16 sample from the times of 1,024 counter changes; deskew rounds by a fixed rule with a stated tie band of 1/16 sample.
     - ``+test=deskew +ppm=0``, ``+test=deskew +ppm=100``, deskew on the final netlist
   * - DR-02
     - Lanes 0 and 1 are 4 ns apart. A core edge between the two pointer arrivals writes word n one cycle apart in the two lanes, and the difference wanders as the lanes drift.
     - serious
     - Common release: ``word_ready`` from each lane, ``word_release`` to every participating lane through equal registers, so word n is written in the same cycle everywhere, 13 cycles after the last lane's pin.
     - ``tests/lane_latency``
   * - DR-03
     - Channel 0 dumps in block k. Its state for block k+1 is already prefetched; the loop writes new rates to the SRAM, slot 0 runs on the stale copy and writes all words back over the update.
     - serious
     - One writer per state word; the correlator writes back only its own words; loop writes of the rates are forwarded into the shadow copy; rates change only at block boundaries.
     - ``+test=tracking`` (channels 0 and 15 dump in one block), ``+test=workload``
   * - DR-04
     - An L1 channel at +3 kHz Doppler got 1.95 chip/s of code rate from the ratio instead of 1,023,001.95 chip/s.
     - serious
     - Code rate is the nominal chip rate plus (carrier rate minus ``IF_RATE``) times the ratio plus the DLL output.
     - ``+test=tracking`` (+/-5 kHz, aided)
   * - DR-05
     - Lane 2's reset alone jumps its write pointer to zero while the core side still reads; the synchronizer can catch a mixed value and the core sees a fill of 18 in a 16-entry buffer.
     - serious
     - Buffer reset is the OR of both resets, asserted in both domains and released through a synchronizer in each; ``lane_up`` stays low until both sides are out of reset; only that lane is aligned again.
     - ``+test=lane_reset``, ``+test=all_resets``
   * - DR-06
     - An AXI reset 0.1 ns before the core edge that takes a write stores a corrupt value; a core reset alone lets writes be answered OKAY and lost; separate core synchronizers release a cycle apart.
     - serious
     - One core reset synchronizer, fanned out through as many registers as ``epoch_strobe``; AXI reset synchronized for assertion and release; ready signals low while either domain is in reset.
     - ``+test=axi_reset``, ``+test=core_reset``, ``+test=all_resets``
   * - DR-07
     - A column sized by cells alone (about 145 um) has about 650 vertical tracks against about 450 nets across the cut between partitions 0 and 1.
     - serious
     - Record and read-back buses chained through the column stages, write and aiding buses shared, column started at 300 um and set from global route congestion.
     - top global route with its congestion map (run records)
   * - DR-08
     - The crossing constraints used an option that the timer lacks, and the read pointer into the lane domain had no bound.
     - moderate
     - ``set_max_delay 8.5 -ignore_clock_latency`` with ``set_false_path -hold`` in both directions on both pointers, the counter, the buffer entries, the buffer reset and the lane-running flag.
     - early sign-off in CI, Gray-bus report
   * - DR-09
     - At +100 ppm the code period is 40,924.1 samples, so a dump counted in samples walks across the code epoch and, on L5, across NH sign changes.
     - moderate
     - Dumps close at the channel's own code epoch; ``DUMP_LEN`` counts code periods.
     - ``+test=tracking`` (L5 at +100 ppm, epochs inside words)
   * - DR-10
     - Lanes released 1 ms apart differ by 40,920 samples, beyond a 12-bit offset.
     - moderate
     - 32-bit block start index ``dsk_base``.
     - ``+test=deskew_return``
   * - DR-11
     - A ratio register's reset default is the same in all four copies of the one hardened partition, so two partitions come up with the other band's ratio.
     - moderate
     - Band is a per-channel field; channels leave reset disabled; the ratio is a constant chosen by the band.
     - ``+test=tracking`` (L1 and L5 in one partition), ``+test=core_reset``
   * - DR-12
     - Lane 3 returns while lanes 0 to 2 run. Release waits for every lane that is up, so it stops until lane 3 is measured a block later; the running lanes' buffers overflow after about 69 cycles.
     - serious
     - A lane joins the release only from the first word of its first block ``k_s``, which deskew sets at least a block ahead.
     - ``+test=deskew_return``
   * - DR-13
     - Lanes at 0.0, +0.4 and -0.4 sample. The reference lane returns at +0.3; whichever lane is taken as reference, one lane's held offset is a sample off.
     - serious
     - Every aligned lane keeps the reference instant as its own fraction ``d_L``; a returning lane is aligned to that instant through any aligned lane.
     - ``+test=deskew_return``
   * - DR-14
     - After a lane reset the channels resume on stale code phases, at least 1,024 samples off, and the smoother sends the results as normal records.
     - serious
     - Losing the lane disables every running or armed channel of the partition with lane lost set; no records follow until software starts them again.
     - ``+test=lane_reset``
   * - DR-15
     - A channel cannot start at an acquired code phase, and a start that means "next block" lands a block late if the write is slow.
     - serious
     - Start command with code generator states, NCO phases, symbol index and the global block at which they hold; a start that arrives late is flagged and the channel stays disabled.
     - ``+test=start``
   * - DR-16
     - ``DUMP_LEN`` = 2 on an L5 I5 channel: NH10 ``0000110101`` taken in pairs gives two cancelling dumps in five.
     - serious
     - NH sign removed per code period; multi-period dumps close at symbol boundaries.
     - ``+test=tracking`` (``DUMP_LEN`` 2 on I5 and Q5)
   * - DR-17
     - A core reset alone clears an accepted partition read on its way, so RVALID never comes; an accepted write is lost and may still get OKAY; a data beat can be taken during reset.
     - serious
     - An access interrupted by a core reset is answered with SLVERR and any late answer dropped; ``s_axi_wready`` is low during either reset too.
     - ``+test=core_reset``
   * - DR-18
     - At 7.5 ns the product's ``SAMPLES_PER_CORE_CYCLE`` (1,494,473,314, for 117.6 MHz) makes each core cycle 13.4% too long in samples, so a lane's gap to the reference is measured 13.4% large, and a lane 0.46 sample behind the reference is rounded to a one-sample residual. The 1 ms epoch default of 117,600 cycles is 0.88 ms.
     - serious
     - Each grade's build selects its values from ``trk_pkg`` under ``GRADE_133`` (1,318,125,463 and 133,333 at 7.5 ns), and the model takes the core period. The product elaborates as before.
     - ``+test=deskew +ppm=0`` with lanes 0.445 to 0.46 sample behind the reference; ``tests/grade_values/run.py`` (``make periods``), which must see it fail at 7.5 ns without the define and pass with it. Without the define each lane takes the far neighbour, a one-sample residual, which the tie band (within 1/16 sample of the half) allows, so the run fails on the lanes' ``LANE_FRAC``, 0.059 to 0.061 sample off
   * - DR-19
     - The benches, the model and the own scripts count 2,943-cycle blocks and default to 8.503 ns. At 7.5 ns a block is 3,336 cycles, so waits end early, deadlines fall short and the busiest block is judged against 117.6 MHz.
     - serious
     - Every cycle count follows the period given (+period_ns, or the design description's clock), and the grade constants come from a table of the two grades keyed by that period, which refuses any other.
     - Every run of both testbenches in the product's and the grade's configurations; ``make periods`` (unit benches, model tests, lane latency and four-state runs at both periods)
   * - DR-20
     - An RTL change made for the grade and applied to both would change the RTL frozen at ECO 1's start, so release 1.1 would no longer rebuild as released.
     - serious
     - A grade-only difference is selected by ``GRADE_133`` and needs a reason from a review, a failing test or the grade's placed report. The product's synthesized netlists and every stage's DEF, ECO 1's included, are compared by SHA-256 with a build of release 1.1.
     - ``scripts/compare_builds.py`` on a fresh build at each commit that touched the RTL, the constraints or the flow (``runs/grade133_trial.rst``)
   * - DR-21
     - On 1.1's layout the east input ``meas_ready`` keeps +0.833 ns at 8.503 ns, so -0.170 ns at 7.5 ns; the time is wire from the fixed pin to the collector under the north SRAMs. ``axi_clk`` to ``core_clk`` falls from +1.042 to +0.039 ns.
     - serious
     - The grade's trial placement missed by 0.491 ns on ``meas_ready`` and 0.724 ns on a top register read. The grade has a skid stage at the measurement port and holds a top register read's address for a cycle in the core domain; both now keep +0.427 and +1.059 ns placed. ``aid_valid`` and ``aid_data`` keep +0.534 ns and more and are left as they are.
     - ``make trial-g133`` and its path groups (``runs/grade133_trial.rst``); every run of both benches at 7.5 ns on the grade's RTL
   * - DR-22
     - The fixed partition outline leaves about 4,700 um2 before 52% utilization, under 1% of the cell area, and synthesis at 7.5 ns will upsize.
     - moderate
     - Area is measured after the grade's first synthesis, and any conflict goes back to the plan before layout.
     - Floorplan check on the grade's synthesis: 51.9% at the start, 2,885 um2 used (``runs/grade133_trial.rst``)

   * - DR-23
     - The top's shared sign-off settings named the partition macro by ``build/trk_part``, so the grade's top would be timed, checked and compared at its ports against the 117.6 MHz partition, whose Liberty holds paths timed at 8.503 ns. The trial top was placed on the grade partition's placed views.
     - serious
     - Each top configuration names its partition's build folder (``part`` in its ``[vars]``): the product's tops take ``trk_part`` and the grade's top takes ``trk_part_g133``. The grade's top is placed, routed and signed off on the grade partition's routed LEF, GDS and Liberty at the three corners, each corner's view written in a session of its own.
     - Sign-off of ``trk_top_g133``: its ``macros`` check reads ``build/trk_part_g133/views`` and its port slacks are those of the 7.5 ns views (``runs/grade133.rst``)
   * - DR-24
     - At 7.5 ns and +100 ppm a sample is 101/31 core cycles to within 1.4e-8, so the 1,024 counter changes meet only 31 core-clock phases and the rounding of ``c_i`` no longer averages out. Two lanes' positions differ by up to 0.0103 sample (0.0050 at 8.503 ns, at +75.19 ppm), against the plan's estimate of 0.003. With 0.7 ns of ``core_clk`` skew (0.0286 sample) the total is 0.0389 sample, inside the 1/16-sample tie band but over half of it.
     - moderate
     - The plan now derives the deskew error budget from the model. The band still covers the worst case at the 0.7 ns skew limit, so the measurement is kept. Half a margin needs at most 0.51 ns of ``core_clk`` skew between partitions at 7.5 ns, so the grade's clock-tree check holds that skew to 0.5 ns. More changes would not help, since at the resonance they repeat the same 31 phases.
     - ``tests/grade_values/deskew_budget.py`` (the model from -100 to +100 ppm over every lane phase, in CI); the grade's clock-tree check (0.377 ns, ``runs/grade133.rst``); the lane unit bench at 7.5 ns with the worst pair of phases, which misses its own 0.01-sample lane-to-lane limit with 0.0101 and stays in as a listed miss

Read of release 1.2
-------------------

Release 1.2's records were read against its release verdicts, survivor by survivor, and three faults in the verification and the release procedure were found. They are numbered RV-01 to RV-03 and have the same columns as the table above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-01
     - The history runs, the only top runs that reach the slope sum over the history SRAM, stood in the top's extra bench, which sign-off does not count at a release. Product survivor 16, grade survivors 15 and 36, and control mutants 94 and 95 of every top were caught only by them, so each top missed the mutant bar at a release by its own bench.
     - serious
     - The two history cases run at once, on all four lanes, in one run of the top's own bench (``+test=history +case=history,history_mid +seed=13``); the AXI reset and register runs share one line (``+test=axi_reset,axi +seed=7,12``), so the bench keeps twelve runs. The extra bench is gone. The run takes about 44 s in Verilator: the time is the four partitions' core-clock logic over 33 ms of tracking, not the lanes (the same run with two lanes up took as long), and 32 dumps of 1 ms are the least that fill the history.
     - ``+test=history +case=history,history_mid +seed=13`` in the sign-off of every top configuration, gate-level runs included: at release 1.3 it catches product survivor 16, grade survivors 15 and 36 and control 94 and 95, and passes on both netlists in up to 275 s (``runs/release_1.3.rst``). Combining the AXI runs lost control mutant 104, an open weakness
   * - RV-02
     - Sign-off counts an output in every cycle, valid or not, but no run looked at ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_bresp`` or ``meas_data`` outside their valid cycles. A top register write that passed through the read state would leave the register's value on ``s_axi_rdata`` with the write response, and no run would fail.
     - moderate
     - The interface note states what those outputs hold outside their valid cycles, and the top bench checks the rules in every cycle of every run (the test plan, Runs). Record timing stays free, so product survivor 12 stays a survivor. Grade survivor 12 is not such a write: it clears ``cfg_write`` a cycle after ``cfg_valid``, which no output shows, and it stays a survivor (the test plan, Survivors of the tops).
     - Every run of the top bench, on both products, at release 1.3; each rule seen to fail on a faulty copy of the RTL (the test plan, Outputs outside their valid cycles)
   * - RV-03
     - A top's sign-off takes its partition as a black box in DRC only once that partition's own run has passed. Release 1.2's first release runs of the product's tops started before the partition's, took the partition flat, and failed DRC inside the kit's 512x32 SRAM.
     - moderate
     - Release runs go in dependency order: each partition's release run first, and its tops' runs only after it has passed.
     - Release 1.3's release runs, in that order: both partitions passed, then their tops ran, and every top's DRC passed with its partition as a black box (``runs/release_1.3.rst``)

Read of release 1.3
-------------------

Release 1.3's records were read, and two faults were found, numbered RV-04 and RV-05.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-04
     - Merged as ``+test=axi_reset,axi``, the ``axi`` part no longer caught control mutant 104 (bit 13 of partition 1's block count), which the separate ``axi`` run caught from a start at time zero. The other order stopped the simulator in the product's ``axi_reset`` part with "process resumed at an earlier simulation time".
     - moderate
     - The crash was the bench's: ``power_on`` restarted a running lane clock with its first rise set before the end of a launch in progress, so the lane's loop asked for a negative delay, which Verilator takes as a huge unsigned one. A running lane is now restarted no earlier than the rise it already waits for, and the lane loop waits again if a restart moves that rise later. The combined run takes the order ``+test=axi,axi_reset +seed=12,7``. Mutant 104 flips its bit on every core edge, so what a read sees depends on the parity of core cycles since reset; the ``axi`` part again starts at time zero.
     - Both orders pass with no mutant on both products; on release 1.2's mutated tops the new order catches every mutant that either separate run caught (16 on the product, 14 on the grade, control 104 among them), with the fixed bench; every run of both top benches and the partition bench passes (the test plan, Runs)
   * - RV-05
     - Neither level held spare cells, so any functional change after tape-out needed new masks for every layer.
     - serious
     - ECO 2 adds spare groups to both levels' routed databases in an all-layer ECO; ECO 3 makes revision B in Metal1 to Metal3 alone (the plan, Spare cells and revision B).
     - Sign-off of ``trk_part_eco2``, ``trk_top_eco2`` and ``trk_top_eco3`` with their frozen checks (``runs/eco2.rst``, ``runs/eco3.rst``)

Review of spare cells and revision B
------------------------------------

The plan's section on spare cells and revision B was reviewed by working cases through it, with five faults found, DR-25 to DR-29.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - ``top_regs`` loads ``EPOCH_PERIOD`` on any top write that reaches it. With 0x058 writable, a write of 0 to ``MEAS_LEVEL`` would set the epoch period to 0, which acts as 4,096 cycles.
     - serious
     - Revision B loads ``EPOCH_PERIOD`` only on a top write with address bit 6 clear (0x004; the AXI decode passes only 0x004 and 0x058 as top writes), in the RTL patch and in ECO 3.
     - The patched bench's ``axi`` part, whose EPOCH_PERIOD check follows a full-strobe ``MEAS_LEVEL`` write, and the ``revision_b`` test; both fail on a copy of the patched RTL that loads the epoch period on the ``MEAS_LEVEL`` write
   * - DR-26
     - Patching every register whose next state differs (61 in ``axi_regs``, nine most-held flops, 24 of ``EPOCH_PERIOD``) needs far more cells than the spares hold.
     - serious
     - The patch is chosen by hand at nets of the routed top after ECO 2 and counted in spare cells: 13 cells (five ``inv_1``, five ``nand2_1``, one ``nor2_1``, two ``mux2_1``) and six moved pins. ``make revision-b-proof`` proves the patched netlist equal to revision B's synthesized netlist and checks that the 18 groups within 100 um of ``axi_regs``, ``top_regs`` and ``meas_collector`` hold twice the count of each kind.
     - ``make revision-b-proof`` (EQUIVALENT; reserve: 36 of 10 ``inv_1``, 36 of 10 ``nand2_1``, 36 of 2 ``nor2_1``, 18 of 4 ``mux2_1``); ``equiv`` of ``trk_top_eco3``
   * - DR-27
     - Changed nets routed whole, and tie nets routed freely, would change the held layers; the router moves neighbours' wires.
     - serious
     - ECO 2 routes the tie nets on Metal1 and Metal2 (``set_net_routing``); ECO 3 cuts moved pins off their old nets back to the nearest joint, keeps every other shape of a changed net, and routes only new branches, from those joints, in a scratch session from the DEF in which every other net is special wiring; the result is spliced in and compared net by net with the start.
     - The spare-group check (tie nets on Metal1, Via1 and Metal2 only); ECO 3's net comparison (no shape lost, new wiring on Metal1 to Metal3 only); ``frozen`` of ``trk_top_eco3`` with Via3 and every layer above held
   * - DR-28
     - The new identity in ``trk_pkg`` would change a file that the partition elaborates, and ECO 2's top keeps the tops' mutant miss.
     - serious
     - ``ID`` is set in ``top_regs``; ``make revision-b`` fails if the patches change any file that the partition elaborates. ``trk_top_eco2`` keeps the tops' pending mutant row.
     - ``levels`` of ``trk_top_eco3``; ``signoff/pending``
   * - DR-29
     - A new 11-literal decode on the ``axi_clk`` to ``core_clk`` crossing could not meet setup.
     - serious
     - The patch reuses terms that the netlist holds (the NAND3 of the top write, a repeated copy of address bit 6 near ``top_regs``, the read multiplexer's ID terms, the AXI decode's offset terms), so each new path adds one or two cells. Each is timed before routing on ECO 2's extracted database at both corners with the window; the worst new path keeps +1.342 ns of setup at the slow corner and +0.227 ns of hold at the fast corner, so no spare flop is needed and the write acts in the cycle in which the core takes it.
     - ECO 3's pre-route timing (``build/trk_top_eco3/eco3.timing.txt``); ``slack`` of ``trk_top_eco3``; the flat timing with the window on revision B (``runs/eco3.rst``)
