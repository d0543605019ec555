// Unit bench of the top's register access, resets and strobes.
`timescale 1ns / 1ps

module top_axi_tb;
  import core_grade_pkg::*;

  realtime half_period = core_period_ns() / 2.0;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
`ifdef GRADE_133
  localparam logic [31:0] ID_VALUE = 32'h54524B01;
`else
  localparam logic [31:0] ID_VALUE = 32'h54524B02;   // revision B
`endif

  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        aid_valid = 1'b0;
  logic        aid_ready;
  logic [63:0] aid_data = '0;
  logic        meas_valid;
  logic        meas_ready = 1'b1;
  logic [63:0] meas_data;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [22:0] scan_out;

  // Both clocks rise together; the AXI clock at half the rate
  always begin
    #half_period core_clk = 1'b1;
    axi_clk = 1'b1;
    #half_period core_clk = 1'b0;
    #half_period core_clk = 1'b1;
    axi_clk = 1'b0;
    #half_period core_clk = 1'b0;
  end

  trk_top dut (
    .lane_clk0   (1'b0),
    .lane_clk1   (1'b0),
    .lane_clk2   (1'b0),
    .lane_clk3   (1'b0),
    .lane_rst_n0 (1'b0),
    .lane_rst_n1 (1'b0),
    .lane_rst_n2 (1'b0),
    .lane_rst_n3 (1'b0),
    .lane_data0  (4'd0),
    .lane_data1  (4'd0),
    .lane_data2  (4'd0),
    .lane_data3  (4'd0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (23'd0),
    .*
  );

  int errors = 0;
  int accesses_done = 0;

  task automatic fail(input string message);
    if (errors < 100) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
    errors++;
  endtask

  // PROTOCOL MONITOR
  // Sampled between AXI edges, where every output is settled
  int         outstanding = 0;
  bit         write_waits_for_data = 0;
  logic       previous_bvalid = 1'b0;
  logic       previous_bready = 1'b0;
  logic [1:0] previous_bresp;
  logic       previous_rvalid = 1'b0;
  logic       previous_rready = 1'b0;
  logic [1:0] previous_rresp;
  logic [31:0] previous_rdata;
  int         axi_reset_edges = 0;
  int         core_reset_edges = 0;

  always @(negedge axi_clk) begin
    axi_reset_edges = axi_rst_n ? 0 : axi_reset_edges + 1;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if ((axi_reset_edges > 2 || core_reset_edges > 1) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("a ready is high during a reset");
    end
    if (axi_rst_n && axi_reset_edges == 0) begin
      if (previous_bvalid && !previous_bready && (!s_axi_bvalid || s_axi_bresp != previous_bresp)) begin
        fail("B response changed before it was taken");
      end
      if (previous_rvalid && !previous_rready && (!s_axi_rvalid || s_axi_rresp != previous_rresp || s_axi_rdata != previous_rdata)) begin
        fail("R response changed before it was taken");
      end
      if (outstanding > 0 && (s_axi_awready || s_axi_arready)) begin
        fail("an address ready is high while an access is in progress");
      end
      if (outstanding > 0 && s_axi_wready && !write_waits_for_data) begin
        fail("wready is high while an access is in progress");
      end
      if ((s_axi_bvalid || s_axi_rvalid) && outstanding == 0) begin
        fail("a response with no access in progress");
      end
    end
    previous_bvalid = s_axi_bvalid;
    previous_bready = s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_rvalid = s_axi_rvalid;
    previous_rready = s_axi_rready;
    previous_rresp = s_axi_rresp;
    previous_rdata = s_axi_rdata;
  end

  // The readies and valids follow axi_rst_n itself
  int axi_reset_output_edges = 0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_reset_output_edges++;
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("ready or valid high at an AXI edge with axi_rst_n low (%b%b%b %b%b)", s_axi_awready,
                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
  end

  // A write's data may be taken before its address
  bit data_taken_early = 0;

  always @(posedge axi_clk) begin
    bit address_now;
    bit data_now;
    address_now = s_axi_awvalid && s_axi_awready;
    data_now = s_axi_wvalid && s_axi_wready;
    if (!axi_rst_n) begin
      outstanding = 0;
      write_waits_for_data = 0;
      data_taken_early = 0;
    end else begin
      if (address_now) begin
        outstanding++;
        write_waits_for_data = !data_now && !data_taken_early;
        data_taken_early = 0;
      end else if (data_now) begin
        if (write_waits_for_data) begin
          write_waits_for_data = 0;
        end else begin
          data_taken_early = 1;
        end
      end
      if (s_axi_arvalid && s_axi_arready) begin
        outstanding++;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        outstanding--;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        outstanding--;
      end
    end
  end

  // AXI MASTER
  // order: 0 address and data together, 1 data first, 2 address first
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int wait_cycles;
    address_done = 0;
    data_done = 0;
    wait_cycles = $urandom_range(1, 4);
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = order != 1;
    s_axi_wvalid = order != 2;
    while (!(address_done && data_done)) begin
      bit address_now;
      bit data_now;
      address_now = s_axi_awvalid && s_axi_awready;
      data_now = s_axi_wvalid && s_axi_wready;
      @(negedge axi_clk);
      if (address_now) begin
        s_axi_awvalid = 0;
        address_done = 1;
      end
      if (data_now) begin
        s_axi_wvalid = 0;
        data_done = 1;
      end
      if (wait_cycles > 0) begin
        wait_cycles--;
      end else begin
        s_axi_awvalid = s_axi_awvalid || !address_done;
        s_axi_wvalid = s_axi_wvalid || !data_done;
      end
    end
    s_axi_bready = $urandom_range(0, 1);
    while (!(s_axi_bvalid && s_axi_bready)) begin
      @(negedge axi_clk);
      s_axi_bready = s_axi_bready || $urandom_range(0, 2) == 0;
    end
    response = s_axi_bresp;
    @(negedge axi_clk);
    s_axi_bready = 0;
    accesses_done++;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    while (!(s_axi_arvalid && s_axi_arready)) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_arvalid = 0;
    s_axi_rready = $urandom_range(0, 1);
    while (!(s_axi_rvalid && s_axi_rready)) begin
      @(negedge axi_clk);
      s_axi_rready = s_axi_rready || $urandom_range(0, 2) == 0;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge axi_clk);
    s_axi_rready = 0;
    accesses_done++;
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] want);
    logic [1:0] response;
    axi_write(address, data, strobe, $urandom_range(0, 2), response);
    if (response != want) begin
      fail($sformatf("write %h strobe %h: response %b, expected %b", address, strobe, response, want));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want_data, input logic [1:0] want);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response != want || (want == OKAY && data != want_data) || (want != OKAY && data != 32'd0)) begin
      fail($sformatf("read %h: %h response %b, expected %h response %b", address, data, response, want_data, want));
    end
  endtask

  // Drops the master's side of an access, as an AXI reset does
  task automatic master_idle();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
  endtask

  task automatic wait_open();
    while (!(s_axi_awready && s_axi_arready)) begin
      @(negedge axi_clk);
    end
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic pulse_axi_reset(input int cycles);
    @(negedge axi_clk);
    axi_rst_n = 0;
    master_idle();
    repeat (cycles) @(negedge axi_clk);
    axi_rst_n = 1;
  endtask

  function automatic logic [31:0] partition_value(input int partition, input logic [11:0] offset);
    case (partition)
      0: return dut.u_part0.registers[offset[11:2]];
      1: return dut.u_part1.registers[offset[11:2]];
      2: return dut.u_part2.registers[offset[11:2]];
      default: return dut.u_part3.registers[offset[11:2]];
    endcase
  endfunction

  function automatic int partition_accesses(input int partition);
    case (partition)
      0: return dut.u_part0.accesses.size();
      1: return dut.u_part1.accesses.size();
      2: return dut.u_part2.accesses.size();
      default: return dut.u_part3.accesses.size();
    endcase
  endfunction

  task automatic set_latency(input int most);
    dut.u_part0.cfg_latency_most = most;
    dut.u_part1.cfg_latency_most = most;
    dut.u_part2.cfg_latency_most = most;
    dut.u_part3.cfg_latency_most = most;
  endtask

  // TESTS
  task automatic test_top_registers();
    expect_read(16'h0000, ID_VALUE, OKAY);
    expect_read(16'h0004, GRADE_EPOCH_PERIOD, OKAY);
    expect_write(16'h0004, 32'd5000, 4'hF, OKAY);
    expect_read(16'h0004, 32'd5000, OKAY);
    expect_write(16'h0004, 32'd7000, 4'h7, SLVERR);
    expect_read(16'h0004, 32'd5000, OKAY);
    expect_read(16'h0008, 32'd0, OKAY);
    expect_read(16'h0058, 32'd0, OKAY);
    expect_write(16'h0004, GRADE_EPOCH_PERIOD, 4'hF, OKAY);
  endtask

  task automatic test_decode();
    // Top window
    expect_read(16'h005C, 32'd0, SLVERR);
    expect_read(16'h0FFC, 32'd0, SLVERR);
    expect_read(16'h0002, 32'd0, SLVERR);
    expect_write(16'h0000, 32'd1, 4'hF, SLVERR);
    expect_write(16'h0008, 32'd1, 4'hF, SLVERR);
    expect_write(16'h0050, 32'd1, 4'hF, SLVERR);
    expect_write(16'h0006, 32'd1, 4'hF, SLVERR);
    // Partition windows
    expect_read(16'h1030, 32'd0, SLVERR);
    expect_read(16'h13FC, 32'd0, SLVERR);
    expect_read(16'h242C, 32'd0, SLVERR);
    expect_read(16'h3800, 32'd0, SLVERR);
    expect_read(16'h4FFC, 32'd0, SLVERR);
    expect_read(16'h4001, 32'd0, SLVERR);
    expect_write(16'h1028, 32'd1, 4'hF, SLVERR);
    expect_write(16'h202C, 32'd1, 4'hF, SLVERR);
    expect_write(16'h3424, 32'd1, 4'hF, SLVERR);
    expect_write(16'h47E8, 32'd1, 4'hF, SLVERR);
    expect_write(16'h1000, 32'd1, 4'hE, SLVERR);
    expect_write(16'h1000, 32'd1, 4'h0, SLVERR);
    // Beyond the partitions
    expect_read(16'h5000, 32'd0, DECERR);
    expect_read(16'hFFFC, 32'd0, DECERR);
    expect_read(16'h5001, 32'd0, DECERR);
    expect_write(16'h8000, 32'd1, 4'h3, DECERR);
    if (partition_accesses(0) + partition_accesses(1) + partition_accesses(2) + partition_accesses(3) != 0) begin
      fail("a refused access reached a partition");
    end
  endtask

  task automatic test_partitions();
    logic [11:0] offsets [6] = '{12'h000, 12'h01C, 12'h024, 12'h400, 12'h7C4, 12'h7E0};
    for (int round = 0; round < 3; round++) begin
      for (int partition = 0; partition < 4; partition++) begin
        foreach (offsets[index]) begin
          logic [31:0] data;
          data = $urandom;
          expect_write(16'((partition + 1) * 16'h1000) | 16'(offsets[index]), data, 4'hF, OKAY);
          if (partition_value(partition, offsets[index]) != data) begin
            fail($sformatf("partition %0d offset %h holds %h after writing %h", partition, offsets[index],
                           partition_value(partition, offsets[index]), data));
          end
          expect_read(16'((partition + 1) * 16'h1000) | 16'(offsets[index]), data, OKAY);
        end
      end
    end
  endtask

  // Write and read addresses in the same cycle: the write goes first
  task automatic test_order();
    for (int round = 0; round < 20; round++) begin
      logic [31:0] data;
      logic [31:0] read_back;
      logic [1:0]  write_response;
      logic [1:0]  read_response;
      logic [15:0] address;
      address = 16'((round % 4 + 1) * 16'h1000) | 16'h0404;
      data = $urandom;
      wait_open();
      fork
        axi_write(address, data, 4'hF, round % 3, write_response);
        axi_read(address, read_back, read_response);
      join
      if (write_response != OKAY || read_response != OKAY || (round % 3 != 1 && read_back != data)) begin
        fail($sformatf("same-cycle write and read of %h: read %h after writing %h", address, read_back, data));
      end
    end
  endtask

  task automatic test_core_reset_in_access();
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [31:0] data;

    // A read waiting on its partition
    set_latency(60);
    fork
      expect_read(16'h3000, 32'd0, SLVERR);
      begin
        repeat (30) @(negedge core_clk);
        pulse_core_reset(16);
      end
    join
    set_latency(40);
    wait_open();
    expect_read(16'h0000, ID_VALUE, OKAY);
    expect_read(16'h3000, 32'd0, OKAY);

    // An address accepted before the reset, its data after it
    @(negedge axi_clk);
    s_axi_awaddr = 16'h2000;
    s_axi_awvalid = 1;
    while (!s_axi_awready) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_awvalid = 0;
    pulse_core_reset(16);
    wait (s_axi_wready);
    @(negedge axi_clk);
    s_axi_wdata = 32'h1234;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    while (!s_axi_wready) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    while (!s_axi_bvalid) begin
      @(negedge axi_clk);
    end
    response = s_axi_bresp;
    @(negedge axi_clk);
    s_axi_bready = 0;
    if (response != SLVERR || partition_value(1, 12'h000) != 32'd0) begin
      fail($sformatf("write whose address came before a core reset: response %b", response));
    end
    expect_write(16'h2000, 32'h4321, 4'hF, OKAY);

    // Write and read accepted together, both caught by the reset
    set_latency(60);
    wait_open();
    fork
      axi_write(16'h4008, 32'h77, 4'hF, 0, response);
      axi_read(16'h4008, data, read_response);
      begin
        repeat (20) @(negedge core_clk);
        pulse_core_reset(16);
      end
    join
    if (response != SLVERR || read_response != SLVERR) begin
      fail($sformatf("accesses caught by a core reset: %b %b", response, read_response));
    end
    set_latency(40);
  endtask

  // A core reset at each cycle of a partition access, then an access as soon as the readies rise
  task automatic test_core_reset_sweep();
    for (int offset = 0; offset < 48; offset++) begin
      logic [31:0] data;
      logic [1:0]  response;
      int          cycles;
      data = $urandom;
      fork
        axi_write(16'h1008, data, 4'hF, offset % 3, response);
        begin
          repeat (offset) @(negedge core_clk);
          pulse_core_reset(16);
        end
      join
      wait_open();
      expect_read(16'h0000, ID_VALUE, OKAY);
      if (response == OKAY && (dut.u_part0.accesses.size() == 0 || dut.u_part0.accesses[$] != {1'b1, 12'h008, data})) begin
        fail("a write answered OKAY did not reach its partition");
      end
    end
  endtask

  // An AXI reset at each cycle of an access; the core finishes it and its answer is dropped
  task automatic test_axi_reset_sweep();
    for (int offset = 0; offset < 40; offset++) begin
      logic [31:0] known;
      logic [1:0]  response;
      logic [31:0] data;
      known = $urandom;
      expect_write(16'h4010, known, 4'hF, OKAY);
      fork
        begin
          fork
            if (offset % 2 == 0) begin
              axi_write(16'h2010, $urandom, 4'hF, offset % 3, response);
            end else begin
              axi_read(16'h3010, data, response);
            end
          join_none
          repeat (offset) @(negedge axi_clk);
          disable fork;
          pulse_axi_reset(4);
        end
      join
      // The first access after the reset gets its own answer
      expect_read(16'h4010, known, OKAY);
    end
  endtask

  // Epoch strobes reach every partition in one cycle; resets leave every partition in one cycle
  task automatic test_strobes();
    longint release_cycle;
    longint first;
    pulse_core_reset(16);
    wait_open();
    release_cycle = dut.u_part0.reset_release_cycle;
    if (dut.u_part1.reset_release_cycle != release_cycle || dut.u_part2.reset_release_cycle != release_cycle ||
        dut.u_part3.reset_release_cycle != release_cycle) begin
      fail("the partitions left reset in different cycles");
    end
    dut.u_part0.strobe_cycles.delete();
    dut.u_part1.strobe_cycles.delete();
    dut.u_part2.strobe_cycles.delete();
    dut.u_part3.strobe_cycles.delete();
    expect_write(16'h0004, 32'd100, 4'hF, OKAY);
    wait (dut.u_part0.strobe_cycles.size() == 2);
    expect_write(16'h0004, 32'd5000, 4'hF, OKAY);
    wait (dut.u_part0.strobe_cycles.size() == 5);
    @(negedge core_clk);
    first = dut.u_part0.strobe_cycles[0] - release_cycle;
    if (first < 4094 || first > 4098) begin
      fail($sformatf("first strobe %0d cycles after the reset", first));
    end
    for (int index = 0; index < 5; index++) begin
      longint want;
      if (dut.u_part1.strobe_cycles[index] != dut.u_part0.strobe_cycles[index] ||
          dut.u_part2.strobe_cycles[index] != dut.u_part0.strobe_cycles[index] ||
          dut.u_part3.strobe_cycles[index] != dut.u_part0.strobe_cycles[index]) begin
        fail($sformatf("strobe %0d reached the partitions in different cycles", index));
      end
      want = index < 3 ? 4096 : 5000;
      if (index > 0 && dut.u_part0.strobe_cycles[index] - dut.u_part0.strobe_cycles[index - 1] != want) begin
        fail($sformatf("strobe %0d came %0d cycles after the one before", index,
                       dut.u_part0.strobe_cycles[index] - dut.u_part0.strobe_cycles[index - 1]));
      end
    end
    expect_write(16'h0004, GRADE_EPOCH_PERIOD, 4'hF, OKAY);
  endtask

  // All lanes answer one strobe with the same position and are loaded together
  task automatic test_alignment();
    logic [31:0] status;
    logic [1:0]  response;
    pulse_core_reset(16);
    wait_open();
    dut.u_part0.lane_is_up = 1;
    dut.u_part1.lane_is_up = 1;
    dut.u_part2.lane_is_up = 1;
    dut.u_part3.lane_is_up = 1;
    expect_write(16'h0004, 32'd4096, 4'hF, OKAY);
    wait (dut.u_part3.load_cycles.size() == 1);
    repeat (4) @(negedge core_clk);
    if (dut.u_part0.load_cycles.size() != 1 || dut.u_part1.load_cycles.size() != 1 || dut.u_part2.load_cycles.size() != 1) begin
      fail("not every lane was loaded");
    end else begin
      for (int partition = 1; partition < 4; partition++) begin
        logic [31:0] base;
        logic [31:0] block;
        case (partition)
          1: begin base = dut.u_part1.load_bases[0]; block = dut.u_part1.load_blocks[0]; end
          2: begin base = dut.u_part2.load_bases[0]; block = dut.u_part2.load_blocks[0]; end
          default: begin base = dut.u_part3.load_bases[0]; block = dut.u_part3.load_blocks[0]; end
        endcase
        if (base != dut.u_part0.load_bases[0] || block != dut.u_part0.load_blocks[0]) begin
          fail($sformatf("lane %0d loaded with %h %h, lane 0 with %h %h", partition, base, block,
                         dut.u_part0.load_bases[0], dut.u_part0.load_blocks[0]));
        end
      end
      if (dut.u_part0.load_blocks[0] != (32'h1000 >> 10) + 3 || dut.u_part0.load_bases[0] != ((32'h1000 >> 10) + 3) << 10) begin
        fail($sformatf("first block %h base %h", dut.u_part0.load_blocks[0], dut.u_part0.load_bases[0]));
      end
    end
    axi_read(16'h0008, status, response);
    if (status != 32'h4FF) begin
      fail($sformatf("LANE_STATUS %h after aligning every lane", status));
    end
    expect_read(16'h0030, 32'h1000, OKAY);
    expect_read(16'h0044, 32'h8000, OKAY);
    expect_read(16'h0020, 32'd0, OKAY);
    dut.u_part0.lane_is_up = 0;
    dut.u_part1.lane_is_up = 0;
    dut.u_part2.lane_is_up = 0;
    dut.u_part3.lane_is_up = 0;
    expect_write(16'h0004, GRADE_EPOCH_PERIOD, 4'hF, OKAY);
  endtask

  // CORE RESET AT THE ANSWER
  // The core reset clears the wires from the core registers to the AXI registers each by its own path, so an
  // AXI edge can take some of them cleared and others not yet. Each trial drops core_rst_n 0.1 ns ahead of
  // the first AXI edge that takes done, or of one of the two after it, and holds a random part of those wires
  // at their old values until 0.1 ns after that edge. An answer is OKAY with the whole value or SLVERR with 0.
  logic        held_running;
  logic        held_busy;
  logic        held_done;
  logic [31:0] held_data;

  task automatic reset_at_answer(input int edges_after);
    realtime lead;
    logic [31:0] late_bits;
    bit late_running;
    bit late_busy;
    bit late_done;
    wait (dut.core_done);
    lead = (axi_clk ? 4.0 : 2.0) * half_period + edges_after * 4.0 * half_period - 0.1;
    #(lead);
    held_running = dut.core_running;
    held_busy = dut.core_busy;
    held_done = dut.core_done;
    held_data = dut.core_read_data;
    late_running = $urandom_range(0, 1);
    late_busy = $urandom_range(0, 1);
    late_done = $urandom_range(0, 1);
    late_bits = $urandom;
    core_rst_n = 0;
    #0.001;
    held_data = (held_data & late_bits) | (dut.core_read_data & ~late_bits);
    if (late_running) force dut.core_running = held_running;
    if (late_busy) force dut.core_busy = held_busy;
    if (late_done) force dut.core_done = held_done;
    force dut.core_read_data = held_data;
    #0.2;
    release dut.core_running;
    release dut.core_busy;
    release dut.core_done;
    release dut.core_read_data;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic test_core_reset_window();
    int okay_answers = 0;
    int error_answers = 0;
    for (int trial = 0; trial < 60; trial++) begin
      logic [15:0] address;
      logic [31:0] value;
      logic [31:0] data;
      logic [1:0]  response;
      bit          write;
      write = trial % 4 == 3;
      if (trial % 6 == 4) begin
        address = 16'h0000;
        value = ID_VALUE;
      end else begin
        address = 16'((trial % 4 + 1) * 16'h1000) | 16'h0400;
        value = $urandom;
        expect_write(address, value, 4'hF, OKAY);
      end
      set_latency($urandom_range(2, 20));
      wait_open();
      fork
        if (write) begin
          axi_write(address, $urandom, 4'hF, trial % 3, response);
        end else begin
          axi_read(address, data, response);
        end
        reset_at_answer(trial % 3);
      join
      if (response == OKAY) begin
        okay_answers++;
      end else begin
        error_answers++;
      end
      if (write && response != OKAY && response != SLVERR) begin
        fail($sformatf("write %h at a core reset: response %b", address, response));
      end else if (!write && !(response == OKAY && data == value) && !(response == SLVERR && data == 32'd0)) begin
        fail($sformatf("read %h at a core reset: %h response %b, expected %h OKAY or 0 SLVERR", address, data,
                       response, value));
      end
      wait_open();
    end
    set_latency(40);
    $display("core reset at the answer: %0d OKAY, %0d SLVERR", okay_answers, error_answers);
  endtask

  // AXI RESET OUTPUTS
  // axi_rst_n falls half a core cycle ahead of an AXI edge with a write response waiting, a read response
  // waiting, or the slave idle, and stays low for four AXI cycles
  task automatic test_axi_reset_outputs();
    for (int round = 0; round < 6; round++) begin
      int edges;
      @(negedge axi_clk);
      if (round % 3 == 0) begin
        s_axi_awaddr = 16'h2000 | 16'(4 * round);
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1;
        s_axi_wvalid = 1;
        while (!(s_axi_awready && s_axi_wready)) begin
          @(negedge axi_clk);
        end
        @(negedge axi_clk);
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        while (!s_axi_bvalid) begin
          @(negedge axi_clk);
        end
      end else if (round % 3 == 1) begin
        s_axi_araddr = 16'h3000;
        s_axi_arvalid = 1;
        while (!s_axi_arready) begin
          @(negedge axi_clk);
        end
        @(negedge axi_clk);
        s_axi_arvalid = 0;
        while (!s_axi_rvalid) begin
          @(negedge axi_clk);
        end
      end else begin
        wait_open();
      end
      @(posedge axi_clk);
      #(3.0 * half_period);
      axi_rst_n = 0;
      master_idle();
      #0.001;
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("a ready or valid is still high after axi_rst_n falls");
      end
      repeat (4) @(posedge axi_clk);
      @(negedge axi_clk);
      axi_rst_n = 1;
      edges = 0;
      while (!s_axi_awready) begin
        @(posedge axi_clk);
        #0.001;
        edges++;
      end
      if (round == 0) begin
        $display("readies rise with the rising edge %0d of axi_clk after axi_rst_n rises", edges);
      end
    end
  endtask

  int inject = 0;

  initial begin
    void'($value$plusargs("inject=%d", inject));
    repeat (20) @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n = 1;
    wait_open();

    test_top_registers();
    $display("%0t test_top_registers done", $realtime);
    test_decode();
    $display("%0t test_decode done", $realtime);
    test_partitions();
    $display("%0t test_partitions done", $realtime);
    test_order();
    $display("%0t test_order done", $realtime);
    test_core_reset_in_access();
    $display("%0t test_core_reset_in_access done", $realtime);
    test_core_reset_sweep();
    $display("%0t test_core_reset_sweep done", $realtime);
    test_core_reset_window();
    $display("%0t test_core_reset_window done", $realtime);
    test_axi_reset_sweep();
    $display("%0t test_axi_reset_sweep done", $realtime);
    test_axi_reset_outputs();
    $display("%0t test_axi_reset_outputs done", $realtime);
    test_strobes();
    $display("%0t test_strobes done", $realtime);
    test_alignment();
    $display("%0t test_alignment done", $realtime);
    if (inject == 1) begin
      // A refused access that the bench expects to pass
      expect_read(16'h1030, 32'd0, OKAY);
    end

    errors += dut.u_part0.errors + dut.u_part1.errors + dut.u_part2.errors + dut.u_part3.errors;
    $display("%0d accesses", accesses_done);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
