// Resets of the top at their minimum lengths from an unknown start, then idle ports: every control output must be known.
`timescale 1ns / 1ps
module four_state_top_tb;

  localparam realtime LANE_PERIOD = 24.435;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int LANE_RESET_PERIODS = 3;
  localparam real LANE_PPM [4] = '{100.0, -100.0, 0.0, 50.0};
  localparam realtime LANE_OFFSET [4] = '{1.3, 7.9, 13.1, 19.7};

  // CORE PERIOD
  function automatic realtime period_from_run();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      $fatal(1, "FOUR STATE FAIL: no +period_ns given");
    end
    return period;
  endfunction

  realtime core_period = period_from_run();

  // CLOCKS
  logic       core_clk = 1'b0;
  logic       axi_clk = 1'b0;
  logic [3:0] lane_clk = '0;

  // The AXI clock rises with every other core edge.
  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(LANE_OFFSET[lane]);
      forever begin
        lane_clk[lane] = 1'b1;
        #(LANE_PERIOD * (1.0 + LANE_PPM[lane] * 1.0e-6) / 2.0);
        lane_clk[lane] = 1'b0;
        #(LANE_PERIOD * (1.0 + LANE_PPM[lane] * 1.0e-6) / 2.0);
      end
    end
  end

  // RESETS
  // Each reset is asserted at the start and released on a falling edge once its minimum has passed.
  logic       core_rst_n = 1'b0;
  logic       axi_rst_n = 1'b0;
  logic [3:0] lane_rst_n = '0;
  logic       armed = 1'b0;

  initial begin
    fork
      begin
        #(CORE_RESET_CYCLES * core_period);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        #(AXI_RESET_CYCLES * 2.0 * core_period);
        @(negedge axi_clk);
        axi_rst_n = 1'b1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        automatic int index = lane;
        fork
          begin
            #(LANE_RESET_PERIODS * LANE_PERIOD);
            @(negedge lane_clk[index]);
            lane_rst_n[index] = 1'b1;
          end
        join_none
      end
    join
    wait (lane_rst_n == 4'hf);
    @(posedge core_clk);
    armed = 1'b1;
  end

  // DESIGN
  logic        aid_ready;
  logic        meas_valid;
  logic [63:0] meas_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [22:0] scan_out;

  trk_top u_top (
    .lane_clk0     (lane_clk[0]),
    .lane_clk1     (lane_clk[1]),
    .lane_clk2     (lane_clk[2]),
    .lane_clk3     (lane_clk[3]),
    .lane_rst_n0   (lane_rst_n[0]),
    .lane_rst_n1   (lane_rst_n[1]),
    .lane_rst_n2   (lane_rst_n[2]),
    .lane_rst_n3   (lane_rst_n[3]),
    .lane_data0    (4'd0),
    .lane_data1    (4'd0),
    .lane_data2    (4'd0),
    .lane_data3    (4'd0),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .aid_valid     (1'b0),
    .aid_ready     (aid_ready),
    .aid_data      (64'd0),
    .meas_valid    (meas_valid),
    .meas_ready    (1'b1),
    .meas_data     (meas_data),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (23'd0),
    .scan_out      (scan_out)
  );

  // OUTPUTS
  // Sampled in the middle of each core cycle, where the AXI outputs are settled too.
  logic sample;
  assign sample = !core_clk;

  known_check #(.NAME("aid_ready")) u_aid_ready (sample, armed, 1'b1, aid_ready);
  known_check #(.NAME("meas_valid")) u_meas_valid (sample, armed, 1'b1, meas_valid);
  known_check #(.NAME("meas_data"), .WIDTH(64)) u_meas_data (sample, armed, meas_valid, meas_data);
  known_check #(.NAME("s_axi_awready")) u_awready (sample, armed, 1'b1, s_axi_awready);
  known_check #(.NAME("s_axi_wready")) u_wready (sample, armed, 1'b1, s_axi_wready);
  known_check #(.NAME("s_axi_arready")) u_arready (sample, armed, 1'b1, s_axi_arready);
  known_check #(.NAME("s_axi_bvalid")) u_bvalid (sample, armed, 1'b1, s_axi_bvalid);
  known_check #(.NAME("s_axi_bresp"), .WIDTH(2)) u_bresp (sample, armed, s_axi_bvalid, s_axi_bresp);
  known_check #(.NAME("s_axi_rvalid")) u_rvalid (sample, armed, 1'b1, s_axi_rvalid);
  known_check #(.NAME("s_axi_rdata"), .WIDTH(32)) u_rdata (sample, armed, s_axi_rvalid, s_axi_rdata);
  known_check #(.NAME("s_axi_rresp"), .WIDTH(2)) u_rresp (sample, armed, s_axi_rvalid, s_axi_rresp);
  known_check #(.NAME("scan_out"), .WIDTH(23)) u_scan_out (sample, armed, 1'b1, scan_out);

  // RUN
  initial begin
    int cycles;
    int failures;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    wait (armed);
    $display("resets released by %.3f ns", $realtime);
    repeat (cycles) @(posedge core_clk);
    #(core_period / 2.0);

    failures = u_aid_ready.report() + u_meas_valid.report() + u_meas_data.report()
             + u_awready.report() + u_wready.report() + u_arready.report()
             + u_bvalid.report() + u_bresp.report() + u_rvalid.report()
             + u_rdata.report() + u_rresp.report() + u_scan_out.report();
    if (failures > 0) begin
      $error("FOUR STATE FAIL: %0d outputs unknown after reset", failures);
    end else begin
      $display("FOUR STATE PASS: trk_top, %0d core cycles after reset", cycles);
    end
    $finish;
  end

endmodule
