Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - Width 8, first placement (sizing)
     - ``trk_part``
     - global placement
     - +0.814
     - 0
     - not timed
     - not routed
     - not run
     - 584,966
   * - Width 6, placement (sizing)
     - ``trk_part``
     - global placement
     - +0.488
     - 0
     - not timed
     - not routed
     - not run
     - 563,320
   * - Width 6, placement on the partition's views
     - ``trk_top``
     - global placement
     - -0.117
     - -0.647
     - not timed
     - not routed
     - not run
     - 282,945
   * - Routed, extracted
     - ``trk_part``
     - GDS and views
     - +1.066
     - 0
     - +0.070
     - 12 tracks on 4 edges
     - 0
     - 585,639
   * - Routed, extracted, on the partition's routed views
     - ``trk_top``
     - GDS
     - +0.689
     - 0
     - +0.087
     - 2 tracks on 2 edges
     - 0
     - 291,487
   * - Whole sign-off run (``signoff_trk_part.rst``)
     - ``trk_part``
     - sign-off, all checks
     - +1.080
     - 0
     - +0.083
     - 0 router violations
     - 0 (kit deck)
     - 585,639
   * - Whole sign-off run (``signoff_trk_top.rst``)
     - ``trk_top``
     - sign-off, all checks
     - +0.645
     - 0
     - +0.069
     - 0 router violations
     - 0 (kit deck)
     - 291,490
   * - ``make signoff`` from clean checkouts of e18ea8e and f0dd179 (``make_signoff.rst``)
     - ``trk_part``
     - sign-off, all checks: PASS
     - +1.080
     - 0
     - +0.083
     - 0 router violations
     - 0 (kit deck)
     - 585,639
   * - ``make signoff`` from clean checkouts of e18ea8e and f0dd179 (``make_signoff.rst``)
     - ``trk_top``
     - sign-off, all checks: OPEN (mutants)
     - +0.645
     - 0
     - +0.069
     - 0 router violations
     - 0 (kit deck)
     - 291,487
   * - East pins below the history SRAM (``layout.rst``)
     - ``trk_part``
     - GDS and views
     - +1.212
     - 0
     - +0.073
     - 0
     - 0
     - 579,156
   * - On that partition (``layout.rst``)
     - ``trk_top``
     - GDS
     - +0.508
     - 0
     - +0.097
     - 4 tracks on 4 edges
     - 0
     - 293,717
   * - Closing layout: read-register fences (``layout.rst``)
     - ``trk_part``
     - GDS and views
     - +1.237
     - 0
     - +0.078
     - 0
     - 0
     - 578,465
   * - Closing layout: read-register fences, 85 um SRAM strip (``layout.rst``)
     - ``trk_top``
     - GDS
     - +0.646
     - 0
     - +0.050
     - 2 tracks on 2 edges
     - 0
     - 302,339
   * - ``make signoff`` from a clean checkout of feff563 (``make_signoff.rst``)
     - ``trk_part``
     - sign-off, all checks: PASS
     - +1.107
     - 0
     - +0.074
     - 0 router violations
     - 0 (kit deck)
     - 578,465
   * - ``make signoff`` from a clean checkout of feff563 (``make_signoff.rst``)
     - ``trk_top``
     - sign-off, all checks: OPEN (mutants)
     - +0.829
     - 0
     - +0.092
     - 0 router violations
     - 0 (kit deck)
     - 302,339
   * - ``signoff run --release`` of release 1.0, feff563 (``release_1.0.rst``)
     - ``trk_part``
     - release: PASS
     - +1.107
     - 0
     - +0.074
     - 0 router violations
     - 0 (kit deck)
     - 578,465
   * - ``signoff run --release`` of release 1.0, feff563 (``release_1.0.rst``)
     - ``trk_top``
     - release: FAIL (mutants by its own bench, 24 of 30)
     - +0.829
     - 0
     - +0.092
     - 0 router violations
     - 0 (kit deck)
     - 302,339
   * - ECO 1 on 1.0's routed top, final stage without the window (``eco1.rst``)
     - ``trk_top_eco1``
     - GDS
     - +0.646
     - 0
     - +0.105
     - incremental route of 231 nets
     - 0
     - 304,041
   * - ``make signoff`` from a clean checkout of 9f9ddc4, release 1.1 (``release_1.1.rst``)
     - ``trk_part``
     - sign-off, all checks: PASS
     - +1.107
     - 0
     - +0.074
     - 0 router violations
     - 0 (kit deck)
     - 578,465
   * - ``make signoff`` from a clean checkout of 9f9ddc4, release 1.1 (``release_1.1.rst``)
     - ``trk_top``
     - sign-off, all checks: OPEN (mutants)
     - +0.829
     - 0
     - +0.092
     - 0 router violations
     - 0 (kit deck)
     - 302,339
   * - ``make signoff`` from a clean checkout of 9f9ddc4, release 1.1, with the window (``release_1.1.rst``)
     - ``trk_top_eco1``
     - sign-off, all checks: OPEN (mutants)
     - +0.673
     - 0
     - +0.113
     - 0 router violations
     - 0 (kit deck)
     - 304,041
   * - ``signoff run --release`` of release 1.1, 9f9ddc4 (``release_1.1.rst``)
     - ``trk_part``
     - release: PASS
     - +1.107
     - 0
     - +0.074
     - 0 router violations
     - 0 (kit deck)
     - 578,465
   * - ``signoff run --release`` of release 1.1, 9f9ddc4 (``release_1.1.rst``)
     - ``trk_top`` / ``trk_top_eco1``
     - release: FAIL (mutants by its own bench, 24 of 30), both
     - +0.829 / +0.673
     - 0
     - +0.092 / +0.113
     - 0 router violations
     - 0 (kit deck)
     - 302,339 / 304,041
   * - Speed grade 133, trial at 7.5 ns, first run (``grade133_trial.rst``)
     - ``trk_top_g133``
     - global placement
     - -0.724
     - -6.493
     - not timed
     - not routed
     - not run
     - 287,844
   * - Speed grade 133, trial at 7.5 ns (``grade133_trial.rst``)
     - ``trk_part_g133``
     - clock tree
     - +0.192 placed, +0.312 after the tree
     - 0
     - +0.100 after the tree
     - not routed
     - not run
     - 565,269 placed
   * - Speed grade 133, trial at 7.5 ns, grade-only RTL changes (``grade133_trial.rst``)
     - ``trk_top_g133``
     - global placement
     - +0.154
     - 0
     - not timed
     - not routed
     - not run
     - 299,488
   * - Speed grade 133, routed, top before its ECO (``grade133.rst``)
     - ``trk_top_g133``
     - final, flow's report
     - +0.419
     - 0
     - +0.058 (21 own hold paths under 0.1 flat)
     - 1 track on 1 gcell edge
     - 0 router violations
     - 315,666
   * - Speed grade 133, ``make signoff`` of release 1.2, 1da1c0c (``grade133.rst``, ``release_1.2.rst``)
     - ``trk_part_g133``
     - sign-off: PASS
     - +0.324
     - 0
     - +0.059
     - 0 router violations
     - 0 (kit deck)
     - 581,938
   * - Speed grade 133, ``make signoff`` of release 1.2, 1da1c0c (``grade133.rst``, ``release_1.2.rst``)
     - ``trk_top_g133`` (after its hold ECO, 87 cells)
     - sign-off: OPEN (mutants, 25 of 30)
     - +0.580
     - 0
     - +0.081
     - 0 router violations
     - 0 (kit deck)
     - 316,929
   * - ``signoff run --release`` of release 1.2, 1da1c0c (``release_1.2.rst``)
     - ``trk_part``
     - release: PASS
     - +1.107
     - 0
     - +0.074
     - 0 router violations
     - 0 (kit deck)
     - 578,465
   * - ``signoff run --release`` of release 1.2, 1da1c0c (``release_1.2.rst``)
     - ``trk_top`` / ``trk_top_eco1``
     - release: FAIL (mutants by its own bench, 24 of 30), both
     - +0.829 / +0.673
     - 0
     - +0.092 / +0.113
     - 0 router violations
     - 0 (kit deck)
     - 302,344 / 304,041
   * - ``signoff run --release`` of release 1.2, 1da1c0c (``release_1.2.rst``)
     - ``trk_part_g133``
     - release: PASS
     - +0.324
     - 0
     - +0.059
     - 0 router violations
     - 0 (kit deck)
     - 581,938
   * - ``signoff run --release`` of release 1.2, 1da1c0c (``release_1.2.rst``)
     - ``trk_top_g133``
     - release: FAIL (mutants by its own bench, 23 of 30)
     - +0.580
     - 0
     - +0.081
     - 0 router violations
     - 0 (kit deck)
     - 316,929
   * - Continuous integration, 895cd73 (``release_1.2.rst``)
     - both products
     - placement, early sign-off, benches, coverage, mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - passed in 65 min 9 s
   * - ``signoff run --release`` of release 1.3, 736ee09 (``release_1.3.rst``)
     - ``trk_part``
     - release: PASS
     - +1.107
     - 0
     - +0.074
     - 0 router violations
     - 0 (kit deck)
     - 578,465
   * - ``signoff run --release`` of release 1.3, 736ee09 (``release_1.3.rst``)
     - ``trk_top`` / ``trk_top_eco1``
     - release: FAIL (mutants by its own bench, 25 of 30), both
     - +0.829 / +0.673
     - 0
     - +0.092 / +0.113
     - 0 router violations
     - 0 (kit deck)
     - 302,344 / 304,041
   * - ``signoff run --release`` of release 1.3, 736ee09 (``release_1.3.rst``)
     - ``trk_part_g133``
     - release: PASS
     - +0.324
     - 0
     - +0.059
     - 0 router violations
     - 0 (kit deck)
     - 581,938
   * - ``signoff run --release`` of release 1.3, 736ee09 (``release_1.3.rst``)
     - ``trk_top_g133``
     - release: FAIL (mutants by its own bench, 25 of 30)
     - +0.580
     - 0
     - +0.081
     - 0 router violations
     - 0 (kit deck)
     - 316,929
   * - ECO 2, spare groups on the routed partition (``eco2.rst``)
     - ``trk_part_eco2``
     - sign-off: PASS
     - +1.107
     - 0
     - +0.074
     - 0 router violations
     - 0 (kit deck)
     - 586,530
   * - ECO 2, spare groups on the top after ECO 1 (``eco2.rst``)
     - ``trk_top_eco2``
     - sign-off: FAIL (mutants, 25 of 30)
     - +0.679
     - 0
     - +0.113
     - 0 router violations
     - 0 (kit deck)
     - 309,802
   * - ECO 3, revision B in Metal1 to Metal3 (``eco3.rst``)
     - ``trk_top_eco3``
     - sign-off: PASS
     - +0.632
     - 0
     - +0.113
     - 0 router violations
     - 0 (kit deck)
     - 309,802
   * - Mended RTL, outline grown with the cells (``mends.rst``)
     - ``trk_part``
     - sign-off: FAIL (goals, mutants)
     - +1.206
     - 0
     - +0.071
     - 0 router violations
     - 0 (kit deck)
     - 610,810
   * - Mended RTL, outline of RTL freeze, after the spare stage (``mends.rst``)
     - ``trk_part``
     - sign-off: PASS
     - +0.433
     - 0
     - +0.043
     - none
     - 0 (kit deck)
     - 611,616
   * - Mended RTL, after the hold and spare stages (``mends.rst``)
     - ``trk_top``
     - sign-off: PASS
     - +0.534
     - 0
     - +0.100
     - 6 tracks on 6 edges
     - 0 (kit deck)
     - 304,970
   * - Mended RTL, grade (``mends.rst``)
     - ``trk_part_g133``
     - sign-off: FAIL (parasitics)
     - +0.375
     - 0
     - +0.073
     - none
     - 0 (kit deck)
     - 605,396
   * - Mended RTL, grade, after the hold stage (``mends.rst``)
     - ``trk_top_g133``
     - sign-off: FAIL (levels)
     - +0.376
     - 0
     - +0.117
     - 4 tracks on 4 edges
     - 0 (kit deck)
     - 321,909
   * - Mended RTL, spare groups moved (``mends.rst``, ee58a27)
     - ``trk_part``
     - sign-off: PASS
     - +0.433
     - 0
     - +0.043
     - none
     - 0 (kit deck)
     - 611,616
   * - Mended RTL, spare groups moved (``mends.rst``, ee58a27)
     - ``trk_top``
     - sign-off: PASS
     - +0.534
     - 0
     - +0.100
     - 6 tracks on 6 edges
     - 0 (kit deck)
     - 304,970
   * - Mended RTL, release runs (``mends.rst``, b4077d2)
     - ``trk_part``
     - sign-off --release: PASS
     - +0.433
     - 0
     - +0.043
     - none
     - 0 (kit deck)
     - 611,616
   * - Mended RTL, release runs (``mends.rst``, b4077d2)
     - ``trk_top``
     - sign-off --release: PASS
     - +0.534
     - 0
     - +0.100
     - 6 tracks on 6 edges
     - 0 (kit deck)
     - 304,970
   * - Mended RTL, grade again (``mends.rst``, b4077d2)
     - ``trk_part_g133``
     - sign-off: OPEN (parasitics)
     - +0.375
     - 0
     - +0.073
     - none
     - 0 (kit deck)
     - 605,396
   * - Mended RTL, grade again (``mends.rst``, b4077d2)
     - ``trk_top_g133``
     - sign-off: OPEN (mutants, levels)
     - +0.376
     - 0
     - +0.117
     - 4 tracks on 4 edges
     - 0 (kit deck)
     - 321,909
   * - Continuous integration, c375df1 (``mends.rst``)
     - both products
     - placement, early sign-off, benches, coverage, mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - passed in 29 min 22 s
   * - Continuous integration, b4077d2 (``mends.rst``)
     - both products
     - placement, early sign-off, benches, coverage, mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - passed in 34 min 34 s
   * - Continuous integration, d0d5887 (``mends.rst``)
     - both products
     - placement, early sign-off, benches, coverage, mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - passed in 48 min 1 s
   * - Continuous integration, d6c3c65 (``mends.rst``)
     - both products
     - placement, early sign-off, benches, coverage, mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - passed in 29 min 52 s
   * - Continuous integration, a05b17c (``release_1.4.rst``)
     - both products and revision B
     - placement, early sign-off, benches, coverage, mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - passed in 34 min 41 s
   * - Continuous integration, fc25da2 (``release_1.3.rst``)
     - both products
     - placement, early sign-off, benches, coverage, mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - passed in 33 min 17 s

WNS and TNS are setup at the slow corner; hold is the fast corner's. The placed rows are core_clk with ideal clocks, the routed rows every path group with extracted parasitics; DRC is the router's checker. Records: ``sizing.rst`` (correlator width), ``early_signoff.rst`` (constraints), ``flow/`` (placed pictures and summaries), ``layout.rst`` and ``layout/`` (clock trees, routing, sign-off and routed pictures), ``reports.rst`` (the project's own checks), ``scan_shift_four_state.rst``, ``signoff_trk_part.rst`` and ``signoff_trk_top.rst`` (the first whole sign-off runs), ``make_signoff.rst`` (every level and check from a clean checkout, with ``signoff.csv``, the sign-off record that it wrote), ``survivor_proofs.rst`` (the top's mutant survivors and the own proofs that stand in for the check's), ``worst_paths.rst`` (five worst setup and hold paths of each level, mode and corner), ``final_netlist_deskew.rst`` (the deskew runs on the routed netlist), ``handoff.rst`` (the hand-off views and their constraint check), ``release_1.0.rst`` (release 1.0), ``eco1.rst`` and ``eco1_paths.rst`` (ECO 1: the clock pin window and hold repair on the routed top, and every endpoint it repaired), ``release_1.1.rst`` (release 1.1), ``grade133_trial.rst`` and ``grade133/`` (the 133.3 MHz grade's values, benches and trial placement, with its placed and routed pictures), ``grade133.rst`` (the grade's closure and sign-off at 7.5 ns), ``worst_paths_g133.rst`` (the grade's worst paths), ``release_1.2.rst`` (release 1.2, both products), ``release_1.3.rst`` (release 1.3: the top's own bench with its history run and the rules for outputs outside their valid cycles), ``eco2.rst`` and ``eco2/`` (spare cells at both levels), ``eco3.rst`` and ``eco3/`` (revision B in Metal1 to Metal3), ``release_1.4.rst`` (what ran toward release 1.4, which was never made), ``mends.rst`` (the RTL mends, the new layout of both products and its sign-off).

The RTL was frozen at commit 3d97fe7, after the first whole sign-off runs of both levels; every run from the routed rows up to ECO 3 is built on it. The speed grade's rows add the grade-only changes selected by ``GRADE_133``. The rows of the mended RTL (``mends.rst``) are built on the RTL of commit 2c7787b, which holds revision B for the product.
