Whole sign-off run of the partition
===================================

``signoff run signoff/trk_part.toml -j 8`` on the routed partition of commit 2de3554 (the layout of ``runs/layout.rst``), 28 minutes. The verdict was SIGNOFF FAIL on one check, mutants; record was open because no run had been recorded yet.

First run
---------

The first whole run stopped every function check at the bench build::

    ERROR bench        0 of 1 items passed, 2 s
            error run: the bench does not build: %Error-MODMISSING: rtl/sram_1p_64x64.sv:13:3:
            Cannot find file containing module: 'RM_IHPSG13_1P_64x64_c2_bm_bist'

The partition is tested where it stands, by the top's bench, which also builds the top's aiding SRAM, so the partition's configuration now lists that macro by name. The same run flagged ``cfg_addr[1:0]`` as unread inputs (registers are whole words; the top answers an address with those bits set with SLVERR), now listed under ``[[allow]]``, and a shift-mode crossing entry for the reset bypass that matched nothing once shift mode holds the resets by case analysis; that entry is gone. Every layout, timing and deck check passed, so the rows that the placed flow had left in ``signoff/pending`` were removed.

Second run
----------

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - Result
   * - function
     - design, bench, coverage, gatesim
     - pass (lines 97.6%, branches 95.5%; gate simulation of all 12 runs on the synthesized and final netlists from three random starts and all ones)
   * - function
     - mutants
     - **fail**: 19 of 30 caught (63%, bar 85%); control 16 of 20 (80%, bar 70%)
   * - logic
     - equiv, rtl, structure, crossings
     - pass (30 of 14,878 rtl points rest on 20,000 random cycles: the shared multiplier's partial products)
   * - timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - pass
   * - layout
     - placement, macros, grid, routing, antenna, power, ir
     - pass
   * - decks
     - drc, lvs
     - pass (DRC with the kit's main and extra rules, no marker; LVS with the three SRAMs as black boxes)

Figures from the report::

    setup_slack_ns=1.0797 hold_slack_ns=0.082533 clock_latency_ns=1.478 clock_skew_ns=0.160
    port_skew_ns=0.082 clock_slew_ps=60.9 power_mw=22.08 ir_drop_pct=0.057
    placed_cells=35781 logic_cells=29000 utilisation_pct=54.6 drc_violations=0 router_violations=0

Surviving mutants
-----------------

Eleven of the thirty survived. Some need long runs (history slope, which needs 32 history entries of at least a millisecond each) or reach logic that no input can (a loop-port read of the rate word, which the loop update never reads, and jump tables for more chips a cycle than six samples can move). Others are test gaps: the NH20 sign of period 2 and the dump close at symbol 16 and above are not checked because the tracking case's pilot channels never reach those symbols within the run. The list is in the run's ``mutants/mutants.csv``; the item stays in ``signoff/pending`` with its figure.

Later run
---------

The whole run of ``make signoff`` from a clean checkout, with the bench of commit 145e62f, is recorded in ``make_signoff.rst``.
