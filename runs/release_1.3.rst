Release 1.3
===========

Release 1.3 is commit 736ee09. It changes no RTL, constraint, flow script or sign-off limit: the top's own bench now carries the history runs and checks the outputs outside their valid cycles, the extra bench is gone, and continuous integration and ``make signoff`` run more of their parts side by side. On a fresh clone of 736ee09, with an empty build folder, a bare environment and signoff 1.6d, ``make signoff RECORD=--record THREADS=8`` ran whole: every level of both products to GDS, the sign-off command on each product's partition and then on its tops side by side, the own checks and hand-off of each product, and the survivor proofs. ``signoff run --release`` then ran on each of the five configurations against the same build (``-j 3``, its own output folder each), in dependency order: both partitions first, beside ``make signoff``; each product's tops only once its partition's release run had passed (RV-03). Later commits add the records and notes below; they change no layout, constraint, flow script, bench or sign-off configuration.

An earlier attempt at this release, from a clean clone of 8ae3431, was stopped after 55 minutes: the rule for ``meas_data`` outside valid beats sat in the record checker that the partition bench shares, and the partition bench, which marks beats with the partition number, failed it in core reset (seven of its eleven runs, in sign-off's ``bench`` of both partitions and in the release runs' mutant check). 736ee09 applies the rule to the top's bench alone; both partition benches then passed all eleven runs at both periods before the release runs started again.

**The design is not signed off.** Both partitions pass at a release (SIGNOFF PASS). The three tops fail their release runs on one check, mutants, by one mutant: each catches 25 of 30 by its own bench (bar 26). The history run moved product survivor 16, grade survivors 15 and 36 and control mutants 94 and 95 into the caught column, as planned. Grade survivor 12 was not answered, because it is not the write through the read state that the review of release 1.2 took it for (RV-02; the test plan, Survivors of the tops), so the grade's top stays one short as well.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``signoff run --release``
   * - ``trk_part``
     - SIGNOFF PASS, 28 passed
     - **SIGNOFF PASS**, 29 passed (mutants 26 of 30, control 20 of 20), 74 min
   * - ``trk_top`` (1.0's top)
     - SIGNOFF OPEN, 28 passed, open: mutants (25 of 30)
     - SIGNOFF FAIL, 29 passed, failed: mutants (25 of 30, control 19 of 20), 62 min
   * - ``trk_top_eco1`` (the product's top)
     - SIGNOFF OPEN, 29 passed, open: mutants (25 of 30)
     - SIGNOFF FAIL, 30 passed, failed: mutants (25 of 30, control 19 of 20), 63 min
   * - ``trk_part_g133``
     - SIGNOFF PASS, 29 passed
     - **SIGNOFF PASS**, 30 passed (mutants 26 of 30, control 20 of 20), 78 min
   * - ``trk_top_g133``
     - SIGNOFF OPEN, 29 passed, open: mutants (25 of 30)
     - SIGNOFF FAIL, 30 passed, failed: mutants (25 of 30, control 19 of 20), 65 min

::

    SIGNOFF PASS trk_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS trk_part_g133: 30 passed; not applicable: lock, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 3698 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 3 set aside)
    SIGNOFF FAIL trk_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults
    FAIL  mutants      1 of 2 items passed, 3759 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 3 set aside)
    SIGNOFF FAIL trk_top_eco1 (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, faults
    FAIL  mutants      1 of 2 items passed, 3873 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 4 set aside)
    SIGNOFF FAIL trk_top_g133 (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, faults

Every other check of every configuration passed at the release, gate-level runs included: each top's ``gatesim`` ran all twelve runs, the history run too, on the synthesized and the final netlist from four starts each, and passed (24 of 24 items). Sign-off noted on each top that its runs took 66 to 81 s in all, over the 40 s that keep ``gatesim`` and ``mutants`` quick.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Configuration
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - ``trk_top``, ``trk_top_eco1``
     - 25
     - 19
     - 1 and 20 undecided; 9 and 14 proved equivalent by ``make survivors``; 12 record timing, which the interface leaves free; control 104
   * - ``trk_top_g133``
     - 25
     - 19
     - 1 and 19 undecided; 8 proved equivalent (the product's 9); 12 undecided (``cfg_write`` cleared outside IDLE, no output change by reasoning); 11 record timing, left free; control 104

Control mutant 104 inverts bit 13 of partition 1's correlator block count. Release 1.2's runs caught it in ``+test=axi +seed=12``, which then started from time zero. In the combined run ``+test=axi_reset,axi +seed=7,12`` the ``axi`` test follows the ``axi_reset`` test, and 104 survives: the combination keeps every check and seed, but not the start from time zero that the mutant needed. The other order, ``axi`` first, catches 104 and every other mutant that either run caught in release 1.2, tried on release 1.2's mutated designs (grade), but on the product's it stops the simulator in the ``axi_reset`` test (a process resumed at an earlier simulation time), also without a mutant, so it was not taken. This is an open weakness of the combined run; the control bar is met either way.

Without the check's 20 s proof limit, the product's survivors 9 and 14 and the grade's survivor 8, which ``make survivors`` proves equivalent, would be replaced and redrawn, leaving three survivors on the product's tops and four on the grade's: 27 and 26 of 30 if the redrawn mutants are caught. ``signoff/pending`` keeps a ``tool:`` row for each top with these figures.

Bench times
-----------

Wall times of the top bench in the sign-off runs, from the logs that sign-off keeps (``python3 scripts/bench_times.py build/signoff/NAME``; gate-level times are the longest of the four starts). The machine was loaded (load 11 to 43 on 15 cores) in both releases, so each figure is longer than alone; alone, at load 4, the history run took 43.8 s (product) and 45.3 s (grade) in Verilator, and the other eleven runs 27 s together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - RTL runs of the own bench together (``trk_top``, release run)
     - 35.6 s, twelve runs
     - 88.5 s, twelve runs
   * - History run, RTL / coverage
     - extra bench, two runs: coverage 176.9 s and 51.4 s (``trk_top``, ``make signoff``)
     - 50.6 s / 111.2 s (``release_trk_top``)
   * - History run, synthesized / final netlist
     - not run
     - 140.9 s / 265.0 s (``release_trk_top``); 187.7 s / 274.2 s (``trk_top_g133``)
   * - ``tracking``, RTL / synthesized / final netlist
     - 7.8 / 20.7 / 67.5 s
     - 10.2 / 20.2 / 37.5 s
   * - Checks of ``trk_top`` at a release: bench / gatesim / coverage / mutants
     - 839 / 1,400 / 962 / 2,607 s
     - 1,004 / 2,015 / 971 / 3,698 s
   * - Checks of ``trk_top_g133`` in ``make signoff``: bench / gatesim / coverage / mutants
     - 1,552 / 1,937 / 1,654 / 4,176 s (with the extra bench)
     - 980 / 1,924 / 1,220 / 3,634 s

The history run at the top is within the check's time on both netlists, so it stays in the own bench and the extra bench is empty (removed).

The product is unchanged
------------------------

``scripts/compare_builds.py`` compared the release build with release 1.2's (the clean clone of 1da1c0c): all 19 files, each level's synthesized netlist, every stage's DEF, the routed netlists and ECO 1's DEFs and netlist, are equal by SHA-256. The grade's 19 files of the same kinds (``trk_part_g133``, ``trk_top_g133``, ``trk_top_g133_eco1``) were compared with ``sha256sum`` and are equal as well.

Own checks and hand-off
-----------------------

Both products' own checks passed (``own_checks.rc`` and ``own_checks_g133.rc`` 0), with the same checks as in release 1.2. ``make reports-ir`` read sign-off's static drop: product 0.050% + 0.174% = 0.224%, grade 0.069% + 0.188% = 0.256%, against 3%. ``runs/worst_paths.rst``, ``runs/worst_paths_g133.rst`` and ``runs/eco1_paths.rst`` were renewed by the run; their figures equal release 1.2's, only the commit and file times in their headers changed. ``runs/signoff.csv`` came out unchanged.

Survivor proofs
---------------

``make survivors`` came out as in release 1.2: the product's 6 of 8 as expected (survivors 9 and 14 proved equivalent in 35 s and 821 s, the four failing cases different, ``lane_lost_without_up`` in 1,282 s; survivors 1 and 20 without an answer after 2,247 s and 2,076 s), the grade's 1 of 5 (``cfg_write_cleared_at_top_regs`` different in 4 s; every case on the grade's whole top without an answer, 1,999 to 2,430 s). ``make signoff`` therefore ended with exit status 2.

Build times
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis, layout and views of both products to GDS, both ECOs
     - about 5 min
   * - ``make signoff`` in all (sign-off of the five configurations, own checks, survivor proofs, static drop)
     - 142 min (exit status 2, on the survivor proofs)
   * - ``signoff run --release``, ``trk_part`` / ``trk_part_g133``
     - 74 min / 78 min, beside ``make signoff``
   * - ``signoff run --release``, ``trk_top`` / ``trk_top_eco1`` / ``trk_top_g133``
     - 62 min / 63 min / 65 min, the grade's started once its partition's had passed

Failed, not run, or left out
----------------------------

- All three top configurations fail their release on mutants, 25 of 30 by their own bench; the items stay open in ``signoff/pending``.
- Control mutant 104 survives the combined AXI run (above).
- Survivor proofs: ``make survivors`` fails on the product's two undecided survivors and on the grade's four undecided cases.
- The lock check found nothing to compare in the clone and reads N/A there; it passes in the working checkout.
- Sign-off's DRC left the kit's extra rules out where a release is over 10,000 cells and did not check density; the SRAMs and, at the top, the partitions are black boxes in its DRC and LVS.
- The lane unit bench's run at the grade's worst pair of lane phases fails its own limit, 0.01013 against 0.01 sample: ``make periods`` (not part of ``make signoff``), run on the working checkout of f3f2134 in 301 s, failed on that listed miss alone; the model tests, the other unit benches, lane latency, four-state runs and the grade-values case passed at both periods.
- Continuous integration (``.ci/run`` from a fresh clone of fc25da2, a bare environment and an empty home folder) passed in 33 min 17 s (1,997 s): the function lane ran the four configurations' benches, coverage and mutants side by side at three threads each, beside the layout lane at two. The machine was idle but for the last release run (``trk_top_g133``, three threads), which ended 8 minutes in, and ``make periods``, from 9 to 14 minutes in. The aim of about 20 minutes is not met: the lane ends with the tops' mutant checks (``trk_top`` 1,725 s, ``trk_top_g133`` 1,996 s), each of which runs the twelve runs, the history run's 50 s or more among them, for every mutant that the shorter runs do not catch; the partitions' checks took 560 s and 599 s. Later commits change records only.
