ECO 3: revision B
=================

Revision B is the product top's first functional change after tape-out, made in Metal1 to Metal3 on the top after ECO 2 (``trk_top_eco2``) with its spare cells, as configuration ``trk_top_eco3``. A write of any value with all four strobes to ``MEAS_LEVEL`` (0x058) is answered OKAY and sets the most-held field [24:16] to the beats held at that moment; ``EPOCH_PERIOD`` is loaded only by a write to 0x004; ``ID`` reads 0x54524B02 (the interface note, Revision B). The RTL change and the bench change are the patches ``eco/revision_b.rtl.patch`` and ``eco/revision_b.tb.patch``, which ``make revision-b`` applies to a copy of ``rtl/`` and ``tb/`` in ``build/revision_b``; it fails if a file that the partition elaborates would change, and ``designs/trk_top_eco3.json`` names the copy for the top's own files and the bench and ``rtl/`` for the partition's. The identity is set in ``top_regs``, not in the package.

Figures come from the working checkout at the commits named, and the layouts that the sign-off run reads.

The patch
---------

A comparison of the two synthesized netlists register by register would flag every register that the AXI response feeds, so the patch was chosen by hand at nets of the routed top after ECO 2, reusing terms that the netlist already holds. It is ``eco/revision_b.patch.json``: 13 spare cells and six moved pins.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Taps and moved pins
   * - AXI decode: 0x058 writable
     - ``mux2_1``: bits 3 and 4 set when address bit 6 is set, offset 0x004 otherwise
     - taps ``_00897_``, ``_00906_``, ``_00922_``; ``_08417_/B1`` moves to the mux
   * - ``ID`` bits 0 and 1
     - ``nand2_1`` (ID select from ``_01381_``, ``_01383_``), ``inv_1`` and ``nand2_1`` for bit 0, ``nand2_1`` and ``inv_1`` for bit 1
     - taps ``_01106_``, ``net3777``; ``_08601_/A1`` and ``_08696_/A2`` move
   * - ``EPOCH_PERIOD`` load
     - ``nor2_1`` (top write and address bit 6 clear), ``inv_1`` driving the flops' old enable net ``_02377_``
     - taps ``net5503`` (a repeated copy of ``request_address[6]``); the NAND3 ``_09870_/Y`` moves to ``revb_top_write_n``
   * - Most-write
     - ``inv_1`` and ``nand2_1`` (top write and address bit 6 set), about 250 um to the collector
     - taps ``net5503``
   * - Select of ``level_most[7:0]``
     - ``inv_1`` and ``nand2_1`` (the old select or the write) driving ``_02356_``
     - ``_09849_/Y`` moves to ``revb_take_level_old``
   * - ``level_most[8]``
     - ``mux2_1`` (the write takes ``level[8]``), because synthesis reduced that bit's next state to ``level[8]`` or ``level_most[8]`` without the select
     - taps ``level[8]``, ``_02376_``; the flop's ``D`` moves to the mux

``make revision-b-proof`` applies the patch to the routed netlist (``scripts/revb_patch.py``) and proves it equal to revision B's synthesized netlist, register by register with the partition a black box and scan held off: ``Verdict: EQUIVALENT`` (2,853 registers paired; the unpaired ones are unused spare flops). The proof fails, as it must, on the unpatched netlist (95 points differ), and on three faulty patches (the ID select from one term, the ``level_most[8]`` term left out, the AXI decode's mux inputs swapped). Counted in spare cells the patch needs five ``inv_1``, five ``nand2_1``, one ``nor2_1`` and two ``mux2_1``; the 18 groups within 100 um of ``axi_regs``, ``top_regs`` and ``meas_collector`` hold 36, 36, 36 and 18.

The first patch used four muxes with a tie input (``HIGH`` or ``LOW``) and a nand2 on the input of ``level_most[8]``'s next-state gate. With every other net held, the router left three violations where a tie pin sat beside a signal pin of the same mux, and one at ``_09869_/A``, whose pin sat on the old net's trunk. Each mux with a constant became two gates without one, and ``level_most[8]`` takes the write at its flop's ``D`` pin; the proof was run again on the new patch.

Procedure
---------

``make eco3`` (``tools/eco.mk``):

1. ``scripts/eco3_map.py`` maps each patch cell onto a free spare of its kind within 100 um of the unit it names, by distance to the Metal1 to Metal3 shapes of the nets it taps, to the pins moved onto its output and to the patch cells it feeds or is fed by, plus a cost for a spare under other nets' vertical Metal2 (its pins then have no way up) and for a group already used. It writes the edits, the nets to route, the moved pins, and the two spare diodes of ``eco/revision_b.diodes``. ``eco/revision_b.avoid`` leaves one spare alone, ``spare_10_08_nand2_1``, whose pin the held route could not reach beside its group's tied pins.
2. ``flow/eco3.tcl`` reads the top after ECO 2 with its extracted wires, connects the spares and moves the pins, and times every path through a changed net at both corners with the window, new nets estimated from placement (``build/trk_top_eco3/eco3.timing.txt``). It fails below zero setup or 0.1 ns hold.
3. ``scripts/def_hold.py cut`` takes off each old net the wiring on a moved pin, metal below Via3 that no longer joins a pin, and the stub back to the nearest joint, and writes the joints; a cut never reaches above Metal3. The tie nets of the eight groups that the patch uses lose every used input pin and are routed anew inside their groups, on Metal1 and Metal2 as ECO 2 routed them.
4. ``scripts/def_hold.py scratch`` writes a scratch DEF in which every other net is special wiring with its exact shapes (a router patch with two odd sides grows by 5 nm, in the scratch alone). A new net is routed whole. A changed net keeps its wire held, and its new pins form a branch net that ends on a pin placed where the cut left the wire, or on its Metal2 or Metal3 nearest them. ``flow/hold_route.tcl`` routes the regular nets on Metal1 to Metal3 (``set_net_routing``), the patch's own nets first, the antenna cure off.
5. ``scripts/def_hold.py splice`` adds the branches to their nets' wiring and gives the new nets theirs; ``scripts/def_hold.py compare`` checks every net against ECO 2's DEF: every net outside the change keeps its wiring exactly, a changed net keeps every shape that the cut left, and new wiring lies on Metal1, Via1, Metal2, Via2 and Metal3 only. ``flow/eco_wires.tcl`` reads the spliced DEF, runs the router's checker, ``check_antennas`` and ``check_wiring``, and writes the database for the top's own final stage, GDS merge and clock arrivals.

.. list-table::
   :header-rows: 1

   * - Item (``build/trk_top_eco3``)
     - Figure
   * - Cells taken / spares used
     - 13 patch cells and 2 diodes on spares of groups 02 and 05 to 11
   * - Pins moved
     - 6, plus the used spares' inputs off their tie nets
   * - Nets routed: new / changed / tie nets routed anew
     - 13 / 12 / 8 (16 of the tie nets' high and low nets)
   * - Nets outside the change whose wiring changed
     - 0 of 16,152
   * - Shapes of changed nets lost beyond the cuts
     - 0
   * - Layers of new wiring
     - Metal1, Via1, Metal2, Via2, Metal3
   * - Longest new wire
     - 515.5 um on ``net5503`` (two taps of address bit 6 from 2,775 um down to the groups at 2,459 and 2,376 um), then 313.5 um on ``revb_top_write_n`` and 286.1 um on ``_01106_``
   * - Router checker violations / antenna violations
     - 0 / 0
   * - Wiring faults, start / after
     - 40 / 41, all loops of wire (one new, in the rerouted tie net of group 05)

.. image:: eco3/trk_top_eco3.patch.png
   :width: 60%

The east column from 2,280 to 2,620 um (x from 1,790 um): spare groups in red, the spares that revision B takes in blue, over the placed cells; the AXI decode's mux lies further north, in group 02 at 3,831 um (``scripts/pictures/spares_map.py --area``).

Timing
------

Setup and hold of every path through a changed net, before routing on ECO 2's extraction and after on revision B's (``make reports-eco3``, both modes, ``build/eco3/reports/eco3_paths_*.txt``), with the window:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before routing
     - Routed, ``func``
     - Routed, ``shift``
   * - Worst setup, slow corner
     - +1.342 ns
     - +1.055 ns
     - +32.199 ns
   * - Worst hold, fast corner (target 0.1 ns)
     - +0.227 ns
     - +0.244 ns
     - +0.244 ns

The worst setup path is the crossing from ``axi_clk`` to ``core_clk``: ``u_axi_regs.request_address[6]`` through ``net5503`` to ``u_top_regs.read_data[31]``, an existing read path whose net gained two branches; 31 of the worst paths through changed nets cross from ``axi_clk`` to ``core_clk``, the rest are in ``core_clk`` or ``axi_clk`` alone. The new paths (the write's hit into ``EPOCH_PERIOD``, ``level_most`` and the ``ID`` bits) keep +1.255 ns and more. No spare flop was needed, so the write acts in the cycle in which the core takes it, as the interface note states.

Sign-off and own checks
-----------------------

``signoff run signoff/trk_top_eco3.toml --record`` on the working checkout: ``SIGNOFF PASS trk_top_eco3: 31 passed``. Its ``frozen`` check found no change in ports, pins, pin order, outline, base layers and clock tree, and none on Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2; the goals held 0 cells added, removed, resized and moved; ``equiv`` proved the final netlist against revision B's synthesized netlist and ``rtl`` against the patched RTL; ``levels`` passed on ``trk_part_eco2``'s run; every run of the patched bench passed on the RTL and on both netlists (``gatesim`` 24 of 24); mutants 26 of 30 and control 20 of 20 over the patched RTL (``release_1.4.rst`` for how survivor 9 was settled); setup +0.632 ns and hold +0.113 ns.

``make own-checks-eco3`` (``build/eco3``): flat timing with the window (setup +0.646 / +6.727 ns in ``func`` / ``shift``, hold +0.078 ns, the top's own hold +0.138 ns), clock trees (``core_clk`` skew 0.321 / 0.160 ns), Gray buses, scan shift (23 chains at the top, the spare flops left out), four-state, lane latency (13.48 core cycles from a lane's own pin), the deskew runs on the final netlists with revision B's bench (``FINAL NETLIST DESKEW PASS: 4 runs``, 44 to 171 s a run, after the front-end model's fix of ``release_1.4.rst``) and the hand-off pass; ``make handoff-sdc-check`` on revision B's views: every compared slack agrees within 1 ps, and the top's own hold keeps +0.1095 ns. The hand-off views are in ``build/eco3/handoff`` with their manifest.

What failed or was not run
--------------------------

- The held route does not close by its own count: the scratch session's checker also counts some 220 faults on held special wiring (patches below minimum width alone, which are whole in the real layout). Only the spliced layout's checker count is taken; it is 0.
- One spare is avoided by name, and the tie nets of used groups are routed anew rather than kept and cut.
- The spare-count reserve was checked after the groups were placed, not before.
