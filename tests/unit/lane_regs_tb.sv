// Partition registers against a channel-state model that grants the register port late.
`timescale 1ns / 1ps
module lane_regs_tb;
  import trk_pkg::*;
  import core_grade_pkg::*;

  localparam int DONE_LIMIT = 64;

  // CLOCK AND RESET
  real  core_period = core_period_ns();
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #(core_period / 2.0) core_clk = !core_clk;

  // DESIGN
  logic                  cfg_valid = 1'b0;
  logic                  cfg_write = 1'b0;
  logic [11:0]           cfg_addr = '0;
  logic [31:0]           cfg_wdata = '0;
  logic                  cfg_done;
  logic [31:0]           cfg_rdata;
  part_settings_t        settings;
  logic                  ctrl_write;
  logic [3:0]            ctrl_channel;
  logic [3:0]            ctrl_wdata;
  logic [CHANNELS*6-1:0] channel_status = '0;
  logic                  register_request;
  logic                  register_grant;
  logic                  register_write;
  logic [7:0]            register_address;
  logic [63:0]           register_write_data;
  logic [63:0]           register_write_mask;
  logic                  register_read_valid;
  logic [63:0]           register_read_data;
  logic                  lane_up = 1'b0;
  logic                  lane_aligned = 1'b0;
  logic                  lane_lost = 1'b0;
  logic                  block_overrun = 1'b0;
  logic [31:0]           block_cycles_max = '0;
  logic [31:0]           block_count = '0;
  logic [31:0]           meas_drop_count = '0;
  logic                  block_cycles_clear;

  part_regs u_regs (.*);

  // CHANNEL-STATE MODEL
  logic        busy;                   // a higher-priority user holds the port
  logic        loop_request = 1'b0;
  logic [7:0]  loop_address = '0;
  logic [63:0] loop_write_data = '0;
  logic        state_enable;
  logic        state_write;
  logic [7:0]  state_address;
  logic [63:0] state_write_data;
  logic [63:0] state_write_mask;
  logic        read_pending [2];

  assign register_grant = register_request && !busy && !loop_request;
  assign state_enable = loop_request || register_grant;
  assign state_write = loop_request || register_write;
  assign state_address = loop_request ? loop_address : register_address;
  assign state_write_data = loop_request ? loop_write_data : register_write_data;
  assign state_write_mask = loop_request ? {64{1'b1}} : register_write_mask;

  sram_1p_256x64 u_state (
    .clk        (core_clk),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .write_mask (state_write_mask),
    .read_data  (register_read_data)
  );

  always_ff @(posedge core_clk) begin
    busy <= ($urandom_range(0, 99) < 60);
    read_pending[0] <= register_grant && !register_write;
    read_pending[1] <= read_pending[0];
  end

  assign register_read_valid = read_pending[1];

  // FAILURES
  int errors = 0;
  int accesses = 0;
  int worst_done = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %.1f ns: %s", $realtime, text);
    end
  endtask

  // ACCESSES
  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read);
    int cycles;
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_wdata = 32'hDEAD_BEEF;
    cycles = 1;
    while (!cfg_done && cycles < 200) begin
      @(negedge core_clk);
      cycles++;
    end
    accesses++;
    if (cycles > worst_done) begin
      worst_done = cycles;
    end
    if (!cfg_done) begin
      fail($sformatf("no cfg_done for %h", address));
    end else if (cycles > DONE_LIMIT) begin
      fail($sformatf("cfg_done for %h after %0d cycles", address, cycles));
    end
    if (write && cfg_rdata != 0) begin
      fail($sformatf("write to %h returns %h", address, cfg_rdata));
    end
    read = cfg_rdata;
    @(negedge core_clk);
    if (cfg_done) begin
      fail("cfg_done longer than a cycle");
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("read %h gives %h, expected %h", address, value, expected));
    end
  endtask

  // CONTROL AND CLEAR PULSES
  int ctrl_writes = 0;
  int clears = 0;
  logic [3:0] last_ctrl_channel;
  logic [3:0] last_ctrl_data;

  always @(negedge core_clk) begin
    if (ctrl_write) begin
      ctrl_writes++;
      last_ctrl_channel = ctrl_channel;
      last_ctrl_data = ctrl_wdata;
    end
    if (block_cycles_clear) begin
      clears++;
    end
  end

  // FIELD MAP
  function automatic logic [31:0] field_mask(int field);
    case (field)
      4: return 32'h001F_3FFF;
      5: return 32'h1FFF_1FFF;
      6: return 32'h0000_1FFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  logic [31:0] stored [CHANNELS][11];

  // SEQUENCE
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // Reset values
    expect_read(12'h000, 32'd1);
    expect_read(12'h004, 32'd0);
    expect_read(12'h008, {16'd27, 16'd1340});
    expect_read(12'h00C, 32'd840);
    expect_read(12'h010, 32'd100000);
    expect_read(12'h014, 32'd1000);
    expect_read(12'h018, 32'd100);
    expect_read(12'h01C, 32'h0100_0000);
    expect_read(12'h020, 32'd0);
    if (settings.dump_len != 5'd1 || settings.pll_k1 != 16'd1340 || settings.pll_k2 != 16'd27 ||
        settings.dll_kd != 16'd840 || settings.window_max != 17'd100000 || settings.hist_spacing != 16'd1000 ||
        settings.meas_interval != 16'd100 || settings.slope_threshold != 32'h0100_0000 || settings.if_rate != 0) begin
      fail("settings differ from the reset values");
    end

    // Shared registers keep their field widths
    for (int round = 0; round < 20; round++) begin
      logic [31:0] value;
      value = $urandom();
      write_register(12'h004, value);
      expect_read(12'h004, value);
      if (settings.if_rate != value) fail("IF_RATE setting");
      write_register(12'h008, value);
      expect_read(12'h008, value);
      if (settings.pll_k1 != value[15:0] || settings.pll_k2 != value[31:16]) fail("PLL_GAIN setting");
      write_register(12'h00C, value);
      expect_read(12'h00C, {16'd0, value[15:0]});
      write_register(12'h010, value);
      expect_read(12'h010, {15'd0, value[16:0]});
      write_register(12'h014, value);
      expect_read(12'h014, {16'd0, value[15:0]});
      write_register(12'h018, value);
      expect_read(12'h018, {16'd0, value[15:0]});
      write_register(12'h01C, value);
      expect_read(12'h01C, value);
      if (settings.slope_threshold != value) fail("SLOPE_THRESHOLD setting");
      write_register(12'h000, value);
      expect_read(12'h000, {27'd0, value[4:0]});
    end

    // Out-of-range settings
    for (int length = 0; length < 32; length++) begin
      write_register(12'h000, length);
      if (settings.dump_len != ((length == 0) ? 5'd1 : (length > 20) ? 5'd20 : 5'(length))) begin
        fail($sformatf("DUMP_LEN %0d acts as %0d", length, settings.dump_len));
      end
    end
    write_register(12'h010, 32'd0);
    write_register(12'h014, 32'd0);
    write_register(12'h018, 32'd0);
    expect_read(12'h010, 32'd0);
    if (settings.window_max != 17'd1 || settings.hist_spacing != 16'd1 || settings.meas_interval != 16'd1) begin
      fail("zero settings do not act as 1");
    end

    // Status
    lane_up = 1'b1;
    expect_read(12'h020, 32'h1);
    lane_aligned = 1'b1;
    expect_read(12'h020, 32'h3);
    @(negedge core_clk);
    lane_lost = 1'b1;
    @(negedge core_clk);
    lane_lost = 1'b0;
    lane_up = 1'b0;
    lane_aligned = 1'b0;
    expect_read(12'h020, 32'h4);
    @(negedge core_clk);
    block_overrun = 1'b1;
    @(negedge core_clk);
    block_overrun = 1'b0;
    expect_read(12'h020, 32'hC);
    write_register(12'h020, 32'h8);
    expect_read(12'h020, 32'h4);
    write_register(12'h020, 32'h3);
    expect_read(12'h020, 32'h4);
    write_register(12'h020, 32'h4);
    expect_read(12'h020, 32'h0);
    @(negedge core_clk);
    block_overrun = 1'b1;
    @(negedge core_clk);
    block_overrun = 1'b0;
    expect_read(12'h020, 32'h8);

    // An event in the cycle of its clear stays
    fork
      write_register(12'h020, 32'h8);
      begin
        @(negedge core_clk);
        @(negedge core_clk);
        block_overrun = 1'b1;
        @(negedge core_clk);
        block_overrun = 1'b0;
      end
    join
    expect_read(12'h020, 32'h8);
    write_register(12'h020, 32'hF);
    expect_read(12'h020, 32'h0);

    // Correlator and loop counters
    block_cycles_max = 32'd2176;
    block_count = 32'hFFFF_FFF0;
    meas_drop_count = 32'd17;
    expect_read(12'h024, 32'd2176);
    expect_read(12'h028, 32'hFFFF_FFF0);
    expect_read(12'h02C, 32'd17);
    write_register(12'h024, 32'd5);
    if (clears != 1) fail("BLOCK_CYCLES write gives no single clear");
    write_register(12'h028, 32'd5);
    write_register(12'h02C, 32'd5);
    if (clears != 1) fail("a read-only write clears BLOCK_CYCLES");
    expect_read(12'h030, 32'd0);
    expect_read(12'h3FC, 32'd0);
    expect_read(12'h800, 32'd0);

    // Channel control
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_status[6*channel +: 6] = 6'($urandom());
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int writes_before;
      logic [31:0] value;
      writes_before = ctrl_writes;
      value = $urandom();
      write_register(12'h400 + 12'(64 * channel), value);
      if (ctrl_writes != writes_before + 1 || last_ctrl_channel != 4'(channel) || last_ctrl_data != value[3:0]) begin
        fail($sformatf("CH_CTRL write of channel %0d", channel));
      end
      expect_read(12'h400 + 12'(64 * channel), {26'd0, channel_status[6*channel +: 6]});
    end

    // Start fields, each written alone and read back from the SRAM
    for (int round = 0; round < 2; round++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int field = 1; field <= 8; field++) begin
          stored[channel][field] = $urandom();
          write_register(12'h400 + 12'(64 * channel + 4 * field), stored[channel][field]);
        end
      end
      for (int channel = CHANNELS - 1; channel >= 0; channel--) begin
        for (int field = 8; field >= 1; field--) begin
          expect_read(12'h400 + 12'(64 * channel + 4 * field), stored[channel][field] & field_mask(field));
        end
      end
    end

    // Loop rates read back, and writes to them change nothing
    for (int channel = 0; channel < CHANNELS; channel++) begin
      @(negedge core_clk);
      loop_request = 1'b1;
      loop_address = {4'(channel), WORD_RATES};
      loop_write_data = {$urandom(), $urandom()};
      stored[channel][9] = loop_write_data[31:0];
      stored[channel][10] = loop_write_data[63:32];
      @(negedge core_clk);
      loop_request = 1'b0;
      write_register(12'h400 + 12'(64 * channel + 4 * 9), 32'h1234_5678);
      write_register(12'h400 + 12'(64 * channel + 4 * 10), 32'h1234_5678);
      expect_read(12'h400 + 12'(64 * channel + 4 * 9), stored[channel][9]);
      expect_read(12'h400 + 12'(64 * channel + 4 * 10), stored[channel][10]);
      expect_read(12'h400 + 12'(64 * channel + 4 * 11), 32'd0);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int field = 1; field <= 8; field++) begin
        expect_read(12'h400 + 12'(64 * channel + 4 * field), stored[channel][field] & field_mask(field));
      end
    end

    // Core reset returns the shared registers to their reset values
    write_register(12'h000, 32'd7);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    expect_read(12'h000, 32'd1);

    $display("FIGURE accesses %0d cfg_done_max_cycles %0d", accesses, worst_done);
    if (errors == 0) begin
      $display("LANE REGS PASS");
    end else begin
      $display("LANE REGS FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(5.0e6);
    $display("ERROR watchdog");
    $display("LANE REGS FAIL");
    $finish;
  end

endmodule
