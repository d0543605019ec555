Release 1.0
===========

Release 1.0 is commit feff563. On a fresh clone of it, with an empty build folder and signoff 1.6d, ``make signoff RECORD=--record THREADS=8`` ran whole, ``make handoff`` and its constraint check ran within it, and ``signoff run --release`` then ran on each level against the same build (``-j 6``, its own output folder each). **The design is not signed off:** the partition passes at a release, the top does not.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``trk_part``
     - ``trk_top``
   * - ``make signoff``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 28 passed, open: mutants
   * - ``signoff run --release``
     - **SIGNOFF PASS**, 29 passed
     - SIGNOFF FAIL, 29 passed, failed: mutants

::

    SIGNOFF PASS trk_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    FAIL  mutants      1 of 2 items passed, 1092 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 3 set aside)
    SIGNOFF FAIL trk_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

At a release only each level's own bench counts, and a pending row excuses nothing. The partition's own bench catches 26 of 30 mutants and 20 of 20 in control logic, and covers 99.0% of lines and 97.5% of branches, so its release passes with the figures of the recording run (record: 16 of 16 within 2%). The top's bench catches 24 of 30 and 18 of 20 without its history run. It misses survivors 1, 9, 12, 14 and 20, which the ``tool:`` row in ``signoff/pending`` explains, and survivor 16 and control mutants 94 and 95, which only the 33 ms history run reaches and the partition's own bench catches. Its coverage by its own bench, 98.0% of lines and 95.8% of branches, passes.

Own checks
----------

All passed but the survivor proofs; ``make_signoff.rst`` gives each figure.

- Gray buses, flat timing of the top with four partitions in ``func`` and ``shift`` at both corners, clock trees across the levels, floorplan and static drop (``make reports``).
- Scan shift through every chain of the placed partition (5) and of the placed top (23), and the four-state reset simulations.
- Lane latency, 11.87 core cycles at most, same-cycle write.
- The four deskew runs on the routed flat netlist.
- Hand-off: 28 files with their manifest, and the hand-off constraints equal to the project's in all 666 compared slacks of each mode and corner.
- Worst paths: ``worst_paths.rst``, tables from this run's reports.
- Survivor proofs: fail as listed, 6 of 8 cases as expected; survivors 1 and 20 without an answer in 2,400 s.

Build times
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis, layout and views of both levels
     - 1 min 40 s
   * - Sign-off of ``trk_part``
     - 20 min
   * - Sign-off of ``trk_top``
     - 21 min
   * - Own checks, worst paths, scan and reset simulations, lane latency, deskew runs on the final netlist
     - 19 min
   * - Hand-off and its constraint check
     - 5 min
   * - Survivor proofs
     - 46 min
   * - ``signoff run --release``, ``trk_part`` / ``trk_top``
     - 19 min / 18 min, beside the own checks

Failed, not run, or left out
----------------------------

- The top's release fails on mutants, as above. The item stays open in ``signoff/pending``.
- Survivor proofs: ``make survivors`` fails on its two listed misses, survivors 1 and 20, which had no answer within 2,400 s (three different attempts in all, ``survivor_proofs.rst``), so ``make signoff`` exited with status 1.
- The hand-off manifest marks the commit ``dirty``: the recording run had already rewritten ``runs/signoff.csv`` and the worst-path record in the clone, as it is meant to, before the hand-off ran. No source or script differed from the commit.
- The lock check found nothing to compare in the clone and reads N/A in all four runs; it passes in the working checkout.
- Sign-off's DRC left the kit's extra rules out (a release of over 10,000 cells) and did not check density; the SRAMs and, at the top, the partitions are black boxes in its DRC and LVS.
- The hand-off's corner SPEF files scale one extraction by 1.12, 1 and 0.88, as sign-off reads its own; the hand-off views were not themselves run through sign-off.
