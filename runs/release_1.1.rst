Release 1.1
===========

Release 1.1 is commit 9f9ddc4: release 1.0's partition, and the top after ECO 1 (``eco1.rst``), with the window between the two synchronous clock pins. On a fresh clone of it, with an empty build folder and signoff 1.6d, ``make signoff RECORD=--record THREADS=8`` ran whole: both levels and 1.0's top to GDS, ECO 1, the sign-off command on ``trk_part``, ``trk_top`` and ``trk_top_eco1`` one after the other, and beside them the own checks on the top after the ECO, ``make handoff`` with its constraint check, and the survivor proofs. ``signoff run --release`` then ran on each configuration against the same build (``-j 3``, its own output folder each), the partition's as soon as its layout was built, the two tops' beside the last sign-off runs. **The design is not signed off:** the partition passes at a release, neither configuration of the top does.

Later commits add ``make reports-eco1`` and its record (``eco1_paths.rst``, generated in the same clone after pulling them), move the flat timing's set-up into a file of its own (the functional fast-corner report came out the same, byte for byte), and the records and notes; they change no layout, constraint or sign-off configuration.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``trk_part``
     - ``trk_top`` (1.0's top)
     - ``trk_top_eco1`` (release 1.1's top)
   * - ``make signoff``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 28 passed, open: mutants
     - SIGNOFF OPEN, 29 passed, open: mutants
   * - ``signoff run --release``
     - **SIGNOFF PASS**, 29 passed
     - SIGNOFF FAIL, 29 passed, failed: mutants
     - SIGNOFF FAIL, 30 passed, failed: mutants

::

    SIGNOFF PASS trk_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    FAIL  mutants      1 of 2 items passed, 2176 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 3 set aside)
    SIGNOFF FAIL trk_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

    PASS  frozen       7 of 7 items passed, 104 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 2173 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 3 set aside)
    SIGNOFF FAIL trk_top_eco1 (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, faults

The partition's figures and layout are those of release 1.0 (its sign-off figures are the same to the last digit, and ``signoff.csv`` kept its rows). 1.0's top, rebuilt from the same scripts, gave the same DEF byte for byte and the same figures. The configuration of the top after the ECO times both modes with the window; in ``make signoff`` it gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0's top (``trk_top``)
     - After ECO 1, with the window (``trk_top_eco1``)
   * - Setup slack, worst of both modes and three corners
     - +0.829 ns
     - +0.673 ns
   * - Hold slack, worst
     - +0.092 ns
     - +0.113 ns
   * - Cells placed, fill aside
     - 15,735
     - 15,851
   * - Frozen: cells added / removed / resized / moved, nets rerouted
     - not compared
     - 116 / 0 / 0 / 0, 359 (goals: at most 150 added, none removed, resized or moved)
   * - Power, workload, typical
     - 109.58 mW
     - 109.58 mW
   * - Static drop
     - 0.174%
     - 0.174%
   * - Clock latency / skew at the registers
     - 1.918 / 0.126 ns
     - 1.918 / 0.130 ns
   * - DRC, LVS, antenna, electrical
     - pass
     - pass

At a release only each configuration's own bench counts. The partition's own bench catches 26 of 30 mutants and 20 of 20 in control logic. The top's bench catches 24 of 30 at both configurations, the same RTL and draw; it misses survivors 1, 9, 12, 14 and 20, which the ``tool:`` rows in ``signoff/pending`` explain, and survivor 16 and control mutants 94 and 95, which only the 33 ms history run reaches.

Own checks
----------

All passed but the survivor proofs.

- Flat timing of the top after the ECO with the four partitions and the window, ``func`` and ``shift`` at both corners: setup +0.646 / +6.727 ns (slow), hold +0.078 / +0.078 ns (fast), the top's own hold at least +0.138 ns (fast) and +0.337 ns (slow). Gray buses 0.650 / 0.321 ns (slow) and 0.270 / 0.132 ns (fast) delay / spread; clock trees ``core_clk`` with ``axi_clk`` 1.599 to 1.921 ns, skew 0.321 ns (slow), lanes 0.417 to 0.423 ns; floorplan: utilization 51.7%, channels 37.8 um; static drop 0.050% (partition) and 0.174% (top after the ECO), both from sign-off, sum 0.224% against 3%.
- Window self-test: release 1.0's top timed flat with the window fails, -0.181 ns into ``u_axi_regs.core_up`` and 38 own paths under 0.1 ns.
- Scan shift through every chain of the routed partition (5 chains, 2,368 shifts) and of the top after the ECO with four routed partitions (23 chains, 2,830 shifts); four-state reset runs of the top RTL, the routed partition and the top after the ECO, 400 core cycles each.
- Lane latency on the top after the ECO: 11.87 core cycles at most from the last lane of a word, 13.48 from a lane's own pin (lane 2), limit 18, same-cycle write; the self-test at 13 cycles failed on a lane's own pin, as it must.
- The four deskew runs on the routed flat netlist after the ECO: all BENCH PASS.
- Hand-off from the top after the ECO: 28 files with their manifest (``commit 9f9ddc4 clean, records renewed: runs/worst_paths.rst``); the hand-off constraints with the window equal to the project's in all 667 compared slacks of each mode and corner, and the top's own hold at +0.1095 ns (fast) in both sessions, against 0.1 ns.
- Worst paths: ``worst_paths.rst``, tables from this run's reports.
- Survivor proofs: failed, 5 of 8 cases as expected. Survivors 9 and 14 were proved equivalent, and the failing cases of the units of survivors 9, 14 and 1 were found different, as before, and survivors 1 and 20 had no answer (2,246 s and 2,025 s, exit 2), as in 1.0. New in this run: the failing case of survivor 20's unit, ``lane_lost_without_up``, had no answer in 2,416 s either; 1.0's run found it different. ``make signoff`` gave each case two threads here, against four in 1.0, so that the proofs could run beside the sign-off runs. ``make signoff`` now gives each case four threads again; the proofs ran again in the same clone with four (Survivor proofs again, below).

Build times
-----------

Wall times on one machine, with the sign-off runs, the own checks, the survivor proofs and the release runs side by side (load up to 24 on 15 cores), so each is longer than alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis, layout and views of both levels, 1.0's top and ECO 1 to GDS
     - 1 min 48 s
   * - Sign-off of ``trk_part`` / ``trk_top`` / ``trk_top_eco1``
     - 27 min / 23 min / 22 min, one after the other
   * - Own checks, worst paths, simulations, lane latency, window self-test, deskew runs, hand-off and its check
     - 44 min, beside the sign-off runs
   * - Survivor proofs, two threads a case
     - 80 min, beside the sign-off runs
   * - ``make signoff`` in all
     - 82 min (exit status 2, on the survivor proofs)
   * - ``signoff run --release``, ``trk_part`` / ``trk_top`` / ``trk_top_eco1``
     - 45 min / 36 min / 36 min, beside ``make signoff``

Failed, not run, or left out
----------------------------

- Both configurations of the top fail their release on mutants, by their own bench; the items stay open in ``signoff/pending``.
- Survivor proofs: ``make survivors`` fails on its two listed misses, survivors 1 and 20, which had no answer within 2,400 s (``survivor_proofs.rst``), and in this run also on the failing case ``lane_lost_without_up`` (above), so ``make signoff`` exited with status 2.
- The lock check found nothing to compare in the clone and reads N/A there; it passes in the working checkout.
- Sign-off's DRC left the kit's extra rules out (a release of over 10,000 cells) and did not check density; the SRAMs and, at the top, the partitions are black boxes in its DRC and LVS.
- The hand-off's corner SPEF files scale one extraction by 1.12, 1 and 0.88, as sign-off reads its own; the hand-off views were not themselves run through sign-off.
- The sign-off record (``signoff.csv``) gained the rows of ``trk_top_eco1``; those of the partition and of 1.0's top came out unchanged.

Survivor proofs again
---------------------

``make survivors SURVIVOR_THREADS=4`` ran again in the same clone after ``make signoff``, from 10:44 to 11:31 UTC (47 min), beside a continuous-integration run. 6 of 8 cases came out as expected, as in 1.0: survivors 9 and 14 proved equivalent (18 s and 279 s), the failing cases of the units of survivors 9, 14, 1 and 20 found different (``lane_lost_without_up`` in 636 s), and survivors 1 and 20 without an answer (2,095 s and 1,948 s, exit 2). ``make survivors`` therefore still fails on its two listed misses. The two-thread run's failure on ``lane_lost_without_up`` was a time-out of a case that four threads settle, not a change in the design.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of commit a08c9d3 (the release records but this one), in a bare environment with an empty home folder, passed in 20 min 17 s: 35 checks passed, none failed. It runs the benches, coverage and mutants of both levels, the model tests, the placed partition's checks and equivalence, and the early sign-off of both placed levels; it runs no layout past placement and not the ECO.

