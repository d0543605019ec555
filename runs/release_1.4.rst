Release 1.4
===========

Release 1.4 was never made: the RTL mends and the new layout of both products (``mends.rst``) replace the layouts that it was to carry. This record keeps what ran toward it.

Release 1.4 was to carry revision A as released (release 1.1's netlists and DEFs), revision A with spare cells (ECO 2), and revision B (ECO 3) with its hand-off. A release needs ``make signoff RECORD=--record`` from a clean checkout, now with a third chain for the new configurations, and then ``signoff run --release`` on all eight configurations in dependency order, each partition's run before its tops'; neither has run on the tree that holds ECO 2 and ECO 3. This record says what did run, on the working checkout, and what stands open.

What ran
--------

Sign-off runs with ``--record`` on the working checkout (the layouts built by ``make eco2 eco3`` from commit 9ae8107 on, whose DEFs and GDS were rebuilt byte for byte after every later commit that touched their scripts):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
     - Time
   * - ``trk_part_eco2``
     - SIGNOFF PASS (twice; the second run wrote the record)
     - 30 passed; ``frozen`` 8 of 8, ``goals`` 595 cells added (the spare diodes are not counted as cells) of 630, none removed, resized or moved; mutants 26 of 30, control 20 of 20
     - 29 min, then 50 min on a loaded machine
   * - ``trk_top_eco2``
     - SIGNOFF FAIL, on mutants alone
     - 30 passed; ``frozen`` 8 of 8, ``goals`` 425 of 450; mutants 25 of 30 (bar 26), control 20 of 20; ``levels`` passed on ``trk_part_eco2``'s run
     - 45 min, beside the next
   * - ``trk_top_eco3``
     - SIGNOFF PASS
     - 31 passed; ``frozen`` 14 of 14 (base layers, clock tree, and Via3 to TopMetal2 each unchanged), ``goals`` 0 cells added, removed, resized or moved; ``equiv`` against revision B's synthesized netlist, ``rtl`` against the patched RTL; mutants 26 of 30, control 20 of 20; ``levels`` passed
     - 47 min

Verdict lines::

    SIGNOFF PASS trk_part_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL trk_top_eco2 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, faults, record
    SIGNOFF PASS trk_top_eco3: 31 passed; not applicable: rebuilt, faults, record

Revision B's mutant pass rests on the check's own proof of survivor 9 (``u_part3.u_correlator.u_accum.close_wiped`` never reset), which finished inside its 20 s of processor time in this run and let the mutant be redrawn; in ``trk_top_eco2``'s run beside it the same proof gave no answer and 9 stayed a survivor. ``make survivors`` proves 9 equivalent. Revision B's survivors are the product's 1, 12, 14 and 20, classed as in release 1.3: 14 proved equivalent by ``make survivors``, 12 moves a record by one cycle, which the interface leaves free, and 1 and 20 without an answer.

Own checks
----------

- ECO 2 (``make own-checks-eco2``, ``build/eco2``): spare groups, Gray buses, flat timing with the window, clock trees, floorplan, scan shift (after the spare flops were left out of its count), four-state and lane latency pass; static drop 0.224% (``make reports-ir``).
- Revision B (``make own-checks-eco3``, ``build/eco3``): every path through a changed net (+1.055 ns setup, +0.244 ns hold at worst), flat timing with the window, clock trees, Gray buses, scan shift, four-state, lane latency and the hand-off pass; the hand-off's constraint check agrees within 1 ps and keeps the top's own hold at +0.1095 ns; static drop 0.224%.
- The deskew runs on the final netlists stalled the simulator at 28,963 ns on every netlist, release 1.1's included: the front-end model's new wait for a moved rise looped at one time step once the cell models' 10 ps timescale rounded its delay to zero. With the loop ended there, release 1.1's netlists pass the four runs again (``tests/final_netlist/run.py``, by hand into a scratch folder); ECO 2's and revision B's netlists pass them too (``runs/eco2.rst``, ``runs/eco3.rst``).
- ``make revision-b-proof``: EQUIVALENT; spare reserve PASS.

Netlists and DEFs against release 1.3
-------------------------------------

``scripts/compare_builds.py --reference <release 1.3's build> --build build`` on the working build, after the ECO stages had been run and the builds of release 1.1's top restored: ``PASS: 19 files equal`` (the product's synthesized netlists, every stage's DEF, ECO 1's included, and the final netlists). The grade's 19 files equal release 1.3's by ``sha256sum``; they were not rebuilt in this work.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of efe8af5, with an empty ``HOME`` and a bare environment, passed in 40 min 42 s (2,442 s), with the five configurations of the function lane and the layout lane; revision B's mutant check caught 26 of 30 there as in its sign-off run, with survivor 9 proved by the check. From a fresh clone of a05b17c, with the front-end model's fix, it passed again in 34 min 41 s (2,081 s; the tops' function checks 1,851 to 2,081 s, the partitions' 907 and 976 s), revision B's mutant check again 26 of 30; later commits change records only.

What failed or was not run
--------------------------

- ``make signoff`` from a clean checkout and the release runs of the eight configurations: not run, so release 1.4 is open.
- The first runs of ``make spares-check`` and ``make own-checks-eco3`` rebuilt release 1.0's top, ECO 1 and ECO 2 on other inputs: the first because the new goal was not among the goals that take the routed partition's views, the second because it overrode the top's design description, which synthesis reads. Both were found by the SHA-256 comparison and the spare check, the goals were fixed, the builds restored byte for byte, and the top sign-off runs that had started were stopped and run again.
- The sign-off runs above ran with the front-end model before that fix; in Verilator, at 1 ps, the fix changes no wait.
- The records of ``runs/worst_paths.rst`` and ``runs/eco1_paths.rst`` were not renewed.
