// Resets of the placed partition at their minimum lengths from an unknown start, then idle ports: its control outputs must be known.
`timescale 1ns / 1ps
module four_state_part_tb;

  localparam realtime LANE_PERIOD = 24.435 * (1.0 + 100.0e-6);
  localparam int CORE_RESET_CYCLES = 16;
  localparam int LANE_RESET_PERIODS = 3;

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
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;

  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #7.9;
    forever begin
      lane_clk = 1'b1;
      #(LANE_PERIOD / 2.0);
      lane_clk = 1'b0;
      #(LANE_PERIOD / 2.0);
    end
  end

  // RESETS
  // The core reset comes from the top's registers, so it is released just after a core edge; the lane
  // reset is released on a falling lane edge once its minimum has passed.
  logic core_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;
  logic armed = 1'b0;

  initial begin
    fork
      begin
        #(CORE_RESET_CYCLES * core_period);
        @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
      end
      begin
        #(LANE_RESET_PERIODS * LANE_PERIOD);
        @(negedge lane_clk);
        lane_rst_n = 1'b1;
      end
    join
    @(posedge core_clk);
    armed = 1'b1;
  end

  // DESIGN
  logic [31:0] lane_count;
  logic [15:0] lane_phase;
  logic        lane_phase_valid;
  logic        lane_up;
  logic        word_ready;
  logic        aid_req;
  logic [3:0]  aid_chan;
  logic        meas_valid;
  logic [63:0] meas_data;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic [4:0]  scan_out;

  trk_part u_part (
    .lane_clk         (lane_clk),
    .lane_rst_n       (lane_rst_n),
    .lane_data        (4'd0),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .epoch_strobe     (1'b0),
    .lane_count       (lane_count),
    .lane_phase       (lane_phase),
    .lane_phase_valid (lane_phase_valid),
    .lane_up          (lane_up),
    .dsk_load         (1'b0),
    .dsk_base         (32'd0),
    .dsk_block        (32'd0),
    .word_ready       (word_ready),
    .word_release     (1'b0),
    .aid_req          (aid_req),
    .aid_chan         (aid_chan),
    .aid_ack          (1'b0),
    .aid_rate         (32'd0),
    .meas_valid       (meas_valid),
    .meas_data        (meas_data),
    .meas_ready       (1'b1),
    .cfg_valid        (1'b0),
    .cfg_write        (1'b0),
    .cfg_addr         (12'd0),
    .cfg_wdata        (32'd0),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (5'd0),
    .scan_out         (scan_out)
  );

  // OUTPUTS
  logic sample;
  assign sample = !core_clk;

  known_check #(.NAME("lane_up")) u_lane_up (sample, armed, 1'b1, lane_up);
  known_check #(.NAME("lane_phase_valid")) u_phase_valid (sample, armed, 1'b1, lane_phase_valid);
  known_check #(.NAME("lane_count, lane_phase"), .WIDTH(48)) u_position (sample, armed, lane_phase_valid, {lane_count, lane_phase});
  known_check #(.NAME("word_ready")) u_word_ready (sample, armed, 1'b1, word_ready);
  known_check #(.NAME("aid_req")) u_aid_req (sample, armed, 1'b1, aid_req);
  known_check #(.NAME("aid_chan"), .WIDTH(4)) u_aid_chan (sample, armed, aid_req, aid_chan);
  known_check #(.NAME("meas_valid")) u_meas_valid (sample, armed, 1'b1, meas_valid);
  known_check #(.NAME("meas_data"), .WIDTH(64)) u_meas_data (sample, armed, meas_valid, meas_data);
  known_check #(.NAME("cfg_done")) u_cfg_done (sample, armed, 1'b1, cfg_done);
  known_check #(.NAME("cfg_rdata"), .WIDTH(32)) u_cfg_rdata (sample, armed, cfg_done, cfg_rdata);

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

    failures = u_lane_up.report() + u_phase_valid.report() + u_position.report()
             + u_word_ready.report() + u_aid_req.report() + u_aid_chan.report()
             + u_meas_valid.report() + u_meas_data.report() + u_cfg_done.report()
             + u_cfg_rdata.report();
    $display("lane_up %b, scan_out %b at the end", lane_up, scan_out);
    if (failures > 0) begin
      $error("FOUR STATE FAIL: %0d outputs unknown after reset", failures);
    end else begin
      $display("FOUR STATE PASS: trk_part, %0d core cycles after reset", cycles);
    end
    $finish;
  end

endmodule
