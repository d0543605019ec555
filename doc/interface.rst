Butternut-TRK interface
=======================

This note gives everything that can be seen at the ports and registers of ``trk_top`` and of the partition ``trk_part``. A testbench can be written from it and from the plan. Numbers are two's complement unless a field is marked unsigned. Bit ranges are inclusive.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``lane_clk0`` .. ``lane_clk3``
     - in
     - 1
     - own
     - west
     - Front-end sample clock, 40.92 MHz +/-100 ppm
   * - ``lane_rst_n0`` .. ``lane_rst_n3``
     - in
     - 1
     - async
     - west
     - Lane reset, active low
   * - ``lane_data0`` .. ``lane_data3``
     - in
     - 4
     - ``lane_clkN`` rise
     - west
     - One sample a clock: [3:2] I, [1:0] Q
   * - ``core_clk``
     - in
     - 1
     -
     - east
     - 117.6 MHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - east
     - Core reset, active low
   * - ``aid_valid``, ``aid_ready``, ``aid_data[63:0]``
     - in, out, in
     -
     - ``core_clk``
     - east
     - Aiding words, valid/ready
   * - ``meas_valid``, ``meas_ready``, ``meas_data[63:0]``
     - out, in, out
     -
     - ``core_clk``
     - east
     - Measurement record beats, valid/ready
   * - ``axi_clk``
     - in
     - 1
     -
     - north
     - 58.8 MHz, ``core_clk`` divided by two with rising edges aligned
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - north
     - AXI reset, active low
   * - ``s_axi_*``
     - 
     -
     - ``axi_clk``
     - north
     - AXI4-Lite slave, 16-bit address, 32-bit data, no ``prot``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static in ``func``
     - south
     - Scan shift enable and test mode, both 0 in functional use
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - in, out
     - 23
     - per chain
     - south
     - Scan chains: ``5p+c`` is chain ``c`` of partition ``p``, 20 and 21 the top's ``core_clk`` chains, 22 its ``axi_clk`` chain

The AXI4-Lite port carries ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

Lane samples
~~~~~~~~~~~~

Each 2-bit component is sign and magnitude: bit 1 is the sign (1 is negative) and bit 0 the magnitude (1 is 3, 0 is 1), so the four codes ``00``, ``01``, ``10``, ``11`` stand for +1, +3, -1 and -3. The front end launches on the rising edge of its clock, 3.0 ns to 10.0 ns after the edge at the pin.

A lane's samples are numbered from 0. Sample 0 is the sample on the pins at the third rising edge of ``lane_clk`` after ``lane_rst_n`` rises, provided that ``core_rst_n`` was already high for at least 40 ``core_clk`` cycles and that ``lane_rst_n`` does not rise within 2 ns of a rising edge. The number of a lane's sample is its index; the reference lane's index is also the block's time base (see the plan, deskew).

Aiding words
~~~~~~~~~~~~

A word is taken in each cycle in which ``aid_valid`` and ``aid_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - Partition
   * - [61:58]
     - Channel
   * - [57:32]
     - Ignored
   * - [31:0]
     - Carrier aiding rate, in units of 2^-32 cycles per sample

The word replaces the channel's aiding entry. An entry that was never written since the core reset reads as 0. ``aid_ready`` is low during a core reset and while two taken words wait to be written, which happens only while a partition's read is being served. Reads and writes alternate when both wait. A partition's read and an aiding word for the same entry are served in the order in which they reach the table; when both reach it in the same cycle the word is written first and the read returns the new value. A read never returns a mix of two words.

Measurement records
~~~~~~~~~~~~~~~~~~~

A record is four beats, beat 0 first, and beats of different records never interleave. A beat moves in each cycle in which ``meas_valid`` and ``meas_ready`` are both high. ``meas_valid`` stays high with its data unchanged until the beat is taken.

Outside its valid cycles ``meas_data`` holds defined values: it is 0 while ``core_rst_n`` is low, and while ``meas_valid`` is low it holds the last beat offered since the core reset. After a core reset it is not defined until the first beat is offered. From the first beat offered after a core reset, it changes only in a cycle in which ``meas_valid`` is high or rises. The top bench checks this in every cycle of every run.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - [63:62]
     - Partition
   * - 0
     - [61:58]
     - Channel
   * - 0
     - [57]
     - Band: 0 is L1 C/A, 1 is L5
   * - 0
     - [56]
     - Pilot: the channel's pilot bit as started, 1 for L5 Q5 (NH20) and 0 for L5 I5 (NH10); L1 ignores it
   * - 0
     - [55]
     - Window restarted since the channel's previous record (or the channel started)
   * - 0
     - [54:49]
     - History entries held, 0 to 32 (unsigned)
   * - 0
     - [48:32]
     - Smoothing window length ``n`` in dumps (unsigned)
   * - 0
     - [31:0]
     - Epoch time: global sample time of the first sample of the code period that opened after the dump (unsigned, wraps)
   * - 1
     - [63:32]
     - Code phase fraction at that sample, 2^-32 chip (unsigned)
   * - 1
     - [31:0]
     - Carrier phase at that sample, whole cycles (wraps)
   * - 2
     - [63:32]
     - Carrier phase at that sample, fraction in 2^-32 cycle (unsigned)
   * - 2
     - [31:0]
     - Carrier rate after the loop update, 2^-32 cycles per sample
   * - 3
     - [63:32]
     - Code rate after the loop update, 2^-32 chips per sample (unsigned)
   * - 3
     - [31:0]
     - Smoothed code correction ``S - CMC`` in 2^-16 chip

The records of one channel leave in the order in which they were made. The order of records of different channels, and of different partitions, is free. A partition holds one finished record; when the next is due while the collector has not yet taken it (the measurement buffer is full and ``meas_ready`` is low), the new record is dropped whole and the partition's ``MEAS_DROP`` count goes up by one. A stalled port keeps 68 or 69 records in all, including one that was partly sent: the collector's 64, one finished record in each partition, and at times one more in the column stages. The 133.3 MHz grade holds two more beats in its skid and port registers, so it keeps 69 or 70 when the port stops inside a record.

AXI4-Lite registers
-------------------

Addresses are byte addresses of 32-bit registers. ``0x0000`` to ``0x0FFF`` is the top and ``0x1000 * (p + 1)`` plus an offset of 12 bits is partition ``p``. Any other address, an address with bits [1:0] not zero, a write with ``s_axi_wstrb`` other than ``0xF``, a write to a read-only register and an offset that names no register are answered with SLVERR (``2'b10``) and change nothing, except that addresses from ``0x5000`` up get DECERR (``2'b11``). Reads of write-only bits return 0. Bits outside a register's fields read 0, and a field reads the value written, before any clamp (``DUMP_LEN`` 0 reads 0).

Write and read channels are served one access at a time in the order in which their addresses are accepted; when a write address and a read address arrive in the same cycle, the write goes first. A write's data beat may come before, with or after its address. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while the AXI domain is in reset, from the first rising edge of ``axi_clk`` after ``core_rst_n`` falls (the second, if the fall comes within the reset's path delay and setup time of the first) until the core domain is out of reset, and while an access is in progress. An address taken at that first edge is answered with SLVERR and has no effect. An access accepted and not yet answered when the core domain enters reset is answered with SLVERR and has no effect; data coming back for it afterwards is dropped. An access begins with its address: a data beat taken before it, and before a core reset, is used by the write whose address follows. An access accepted before ``axi_rst_n`` falls is abandoned with the AXI domain.

A register write to a partition is acknowledged on B after the partition has taken it; a read returns the value at the time the partition serves it.

Outside their responses, ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` hold defined values:

- An AXI reset sets them to 0, OKAY and OKAY through a two-stage synchronizer, from the second rising edge of ``axi_clk`` after ``axi_rst_n`` falls, and they stay so until the first response after the reset. The readies and valids fall with ``axi_rst_n`` itself. A response still waiting for its ready is dropped, and until the synchronizer clears them the three show the values of the last response whose valid was high at a rising edge of ``axi_clk``.
- Each response, read or write, sets all three in the cycle in which its ``s_axi_rvalid`` or ``s_axi_bvalid`` rises: both ``s_axi_rresp`` and ``s_axi_bresp`` take the response's code, and ``s_axi_rdata`` takes the value read, or 0 for a write response and for a read answered with SLVERR or DECERR.
- Otherwise all three hold, whatever the valid, ready and address signals do.

So ``s_axi_rdata`` reads 0 outside a read response once a write has been answered, and the data of the last read otherwise. The top bench checks these rules in every cycle of every run.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x54524B01
     - Block identity and version
   * - 0x004
     - ``EPOCH_PERIOD``
     - RW
     - 117600
     - Core cycles between epoch strobes, 4096 to 2^24-1; smaller values act as 4096. A write takes effect at the next strobe. The period under way keeps the old value, and the one that the next strobe starts has the new one
   * - 0x008
     - ``LANE_STATUS``
     - RO
     - 0
     - [3:0] lane up, [7:4] lane aligned, [9:8] the reference lane ``R`` of the latest alignment, [10] grid set
   * - 0x00C
     - ``BLOCK_TIME``
     - RO
     - 0
     - Global number of the block being written to the sample buffers. It reads ``k + 1`` once the last word of block ``k`` is written, and a new grid's first block from its alignment on
   * - 0x010 + 4L
     - ``LANE_BASE0`` .. ``LANE_BASE3``
     - RO
     - 0
     - Lane ``L``'s index of the first sample of global block 0 (``B_L``)
   * - 0x020 + 4L
     - ``LANE_FRAC0`` .. ``LANE_FRAC3``
     - RO
     - 0
     - [15:0] lane ``L``'s fraction ``d_L`` in 2^-16 sample (signed)
   * - 0x030 + 4L
     - ``LANE_POS0`` .. ``LANE_POS3``
     - RO
     - 0
     - Lane ``L``'s whole sample position at the last strobe it was measured at
   * - 0x040 + 4L
     - ``LANE_PHASE0`` .. ``LANE_PHASE3``
     - RO
     - 0
     - [15:0] fraction of that position in 2^-16 sample
   * - 0x050
     - ``AID_COUNT``
     - RO
     - 0
     - Aiding words taken (wraps)
   * - 0x054
     - ``MEAS_COUNT``
     - RO
     - 0
     - Records sent on the east port (wraps)
   * - 0x058
     - ``MEAS_LEVEL``
     - RO
     - 0
     - [8:0] beats written into the collector and not yet sent on the east port (the 133.3 MHz grade leaves out up to two in its skid and port registers), [24:16] the most held since reset

Revision B
~~~~~~~~~~

The 117.6 MHz product is revision B and the 133.3 MHz grade is revision A. Ports, timing and every other register are as above. Three registers differ:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Revision A
     - Revision B
   * - 0x000
     - ``ID``
     - 0x54524B01
     - 0x54524B02
   * - 0x004
     - ``EPOCH_PERIOD``
     - Loaded by any top write that the decode accepts, which is only this one
     - Loaded only by a write to 0x004
   * - 0x058
     - ``MEAS_LEVEL``
     - RO, a write is answered with SLVERR
     - A write is answered with OKAY and sets the most-held field to the beats held at that moment

A write to ``MEAS_LEVEL`` needs all four strobes, like any other write; its data is ignored. It sets [24:16] to the value that [8:0] holds in the ``core_clk`` cycle in which the core domain takes the write, and changes neither [8:0] nor any other register. From the next cycle on the field again follows the peak, so the processor can measure the buffer's peak over an interval of its choice by writing at the start and reading at the end. The B response follows the write's effect, so a read issued after the response sees it.

- A beat written into the buffer or sent on the east port in the same cycle as the write is not yet counted: the field takes the level before that beat. A beat written then raises the field one cycle later, if the level then exceeds it.
- A write with the buffer empty sets the field to 0.
- A write accepted while the core domain is in reset, or before a core reset that comes ahead of its service, is answered with SLVERR and has no effect. A core reset clears the field to 0.

Partition registers
~~~~~~~~~~~~~~~~~~~

Offsets are within the partition's 4 KB window. The shared registers are flops; the channel start fields are kept in the channel-state SRAM and read back from it. A loop update takes ``IF_RATE``, ``PLL_GAIN``, ``DLL_GAIN``, ``WINDOW_MAX``, ``HIST_SPACING``, ``MEAS_INTERVAL`` and ``SLOPE_THRESHOLD`` once, when it starts, and a write to any of them is used from the next update that starts after it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``DUMP_LEN``
     - RW
     - 1
     - [4:0] code periods in a coherent dump, 1 to 20; 0 acts as 1 and values over 20 as 20
   * - 0x004
     - ``IF_RATE``
     - RW
     - 0
     - Front-end IF as a carrier rate, 2^-32 cycles per sample
   * - 0x008
     - ``PLL_GAIN``
     - RW
     - see plan
     - [15:0] ``K1``, [31:16] ``K2`` (unsigned)
   * - 0x00C
     - ``DLL_GAIN``
     - RW
     - see plan
     - [15:0] ``KD`` (unsigned)
   * - 0x010
     - ``WINDOW_MAX``
     - RW
     - 100000
     - [16:0] longest smoothing window in dumps; 0 acts as 1
   * - 0x014
     - ``HIST_SPACING``
     - RW
     - 1000
     - [15:0] code periods (milliseconds) between history entries; 0 acts as 1
   * - 0x018
     - ``MEAS_INTERVAL``
     - RW
     - 100
     - [15:0] code periods (milliseconds) between records; 0 acts as 1
   * - 0x01C
     - ``SLOPE_THRESHOLD``
     - RW
     - 0x01000000
     - Restart the window when the history slope sum exceeds this (unsigned)
   * - 0x020
     - ``PART_STATUS``
     - RO, W1C
     - 0
     - [0] lane up, [1] lane aligned, [2] lane lost since cleared (W1C), [3] block overrun since cleared (W1C)
   * - 0x024
     - ``BLOCK_CYCLES``
     - RO, W clears
     - 0
     - Largest busy cycle count of a block since cleared (any write clears it)
   * - 0x028
     - ``BLOCK_COUNT``
     - RO
     - 0
     - Blocks processed by the correlator (wraps)
   * - 0x02C
     - ``MEAS_DROP``
     - RO
     - 0
     - Records dropped because the collector was full (wraps)
   * - 0x400 + 0x40c + 0x00
     - ``CH_CTRL``
     - RW
     - 0
     - Channel ``c`` control and status, below
   * - +0x04
     - ``START_BLOCK``
     - RW
     - none
     - Global block at whose first sample the start values hold
   * - +0x08
     - ``START_CARR_PHASE``
     - RW
     - none
     - Carrier phase fraction, 2^-32 cycle
   * - +0x0C
     - ``START_CODE_FRAC``
     - RW
     - none
     - Code phase fraction, 2^-32 chip
   * - +0x10
     - ``START_CODE``
     - RW
     - none
     - [13:0] chip index, [20:16] symbol index (code period within the data symbol or NH code)
   * - +0x14
     - ``START_LFSR``
     - RW
     - none
     - [12:0] G1 or XA state, [28:16] G2 or XB state, at that chip
   * - +0x18
     - ``EPOCH_LFSR``
     - RW
     - none
     - [12:0] G2 or XB state at chip 0 (the PRN)
   * - +0x1C
     - ``START_CARR_RATE``
     - RW
     - none
     - Carrier rate until the first loop update
   * - +0x20
     - ``START_CODE_RATE``
     - RW
     - none
     - Code rate until the first loop update (unsigned)
   * - +0x24
     - ``CARR_RATE``
     - RO
     - none
     - Carrier rate of the last loop update, or before the first update the ``START_CARR_RATE`` taken at the start block
   * - +0x28
     - ``CODE_RATE``
     - RO
     - none
     - Code rate of the last loop update, or before the first update the ``START_CODE_RATE`` taken at the start block (unsigned)

SRAM-held registers have no reset value and must be written before a start. L1 state fields use bits [9:0] and the G1 field must not be all zeros.

``CH_CTRL`` on write: [0] START arms the channel with the start fields as they are when its start block comes, [1] STOP disables it at the next block, [2] band (0 L1 C/A, 1 L5), [3] pilot (L5 only: 1 tracks Q5 with NH20, 0 tracks I5 with NH10). A write with both START and STOP stops. Band and pilot written without START or STOP are kept for the next start; a read returns them as written. On read: [0] armed, [1] running, [2] band, [3] pilot, [4] late, [5] lane lost.

Start and stop rules:

- The channel starts at global block ``START_BLOCK`` if it is armed when the correlator reaches that block. If the correlator reaches a later block while the channel is armed (the arming write came too late), the channel is disarmed and disabled (a running channel stops), and sets late.
- The start fields are ``START_BLOCK`` to ``START_CODE_RATE``, ``EPOCH_LFSR`` included; a running channel keeps the values it started with.
- A START to a running channel re-arms it. It keeps running on its own state until the new start block, where it loads the start fields.
- A start field written while the channel is armed is used if the write lands before the start block is reached; otherwise it is kept for the next start.
- A channel that is stopped, lost with its lane, or reset keeps no loop state; the next start begins afresh.
- When the partition's lane goes down, every running or armed channel is disabled in the next block, lane lost is set in ``CH_CTRL`` and ``PART_STATUS``, and no record is made for it. Late and lane lost clear at the next START.
- After a core reset every channel is disabled and unarmed.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``lane_clk``, ``lane_rst_n``, ``lane_data[3:0]``
     - in
     -
     - west, in that order
     - Lane, as at the top
   * - ``core_clk``
     - in
     - 1
     - east, centre
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - east
     - Core reset from the top's synchronizer, asserted asynchronously, released on a clock edge
   * - ``epoch_strobe``
     - in
     - 1
     - east
     - One-cycle strobe that starts a lane position measurement
   * - ``lane_count[31:0]``, ``lane_phase[15:0]``, ``lane_phase_valid``
     - out
     -
     - east
     - Lane position at the last strobe, whole samples and 2^-16 fraction; ``lane_phase_valid`` pulses once when they are new
   * - ``lane_up``
     - out
     - 1
     - east
     - Lane is out of reset on both sides and running
   * - ``dsk_load``, ``dsk_base[31:0]``, ``dsk_block[31:0]``
     - in
     -
     - east
     - One-cycle load: the lane's first block is global block ``dsk_block`` and starts at the lane's sample ``dsk_base``
   * - ``word_ready``
     - out
     - 1
     - east
     - One-cycle pulse for each deskewed 8-sample word assembled
   * - ``word_release``
     - in
     - 1
     - east
     - One-cycle pulse: write the oldest assembled word to the sample buffer
   * - ``aid_req``, ``aid_chan[3:0]``
     - out
     -
     - east
     - Aiding read request, held until ``aid_ack``
   * - ``aid_ack``, ``aid_rate[31:0]``
     - in
     -
     - east
     - One-cycle answer with the entry's rate
   * - ``meas_valid``, ``meas_data[63:0]``, ``meas_ready``
     - out, out, in
     -
     - east
     - Record beats, as at the top
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - east
     - One-cycle register request; a new one comes only after ``cfg_done``
   * - ``cfg_done``, ``cfg_rdata[31:0]``
     - out
     -
     - east
     - One-cycle answer, with read data (0 for a write), within 64 cycles
   * - ``scan_en``, ``test_mode``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, in, in, out
     -
     - east
     - Chains 0 to 3 on ``core_clk``, chain 4 on ``lane_clk``

All east ports are on ``core_clk``. The top drives ``epoch_strobe``, ``dsk_load``, ``dsk_base``, ``dsk_block``, ``word_release`` and ``core_rst_n`` of all four partitions through the same number of registers.
