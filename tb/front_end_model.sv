// Model of the four front ends: sample clocks, lane resets and samples launched after each rising edge.
module front_end_model (
  output logic [3:0]  lane_clk,
  output logic [3:0]  lane_rst_n,
  output logic [15:0] lane_data          // lane L in [4L+3:4L]
);

  localparam int LANES = 4;
  localparam int WORDS = 1 << 18;
  localparam int HISTORY = 8192;

  logic clock [LANES];
  logic reset_n [LANES];
  logic [3:0] data [LANES];
  longint unsigned seed;
  longint unsigned launch_state [LANES];
  real period_ns;
  real launch_min_ns;
  real launch_max_ns;
  real pending_shift_ns [LANES];
  real anchor_ns [LANES];                // rising edge from which the later ones are counted
  longint anchor_edges [LANES];
  real last_rise_ns [LANES];
  real next_rise_ns [LANES];
  bit running [LANES];
  bit sky;
  logic [32:0] words0 [WORDS];           // bit 32 marks a line past the end of the file
  logic [32:0] words1 [WORDS];
  logic [32:0] words2 [WORDS];
  logic [32:0] words3 [WORDS];
  longint rising_edges [LANES];
  longint origin_edge [LANES];           // edge that carries stream sample 0
  bit origin_set [LANES];
  longint first_edge [LANES];            // edge that carries lane sample 0 since the last release
  real first_time_ns [LANES];
  bit first_seen [LANES];
  bit released [LANES];
  real edge_times [LANES][HISTORY];
  int exhausted;
  longint needed_samples;                // samples the run relies on; later ones may run past the file
  longint repeat_samples;                // the lane signals start again after this many samples; 0 for never
  real core_start_ns;                    // core clock edges lie at core_start_ns + k * core_half_ns
  real core_half_ns;

  assign lane_clk = {clock[3], clock[2], clock[1], clock[0]};
  assign lane_rst_n = {reset_n[3], reset_n[2], reset_n[1], reset_n[0]};
  assign lane_data = {data[3], data[2], data[1], data[0]};

  initial begin
    seed = 1;
    period_ns = 1000.0 / 40.92;
    launch_min_ns = 3.0;
    launch_max_ns = 10.0;
    sky = 1'b0;
    exhausted = 0;
    needed_samples = 64'h7FFF_FFFF_FFFF_FFFF;
    repeat_samples = 0;
    core_start_ns = 0.0;
    core_half_ns = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      clock[lane] = 1'b0;
      reset_n[lane] = 1'b0;
      data[lane] = 4'h0;
      launch_state[lane] = 64'h2545_F491_4F6C_DD1D + 64'(lane);
      pending_shift_ns[lane] = 0.0;
      anchor_ns[lane] = 0.0;
      anchor_edges[lane] = 0;
      last_rise_ns[lane] = 0.0;
      next_rise_ns[lane] = 0.0;
      running[lane] = 1'b0;
      rising_edges[lane] = 0;
      origin_edge[lane] = 0;
      origin_set[lane] = 1'b0;
      first_edge[lane] = 0;
      first_time_ns[lane] = 0.0;
      first_seen[lane] = 1'b0;
      released[lane] = 1'b0;
    end
  end

  // CLOCKS AND LAUNCH
  // The clock falls with the launch, 3 to 10 ns after the rise, and the launch is moved onto a core
  // clock edge inside that window, so that a lane period adds only one time step to the simulation.
  // Only rising edges carry samples.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    real waited_from_ns;

    initial begin
      #0;
      wait (running[lane]);
      forever begin
        #(next_rise_ns[lane] - $realtime);
        // A restart can move the rise later while the lane waits for the earlier one. A delay shorter
        // than the time step (10 ps where the cell models' timescale comes first) does not move time,
        // so the wait ends there.
        while (next_rise_ns[lane] - $realtime > 0.001) begin
          waited_from_ns = $realtime;
          #(next_rise_ns[lane] - $realtime);
          if ($realtime == waited_from_ns) begin
            break;
          end
        end
        clock[lane] = 1'b1;
        rising_edges[lane]++;
        last_rise_ns[lane] = $realtime;
        edge_times[lane][rising_edges[lane] % HISTORY] = last_rise_ns[lane];
        anchor_ns[lane] = anchor_ns[lane] + pending_shift_ns[lane];
        pending_shift_ns[lane] = 0.0;
        next_rise_ns[lane] = anchor_ns[lane] + period_ns * real'(rising_edges[lane] + 1 - anchor_edges[lane]);
        if (released[lane] && rising_edges[lane] == first_edge[lane]) begin
          first_time_ns[lane] = last_rise_ns[lane];
          first_seen[lane] = 1'b1;
        end
        #(launch_delay_ns(lane));
        data[lane] = stream_sample(lane, rising_edges[lane] + 1);
        clock[lane] = 1'b0;
      end
    end
  end

  // RANDOM NUMBERS
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic real launch_delay_ns(input int lane);
    logic [63:0] value;
    real launch;
    real edge_ns;
    launch_state[lane] = launch_state[lane] ^ (launch_state[lane] << 13);
    launch_state[lane] = launch_state[lane] ^ (launch_state[lane] >> 7);
    launch_state[lane] = launch_state[lane] ^ (launch_state[lane] << 17);
    value = mix(launch_state[lane]);
    launch = launch_min_ns + (launch_max_ns - launch_min_ns) * real'(value[31:0]) / 4294967296.0;
    if (core_half_ns > 0.0) begin
      edge_ns = core_start_ns + core_half_ns * $ceil((last_rise_ns[lane] + launch - core_start_ns) / core_half_ns);
      if (edge_ns - last_rise_ns[lane] > launch_max_ns) begin
        edge_ns = edge_ns - core_half_ns;
      end
      if (edge_ns - last_rise_ns[lane] >= launch_min_ns) begin
        launch = edge_ns - last_rise_ns[lane];
      end
    end
    return launch;
  endfunction

  // SAMPLES
  function automatic logic [3:0] random_sample(input int lane, input longint index);
    logic [63:0] value;
    value = mix(64'(index) ^ (seed * 64'h9E37_79B9_7F4A_7C15) ^ (64'(lane) << 56));
    return value[3:0];
  endfunction

  function automatic logic [32:0] word_at(input int lane, input int index);
    case (lane)
      0: return words0[index];
      1: return words1[index];
      2: return words2[index];
      default: return words3[index];
    endcase
  endfunction

  function automatic logic [3:0] sample_value(input int lane, input longint index);
    logic [32:0] word;
    if (index < 0 || !sky) begin
      return random_sample(lane, index);
    end
    if (repeat_samples > 0) begin
      index = index % repeat_samples;
    end
    if (index >= longint'(WORDS) * 8) begin
      exhausted += index < needed_samples ? 1 : 0;
      return 4'h0;
    end
    word = word_at(lane, int'(index >> 3));
    if (word[32]) begin
      exhausted += index < needed_samples ? 1 : 0;
      return 4'h0;
    end
    return word[4 * int'(index & 7) +: 4];
  endfunction

  function automatic logic [3:0] stream_sample(input int lane, input longint edge_number);
    if (!origin_set[lane]) begin
      return random_sample(lane, -edge_number - 1);
    end
    return sample_value(lane, edge_number - origin_edge[lane]);
  endfunction

  // SET-UP
  task automatic configure(input longint unsigned seed_value, input real ppm);
    seed = seed_value;
    for (int lane = 0; lane < LANES; lane++) begin
      launch_state[lane] = mix(seed_value * 64'd4 + 64'(lane) + 64'd1) | 64'd1;
    end
    period_ns = trk_tb_pkg::lane_period_ns(ppm);
  endtask

  task automatic share_core_edges(input real start_ns, input real half_ns);
    core_start_ns = start_ns;
    core_half_ns = half_ns;
  endtask

  task automatic load_sky(input int lane, input string path, output int lines);
    for (int i = 0; i < WORDS; i++) begin
      case (lane)
        0: words0[i] = 33'h1_0000_0000;
        1: words1[i] = 33'h1_0000_0000;
        2: words2[i] = 33'h1_0000_0000;
        default: words3[i] = 33'h1_0000_0000;
      endcase
    end
    case (lane)
      0: $readmemh(path, words0);
      1: $readmemh(path, words1);
      2: $readmemh(path, words2);
      default: $readmemh(path, words3);
    endcase
    lines = 0;
    while (lines < WORDS && !word_at(lane, lines)[32]) begin
      lines++;
    end
    sky = 1'b1;
  endtask

  // A running lane is restarted no earlier than the rise it already waits for. That rise also lies past
  // any launch in progress, so the lane never needs a delay that ends before the present time.
  task automatic start_clock(input int lane, input real first_rise_ns);
    real rise_ns;
    rise_ns = first_rise_ns;
    if (running[lane] && rise_ns < next_rise_ns[lane]) begin
      rise_ns = next_rise_ns[lane];
    end
    next_rise_ns[lane] = rise_ns;
    anchor_ns[lane] = rise_ns;
    anchor_edges[lane] = rising_edges[lane] + 1;
    running[lane] = 1'b1;
  endtask

  // Delays every later edge of the lane; only used while the lane is in reset.
  task automatic shift_phase(input int lane, input real shift_ns);
    pending_shift_ns[lane] = pending_shift_ns[lane] + shift_ns;
  endtask

  // Time of the lane's next rising edge after the reference, modulo one period.
  function automatic real phase_ns(input int lane, input real reference_ns);
    real offset;
    offset = next_rise_ns[lane] + pending_shift_ns[lane] - reference_ns;
    return offset - period_ns * $floor(offset / period_ns);
  endfunction

  // RESET
  task automatic assert_reset(input int lane);
    reset_n[lane] = 1'b0;
    released[lane] = 1'b0;
    first_seen[lane] = 1'b0;
  endtask

  // Holds the lane in reset and numbers its samples from 0 again from the next release, for a
  // later test of the same run.
  task automatic restart_stream(input int lane);
    assert_reset(lane);
    origin_set[lane] = 1'b0;
  endtask

  // Releases at least 2.5 ns away from any rising edge, so that lane sample 0 is on the third edge after.
  task automatic release_reset(input int lane);
    while ($realtime - last_rise_ns[lane] < 2.5 || next_rise_ns[lane] + pending_shift_ns[lane] - $realtime < 2.5) begin
      #(1.0);
    end
    reset_n[lane] = 1'b1;
    first_edge[lane] = rising_edges[lane] + 3;
    released[lane] = 1'b1;
    if (!origin_set[lane]) begin
      origin_edge[lane] = first_edge[lane];
      origin_set[lane] = 1'b1;
    end
  endtask

  function automatic longint stream_index_of_edge(input int lane, input longint edge_number);
    return edge_number - origin_edge[lane];
  endfunction

  function automatic real edge_time_ns(input int lane, input longint edge_number);
    if (edge_number > rising_edges[lane] || rising_edges[lane] - edge_number >= HISTORY || edge_number < 1) begin
      return -1.0;
    end
    return edge_times[lane][edge_number % HISTORY];
  endfunction

  function automatic logic [31:0] stream_word(input int lane, input longint stream_index);
    logic [31:0] word;
    for (int j = 0; j < 8; j++) begin
      word[4 * j +: 4] = sample_value(lane, stream_index + j);
    end
    return word;
  endfunction

endmodule
