// Lane loss at every phase of the lane reset against the core clock, with the loss detector's registers split.
`timescale 1ns / 1fs
module lane_loss_tb;
  import core_grade_pkg::*;

  real core_period = core_period_ns();
  int  seed = 1;
  int  trials = 60;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;
  logic sources_enable = 1'b0;
  longint cycle = 0;

  initial begin
    wait (sources_enable);
    forever begin
      core_clk = 1'b1;
      cycle++;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // DESIGN
  logic        lane_clk;
  logic [3:0]  lane_data;
  logic [31:0] lane_count;
  logic [15:0] lane_phase;
  logic        lane_phase_valid;
  logic        lane_up;
  logic        word_valid;
  logic [31:0] word_data;
  logic        lane_lost;

  lane_source u_source (
    .enable    (sources_enable),
    .lane_clk  (lane_clk),
    .lane_data (lane_data)
  );

  lane_capture u_capture (
    .lane_clk         (lane_clk),
    .lane_rst_n       (lane_rst_n),
    .lane_data        (lane_data),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (1'b0),
    .epoch_strobe     (1'b0),
    .lane_count       (lane_count),
    .lane_phase       (lane_phase),
    .lane_phase_valid (lane_phase_valid),
    .lane_up          (lane_up),
    .dsk_load         (1'b0),
    .dsk_base         (32'd0),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .lane_lost        (lane_lost)
  );

  // FAILURES
  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %.3f ns: %s", $realtime, text);
    end
  endtask

  // PULSES
  int     pulses = 0;
  int     pulse_cycles = 0;
  longint first_pulse_cycle = 0;

  always @(negedge core_clk) begin
    if (lane_lost) begin
      if (pulse_cycles == 0) begin
        pulses++;
        first_pulse_cycle = cycle;
      end
      pulse_cycles++;
    end else begin
      pulse_cycles = 0;
    end
    if (pulse_cycles > 1) begin
      fail($sformatf("lane_lost high for %0d cycles", pulse_cycles));
    end
  end

  // SPLIT CAPTURE
  // The lane reset's fall reaches the loss detector's two registers through their own wires. A split moves
  // one of them back to the value it takes when the fall arrives after the edge: the loss register keeps 0
  // (lane up and lane up) or the history register keeps 1.
  task automatic split_capture(int split);
    @(posedge core_clk);
    #0.01;
    case (split)
      1: force u_capture.lane_lost = 1'b0;
      2: force u_capture.lane_up_seen = 1'b1;
      default: ;
    endcase
    @(negedge core_clk);
    release u_capture.lane_lost;
    release u_capture.lane_up_seen;
  endtask

  task automatic lane_reset_trial(int trial);
    int     split;
    int     pulses_before;
    longint fall_cycle;
    real    lead;
    split = trial % 3;
    pulses_before = pulses;

    // The fall comes 0.05 ns to a whole cycle ahead of edge k, closest for the splits
    @(posedge core_clk);
    lead = (split == 0) ? real'($urandom_range(50, int'(core_period * 1000.0) - 50)) / 1000.0 : 0.05;
    #(core_period - lead);
    lane_rst_n = 1'b0;
    fall_cycle = cycle;
    fork
      split_capture(split);
    join_none
    repeat (2) @(negedge core_clk);
    if (lane_up) begin
      fail($sformatf("trial %0d: lane_up still high two edges after the lane reset", trial));
    end

    #(3.0 * u_source.period_ns);
    lane_rst_n = 1'b1;
    wait (lane_up);
    repeat (20 + $urandom_range(0, 20)) @(negedge core_clk);
    if (pulses != pulses_before + 1) begin
      fail($sformatf("trial %0d (split %0d): %0d lane_lost pulses for one lane reset", trial, split, pulses - pulses_before));
    end else if (first_pulse_cycle - fall_cycle > 3) begin
      fail($sformatf("trial %0d: lane_lost %0d cycles after the lane reset", trial, first_pulse_cycle - fall_cycle));
    end
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($urandom(seed));
    u_source.offset_ns = real'($urandom_range(0, 24000)) / 1000.0;
    sources_enable = 1'b1;
    $display("RUN seed %0d trials %0d", seed, trials);

    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
    lane_rst_n = 1'b1;
    wait (lane_up);
    repeat (50) @(negedge core_clk);

    for (int trial = 0; trial < trials; trial++) begin
      lane_reset_trial(trial);
    end

    // A core reset takes the lane down with no loss pulse
    begin
      int pulses_before;
      pulses_before = pulses;
      #(real'($urandom_range(0, int'(core_period * 1000.0))) / 1000.0);
      core_rst_n = 1'b0;
      #0.01;
      if (lane_up) begin
        fail("lane_up still high after the core reset");
      end
      repeat (16) @(negedge core_clk);
      core_rst_n = 1'b1;
      wait (lane_up);
      repeat (20) @(negedge core_clk);
      if (pulses != pulses_before) begin
        fail("lane_lost pulses for a core reset");
      end
    end

    $display("FIGURE lane_resets %0d lane_lost_pulses %0d", trials, pulses);
    if (errors == 0) begin
      $display("LANE LOSS PASS");
    end else begin
      $display("LANE LOSS FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(5.0e6);
    $display("ERROR watchdog");
    $display("LANE LOSS FAIL");
    $finish;
  end

endmodule
