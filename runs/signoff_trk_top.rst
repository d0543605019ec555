Whole sign-off run of the top
=============================

``signoff run signoff/trk_top.toml -j 8`` on the routed top of commit 2de3554, built on the routed partition's views, 27 minutes. Verdict SIGNOFF FAIL: 25 checks passed; mutants, gatesim, structure and crossings failed; levels and record were open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and next step
   * - structure
     - fail
     - ``aid_data[57:32]`` unread. The interface ignores those bits, so they are now listed under ``[[allow]]`` with the reason; not yet rerun.
   * - crossings
     - fail
     - The entry for the partitions' core reset named ``u_reset_ctrl.u_core_sync.stage2`` as a source, which the reset entry before it had already taken. The name is removed; not yet rerun.
   * - mutants
     - fail
     - 24 of 30 caught (bar 26), control 18 of 20 (bar 14), with the tests added after the partition's run. The survivors are listed in the test plan, section Out of the runs' reach.
   * - gatesim
     - fail
     - All twelve runs pass on the synthesized netlist; on the final netlist seven fail from every start, with records that differ from the model and ``MEAS_LEVEL`` reading ``0x00020000`` straight after reset. ``equiv`` and ``rtl`` prove the same final netlist equal to the RTL register by register, so the fault lies in how the routed netlist simulates without delays, or in a part that the proofs do not reach. The cause is not found yet.
   * - levels
     - open
     - The partition's run is not PASS while its mutants are open.

Everything else passed: lock, size, design, bench, coverage (lines 98.0%, branches 95.8%), equiv, rtl, placement, macros, grid, routing, antenna, power, ir, parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, goals, DRC (the partitions as passed black boxes) and LVS.

Figures from the report::

    setup_slack_ns=0.645 hold_slack_ns=0.069 clock_latency_ns=1.929 clock_skew_ns=0.105
    port_skew_ns=0.053 clock_slew_ps=61.4 power_mw=107.0 ir_drop_pct=0.103
    placed_cells=15607 all_levels_cells=125803 utilisation_pct=82.8 drc_violations=0 router_violations=0
    bench_block_cycles=2891

After the run
-------------

The gate-simulation failures came from the bench, not the netlist. The bench held ``core_rst_n`` and ``axi_rst_n`` low from time zero, so with seed 1 the reset into ``u_part0``, which starts from a random value in the netlist's column stage, never had a falling edge. The partition is simulated as RTL at this level, where an asynchronous reset acts on its edge, so its registers behind clock gates kept their random start values (two record beats and a drop count of ``0x72deb239``, which ``MEAS_LEVEL`` and ``MEAS_DROP`` then showed). In silicon the reset pins are level-sensitive and nothing of the kind occurs. The bench now starts with both resets released and asserts them a few cycles later. The gate simulation flattening had already taken out the clock tree and the ``axi_clk`` buffer chain, so no clock race was involved.

``signoff run signoff/trk_top.toml --only bench,gatesim,structure,crossings`` then gave::

    PASS  structure    7 of 7 items passed, 5 s
    PASS  crossings    8 of 8 items passed, 10 s
    PASS  bench        20 of 20 items passed, 58 s
    FAIL  gatesim      24 of 25 items passed, 124 s
            fail pending/*: nothing fails under the pending row trk_top:gatesim: remove the row

so the row is gone from ``signoff/pending``. A whole run of the top has not been repeated since.

Later run
---------

The whole run of ``make signoff`` from a clean checkout, with the bench of commit 145e62f, is recorded in ``make_signoff.rst``.
