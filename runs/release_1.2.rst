Release 1.2
===========

Release 1.2 is commit 1da1c0c. It carries two products of the block: the 117.6 MHz product exactly as released in 1.1, and the 133.3 MHz speed grade, built as a drop-in for it (``grade133.rst``). On a fresh clone of 1da1c0c, with an empty build folder, a bare environment and signoff 1.6d, ``make signoff RECORD=--record THREADS=8`` ran whole: every level of both products to GDS, the sign-off command on the product's three configurations one after the other and beside them on the grade's two, the own checks and hand-off of each product, and the survivor proofs. ``signoff run --release`` then ran on each of the five configurations against the same build (``-j 3``, its own output folder each): the product's three beside ``make signoff``, since their rows of ``signoff.csv`` are release 1.1's, and the grade's two once the grade's sign-off runs had written its rows. **The design is not signed off:** both partitions pass at a release (SIGNOFF PASS), none of the three tops does (mutants by its own bench).

Later commits add the records and notes (``signoff.csv``, ``worst_paths.rst``, ``worst_paths_g133.rst`` and ``eco1_paths.rst`` copied from this run), the grade top's release figures in its pending reason, the tools' README, and the static-drop script's name for the top's sign-off run (Static drop, below); they change no layout, constraint, flow script or sign-off configuration.

The product is unchanged
------------------------

``scripts/compare_builds.py`` compared the release build with a build of release 1.1 (commit 9f9ddc4, clean clone): all 19 files, each level's synthesized netlist, every stage's DEF, the routed netlists and ECO 1's DEFs and netlist, are equal by SHA-256. The grade's DEFs of the release build equal those of the working build that ``grade133.rst`` reports on.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``signoff run --release``
   * - ``trk_part``
     - SIGNOFF PASS, 28 passed
     - **SIGNOFF PASS**, 29 passed
   * - ``trk_top`` (1.0's top)
     - SIGNOFF OPEN, 28 passed, open: mutants
     - SIGNOFF FAIL, 29 passed, failed: mutants (24 of 30 by its own bench)
   * - ``trk_top_eco1`` (the product's top)
     - SIGNOFF OPEN, 29 passed, open: mutants
     - SIGNOFF FAIL, 30 passed, failed: mutants (24 of 30)
   * - ``trk_part_g133``
     - SIGNOFF PASS, 29 passed
     - **SIGNOFF PASS**, 30 passed
   * - ``trk_top_g133``
     - SIGNOFF OPEN, 29 passed, open: mutants (25 of 30)
     - SIGNOFF FAIL, 30 passed, failed: mutants (23 of 30 by its own bench, control 18 of 20)

::

    SIGNOFF PASS trk_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 2607 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 3 set aside)
    SIGNOFF FAIL trk_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults
    FAIL  mutants      1 of 2 items passed, 2662 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 3 set aside)
    SIGNOFF FAIL trk_top_eco1 (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, faults
    SIGNOFF PASS trk_part_g133: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN trk_top_g133 (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, faults, record
    FAIL  mutants      1 of 2 items passed, 2629 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 4 set aside)
    SIGNOFF FAIL trk_top_g133 (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, faults
    SIGNOFF PASS trk_part_g133: 30 passed; not applicable: lock, rebuilt, levels, faults

The first release runs of the product's two tops started before the partition's own release run had finished. Sign-off takes a partition as a black box at the top only when that partition's run has passed, so both tops' DRC took the partitions flat, SRAMs included, and failed on 6,144 ``metal1_pin`` shapes off the 5 nm grid inside the kit's 512x32 SRAM layout (the history SRAM of ``u_part0``), which every other run leaves to the kit as a black box. Both runs were stopped and started again once the partition's release run had passed, and those second runs are the ones above. The grade's top found its partition's passed run (``build/signoff/trk_part_g133``) and took it as a black box.

Own checks and hand-off
-----------------------

Both products' own checks passed (``own_checks.rc`` and ``own_checks_g133.rc`` 0): flat timing of both modes and corners with the window, clock trees, Gray buses, floorplan, worst paths (``worst_paths.rst``, ``worst_paths_g133.rst``, renewed), scan shift, four-state, lane latency and its self-test, the deskew runs on the final netlists, the hand-off with its manifest and its constraint check, and for the product the window self-test and ECO 1's paths (``eco1_paths.rst``, renewed). The product's figures equal release 1.1's. The grade's are given in ``grade133.rst``; the hand-off check agreed on every compared slack, with the grade top's own hold at +0.1151 ns (product +0.1095 ns).

Static drop
-----------

``make reports-ir`` of each product summed the worst drop of each level. The product's read sign-off's figures: partition 0.050%, top 0.174%, sum 0.224% against 3%. For the grade the script looked for the top's sign-off run under the name of its build folder (``trk_top_g133_eco1``), found none, and ran its own session for the top instead: partition 0.069% (sign-off), top 0.287% (own: VDD 3.44 mV, VSS 2.14 mV, 49.3 mW beside the four partitions' 23.1 mW each), sum 0.356%, passed. Sign-off's own figure for the grade's top is 0.188% (sum 0.256%). A later commit gives the script the run's name apart from the folder, and on this build it then reads 0.069% and 0.188%.

Survivor proofs
---------------

``make survivors`` ran both case files side by side at four threads a case. The product's came out as in 1.0, 6 of 8 as expected: survivors 9 and 14 proved equivalent (41 s and 569 s), the four failing cases found different (``lane_lost_without_up`` in 1,515 s), and survivors 1 and 20 without an answer (2,247 s and 2,047 s). The grade's came out 1 of 5: ``cfg_write_cleared_at_top_regs`` different in 3 s, and every case on the grade's whole top without an answer (``deskew_load_slot`` 2,046 s, ``cfg_write_cleared`` 2,094 s, ``lane_lost_without_up`` 2,429 s, ``top_write_through_read`` 2,087 s). ``make survivors`` therefore failed, and with it ``make signoff``'s exit status.

Build times
-----------

Wall times on one machine, with the two sign-off chains, both products' own checks, the survivor proofs and the release runs side by side, and a continuous-integration run for part of the time (load 16 to 38 on 15 cores), so each is longer than alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis, layout and views of both products to GDS, both ECOs
     - about 6 min
   * - Sign-off, product: ``trk_part`` / ``trk_top`` / ``trk_top_eco1``, one after the other
     - 72 min / 64 min / 50 min
   * - Sign-off, grade: ``trk_part_g133`` / ``trk_top_g133``
     - 76 min / 70 min
   * - Own checks and hand-off, product / grade
     - 72 min / 63 min, beside the sign-off runs
   * - Survivor proofs, both case files side by side, four threads a case
     - 72 min
   * - ``make signoff`` in all
     - 190 min (exit status 2, on the survivor proofs)
   * - ``signoff run --release``, ``trk_part`` / ``trk_top`` / ``trk_top_eco1``
     - 63 min / 44 min / 44 min (second runs)
   * - ``signoff run --release``, ``trk_part_g133`` / ``trk_top_g133``
     - 49 min / 44 min

Failed, not run, or left out
----------------------------

- All three top configurations fail their release on mutants, by their own bench; the items stay open in ``signoff/pending``.
- Survivor proofs: ``make survivors`` fails on the product's two listed misses (survivors 1 and 20) and on the grade's four undecided cases, two of which are the grade top's failing cases, so on the grade's top the proof was not seen to fail at all.
- The lock check found nothing to compare in the clone and reads N/A there; it passes in the working checkout.
- Sign-off's DRC left the kit's extra rules out where a release is over 10,000 cells and did not check density; the SRAMs and, at the top, the partitions are black boxes in its DRC and LVS.
- The lane unit bench's run at the grade's worst pair of lane phases fails its own limit (``make periods``, not part of ``make signoff``).
- Continuous integration (``.ci/run`` from a fresh clone of 895cd73, a bare environment and an empty home folder) passed in 65 min 9 s beside these runs: both lanes, 35 floorplan checks and every bench, coverage and mutant run of the four configurations. Its aim of about 20 minutes is not met: its own processor time is 295 min, most of it the two tops' mutant checks.
