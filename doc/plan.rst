Butternut-TRK plan
==================

Butternut-TRK is the code and carrier tracking array of a machine-control GNSS receiver in IHP SG13G2. It tracks GPS L1 C/A and L5 on two antennas. Four front ends each deliver 2-bit I and 2-bit Q samples at 40.92 Msps on their own clock. Each front end feeds one partition ``trk_part`` that tracks 16 channels, and the top ``trk_top`` ties the four partitions to one 117.6 MHz core clock, one epoch timebase, the aiding input, the measurement output and the AXI4-Lite registers. The ports and registers are given in the interface note; this note gives the function, the timing and the layout plan.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Units
     - SRAMs
   * - Partition
     - ``trk_part``
     - 4, ``u_part0`` (north) to ``u_part3``, all R0
     - ``lane_capture``, ``sample_buffer``, ``correlator`` (``corr_nco``, ``code_gen``, ``corr_accum``), ``chan_state``, ``loop_update``, ``smoother``, ``part_regs``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, ``RM_IHPSG13_1P_256x64_c2_bm_bist``, ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   * - Top
     - ``trk_top``
     - 1
     - ``axi_regs``, ``epoch_timebase``, ``deskew_ctrl``, ``word_release_ctrl``, ``aiding_table``, ``meas_collector``, ``column_stage`` (one per partition), ``reset_ctrl``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``, ``RM_IHPSG13_1P_256x64_c2_bm_bist``

Every SRAM sits behind a wrapper (``sram_*``), as do clock gates (``clock_gate``, on ``sg13g2_slgcp_1`` with ``test_mode`` on its test enable), bit synchronizers (``sync_bit``) and reset synchronizers (``sync_reset``). Every SRAM output is registered by a flop beside its pins with no logic between, because the slow-corner access time is 5.2 to 6.4 ns of the 8.503 ns period. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST pins are tied off. ``SAMPLES_PER_CYCLE`` (6 to 8 allowed) is set in ``trk_pkg`` to 6, the width chosen from the first synthesis (Sizes).

Sizes
~~~~~

The specification's estimates are 18,000 cells for a partition and 12,000 for the top's own logic, about 84,000 placed in all. Correlator width moves the size most. At 8 samples a cycle a channel takes 128 cycles of samples and 9 of fill, drain and the closing sums, so 16 channels take about 2,190 of the 2,943 core cycles between blocks (1,024 samples at 40.92 Msps is 2,942.9 core cycles). At 6 a channel takes 171 + 9, so a block takes about 2,880.

The first synthesis gave about 30,000 cells a partition at either width (the sizing record), because the accumulators and NCOs barely shrink with it. We set the width to 6 and corrected the partition's estimate to 30,000 cells. The size ceiling in the partition's limits is twice that, 60,000. The counts below come from the layouts of the closing run (the run index).

.. list-table::
   :header-rows: 1

   * - Count
     - ``trk_part``
     - ``trk_top`` own logic
     - All levels
   * - Specification's estimate
     - 18,000 (corrected to 30,000)
     - 12,000
     - 84,000 placed
   * - Synthesized, buffers and ties aside (sign-off's ``logic_cells`` and ``all_levels_cells``)
     - 29,000
     - 9,803
     - 125,803
   * - Routed, fill cells aside (buffers, clock trees, repair, taps and diodes included)
     - 35,148
     - 15,735
     - 156,327

All-level totals count the partition four times. The sizing record's total of about 151,000 is the placed count after the first global placement (4 x 34,100 + 14,600), before clock trees and repair. The 125,803 of the sign-off record counts the synthesized logic alone, which is what the size limit judges.

Time base
---------

A block is 1,024 consecutive samples of one lane, and a word is 8 of them. Global block ``k`` starts at lane ``L``'s sample ``B_L + 1024k`` (modulo 2^32), where ``B_L`` is the lane's base from deskew. The global sample time of sample ``t`` (0 to 1,023) of block ``k`` is ``1024k + t`` modulo 2^32. For the reference lane ``B`` is 0, so global sample time is its sample index.

Lane capture
------------

Lane capture (``lane_capture``) registers ``lane_data`` at the partition's west edge on ``lane_clk``. On the next lane edge the sample is written into a 16-entry flop elastic buffer, the 5-bit Gray write pointer advances, and a 32-bit Gray sample counter, which counts the samples written, advances with it. The core side holds a 5-bit Gray read pointer. The write pointer and the sample counter cross into ``core_clk``, and the read pointer into ``lane_clk``, each through a two-stage synchronizer placed beside its source register. These are the Gray buses. The core side reads one sample a cycle while the buffer is not empty, so it never fills. The core side counts the samples it reads from 0.

Lane up
~~~~~~~

The buffer reset is the OR of the lane reset and the partition's core reset. It is asserted asynchronously in both domains and released through a synchronizer in each. The core side's running flag rises once the core side is out of reset and has seen, through a two-stage synchronizer, that the lane side is out of reset. The buffer reset clears it at once. While the core side is in reset it ignores the pointers and the counter.

``lane_up`` is the running flag registered on ``core_clk``. A core reset clears it at once. A lane reset takes it low at the first ``core_clk`` edge after the buffer reset asserts, or at the second if the assertion falls within the first edge's setup time. Because a lane reset clears the running flag at any moment against ``core_clk``, only this register takes the flag. Lane position, the sample buffer, the loss pulse and the partition registers take ``lane_up`` itself and the top takes it through the column stage, so all of them act on the same fall. ``lane_lost`` pulses once, in the cycle after ``lane_up`` falls.

The buffer reset also clears the word valid and the synchronized sample counter at any moment, and the edge at which it asserts can take them half cleared. This does no harm, because lane position and the sample buffer act on ``lane_up`` from the next edge at the latest. Lane position reports no position while ``lane_up`` is low, and the sample buffer writes no word while it is low and empties its queue one edge later.

Lane position
~~~~~~~~~~~~~

Deskew needs each lane's position in samples at a common instant, finer than a sample. ``epoch_strobe`` reaches all four partitions in the same cycle. From the strobe each partition counts core cycles ``c`` (0 in the strobe cycle), and for each of the first 1,024 changes seen from the strobe cycle on (``c_i = 0`` for a change seen in the strobe cycle), including changes already in the synchronizer at the strobe, of the synchronized sample counter it takes ``n_i``, the count (binary), and ``V_i = c_i * INC``, where ``c_i`` is the cycle in which the change is seen and ``INC = 1,494,473,314`` is ``round(2^32 * 40.92 / 117.6)``, the nominal samples a core cycle in 2^-32 sample. With ``n_0`` the first change,

``D = sum over i of ((n_i - n_0) * 2^32 - V_i)`` (44-bit signed)

``x = n_0 * 2^32 + (D >>> 10)`` (64-bit, arithmetic shift)

``lane_count = x[63:32]`` and ``lane_phase = x[31:16]``, with one ``lane_phase_valid`` pulse. ``x`` is the lane's sample position at the strobe, less a synchronizer delay that is the same in every lane. A sample lasts 2.874 core cycles and 341 samples beat against 980 cycles, so the changes fall evenly over the core period and the rounding of ``c_i`` mostly averages out; where a sample comes close to a ratio of small integers in core cycles it does not, and two lanes then differ by up to 0.005 sample (Deskew error budget, under Speed grade 133). Core clock skew between partitions (0.7 ns at most) adds up to 0.03 sample between two lanes. A strobe that comes while a measurement is running restarts it.

Deskew
~~~~~~

``deskew_ctrl`` in the top keeps, for each lane, ``B_L`` (32 bits), ``d_L`` (16-bit signed fraction in 2^-16 sample) and an aligned flag. The reference instant of global block ``k`` is the time of lane ``L``'s fractional sample ``B_L + d_L + 1024k``, the same for every aligned lane.

At every strobe the top notes the lanes that are up. When every one of them that is still up has answered with ``lane_phase_valid``, and some are not aligned, it aligns them all at once:

1. If no lane is aligned, the reference ``R`` is the lowest-numbered lane that answered, with ``B_R = 0`` and ``d_R = 0``. Otherwise ``R`` is the lowest-numbered aligned lane that answered.
2. For each new lane ``M``, in 2^-16 sample and modulo 2^48, ``xi_M = (B_R << 16) + d_R + (x_M - x_R)``, where ``x`` is ``{lane_count, lane_phase}``.
3. ``B_M = (xi_M + 0x8000) >> 16`` (round half up) and ``d_M = xi_M - (B_M << 16)``, from -0x8000 to 0x7FFF.
4. The first block ``k_s`` of the new lanes is ``((x_R[47:16] - B_R) mod 2^32) >> 10`` plus 3 when no lane was aligned, else ``BLOCK_TIME + 2``. Both leave more than a block of margin.
5. Each new lane gets ``dsk_load`` with ``dsk_base = B_M + 1024 k_s`` and ``dsk_block = k_s`` and is marked aligned. It joins the common release at the first word of block ``k_s``.

Because the reference instant is kept as a fraction in every aligned lane, a lane that returns from reset, the reference lane included, is aligned to the same instant as before. A lane that goes down loses its aligned flag. When no lane is aligned the grid is forgotten and the next alignment sets a new one, so global time restarts.

The residual of lane ``M`` is ``B_M`` minus the lane's sample whose true time is nearest the reference instant, using the times at the pins. It is zero whenever that true fraction is more than 1/16 sample (1.53 ns) from one half sample. Inside that tie band either neighbouring sample may be chosen, so the residual is 0 or one sample either way. The band covers the measurement error above at both core periods; the budget is derived under Speed grade 133.

The lanes share one TCXO, so their relative phases do not drift and offsets are never re-measured for aligned lanes.

Common release
~~~~~~~~~~~~~~

The core side discards samples until its read count equals ``dsk_base``, then packs 8 samples a word (sample ``j`` in bits ``[4j+3:4j]``, earliest in ``j = 0``) into a 4-word pending queue and pulses ``word_ready`` for each. ``word_release_ctrl`` in the top keeps a ready count for each lane. Once every participating lane has a word ready it pulses ``word_release`` to each participating lane and lowers every count. A lane participates from the first word of its first block until it goes down. On ``word_release`` the partition writes its oldest pending word into the sample buffer. Word ``n`` is so written in the same cycle in every lane, and a returning lane never stalls the running ones.

Lane latency
~~~~~~~~~~~~

From the rising lane edge at which a word's last sample is on the pin to the core edge that writes that word into the sample buffer, for the last lane to be ready, in the worst synchronizer case:

.. list-table::
   :header-rows: 1

   * - Stage
     - Core cycles
   * - Input register to buffer write and pointer update, one lane period
     - 2.87
   * - Write pointer into the core domain: arrival within one cycle, then two stages
     - 3
   * - Buffer read into the word register
     - 1
   * - ``word_ready`` register
     - 1
   * - Column stage in the top
     - 1
   * - Release decision register
     - 1
   * - Column stage back to the partition
     - 1
   * - ``word_release`` register at the sample buffer
     - 1
   * - SRAM write edge
     - 1
   * - Total
     - 12.87, so at most 13 whole cycles

The limit is 18. ``tests/lane_latency`` measures it on every lane and word, and checks the same-cycle write.

Sample buffer
-------------

The sample buffer (``sample_buffer``) is a ``RM_IHPSG13_2P_256x32_c2_bm_bist``. Address ``{k[0], w[6:0]}`` holds word ``w`` of block ``k``, so the two halves hold alternate blocks. Port A writes released words. When word 127 of block ``k`` is written, the correlator is told that block ``k`` is ready. Port B serves the correlator, which finishes block ``k`` before block ``k + 2`` starts to overwrite its half. A block that becomes ready while the correlator is still busy sets block overrun.

Correlator
----------

The correlator takes one channel at a time through a block: 171 cycles of 6 samples and 9 cycles of fill, drain and closing sums, in channel order 0 to 15, skipping channels that are not running. It counts the busy cycles from block ready to idle, and keeps the largest in ``BLOCK_CYCLES``.

Everything below is defined sample by sample. The hardware computes 6 samples a cycle and must give exactly these results.

Carrier
~~~~~~~

The carrier phase ``PHI`` is 64 bits: whole cycles in [63:32] and fraction in [31:0]. The rate ``rc`` is signed 32-bit in 2^-32 cycles a sample, added sign-extended after each sample. With ``m = PHI[31:28]``, the wipe-off tables are

``COS[m] = 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7``

``SIN[m] = 1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1``

which are ``round(7 cos)`` and ``round(7 sin)`` at the centre of each sixteenth of a cycle. With sample values ``I`` and ``Q`` (+1, +3, -1, -3), ``WI = I*COS + Q*SIN`` and ``WQ = Q*COS - I*SIN``. In hardware the six per-sample phases are ``PHI + j*rc`` from registered multiples of the rate, one stage after the ``PHI <= PHI + 6*rc`` loop.

Code
~~~~

The code phase is a chip index ``c`` (0 to ``L-1``, with ``L`` = 1,023 for L1 C/A and 10,230 for L5) and a fraction ``f`` (unsigned 32-bit in 2^-32 chip). The rate ``rk`` is unsigned 32-bit in 2^-32 chips a sample, so the code moves at most one chip a sample. After each sample ``f`` gains ``rk``; a carry moves ``c`` on by one, and ``c`` wraps from ``L-1`` to 0 at the code epoch.

The code is the channel's own sequence. Register states hold stage ``i`` in bit ``i-1``; at each chip all stages shift up by one and stage 1 takes the feedback; the chip is the XOR of the two last stages.

- L1 C/A: G1 feeds back stages 3 and 10, G2 stages 2, 3, 6, 8, 9 and 10. At chip 0 G1 is all ones and G2 is the ``EPOCH_LFSR`` taken at the start, the state whose output is the PRN's delayed G2.
- L5: XA feeds back stages 9, 10, 12 and 13, XB stages 1, 3, 4, 6, 7, 8, 12 and 13. At chip 0 XA is all ones and XB is the ``EPOCH_LFSR`` taken at the start, the PRN's initial XB state for I5 or Q5. XA is set to all ones again at chip 8,190.

The early, prompt and late chips of a sample are those at chip positions ``c*2^32 + f + 2^31``, ``c*2^32 + f`` and ``c*2^32 + f - 2^31`` (whole chips, modulo ``L``), so early and late are half a chip either side of prompt. Chip value 0 is +1 and 1 is -1. At a start the generators begin at the start chip, and the chip before it, which the late replica needs for up to half a chip, reads as 0. The start period's chips come from ``START_LFSR`` stepped on; from the next epoch the registers restart from their chip-0 states. Start values out of range (chip ``>= L``, symbol ``>= SYM``) must not be written. The generators run ahead of the samples and fill a chip window register, so the chip for each sample is a selection among registered chips.

The correlator keeps the chip-0 state of G2 or XB in word 2 of the channel state and reloads it with the rest of the code state in every slot.

Symbols and NH code
~~~~~~~~~~~~~~~~~~~

Each channel counts the code periods within its data symbol, ``s`` from 0 to ``SYM - 1``: 20 for L1 C/A (a navigation bit), 10 for L5 I5 (NH10 ``0000110101``) and 20 for L5 Q5 (NH20 ``00000100110101001110``), first bit for ``s = 0``. On L5 every chip of period ``s`` is multiplied by -1 where the NH bit is 1, so the dump never sums across an NH sign change. ``s`` moves on at each epoch.

Accumulation and dumps
~~~~~~~~~~~~~~~~~~~~~~

For each sample and each of early, prompt and late, ``IX += r * WI`` and ``QX += r * WQ``, where ``r`` is the chip value times the NH sign of the prompt's code period. The six accumulators are signed 32-bit and wrap.

A dump closes at an epoch that ends code period ``s`` when ``(s + 1) mod DUMP_LEN = 0`` or ``s = SYM - 1``, so a dump of several periods never spans a data symbol or an NH bit boundary and starts on a symbol boundary. The samples of the closing period go to the closed dump, and the first sample after the epoch (the epoch sample) opens the next. An epoch can fall inside a word, which is then split by a sample mask. When a dump closes the correlator sends a dump event to the loop update with the channel, the block ``k`` that holds the dump's last sample, the six sums, ``P`` (the code periods ended in the dump, the closing one included, a partial first period counted as one), and, at the epoch sample, its global sample time, ``f``, and ``PHI``. The accumulators restart at zero. In hardware each sum has a second adder tree for the samples of a split word that follow the epoch, so they open the next dump in the same cycle.

Start and stop
~~~~~~~~~~~~~~

An armed channel starts at block ``START_BLOCK``: ``PHI = {0, START_CARR_PHASE}``, ``f``, ``c`` and ``s`` from ``START_CODE_FRAC`` and ``START_CODE``, the generator states from ``START_LFSR``, ``rc = START_CARR_RATE``, ``rk = START_CODE_RATE``, accumulators zero. These rates hold until the first loop update. The late, stop, lane-lost and reset rules are in the interface note.

Rates
~~~~~

A loop update that follows a dump closing in block ``k`` sets the rates from block ``k + 1`` on. Rates change only at block boundaries. The update must be written back before the channel's slot for block ``k + 1`` loads, and an assertion checks this at every slot load.

Channel state
-------------

The channel state SRAM (``chan_state``, a ``RM_IHPSG13_1P_256x64_c2_bm_bist``) holds 16 words of 64 bits for each channel at address ``{channel, word}``. It is the only user of the SRAM's port and serves the correlator, the loop update and register accesses. The correlator fetches the next channel's words into a shadow set and writes back the last channel's while the current channel runs, because a single-port SRAM cannot load and store 32 words in the 9 cycles between channels.

Words 12 to 15 belong to the registers, and a channel reads them only at its start block (word 12 also at every block while it is armed). The start rates are then copied into word 6 and ``EPOCH_LFSR`` into word 2, so a register write to a running or re-armed channel changes nothing until the channel's next start.

.. list-table::
   :header-rows: 1

   * - Word
     - Writer
     - Contents
   * - 0
     - correlator
     - [31:0] carrier phase fraction, [63:32] code fraction ``f``
   * - 1
     - correlator
     - [13:0] chip ``c``, [18:14] symbol ``s``, [23:19] periods ``P`` so far, [24] dumps since start not zero, [25] the chip before the prompt chip, [26] band, [27] pilot, [44:32] G1 or XA, [60:48] G2 or XB
   * - 2
     - correlator
     - [31:0] carrier whole cycles, [44:32] G2 or XB at chip 0 (``EPOCH_LFSR`` as read at the start block)
   * - 3 to 5
     - correlator
     - ``IE``, ``QE`` / ``IP``, ``QP`` / ``IL``, ``QL`` running sums, low word first
   * - 6
     - correlator at the start block, then loop update
     - [31:0] carrier rate, [63:32] code rate
   * - 7
     - loop update
     - [31:0] PLL integrator, [63:32] block of the last dump
   * - 8
     - loop update
     - CMC accumulator ``A``
   * - 9
     - loop update
     - [31:0] smoothed CMC ``S``, [48:32] window ``n``, [54:49] history count, [55] restarted since last record
   * - 10
     - loop update
     - [15:0] milliseconds since history entry, [31:16] milliseconds since record, [36:32] history write pointer
   * - 11
     - loop update
     - [31:0] DLL output ``u`` in force
   * - 12
     - registers
     - [31:0] ``START_BLOCK``, [63:32] ``START_CARR_PHASE``
   * - 13
     - registers
     - [31:0] ``START_CODE_FRAC``, [63:32] ``START_CODE``
   * - 14
     - registers
     - [31:0] ``START_LFSR``, [63:32] ``EPOCH_LFSR``
   * - 15
     - registers
     - [31:0] ``START_CARR_RATE``, [63:32] ``START_CODE_RATE``

For an armed channel the correlator first reads word 12 to compare ``START_BLOCK`` with the block. A channel that starts then reads words 13 to 15 into the shadow set. It writes the start rates to word 6 in the first cycle of its slot, where a running channel reads its sums, and the slot's write-back puts the chip-0 state into word 2. A running channel fetches words 1, 0, 2 and 6 into the shadow set and reads its sums (words 3 to 5) in the first three cycles of its slot.

The start slot writes word 6 before its first dump can reach the loop update, and the loop update writes a channel's rates back before the channel's next slot loads (Rates). An update left over from the run before a start therefore never overwrites the start rates.

A loop update reads word 6 (the first update after a start) or words 7 to 11 (every other update) with the dump event, and writes words 6 to 11. If a running channel's words for the next block are already in the shadow set, the rates are forwarded into it. Register writes use the SRAM's bit mask to write one half of a word.

Loop update
-----------

``loop_update`` serves dump events in order, with one shared multiplier and a sequential divider. It has 136 cycles for each event, so that 16 events in one block never queue past a channel slot. All divisions truncate toward zero; ``>>>`` is an arithmetic shift.

The update copies the shared registers that it and the smoother use as it takes its dump event, and works from that copy to its end.

1. Discriminators, Q15:
   ``e_p = sgn(IP) * QP * 2^15 / (|IP| + |QP|)`` (Costas), with ``sgn(0) = +1``;
   ``e_d = (mE - mL) * 2^15 / (mE + mL)`` with ``mE = |IE| + |QE|`` and ``mL = |IL| + |QL|``.
   A zero divisor gives 0 and results are clamped to -32,767 to 32,767.
2. Aiding: read the channel's entry ``aid`` from the top.
3. PLL: ``t1 = (K1 * e_p) >>> 16``, ``t2 = (K2 * e_p) >>> 16``. On the first update after a start the integrator starts at ``START_CARR_RATE - aid``, where ``START_CARR_RATE`` is the value read at the start block (word 6). Then ``integ = integ + t2`` and ``rc = aid + integ + t1`` (32-bit, wrapping).
4. DLL and code rate: ``u = (KD * e_d) >>> 16`` and
   ``rk = NOM + (((rc - IF_RATE) * RATIO) >>> 32) + u`` (32-bit, wrapping), where ``rc - IF_RATE`` wraps to signed 32 bits, ``NOM`` is 107,374,182 for L1 and 1,073,741,824 for L5 (the chip rate over the sample rate), and ``RATIO`` is 2,788,940 for L1 (``round(2^32/1540)``) and 37,347,542 for L5 (``round(2^32/115)``). The ratio applies to the Doppler only, because the carrier NCO runs at the front end's IF plus Doppler.
5. Code minus carrier: the code NCO follows the carrier except for the DLL output, so the code-minus-carrier is the DLL's integrated output plus the code error at the dump. ``A = A + u_old * 1024 * (k - k_old)`` (64-bit), where ``u_old`` is the DLL output in force since block ``k_old + 1``; then ``CMC = (A >>> 16)[31:0] + e_d`` in 2^-16 chip, which takes ``e_d`` as the code error. A start sets ``A = 0``, ``u_old = 0`` and ``k_old = k``. Afterwards ``u_old = u`` and ``k_old = k``.

Gains are ``K1 = 1340``, ``K2 = 27`` and ``KD = 840`` at reset: about 15 Hz of PLL bandwidth and 2 Hz of DLL bandwidth at 1 ms dumps.

Smoother
--------

The smoother (``smoother``) continues each event.

1. History: add ``P`` to the milliseconds since the last entry, compared before the 16-bit count wraps. When they reach ``HIST_SPACING``, set them to 0, write ``CMC`` at the write pointer of the channel's 32 entries in the history SRAM (a ``RM_IHPSG13_1P_512x32_c2_bm_bist``, address ``{channel, entry}``), advance the pointer and raise the count, which stops at 32. When an entry has just been written and 32 are held, the slope sum is ``sum over i of (2i - 31) * h_i`` with ``h_0`` the oldest, computed sequentially from the SRAM, and the window restarts if its magnitude exceeds ``SLOPE_THRESHOLD``; the history count is then set to 0 and the pointer kept. ``CMC``, ``S`` and ``S - CMC`` are 32-bit and wrap, and ``k - k_old`` is taken modulo 2^32.
2. Window: on a start or a restart ``S = CMC`` and ``n = 1``, and restarted is set. Otherwise ``n = min(n + 1, WINDOW_MAX)`` and ``S = S + (CMC - S) / n``, with ``CMC - S`` taken to 33 bits.
3. Record: add ``P`` to the milliseconds since the last record. When they reach ``MEAS_INTERVAL``, set them to 0 and make a record (interface note), which clears restarted. The first record after a start comes when the interval has passed.

The history SRAM's slow-corner access is 6.4 ns, which leaves about 1.3 ns to the register beside its pins, so its read stays a single cycle with no logic after it. A history entry is one per second by default and the window is at most 100 s (100,000 dumps of 1 ms).

Top
---

``epoch_timebase`` gives ``epoch_strobe`` 4,096 cycles after the core reset ends and then every ``EPOCH_PERIOD`` cycles. ``deskew_ctrl`` and ``word_release_ctrl`` work as above and count ``BLOCK_TIME``.

``aiding_table`` holds the 64 aiding entries in a ``RM_IHPSG13_1P_64x64_c2_bm_bist`` at address ``{partition, channel}``, with a flop of written flags cleared by the core reset. Reads from the four partitions are served in turn over one shared return bus, each answered with ``aid_ack`` to its own partition.

``meas_collector`` takes record beats from the column into a ``RM_IHPSG13_1P_256x64_c2_bm_bist`` used as a FIFO of 256 beats, and drains it to the east port. The records travel north through the chain of column stages, each of which passes on the beats from the south or its own partition's, one whole record at a time, the partition's first.

``axi_regs`` is the AXI4-Lite slave in ``axi_clk``. It passes partition accesses to the core domain as a request that travels south along the column with the partition number, and the answer returns north the same way, so one bus of each kind runs along the column. ``axi_clk`` and ``core_clk`` have aligned rising edges, so their paths are timed both ways and need no synchronizers; a signal that crosses from core to AXI is held until the AXI side has taken it.

``column_stage`` ``p`` sits beside partition ``p``'s east pins. It holds one register on every signal to and from its partition. A partition does not know its own number, since one hardened layout serves all four, so the column stage writes ``p`` into bits [63:62] of beat 0 of each record and into the aiding table address of each read. ``epoch_strobe``, ``dsk_*``, ``word_release`` and the core reset leave the central logic through one more register each, so they pass the same number of registers to every partition.

Resets
------

All resets are active low and asynchronous at the ports. ``test_mode`` makes each synchronizer pass its raw port, for the tester.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Clears
     - Effect on the other domains
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles, with ``core_clk`` running
     - Every core register of the top and partitions: deskew grid, release counts, channels, aiding flags, collector, counters and registers
     - Every elastic buffer is reset, so every lane goes down. From the first rising edge of ``axi_clk`` after the fall, ``axi_regs`` answers every access still open with SLVERR, one whose address is taken at that edge included, and takes no further address until the core is out of reset
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles, with ``axi_clk`` running
     - ``axi_regs`` through its synchronizer, for assertion and release, and the readies and valids at once from the pin
     - A core access in flight completes in the core and its answer is dropped
   * - ``lane_rst_n``
     - 3 ``lane_clk`` periods (73.3 ns)
     - That lane's capture, both sides of its elastic buffer
     - ``lane_up`` falls, its channels stop, the lane is aligned again once it is back, and the other lanes run on

``core_rst_n`` has one synchronizer, in the top, and reaches the four partitions through the same number of registers as ``epoch_strobe`` (two: central and column stage), so every core register leaves reset in the same cycle. The minimum covers the synchronizer, those two registers, the AXI side's sampling every other core edge, and margin. While the core is in reset, ``aid_ready`` and ``meas_valid`` are low and records in flight are lost.

The core reset clears ``top_regs`` at any moment against ``axi_clk``, so the AXI side takes each signal of it that the reset clears into one register of its own. The running flag goes into ``core_up``, through which the AXI side sees the reset, and busy, done and every bit of the read data go into one register each. An answer from the core leaves one ``axi_clk`` edge after done was taken, and only its response code looks at the running flag at that edge. An answer is thus OKAY with the whole value, or SLVERR with 0 if the core went down before it left. This adds one ``axi_clk`` cycle to every access that needs the core.

``axi_rst_n``'s minimum covers its two-stage synchronizer, because assertion is synchronous too so that no ``axi_clk`` to ``core_clk`` path becomes untimed. The pin itself takes ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` low, so they are low at every ``axi_clk`` edge of the reset, the first two included. The slave's own handshakes use the readies without the pin, which is safe because an AXI master holds its valids low in reset. The pin also keeps the response code and data from loading an answer that it hides, and takes back an answer whose valid it hides before that valid's first edge. ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` therefore show the last answer seen at an edge until the synchronizer clears them. None of these registers feeds the core side.

The lane reset is asserted asynchronously on both sides of the buffer. Its minimum covers the lane-side synchronizer and gives the core side's clear time to act.

Clocks, modes and exceptions
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Setup / hold uncertainty
     - Where
   * - ``core_clk``
     - 8.503 ns
     - 40 ns
     - 0.25 / 0.05 ns
     - top and partitions
   * - ``axi_clk``
     - 17.006 ns, rising edges with ``core_clk``
     - 40 ns
     - 0.5 / 0.05 ns
     - top
   * - ``lane_clk0`` .. ``lane_clk3``
     - 24.435 ns (40.92 MHz + 100 ppm)
     - 40 ns
     - 0.7 / 0.05 ns
     - top ports, ``lane_clk`` in a partition

``axi_clk`` is declared on its own port with its edges stated, and is timed both ways against ``core_clk``. The lane clocks are asynchronous to ``core_clk`` and to each other. Every path between a lane clock and ``core_clk``, in both directions, is a listed crossing bounded by ``set_max_delay 8.5 -ignore_clock_latency`` with ``set_false_path -hold``: the write pointer, the sample counter and the buffer entries into the core, the read pointer and the buffer reset into the lane, and the lane-running flag. No clock groups are declared, so every crossing keeps its bound. The buffer entries are held for at least two core cycles before the write pointer that covers them is seen, so the bound and the pointer's synchronizer order them. In ``shift`` all six clocks run at 25 MHz from the tester, ``scan_en`` and ``test_mode`` are held at 1 by case analysis, and every chain stays inside one clock domain, so no lockup latches are needed.

Window between the two clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip makes ``axi_clk`` from ``core_clk`` by a divide-by-two register, and the two trees that reach our pins are the chip's. From release 1.1 on, the chip may deliver ``axi_clk`` to its pin anywhere from 0.25 ns before to 0.25 ns after ``core_clk`` reaches its own, at both corners. The figure comes from the divider and from what a chip tree can match:

- The divider's clock-to-output, that of ``sg13g2_dfrbp_1`` in the kit's Liberty at 0.097 ns of clock slew and 0.039 pF (a clock buffer and its wire), rising: 0.222 ns at the fast corner, 0.330 ns at the typical and 0.497 ns at the slow one. It moves by 0.275 ns between the corners.
- A chip tree can match that delay at one corner, the typical, with a delay in the ``core_clk`` branch. Where that delay is wire or a cell that does not scale as the register does, ``axi_clk`` then arrives up to 0.167 ns late at the slow corner and 0.108 ns early at the fast one.
- The two branches of a chip tree keep some skew of their own besides: 0.08 ns is allowed for it.

0.167 + 0.08 ns rounds to the 0.25 ns window, taken in both directions. ``constraints/trk_top.window.sdc`` writes it as inter-clock uncertainty between the two clocks, in both directions, for setup and for hold, 0.25 ns above the figure that the capturing clock gives a path of its own (setup 0.75 ns into ``axi_clk`` and 0.5 ns into ``core_clk``, hold 0.30 ns into either). Both modes read it after the top's own constraints; so do the ECO stage, the top's sign-off configuration after the ECO, the flat timing, the worst-path record and the hand-off. Release 1.0's top was built without it: its direct path from ``u_top_regs.running`` to ``u_axi_regs.core_up`` held by +0.069 ns at the fast corner, so that top allowed ``axi_clk`` at most 0.06 ns late.

Gray buses
~~~~~~~~~~

Each Gray bus (both pointers and the sample counter of each lane) must arrive with a bit-to-bit spread of at most 1.0 ns and a delay of at most 8.5 ns, at both corners. Each synchronizer's first stage is placed beside its source register, inside the partition, so the buses are a few tens of micrometres long.

Scan
~~~~

Flops are swapped to ``sg13g2_sdfrbpq_1`` after the floorplan and stitched by location after the first global placement: four ``core_clk`` chains and one ``lane_clk`` chain in a partition; two ``core_clk`` chains and one ``axi_clk`` chain in the top, which passes the partitions' chains to its south edge. No chain ends on a synchronizer's first stage.

Floorplan
---------

Partition
~~~~~~~~~

The core is a 2:1 rectangle, long side west to east, whose standard cells (after scan swap) and macros fill 52% of it at the start. With about 18,000 cells at about 22 um2 each and 269,000 um2 of SRAM the first estimate was 1,600 x 800 um. The floorplan script derives it from the synthesized netlist, counting each flop as its scan twin: the 29,000 logic cells of the six-sample correlator take about 540,000 um2, so cells and SRAMs need about 809,000 um2 and the core comes out 1,769.3 x 884.5 um (51.7% at the floorplan, after rounding to rows and sites).

- Lane pins at the middle of the west edge, in the order clock, data, reset, with lane capture within 100 um of them.
- Sample buffer on the north edge at the west end, R0, so its pins on its bottom edge face south into the core.
- Channel state SRAM on the south edge, west of centre, MX, pins facing north, beside the correlator.
- History SRAM on the north edge at the east end, R0, beside the smoother. It reaches the core's east edge.
- Correlator in the middle band between the SRAM rows, loop update and smoother to the east. All top interfaces, ``core_clk`` (centre of the east edge) and scan on the east edge, spread evenly between 20 um above the core's south edge and 20 um below the history SRAM's halo. Pins beside the SRAM could escape only through the 4.8 um die margin east of it, which overflowed global routing by 12 tracks.
- At both levels the read registers of each SRAM sit in a fence 20 um deep in front of its pins, past the 10 um halo, which only they may use. The placer otherwise pulls them toward their loads: at the top the measurement FIFO's read registers stood up to 1 mm from its pins, and its read path kept 0.28 ns of setup slack at sign-off.
- Signals on Metal1 to Metal5. Power grid on Metal5 and TopMetal1, with Metal5 straps over the SRAMs to reach their Metal4 supply pins, and supply pins on TopMetal1.

Top
~~~

- The four partitions stacked north to south at the west, lane 0 at the north, 20 um from the west edge, with 37.8 um channels between them (the limit is 60 um). The channels carry few wires and no cells.
- The two top SRAMs side by side along the north edge above partition 0, R0, with an 85 um logic strip under their pins. The strip carries both memories' interfaces to the east column, about 250 nets at its east end. At 40 um, once the measurement FIFO's read registers sat beside its pins, global routing overflowed there by 75 to 115 tracks, so the channels went from 52.9 to 37.8 um and the strip took the 45 um they gave up. The outline kept its width and lost 3.8 um of height.
- An east column holds the AXI slave at the north-east under the AXI pins, the collector and aiding logic near the SRAMs and the east pins, the epoch timebase and deskew control at mid-height, and one column stage beside each partition's east pins. It is sized by its north-south routing as well as its cells: about 300 nets cross each cut and the partitions offer no routing above them. It starts 300 um wide and is set from the first global route's congestion. At 300 um the top's global route, with the layer adjustments below, left 2 tracks of overflow on 2 edges, while 350 and 400 um left 62 to 122 beside the partitions' pins, so the column stays at 300 um. In the current layout it leaves 6 tracks on 6 edges in the product and 4 on 4 in the grade, one each, in the column's north-south routing beside the column stages. Every such edge keeps free real tracks, and detailed routing closes there with no violation. The partitions' pitch rounds to whole rows, which keeps the channels at 37.8 um.
- ``core_clk`` enters at mid-height of the east edge. Its trunk runs down the column to the four partitions' pins with equal delay, and the top's own leaves are delayed to the partitions' internal latency.
- Signals on Metal1 to TopMetal1. Grid on Metal5, TopMetal1 and TopMetal2, and the partitions' TopMetal1 supply pins are joined from TopMetal2.

Routing layers
~~~~~~~~~~~~~~

The global router counts tracks and not the room that detailed routing needs to reach cell pins, so each level holds back part of each layer's capacity (the layer adjustment). The share held back follows the density of pin access, which we measure as vias per square millimetre of standard-cell area in the routed layouts of the closing run.

.. list-table::
   :header-rows: 1

   * - Level
     - Vias per mm2
     - Metal2
     - Metal3
     - Metal4 and up
   * - ``trk_part``
     - 207,000 (267,129 vias on 1.29 mm2)
     - 0.65
     - 0.5
     - 0.15
   * - ``trk_top``
     - 79,000 (134,225 vias on 1.70 mm2)
     - 0.3
     - 0.3
     - 0.1

- Partition, Metal2: every cell pin is on Metal1, and nearly every connection climbs through a Metal2 via and a short jog there. At 54% utilization two thirds of the vertical tracks go to that access.
- Partition, Metal3: the first horizontal layer above the pins takes the via stacks that climb further and the east pins' escape, so half is held back.
- Partition, Metal4 and Metal5: long wires, crossed by the via stacks to them and by the Metal5 straps' vias into the SRAMs' Metal4 supply pins. The straps themselves are blockages, so 15% covers the vias alone.
- Top: the column's pin access is about 0.38 times as dense as the partition's, so it holds back about half as much (0.3 on Metal2 and Metal3, 0.1 above). Most of the top's wiring is the column's north-south buses, about 300 nets across each cut, which need the lower layers. At the partition's adjustments the column overflowed by 3,466 tracks.

Each adjustment is a capacity assumption, and detailed routing must bear it out. At both levels it closes with no router violation (the layout record). A global-route overflow against the adjusted capacity is reported as such and never removed by changing the adjustment.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Plan
   * - ``core_clk`` and ``axi_clk`` insertion, skew
     - 5.1 ns, 0.7 ns across levels
     - about 2 ns inside a partition and 1.5 ns of top trunk
   * - Lane clock insertion, skew
     - 2.7 ns, 0.5 ns
     - pin to west-edge capture flops, fewer than 300 sinks
   * - Gray buses
     - 8.5 ns delay, 1.0 ns spread, both corners
     - source and synchronizer adjacent
   * - Static IR drop
     - 3% per rail
     - 1.5% within the partition from its TopMetal1 pins, 1.5% within the top
   * - Throughput
     - a block per 2,943 cycles
     - about 2,880 at 6 samples a cycle
   * - Lane latency
     - 18 core cycles
     - 13

Figures that sign-off does not report are measured by our own scripts: utilization, insertion delay and skew across the hierarchy, flat timing, Gray-bus spread, lane latency and deskew residual.

Speed grade 133
---------------

The 133.3 MHz grade is the same design with ``core_clk`` at 7.5 ns, built as a drop-in for the 117.6 MHz product: same ports, pin positions, pin order and outline at both levels. Its configurations are ``trk_part_g133`` and ``trk_top_g133``, its design descriptions ``designs/trk_part_g133.json`` and ``designs/trk_top_g133.json``, and its builds go to ``build/trk_part_g133`` and ``build/trk_top_g133`` (``GRADE=g133`` on the make line). Release 1.1 stays the product and elaborates exactly as before, which we hold by comparing its synthesized netlists and routed DEFs by SHA-256 (``scripts/compare_builds.py``).

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - 117.6 MHz product
     - 133.3 MHz grade
   * - ``core_clk``
     - 8.503 ns
     - 7.5 ns
   * - ``axi_clk``
     - 17.006 ns
     - 15.0 ns
   * - lane clocks, scan shift
     - 24.435 ns, 40 ns
     - unchanged

Uncertainty, OCV and the clock pin window are those of release 1.1, and the grade's top reads the window from its first stage on. The constraints take the core period from ``GRADE`` (empty for the product, ``g133`` for the grade), which sign-off's modes set and the flow passes to every tool, so one set of constraint files serves both.

Values that follow the core clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each build selects its grade's values. The RTL takes them from ``trk_pkg`` under the define ``GRADE_133``, which only the grade's design descriptions set.

.. list-table::
   :header-rows: 1

   * - Value
     - Derivation
     - 117.6 MHz
     - 133.3 MHz
   * - ``SAMPLES_PER_CORE_CYCLE``
     - round(2^32 x 40.92 MHz / core frequency)
     - 1,494,473,314
     - 1,318,125,463
   * - ``DEFAULT_EPOCH_PERIOD``
     - core cycles in 1 ms
     - 117,600
     - 133,333
   * - Cycles in a block
     - round(1,024 x 24.435 ns / core period), at +100 ppm
     - 2,943
     - 3,336
   * - Lane latency limit
     - 18 core cycles
     - 153 ns
     - 135 ns

The frequencies are the nominal ones (117.6 MHz and 400/3 MHz), not the rounded periods, so the model and the benches keep a table of the two grades keyed by the period they are given and refuse any other. With the product's step at 7.5 ns a lane's gap to the reference is measured 13.4% large, so a lane 0.46 sample behind is rounded to a one-sample residual (DR-18). That gap lies inside the tie band, where either neighbour is allowed, so the fault shows in the lane's fraction, 0.06 sample off.

Port budgets
~~~~~~~~~~~~

The chip gives the port budgets in nanoseconds, so they do not scale with the period. Inside the block at 7.5 ns, after 0.25 ns of setup uncertainty, the east inputs (4.3 ns outside) leave 2.95 ns, the east outputs (3.8 ns) 3.45 ns and the AXI ports (6.8 ns against 15.0 ns and 0.5 ns) 7.7 ns. Lane and scan ports keep their budgets.

Grade-only RTL
~~~~~~~~~~~~~~

Two changes are made for the grade alone, under ``GRADE_133``, each because the grade's trial placement missed on its path (``runs/grade133_trial.rst``). The product's netlists stay equal.

- Measurement port skid stage. ``meas_ready`` enters at the south end of the east edge, about 2.2 mm from the collector under the north SRAMs, and in the product it drives the collector's queue, fill level and record count in the same cycle. At 7.5 ns that path missed by 0.491 ns in the placed top, with 8 of its 11 cells buffers. The grade ends the queue in a skid stage: ``meas_ready`` reaches only the enables of the port and skid registers, the queue sees a registered ready, and the records are counted at the port one cycle late. The port keeps its valid and ready rules and its registered outputs, and the queue holds two more beats.
- Registered address for top register reads. A read of a top register was decoded in one ``core_clk`` cycle from the address that the AXI side holds under the AXI pins, 1.2 mm away, which missed by 0.724 ns. The grade holds the address for a cycle in the core domain and answers a cycle later; the AXI side waits for the answer in any case.

The deskew arithmetic (a 48-bit subtract and add in one cycle) kept +0.258 ns in the grade's placement and the ``aid_valid`` and ``aid_data`` inputs +0.534 ns and more, so neither has a change.

Area
~~~~

The grade must start at 52% in the product's outline. Synthesis at 7.5 ns gives the partition 30,997 cells and 744,180 um2 of cells and SRAMs against 30,420 and 741,295 um2 at 8.503 ns, so the grade starts at 51.9% of the core against 51.7%, and 2,885 um2 of the 4,700 um2 of room is used. The history SRAM's read keeps +0.312 ns after the partition's clock tree, with the SRAM's clock pin 0.16 to 0.19 ns earlier than its read registers'.

Deskew error budget
~~~~~~~~~~~~~~~~~~~

The error in a lane's gap to the reference has two parts. The first is the rounding of the change cycles ``c_i``. It is largest where a sample is close to a ratio of small integers in core cycles, because the changes then meet only that many core-clock phases: at 7.5 ns that happens at +100 ppm (101/31), at 8.503 ns at +75.19 ppm (273/95). The second is the ``core_clk`` skew between partitions, at 24.435 ns a sample. We take the first part from the model, swept from -100 to +100 ppm over every lane phase at the strobe (``python3 tests/grade_values/deskew_budget.py``, which fails when the total leaves the band), and the skew at its limit.

.. list-table::
   :header-rows: 1

   * - Term, in samples
     - 117.6 MHz product
     - 133.3 MHz grade
   * - Rounding of ``c_i``, lane to lane
     - 0.0050 (+75.19 ppm)
     - 0.0103 (+100 ppm)
   * - ``core_clk`` skew, 0.7 ns
     - 0.0286
     - 0.0286
   * - Total
     - 0.0336
     - 0.0389
   * - Tie band
     - 0.0625
     - 0.0625
   * - Margin
     - 0.0289
     - 0.0236

The band covers the error at both periods, but with less than half a margin at the 0.7 ns skew limit. Half a margin (0.0313 sample) needs at most 0.64 ns of skew in the product and 0.51 ns in the grade, so the grade's clock-tree check holds ``core_clk`` with ``axi_clk`` to 0.5 ns of skew across the levels. Averaging more changes would not help, because at the resonance they repeat the same 31 phases. The lane unit bench's own lane-to-lane limit of 0.01 sample is tighter than this budget, and the grade's worst pair of phases misses it by 0.0003 sample.

Timing budgets at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~~~~

- SRAM reads. The slowest SRAM read (the history SRAM, 6.75 ns access at the slow corner into the register beside its pins) leaves 7.5 - 0.25 - 6.75 = 0.5 ns, less the register's setup and 5% on the access's late side. That is why every SRAM output is registered with no logic between, and why the history SRAM's clock pin is left earlier than its read registers' (0.15 to 0.18 ns after the tree, which the read gains).
- Logic. One cycle of 7.5 ns less 0.25 ns of uncertainty and 5% OCV holds the deepest cones of the partition (loop filter, code NCO, about 36 cells) with 0.3 to 0.4 ns to spare after routing, so no pipeline stage was added.
- Clock trees. Insertion stays under 5.1 ns and lanes under 2.7 ns as in the product. ``core_clk`` skew across the levels is held to 0.5 ns (Deskew error budget), below the product's 0.7 ns.
- Top hold. The top's own hold paths must keep 0.1 ns at the fast corner after extraction. The estimate at global route places the ``core_clk`` tree up to 0.2 ns later than extraction does, so paths from ``core_clk`` into ``axi_clk`` lose that much after routing. The grade's top is therefore repaired after routing to 0.15 ns on its extraction: 0.1 ns, 0.03 ns by which the hand-off's corner parasitics read lower, and 0.02 ns for the new wires (the ECO 1 stage).
- Throughput and latency. A block is 3,336 core cycles at +100 ppm, against which the busiest block (2,891 cycles, set by the work per block and not by the period) is judged. The 18-cycle lane latency is 135 ns at 7.5 ns.
