// Self-checking testbench of one tracking partition, driven as the top drives it; +test selects the run.
module trk_part_tb;
  import trk_tb_pkg::*;

  // PORTS
  logic        lane_clk;
  logic        lane_rst_n;
  logic [3:0]  lane_data;
  logic        core_clk;
  logic        core_rst_n;
  logic        epoch_strobe;
  logic [31:0] lane_count;
  logic [15:0] lane_phase;
  logic        lane_phase_valid;
  logic        lane_up;
  logic        dsk_load;
  logic [31:0] dsk_base;
  logic [31:0] dsk_block;
  logic        word_ready;
  logic        word_release;
  logic        aid_req;
  logic [3:0]  aid_chan;
  logic        aid_ack;
  logic [31:0] aid_rate;
  logic        meas_valid;
  logic [63:0] meas_data;
  logic        meas_ready;
  logic        cfg_valid;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [4:0]  scan_in;
  logic [4:0]  scan_out;

  trk_part dut (
    .lane_clk         (lane_clk),
    .lane_rst_n       (lane_rst_n),
    .lane_data        (lane_data),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .epoch_strobe     (epoch_strobe),
    .lane_count       (lane_count),
    .lane_phase       (lane_phase),
    .lane_phase_valid (lane_phase_valid),
    .lane_up          (lane_up),
    .dsk_load         (dsk_load),
    .dsk_base         (dsk_base),
    .dsk_block        (dsk_block),
    .word_ready       (word_ready),
    .word_release     (word_release),
    .aid_req          (aid_req),
    .aid_chan         (aid_chan),
    .aid_ack          (aid_ack),
    .aid_rate         (aid_rate),
    .meas_valid       (meas_valid),
    .meas_data        (meas_data),
    .meas_ready       (meas_ready),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int seed;
  int part;                                // partition under test, which is also its lane
  real ppm;
  real core_period_ns;
  int block_cycles;                        // core cycles in a block at +100 ppm
  real lane_period;
  int errors;
  real watchdog_ns;
  bit finished;
  longint unsigned random_state;

  // STIMULUS AND CHECKERS
  logic [3:0]  lane_clks;
  logic [3:0]  lane_resets;
  logic [15:0] lane_samples;

  front_end_model u_front_ends (
    .lane_clk   (lane_clks),
    .lane_rst_n (lane_resets),
    .lane_data  (lane_samples)
  );

  assign lane_clk = lane_clks[part];
  assign lane_rst_n = lane_resets[part];
  assign lane_data = lane_samples[4 * part +: 4];

  part_aid_server u_aid (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .aid_req    (aid_req),
    .aid_chan   (aid_chan),
    .aid_ack    (aid_ack),
    .aid_rate   (aid_rate)
  );

  // The column stage writes the partition number into beat 0, which the partition leaves to it
  logic [1:0]  beat_index;
  logic [63:0] record_beat;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_index <= 2'd0;
    end else if (meas_valid && meas_ready) begin
      beat_index <= beat_index + 2'd1;
    end
  end

  assign record_beat = (beat_index == 2'd0) ? {2'(part), meas_data[61:0]} : meas_data;

  record_checker u_records (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .meas_valid (meas_valid),
    .meas_ready (meas_ready),
    .meas_data  (record_beat)
  );

  // CLOCK
  // Edges are placed from the start time, so rounding to the time precision never accumulates.
  bit clocks_running;
  longint core_edges;

  initial begin
    real start_ns;
    real rise_ns;
    core_clk = 1'b0;
    core_edges = 0;
    wait (clocks_running);
    start_ns = $realtime;
    u_front_ends.share_core_edges(start_ns, core_period_ns / 2.0);
    forever begin
      rise_ns = start_ns + core_period_ns * (real'(core_edges) + 0.5);
      #(rise_ns - $realtime);
      core_clk = 1'b1;
      core_edges++;
      #(rise_ns + core_period_ns / 2.0 - $realtime);
      core_clk = 1'b0;
    end
  end

  // WATCHDOG
  initial begin
    watchdog_ns = 1.0e7;
    #(1.0);
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running at %0.1f us", test_name, $realtime / 1000.0));
        finish_run();
      end
    end
  end

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    if (errors <= 60) begin
      $display("ERROR: %0.3f ns %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    int total;
    total = errors + u_records.errors + u_aid.errors;
    if (u_front_ends.exhausted > 0) begin
      $display("ERROR: lane data ran out %0d times", u_front_ends.exhausted);
      total++;
    end
    $display("SUMMARY test=%s part=%0d seed=%0d time_us=%0.1f bench_errors=%0d record_errors=%0d aid_errors=%0d records=%0d aid_reads=%0d",
             test_name, part, seed, $realtime / 1000.0, errors, u_records.errors, u_aid.errors,
             u_records.received.size(), u_aid.reads);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    finished = 1'b1;
    $finish;
    wait (!finished);
  endtask

  function automatic int next_random(input int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state % 64'(range));
  endfunction

  function automatic real random_real();
    return real'(next_random(1 << 30)) / real'(1 << 30);
  endfunction

  // TIME
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_ns(input real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  // Inputs change on the falling edge, half a period from the partition's sampling edge.
  task automatic next_falling();
    @(negedge core_clk);
  endtask

  // The top's reset synchronizer asserts at once and releases just after a rising edge.
  // Outputs are judged only once the reset has acted: a netlist starts in any state.
  bit reset_seen;

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    reset_seen = 1'b1;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_period_ns / 8.0);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    assert_core_reset();
    core_cycles(cycles);
    release_core_reset();
  endtask

  // The partition starts from whatever state it powers up in, so the reset must fall as an edge.
  task automatic power_on();
    u_front_ends.configure(64'(seed), ppm);
    lane_period = u_front_ends.period_ns;
    clocks_running = 1'b1;
    core_cycles(4);
    next_falling();
    assert_core_reset();
    core_cycles(CORE_RESET_CYCLES + 2);
    release_core_reset();
    start_strobes();
  endtask

  // REGISTER REQUESTS
  // One request at a time; the answer must come within 64 cycles.
  localparam int CFG_TIMEOUT = 64;
  bit cfg_busy;
  bit cfg_answered;
  logic [31:0] cfg_answer;
  longint cfg_requests;
  int cfg_longest;

  always @(posedge core_clk) begin
    if (reset_seen && core_rst_n && cfg_done === 1'b1) begin
      if (!cfg_busy) begin
        fail($sformatf("cfg_done without a request (cfg_rdata 0x%08h)", cfg_rdata));
      end
      cfg_answered = 1'b1;
      cfg_answer = cfg_rdata;
    end
  end

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit answered);
    int cycles;
    next_falling();
    cfg_busy = 1'b1;
    cfg_answered = 1'b0;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    next_falling();
    cfg_valid = 1'b0;
    cfg_write = next_random(2) == 1;
    cfg_addr = 12'(next_random(4096));
    cfg_wdata = 32'(next_random(1 << 30)) ^ 32'h8000_0000;
    cycles = 1;
    while (!cfg_answered && cycles < CFG_TIMEOUT && core_rst_n) begin
      @(posedge core_clk);
      cycles++;
    end
    answered = cfg_answered;
    read_data = cfg_answer;
    cfg_requests++;
    if (cycles > cfg_longest) begin
      cfg_longest = cycles;
    end
    cfg_busy = 1'b0;
    if (!answered && core_rst_n) begin
      fail($sformatf("%s of 0x%03h not answered within %0d cycles", write ? "write" : "read", address, CFG_TIMEOUT));
    end
    if (answered && write && read_data !== 32'h0) begin
      fail($sformatf("write to 0x%03h answered with read data 0x%08h", address, read_data));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit answered;
    cfg_access(1'b1, address, data, ignored, answered);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit answered;
    cfg_access(1'b0, address, 32'h0, data, answered);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, value, mask));
    end
  endtask

  function automatic logic [11:0] channel_offset(input int channel, input logic [11:0] offset);
    return 12'(32'(CHANNEL_BASE) + 32'(CHANNEL_STRIDE) * channel + 32'(offset));
  endfunction

  // EPOCH STROBES
  // The first strobe comes 4,096 cycles after the core reset, as from the top's timebase.
  int strobe_period;
  bit strobes_on;
  longint strobe_edge;                     // rising edge at which the last strobe was sampled
  real strobe_ns;
  bit strobe_lane_up;

  task automatic start_strobes();
    strobes_on = 1'b1;
    fork
      strobe_loop(core_edges);
    join_none
  endtask

  task automatic strobe_loop(input longint started);
    longint next_edge;
    next_edge = started + FIRST_STROBE_CYCLES;
    while (strobes_on && core_rst_n) begin
      while (core_edges < next_edge - 1 && strobes_on && core_rst_n) begin
        @(posedge core_clk);
      end
      if (!strobes_on || !core_rst_n) begin
        break;
      end
      send_strobe();
      next_edge = strobe_edge + strobe_period;
    end
  endtask

  task automatic send_strobe();
    next_falling();
    epoch_strobe = 1'b1;
    @(posedge core_clk);
    strobe_edge = core_edges;
    strobe_ns = $realtime;
    strobe_lane_up = lane_up === 1'b1;
    next_falling();
    epoch_strobe = 1'b0;
  endtask

  // LANE POSITION
  // The position is the lane's sample count at the strobe less a latency that is the same for every
  // measurement, so each one is compared with the first of the run.
  bit measure_checks_on;
  bit calibrated;
  real position_offset;
  real worst_position_error;
  int positions_checked;
  int positions_seen;
  logic [31:0] measured_count;
  localparam real POSITION_TOLERANCE = 1.0 / 32.0;

  function automatic real true_position(input real time_ns);
    return (time_ns - u_front_ends.first_time_ns[part]) / lane_period;
  endfunction

  task automatic take_measurement();
    real measured;
    real error;
    positions_seen++;
    measured_count = lane_count;
    if (!measure_checks_on || !u_front_ends.first_seen[part]) begin
      return;
    end
    measured = real'(lane_count) + real'(lane_phase) / 65536.0;
    error = measured - true_position(strobe_ns);
    if (!calibrated) begin
      position_offset = error;
      calibrated = 1'b1;
      $display("POSITION offset %0.4f sample at the first strobe", error);
      if (error > 0.0 || error < -3.0) begin
        fail($sformatf("lane position %0.4f samples from the count at the strobe", error));
      end
      return;
    end
    error = error - position_offset;
    positions_checked++;
    if (error < 0.0) begin
      error = -error;
    end
    if (error > worst_position_error) begin
      worst_position_error = error;
    end
    if (error > POSITION_TOLERANCE) begin
      fail($sformatf("lane position %0d + %0d/65536 is %0.4f sample off the first measurement's offset", lane_count,
                     lane_phase, error));
    end
  endtask

  // DESKEW AND RELEASE
  // The bench stands for the top's deskew and release control with this partition's lane and a grid
  // that outlives it: global sample g is lane sample g + base of the lane's present numbering.
  bit auto_align;
  bit aligned;
  bit grid_set;
  longint grid_origin;                     // front-end stream index of global sample 0
  real grid_zero_ns;                       // time of global sample 0 at the pins
  int grid_age;                            // blocks by which the grid predates the lane's first alignment
  bit hold_releases;
  int release_latency_min;
  int release_latency_max;
  longint release_due [$];
  longint words_released;
  longint released_since_load;
  longint blocks_written;                  // since the core reset
  int block_time;                          // global block being written to the sample buffer
  int load_block;
  int pending_limit;

  function automatic longint lane_origin();
    return u_front_ends.first_edge[part] - u_front_ends.origin_edge[part];
  endfunction

  function automatic int grid_block_now();
    return int'($floor((($realtime - grid_zero_ns) / lane_period) / 1024.0));
  endfunction

  task automatic load_deskew(input logic [31:0] base, input logic [31:0] block);
    next_falling();
    dsk_load = 1'b1;
    dsk_base = base;
    dsk_block = block;
    release_due.delete();
    released_since_load = 0;
    block_time = int'(block);
    load_block = int'(block);
    next_falling();
    dsk_load = 1'b0;
    dsk_base = 32'(next_random(1 << 30)) << 2;
    dsk_block = 32'(next_random(1 << 30));
  endtask

  // Aligns from the measurement: a first lane sets the grid, a returning one joins it two blocks ahead.
  task automatic align_lane();
    logic [31:0] base;
    int first_block;
    longint lane_base;
    if (!grid_set && grid_age > 0) begin
      grid_origin = lane_origin() - 1024 * longint'(grid_age);
      grid_zero_ns = u_front_ends.first_time_ns[part] - 1024.0 * real'(grid_age) * lane_period;
      grid_set = 1'b1;
    end
    if (!grid_set) begin
      first_block = int'(measured_count >> 10) + 3;
      base = 32'(first_block) << 10;
      grid_origin = lane_origin();
      grid_zero_ns = u_front_ends.first_time_ns[part];
      grid_set = 1'b1;
    end else begin
      first_block = grid_block_now() + 2;
      lane_base = grid_origin - lane_origin();
      base = 32'(lane_base) + (32'(first_block) << 10);
    end
    core_cycles(2 + next_random(4));
    if (lane_up !== 1'b1) begin
      return;
    end
    load_deskew(base, 32'(first_block));
    aligned = 1'b1;
    $display("ALIGN lane %0d base %0d block %0d at %0.1f us", part, $signed(base), first_block, $realtime / 1000.0);
  endtask

  always @(posedge core_clk) begin
    if (reset_seen && core_rst_n && lane_phase_valid === 1'b1) begin
      fork
        begin
          take_measurement();
          if (auto_align && !aligned && strobe_lane_up) begin
            align_lane();
          end
        end
      join_none
    end
  end

  // The lane's words leave reset and a lost lane with it; the top forgets a lane that goes down.
  always @(posedge core_clk) begin
    if (lane_up !== 1'b1 || !core_rst_n) begin
      aligned = 1'b0;
      release_due.delete();
    end
    if (!core_rst_n) begin
      blocks_written = 0;
    end
  end

  always @(negedge core_clk) begin
    word_release = 1'b0;
    if (reset_seen && core_rst_n && lane_up === 1'b1) begin
      if (word_ready === 1'b1) begin
        release_due.push_back(core_edges + longint'(release_latency_min
                              + next_random(release_latency_max - release_latency_min + 1)));
        if (release_due.size() > pending_limit) begin
          fail($sformatf("%0d words ready and not yet released", release_due.size()));
        end
      end
      if (!hold_releases && release_due.size() > 0 && release_due[0] <= core_edges) begin
        void'(release_due.pop_front());
        word_release = 1'b1;
        words_released++;
        released_since_load++;
        block_time = load_block + int'(released_since_load / 128);
        blocks_written += (released_since_load % 128 == 0) ? 1 : 0;
      end
    end
  end

  // Waits until the lane is up, measured and loaded.
  task automatic wait_aligned(input int timeout_cycles);
    longint deadline;
    deadline = core_edges + timeout_cycles;
    while (!aligned && core_edges < deadline) begin
      @(posedge core_clk);
    end
    if (!aligned) begin
      fail($sformatf("lane not aligned within %0d cycles (lane_up %b)", timeout_cycles, lane_up));
    end
  endtask

  // CASE FILES
  string case_path;
  int case_start_block;
  int case_last_block;
  int case_records;
  int case_end_block;
  int case_lane_blocks;
  bit [3:0] case_lanes;
  logic [15:0] setup_address [$];
  logic [31:0] setup_data [$];
  logic [63:0] aiding_words [$];
  localparam logic [15:0] TIMED_WRITE = 16'hFFFF;
  int aid_change_block;
  int aid_change_deadline;
  logic [63:0] aid_change_words [$];
  bit channel_written [16];
  logic [31:0] channel_control [16];
  logic [31:0] channel_start [16];
  bit channel_late [16];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int parse_number(input string text);
    int value;
    value = 0;
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
      void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
    end else begin
      void'($sscanf(text, "%d", value));
    end
    return value;
  endfunction

  task automatic read_run_file(input string path, output bit ok);
    int handle;
    string line;
    string name;
    string value;
    int count;
    ok = 1'b0;
    case_start_block = -1;
    case_last_block = -1;
    case_records = -1;
    aid_change_block = -1;
    aid_change_deadline = -1;
    case_lane_blocks = -1;
    case_lanes = 4'hF;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) == "//") begin
        continue;
      end
      count = $sscanf(line, "%s %s", name, value);
      if (count <= 0) begin
        continue;
      end
      if (count != 2) begin
        fail($sformatf("%s: unread line %s", path, line));
        continue;
      end
      case (name)
        "start_block": case_start_block = parse_number(value);
        "last_block": case_last_block = parse_number(value);
        "records": case_records = parse_number(value);
        "aid_change_block": aid_change_block = parse_number(value);
        "aid_change_deadline": aid_change_deadline = parse_number(value);
        "lane_blocks": case_lane_blocks = parse_number(value);
        "lanes": case_lanes = 4'(parse_number(value));
        default: fail($sformatf("%s: unknown entry %s", path, name));
      endcase
    end
    $fclose(handle);
    ok = case_start_block >= 0 && case_last_block >= 0 && case_records >= 0;
  endtask

  // Keeps this partition's writes, and the timed lines, with partition offsets.
  task automatic read_setup(input string path, output int count);
    logic [32:0] fields [16384];
    int lines;
    for (int i = 0; i < 16384; i++) begin
      fields[i] = 33'h1_0000_0000;
    end
    $readmemh(path, fields);
    lines = 0;
    count = 0;
    while (2 * lines + 1 < 16384 && !fields[2 * lines][32] && !fields[2 * lines + 1][32]) begin
      if (fields[2 * lines][15:0] == TIMED_WRITE || int'(fields[2 * lines][15:12]) == part + 1) begin
        setup_address.push_back(fields[2 * lines][15:0]);
        setup_data.push_back(fields[2 * lines + 1][31:0]);
        count += fields[2 * lines][15:0] == TIMED_WRITE ? 0 : 1;
      end
      lines++;
    end
  endtask

  task automatic read_aiding(input string path, output logic [63:0] words [$]);
    logic [64:0] lines [4096];
    int count;
    for (int i = 0; i < 4096; i++) begin
      lines[i] = 65'h1_0000_0000_0000_0000;
    end
    $readmemh(path, lines);
    count = 0;
    while (count < 4096 && !lines[count][64]) begin
      if (int'(lines[count][63:62]) == part) begin
        words.push_back(lines[count][63:0]);
      end
      count++;
    end
  endtask

  // Loads tests/cases/NAME for this partition and its lane; a missing or short file fails the run.
  task automatic load_case(input string name);
    string files [4];
    string lane_file;
    int lines;
    int count;
    int own_records;
    bit ok;
    longint needed_words;
    case_path = {"tests/cases/", name, "/"};
    files = '{"setup.hex", "aiding.hex", "records.hex", "run.txt"};
    foreach (files[i]) begin
      if (!file_exists({case_path, files[i]})) begin
        fail($sformatf("case file %s%s is missing", case_path, files[i]));
      end
    end
    lane_file = $sformatf("tests/cases/sky/lane%0d.hex", part);
    if (!file_exists(lane_file)) begin
      fail($sformatf("lane signal %s is missing", lane_file));
    end
    if (errors > 0) begin
      finish_run();
    end
    read_run_file({case_path, "run.txt"}, ok);
    if (!ok) begin
      fail($sformatf("%srun.txt lacks start_block, last_block or records", case_path));
      finish_run();
    end
    if (!case_lanes[part]) begin
      fail($sformatf("%s does not bring lane %0d up", name, part));
      finish_run();
    end
    needed_words = (longint'(case_last_block) + 2) * 128;
    if (case_lane_blocks > 0) begin
      needed_words = longint'(case_lane_blocks) * 128;
      u_front_ends.repeat_samples = needed_words * 8;
    end
    u_front_ends.needed_samples = needed_words * 8;
    u_front_ends.load_sky(part, lane_file, lines);
    if (longint'(lines) < needed_words) begin
      fail($sformatf("%s holds %0d words, the case needs %0d", lane_file, lines, needed_words));
    end
    u_records.load({case_path, "records.hex"}, count);
    if (count != case_records) begin
      fail($sformatf("records.hex holds %0d records, run.txt says %0d", count, case_records));
    end
    for (int key = 0; key < 64; key++) begin
      if (key / 16 != part) begin
        u_records.ignore(key);
      end
    end
    own_records = int'(u_records.outstanding());
    read_setup({case_path, "setup.hex"}, count);
    if (grid_age > 0) begin
      shift_case(grid_age);
    end
    if (count == 0) begin
      fail($sformatf("setup.hex holds no register writes for partition %0d", part));
    end
    read_aiding({case_path, "aiding.hex"}, aiding_words);
    if (aid_change_block >= 0) begin
      if (!file_exists({case_path, "aid_change.hex"})) begin
        fail($sformatf("case file %said_change.hex is missing", case_path));
      end
      read_aiding({case_path, "aid_change.hex"}, aid_change_words);
      if (aid_change_deadline <= aid_change_block) begin
        fail($sformatf("%s: aiding change with deadline %0d before block %0d", case_path, aid_change_deadline,
                       aid_change_block));
      end
    end
    u_records.case_end_time = 32'((case_last_block + 1) * BLOCK_SAMPLES);
    case_end_block = case_last_block;
    $display("CASE %s partition %0d start block %0d last block %0d records %0d of %0d setup writes %0d aiding words %0d",
             name, part, case_start_block, case_last_block, own_records, case_records, count, aiding_words.size());
    if (own_records == 0) begin
      fail($sformatf("%s expects no record of partition %0d", name, part));
    end
    if (errors > 0) begin
      finish_run();
    end
  endtask

  // On a grid that is older by some blocks every global time of the case moves by as many blocks,
  // and nothing else in the records changes.
  task automatic shift_case(input int blocks);
    logic [31:0] samples;
    samples = 32'(blocks) << 10;
    case_start_block += blocks;
    case_last_block += blocks;
    if (aid_change_block >= 0) begin
      aid_change_block += blocks;
      aid_change_deadline += blocks;
    end
    foreach (setup_address[i]) begin
      if (setup_address[i] == TIMED_WRITE) begin
        setup_data[i] += 32'(blocks);
      end else if (setup_address[i][11:10] == 2'b01 && setup_address[i][5:0] == 6'(CH_START_BLOCK)) begin
        setup_data[i] += 32'(blocks);
      end
    end
    for (int channel = 0; channel < 16; channel++) begin
      foreach (u_records.expected[16 * part + channel][i]) begin
        u_records.expected[16 * part + channel][i].record[223:192] += samples;
      end
    end
  endtask

  task automatic bring_lane_up();
    u_front_ends.start_clock(part, $realtime + 11.0 + lane_period * random_real());
    core_cycles(CORE_BEFORE_LANE_CYCLES + 8);
    u_front_ends.release_reset(part);
  endtask

  // Brings the lane up as the grid's first lane, so global time is its sample index, then aids and sets up.
  task automatic start_case(input string name);
    load_case(name);
    watchdog_ns = (real'(case_last_block) + 30.0) * 1024.0 * lane_period_ns(ppm) + 2.0e5;
    power_on();
    auto_align = 1'b1;
    bring_lane_up();
    wait_aligned(4 * FIRST_STROBE_CYCLES + 4 * block_cycles);
    load_aiding();
    run_setup();
  endtask

  task automatic load_aiding();
    foreach (aiding_words[i]) begin
      u_aid.write(aiding_words[i][61:58], aiding_words[i][31:0]);
    end
  endtask

  task automatic run_setup();
    int first_timed;
    first_timed = setup_address.size();
    foreach (setup_address[i]) begin
      if (setup_address[i] == TIMED_WRITE) begin
        first_timed = i;
        break;
      end
    end
    for (int i = 0; i < first_timed; i++) begin
      setup_write(setup_address[i], setup_data[i], 0);
    end
    $display("SETUP done at block %0d, start block %0d", block_time, case_start_block);
    if (block_time >= case_start_block) begin
      fail($sformatf("set-up ended at block %0d, not before the start block %0d", block_time, case_start_block));
    end
    if (first_timed < setup_address.size()) begin
      fork
        timed_writes(first_timed);
      join_none
    end
  endtask

  task automatic setup_write(input logic [15:0] address, input logic [31:0] data, input int barrier);
    int offset;
    int channel;
    offset = int'(address[11:0]);
    reg_write(address[11:0], data);
    if (offset < 'h400 || offset >= 'h800) begin
      return;
    end
    channel = (offset - 'h400) / 'h40;
    if (offset % 'h40 == int'(CH_START_BLOCK)) begin
      channel_start[channel] = data;
    end
    if (offset % 'h40 == int'(CH_CTRL)) begin
      channel_written[channel] = 1'b1;
      channel_control[channel] = data;
      channel_late[channel] = data[0] && !data[1] && barrier > 0 && int'(channel_start[channel]) < barrier;
    end
  endtask

  // The writes after a timed line follow it as soon as the block time reaches its block.
  task automatic timed_writes(input int first);
    int barrier;
    barrier = 0;
    for (int i = first; i < setup_address.size(); i++) begin
      if (setup_address[i] != TIMED_WRITE) begin
        setup_write(setup_address[i], setup_data[i], barrier);
        continue;
      end
      barrier = int'(setup_data[i]);
      while (block_time < barrier) begin
        @(posedge core_clk);
      end
      $display("TIMED writes from block %0d", block_time);
    end
  endtask

  function automatic real sample_time_ns(input longint global_sample);
    return grid_zero_ns + real'(global_sample) * lane_period;
  endfunction

  task automatic wait_for_block(input int block);
    wait_until_ns(sample_time_ns(longint'(block) * BLOCK_SAMPLES));
  endtask

  // Waits until the correlator has finished the given block, which is once the next one is written.
  task automatic wait_processed(input int block);
    longint deadline;
    deadline = core_edges + longint'(block - block_time + 3) * block_cycles + 3 * block_cycles / 2;
    while (block_time < block + 2 && core_edges < deadline) begin
      @(posedge core_clk);
    end
    if (block_time < block + 2) begin
      fail($sformatf("block time stays at %0d, waited for block %0d to be processed", block_time, block));
    end
  endtask

  // Runs to the case's last block, then drains the expected records.
  task automatic finish_case(input bit drops_allowed = 1'b0);
    real drain_end;
    wait_for_block(case_end_block + 2);
    drain_end = $realtime + 4.0 * 1024.0 * lane_period;
    while (u_records.outstanding() > 0 && $realtime < drain_end) begin
      core_cycles(256);
    end
    if (u_records.outstanding() > 0 && !drops_allowed) begin
      fail($sformatf("%0d expected records never came", u_records.outstanding()));
      report_missing();
    end
    $display("RECORDS matched %0d skipped %0d unexpected %0d past the case %0d", u_records.matched,
             u_records.skipped, u_records.unexpected, u_records.beyond);
  endtask

  // Ends the run early: expected records from the block before end_block on may or may not come.
  task automatic end_case_at(input int end_block);
    case_end_block = end_block;
    for (int key = 0; key < 64; key++) begin
      u_records.release_window(key, 32'((end_block - 1) * BLOCK_SAMPLES), 32'hFFFF_FFFF);
    end
  endtask

  task automatic report_missing();
    int shown;
    shown = 0;
    for (int key = 0; key < 64 && shown < 8; key++) begin
      if (u_records.expected[key].size() > 0) begin
        $display("  missing p%0d c%0d: %0d records, first at time %0d", key / 16, key % 16,
                 u_records.expected[key].size(), u_records.expected[key][0].record[223:192]);
        shown++;
      end
    end
  endtask

  function automatic bit [15:0] case_channels();
    bit [15:0] channels;
    int offset;
    channels = '0;
    foreach (setup_address[i]) begin
      offset = int'(setup_address[i][11:0]);
      if (setup_address[i] != TIMED_WRITE && offset >= 'h400 && offset < 'h800 && offset % 'h40 == 0
          && setup_data[i][0]) begin
        channels[(offset - 'h400) / 'h40] = 1'b1;
      end
    end
    return channels;
  endfunction

  function automatic logic [31:0] case_control(input int channel);
    logic [31:0] control;
    control = 32'h0;
    foreach (setup_address[i]) begin
      if (setup_address[i] != TIMED_WRITE && setup_address[i][11:0] == channel_offset(channel, CH_CTRL)
          && setup_data[i][0]) begin
        control = setup_data[i];
      end
    end
    return control;
  endfunction

  // Start fields of a channel that runs outside the cases.
  task automatic write_start_fields(input int channel, input logic [31:0] start_block);
    reg_write(channel_offset(channel, CH_START_BLOCK), start_block);
    reg_write(channel_offset(channel, CH_START_CARR_PHASE), 32'h1234_5678);
    reg_write(channel_offset(channel, CH_START_CODE_FRAC), 32'h8000_0000);
    reg_write(channel_offset(channel, CH_START_CODE), 32'h0000_0011);
    reg_write(channel_offset(channel, CH_START_LFSR), 32'h03FF_03FF);
    reg_write(channel_offset(channel, CH_EPOCH_LFSR), 32'h0000_0155);
    reg_write(channel_offset(channel, CH_START_CARR_RATE), 32'h0100_0000);
    reg_write(channel_offset(channel, CH_START_CODE_RATE), 32'h0666_6666);
  endtask

  // BLOCK_COUNT follows the blocks written, and may lag by the one in the correlator.
  task automatic check_block_count(input string label);
    logic [31:0] value;
    longint written;
    written = blocks_written;
    reg_read(PART_BLOCK_COUNT, value);
    if (longint'(value) > written || longint'(value) < written - 1) begin
      fail($sformatf("%s: BLOCK_COUNT %0d with %0d blocks written", label, value, written));
    end
  endtask

  task automatic check_final_counts(input bit drops_allowed);
    logic [31:0] drops;
    reg_read(PART_MEAS_DROP, drops);
    expect_read(PART_STATUS, 32'h3, 32'hF, "PART_STATUS at the end");
    if (!drops_allowed && drops != 0) begin
      fail($sformatf("%0d records dropped with meas_ready served", drops));
    end
    check_block_count("end of the case");
  endtask

  // The rates of the last loop update read back as the last record's.
  task automatic check_rates_readback();
    bit [15:0] channels;
    logic [255:0] last;
    bit found;
    channels = case_channels();
    for (int channel = 0; channel < 16; channel++) begin
      if (channels[channel]) begin
        reg_write(channel_offset(channel, CH_CTRL), CTRL_STOP);
      end
    end
    core_cycles(3 * block_cycles);
    for (int channel = 0; channel < 16; channel++) begin
      if (!channels[channel]) begin
        continue;
      end
      found = 1'b0;
      foreach (u_records.received[i]) begin
        if (int'(u_records.received[i][253:250]) == channel) begin
          last = u_records.received[i];
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("channel %0d made no record", channel));
        continue;
      end
      expect_read(channel_offset(channel, CH_CARR_RATE), last[95:64], 32'hFFFF_FFFF,
                  $sformatf("CARR_RATE of channel %0d after its last record", channel));
      expect_read(channel_offset(channel, CH_CODE_RATE), last[63:32], 32'hFFFF_FFFF,
                  $sformatf("CODE_RATE of channel %0d after its last record", channel));
      expect_read(channel_offset(channel, CH_CTRL), 32'h0, 32'h33, "CH_CTRL after STOP");
    end
  endtask

  // WORKLOAD
  // New aiding rates go in while a read of another entry waits for its answer.
  task automatic change_aiding();
    wait_for_block(aid_change_block);
    while (!(u_aid.busy && aid_req)) begin
      @(negedge core_clk);
    end
    foreach (aid_change_words[i]) begin
      u_aid.write(aid_change_words[i][61:58], aid_change_words[i][31:0]);
    end
    $display("AIDING %0d new rates from block %0d", aid_change_words.size(), block_time);
    if (block_time >= aid_change_deadline) begin
      fail($sformatf("aiding change at block %0d, after its deadline %0d", block_time, aid_change_deadline));
    end
  endtask

  task automatic run_workload();
    logic [31:0] largest;
    start_case("workload");
    if (aid_change_block >= 0 && aid_change_words.size() > 0) begin
      fork
        change_aiding();
      join_none
    end
    finish_case();
    reg_read(PART_BLOCK_CYCLES, largest);
    check_final_counts(1'b0);
    $display("FIGURE block_cycles %0d", largest);
    if (largest < 16 * 128 || largest >= block_cycles) begin
      fail($sformatf("BLOCK_CYCLES %0d for 16 channels, outside %0d to %0d", largest, 16 * 128, block_cycles - 1));
    end
    check_rates_readback();
  endtask

  // TRACKING
  task automatic run_tracking();
    u_records.ready_mode = u_records.READY_RANDOM;
    u_records.ready_percent = 60;
    u_aid.min_latency = 1;
    u_aid.max_latency = 12;
    release_latency_max = 6;
    start_case("tracking");
    finish_case();
    check_final_counts(1'b0);
  endtask

  // HISTORY SLOPE
  task automatic run_history();
    u_records.ready_mode = u_records.READY_RANDOM;
    u_records.ready_percent = 80;
    start_case("history");
    finish_case();
    check_final_counts(1'b0);
  endtask

  // START, LATE START, STOP AND RE-ARM
  // The start_fields case rewrites start fields of running channels and of one still armed.
  task automatic run_start(input string case_name);
    logic [31:0] control;
    logic [31:0] expected;
    start_case(case_name);
    finish_case();
    for (int channel = 0; channel < 16; channel++) begin
      if (!channel_written[channel]) begin
        continue;
      end
      control = channel_control[channel];
      if (control[1]) begin
        expected = 32'h00;
      end else if (channel_late[channel]) begin
        expected = 32'h10;
      end else begin
        expected = 32'h02;
      end
      expect_read(channel_offset(channel, CH_CTRL), expected, 32'h13,
                  $sformatf("CH_CTRL of c%0d after its last control write 0x%0h", channel, control));
    end
    check_final_counts(1'b0);
  endtask

  // BACKPRESSURE
  // The partition holds one finished record; with meas_ready low the next ones are dropped whole.
  task automatic run_backpressure();
    logic [31:0] drops;
    logic [31:0] later;
    int held_cycles;
    u_records.allow_drops = 1'b1;
    u_records.ready_mode = u_records.READY_HELD_LOW;
    start_case("backpressure");
    drops = 0;
    while (drops == 0 && block_time < case_last_block - 8) begin
      core_cycles(512);
      reg_read(PART_MEAS_DROP, drops);
    end
    if (drops == 0) begin
      fail("no record was dropped with meas_ready low");
    end
    if (meas_valid !== 1'b1) begin
      fail("no record held with meas_ready low");
    end
    core_cycles(2 * block_cycles);
    reg_read(PART_MEAS_DROP, later);
    if (later <= drops) begin
      fail($sformatf("MEAS_DROP stayed at %0d over two more blocks with meas_ready low", drops));
    end
    $display("BACKPRESSURE %0d records dropped before meas_ready rose", later);
    end_case_at(block_time + 8);
    u_records.ready_mode = u_records.READY_RANDOM;
    u_records.ready_percent = 50;
    finish_case(1'b1);
    reg_read(PART_MEAS_DROP, drops);
    if (longint'(drops) != u_records.skipped + u_records.outstanding()) begin
      fail($sformatf("MEAS_DROP %0d, records missing %0d", drops, u_records.skipped + u_records.outstanding()));
    end
    if (u_records.matched == 0) begin
      fail("no record came after meas_ready rose");
    end
    check_final_counts(1'b1);
  endtask

  // DESKEW
  // The lane joins a grid that another lane set 8,160 blocks earlier, so that the block number
  // passes 8,192 at the case's start. Measurements at several phases and a strobe that restarts one,
  // a load that lands in the middle of a word, and the lane returning from reset onto the grid
  // follow; the tracking case then shows by its records that every sample sits at its global time.
  task automatic measure_once(input int after_cycles);
    int seen;
    seen = positions_seen;
    send_strobe();
    if (after_cycles > 0) begin
      core_cycles(after_cycles);
      send_strobe();
    end
    while (positions_seen == seen && core_edges - strobe_edge < 2 * block_cycles) begin
      @(posedge core_clk);
    end
    if (positions_seen == seen) begin
      fail("no lane_phase_valid after a strobe");
    end else if (core_edges - strobe_edge < block_cycles - 8) begin
      fail($sformatf("lane_phase_valid %0d cycles after the last strobe, before a whole measurement",
                     core_edges - strobe_edge));
    end
  endtask

  task automatic lane_reset_pulse(input real extra_periods);
    @(posedge lane_clk);
    #(lane_period / 2.0);
    u_front_ends.assert_reset(part);
    #((real'(LANE_RESET_PERIODS) + extra_periods) * lane_period);
    u_front_ends.release_reset(part);
  endtask

  task automatic run_deskew();
    int reload_block;
    strobes_on = 1'b0;
    grid_age = 8160;
    load_case("tracking");
    watchdog_ns = 4.0e6;
    power_on();
    strobe_period = 4096;
    measure_checks_on = 1'b1;
    auto_align = 1'b1;
    bring_lane_up();
    wait_aligned(4 * FIRST_STROBE_CYCLES + 4 * block_cycles);
    strobes_on = 1'b0;

    // POSITIONS AT SEVERAL PHASES
    for (int round = 0; round < 6; round++) begin
      core_cycles(100 + next_random(700));
      measure_once(round % 2 == 1 ? 200 + next_random(2000) : 0);
    end

    // LOAD IN THE MIDDLE OF A WORD
    @(posedge word_ready);
    core_cycles(3 + next_random(12));
    reload_block = grid_block_now() + 2;
    load_deskew(32'(grid_origin - lane_origin()) + (32'(reload_block) << 10), 32'(reload_block));
    $display("RELOAD at block %0d for block %0d", grid_block_now(), reload_block);

    // RETURN FROM A LANE RESET ONTO THE GRID
    core_cycles(block_cycles);
    lane_reset_pulse(random_real() * 4.0);
    strobes_on = 1'b0;
    core_cycles(2);
    start_strobes();
    wait_aligned(FIRST_STROBE_CYCLES + 2 * block_cycles);
    strobes_on = 1'b0;
    for (int round = 0; round < 2; round++) begin
      measure_once(0);
    end
    expect_read(PART_STATUS, 32'h7, 32'hF, "PART_STATUS after the return");
    reg_write(PART_STATUS, 32'h4);
    expect_read(PART_STATUS, 32'h3, 32'hF, "PART_STATUS after clearing lane lost");
    $display("DESKEW %0d positions checked, largest difference %0.4f sample", positions_checked, worst_position_error);
    if (positions_checked < 8) begin
      fail($sformatf("only %0d lane positions checked", positions_checked));
    end

    // TRACKING ON THE GRID
    load_aiding();
    run_setup();
    end_case_at(case_start_block + 90);
    finish_case();
    check_final_counts(1'b0);
  endtask

  // LANE RESET
  task automatic run_lane_reset();
    bit [15:0] channels;
    int block_before;
    int restart_block;
    int restart_channel;
    logic [31:0] control;
    u_records.ready_mode = u_records.READY_RANDOM;
    u_records.ready_percent = 90;
    start_case("workload");
    channels = case_channels();
    end_case_at(case_start_block + 70);
    for (int round = 0; round < 2; round++) begin
      wait_for_block(case_start_block + 42 + 12 * round);
      wait_until_ns($realtime + random_real() * 1000.0 * lane_period);
      block_before = grid_block_now();

      // MINIMUM RESET IN MID-BLOCK
      lane_reset_pulse(0.0);
      for (int channel = 0; channel < 16; channel++) begin
        if (channels[channel]) begin
          u_records.stop_channel(16 * part + channel, 32'((block_before - 1) * BLOCK_SAMPLES),
                                 32'((block_before + 3) * BLOCK_SAMPLES));
        end
      end
      $display("LANE RESET at block %0d", block_before);

      // LOST, THEN BACK ON THE GRID
      expect_read(PART_STATUS, 32'h4, 32'h5, "PART_STATUS during the lane's return");
      wait_aligned(2 * FIRST_STROBE_CYCLES + 2 * block_cycles);
      core_cycles(4);
      expect_read(PART_STATUS, 32'h7, 32'hF, "PART_STATUS after the lane reset");
      restart_channel = -1;
      for (int channel = 0; channel < 16; channel++) begin
        if (channels[channel]) begin
          expect_read(channel_offset(channel, CH_CTRL), 32'h20, 32'h33, "CH_CTRL of a lost channel");
          if (restart_channel < 0 || next_random(4) == 0) begin
            restart_channel = channel;
          end
        end
      end
      reg_write(PART_STATUS, 32'h4);
      expect_read(PART_STATUS, 32'h3, 32'hF, "PART_STATUS after clearing lane lost");

      // RESTART ON THE RETURNED LANE
      restart_block = block_time + 3;
      control = case_control(restart_channel);
      u_records.ignore(16 * part + restart_channel);
      reg_write(channel_offset(restart_channel, CH_START_BLOCK), 32'(restart_block));
      reg_write(channel_offset(restart_channel, CH_CTRL), CTRL_START | (control & 32'hC));
      expect_read(channel_offset(restart_channel, CH_CTRL), 32'h1, 32'h33, "CH_CTRL of a re-armed channel");
      wait_processed(restart_block);
      expect_read(channel_offset(restart_channel, CH_CTRL), 32'h2, 32'h33, "CH_CTRL after a restart");
    end
    finish_case();
    check_final_counts(1'b0);
  endtask

  // CORE RESET
  // A request in flight at the reset is lost with the partition's state; every register and channel
  // comes back at its reset value, and the lane returns by itself.
  task automatic reset_in_flight(input int delay_cycles, input bit write);
    logic [31:0] data;
    bit answered;
    fork
      cfg_access(write, write ? PART_IF_RATE : channel_offset(3, CH_START_CODE), 32'h0BAD_0000, data, answered);
      begin
        @(posedge core_clk);
        core_cycles(delay_cycles);
        #(core_period_ns / 4.0);
        assert_core_reset();
      end
    join
    core_cycles(CORE_RESET_CYCLES);
    release_core_reset();
  endtask

  task automatic check_reset_values();
    expect_read(PART_DUMP_LEN, DUMP_LEN_RESET, 32'hFFFF_FFFF, "DUMP_LEN reset");
    expect_read(PART_IF_RATE, 32'h0, 32'hFFFF_FFFF, "IF_RATE reset");
    expect_read(PART_PLL_GAIN, PLL_GAIN_RESET, 32'hFFFF_FFFF, "PLL_GAIN reset");
    expect_read(PART_DLL_GAIN, DLL_GAIN_RESET, 32'hFFFF_FFFF, "DLL_GAIN reset");
    expect_read(PART_WINDOW_MAX, WINDOW_MAX_RESET, 32'hFFFF_FFFF, "WINDOW_MAX reset");
    expect_read(PART_HIST_SPACING, HIST_SPACING_RESET, 32'hFFFF_FFFF, "HIST_SPACING reset");
    expect_read(PART_MEAS_INTERVAL, MEAS_INTERVAL_RESET, 32'hFFFF_FFFF, "MEAS_INTERVAL reset");
    expect_read(PART_SLOPE_THRESHOLD, SLOPE_THRESHOLD_RESET, 32'hFFFF_FFFF, "SLOPE_THRESHOLD reset");
    expect_read(PART_BLOCK_CYCLES, 32'h0, 32'hFFFF_FFFF, "BLOCK_CYCLES reset");
    expect_read(PART_BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT reset");
    expect_read(PART_MEAS_DROP, 32'h0, 32'hFFFF_FFFF, "MEAS_DROP reset");
    for (int channel = 0; channel < 16; channel++) begin
      expect_read(channel_offset(channel, CH_CTRL), 32'h0, 32'hFFFF_FFFF, "CH_CTRL reset");
    end
  endtask

  task automatic run_core_reset();
    int channel;
    int restart_block;
    int first_index;
    logic [31:0] value;
    start_case("workload");
    while (u_records.matched < 6 && block_time < case_last_block) begin
      core_cycles(512);
    end
    if (u_records.matched == 0) begin
      fail("no record came before the core reset");
    end
    for (int key = 0; key < 64; key++) begin
      u_records.release_window(key, 32'h0, 32'hFFFF_FFFF);
      u_records.stopped[key] = 1'b1;
      u_records.stop_time[key] = 32'h0;
    end
    strobes_on = 1'b0;
    for (int round = 0; round < 6; round++) begin
      reset_in_flight(next_random(8), round % 2 == 0);
      if (round == 0) begin
        check_reset_values();
      end
      expect_read(PART_STATUS, 32'h0, 32'hC, "PART_STATUS sticky bits after a core reset with the lane up");
      reg_write(PART_IF_RATE, 32'hA5C3_0F00 + 32'(round));
      expect_read(PART_IF_RATE, 32'hA5C3_0F00 + 32'(round), 32'hFFFF_FFFF, "first write after the core reset");
      core_cycles(40 + next_random(200));
    end

    // CORE AND LANE RESETS TOGETHER, THEN A NEW GRID
    u_front_ends.assert_reset(part);
    core_reset_pulse(CORE_RESET_CYCLES);
    grid_set = 1'b0;
    start_strobes();
    core_cycles(CORE_BEFORE_LANE_CYCLES);
    u_front_ends.release_reset(part);
    wait_aligned(2 * FIRST_STROBE_CYCLES + 2 * block_cycles);
    expect_read(PART_STATUS, 32'h3, 32'hF, "PART_STATUS after the core reset");
    core_cycles(3 * block_cycles);
    for (channel = 0; channel < 16; channel++) begin
      expect_read(channel_offset(channel, CH_CTRL), 32'h0, 32'h3F, "CH_CTRL before configuration");
    end
    if (meas_valid !== 1'b0) begin
      fail("a record after the core reset with no channel running");
    end

    // A CHANNEL CONFIGURED AFTER THE RESET RUNS
    // Bit 15 of HIST_SPACING puts the first history entry 32 s away, so every record must hold none. The
    // channel starts three chips before an epoch, so its first dump closes in the start block.
    channel = 5;
    restart_block = block_time + 3;
    u_records.ignore(16 * part + channel);
    first_index = u_records.received.size();
    reg_write(PART_MEAS_INTERVAL, 32'h1);
    reg_write(PART_HIST_SPACING, 32'h8001);
    write_start_fields(channel, 32'(restart_block));
    reg_write(channel_offset(channel, CH_START_CODE), 32'd1020);
    reg_write(channel_offset(channel, CH_CTRL), CTRL_START);
    wait_processed(restart_block);
    expect_read(channel_offset(channel, CH_CTRL), 32'h2, 32'h33, "CH_CTRL of a channel configured after the reset");
    check_history_count(16 * part + channel, first_index, 2, 32'h8001);
    if (u_records.outstanding() != 0) begin
      fail("expected records left after the core reset");
    end
  endtask

  // Checks the history entries that a channel's records report, from record first_index of the run on.
  task automatic check_history_count(input int key, input int first_index, input int records,
                                     input logic [31:0] spacing);
    longint deadline;
    int seen;
    deadline = core_edges + longint'(records + 1) * 42 * block_cycles;
    seen = 0;
    while (seen < records && core_edges < deadline) begin
      core_cycles(256);
      seen = 0;
      for (int i = first_index; i < u_records.received.size(); i++) begin
        seen += int'(u_records.received[i][255:250]) == key;
      end
    end
    if (seen < records) begin
      fail($sformatf("c%0d made %0d records, expected %0d", key % 16, seen, records));
    end
    seen = 0;
    for (int i = first_index; i < u_records.received.size(); i++) begin
      if (int'(u_records.received[i][255:250]) == key) begin
        seen++;
        if (u_records.received[i][246:241] != 6'd0) begin
          fail($sformatf("record %0d of c%0d holds %0d history entries with HIST_SPACING 0x%0h", seen, key % 16,
                         u_records.received[i][246:241], spacing));
        end
      end
    end
    $display("HISTORY c%0d: %0d records checked with HIST_SPACING 0x%0h", key % 16, seen, spacing);
  endtask

  // REGISTERS
  function automatic logic [31:0] pattern_for(input int index, input logic [31:0] mask);
    logic [63:0] value;
    value = (64'(part) << 40) ^ (64'(index) << 20) ^ 64'h5DEE_CE66_D1CE_4E5B ^ 64'(seed);
    value = value * 64'h9E37_79B9_7F4A_7C15;
    return value[47:16] & mask;
  endfunction

  task automatic run_registers();
    logic [11:0] settings [8];
    logic [31:0] settings_mask [8];
    logic [11:0] fields [8];
    logic [31:0] field_mask [8];
    logic [31:0] value;
    int restart_block;
    settings = '{PART_DUMP_LEN, PART_IF_RATE, PART_PLL_GAIN, PART_DLL_GAIN, PART_WINDOW_MAX, PART_HIST_SPACING,
               PART_MEAS_INTERVAL, PART_SLOPE_THRESHOLD};
    settings_mask = '{32'h1F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'h1_FFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF_FFFF};
    fields = '{CH_START_BLOCK, CH_START_CARR_PHASE, CH_START_CODE_FRAC, CH_START_CODE, CH_START_LFSR, CH_EPOCH_LFSR,
               CH_START_CARR_RATE, CH_START_CODE_RATE};
    field_mask = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h001F_3FFF, 32'h1FFF_1FFF, 32'h1FFF, 32'hFFFF_FFFF,
                   32'hFFFF_FFFF};
    watchdog_ns = 2.0e6;
    power_on();
    check_reset_values();
    expect_read(PART_STATUS, 32'h0, 32'hFFFF_FFFF, "PART_STATUS with the lane in reset");

    // SETTINGS AND START FIELDS, EVERY BIT BOTH WAYS
    for (int pass = 0; pass < 2; pass++) begin
      foreach (settings[i]) begin
        value = pattern_for(i + 100 * pass, settings_mask[i]);
        reg_write(settings[i], pass == 0 ? value : ~value);
      end
      for (int channel = 0; channel < 16; channel++) begin
        foreach (fields[i]) begin
          value = pattern_for(16 * channel + i + 8 + 1000 * pass, 32'hFFFF_FFFF);
          reg_write(channel_offset(channel, fields[i]), pass == 0 ? value : ~value);
        end
      end
      foreach (settings[i]) begin
        value = pattern_for(i + 100 * pass, settings_mask[i]);
        expect_read(settings[i], (pass == 0 ? value : ~value) & settings_mask[i], 32'hFFFF_FFFF,
                    $sformatf("setting 0x%03h", settings[i]));
      end
      for (int channel = 0; channel < 16; channel++) begin
        foreach (fields[i]) begin
          value = pattern_for(16 * channel + i + 8 + 1000 * pass, 32'hFFFF_FFFF);
          expect_read(channel_offset(channel, fields[i]), (pass == 0 ? value : ~value) & field_mask[i], 32'hFFFF_FFFF,
                      $sformatf("start field 0x%02h of channel %0d", fields[i], channel));
        end
      end
    end

    // CONTROL: BAND AND PILOT KEPT PER CHANNEL, STOP TO AN IDLE CHANNEL
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < 16; step++) begin
        int channel;
        channel = pass == 0 ? step : 15 - step;
        reg_write(channel_offset(channel, CH_CTRL), ((channel + pass) % 3 == 1) ? 32'hC : ((channel + pass) % 3 == 2) ? 32'h4 : 32'h8);
      end
      for (int channel = 0; channel < 16; channel++) begin
        expect_read(channel_offset(channel, CH_CTRL), ((channel + pass) % 3 == 1) ? 32'hC : ((channel + pass) % 3 == 2) ? 32'h4 : 32'h8,
                    32'hFFFF_FFFF, $sformatf("band and pilot of channel %0d", channel));
      end
    end
    reg_write(channel_offset(9, CH_CTRL), CTRL_STOP);
    expect_read(channel_offset(9, CH_CTRL), 32'h0, 32'h33, "CH_CTRL after a STOP to an idle channel");

    // START FIELDS WHILE THE CORRELATOR RUNS
    auto_align = 1'b1;
    bring_lane_up();
    wait_aligned(4 * FIRST_STROBE_CYCLES + 4 * block_cycles);
    expect_read(PART_STATUS, 32'h3, 32'hF, "PART_STATUS with the lane up");
    restart_block = block_time + 2;
    for (int channel = 0; channel < 4; channel++) begin
      write_start_fields(channel, 32'(restart_block));
      reg_write(channel_offset(channel, CH_CTRL), CTRL_START | (channel[0] ? 32'h4 : 32'h0));
    end
    wait_processed(restart_block);
    for (int round = 0; round < 40; round++) begin
      int channel;
      channel = 4 + next_random(12);
      value = pattern_for(round + 5000, 32'hFFFF_FFFF);
      reg_write(channel_offset(channel, CH_START_CARR_RATE), value);
      expect_read(channel_offset(channel, CH_START_CARR_RATE), value, 32'hFFFF_FFFF, "start field while running");
      expect_read(channel_offset(round % 4, CH_CTRL), (round % 2 == 1) ? 32'h6 : 32'h2, 32'h3F, "running channel");
    end

    // START WHILE A BLOCK'S LAST WORD WAITS FOR ITS RELEASE
    // The block is not written, so the correlator has not reached it and the start is in time.
    restart_block = block_time + 2;
    write_start_fields(12, 32'(restart_block));
    while (released_since_load < longint'(restart_block - load_block) * 128 + 127) begin
      @(posedge core_clk);
    end
    hold_releases = 1'b1;
    while (release_due.size() == 0) begin
      @(posedge core_clk);
    end
    reg_write(channel_offset(12, CH_CTRL), CTRL_START);
    core_cycles(4);
    hold_releases = 1'b0;
    wait_processed(restart_block);
    expect_read(channel_offset(12, CH_CTRL), 32'h2, 32'h13, "CH_CTRL of a channel started before its block was released");

    // STATUS AND COUNTERS
    reg_read(PART_BLOCK_CYCLES, value);
    if (value < 5 * 128 || value > 5 * 200 + 64) begin
      fail($sformatf("BLOCK_CYCLES %0d with five channels", value));
    end
    reg_write(PART_BLOCK_CYCLES, 32'h0);
    expect_read(PART_BLOCK_CYCLES, 32'h0, 32'hFFFF_FFFF, "BLOCK_CYCLES after its clearing write");
    wait_processed(block_time + 1);
    reg_read(PART_BLOCK_CYCLES, value);
    if (value == 0) begin
      fail("BLOCK_CYCLES stays 0 after a block");
    end
    check_block_count("registers");
    for (int channel = 0; channel < 4; channel++) begin
      reg_write(channel_offset(channel, CH_CTRL), CTRL_START | CTRL_STOP);
    end
    reg_write(channel_offset(12, CH_CTRL), CTRL_STOP);
    wait_processed(block_time + 1);
    expect_read(channel_offset(12, CH_CTRL), 32'h0, 32'h33, "CH_CTRL after STOP");
    for (int channel = 0; channel < 4; channel++) begin
      expect_read(channel_offset(channel, CH_CTRL), 32'h0, 32'h33, "CH_CTRL after START with STOP");
    end
    reg_write(PART_STATUS, 32'hF);
    expect_read(PART_STATUS, 32'h3, 32'hFFFF_FFFF, "PART_STATUS after W1C");
    $display("REGISTERS %0d requests, longest answer %0d cycles", cfg_requests, cfg_longest);
  endtask

  // SPEED GRADE
  task automatic take_grade();
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("ERROR: no +period_ns given");
      $display("BENCH FAIL");
      $fatal(1, "the core period must be given");
    end
    if (grade_of_period(core_period_ns) < 0) begin
      $display("ERROR: core period %0.3f ns is in no speed grade", core_period_ns);
      $display("BENCH FAIL");
      $fatal(1, "no speed grade has a %0.3f ns core period", core_period_ns);
    end
    block_cycles = block_cycles_at(core_period_ns);
  endtask

  // RUN SELECTION
  // Resets start released, so that the power-on reset is an edge even from a random start state.
  initial begin
    core_rst_n = 1'b1;
    reset_seen = 1'b0;
    epoch_strobe = 1'b0;
    dsk_load = 1'b0;
    dsk_base = 32'h0;
    dsk_block = 32'h0;
    word_release = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 12'h0;
    cfg_wdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    finished = 1'b0;
    clocks_running = 1'b0;
    cfg_busy = 1'b0;
    cfg_answered = 1'b0;
    cfg_answer = 32'h0;
    cfg_requests = 0;
    cfg_longest = 0;
    strobe_period = 4096;
    strobes_on = 1'b0;
    strobe_edge = 0;
    strobe_ns = 0.0;
    strobe_lane_up = 1'b0;
    measure_checks_on = 1'b0;
    calibrated = 1'b0;
    position_offset = 0.0;
    worst_position_error = 0.0;
    positions_checked = 0;
    positions_seen = 0;
    auto_align = 1'b0;
    aligned = 1'b0;
    grid_set = 1'b0;
    grid_origin = 0;
    grid_zero_ns = 0.0;
    grid_age = 0;
    hold_releases = 1'b0;
    release_latency_min = 3;
    release_latency_max = 3;
    words_released = 0;
    released_since_load = 0;
    blocks_written = 0;
    block_time = 0;
    load_block = 0;
    pending_limit = 4;
    for (int channel = 0; channel < 16; channel++) begin
      channel_written[channel] = 1'b0;
      channel_control[channel] = 32'h0;
      channel_start[channel] = 32'h0;
      channel_late[channel] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("part=%d", part)) begin
      part = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ppm=%f", ppm)) begin
      ppm = 100.0;
    end
    take_grade();
    if (part < 0 || part > 3) begin
      fail($sformatf("partition %0d does not exist", part));
      finish_run();
    end
    random_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'd1;
    #(1.0);
    u_records.seed(64'(seed));
    u_aid.seed(64'(seed));
    $display("RUN test=%s part=%0d seed=%0d ppm=%0.1f core period %0.3f ns, block %0d cycles", test_name, part, seed,
             ppm, core_period_ns, block_cycles);
    case (test_name)
      "workload": run_workload();
      "tracking": run_tracking();
      "history": run_history();
      "start": run_start("start");
      "start_fields": run_start("start_fields");
      "backpressure": run_backpressure();
      "deskew": run_deskew();
      "lane_reset": run_lane_reset();
      "core_reset": run_core_reset();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
