// Partition wiring: one lane aligned and released into the correlator, registers reached through the partition port.
`timescale 1ns / 1fs
module lane_part_tb;
  import trk_pkg::*;
  import core_grade_pkg::*;

  real core_period = core_period_ns();

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;
  logic sources_enable = 1'b0;

  initial begin
    wait (sources_enable);
    #3.1;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // DESIGN
  logic        lane_clk;
  logic [3:0]  lane_data;
  logic        epoch_strobe = 1'b0;
  logic [31:0] lane_count;
  logic [15:0] lane_phase;
  logic        lane_phase_valid;
  logic        lane_up;
  logic        dsk_load = 1'b0;
  logic [31:0] dsk_base = '0;
  logic [31:0] dsk_block = '0;
  logic        word_ready;
  logic        word_release;
  logic        aid_req;
  logic [3:0]  aid_chan;
  logic        aid_ack = 1'b0;
  logic [31:0] aid_rate = '0;
  logic        meas_valid;
  logic [63:0] meas_data;
  logic        meas_ready = 1'b1;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [4:0]  scan_in = '0;
  logic [4:0]  scan_out;

  lane_source u_source (
    .enable    (sources_enable),
    .lane_clk  (lane_clk),
    .lane_data (lane_data)
  );

  trk_part u_part (.*);

  // Column stage, release decision and column stage back
  logic [2:0] release_delay = '0;

  always @(posedge core_clk) begin
    release_delay <= {release_delay[1:0], word_ready};
  end

  assign word_release = release_delay[2];

  // FAILURES
  int errors = 0;
  int worst_done = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %.1f ns: %s", $realtime, text);
    end
  endtask

  // REGISTER ACCESS
  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read);
    int cycles;
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cycles = 1;
    while (!cfg_done && cycles < 200) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles > worst_done) begin
      worst_done = cycles;
    end
    if (cycles > 64) begin
      fail($sformatf("cfg_done for %h after %0d cycles", address, cycles));
    end
    read = cfg_rdata;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("read %h gives %h, expected %h", address, value, expected));
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  // SEQUENCE
  int          blocks_ready = 0;
  logic [31:0] ready_numbers [$];

  // The block number moves on with the next block's first write, so it is taken with block_ready
  always @(negedge core_clk) begin
    if (u_part.block_ready) begin
      blocks_ready++;
      ready_numbers.push_back(u_part.block_number);
    end
  end

  initial begin
    logic [31:0] first_block;
    logic [31:0] count;
    sources_enable = 1'b1;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (50) @(negedge core_clk);
    #1.0;
    lane_rst_n = 1'b1;
    repeat (200) @(negedge core_clk);
    if (!lane_up) fail("lane not up");

    // Position and alignment
    epoch_strobe = 1'b1;
    @(negedge core_clk);
    epoch_strobe = 1'b0;
    while (!lane_phase_valid) @(negedge core_clk);
    first_block = (lane_count >> 10) + 32'd3;
    dsk_load = 1'b1;
    dsk_base = first_block << 10;
    dsk_block = first_block;
    @(negedge core_clk);
    dsk_load = 1'b0;
    expect_read(12'h020, 32'h3);

    // Registers while blocks run through the correlator
    write_register(12'h000, 32'd5);
    expect_read(12'h000, 32'd5);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      write_register(12'h404 + 12'(64 * channel), 32'h1000 + 32'(channel));
      write_register(12'h408 + 12'(64 * channel), 32'hCAFE_0000 + 32'(channel));
    end
    while (blocks_ready < 3) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        expect_read(12'h404 + 12'(64 * channel), 32'h1000 + 32'(channel));
        expect_read(12'h408 + 12'(64 * channel), 32'hCAFE_0000 + 32'(channel));
      end
    end
    access(1'b0, 12'h028, 32'd0, count);
    if (count == 0) begin
      fail("the correlator counts no block");
    end
    foreach (ready_numbers[index]) begin
      if (ready_numbers[index] != first_block + 32'(index)) begin
        fail($sformatf("block %0d ready, expected %0d", ready_numbers[index], first_block + 32'(index)));
      end
    end

    // Lane loss
    lane_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    expect_read(12'h020, 32'h4);
    write_register(12'h020, 32'h4);
    expect_read(12'h020, 32'h0);

    $display("FIGURE blocks %0d block_count %0d cfg_done_max_cycles %0d", blocks_ready, count, worst_done);
    if (errors == 0) begin
      $display("LANE PART PASS");
    end else begin
      $display("LANE PART FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(1.0e6);
    $display("ERROR watchdog");
    $display("LANE PART FAIL");
    $finish;
  end

endmodule
