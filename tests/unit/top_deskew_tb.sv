// Unit bench of the deskew control against a reference of its fixed-point steps.
`timescale 1ns / 1ps

module top_deskew_tb;
  import core_grade_pkg::*;

  localparam int WORDS_PER_ROUND = 16;
  localparam int MAX_ROUNDS = 4000;

  real core_period = core_period_ns();

  logic             core_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             epoch_strobe = 1'b0;
  logic [3:0]       lane_up = '0;
  logic [3:0]       lane_phase_valid = '0;
  logic [3:0][31:0] lane_count = '0;
  logic [3:0][15:0] lane_phase = '0;
  logic [31:0]      block_time = '0;
  logic [3:0]       dsk_load;
  logic [31:0]      dsk_base;
  logic [31:0]      dsk_block;
  logic             new_grid;
  logic [3:0]       aligned;
  logic [1:0]       reference_lane;
  logic [3:0][31:0] lane_base;
  logic [3:0][15:0] lane_fraction;
  logic [3:0][31:0] lane_position;
  logic [3:0][15:0] lane_position_phase;

  logic [63:0] vectors [MAX_ROUNDS * WORDS_PER_ROUND];
  string       vector_file;
  int          rounds;
  int          errors = 0;
  int          loads_seen = 0;
  int          inject_round = -1;

  // Loads seen in the current round
  logic [3:0]       seen_mask;
  logic [3:0][31:0] seen_base;
  logic [3:0][31:0] seen_block;
  logic [3:0]       seen_new_grid;

  always #(core_period / 2.0) core_clk = ~core_clk;

  deskew_ctrl dut (.*);

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (dsk_load[lane]) begin
        if (seen_mask[lane]) begin
          $display("ERROR lane %0d loaded twice in one round", lane);
          errors++;
        end
        seen_mask[lane] <= 1'b1;
        seen_base[lane] <= dsk_base;
        seen_block[lane] <= dsk_block;
        seen_new_grid[lane] <= new_grid;
        loads_seen++;
      end
    end
  end

  task automatic check(input string what, input int round, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      if (errors < 20) begin
        $display("ERROR round %0d %s: got %h, expected %h", round, what, got, want);
      end
      errors++;
    end
  endtask

  initial begin
    logic [63:0] header;
    logic [3:0]  down;
    logic [3:0]  drop;
    logic [3:0]  up;
    logic [3:0]  answering;
    int          delay [4];
    int          last;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 1000;
    end
    void'($value$plusargs("inject=%d", inject_round));
    $readmemh(vector_file, vectors);

    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (2) @(posedge core_clk);

    for (int round = 0; round < rounds; round++) begin
      int at;
      at = round * WORDS_PER_ROUND;
      header = vectors[at];
      block_time <= header[31:0];
      up = header[35:32];
      drop = header[39:36];
      down = header[43:40];
      seen_mask <= '0;

      // Lane resets, then the lanes that are up at the strobe
      lane_up <= lane_up & ~down;
      repeat (3) @(posedge core_clk);
      lane_up <= up;
      repeat (2) @(posedge core_clk);
      epoch_strobe <= 1'b1;
      @(posedge core_clk);
      epoch_strobe <= 1'b0;
      repeat (2) @(posedge core_clk);
      lane_up <= up & ~drop;

      // Answers in random order and spacing
      answering = up & ~drop;
      last = 0;
      for (int lane = 0; lane < 4; lane++) begin
        delay[lane] = 3 + $urandom_range(0, 60);
        if (answering[lane] && delay[lane] > last) begin
          last = delay[lane];
        end
      end
      for (int cycle = 0; cycle <= last; cycle++) begin
        for (int lane = 0; lane < 4; lane++) begin
          lane_phase_valid[lane] <= answering[lane] && delay[lane] == cycle;
          lane_count[lane] <= vectors[at + 1 + lane][47:16] ^ (round == inject_round ? 32'h10 : 32'h0);
          lane_phase[lane] <= vectors[at + 1 + lane][15:0];
        end
        @(posedge core_clk);
      end
      lane_phase_valid <= '0;
      repeat (30) @(posedge core_clk);

      // Loads, grid and reference
      check("load mask", round, {60'd0, seen_mask}, {60'd0, vectors[at + 5][3:0]});
      for (int lane = 0; lane < 4; lane++) begin
        if (vectors[at + 5][lane]) begin
          check($sformatf("lane %0d dsk_base", lane), round, {32'd0, seen_base[lane]}, {32'd0, vectors[at + 6 + lane][63:32]});
          check($sformatf("lane %0d dsk_block", lane), round, {32'd0, seen_block[lane]}, {32'd0, vectors[at + 6 + lane][31:0]});
          check($sformatf("lane %0d new grid", lane), round, {63'd0, seen_new_grid[lane]}, {63'd0, vectors[at + 5][8]});
        end
        if (vectors[at + 14][lane]) begin
          check($sformatf("lane %0d base", lane), round, {32'd0, lane_base[lane]}, {32'd0, vectors[at + 10 + lane][63:32]});
          check($sformatf("lane %0d fraction", lane), round, {48'd0, lane_fraction[lane]}, {48'd0, vectors[at + 10 + lane][15:0]});
        end
        if (answering[lane]) begin
          check($sformatf("lane %0d position", lane), round, {lane_position[lane], lane_position_phase[lane]}, vectors[at + 1 + lane][47:0]);
        end
      end
      check("aligned", round, {60'd0, aligned}, {60'd0, vectors[at + 14][3:0]});
      if (vectors[at + 5][3:0] != 4'd0) begin
        check("reference lane", round, {62'd0, reference_lane}, {62'd0, vectors[at + 5][5:4]});
      end
    end

    $display("%0d rounds, %0d loads checked", rounds, loads_seen);
    if (errors == 0 && loads_seen > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
