Deskew runs on the final netlist
================================

We ran the top bench's four deskew runs on the routed netlists with ``make deskew-netlist``. The design is ``build/trk_top/final.v`` with ``build/trk_part/final.v`` as ``u_part0`` to ``u_part3``, about 159,000 cell instances in all. Cells come from the typical Liberty (``sg13g2_stdcell_typ_1p20V_25C``) without delays, the clock gates and SRAMs from the kit's own models. The bench holds ``scan_en`` and ``test_mode`` at 0 for the whole run, and the script stops if the bench sets them to anything else. Each run takes the plusargs of the sign-off bench with ``+period_ns=8.503`` added last, and starts from unknown register values in four states.

The netlists were made by ``make layout-part layout-top`` and copied into ``build/final_netlist`` at the start of each run of the script. Every run below read the same two files:

=============================  ====================
Netlist                        SHA-256 (first 16)
=============================  ====================
``build/trk_top/final.v``      ``5cc9bcb17b1693fa``
``build/trk_part/final.v``     ``b6380744a4593ef4``
=============================  ====================

The first run was made with the checkout at 9172072 and the two later ones at fda5e11. The commits between them leave the RTL and the bench unchanged.

Result
------

Every run ends with ``BENCH PASS``, exit 0, and no error line. The last run's report (``build/final_netlist/netlists.txt``) ends::

    +test=deskew_return +ppm=-100 +seed=4 +period_ns=8.503: pass (BENCH PASS) in 143 s, 1494.0 us simulated
        DESKEW 15 lane alignments checked, largest fraction error 0.0022 sample
        SUMMARY test=deskew_return seed=4 time_us=1494.0 bench_errors=0 axi_errors=0 record_errors=0 aid_errors=0 records=0
    +test=lane_reset +seed=5 +period_ns=8.503: pass (BENCH PASS) in 148 s, 1703.7 us simulated
        SUMMARY test=lane_reset seed=5 time_us=1703.7 bench_errors=0 axi_errors=0 record_errors=0 aid_errors=0 records=43
    FINAL NETLIST DESKEW PASS: 4 runs

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - Wall time, three runs of the target (s)
   * - ``+test=deskew +ppm=0 +seed=2``
     - PASS, 43 alignments, largest fraction error 0.0008 sample
     - 513.6 us
     - 49, 45, 39
   * - ``+test=deskew +ppm=100 +seed=3``
     - PASS, 43 alignments, largest fraction error 0.0008 sample
     - 513.6 us
     - 47, 40, 41
   * - ``+test=deskew_return +ppm=-100 +seed=4``
     - PASS, 15 alignments, largest fraction error 0.0022 sample
     - 1,494.0 us
     - 127, 107, 143
   * - ``+test=lane_reset +seed=5``
     - PASS, 43 records
     - 1,703.7 us
     - 195, 158, 148
   * - Whole target
     - ``FINAL NETLIST DESKEW PASS``
     -
     - 418, 350, 371

Each run compiles the netlist afresh and simulates on four threads. The time varied with the load from other jobs on the machine. We also ran the same four runs on the RTL in the same simulator with the same cell and SRAM models. Every ``RUN``, ``DESKEW``, ``SUMMARY`` and ``BENCH`` line came out the same as on the netlist, 47, 47, 19 and 11 lines.

Self-test
---------

``run.py --self-test`` plants each fault in its own copy of the top netlist and passes only when the bench fails the run it is given.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Result
   * - ``u_part2.lane_phase`` bits 15 and 14 swapped
     - ``+test=deskew +ppm=0 +seed=2``
     - BENCH FAIL in 36 s, 6 errors, the first ``equal: lane 2 LANE_FRAC 16384 is 0.2500 sample from the true fraction 0.0000``
   * - ``u_part2.dsk_load`` tied to 0
     - ``+test=deskew_return +ppm=-100 +seed=4``
     - BENCH FAIL in 103 s, 4 errors, the first ``third: BLOCK_TIME 4, expected 25 to 26 from the lane edges``

The self-test ends ``FINAL NETLIST SELF-TEST PASS: 2 faults failed their runs`` (2 min 19 s). Note that the simulator exits 0 on ``BENCH FAIL``, so the verdict line decides.

The tied ``dsk_load`` was first given to all four runs. Both ``+test=deskew`` runs passed, because ``LANE_BASE`` and ``LANE_FRAC`` are the top's registers and those runs never check that a partition takes the grid. ``deskew_return`` failed with 4 errors and ``lane_reset`` with 15, on block times and ``PART_STATUS``, so the set of four still catches it.

The script also failed, with the reason and exit 1, on each of these inputs: a missing partition netlist, a top netlist cut short, ``PDK_ROOT`` unset, a simulator command that prints nothing (no verdict), one that does not start, the sky130 Liberty in place of IHP's (unknown cells, no verdict, exit 1), a time limit of 20 s (all four runs timed out and their processes were ended), a copy of the bench that sets ``scan_en`` to 1, a bench list without the ``lane_reset`` run, a top with three partitions, and a top without ``test_mode``.

Not run
-------

- Delays and clock skew. The cells have no delay, so these runs show that the deskew function survives synthesis, scan insertion and layout, not that the core clock arrives in the same cycle at every partition. The flat timing report covers that.
- The other eight bench runs on the final netlist, and the random and all-ones start states that the sign-off's gate simulation uses.
- Verilator. The simulator that the project uses handled the netlist, so no other was tried.
- The target is not part of ``make signoff`` or CI.

Closing run
-----------

``make signoff`` on a clean checkout of commit feff563 (release 1.0) ran the same target on the closing layouts, whose netlists differ from those above (read-register fences and the wider SRAM strip)::

    +test=deskew +ppm=0 +seed=2 +period_ns=8.503: pass (BENCH PASS) in 39 s, 513.6 us simulated
    +test=deskew +ppm=100 +seed=3 +period_ns=8.503: pass (BENCH PASS) in 38 s, 513.6 us simulated
    +test=deskew_return +ppm=-100 +seed=4 +period_ns=8.503: pass (BENCH PASS) in 127 s, 1494.0 us simulated
    +test=lane_reset +seed=5 +period_ns=8.503: pass (BENCH PASS) in 186 s, 1703.7 us simulated
    FINAL NETLIST DESKEW PASS: 4 runs

The self-test was not run again on these netlists.
