// Measures lane latency and checks that every word reaches the four sample buffers in one core cycle.
module lane_latency_tb;
  import trk_tb_pkg::*;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        axi_clk;
  logic        axi_rst_n;
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [15:0] lane_data;
  logic        aid_ready;
  logic        meas_valid;
  logic [63:0] meas_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [22:0] scan_out;

  trk_top dut (
    .lane_clk0     (lane_clk[0]),
    .lane_clk1     (lane_clk[1]),
    .lane_clk2     (lane_clk[2]),
    .lane_clk3     (lane_clk[3]),
    .lane_rst_n0   (lane_rst_n[0]),
    .lane_rst_n1   (lane_rst_n[1]),
    .lane_rst_n2   (lane_rst_n[2]),
    .lane_rst_n3   (lane_rst_n[3]),
    .lane_data0    (lane_data[3:0]),
    .lane_data1    (lane_data[7:4]),
    .lane_data2    (lane_data[11:8]),
    .lane_data3    (lane_data[15:12]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .aid_valid     (1'b0),
    .aid_ready     (aid_ready),
    .aid_data      (64'h0),
    .meas_valid    (meas_valid),
    .meas_ready    (1'b1),
    .meas_data     (meas_data),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (23'h0),
    .scan_out      (scan_out)
  );

  front_end_model u_front_ends (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .lane_data  (lane_data)
  );

  axi_master u_axi (
    .axi_clk   (axi_clk),
    .drive     (axi_drive),
    .axi_rst_n (axi_rst_n),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .awaddr    (s_axi_awaddr),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .araddr    (s_axi_araddr),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist sample_write_probe u_write_probe (
    .A_CLK     (A_CLK),
    .A_MEN     (A_MEN),
    .A_WEN     (A_WEN),
    .A_ADDR    (A_ADDR),
    .A_DIN     (A_DIN),
    .A_BM      (A_BM),
    .A_BIST_EN (A_BIST_EN)
  );

  // SETTINGS
  int seed;
  real ppm;
  real core_period_ns;
  real limit_cycles;
  int blocks;
  int errors;
  longint unsigned random_state;
  bit recording;

  // CLOCKS
  bit clocks_running;

  logic axi_drive;

  assign axi_drive = axi_clk && !core_clk;

  initial begin
    real rise_ns;
    longint edges;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    edges = 0;
    wait (clocks_running);
    u_front_ends.share_core_edges(1.0, core_period_ns / 2.0);
    forever begin
      rise_ns = core_period_ns * (real'(edges) + 0.5) + 1.0;
      #(rise_ns - $realtime);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      edges++;
      #(rise_ns + core_period_ns / 2.0 - $realtime);
      core_clk = 1'b0;
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: %0.3f ns %s", $realtime, message);
    end
  endfunction

  function automatic real random_real();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return real'(random_state[31:0]) / 4294967296.0;
  endfunction

  // WRITES SEEN AT THE MACROS
  typedef struct {
    real    time_ns;
    int     partition;
    int     address;
    longint stream_index;                // lane sample that the word starts with
    real    last_edge_ns;                // pin edge of the word's last sample
  } write_t;

  write_t writes [$];
  int unmatched;

  function automatic int partition_of(input string path);
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_part" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
        return int'(path[i + 6] - "0");
      end
    end
    return -1;
  endfunction

  function automatic void note_write(input string path, input logic [7:0] address, input logic [31:0] data,
                                     input logic [31:0] mask);
    write_t entry;
    longint newest;
    if (!recording) begin
      return;
    end
    entry.time_ns = $realtime;
    entry.partition = partition_of(path);
    entry.address = int'(address);
    entry.stream_index = -1;
    entry.last_edge_ns = -1.0;
    if (entry.partition < 0) begin
      fail($sformatf("sample buffer write at %s, in no partition", path));
      return;
    end
    if (mask !== 32'hFFFF_FFFF) begin
      fail($sformatf("partition %0d writes a word with bit mask 0x%08h", entry.partition, mask));
    end
    newest = u_front_ends.stream_index_of_edge(entry.partition, u_front_ends.rising_edges[entry.partition]);
    for (longint first = newest - 7; first > newest - 7 - 128 && first >= 0; first--) begin
      if (u_front_ends.stream_word(entry.partition, first) == data) begin
        entry.stream_index = first;
        entry.last_edge_ns = u_front_ends.edge_time_ns(entry.partition,
                                                      u_front_ends.origin_edge[entry.partition] + first + 7);
        break;
      end
    end
    if (entry.stream_index < 0) begin
      unmatched++;
      if (unmatched <= 10) begin
        fail($sformatf("partition %0d wrote 0x%08h, which is none of its lane's last 135 words", entry.partition,
                       data));
      end
    end
    writes.push_back(entry);
  endfunction

  // ACCESS
  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    bit abandoned;
    u_axi.read_access(address, data, resp, abandoned);
    if (abandoned || resp !== RESP_OKAY) begin
      fail($sformatf("read of 0x%04h failed", address));
    end
  endtask

  // ANALYSIS
  task automatic analyse(input logic [31:0] bases [4]);
    real worst;
    real best;
    real lane_worst [4];
    real latency;
    real last_edge;
    int words;
    int index;
    int group_end;
    int lanes;
    int histogram [32];
    longint global_sample;
    longint first_global;
    bit consistent;
    worst = 0.0;
    best = 1.0e9;
    words = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_worst[lane] = 0.0;
    end
    for (int bin = 0; bin < 32; bin++) begin
      histogram[bin] = 0;
    end
    index = 0;
    while (index < writes.size()) begin
      group_end = index;
      while (group_end < writes.size() && writes[group_end].time_ns == writes[index].time_ns) begin
        group_end++;
      end
      lanes = 0;
      last_edge = -1.0;
      consistent = 1'b1;
      first_global = -1;
      for (int i = index; i < group_end; i++) begin
        lanes = lanes | (1 << writes[i].partition);
        if (writes[i].stream_index < 0) begin
          consistent = 1'b0;
          continue;
        end
        global_sample = (writes[i].stream_index - longint'(bases[writes[i].partition])) & 64'hFFFF_FFFF;
        if (first_global < 0) begin
          first_global = global_sample;
        end
        if (global_sample != first_global || global_sample % 8 != 0
            || writes[i].address != int'(((global_sample >> 10) & 1) << 7 | ((global_sample >> 3) & 127))) begin
          consistent = 1'b0;
        end
        if (writes[i].last_edge_ns > last_edge) begin
          last_edge = writes[i].last_edge_ns;
        end
      end
      if (lanes != 4'hF) begin
        fail($sformatf("word at address 0x%02h written by lanes 0x%0h alone in this cycle", writes[index].address,
                       lanes));
      end
      if (!consistent) begin
        fail($sformatf("lanes wrote different global samples at address 0x%02h", writes[index].address));
      end
      if (last_edge > 0.0) begin
        latency = (writes[index].time_ns - last_edge) / core_period_ns;
        if (latency > worst) begin
          worst = latency;
        end
        if (latency < best) begin
          best = latency;
        end
        histogram[int'($floor(latency)) < 31 ? int'($floor(latency)) : 31]++;
        for (int i = index; i < group_end; i++) begin
          if (writes[i].last_edge_ns > 0.0
              && (writes[i].time_ns - writes[i].last_edge_ns) / core_period_ns > lane_worst[writes[i].partition]) begin
            lane_worst[writes[i].partition] = (writes[i].time_ns - writes[i].last_edge_ns) / core_period_ns;
          end
        end
        words++;
      end
      index = group_end;
    end
    $display("LANE LATENCY words %0d, last lane to the write %0.2f to %0.2f core cycles, limit %0.0f", words, best,
             worst, limit_cycles);
    $display("LANE LATENCY per lane, largest: %0.2f %0.2f %0.2f %0.2f core cycles", lane_worst[0], lane_worst[1],
             lane_worst[2], lane_worst[3]);
    for (int bin = 0; bin < 32; bin++) begin
      if (histogram[bin] > 0) begin
        $display("LANE LATENCY %0d to %0d cycles: %0d words", bin, bin + 1, histogram[bin]);
      end
    end
    if (words < 120 * blocks) begin
      fail($sformatf("only %0d words measured in %0d blocks", words, blocks));
    end
    if (worst > limit_cycles) begin
      fail($sformatf("lane latency %0.2f core cycles over the limit of %0.0f", worst, limit_cycles));
    end
    // The limit holds from each lane's own pin, not only from the last lane of a word.
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_worst[lane] <= 0.0) begin
        fail($sformatf("no latency measured from lane %0d", lane));
      end else if (lane_worst[lane] > limit_cycles) begin
        fail($sformatf("latency from lane %0d's pin %0.2f core cycles over the limit of %0.0f", lane,
                       lane_worst[lane], limit_cycles));
      end
    end
  endtask

  // RUN
  initial begin
    logic [31:0] status;
    logic [31:0] bases [4];
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    errors = 0;
    unmatched = 0;
    recording = 1'b0;
    clocks_running = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ppm=%f", ppm)) begin
      ppm = 100.0;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("ERROR: no +period_ns given");
      $display("LATENCY FAIL");
      $finish;
    end
    if (!$value$plusargs("limit=%f", limit_cycles)) begin
      limit_cycles = 18.0;
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 3;
    end
    random_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'd7;
    #(1.0);
    $display("LANE LATENCY seed %0d ppm %0.1f core period %0.3f ns", seed, ppm, core_period_ns);
    u_front_ends.configure(64'(seed), ppm);
    clocks_running = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      u_front_ends.start_clock(lane, 5.0 + u_front_ends.period_ns * random_real());
    end
    repeat (CORE_RESET_CYCLES + 4) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (CORE_BEFORE_LANE_CYCLES + 8) @(posedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      #(u_front_ends.period_ns * 4.0 * random_real());
      u_front_ends.release_reset(lane);
    end
    recording = 1'b1;

    // ALIGNMENT
    status = 32'h0;
    for (int poll = 0; poll < 400 && status[7:0] != 8'hFF; poll++) begin
      repeat (64) @(posedge core_clk);
      reg_read(REG_LANE_STATUS, status);
    end
    if (status[7:0] != 8'hFF) begin
      fail($sformatf("lanes not aligned, LANE_STATUS 0x%08h", status));
    end
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(REG_LANE_BASE + 16'(4 * lane), bases[lane]);
    end
    $display("LANE LATENCY bases %0d %0d %0d %0d", bases[0], bases[1], bases[2], bases[3]);

    // MEASUREMENT FROM THE FIRST WRITE ON
    while (writes.size() == 0 && $realtime < 2.0e6) begin
      repeat (64) @(posedge core_clk);
    end
    #(real'(blocks) * 1024.0 * u_front_ends.period_ns);
    recording = 1'b0;
    analyse(bases);
    if (errors == 0 && u_axi.timeouts == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
    end
    $finish;
  end

  initial begin
    #(5.0e6);
    fail("watchdog");
    $display("LATENCY FAIL");
    $finish;
  end

endmodule
