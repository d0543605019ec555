// Two lanes through capture, deskew, common release and the sample buffer, against a timed front-end model.
`timescale 1ns / 1fs
module lane_capture_tb;
  import trk_pkg::*;
  import core_grade_pkg::*;

  localparam int LANES = 2;
  localparam real NOMINAL_LANE_PERIOD = 1000.0 / 40.92;
  localparam int MAX_OCCUPANCY = 4;

  // SETTINGS
  real core_period = core_period_ns();
  int  seed = 1;
  int  ppm = 0;
  int  strobes = 40;
  real lane_phase_ns [LANES];          // strobe edge to the lane's next edge, when given
  bit  phase_set = 1'b0;
  real lane_period;
  real core_offset;
  real latency_limit;
  int  position_limit;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic sources_enable = 1'b0;
  real  now_edge;                      // time of the last rising core edge
  longint cycle = 0;

  initial begin
    wait (sources_enable);
    #(core_offset);
    forever begin
      core_clk = 1'b1;
      now_edge = $realtime;
      cycle++;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // DESIGN
  logic             lane_clk [LANES];
  logic [3:0]       lane_data [LANES];
  logic             lane_rst_n [LANES];
  logic             epoch_strobe = 1'b0;
  logic [31:0]      lane_count [LANES];
  logic [15:0]      lane_phase [LANES];
  logic             lane_phase_valid [LANES];
  logic             lane_up [LANES];
  logic             dsk_load [LANES];
  logic [31:0]      dsk_base [LANES];
  logic [31:0]      dsk_block [LANES];
  logic             word_valid [LANES];
  logic [31:0]      word_data [LANES];
  logic             lane_lost [LANES];
  logic             word_ready [LANES];
  logic             word_release;
  logic             lane_aligned [LANES];
  logic             block_ready [LANES];
  logic [31:0]      block_number [LANES];
  logic             read_enable [LANES];
  logic [7:0]       read_address [LANES];
  logic [31:0]      read_data [LANES];
  logic [31:0]      fill_probe [LANES];
  logic             write_probe [LANES];
  logic [7:0]       address_probe [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_source u_source (
      .enable    (sources_enable),
      .lane_clk  (lane_clk[lane]),
      .lane_data (lane_data[lane])
    );

    lane_capture u_capture (
      .lane_clk         (lane_clk[lane]),
      .lane_rst_n       (lane_rst_n[lane]),
      .lane_data        (lane_data[lane]),
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .test_mode        (test_mode),
      .epoch_strobe     (epoch_strobe),
      .lane_count       (lane_count[lane]),
      .lane_phase       (lane_phase[lane]),
      .lane_phase_valid (lane_phase_valid[lane]),
      .lane_up          (lane_up[lane]),
      .dsk_load         (dsk_load[lane]),
      .dsk_base         (dsk_base[lane]),
      .word_valid       (word_valid[lane]),
      .word_data        (word_data[lane]),
      .lane_lost        (lane_lost[lane])
    );

    sample_buffer u_buffer (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .word_valid   (word_valid[lane]),
      .word_data    (word_data[lane]),
      .dsk_load     (dsk_load[lane]),
      .dsk_block    (dsk_block[lane]),
      .word_ready   (word_ready[lane]),
      .word_release (word_release),
      .lane_up      (lane_up[lane]),
      .lane_aligned (lane_aligned[lane]),
      .block_ready  (block_ready[lane]),
      .block_number (block_number[lane]),
      .read_enable  (read_enable[lane]),
      .read_address (read_address[lane]),
      .read_data    (read_data[lane])
    );

    assign fill_probe[lane] = u_capture.sample_count - u_capture.read_count;
    assign write_probe[lane] = u_buffer.write_word;
    assign address_probe[lane] = {u_buffer.block_number[0] ^ u_buffer.block_done, u_buffer.word_index};
  end

  // FAILURES
  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %.1f ns: %s", $realtime, text);
    end
  endtask

  // SAMPLE NUMBERING
  longint origin_edge [LANES];         // source edge that carries sample 0
  bit     origin_valid [LANES];
  int     released_edges [LANES];

  function automatic real pin_time(int lane, longint sample);
    case (lane)
      0: return g_lane[0].u_source.edge_time(origin_edge[0] + sample);
      default: return g_lane[1].u_source.edge_time(origin_edge[1] + sample);
    endcase
  endfunction

  function automatic logic [3:0] sample_value(int lane, longint sample);
    case (lane)
      0: return g_lane[0].u_source.value(origin_edge[0] + sample);
      default: return g_lane[1].u_source.value(origin_edge[1] + sample);
    endcase
  endfunction

  function automatic logic [31:0] expected_word(int lane, longint first_sample);
    logic [31:0] word;
    for (int j = 0; j < 8; j++) begin
      word[4*j +: 4] = sample_value(lane, first_sample + j);
    end
    return word;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_origin
    always @(posedge lane_clk[lane] or negedge lane_rst_n[lane] or negedge core_rst_n) begin
      if (!lane_rst_n[lane] || !core_rst_n) begin
        released_edges[lane] = 0;
        origin_valid[lane] = 1'b0;
      end else begin
        released_edges[lane]++;
        if (released_edges[lane] == 3) begin
          origin_edge[lane] = g_lane[lane].u_source.edges;
          origin_valid[lane] = 1'b1;
        end
      end
    end
  end

  // Releases keep 2 ns away from the lane edges
  function automatic bit near_edge(int lane);
    real phase;
    case (lane)
      0: phase = $realtime - g_lane[0].u_source.offset_ns;
      default: phase = $realtime - g_lane[1].u_source.offset_ns;
    endcase
    phase = phase - lane_period * $floor(phase / lane_period);
    return phase < 2.0 || phase > lane_period - 2.0;
  endfunction

  task automatic release_safely(int lane);
    while ((lane != 1 && near_edge(0)) || (lane != 0 && near_edge(1))) begin
      #0.5;
    end
    if (lane < 0) begin
      core_rst_n = 1'b1;
    end else begin
      lane_rst_n[lane] = 1'b1;
    end
  endtask

  // COMMON RELEASE
  bit     grid_set = 1'b0;
  bit     aligned [LANES];
  longint base_sample [LANES];         // lane sample that starts global block first_block
  longint first_block [LANES];
  longint release_block = 0;
  int     release_word = 0;
  bit     ready_column [LANES];
  int     ready_count [LANES];
  bit     release_decision = 1'b0;
  bit     release_column = 1'b0;
  bit     release_decision_lanes [LANES];  // lanes taking part in each release
  bit     release_column_lanes [LANES];

  assign word_release = release_column;

  function automatic bit participating(int lane);
    return lane_up[lane] && aligned[lane] && grid_set && (release_block >= first_block[lane]);
  endfunction

  always @(posedge core_clk) begin
    bit fire;
    bit any;
    fire = 1'b1;
    any = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (participating(lane)) begin
        any = 1'b1;
        if (ready_count[lane] + int'(ready_column[lane]) == 0) begin
          fire = 1'b0;
        end
      end
    end
    fire = fire && any && core_rst_n;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_up[lane] || !aligned[lane] || !core_rst_n) begin
        ready_count[lane] <= 0;
      end else begin
        ready_count[lane] <= ready_count[lane] + int'(ready_column[lane]) - int'(fire && participating(lane));
      end
      ready_column[lane] <= word_ready[lane];
      release_decision_lanes[lane] <= fire && participating(lane);
      release_column_lanes[lane] <= release_decision_lanes[lane] && core_rst_n;
    end
    if (fire) begin
      release_word <= (release_word + 1) % 128;
      if (release_word == 127) begin
        release_block <= release_block + 1;
      end
    end
    release_decision <= fire;
    release_column <= release_decision && core_rst_n;
  end

  // WORD CHECKS
  longint words_seen [LANES];
  real    ready_time [LANES][$];
  real    last_pin_time [LANES][$];
  real    worst_latency = 0.0;
  bit     release_seen [LANES];        // release at the partition port in the last cycle
  int     writes = 0;
  int     occupancy_max = 0;
  int     quiet_cycles = 0;            // cycles since a lane went down
  bit     up_last_cycle [LANES];

  always @(negedge core_clk) begin
    real write_edge;
    int  writers;
    int  last_lane;
    real last_ready;
    real latency;
    write_edge = now_edge + core_period;
    writers = 0;
    last_lane = -1;
    last_ready = -1.0;
    latency = 0.0;

    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_up[lane]) begin
        int fill;
        fill = int'(fill_probe[lane]);
        if (fill > occupancy_max) begin
          occupancy_max = fill;
        end
        if (fill > MAX_OCCUPANCY) begin
          fail($sformatf("lane %0d buffer holds %0d samples", lane, fill));
        end
      end

      if (word_valid[lane]) begin
        longint first;
        first = base_sample[lane] + 8 * words_seen[lane];
        if (!aligned[lane]) begin
          fail($sformatf("lane %0d word before alignment", lane));
        end else if (word_data[lane] !== expected_word(lane, first)) begin
          fail($sformatf("lane %0d word %0d is %h, expected %h", lane, words_seen[lane], word_data[lane],
                         expected_word(lane, first)));
        end
        last_pin_time[lane].push_back(pin_time(lane, first + 7));
        words_seen[lane]++;
      end

      if (word_ready[lane]) begin
        ready_time[lane].push_back(now_edge);
      end

      if ((write_probe[lane] || block_ready[lane]) && !lane_up[lane]) begin
        fail($sformatf("lane %0d writes its buffer while down", lane));
      end

      if (write_probe[lane]) begin
        real pin;
        real ready;
        writers++;
        if (last_pin_time[lane].size() == 0 || ready_time[lane].size() == 0) begin
          fail($sformatf("lane %0d writes a word it never assembled", lane));
          pin = write_edge;
          ready = now_edge;
        end else begin
          pin = last_pin_time[lane].pop_front();
          ready = ready_time[lane].pop_front();
        end
        if (ready > last_ready || (ready == last_ready && write_edge - pin > latency)) begin
          last_lane = lane;
          last_ready = ready;
          latency = write_edge - pin;
        end
        if (!release_seen[lane]) begin
          fail($sformatf("lane %0d writes without a release", lane));
        end
      end else if (release_seen[lane] && core_rst_n && lane_up[lane]) begin
        fail($sformatf("lane %0d misses a release", lane));
      end
      release_seen[lane] = release_column_lanes[lane];
    end

    // A lane that goes down leaves the others waiting for its word, which no latency bound covers
    for (int lane = 0; lane < LANES; lane++) begin
      if ((up_last_cycle[lane] && !lane_up[lane]) || lane_lost[lane] || !core_rst_n) begin
        quiet_cycles = 0;
      end
      up_last_cycle[lane] = lane_up[lane];
    end
    quiet_cycles++;

    if (writers > 0) begin
      writes++;
    end
    if (writers > 0 && quiet_cycles > 16) begin
      if (latency / core_period > worst_latency) begin
        worst_latency = latency / core_period;
      end
      if (latency / core_period > latency_limit) begin
        fail($sformatf("lane %0d latency %.2f cycles", last_lane, latency / core_period));
      end
    end
    if (writers == LANES && address_probe[0] != address_probe[1]) begin
      fail($sformatf("lanes write words %h and %h in one cycle", address_probe[0], address_probe[1]));
    end
  end

  // BLOCK READBACK
  int blocks_checked [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_reader
    initial begin
      read_enable[lane] = 1'b0;
      read_address[lane] = '0;
      forever begin
        longint block;
        longint first;
        logic [31:0] expected [128];
        @(negedge core_clk);
        if (block_ready[lane]) begin
          block = block_number[lane];
          first = base_sample[lane] + 1024 * (block - first_block[lane]);
          if (block < first_block[lane]) begin
            fail($sformatf("lane %0d block %0d ready before its first block", lane, block));
          end
          for (int w = 0; w < 128; w++) begin
            expected[w] = expected_word(lane, first + 8 * w);
          end
          for (int w = 0; w < 129; w++) begin
            if (w < 128) begin
              read_enable[lane] = 1'b1;
              read_address[lane] = {block[0], w[6:0]};
            end else begin
              read_enable[lane] = 1'b0;
            end
            @(negedge core_clk);
            if (w >= 1 && lane_up[lane] && read_data[lane] !== expected[w-1]) begin
              fail($sformatf("lane %0d block %0d word %0d reads %h, expected %h", lane, block, w - 1,
                             read_data[lane], expected[w-1]));
            end
          end
          read_enable[lane] = 1'b0;
          if (lane_up[lane]) begin
            blocks_checked[lane]++;
          end
        end
      end
    end
  end

  // LANE UP AND LOSS
  int lost_pulses [LANES];
  bit down_before [LANES];

  // A core reset clears lane_up at once, and a lane reset at the next core edge
  for (genvar lane = 0; lane < LANES; lane++) begin : g_loss
    always @(negedge core_rst_n) begin
      #0.01;
      if (lane_up[lane]) begin
        fail($sformatf("lane %0d still up after the core reset", lane));
      end
    end

    always @(negedge lane_rst_n[lane]) begin
      @(posedge core_clk);
      #0.01;
      if (lane_up[lane]) begin
        fail($sformatf("lane %0d still up after the core edge that follows its reset", lane));
      end
    end

    always @(negedge core_clk) begin
      if (lane_lost[lane]) begin
        lost_pulses[lane]++;
      end
      if (!lane_up[lane]) begin
        aligned[lane] = 1'b0;
        if (lane_aligned[lane] && down_before[lane]) begin
          fail($sformatf("lane %0d aligned while down", lane));
        end
      end
      down_before[lane] = !lane_up[lane];
    end
  end

  // POSITION AND DESKEW
  real    error_sum [3];
  real    error_square [3];
  real    error_min [3];
  real    error_max [3];
  int     error_count [3];
  real    strobe_cycle;
  real    strobe_time;
  bit     up_at_strobe [LANES];
  bit     answered [LANES];
  logic [47:0] position [LANES];
  real    position_error [LANES];
  longint lane_base [LANES];           // B of each aligned lane
  int     lane_fraction [LANES];       // d of each aligned lane
  real    reference_instant;
  int     residual_ties = 0;
  int     residual_faults = 0;
  int     alignments = 0;
  int     measurements = 0;
  int     valid_pulses [LANES];

  task automatic add_error(int index, real value);
    if (error_count[index] == 0 || value < error_min[index]) begin
      error_min[index] = value;
    end
    if (error_count[index] == 0 || value > error_max[index]) begin
      error_max[index] = value;
    end
    error_sum[index] += value;
    error_square[index] += value * value;
    error_count[index]++;
  endtask

  // Lane M's sample at the reference instant, from the pin times
  function automatic real true_instant(int lane);
    return (reference_instant - pin_time(lane, 0)) / lane_period;
  endfunction

  task automatic align_new_lanes();
    logic [47:0] reference_position;
    logic [47:0] xi;
    logic [31:0] base;
    logic [31:0] start_block;
    logic signed [15:0] fraction;
    bit   any_new;
    int   reference_lane;
    any_new = 1'b0;
    reference_lane = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_up[lane] && answered[lane] && !aligned[lane]) begin
        any_new = 1'b1;
      end
    end
    if (!any_new) begin
      return;
    end
    if (!grid_set) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lane_up[lane] && answered[lane]) begin
          reference_lane = lane;
        end
      end
      lane_base[reference_lane] = 0;
      lane_fraction[reference_lane] = 0;
      reference_instant = pin_time(reference_lane, 0);
    end else begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lane_up[lane] && answered[lane] && aligned[lane]) begin
          reference_lane = lane;
        end
      end
    end
    reference_position = position[reference_lane];
    if (!grid_set) begin
      start_block = ((reference_position[47:16] - 32'(lane_base[reference_lane])) >> 10) + 32'd3;
    end else begin
      start_block = 32'(release_block + 2);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_up[lane] && answered[lane] && !aligned[lane]) begin
        real truth;
        real fraction_part;
        longint nearest;
        xi = (48'(lane_base[reference_lane]) << 16) + 48'(lane_fraction[reference_lane]) + position[lane] - reference_position;
        base = 32'((xi + 48'h8000) >> 16);
        fraction = 16'(xi - {base[31:0], 16'd0});
        truth = true_instant(lane);
        nearest = longint'($floor(truth + 0.5));
        fraction_part = truth - $floor(truth);
        if (fraction_part > 0.5 - 1.0 / 16.0 && fraction_part < 0.5 + 1.0 / 16.0) begin
          residual_ties++;
          if (base != 32'(nearest) && base != 32'(nearest + 1)) begin
            fail($sformatf("lane %0d residual %0d in the tie band", lane, int'(base - 32'(nearest))));
            residual_faults++;
          end
        end else if (base != 32'(nearest)) begin
          fail($sformatf("lane %0d base %0d, nearest sample %0d (at %.4f)", lane, base, nearest, truth));
          residual_faults++;
        end
        lane_base[lane] = longint'(base);
        lane_fraction[lane] = int'(fraction);
        dsk_base[lane] = base + 32'(1024 * start_block);
        dsk_block[lane] = start_block;
        dsk_load[lane] = 1'b1;
        base_sample[lane] = longint'(dsk_base[lane]);
        first_block[lane] = longint'(start_block);
        words_seen[lane] = 0;
        last_pin_time[lane].delete();
        ready_time[lane].delete();
        aligned[lane] = 1'b1;
        alignments++;
        $display("ALIGN lane %0d base %0d fraction %0d first block %0d (truth %.4f)", lane, base,
                 fraction, start_block, truth);
      end
    end
    if (!grid_set) begin
      release_block = longint'(start_block);
      release_word = 0;
      grid_set = 1'b1;
    end
    @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      dsk_load[lane] = 1'b0;
    end
  endtask

  always @(negedge core_clk) begin
    bit any_up;
    any_up = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      any_up |= lane_up[lane];
    end
    if (!any_up) begin
      grid_set = 1'b0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_position
    always @(negedge core_clk) begin
      if (lane_phase_valid[lane]) begin
        real measured;
        real truth;
        valid_pulses[lane]++;
        if (!up_at_strobe[lane]) begin
          fail($sformatf("lane %0d answers a strobe it was not up for", lane));
        end
        measured = real'(lane_count[lane]) + real'(lane_phase[lane]) / 65536.0;
        truth = (strobe_time - pin_time(lane, 0)) / lane_period;
        if (answered[lane]) begin
          fail($sformatf("lane %0d answers one strobe twice", lane));
        end
        if (real'(cycle) - strobe_cycle < 1024.0 * lane_period / core_period - 4.0) begin
          fail($sformatf("lane %0d position after %0d cycles, before 1,024 samples", lane, int'(real'(cycle) - strobe_cycle)));
        end
        $display("POSITION ppm %0d lane %0d error %.6f", ppm, lane, measured - truth);
        position[lane] = {lane_count[lane], lane_phase[lane]};
        position_error[lane] = measured - truth;
        answered[lane] = 1'b1;
        add_error(lane, measured - truth);
      end
    end
  end

  // Lane 0's time from a core edge to its next lane edge
  function automatic real phase_after(real edge_time);
    real lag;
    lag = (g_lane[0].u_source.offset_ns - edge_time) / lane_period;
    return (lag - $floor(lag)) * lane_period;
  endfunction

  task automatic strobe_and_align(bit restart);
    int waited;
    bit pending;
    @(negedge core_clk);

    // With the phases given, the strobe waits for the core edge that puts lane 0 at its phase. The phases
    // repeat within 101 core cycles when a sample is close to 101/31 core cycles.
    waited = 0;
    while (phase_set && waited < 200) begin
      real difference;
      difference = phase_after(now_edge + core_period) - lane_phase_ns[0];
      if (difference < 0.1 && difference > -0.1) begin
        break;
      end
      @(negedge core_clk);
      waited++;
    end
    if (phase_set && waited == 200) begin
      fail("no core edge at the given lane phase");
    end
    epoch_strobe = 1'b1;
    strobe_time = now_edge + core_period;
    strobe_cycle = real'(cycle + 1);
    for (int lane = 0; lane < LANES; lane++) begin
      up_at_strobe[lane] = lane_up[lane];
      answered[lane] = 1'b0;
    end
    @(negedge core_clk);
    epoch_strobe = 1'b0;
    if (restart) begin
      repeat (500) @(negedge core_clk);
      epoch_strobe = 1'b1;
      strobe_time = now_edge + core_period;
      strobe_cycle = real'(cycle + 1);
      @(negedge core_clk);
      epoch_strobe = 1'b0;
    end
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      pending = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (up_at_strobe[lane] && lane_up[lane] && !answered[lane]) begin
          pending = 1'b1;
        end
      end
    end while (pending && waited < position_limit);
    if (pending) begin
      fail($sformatf("no lane position within %0d cycles", position_limit));
    end
    measurements++;
    if (answered[0] && answered[1]) begin
      add_error(2, position_error[1] - position_error[0]);
      if (position_error[1] - position_error[0] > 0.01 || position_error[1] - position_error[0] < -0.01) begin
        fail($sformatf("lane positions differ by %.4f samples from the truth", position_error[1] - position_error[0]));
      end
    end
    align_new_lanes();
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ppm=%d", ppm));
    void'($value$plusargs("strobes=%d", strobes));
    void'($urandom(seed));
    lane_period = NOMINAL_LANE_PERIOD / (1.0 + real'(ppm) * 1.0e-6);
    core_offset = real'($urandom_range(0, int'($floor(core_period * 1000.0 + 0.5)) - 1)) / 1000.0;

    // The worst case is a lane period and ten core cycles, rounded up to whole cycles. The simulated
    // synchronizers take every change at the first edge, one cycle sooner than that.
    latency_limit = $ceil(lane_period / core_period + 10.0) - 1.0;
    position_limit = block_cycles(core_period) + 1000;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n[lane] = 1'b0;
      dsk_load[lane] = 1'b0;
      dsk_base[lane] = '0;
      dsk_block[lane] = '0;
      aligned[lane] = 1'b0;
      words_seen[lane] = 0;
      base_sample[lane] = 0;
      first_block[lane] = 0;
      ready_count[lane] = 0;
      ready_column[lane] = 1'b0;
      release_seen[lane] = 1'b0;
      release_decision_lanes[lane] = 1'b0;
      release_column_lanes[lane] = 1'b0;
      blocks_checked[lane] = 0;
      lost_pulses[lane] = 0;
      valid_pulses[lane] = 0;
    end
    for (int index = 0; index < 3; index++) begin
      error_sum[index] = 0.0;
      error_square[index] = 0.0;
      error_count[index] = 0;
    end
    g_lane[0].u_source.period_ns = lane_period;
    g_lane[1].u_source.period_ns = lane_period;
    g_lane[0].u_source.offset_ns = real'($urandom_range(0, 24000)) / 1000.0;
    g_lane[1].u_source.offset_ns = real'($urandom_range(0, 24000)) / 1000.0;

    // Lane phases at the strobe, when given
    if ($value$plusargs("lane0_phase_ns=%f", lane_phase_ns[0]) &&
        $value$plusargs("lane1_phase_ns=%f", lane_phase_ns[1])) begin
      phase_set = 1'b1;
      g_lane[0].u_source.offset_ns = core_offset + lane_phase_ns[0];
      g_lane[1].u_source.offset_ns = core_offset + lane_phase_ns[1];
      $display("RUN lane phases at the strobe %.6f and %.6f ns", lane_phase_ns[0], lane_phase_ns[1]);
    end

    sources_enable = 1'b1;
    $display("RUN seed %0d ppm %0d lane period %.6f ns", seed, ppm, lane_period);

    // Core reset, then the lanes far apart
    repeat (20) @(negedge core_clk);
    release_safely(-1);
    repeat (40 + $urandom_range(0, 40)) @(negedge core_clk);
    release_safely(0);
    #(real'($urandom_range(200, 3000)));
    release_safely(1);
    repeat (4096) @(negedge core_clk);

    for (int strobe = 0; strobe < strobes; strobe++) begin
      strobe_and_align(strobe == 3);
      repeat ($urandom_range(100, 1500)) @(negedge core_clk);

      // Lane 1 reset alone at its minimum length
      if (strobe == strobes / 3) begin
        int pulses;
        pulses = lost_pulses[1];
        do begin
          @(negedge core_clk);
        end while (!word_ready[1]);
        repeat ($urandom_range(0, 3)) @(negedge core_clk);
        #(real'($urandom_range(0, 8000)) / 1000.0);
        lane_rst_n[1] = 1'b0;
        #(3.0 * lane_period);
        release_safely(1);
        repeat (20) @(negedge core_clk);
        if (lost_pulses[1] != pulses + 1) begin
          fail("lane 1 reset gives no single lane_lost pulse");
        end
      end

      // Core reset at its minimum length
      if (strobe == 2 * strobes / 3) begin
        #(real'($urandom_range(0, 8000)) / 1000.0);
        core_rst_n = 1'b0;
        repeat (16) @(posedge core_clk);
        #(real'($urandom_range(500, 8000)) / 1000.0);
        release_safely(-1);
        repeat (100) @(negedge core_clk);
      end
    end

    repeat (6000) @(negedge core_clk);
    report();
  end

  initial begin
    #(20.0e6);
    $display("ERROR watchdog");
    $display("LANE CAPTURE FAIL");
    $finish;
  end

  // REPORT
  task automatic report();
    string names [3];
    names[0] = "lane 0";
    names[1] = "lane 1";
    names[2] = "lane 1 - lane 0";
    $display("FIGURE writes %0d blocks_checked %0d %0d alignments %0d measurements %0d", writes,
             blocks_checked[0], blocks_checked[1], alignments, measurements);
    $display("FIGURE latency_max_cycles %.3f occupancy_max %0d", worst_latency, occupancy_max);
    $display("FIGURE residual_ties %0d residual_faults %0d", residual_ties, residual_faults);
    for (int index = 0; index < 3; index++) begin
      real mean;
      real deviation;
      if (error_count[index] == 0) begin
        fail($sformatf("no position for %s", names[index]));
        continue;
      end
      mean = error_sum[index] / error_count[index];
      deviation = $sqrt(error_square[index] / error_count[index] - mean * mean + 1.0e-30);
      $display("FIGURE position_error %s n %0d mean %.5f std %.5f min %.5f max %.5f samples", names[index],
               error_count[index], mean, deviation, error_min[index], error_max[index]);
    end
    if (writes < 1000 || blocks_checked[0] < 5 || blocks_checked[1] < 5) begin
      fail("too little traffic");
    end
    if (valid_pulses[0] != error_count[0] || valid_pulses[1] != error_count[1]) begin
      fail("position pulses counted twice");
    end
    if (errors == 0) begin
      $display("LANE CAPTURE PASS");
    end else begin
      $display("LANE CAPTURE FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

endmodule
