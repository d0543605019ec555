Correlator width from the first synthesis
=========================================

We synthesized the partition at the slow corner at 8 and at 6 samples a cycle, with the same constraints and script, and chose the width that comes nearest the plan's estimate of 18,000 cells a partition.

.. list-table::
   :header-rows: 1

   * - Width
     - Cells
     - Logic cells
     - Registers
     - Buffers
     - Placed cells
     - core_clk WNS after placement
     - Busy cycles a block
   * - 8
     - 32,069
     - 30,521
     - 4,759
     - 1,543
     - 35,588
     - +0.814 ns
     - about 2,200
   * - 6
     - 30,672
     - 29,213
     - 4,659
     - 1,454
     - 34,107
     - +0.488 ns
     - about 2,890

Both widths are well above the estimate, and the width moves the size far less than the plan assumed: the correlator alone is about 17,600 cells at 8 and 16,300 at 6, the loop update and smoother about 10,300, lane capture, sample buffer and registers about 4,500. The accumulators (6,600 cells) and the NCOs (4,800) are the largest items, and they shrink little with the width. We set ``SAMPLES_PER_CYCLE`` to 6, the nearest to the estimate. A block then keeps about 50 cycles of its 2,943 free, which the workload run measures as ``FIGURE block_cycles``.

The top's own logic synthesized to 10,180 cells (9,653 logic, 2,810 registers), against 12,000 planned. The placed total is about 4 x 34,100 + 14,600 = 151,000 cells, against 84,000 planned. The locked size ceiling (36,000 cells a partition, 24,000 for the top, with synthesis allowed 1.5 times that) is met at both levels.

The placed figures come from ``make place-part`` and ``make place-top`` at global placement with ideal clocks, slow corner.

The placed total above counts every cell after the first global placement, buffers and repair included, with the partition four times. The sign-off record's 125,803 over all levels counts the synthesized logic alone, buffers and ties aside (4 x 29,000 + 9,803), which is what the size limit judges. The routed layouts of the closing run hold 4 x 35,148 + 15,735 = 156,327 cells, fill aside (the plan, section Sizes). At the RTL freeze the partition's estimate was corrected to 30,000 cells, and its locked ceiling is now 60,000.
