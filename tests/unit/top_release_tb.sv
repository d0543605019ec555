// Unit bench of the common word release.
`timescale 1ns / 1ps

module top_release_tb;
  import core_grade_pkg::*;

  localparam int LANES = 4;
  localparam int QUEUE_DEPTH = 4;

  real core_period = core_period_ns();
  int  word_cycles = sample_cycles(8.0, 0.0, core_period);

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  lane_up = '0;
  logic [3:0]  word_ready = '0;
  logic [3:0]  join_lane = '0;
  logic [31:0] join_block = '0;
  logic        join_new_grid = 1'b0;
  logic [3:0]  word_release;
  logic [31:0] block_time;

  always #(core_period / 2.0) core_clk = ~core_clk;

  word_release_ctrl dut (.*);

  // LANE MODELS
  // Word g (global, block * 128 + word) is assembled by every lane near the same cycle
  longint     cycle = 0;
  longint     grid_start_cycle;
  longint     grid_first_word;
  logic       producing [LANES];
  longint     next_word [LANES];
  int         jitter [LANES];
  longint     pending [LANES][$];
  longint     ready_cycle [LANES][$];
  longint     latency_most = 0;
  longint     next_release;
  longint     released_count = 0;
  longint     down_cycle [LANES];
  int         errors = 0;
  int         inject_word = -1;
  int         produced_by_lane_1 = 0;
  bit         grid = 0;

  function automatic longint word_time(longint word);
    return grid_start_cycle + (word - grid_first_word) * word_cycles;
  endfunction

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  always @(posedge core_clk) begin
    longint word;
    longint latest;
    bit     any;
    cycle <= cycle + 1;

    // Releases seen by the lanes
    any = 0;
    latest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (word_release[lane]) begin
        if (!lane_up[lane]) begin
          // A release decided before the lane fell reaches it; the partition has cleared its queue
          if (cycle - down_cycle[lane] > 1) begin
            fail($sformatf("release to lane %0d, which is down", lane));
          end
        end else if (pending[lane].size() == 0) begin
          fail($sformatf("release to lane %0d with no word pending", lane));
        end else begin
          word = pending[lane].pop_front();
          if (ready_cycle[lane][0] > latest) begin
            latest = ready_cycle[lane][0];
          end
          void'(ready_cycle[lane].pop_front());
          if (word != next_release) begin
            fail($sformatf("lane %0d wrote word %0d while word %0d is due", lane, word, next_release));
          end
          any = 1;
        end
      end
    end
    // The decision and its register follow the last lane's ready pulse. A lane that falls leaves
    // the release one cycle later than a ready pulse would, so its fall counts as such a pulse.
    for (int lane = 0; lane < LANES; lane++) begin
      if (any && !lane_up[lane] && down_cycle[lane] + 1 > latest) begin
        latest = down_cycle[lane] + 1;
      end
    end
    if (any) begin
      if (cycle - latest > latency_most) begin
        latency_most = cycle - latest;
      end
      if (cycle - latest > 2) begin
        fail($sformatf("word %0d released %0d cycles after the last lane was ready", next_release, cycle - latest));
      end
      next_release = next_release + 1;
      released_count <= released_count + 1;
    end
    if (grid && block_time != 32'(next_release >> 7)) begin
      fail($sformatf("BLOCK_TIME %h, next word %0d", block_time, next_release));
    end

    // New words, one a word period per lane
    for (int lane = 0; lane < LANES; lane++) begin
      word_ready[lane] <= 1'b0;
      if (lane_up[lane] && producing[lane] && cycle >= word_time(next_word[lane]) + jitter[lane]) begin
        // The injected fault loses one ready pulse of lane 1
        if (lane != 1 || produced_by_lane_1 != inject_word) begin
          word_ready[lane] <= 1'b1;
        end
        if (lane == 1) begin
          produced_by_lane_1++;
        end
        pending[lane].push_back(next_word[lane]);
        ready_cycle[lane].push_back(cycle);
        next_word[lane] = next_word[lane] + 1;
        jitter[lane] = $urandom_range(0, 4);
        if (pending[lane].size() > QUEUE_DEPTH) begin
          fail($sformatf("lane %0d holds %0d words: the release stalls", lane, pending[lane].size()));
        end
      end
    end
  end

  // DESKEW COMMANDS
  task automatic start_grid(input logic [31:0] first_block);
    grid_first_word = longint'(first_block) << 7;
    grid_start_cycle = cycle + 3 * 128 * word_cycles;
    next_release = grid_first_word;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_up[lane]) begin
        join_lane <= 4'd1 << lane;
        join_block <= first_block;
        join_new_grid <= 1'b1;
        @(posedge core_clk);
        join_lane <= '0;
        producing[lane] = 1;
        next_word[lane] = grid_first_word;
        pending[lane].delete();
        ready_cycle[lane].delete();
        @(posedge core_clk);
      end
    end
    grid = 1;
  endtask

  task automatic rejoin(input int lane);
    logic [31:0] first_block;
    first_block = block_time + 32'd2;
    join_lane <= 4'd1 << lane;
    join_block <= first_block;
    join_new_grid <= 1'b0;
    @(posedge core_clk);
    join_lane <= '0;
    producing[lane] = 1;
    next_word[lane] = (grid_first_word & ~64'hFFFF_FFFF_FF) | (longint'(first_block) << 7);
    if (next_word[lane] < grid_first_word) begin
      next_word[lane] += 64'h1_0000_0000 << 7;
    end
    pending[lane].delete();
    ready_cycle[lane].delete();
  endtask

  task automatic lane_down(input int lane);
    lane_up[lane] <= 1'b0;
    down_cycle[lane] = cycle;
    producing[lane] = 0;
    pending[lane].delete();
    ready_cycle[lane].delete();
    @(posedge core_clk);
  endtask

  task automatic run_blocks(input int blocks);
    repeat (blocks * 128 * word_cycles) @(posedge core_clk);
  endtask

  initial begin
    void'($value$plusargs("inject=%d", inject_word));
    for (int lane = 0; lane < LANES; lane++) begin
      producing[lane] = 0;
      jitter[lane] = 0;
      down_cycle[lane] = 0;
    end
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    lane_up <= 4'hF;
    repeat (4) @(posedge core_clk);

    // Grid across the block number wrap
    start_grid(32'hFFFF_FFFE);
    run_blocks(6);

    // A lane returns while the others run on
    lane_down(2);
    run_blocks(1);
    lane_up[2] <= 1'b1;
    repeat (50) @(posedge core_clk);
    rejoin(2);
    run_blocks(4);

    // The reference lane returns
    lane_down(0);
    repeat (700) @(posedge core_clk);
    lane_up[0] <= 1'b1;
    repeat (20) @(posedge core_clk);
    rejoin(0);
    run_blocks(4);

    // Every lane down: the grid is forgotten and a new one set
    for (int lane = 0; lane < LANES; lane++) begin
      lane_down(lane);
    end
    grid = 0;
    run_blocks(1);
    lane_up <= 4'b1010;
    repeat (10) @(posedge core_clk);
    start_grid(32'h0000_1234);
    run_blocks(3);
    lane_up[0] <= 1'b1;
    repeat (10) @(posedge core_clk);
    rejoin(0);
    run_blocks(4);

    $display("%0d words released, at most %0d cycles after the last lane was ready", released_count, latency_most);
    if (errors == 0 && released_count > 2000) begin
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
