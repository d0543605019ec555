Butternut-TRK verification plan
===============================

The top-level testbench ``tb/trk_top_tb.sv`` is self-checking and is written from the plan and the interface note. Measurement records are checked bit for bit against the reference model in ``model/``. The bench runs in Verilator, in twelve runs, each with a watchdog, and each ends with ``BENCH PASS`` or ``BENCH FAIL``. A run may name several tests (``+test=axi,axi_reset +seed=12,7``), which then follow one another in one simulation, each from its own power-on and with its own seed and checks (a case that follows another puts the lanes back into reset and numbers their samples from 0 again); and the history run may name several cases on different lanes (``+case=history,history_mid``), which then run at once. The history run needs 33 ms of tracking and took 43.8 seconds (45.3 at 7.5 ns) on a lightly loaded machine, the other eleven 27 together, and its gate-level runs up to 275 s in release 1.3 (``runs/release_1.3.rst``, Bench times), so the bench no longer keeps under 40 seconds; it has no extra bench. The partition is signed off by a testbench of its own, described under Partition testbench.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
     - Review items
   * - ``+test=workload``
     - Four lanes at +100 ppm, 64 channels of L1 C/A and L5 with aiding, records drained and compared with the model; new aiding rates for eight channels sent back to back while the other channels' aiding reads are served, and seen in their later records; reads every partition's ``BLOCK_CYCLES`` and prints ``FIGURE block_cycles N``; gives the activity for power
     - DR-02 (throughput side), DR-03, DR-04
   * - ``+test=deskew +ppm=0``
     - Lane phases swept across a whole sample, equal and near-equal phases, and lanes trailing the reference by 0.445 to 0.46 sample; residual zero outside the tie band
     - DR-01, DR-18
   * - ``+test=deskew +ppm=100``
     - The same at +100 ppm. The bench cannot skew the partitions' core clocks, since there is one ``core_clk`` pin and the bench does not reach inside. Arrival in the same cycle at every partition is shown by the flat timing of the routed top; the run on the final netlist below shows that the deskew function survives synthesis, scan and layout
     - DR-01
   * - ``+test=deskew_return +ppm=-100``
     - Lanes released from reset far apart (over a millisecond), the reference lane reset and returned at a new phase, a returning lane while the others run without loss; all lanes reset and lane 3 alone setting a new grid from a measurement made after its return
     - DR-01, DR-10, case 1, case 2
   * - ``+test=lane_reset``
     - Each lane reset alone in mid-traffic at its minimum length, its channels stopped with lane lost, a block started in the first cycle after it ends, the other lanes' records unchanged
     - DR-05, case 3
   * - ``+test=core_reset``
     - Core reset alone in mid-traffic at its minimum length, AXI accesses in flight answered SLVERR, an access in the first cycle after it ends, every channel disabled until configured
     - DR-06, DR-11, case 6
   * - ``+test=axi,axi_reset,axi_reset_outputs +seed=12,7,17``
     - First ``axi`` (seed 12): address decode, SLVERR and DECERR, write strobes, misaligned addresses, read-only registers, write and read ordering, data before address; band and pilot of every channel kept through control writes to the others. Then, from a power-on of its own, ``axi_reset`` (seed 7): AXI reset alone at its minimum length in each cycle of a write and a read, an access in the first cycle after it ends. Until release 1.2 these were two runs; each keeps its checks and seed. In release 1.3 they ran the other way round, and control mutant 104 (bit 13 of partition 1's block count, which flips on every core edge) survived, because the ``axi`` part's reads then met the other parity of core cycles since reset; ``axi`` first starts at time zero again and catches it. This order used to stop the simulator in the product's ``axi_reset`` part ("process resumed at an earlier simulation time"): the second power-on restarted a running lane clock with a first rise before the end of a launch in progress, and the lane's loop asked for a negative delay. The front-end model now restarts a running lane no earlier than the rise it waits for. On release 1.2's mutated tops, with the fixed bench, this run catches every mutant that either separate run caught (16 on the product, 14 on the grade, control 104 among them); both orders pass with no mutant on both products. Revision B's bench adds ``revision_b`` (seed 14) to this run (Revision B, below), ahead of ``axi_reset_outputs``. Last, ``axi_reset_outputs`` (seed 17): ``axi_rst_n`` falls while a write response waits for ``s_axi_bready``, while a read response waits for ``s_axi_rready`` and with the slave idle, at six phases between 0.1 ns and two core periods before a rising ``axi_clk`` edge, half a core period among them. ``s_axi_bvalid``, ``s_axi_rvalid`` and the three ready outputs must be low at every rising edge of the reset, the first two included, and the next access must be answered
     - DR-06, register rules, AMBA reset rule
   * - ``+test=all_resets``
     - All resets together at their minimum lengths from a random start state, and in each cycle of a lane-to-core transfer
     - DR-05, DR-06
   * - ``+test=tracking``
     - Channels 0 and 15 dumping in the same block; L1 and L5 at +/-5 kHz Doppler, aided; an L5 channel at +100 ppm with epochs inside words; L1 and L5 channels in one partition; ``MEAS_INTERVAL`` of 2 in partition 0; L1 and L5 channels started at 0.55 to 0.99 chip a sample, so that the code moves 3 to 6 chips a cycle until the first loop update; ``DUMP_LEN`` of 2 on I5 and Q5 channels in partition 1, with fast-started Q5 and I5 dumps over NH symbols 0 to 5, so that a sign error on one period of a dump shows; ``DUMP_LEN`` of 20 in partition 2, whose 14 L1, one I5 and one Q5 channels start at symbol 0 (the Q5 at 12) and 0.80 to 0.99 chip a sample, so that each passes up to 20 epochs at 4 to 6 chips a cycle, with the epoch at every place of the cycle's advance and of the chip window, before its one dump at the end of the symbol; ``DUMP_LEN`` of 3 in partition 3, which does not divide a symbol, with fast-started L1 and Q5 dumps of two periods closed at symbol 19; every fast-started channel makes a record; all against the model
     - DR-03, DR-04, DR-09, DR-11, case 5
   * - ``+test=start,start_fields,two_dumps +seed=10,15,16``
     - First ``start``: a start at an acquired code phase, a late start flagged and left disabled, a stop, a re-arm of a running channel. Then ``start_fields`` (seed 15), with ``DUMP_LEN`` and ``MEAS_INTERVAL`` of 1 on lanes 0 and 1 and starts at block 10: while block 12 is written, before the first dump, ``START_CARR_RATE``, ``START_CODE_RATE`` or ``EPOCH_LFSR`` alone is rewritten on running L1 channels and ``EPOCH_LFSR`` on running I5 and Q5 channels, an L1 channel is re-armed for another satellite before its first loop update and an I5 channel for a start block after its second epoch, and a channel armed for block 20 gets a new ``START_CARR_RATE``. The running channels must keep their own state until a new start block and the armed one must take the new rate; every record against the model. Then ``two_dumps`` (seed 16) on lane 2: two L1 channels start at chip 1,022 with ``START_CODE_FRAC`` and ``START_CODE_RATE`` at 0xFFFFFFFF, so that their epochs fall after samples 0 and 1,023 of the start block and two dumps of each close in that block, the second with samples 1 to 1,023
     - case 4, start and stop rules, accumulation
   * - ``+test=backpressure``
     - ``meas_ready`` held low until the buffer fills, records dropped whole and counted, the rest in order; aiding words meeting partition reads of the same entries
     - aiding and collector rules
   * - ``+test=history +case=history,history_mid +seed=13``
     - All four lanes, 16 channels each on their lane's eight satellites with ``HIST_SPACING`` and ``MEAS_INTERVAL`` of 1, for 33 dumps of 1 ms, with the lane signals repeated from their start every 5 ms; the slope sums of the 32nd and 33rd dumps over the history SRAM, so that in every partition some slopes restart the window and others do not; every record against the model. Two cases at once: ``history`` on lanes 0 and 3 with ``SLOPE_THRESHOLD`` at 0x100000 and 0xC0000, and ``history_mid`` on lanes 1 and 2 at 0x200000 and 0x180000, for which the case generator checks that inverting bit 21 of either threshold turns at least one restart decision of a negative and of a positive slope. Until release 1.2 these were the extra bench's two runs, ``+test=history +seed=13`` and ``+test=history +case=history_mid +seed=13``, with the same seed, cases and checks
     - smoother rules, RV-01

Every run also checks the interface's rules for outputs outside their valid cycles in every cycle (the interface note, Measurement records and AXI4-Lite registers): ``tb/axi_checker.sv`` holds ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` to 0, OKAY and OKAY in an AXI reset, lets them change only in the cycle in which a response's valid rises, and then requires both codes to agree and ``s_axi_rdata`` to be 0 for a write or error response; ``tb/record_checker.sv`` holds ``meas_data`` to 0 in a core reset and, while ``meas_valid`` is low, to the last beat offered since the core reset (RV-02).

The four deskew runs (``+test=deskew`` at 0 and +100 ppm, ``+test=deskew_return`` and ``+test=lane_reset``) also run on the final netlist with ``make deskew-netlist`` (``tests/final_netlist``): the routed top with the routed partition in all four places, cells from the typical Liberty without delays, the kit's SRAM models, and ``scan_en`` and ``test_mode`` at 0, with the sign-off plusargs and core period. Every run must end with ``BENCH PASS`` within its time limit. Its self-test swaps two bits of one partition's ``lane_phase`` and ties one partition's ``dsk_load`` low, each in a copy of the top netlist, and each faulty run must fail. The ``+test=deskew`` runs alone do not see a tied ``dsk_load``, because the lane base and fraction are registers of the top; ``deskew_return`` and ``lane_reset`` do.

The lane latency and the same-cycle write need internal visibility, so they are measured by ``tests/lane_latency``, a test of its own that reaches into the partitions. Its output is the lane-latency report. The 18-cycle limit holds from each lane's own pin: the test judges the largest latency of every lane, as well as that from the last lane of each word, and fails if a lane has no figure. ``make lane-latency-self-test`` runs it at a limit of 13 cycles, which every last lane meets (11.87), and sees it fail on a lane's own pin (13.48 in lane 2).

Outputs outside their valid cycles
----------------------------------

The mutant check counts an output in every cycle, valid or not, so the interface note states what the block holds outside valid cycles, and the top bench checks it in every cycle of every run, on both products:

- ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` (``tb/axi_checker.sv``): 0, OKAY and OKAY from the third ``axi_clk`` sample of an AXI reset on (the reset reaches them through a two-stage synchronizer); a change only in the cycle in which ``s_axi_rvalid`` or ``s_axi_bvalid`` rises, with both codes equal there and ``s_axi_rdata`` 0 for a write response or an error; otherwise no change.
- ``s_axi_bvalid``, ``s_axi_rvalid`` and the three ready outputs: low at every rising ``axi_clk`` edge of an AXI reset, the first included, in ``axi_reset_outputs`` (Runs, above). In every run ``tb/axi_checker.sv`` holds them low only from the third edge of an AXI reset on, and the ready outputs also from the third edge of a core reset.
- ``meas_data`` (``tb/record_checker.sv``): 0 in a core reset, and while ``meas_valid`` is low the last beat offered since the core reset. After a core reset it is not checked until the first beat.

Each rule was seen to fail on a faulty copy of the RTL, built with the bench outside the project (the copies are not kept): with the collector's output register cleared whenever ``meas_valid`` falls, ``+test=workload`` failed with 40 errors, the first ``meas_data 0x0000000000000000 while meas_valid is low, not the last beat offered``; with a top register write sent through the grade's read state (``request_write`` taken as 0 in the condition of ``top_regs`` line 136, the top's failing case of the survivor proofs), ``+test=axi_reset,axi +seed=7,12`` at 7.5 ns (the order of release 1.3) failed in its ``axi`` part at the two top register writes, the first with ``write response begins with RDATA 0x00030d40, not 0``, the value of the written register.

What the interface leaves free stays unchecked: the cycle in which a record leaves, its order against other partitions' records, and the values of ``aid_ready``, ``meas_valid`` and the ready outputs beyond their handshake rules, which the bench already checks.

Clock pin window and ECO 1
--------------------------

The window between the two synchronous clock pins is a timing constraint, so timing checks it, not the bench. The flat timing of the top (``scripts/flat_timing.tcl``) reads ``constraints/trk_top.window.sdc`` after the top's constraints and fails on any negative slack, and on any hold path of the top's own logic (register or SRAM to register or SRAM, neither a port nor a partition pin) under 0.1 ns at either corner. ``make window-self-test`` runs it on release 1.0's top, which must fail on the direct path into ``u_axi_regs.core_up`` (-0.181 ns at the fast corner). The hand-off check holds the same 0.1 ns on the top's own hold in both of its sessions, and fails otherwise (``scripts/handoff_sdc_check.py``; seen to fail with the limit raised to 0.12 ns, against +0.1095 ns). ``make reports-eco1`` times every endpoint that ECO 1 repaired before and after, and fails if one lies under 0.1 ns at the fast corner after it; it was seen to fail with 1.0's reports in the place of the ECO's and on a report with a row missing. The delay cells change no function: the ECO's sign-off configuration compares the netlist with the RTL and with synthesis (``equiv``, ``rtl``) and checks that only buffers were added (``frozen``, logic), and the scan-shift, four-state and deskew simulations run on the netlist after the ECO.

Both core periods
-----------------

The benches serve the product at 8.503 ns and the 133.3 MHz grade at 7.5 ns with the same files, data and runs. Every cycle count follows the period that a run is given (``+period_ns``, which sign-off adds from the design description): a block is round(1,024 x 24.435 ns / period) cycles, 2,943 or 3,336, and waits, deadlines and the busiest-block check scale with it. The grade constants (the 1 ms epoch default, 117,600 or 133,333) come from a table of the two grades keyed by the period, and a run at any other period stops. The grade's design descriptions define ``GRADE_133`` for the RTL, so the grade's configurations run the grade's RTL at 7.5 ns and the product's run the product's at 8.503 ns.

The review's failing case for the grade's values (DR-18) is in ``+test=deskew +ppm=0``: lanes 1 to 3 trail the reference by 0.445 to 0.46 sample. ``tests/grade_values/run.py`` builds the top bench at 7.5 ns with and without ``GRADE_133`` and passes only if the run fails without it and passes with it; it does the same for the partition bench's deskew run. Without the define, lanes 1 to 3 take the far neighbour, a residual that the tie band allows there, and read fractions 0.059 to 0.061 sample off the true ones, and the partition's lane positions differ by up to 0.081 sample.

``make periods`` runs, at both periods, the unit benches (``tests/unit/run.py``), the lane-latency test and the four-state simulation on the RTL, the model's tests for both grades, and that failing case. The unit benches take the period as the benches do and are built with ``GRADE_133`` at 7.5 ns. At 7.5 ns the lane latency is 12.26 core cycles from the last lane of a word and 14.06 from a lane's own pin (lane 2), against 11.87 and 13.48 at 8.503 ns and the limit of 18. The model cases in ``tests/cases`` hold samples and records and do not depend on the core period.

At 7.5 ns and +100 ppm a sample is 3.2581 core cycles, close to 101/31, so the sample edges fall on only about 31 core-clock phases and the lane position's error spreads wider: a standard deviation of 0.0033 sample against 0.0003 at 8.503 ns, and lane-to-lane errors of -0.0072 to +0.0092 sample in the unit bench's random runs. ``tests/grade_values/deskew_budget.py`` sweeps the model from -100 to +100 ppm over every lane phase at both periods and sets the worst lane-to-lane error (0.0103 sample at 7.5 ns, 0.0050 at 8.503 ns) with the skew against the tie band (the plan, Deskew error budget). It fails when the total leaves the band, and was seen to fail with the band narrowed to 0.035 sample. It runs in CI with its unit tests.

The lane unit bench at 7.5 ns has one more run, ``+ppm=100 +lane0_phase_ns=1.935984 +lane1_phase_ns=24.432234``, which puts the two lanes at the model's worst pair of phases for the first nine strobes. It measures 0.01013 sample between the lanes, against the model's 0.010131, and misses the bench's own lane-to-lane limit of 0.01 by 0.0003 sample. The run stays in as a listed miss, so ``make periods`` fails on it; the limit is tighter than the budget, which the grade keeps with its measured skew.

Revision B
----------

Revision B's bench is ``tb/`` with ``eco/revision_b.tb.patch`` applied (``make revision-b`` builds the copy in ``build/revision_b``), and ``designs/trk_top_eco3.json`` runs it on the patched RTL. Only ``tb/trk_top_tb.sv`` changes. The existing checks take revision B's values (``ID`` 0x54524B02; a full-strobe write to ``MEAS_LEVEL`` is answered OKAY, and the EPOCH_PERIOD check that follows it in ``axi`` then also catches an epoch period loaded by that write), and every other check stays. The new test ``revision_b`` (seed 14) runs after ``axi`` and ``axi_reset`` in the AXI run, from the ports only, since the same bench runs on the gate-level netlists. It uses the backpressure case, whose two bursts of records leave gaps in which only the bench moves the buffer's level:

- ``ID``; ``EPOCH_PERIOD`` unchanged by ``MEAS_LEVEL`` writes of random data and still loaded by writes to 0x004.
- The most-held field after a write while draining one beat at a time (exact), while filling (between the levels read before and after, below the old peak), with the buffer full (256) and empty (0), and while draining with ``meas_ready`` random; every record of both bursts arrives.
- Partial strobes (0x0, 0x1, 0x7, 0x8, 0xE) are answered with SLVERR and change nothing.
- A write in the same cycle as a beat: 15 writes, each with one beat sent at another offset; a beat before the write's handshake must give the level after it, a beat after the response the level before it, either in between, and both results must occur (4 and 11, with 5 between).
- Eight writes caught in flight by a core reset (at least one SLVERR) and one presented during a core reset (SLVERR if accepted inside it, OKAY after).

Every run of the patched bench passes at 8.503 ns on the patched RTL (the AXI run with ``revision_b`` in 3.2 s, ``revision_b`` alone in 2.5 s). The new test fails on revision A's RTL (50 errors: ``ID``, the SLVERR answers, the field) and on faulty copies of the patched RTL that load ``EPOCH_PERIOD`` on the ``MEAS_LEVEL`` write, drop the write before the buffer, or accept a partial strobe at 0x058. Two faults pass it: the field set one cycle late, and the field taking the level after a beat of the same cycle. Both move the sweep's split (4/11 to 5/10), but both results still fall between the write's handshake and its response, and the interface note ties the timing to the cycle in which the core takes the write, which no port shows. This is a listed weakness: only a unit bench of the collector, or a check inside the design, could see it. Nor can the ports show whether a write during a core reset had an effect, since the reset clears the field anyway; the test checks the response and ``EPOCH_PERIOD`` there.

Partition testbench
-------------------

``tb/trk_part_tb.sv`` is the partition's own design bench. It drives one ``trk_part`` through its ports as the top does and checks its records bit for bit against the model's records of that partition, taken from the same cases as the top bench. ``+part=N`` selects the partition, whose lane signal is ``tests/cases/sky/laneN.hex``. From a case the bench keeps that partition's register writes, aiding words and records, and the timed lines, and skips the rest. It reuses the top bench's front-end model, record checker and register map, and has its own aiding table (``tb/part_aid_server.sv``). Like the top bench it starts every run with the resets released and then asserts them, so that a netlist from a random start state is reset by an edge, and it judges no output before the core reset.

The bench stands in for the top's logic around the partition:

- Epoch strobes come 4,096 cycles after the core reset and then every 4,096 cycles, the shortest period the top allows.
- A lane that is up at its strobe is aligned from the measurement that follows. The first alignment sets the grid as the top does with no lane aligned (base 0, first block ``lane_count >> 10`` plus 3), so global time is the lane's sample index. A lane that returns from reset, or joins a grid set earlier, gets its base from the front end's edge count and starts two blocks after the present one.
- ``word_release`` follows each ``word_ready`` after 3 cycles (1 to 6 in the tracking runs), and the bench fails when more than four words wait, which is all the pending queue holds.
- Aiding reads are answered from a table of the case's 16 rates after 3 cycles (1 to 12 in the tracking runs). Between answers ``aid_rate`` carries random values, so a rate taken without ``aid_ack`` shows.
- The partition number, which the column stage writes into bits [63:62] of beat 0, is put there before the comparison.
- Register requests go one at a time, only to registers and fields that the top passes on, and each must be answered within 64 cycles, with read data 0 for a write.

Lane positions cannot be compared with a fixed value, since the interface gives the synchronizer delay only as the same in every lane. The first measurement of a run must lie 0 to 3 samples behind the lane's sample count at the strobe, and every later one within 1/32 sample of that same offset, whatever the lane's phase against the core clock. In the deskew run the offset was -0.945 sample and the largest difference 0.0013 sample.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
     - Verilator (s)
   * - ``+test=workload +part=0``
     - 16 L1 channels with aiding, every record against the model; new aiding rates for two channels written while another entry's read waits for its answer; ``FIGURE block_cycles N``, which must lie between 2,048 and 2,942; the carrier and code rates read back after the last records equal to those in the records
     - 1.2
   * - ``+test=tracking +part=1``, ``+part=2``, ``+part=3``
     - The tracking case of each of these partitions (``DUMP_LEN`` of 2, 20 and 3, fast starts, NH symbols), with ``meas_ready`` high 60% of the time and random aiding and release delays
     - 1.6, 1.6, 1.6
   * - ``+test=start +part=0``
     - A start at an acquired code phase, a stop, a re-arm of a running channel and a late start, from timed writes on the bench's block time; final ``CH_CTRL`` of every channel
     - 1.0
   * - ``+test=start_fields +part=0``
     - Partition 0's channels of the ``start_fields`` case: rates and ``EPOCH_LFSR`` rewritten on running L1 channels, a re-arm before the first loop update, a new rate for a channel still armed
     - 0.7
   * - ``+test=backpressure +part=1``
     - ``meas_ready`` low until records are dropped, the partition holding one record with its data unchanged, ``MEAS_DROP`` still rising two blocks later; afterwards the records in order, and ``MEAS_DROP`` equal to the records missing
     - 0.4
   * - ``+test=deskew +part=0 +ppm=-100``
     - The lane joining a grid 8,160 blocks old; lane positions at random phases, every other one after a strobe that restarts the measurement; a deskew load in the middle of a word; the lane reset and returning onto the grid with ``PART_STATUS`` lane lost; the tracking case of partition 0 on that grid, to block 8,282
     - 0.9
   * - ``+test=lane_reset +part=1``
     - The lane reset twice at its minimum length in mid-traffic, after the first records: its channels stop with lane lost and make no more records, the lane returns onto the grid, lane lost clears by W1C, and a restarted channel runs
     - 0.8
   * - ``+test=core_reset +part=2``
     - Core resets at the minimum length with a register request in flight, which is never answered; every register at its reset value, and lane lost and block overrun clear in ``PART_STATUS`` after each reset taken with the lane up; the lane back up by itself; all channels disabled until configured; then core and lane reset together and a channel configured afterwards running, with ``MEAS_INTERVAL`` of 1 and ``HIST_SPACING`` of 0x8001, whose first two records must report no history entry
     - 0.6
   * - ``+test=registers +part=3``
     - Reset values; every bit of the settings and of all 16 channels' start fields written both ways and read back; band and pilot kept per channel; STOP to an idle channel; start fields written and read while four channels run; a channel started while the last word of its start block waits for ``word_release``, which must start in time; ``BLOCK_CYCLES`` cleared by a write; START with STOP; ``PART_STATUS`` W1C
     - 0.2
   * - ``+test=history +part=0``
     - The history case of lane 0: 16 channels, 33 dumps of 1 ms, the slope sums of the 32nd and 33rd dumps with some windows restarting, all 528 records against the model
     - 10.7

Together the runs took 20.1 seconds in Verilator (the sign-off's ``rtl_simulation_s``; 25.8 in an earlier run on a more loaded machine), with lines covered at 99.0% and branches at 97.5%. The ``HIST_SPACING`` of 0x8001 in the core reset run puts the first history entry 32,769 ms after the start, so a smoother that loses bit 15 of the setting writes an entry at the first update and the record shows it. The survivors left are the sample feed's active flag, the reset of ``lane_up_seen``, the write qualifier of the rate forwarding and the six-chip restart entry of the code generators, which the next section explains.

Register writes during a loop update
------------------------------------

Which value of a register an update takes depends on the core cycle of the write, which the ports do not show, so ``tests/unit/loop_settings_tb.sv`` drives ``loop_update`` alone. Dump events come back to back, and the bench rewrites shared registers between two values on clock edges, as ``part_regs`` does, one to four times in the 160 cycles after each event is taken. The two ``IF_RATE`` values differ in both halves and the two ``PLL_GAIN`` values in both ``K1`` and ``K2``. ``tests/unit/loop/settings_vectors.py`` makes the vectors and checks every write-back against the model with each register whole at either of its values, chosen per register, and the records in order.

- Seeds 1 to 4 alternate ``IF_RATE`` and ``PLL_GAIN``.
- Seeds 5 and 6 alternate every shared register that the update and the smoother read. Window limits of 3 to 11 dumps and slope thresholds a third and two thirds up the events' slope sums make both values of each register decide some updates.
- Each channel starts once, with its start rates in word 6 as well as word 15.

The bench was seen to fail on an update that reads the live registers in several of its states: every seed failed within its first 16 events, with a code rate from neither ``IF_RATE`` value or a carrier rate from ``K1`` of one value and ``K2`` of the other.

Out of the runs' reach
----------------------

Some logic acts only where the runs cannot take the block, or changes nothing at the ports:

- The history slope sum, with the history SRAM reads that feed it, acts only once a channel holds 32 history entries. An entry takes a dump, a dump at least one code period, and after the first loop update the code rate stays within 2% of nominal, so the first slope needs over 31 ms of tracking. The top bench's history run reaches it in every partition, with 33 dumps, as do the partition bench's history run and the loop update's unit bench in ``tests/unit/loop``, which feeds dump events directly.
- A strobe during a running lane position measurement restarts it. A measurement takes 1,024 sample changes, 2,943 core cycles, and ``EPOCH_PERIOD`` cannot be below 4,096, so strobes never come that close at the top. The partition bench's deskew run sends such strobes.
- At the top a deskew load to a lane always follows the lane reset that clears its word assembly, so the load's own clearing of it cannot show. The partition bench's deskew run loads in the middle of a word.
- The southernmost column stage has nothing to its south; how soon it takes its partition's next record changes only the timing of records, which the interface leaves free.
- ``lane_up_seen`` in the lane capture is loaded on every core clock edge, which runs through a core reset, so its reset value changes nothing. The partition's core reset comes through the top's synchronizer and two registers, so it always spans a rising edge, at which ``lane_up`` is already 0. The core reset run's check of lane lost after each reset catches a ``lane_up_seen`` that holds its value through the reset, not one that only lacks the reset. ``close_wiped`` in the accumulator runs on the correlator's gated clock, and its value from before the first busy cycle reaches the running sums only together with a step, which comes later.
- The sample feed goes on counting cycles after a block's last one only while no slot uses its samples, and a new slot restarts it, so neither its last-cycle constant nor its active flag can show.
- The code generators restart at most five chips past an epoch: a cycle moves the code at most six chips, since the code moves at most one chip a sample, and the epoch is at least one chip ahead. The six-chip restart entry is never selected.
- A slot's steps follow its load without a gap, so the code advance that the NCO holds between steps is never used.
- The rate forwarding to the shadow set takes the loop update's accesses to word 6, which are always writes, so its write qualifier cannot show.
- A partition writes a released word into its buffer at most a few words after it arrives, the skew that the pending queue absorbs, so at the top the release flag changes only the timing of records. The partition bench's registers run holds a block's last word back and starts a channel in that gap.
- The block number reaches bit 13 after 8,192 blocks, over 200 ms of tracking. In the partition bench's deskew run the lane joins a grid set 8,160 blocks before, so the number passes 8,192 during the case.

Survivor proofs
---------------

The mutant check replaces a mutant that its proof shows to change no output, but on the top that proof stops at 20 s of processor time and answers for none of the five survivors (``runs/survivor_proofs.rst``). ``make survivors`` proves them with the project's equivalence checker instead, each on the smallest unit that holds every signal the change reaches (``tests/survivors/cases.toml``):

- The reference is the unchanged unit. The candidate is the same unit, synthesized, with the mutant in the one instance that the mutant check changed; each module on the way to that instance gets a renamed copy.
- The check is sequential. Both designs leave a common reset (every reset of the unit held low for four clock cycles), then take any inputs on every clock, and every output must agree in every cycle. Registers need not correspond one to one. The SRAMs' pins count as outputs, and ``test_mode`` and ``scan_en`` are held at 0, as the mutant check holds scan inputs.
- "Equivalent" passes a survivor's case only when the checker's certificate is accepted; no answer within the case's time fails it.
- Each unit also has a mutant that does change it, which must come out "different": ``close_wiped_without_close``, ``code_advance_step``, ``feed_first_cycle`` and ``lane_lost_without_up``.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Unit
     - Case
   * - 1, the sample feed's last cycle
     - ``correlator``, the feed of partition 1's correlator
     - ``feed_last_cycle``
   * - 9, ``close_wiped`` without reset
     - ``corr_accum``
     - ``close_wiped_reset``
   * - 14, the code advance held between steps
     - ``correlator``, the NCO
     - ``code_advance_hold``
   * - 20, the deskew load's clearing of the word slot
     - ``trk_top``, the lane capture of partition 3
     - ``deskew_load_slot``
   * - 12, the southernmost column stage
     - not an equivalent mutant
     - none

Survivor 12 leaves the southernmost column stage holding its own record after the record ends. The stage's ready then stays high while the partition has nothing to send, so the partition's next record is taken in the cycle its valid rises instead of the cycle after, and can leave the top a cycle earlier. The interface leaves the timing of records, and their order across partitions, free, so no bench checks it.

Speed grade 133
~~~~~~~~~~~~~~~

The grade's top left five survivors in its own draw. Four of them are the product's mutants under other numbers, with the same file, line and change. The fifth is new and sits in ``top_regs``. ``tests/survivors/cases_g133.toml`` holds the cases whose unit elaborates differently under ``GRADE_133``, and each of its units is built with the define, taken from the grade's design description or from the unit's own ``defines`` list. The correlator and ``corr_accum`` have no ``ifdef`` and use neither of the two package constants that the define changes (``SAMPLES_PER_CORE_CYCLE`` reaches only ``lane_position``, ``DEFAULT_EPOCH_PERIOD`` only ``top_regs``), so the product's cases answer for survivors 1 and 8.

.. list-table::
   :header-rows: 1

   * - Grade survivor
     - Product survivor
     - Unit
     - Case
   * - 1, the sample feed's last cycle
     - 1
     - ``correlator``, unchanged by the define
     - ``feed_last_cycle`` (``cases.toml``)
   * - 8, ``close_wiped`` without reset
     - 9
     - ``corr_accum``, unchanged by the define
     - ``close_wiped_reset`` (``cases.toml``)
   * - 11, the southernmost column stage
     - 12
     - not an equivalent mutant
     - none
   * - 12, ``cfg_write`` cleared outside IDLE
     - none
     - ``trk_top`` with ``GRADE_133``
     - ``cfg_write_cleared``
   * - 19, the deskew load's clearing of the word slot
     - 20
     - ``trk_top`` with ``GRADE_133``
     - ``deskew_load_slot`` (``cases_g133.toml``)

The mutant check names the net of survivor 12 ``u_column0.request_write``. That is ``cfg_write`` of ``top_regs`` on its way into the first column stage, not the ``request_write`` input of ``top_regs``. The mutant clears ``cfg_write`` in every state but IDLE, so the bit falls one cycle after ``cfg_valid`` instead of holding until the next access. The column stages carry it beside the valid, and ``part_regs`` takes it only with ``cfg_valid``, so no output of the top should change and the proof needs the whole top. Two cases go with it:

- ``cfg_write_cleared_at_top_regs`` puts the same mutant in ``top_regs`` alone and must come out "different" at ``cfg_write``, which shows that the change is real and reaches the unit's port.
- ``top_write_through_read`` is the top's failing case on the register path. It sends a top register write through the read state, which returns the register's value in ``s_axi_rdata`` with the write response.

The script compares every output in every cycle, so it cannot limit a comparison to the cycles in which ``RVALID`` or ``BVALID`` is high. ``lane_lost_without_up`` is the top's other failing case, as in the product.

With ``--jobs 2 --threads 2`` and 2,400 s a proof, every case on the grade's whole top ended without an answer (exit 2): ``deskew_load_slot`` after 1,765 s, ``cfg_write_cleared`` after 1,841 s, and the two failing cases ``lane_lost_without_up`` and ``top_write_through_read`` after 2,411 s and 1,770 s, with the checker finding no relation for 875 registers. ``cfg_write_cleared_at_top_regs`` came out different in 2 s. Survivors 12 and 19 of the grade are therefore listed misses, and so is the top's own failing case at two threads. ``make survivors`` runs both case files side by side at four threads a case; the release record gives its answers.

Survivors of the tops
~~~~~~~~~~~~~~~~~~~~~

With the history run in the top's own bench, every survivor of release 1.2 that a history run caught is caught at a release too: product survivor 16, grade survivors 15 and 36, and control mutants 94 and 95 of every top (seen first with the new bench on release 1.2's mutated design, each mutant selected alone: every one fails ``+test=history +case=history,history_mid +seed=13`` on its records). The survivors left, by class:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Survivor
     - Class
   * - ``trk_top``, ``trk_top_eco1``
     - 9 (``close_wiped`` without reset), 14 (code advance held between steps)
     - proved equivalent by ``make survivors``; the check's own proof, under its 20 s limit, answers for neither
   * - ``trk_top``, ``trk_top_eco1``
     - 1 (the sample feed's last cycle), 20 (the deskew load's clearing of the word slot)
     - undecided: no answer from the check's proof nor, after three attempts, from ``make survivors``; the reasoning is under Out of the runs' reach
   * - ``trk_top``, ``trk_top_eco1``
     - 12 (the southernmost column stage)
     - a behaviour that the interface leaves free: the cycle in which a record leaves
   * - ``trk_top_g133``
     - 8 (the product's 9)
     - proved equivalent by ``make survivors`` (the product's case; the unit is unchanged by ``GRADE_133``)
   * - ``trk_top_g133``
     - 1 (the product's 1), 19 (the product's 20)
     - undecided, as in the product
   * - ``trk_top_g133``
     - 12 (``cfg_write`` cleared outside IDLE)
     - undecided: the column stages carry ``cfg_write`` beside ``cfg_valid`` and ``part_regs`` takes it only with the valid, so no output should change, and the proof needs the whole top, where it had no answer
   * - ``trk_top_g133``
     - 11 (the product's 12)
     - a behaviour that the interface leaves free

Grade survivor 12 is not a top register write that passes through the read state: the mutant check names the net ``u_column0.request_write``, which is ``cfg_write`` of ``top_regs``, and stuck at 0 in the logic that holds it, so ``cfg_write`` falls a cycle after ``cfg_valid``. With the mutant selected alone on release 1.2's mutated design, ``+test=axi_reset,axi +seed=7,12``, ``+test=workload`` and ``+test=core_reset +seed=6`` all pass with the rules of the previous section in force. So the grade's top stands at 25 of 30 by its own bench, like the product's tops, and not at the 26 that answering this survivor by an interface rule would have given.

Release 1.3 (``runs/release_1.3.rst``) confirms it: every top catches 25 of 30 by its own bench at a release, with control 19 of 20, the control survivor being 104 of the combined AXI run (Runs, above).

Draws on the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~

The RTL mends change the design that the mutant check draws from, so its draws from commit d0d5887 on hold other mutants under other numbers. The product's top leaves survivors 1, 12 and 21 (27 of 30 caught), the grade's 1, 11, 12, 14 and 20 (25 of 30). Each is a change that an earlier draw also left, and the cases above answer for them under their new numbers:

.. list-table::
   :header-rows: 1

   * - Survivor
     - The same change in release 1.3's draws
     - Case
   * - product 1, grade 1
     - survivor 1 of both products
     - ``feed_last_cycle`` (``cases.toml``)
   * - product 12, grade 11
     - product 12, grade 11
     - none: the cycle in which a record leaves, which the interface leaves free
   * - product 21, grade 20 (``rtl/lane_capture.sv`` line 168)
     - product 20, grade 19 (line 167)
     - ``deskew_load_slot`` in each file
   * - grade 12 (``rtl/top_regs.sv`` line 153)
     - grade 12 (line 136)
     - ``cfg_write_cleared`` (``cases_g133.toml``)
   * - grade 14
     - product 14
     - ``code_advance_hold`` (``cases.toml``; the correlator is the same in both products)

Release 1.3's product survivor 9 and grade survivor 8 (``close_wiped`` without reset) are in neither new draw; ``close_wiped_reset`` stays as a proof on the mended ``corr_accum``.

``make survivors SURVIVOR_THREADS=2`` on the mended RTL (commit ee58a27's cases, two threads a case beside sign-off runs, load about 15 on 15 cores) answered 4 of the product's 8 cases and 1 of the grade's 5 as expected: ``close_wiped_reset`` equivalent (24 s), the correlator's and ``corr_accum``'s failing cases and ``cfg_write_cleared_at_top_regs`` different. Every case on the whole top, in both files, and ``feed_last_cycle`` and ``code_advance_hold`` ended without an answer within their 2,400 s (exit 2), so they fail, as listed misses; ``code_advance_hold`` had been proved in 191 s to six minutes at four threads on release 1.3's RTL; run again alone at four threads on the mended RTL (``python3 tools/survivors.py --cases tests/survivors/cases.toml --only code_advance_hold --threads 4``), it was proved equivalent in 1,273 s, which answers for the grade's survivor 14.

Model cases
-----------

Vectors that the model generates are kept in ``tests/cases/`` with their generator. All tracking runs use one set of lane signals, ``tests/cases/sky/``:

- ``lane0.hex`` to ``lane3.hex``: 32-bit words, one a line, word ``w`` holding samples ``8w`` to ``8w+7`` of the lane from sample 0, sample ``j`` of the word in bits ``[4j+3:4j]``. The lanes share a TCXO at +100 ppm, so a true millisecond is 40,924.092 samples. Lanes 0 and 2 are L1 front ends (antennas A and B), lanes 1 and 3 L5 front ends, each with eight satellites at Dopplers within +/-5 kHz, navigation data and NH codes, and noise, quantized to two bits.
- The TCXO error is on each front end's local oscillator as well as its sample clock, so every carrier carries the clock error (about -157.5 kHz on L1 and -117.6 kHz on L5) on top of its Doppler, and start and aiding rates include it. Only then does the code rate derived from the carrier follow the code. The Q5 component is a quarter cycle behind I5.
- The lanes are released together with equal phases, so every lane's base ``B_L`` is 0 and global sample time is the sample index.
- The files hold 200 blocks. A case that runs longer has the front ends start each lane's signal again after them, and the model takes the same repeated samples; the satellites' code and carrier jump there, so the channels lose lock and go on tracking noise.

Each tracking run ``RUN`` has ``tests/cases/RUN/``:

- ``setup.hex``: register writes, one a line, as ``AAAA DDDDDDDD`` (16-bit address and 32-bit data in hex), done in order after the lanes are aligned and before the start block. A line ``ffff BBBBBBBB`` is no write: the bench waits there until ``BLOCK_TIME`` is at least ``B``, and the model takes the writes that follow as landing while block ``B`` is written, so a stop or start among them acts from block ``B``.
- ``aiding.hex``: aiding words, 16 hex digits a line, sent before ``setup.hex``.
- ``records.hex``: the expected records, four 64-bit lines each, grouped by partition and channel in time order.
- ``run.txt``: the start block, the last block needed and the number of records, as ``name value`` lines. The workload case adds ``aid_change_block`` and ``aid_change_deadline``; the history case adds ``lanes``, the mask of the lanes brought up (all four when absent), and ``lane_blocks``, the blocks after which the lane signals start again.
- ``aid_change.hex`` (workload only): new aiding words, sent from ``aid_change_block`` on while aiding reads are served and before block ``aid_change_deadline``. The model uses the new rates for dumps from ``aid_change_block`` on, and no changed channel dumps between the two blocks.

``start_fields`` and ``two_dumps`` bring up only their own lanes (``lanes`` 0x3 and 0x4). The writes after the timed line of ``start_fields`` rewrite start fields of running channels, which the model leaves on their own state, and one field of a channel whose start block is still ahead, which the model gives it at its start.
