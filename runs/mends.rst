RTL mends and the new layout
============================

Six faults of the RTL, common to the 117.6 MHz product (revision B) and the 133.3 MHz grade, are mended at their cause, each with a test that fails on the RTL before its mend and passes after it. The changes add state and logic to the partition's datapath and registers at both levels, which no metal change on the spare groups could carry, so both products are laid out anew by the flow from their sources. The product's RTL and bench hold revision B themselves (``GRADE_133`` keeps the grade at revision A), and the product's layout takes the spare stage again, so it keeps its ECO reserve.

Figures come from the build of a clean clone of commit d0d5887 with ``make signoff RECORD=--record`` (15 cores), unless a line names another run.

The faults
----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test, before / after
   * - A running channel read ``START_CARR_RATE``, ``START_CODE_RATE`` and ``EPOCH_LFSR`` after its start block
     - The correlator fetched word 14 in every block (the code generator's chip-0 reload) and word 15 until the first dump; the first loop update read word 15 for the integrator
     - Words 12 to 15 are read only at the start block; the start rates go to word 6 in the start slot's first cycle, the chip-0 state stays in word 2, and the first update reads word 6
     - ``start_fields`` (top bench, start run; partition bench, own run): 11 of 18 records wrong (partition 6 of 11) / all right
   * - Two dumps of one channel in one block lost the split word's later samples from the second dump
     - ``corr_accum`` kept the samples after a closing epoch (replay registers) and added them after the slot, once per slot
     - A second adder tree for each sum starts the next dump with the split samples in the closing cycle; the replay registers and cycle are gone
     - ``two_dumps`` (top bench, start run): each channel's second record wrong / right
   * - A lane reset could leave the lane's channels running
     - ``lane_up_seen`` and ``lane_lost`` each took the asynchronously cleared running flag, so a split lost the loss pulse
     - ``lane_up`` is one register that takes the synchronizer's output; every user takes ``lane_up``, and ``lane_lost`` pulses a cycle after it falls
     - ``tests/unit/lane/lane_loss_tb.sv``: 40 pulses for 60 resets / 60 for 60
   * - A core reset during an AXI access could split the AXI slave's state
     - ``axi_regs`` acted on the raw done and read data of ``top_regs``, which the core reset clears at any moment against ``axi_clk``
     - Done and every read-data bit go into one register each; the answer leaves one edge later, and only its code looks at the running flag
     - ``test_core_reset_window`` in ``tests/unit/top_axi_tb.sv``: 9 torn reads answered OKAY in 60 trials / none
   * - A loop update met by a write to ``IF_RATE`` or ``PLL_GAIN`` took a mix of two writes
     - ``loop_update`` read the settings in several states of one update, and the smoother its limits likewise
     - A copy of the settings is taken with the dump event, and the update and smoother use it
     - ``tests/unit/loop_settings_tb.sv``: all 6 seeds fail at both periods / pass
   * - ``s_axi_bvalid`` and ``s_axi_rvalid`` stayed high for two ``axi_clk`` edges after ``axi_rst_n`` fell
     - The readies and valids followed the two-stage synchronizer's assertion
     - The pin gates the five outputs and stops the response registers' loads; the flops keep the synchronized reset
     - ``axi_reset_outputs`` (top bench, AXI run): 36 errors / none; the AXI checker of every top run now allows no grace (39 errors on the product's AXI run before)

Every run of both benches passes at both periods after the mends (sign-off's ``bench`` check below), and every unit suite at both periods but the lane unit run at the grade's worst pair of lane phases, which measures 0.0101 sample against the bench's own 0.01 limit, as before the mends. A register access that needs the core is answered one ``axi_clk`` cycle later than before. The partition's busiest block stays at 2,891 core cycles.

The layout
----------

Both products run the flow from synthesis, on the same floorplan, pin and grid scripts as release 1.1. The product's top now reads the clock pin window from synthesis on, as the grade's does. Then:

- Product: the hold stage (``flow/eco1.tcl``) on the routed top against the window, then the spare stage (``flow/eco2.tcl``) at both levels, 35 groups in the partition and 25 in the top, 18 cells each. ``signoff/trk_part.toml`` and ``signoff/trk_top.toml`` read the levels after the spare stage, with the spare stage's ``frozen`` comparison and goals.
- Grade: the hold stage on its routed top, no spares, as in release 1.2.

ECO 1's, ECO 2's and ECO 3's configurations of release 1.1's layout (``trk_top_eco1``, ``trk_part_eco2``, ``trk_top_eco2``, ``trk_top_eco3``), the revision B patches in ``eco/`` and the ECO 3 rules (``tools/eco3.mk``) stay in the tree outside the build and CI; they run at commit e67fd5b.

.. list-table:: Routed levels, ``core_clk`` setup at the slow corner and hold at the fast corner (ns), from each stage's final report
   :header-rows: 1

   * - Level
     - Cells
     - Setup
     - Hold
     - Global-route overflow
   * - Product partition, routed / after the spare stage
     - 36,844 / 37,474
     - +0.912 / +0.910
     - +0.049 / +0.050
     - none
   * - Product top, routed / hold stage / spare stage
     - 15,946 / 16,021 / 16,471
     - +0.620 / +0.620 / +0.620
     - +0.103 / +0.103 / +0.103
     - 6 tracks on 6 edges
   * - Grade partition
     - 37,613
     - +0.360
     - +0.076
     - none
   * - Grade top, routed / hold stage
     - 16,540 / 16,631
     - +0.469 / +0.401
     - +0.095 / +0.134
     - 4 tracks on 4 edges

The hold stage added 75 delay cells to the product's top, where ``axi_clk`` hold at the fast corner went from +0.013 to +0.117 ns, and 91 to the grade's. The tops' overflow is one track at each edge, in the east column's vertical routing beside the column stages; detailed routing leaves no violation. Synthesis gives 31,824 partition cells (4,790 registers) against release 1.1's 30,672 (4,659), and 10,621 top cells (2,919 registers).

Two faults of the flow showed on the way, each in a build of the mended RTL, and each is mended in its script:

- The partition's floorplan derived its outline from the synthesized cells at the plan's 52% starting utilization. The added cells grew it to 1,801.44 x 910.98 um (1,641,100 um2), and the top's to 2,126.40 x 3,999.24 um; sign-off's ``goals`` check failed on the partition's locked outline of 1,601,000 um2 at both products (``trk_part`` and ``trk_part_g133`` of commit d2d0a5d, 27 checks passed). The outline now stays at its size of RTL freeze, 1,778.88 x 899.64 um, with one row of die margin north and south instead of two, so that the core (1,769.28 x 892.08 um, 1.983:1) starts at 52.7% in the product and 52.9% in the grade, within the floorplan check's point of 52%. The partition's TopMetal1 straps run north to south and keep their places.
- The four-state run of the routed top failed: ``scan_out[22]`` stayed unknown after reset, because the AXI clock's chain ended at ``u_axi_regs.core_data[16]``, a read-data register without a reset. The scan stitch now ends each chain at a flop with a reset, tracing ``RESET_B`` through placement's buffers to its tie cell. The partitions came out byte for byte as before; both products' tops then pass the four-state run.

Sign-off
--------

``make signoff RECORD=--record`` ran on a clean clone of d0d5887 in 120 minutes (``runs/signoff.csv`` holds its rows): the partitions took 65 minutes side by side and the tops 60, beside the own checks and CI's trial. The static drop of the two levels adds up to 0.161% in the product and 0.237% in the grade (limit 3%, 1.5% a level). A first run, on commit d2d0a5d, stopped after the partitions: both failed ``goals`` on the grown outline, and both caught only 25 of 30 mutants (survivor 24, bit 15 of ``HIST_SPACING`` lost in the smoother, then got its test in the partition bench's ``core_reset`` run); its tops were not run, since the top's scan chain fault had shown meanwhile.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``trk_part``
     - SIGNOFF PASS, 29 passed (30 on the moved spare groups, below)
     - setup +0.433 ns (slow), hold +0.043 ns (fast); mutants 26 of 30, control 20 of 20; lines 99.3%, branches 98.1%; ``frozen`` 8 of 8 against the routed partition before the spare stage, ``goals`` 595 cells added (at most 630), none removed, resized or moved; static drop 0.051%; DRC, LVS and antennas clean; 37,474 cells
   * - ``trk_part_g133``
     - SIGNOFF FAIL, 28 passed; failed: ``parasitics``
     - one net of 37,741 (``net3125``) left in two pieces by the check's extraction at every corner, while the flow's extraction joins it and routing and LVS pass (``signoff/pending``); setup +0.375 ns, hold +0.073 ns; mutants 26 of 30, control 20 of 20; lines 99.3%, branches 98.1%; ``frozen`` 4 of 4 against the product's partition; static drop 0.063%; DRC, LVS and antennas clean; 37,613 cells
   * - ``trk_top``
     - SIGNOFF PASS, 30 passed (31 on the moved spare groups, below)
     - setup +0.534 ns, hold +0.100 ns, with the window; mutants 27 of 30 (survivors 1, 12 and 21), control 20 of 20; lines 99.1%, branches 97.9%; ``frozen`` 8 of 8 against the top after the hold stage, ``goals`` 425 cells added (at most 450), none removed, resized or moved; ``levels`` on ``trk_part``'s run; static drop 0.110%; DRC, LVS and antennas clean; 16,471 cells
   * - ``trk_top_g133``
     - SIGNOFF FAIL, 28 passed; failed: ``levels``; open: ``mutants``
     - ``levels`` fails because ``trk_part_g133``'s run did not pass; mutants 25 of 30 (``tool:`` row), control 20 of 20; setup +0.376 ns, hold +0.117 ns, with the window; lines 99.2%, branches 97.9%; ``frozen`` 4 of 4 against the product's top; static drop 0.174%; DRC, LVS and antennas clean; 16,631 cells

The partitions' survivors, both products: 7 (the sample feed's active flag, which a new slot restarts), 8 (``lane_up_seen`` without its reset, which the partition's core reset, always spanning a clock edge with ``lane_up`` low, cannot show), 16 (the rate forward's grant term, since the loop update's accesses to word 6 are all writes) and 21 (the code generator's six-chip restart entry, never selected); the test plan gives the reasons.

Own checks
----------

Beside the sign-off, on the same build (``build/reports``, ``build/g133/reports``):

.. list-table::
   :header-rows: 1

   * - Check
     - 117.6 MHz product
     - 133.3 MHz grade
   * - Flat timing with the window, ``func`` / ``shift``
     - setup +0.519 / +6.778 ns (slow), hold +0.050 / +0.050 ns (fast); top's own hold +0.150 ns
     - setup +0.360 / +6.704 ns (slow), hold +0.076 / +0.076 ns (fast); top's own hold +0.149 ns
   * - ``core_clk`` with ``axi_clk``, insertion / skew
     - 1.820 / 0.302 ns (slow), 0.798 / 0.149 ns (fast), 21,497 registers
     - 1.901 / 0.318 ns (slow), 0.831 / 0.124 ns (fast), 21,638 registers
   * - Lane clocks, insertion / skew
     - 0.416 / 0.005 ns (slow), 0.181 / 0.003 ns (fast)
     - 0.439 / 0.007 ns (slow), 0.191 / 0.004 ns (fast)
   * - Gray buses, delay / spread
     - 0.831 / 0.471 ns (slow), 0.342 / 0.190 ns (fast)
     - 0.479 / 0.121 ns (slow), 0.202 / 0.051 ns (fast)
   * - Floorplan
     - start 52.7%, channels 37.8 um
     - start 52.9%, channels 37.8 um
   * - Lane latency, own pin / last lane
     - 13.48 / 11.87 core cycles, same cycle
     - 14.06 / 12.26 core cycles, same cycle
   * - Scan shift, four-state
     - 5 partition chains and 23 block chains pass (spare flops left out); four-state passes on the top RTL, the routed partition and the routed top
     - 5 partition chains and 23 block chains pass; four-state passes on the top RTL, the routed partition and the routed top
   * - Deskew on the final netlists
     - 4 runs pass (deskew at 0 and +100 ppm, deskew_return, lane_reset)
     - 4 runs pass
   * - Hand-off constraint check
     - 667 slacks of each mode and corner agree within 1 ps; top's own hold +0.1070 ns (fast)
     - 667 agree within 1 ps; top's own hold +0.1130 ns (fast)
   * - Spare groups (``make spares-check``)
     - FAIL at both levels on these groups; PASS once they were moved (below)
     - no spare groups

The window self-test passes: the product's top before the hold stage misses the flat timing's own hold limit on four paths (worst +0.013 ns). The lane-latency self-test fails at 13 cycles on a lane's own pin, as it must.

What failed or was not run
--------------------------

- The spare groups' check failed on this run's layout at both levels; the groups were then moved (next section).
- ``trk_part_g133`` fails sign-off on ``parasitics`` alone (``signoff/pending``, a ``tool:`` row), so the grade's top cannot pass ``levels``.
- The survivor proofs (``make survivors``) were stopped by hand in both runs, to free the machine for CI's trial; their cases name release 1.3's survivors, and the survivors of the new draws were not yet classed by proof in this run (they are since: Survivor proofs on the mended RTL, below).
- The first ``make signoff`` run (d2d0a5d) was stopped after its partitions, with its own checks; the second began at d0d5887, and the clone was moved to adbe378 (the pending list and a record only) before its tops started, which is the commit that the hand-off manifests name.
- No ``signoff run --release`` ran in this run (the product's release runs followed on the moved spare groups: Release runs of the product, below).
- CI's trial from a fresh clone of d0d5887 (``.ci/run`` with an empty HOME, beside the sign-off) passed in 48 min 1 s, and from a fresh clone of d6c3c65, the records' commit, in 29 min 52 s on an otherwise idle machine: the partitions' and the product top's mutant checks pass, the grade top's stays open on its row (25 of 30).

The spare groups moved
----------------------

On the layout above the spare groups' check (``make spares-check``) failed at both levels, since the spare stage's targets had been set on release 1.1's layout:

- Partition: 20 of 36,844 cells lay farther than the plan's 250 um from a group's centre, the farthest (``rebuffer5233``) at 260.3 um, all around 1,410, 350 um. The grid point there (1,395, 271 um, point 12 of the 7 by 5 grid) lies in the loop update's dense logic, where the routed layout has no two adjacent rows with room for a group within about 160 um outside fillers under other nets' Metal1; its group went to 1,389, 76 um, beside the next point's group, and left the hole.
- Top: ``spare_13``, the deskew control's group 60 um north of the unit's centre, went to the free rows of the channel west of the east column (x = 1,772.64 um); around that centre the routed layout has room for one group in the column, at its west edge.

Commit ee58a27 moves the targets: the spare stage takes a list of grid points to move (``spare_moves`` in ``flow/eco2.tcl``), and the partition's settings move point 12 to 1,560, 330 um, east of the dense logic, where its group lands at 1,580, 336 um; the top's deskew groups lie 150 and 250 um south of the centre. ``make eco2`` then rebuilt both levels' spare stages from the same routed databases: 35 and 25 groups of the 18-cell mix, tie nets on Metal1 and Metal2, no router or antenna violation, no wiring fault beyond the start's. ``make spares-check`` passes at both levels: every partition cell within 234.4 um of a group (farthest ``_32358_``), the top's 25 groups in the east column or the north strip, every unit's reach met (the deskew control with 12 groups within 100 um of its cells).

Sign-off ran again on these databases (``signoff run signoff/trk_part.toml -j 6 --record``, then ``signoff run signoff/trk_top.toml -j 8 --record`` once the partition had passed), and the product's own checks beside them (``make -k`` of the own-check list with ``RECORD=--record``, which renewed ``runs/worst_paths.rst`` and ``runs/eco1_paths.rst``), on the working checkout of ee58a27:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``trk_part``
     - SIGNOFF PASS, 30 passed
     - setup +0.433 ns (slow), hold +0.043 ns (fast); mutants 26 of 30 (survivors 7, 8, 16, 21), control 20 of 20; lines 99.3%, branches 98.1%; ``frozen`` 8 of 8, ``goals`` 595 cells added (at most 630), none removed, resized or moved; static drop 0.051%; DRC, LVS and antennas clean
   * - ``trk_top``
     - SIGNOFF PASS, 31 passed
     - setup +0.534 ns, hold +0.100 ns, with the window; mutants 27 of 30 (survivors 1, 12, 21; 5 others proved equivalent, 3 set aside by rule and redrawn), control 20 of 20; lines 99.1%, branches 97.9%; ``frozen`` 8 of 8, ``goals`` 425 cells added (at most 450), none removed, resized or moved; ``levels`` on ``trk_part``'s run; static drop 0.110%; DRC, LVS and antennas clean

Every own check of the product passed, with the figures of the table above to the last digit (flat timing +0.519 / +6.778 ns setup, +0.050 ns hold, top's own hold +0.150 ns; clock trees; Gray buses; lane latency 13.48 / 11.87; deskew on the final netlists, 4 runs; scan shift; four-state; hand-off, 667 slacks within 1 ps, own hold +0.1070 ns; the window and lane-latency self-tests), and the worst-path record moved by at most 1 ps. ``runs/signoff.csv`` changed in two wire lengths and one hold figure in the sixth digit.

Release runs of the product
---------------------------

``signoff run --release`` then ran on the same build and working checkout (commit b4077d2, which adds only records and a pending row to ee58a27), each configuration in its own output folder, in dependency order: ``signoff run signoff/trk_part.toml --release -j 4 --out build/signoff/release_trk_part`` first, beside the top's plain run, and ``signoff run signoff/trk_top.toml --release -j 6 --out build/signoff/release_trk_top`` once the partition's release run had passed (its ``levels`` check read ``build/signoff/release_trk_part/report.json``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict at the release bars
     - Figures
   * - ``trk_part``
     - SIGNOFF PASS, 31 passed (``record``: 16 of 16 figures within their tolerance of ``runs/signoff.csv``)
     - as the plain run above; mutants 26 of 30, control 20 of 20
   * - ``trk_top``
     - SIGNOFF PASS, 32 passed (``levels`` on the partition's release run, ``record`` within tolerance)
     - as the plain run above; mutants 27 of 30 (5 others proved equivalent, 3 set aside), control 20 of 20

The 117.6 MHz product therefore meets every sign-off check at both levels, the release bars included, on this layout. No release number is given to it here: the plan's release 1.4 was to carry release 1.1's layout with ECO 2 and ECO 3 (``release_1.4.rst``), which this layout replaces.

The grade's sign-off again
--------------------------

The grade's layout is unchanged. Its partition's parasitics fault was tried again (``signoff run signoff/trk_part_g133.toml --only parasitics -j 4`` into its own folder: the same split of ``net3125`` at every corner), and scratch extractions with the check's own script and rules on edited copies of the DEF showed that neither the route's leading Metal2 patch nor the check's via resistances cause it; the check's extraction drops the Metal3 wire between the driver's via stack and the loads' Metal2 tree. The grade top's ``levels`` check, which fails only because that partition run does not pass, got a ``tool:`` row that names the partition's row as its cause (commit b4077d2). Then, on the same build and checkout:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``trk_part_g133`` (``-j 3 --record``)
     - SIGNOFF OPEN, 29 passed; open: ``parasitics``
     - setup +0.375 ns, hold +0.073 ns; mutants 26 of 30, control 20 of 20; lines 99.3%; static drop 0.063%; DRC, LVS and antennas clean
   * - ``trk_top_g133`` (``-j 4 --record``, after the partition)
     - SIGNOFF OPEN, 29 passed; open: ``mutants``, ``levels``
     - setup +0.376 ns, hold +0.117 ns, with the window; mutants 25 of 30 (4 others proved equivalent, 3 set aside), control 20 of 20; lines 99.2%; static drop 0.174%; DRC, LVS and antennas clean

Every failure of both grade runs is now on the pending list, each a ``tool:`` row, so the verdicts are OPEN where they were FAIL; the grade is not signed off. ``runs/signoff.csv`` kept the same figures.

Survivor proofs on the mended RTL
---------------------------------

``make survivors SURVIVOR_THREADS=2`` ran on the same checkout beside the release and grade sign-off runs (load about 15 on 15 cores), with the cases renumbered for the new draws (test plan, Draws on the mended RTL):

.. code-block:: text

   product cases (tests/survivors/cases.toml): 4 of 8 as expected
   PASS  close_wiped_reset            equivalent, 24 s
   FAIL  code_advance_hold            no answer, 2,247 s (exit 2)
   FAIL  feed_last_cycle              no answer, 2,252 s (exit 2)
   FAIL  deskew_load_slot             no answer, 2,018 s (exit 2)
   PASS  close_wiped_without_close    different, 3 s
   PASS  code_advance_step            different, 54 s
   PASS  feed_first_cycle             different, 57 s
   FAIL  lane_lost_without_up         no answer, 2,426 s (exit 2)
   grade cases (tests/survivors/cases_g133.toml): 1 of 5 as expected
   FAIL  deskew_load_slot             no answer, 2,111 s (exit 2)
   FAIL  cfg_write_cleared            no answer, 2,231 s (exit 2)
   PASS  cfg_write_cleared_at_top_regs different, 3 s
   FAIL  lane_lost_without_up         no answer, 2,433 s (exit 2)
   FAIL  top_write_through_read       no answer, 2,124 s (exit 2)

``code_advance_hold`` alone at four threads (``python3 tools/survivors.py --cases tests/survivors/cases.toml --only code_advance_hold --threads 4``) then proved the change equivalent in 1,273 s, which answers for the grade top's survivor 14. The other failures stand as listed misses: the cases on the whole top had no answer at two threads here, as the grade's had none at two threads in release 1.3; survivors 1 and 21 (grade 20) stay undecided after the three earlier attempts.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of b4077d2 with an empty HOME passed in 34 min 34 s (2,074 s), beside the grade's sign-off runs and the survivor proofs: the partitions' and the product top's mutant checks pass, the grade top's stays open on its row (25 of 30), and the layout lane passed. From a fresh clone of c375df1, the records' commit, it passed in 29 min 22 s (1,762 s) on an otherwise idle machine.

