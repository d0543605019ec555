Release 1.2
===========

Release 1.2 is commit 1da1c0c. It carries two products of the block: the 117.6 MHz product exactly as released in 1.1, and the 133.3 MHz speed grade, built as a drop-in for it (``grade133.rst``). On a fresh clone of 1da1c0c, with an empty build folder, a bare environment and signoff 1.6d, ``make signoff RECORD=--record THREADS=8`` ran whole: every level of both products to GDS, the sign-off command on the product's three configurations one after the other and beside them on the grade's two, the own checks and hand-off of each product, and the survivor proofs. ``signoff run --release`` then ran on each of the five configurations against the same build (``-j 3``, its own output folder each): the product's three at once, since their rows of ``signoff.csv`` are release 1.1's, and the grade's two once the grade's sign-off runs had written its rows. **The design is not signed off:** both partitions pass at a release, none of the three tops does.

Later commits add the records and notes, a clearer pending reason for the grade's top, and the tools' README; they change no layout, constraint, script or sign-off configuration.

The product is unchanged
------------------------

``scripts/compare_builds.py`` compared the release build with a build of release 1.1 (commit 9f9ddc4, clean clone): all 19 files, each level's synthesized netlist, every stage's DEF, the routed netlists and ECO 1's DEFs and netlist, are equal by SHA-256. The grade's DEFs of the release build equal those of the working build that ``grade133.rst`` reports on.

Verdicts
--------

VERDICTS

Own checks and hand-off
-----------------------

Both products' own checks passed (``own_checks.rc`` and ``own_checks_g133.rc`` 0): flat timing of both modes and corners with the window, clock trees, Gray buses, floorplan, worst paths (``worst_paths.rst``, ``worst_paths_g133.rst``, renewed), scan shift, four-state, lane latency and its self-test, the deskew runs on the final netlists, the hand-off with its manifest and its constraint check, and for the product the window self-test and ECO 1's paths (``eco1_paths.rst``, renewed). The product's figures equal release 1.1's. The grade's are given in ``grade133.rst``; the hand-off check agreed on every compared slack, with the grade top's own hold at +0.1151 ns (product +0.1095 ns).

STATICDROP

Survivor proofs
---------------

``make survivors`` ran both case files side by side at four threads a case. The product's came out as in 1.0, 6 of 8 as expected: survivors 9 and 14 proved equivalent (41 s and 569 s), the four failing cases found different (``lane_lost_without_up`` in 1,515 s), and survivors 1 and 20 without an answer (2,247 s and 2,047 s). The grade's came out 1 of 5: ``cfg_write_cleared_at_top_regs`` different in 3 s, and every case on the grade's whole top without an answer (``deskew_load_slot`` 2,046 s, ``cfg_write_cleared`` 2,094 s, ``lane_lost_without_up`` 2,429 s, ``top_write_through_read`` 2,087 s). ``make survivors`` therefore failed, and with it ``make signoff``'s exit status.

Build times
-----------

BUILDTIMES

Failed, not run, or left out
----------------------------

- All three top configurations fail their release on mutants, by their own bench; the items stay open in ``signoff/pending``.
- Survivor proofs: ``make survivors`` fails on the product's two listed misses (survivors 1 and 20) and on the grade's four undecided cases, two of which are the grade top's failing cases, so on the grade's top the proof was not seen to fail at all.
- The lock check found nothing to compare in the clone and reads N/A there; it passes in the working checkout.
- Sign-off's DRC left the kit's extra rules out where a release is over 10,000 cells and did not check density; the SRAMs and, at the top, the partitions are black boxes in its DRC and LVS.
- The lane unit bench's run at the grade's worst pair of lane phases fails its own limit (``make periods``, not part of ``make signoff``).
- Continuous integration ran separately (``index.rst``).
