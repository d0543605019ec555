Sign-off from a clean checkout
==============================

``make signoff RECORD=--record THREADS=8`` in a fresh clone of commit feff563, with an empty build folder, under signoff 1.6d: synthesis, layout and views of the partition, the top on the partition's routed views, the sign-off command on each level, then the project's own checks, the worst-path record, the deskew runs on the final netlist, the hand-off with its constraint check and the survivor proofs. Both levels reached GDS and views in under two minutes, the partition's sign-off took 20 minutes, the top's 21, the own checks, deskew runs and hand-off 25, and the survivor proofs 46 minutes. The routed DEFs equal those of the stage-by-stage build of the same scripts, byte for byte. The lock check found nothing to compare in the clone and reads N/A there; it passes in the working checkout.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Notes
   * - ``trk_part``
     - **SIGNOFF PASS**, 28 checks passed
     - 20 min
     - Not applicable: lock, frozen, rebuilt, levels, faults, record (recording run).
   * - ``trk_top``
     - SIGNOFF OPEN, 28 checks passed
     - 21 min
     - Open: mutants, 25 of 30 caught (bar 26), control 20 of 20, a ``tool:`` row in ``signoff/pending``. levels and goals passed on the partition's run above.

Excerpts::

    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS trk_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    OPEN  mutants      1 of 2 items passed, 1281 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 3 set aside)
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF OPEN trk_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

Figures from the two reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trk_part``
     - ``trk_top``
   * - Setup / hold slack (ns)
     - +1.107 / +0.074
     - +0.829 / +0.092
   * - Clock latency / skew (ns)
     - 1.561 / 0.157
     - 1.918 / 0.126
   * - Power, workload (mW)
     - 21.6
     - 109.6
   * - Static IR drop
     - 0.050%
     - 0.174%
   * - Die area (um2), goal
     - 1,600,352, at most 1,601,000
     - 8,318,331, at most 8,330,000
   * - Synthesized logic cells / placed cells
     - 29,000 / 35,148
     - 9,803 / 15,735 (125,803 logic cells over all levels)
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Lines / branches covered
     - 99.0% / 97.5%, by its own bench
     - 99.1% / 97.5%; 98.0% / 95.8% by its own bench alone
   * - Mutants caught, all / control
     - 26 of 30 / 20 of 20, by its own bench
     - 25 of 30 / 20 of 20; 24 of 30 / 18 of 20 by its own bench alone

``runs/signoff.csv`` is the record these two runs wrote.

Benches
-------

The partition is signed off by its own testbench (the test plan, section Partition testbench), whose eleven runs include the 33 ms history run and take 25 s of Verilator together. It meets every bar by itself, so nothing changes at a release. Its four survivors (7, 8, 16 and 21 of its draw) change nothing that a valid input brings to a port. The top counts its main bench and the history run as an extra bench; its five survivors are the ``tool:`` row's.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Gray buses, both corners
     - pass: delay 0.650 ns, spread 0.321 ns at most (slow); 0.270 and 0.132 ns (fast)
   * - Flat timing, ``func``
     - pass: core_clk +0.646 / +0.160 ns (slow), +2.607 / +0.050 ns (fast), setup / hold
   * - Flat timing, ``shift``
     - pass: core_clk +6.727 / +0.160 ns (slow), +7.793 / +0.050 ns (fast)
   * - Clock trees across the levels
     - pass: core_clk with axi_clk 1.599 to 1.921 ns, skew 0.321 ns (slow); lane clocks 0.417 to 0.423 ns, skew 0.006 ns
   * - Floorplan
     - pass: partition utilization 51.7% at the start, channels 37.8 um
   * - Static drop, both levels
     - pass: 0.050% + 0.174% = 0.224% against 3%, sign-off's figures
   * - Worst paths
     - written: ``worst_paths.rst``, tables from this run's reports
   * - Scan shift
     - pass: 5 partition chains (2,368 shifts), 23 top-level chains (2,830 shifts)
   * - Four-state reset
     - pass: top RTL, placed partition, placed top, no unknown control output 400 core cycles after reset
   * - Lane latency, routed netlists
     - pass: 11.87 core cycles at most (limit 18), same-cycle write
   * - Deskew runs on the final netlist
     - pass: ``deskew`` at 0 and +100 ppm (39 and 38 s), ``deskew_return`` (127 s), ``lane_reset`` (186 s)
   * - Hand-off
     - pass: 28 files with their manifest; the hand-off constraints give the project's slacks in all 666 figures of each mode and corner
   * - Survivor proofs
     - **fail**, 6 of 8 cases as expected: survivors 9 (15 s) and 14 (242 s) proved equivalent, the four failing cases different (1 to 660 s), survivors 1 and 20 without an answer (exit 2 at 2,243 s and 1,777 s of their 2,400 s)

``make signoff`` exited with status 1 because of the survivor proofs, whose two listed misses are the same as in ``survivor_proofs.rst``. Every other step passed.

Earlier runs
------------

The clean-checkout runs of commits e18ea8e and f0dd179, on the layouts before the east pins, read-register fences and SRAM strip changed, gave the partition SIGNOFF PASS (27 checks) and the top SIGNOFF OPEN on mutants, with the partition's mutants counted through the top's bench and its history run. The strict antenna check of those runs has since been removed, because the partition's LEF gives sign-off's antenna check the figures it needs (``reports.rst``).


The first ``make signoff RECORD=--record THREADS=8`` from a clean checkout, of commit e18ea8e, took 77 minutes and gave the same verdicts, layouts and figures. Two own-check scripts failed in it: ``scripts/ir_share.py`` read the ir check's figures as plain numbers, which a recording run writes with their record state, and the strict antenna check passed the kit's deck a relative report path, which the deck took from the GDS's folder, so it wrote nothing. Both were fixed and passed when rerun on that build. The survivor proofs were not yet part of ``make signoff``.
