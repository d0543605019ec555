Sign-off from a clean checkout
==============================

``make signoff RECORD=--record THREADS=8`` in a fresh clone of commit f0dd179, with an empty build folder, under signoff 1.6d: synthesis, layout and views of the partition, the top on the partition's routed views, the sign-off command on each level, then the project's own checks and the survivor proofs. 113 minutes on 8 threads: both levels to GDS and views in 2, the partition's sign-off in 21, the top's in 12, the own checks in about 20 and the survivor proofs in 61. The routed DEF and netlists of both levels are identical to those of the first clean-checkout run (commit e18ea8e, below) and of the stage-by-stage build, and ``runs/signoff.csv``, which this run wrote again, did not change.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Notes
   * - ``trk_part``
     - **SIGNOFF PASS**, 27 checks passed
     - 21 min
     - Not applicable: lock, frozen, rebuilt, levels, goals, faults, record (recording run).
   * - ``trk_top``
     - SIGNOFF OPEN, 28 checks passed
     - 12 min
     - Open: mutants, 25 of 30 caught (83.3%, bar 85%), control 20 of 20, a ``tool:`` row in ``signoff/pending`` (``survivor_proofs.rst``). levels and goals passed on the partition's run above.

Excerpts::

    PASS  mutants      2 of 2 items passed, 1248 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS trk_part: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

    OPEN  mutants      1 of 2 items passed, 743 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 3 set aside)
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF OPEN trk_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

Figures from the two reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trk_part``
     - ``trk_top``
   * - Setup / hold slack (ns)
     - +1.080 / +0.083
     - +0.645 / +0.069
   * - Clock latency / skew (ns)
     - 1.478 / 0.160
     - 1.929 / 0.105
   * - Power, workload (mW)
     - 22.1
     - 107.0
   * - Static IR drop
     - 0.057%
     - 0.103%
   * - Placed cells
     - 35,781
     - 15,607 (125,803 over all levels)
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Lines / branches covered
     - 99.1% / 97.7%
     - 99.1% / 97.5%
   * - Mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 25 of 30 / 20 of 20

Mutants and the benches
-----------------------

Both levels count the main bench (twelve runs, 22 s) and one extra bench, ``+test=history``, a 33 ms run that reaches the history slope sums. The sign-off command counts an extra bench for coverage and mutants but not at a release; by the main bench alone each level catches 24 of 30 (80%). At a release the partition's mutant figure would therefore be short of the bar too. The partition's four survivors, and four of the top's five, change nothing that a valid input brings to a port; the fifth at the top (survivor 12) takes a record a cycle earlier, which the interface leaves free. The test plan, section Out of the runs' reach, gives the reason for each, and ``survivor_proofs.rst`` the proofs.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Gray buses, both corners
     - pass: delay 0.854 ns, spread 0.489 ns at most (slow)
   * - Flat timing, ``func``
     - pass: core_clk +0.689 / +0.186 ns (slow), +2.614 / +0.069 ns (fast), setup / hold
   * - Flat timing, ``shift``
     - pass: core_clk +6.784 / +0.186 ns (slow), +7.815 / +0.069 ns (fast)
   * - Clock trees across the levels
     - pass: core_clk with axi_clk 1.911 ns insertion, 0.327 ns skew (slow); lane clocks 0.438 / 0.005 ns
   * - Floorplan
     - pass: partition utilization 51.7% at the start, channels 52.9 um
   * - Static drop, both levels
     - pass: 0.057% + 0.103% = 0.159% against 3%
   * - Strict antenna check
     - pass: no violations at either level
   * - Scan shift
     - pass: 5 partition chains (2,368 shifts), 23 top-level chains (2,830 shifts)
   * - Four-state reset
     - pass: top RTL, placed partition, placed top, no unknown control output 400 core cycles after reset
   * - Lane latency, routed netlists
     - pass: 11.87 core cycles at most (limit 18), same-cycle write
   * - Survivor proofs
     - **fail**, 5 of 8 cases as expected: survivor 9 proved (870 s), the four failing cases end in counterexamples (7 to 66 s), survivors 1, 14 and 20 without an answer in an hour

``make signoff`` exited with status 1 because of the survivor proofs. Survivor 14 had been proved in 40 s and 231 s in earlier runs of the same model. The prover's anytime schedule gives each property a time limit per pass, so its path depended on the machine's load; without that schedule two runs side by side took the same path and proved survivor 14 in 42 s (commit 55ae46e). ``make survivors`` has since moved to the project's equivalence checker (commit 7343bb3); ``survivor_proofs.rst`` gives its run.

Earlier run
-----------

The first ``make signoff RECORD=--record THREADS=8`` from a clean checkout, of commit e18ea8e, took 77 minutes and gave the same verdicts, layouts and figures. Two own-check scripts failed in it: ``scripts/ir_share.py`` read the ir check's figures as plain numbers, which a recording run writes with their record state, and the strict antenna check passed the kit's deck a relative report path, which the deck took from the GDS's folder, so it wrote nothing. Both were fixed and passed when rerun on that build. The survivor proofs were not yet part of ``make signoff``.
