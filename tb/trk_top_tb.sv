// Self-checking top-level testbench of trk_top; +test selects the run.
module trk_top_tb;
  import trk_tb_pkg::*;

`ifndef GRADE_133
  // The 117.6 MHz product is revision B; the package keeps revision A's identity for the 133.3 MHz grade
  localparam logic [31:0] ID_VALUE = 32'h54524B02;
`endif

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        axi_clk;
  logic        axi_rst_n;
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [15:0] lane_data;
  logic        aid_valid;
  logic        aid_ready;
  logic [63:0] aid_data;
  logic        meas_valid;
  logic        meas_ready;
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
  logic        scan_en;
  logic        test_mode;
  logic [22:0] scan_in;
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
    .aid_valid     (aid_valid),
    .aid_ready     (aid_ready),
    .aid_data      (aid_data),
    .meas_valid    (meas_valid),
    .meas_ready    (meas_ready),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // STIMULUS AND CHECKERS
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

  axi_checker u_axi_checker (
    .axi_clk    (axi_clk),
    .axi_rst_n  (axi_rst_n),
    .core_rst_n (core_rst_n),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .bresp      (s_axi_bresp),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp)
  );

  aid_driver u_aid (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .aid_valid  (aid_valid),
    .aid_ready  (aid_ready),
    .aid_data   (aid_data)
  );

  record_checker u_records (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .meas_valid (meas_valid),
    .meas_ready (meas_ready),
    .meas_data  (meas_data)
  );

  // RUN SETTINGS
  string test_name;
  int seed;
  string test_list;                        // +test: one test, or several separated by commas
  string seed_list;                        // +seed: one seed for each test
  string tests [$];
  string seeds [$];
  real ppm;
  real core_period_ns;
  int block_cycles;                        // core cycles in a block at +100 ppm
  logic [31:0] epoch_period_reset;         // the grade's EPOCH_PERIOD reset value
  real lane_period;
  int errors;
  real watchdog_ns;
  bit finished;                            // set once the verdict is printed; every caller stops there
  longint unsigned random_state;

  // CLOCKS
  // Edges are placed from the start time, so rounding to the time precision never accumulates.
  bit clocks_running;
  longint core_edges;
  logic axi_drive;

  assign axi_drive = axi_clk && !core_clk;

  initial begin
    real start_ns;
    real rise_ns;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    core_edges = 0;
    wait (clocks_running);
    start_ns = $realtime;
    u_front_ends.share_core_edges(start_ns, core_period_ns / 2.0);
    forever begin
      rise_ns = start_ns + core_period_ns * (real'(core_edges) + 0.5);
      #(rise_ns - $realtime);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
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
    total = errors + u_axi_checker.errors + u_records.errors + u_aid.errors + u_axi.timeouts;
    if (u_front_ends.exhausted > 0) begin
      $display("ERROR: lane data ran out %0d times", u_front_ends.exhausted);
      total++;
    end
    $display("SUMMARY test=%s seed=%s time_us=%0.1f bench_errors=%0d axi_errors=%0d record_errors=%0d aid_errors=%0d records=%0d",
             test_list, seed_list, $realtime / 1000.0, errors, u_axi_checker.errors, u_records.errors, u_aid.errors,
             u_records.received.size());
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

  task automatic axi_cycles(input int count);
    repeat (count) @(posedge axi_clk);
  endtask

  task automatic wait_until_ns(input real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  // Moves a quarter core period past the next rising core edge, away from every core and AXI edge.
  task automatic between_edges();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
  endtask

  task automatic pulse_axi_reset(input int cycles);
    axi_rst_n = 1'b0;
    axi_cycles(cycles);
    #(core_period_ns / 4.0);
    axi_rst_n = 1'b1;
  endtask

  task automatic power_on(input bit start_lanes);
    u_front_ends.configure(64'(seed), ppm);
    lane_period = u_front_ends.period_ns;
    clocks_running = 1'b1;
    core_cycles(4);
    between_edges();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES + 2);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    if (start_lanes) begin
      for (int lane = 0; lane < 4; lane++) begin
        u_front_ends.start_clock(lane, $realtime + 5.0 + lane_period * random_real());
      end
    end
    core_cycles(2);
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] resp;
    bit abandoned;
    u_axi.write_access(address, data, 4'hF, 0, resp, abandoned);
    if (abandoned || resp !== RESP_OKAY) begin
      fail($sformatf("write 0x%08h to 0x%04h answered %s%s", data, address, resp_name(resp),
                     abandoned ? " (abandoned)" : ""));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    bit abandoned;
    u_axi.read_access(address, data, resp, abandoned);
    if (abandoned || resp !== RESP_OKAY) begin
      fail($sformatf("read of 0x%04h answered %s%s", address, resp_name(resp), abandoned ? " (abandoned)" : ""));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s at 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, value, mask));
    end
  endtask

  // A reset value of the other grade means that the RTL was built for a core period other than the one given.
  task automatic expect_epoch_period_reset(input string what);
    logic [31:0] value;
    int grade;
    reg_read(REG_EPOCH_PERIOD, value);
    if (value !== epoch_period_reset) begin
      grade = grade_of_epoch_period(value);
      fail($sformatf("%s reads %0d, expected %0d at a %0.3f ns core period%s", what, value, epoch_period_reset,
                     core_period_ns,
                     grade < 0 ? "" : $sformatf(" (the RTL's grade is %0.3f ns)", grade_period_ns(grade))));
    end
  endtask

  task automatic expect_write_resp(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   input logic [1:0] expected, input string what);
    logic [1:0] resp;
    bit abandoned;
    u_axi.write_access(address, data, strobe, 0, resp, abandoned);
    if (abandoned || resp !== expected) begin
      fail($sformatf("%s: write to 0x%04h strobe %h answered %s, expected %s", what, address, strobe,
                     resp_name(resp), resp_name(expected)));
    end
  endtask

  task automatic expect_read_resp(input logic [15:0] address, input logic [1:0] expected, input string what);
    logic [1:0] resp;
    logic [31:0] data;
    bit abandoned;
    u_axi.read_access(address, data, resp, abandoned);
    if (abandoned || resp !== expected) begin
      fail($sformatf("%s: read of 0x%04h answered %s, expected %s", what, address, resp_name(resp),
                     resp_name(expected)));
    end
  endtask

  // LANES
  task automatic set_phases(input real fractions [4], input bit [3:0] lanes, input int reference);
    real shift;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane] && lane != reference) begin
        shift = u_front_ends.phase_ns(reference, 0.0) - fractions[lane] * lane_period - u_front_ends.phase_ns(lane, 0.0);
        shift = shift - lane_period * $floor(shift / lane_period);
        u_front_ends.shift_phase(lane, shift);
      end
    end
  endtask

  task automatic assert_lanes(input bit [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        u_front_ends.assert_reset(lane);
      end
    end
  endtask

  task automatic release_lanes(input bit [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        u_front_ends.release_reset(lane);
      end
    end
  endtask

  task automatic wait_lane_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_cycles,
                                  output logic [31:0] status);
    longint deadline;
    deadline = core_edges + timeout_cycles;
    forever begin
      reg_read(REG_LANE_STATUS, status);
      if ((status & mask) == (value & mask)) begin
        return;
      end
      if (core_edges > deadline) begin
        fail($sformatf("LANE_STATUS 0x%08h, waited for 0x%08h under mask 0x%08h", status, value, mask));
        return;
      end
      core_cycles(64);
    end
  endtask

  // Waits until exactly the given lanes are aligned and up.
  task automatic wait_aligned(input bit [3:0] lanes, output logic [31:0] status);
    wait_lane_status(32'h0000_00FF, {24'h0, lanes, lanes}, 4 * FIRST_STROBE_CYCLES + 4 * block_cycles, status);
  endtask

  // DESKEW REFERENCE
  real reference_ns;                       // true time of global sample 0
  bit grid_known;
  real worst_fraction_error;
  int deskew_checks;

  // Global sample position of the lane's sample 0, against the reference instant.
  function automatic real lane_offset(input int lane);
    return (reference_ns - u_front_ends.first_time_ns[lane]) / lane_period;
  endfunction

  // Checks LANE_BASE and LANE_FRAC against the edge times at the pins. With whole_known clear, the
  // lanes' sample numbering has no defined origin and only the fraction is compared.
  task automatic check_deskew(input bit [3:0] lanes, input bit whole_known, input string label);
    logic [31:0] base;
    logic [31:0] frac_word;
    real position;
    real difference;
    real fraction;
    real frac;
    real error;
    int residual;
    bit in_band;
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane]) begin
        continue;
      end
      if (!u_front_ends.first_seen[lane]) begin
        fail($sformatf("%s: lane %0d reported aligned before its sample 0", label, lane));
        continue;
      end
      reg_read(REG_LANE_BASE + 16'(4 * lane), base);
      reg_read(REG_LANE_FRAC + 16'(4 * lane), frac_word);
      position = lane_offset(lane);
      frac = real'($signed(frac_word[15:0])) / 65536.0;
      difference = wrap_real(position - real'($signed(base)), 4294967296.0);
      fraction = position - $floor(position);
      in_band = (fraction - 0.5 < TIE_BAND) && (0.5 - fraction < TIE_BAND);
      residual = -int'($floor(difference + 0.5));
      if (whole_known) begin
        error = frac - difference;
        if (!in_band && residual != 0) begin
          fail($sformatf("%s: lane %0d LANE_BASE %0d, nearest sample %0d (residual %0d, fraction %0.4f)", label,
                         lane, $signed(base), $signed(base) - residual, residual, fraction));
        end
        if (in_band && (difference > 0.5 + TIE_BAND || difference < -0.5 - TIE_BAND)) begin
          fail($sformatf("%s: lane %0d LANE_BASE %0d is neither sample beside the tie (position %0.4f)", label,
                         lane, $signed(base), difference));
        end
      end else begin
        error = wrap_real(frac - difference, 1.0);
      end
      if (error > FRACTION_TOLERANCE || error < -FRACTION_TOLERANCE) begin
        fail($sformatf("%s: lane %0d LANE_FRAC %0d is %0.4f sample from the true fraction %0.4f", label, lane,
                       $signed(frac_word[15:0]), error, difference));
      end
      if (frac_word[31:16] != 16'h0 && frac_word[31:16] != 16'hFFFF) begin
        fail($sformatf("%s: lane %0d LANE_FRAC upper half 0x%04h", label, lane, frac_word[31:16]));
      end
      if (error < 0.0) begin
        error = -error;
      end
      if (error > worst_fraction_error) begin
        worst_fraction_error = error;
      end
      deskew_checks++;
      $display("DESKEW %s lane %0d fraction %0.4f base %0d frac %0d residual %0d%s error %0.4f", label, lane,
               fraction, $signed(base), $signed(frac_word[15:0]), whole_known ? residual : 0,
               in_band ? " (tie band)" : "", error);
    end
  endtask

  // Sets the grid from the first alignment, whose reference lane has base 0 and fraction 0.
  task automatic take_grid(input logic [31:0] status, input int expected_reference);
    if (!status[10]) begin
      fail($sformatf("LANE_STATUS 0x%08h has no grid after alignment", status));
    end
    if (int'(status[9:8]) != expected_reference) begin
      fail($sformatf("reference lane %0d, expected lane %0d", status[9:8], expected_reference));
    end
    reference_ns = u_front_ends.first_time_ns[expected_reference];
    grid_known = 1'b1;
  endtask

  // Checks that BLOCK_TIME follows the true time of the reference grid.
  task automatic check_block_time(input string label);
    logic [31:0] block;
    real global_sample;
    longint newest;
    longint oldest;
    global_sample = ($realtime - reference_ns) / lane_period;
    reg_read(REG_BLOCK_TIME, block);
    newest = longint'($floor((($realtime - reference_ns) / lane_period) / 1024.0));
    oldest = longint'($floor((global_sample - 160.0) / 1024.0));
    if (longint'(block) < oldest || longint'(block) > newest) begin
      fail($sformatf("%s: BLOCK_TIME %0d, expected %0d to %0d from the lane edges", label, block, oldest, newest));
    end
  endtask

  // CASE FILES
  string case_path;
  int case_start_block;
  int case_last_block;
  int case_records;
  int case_end_block;                      // last block the run goes to, at most the case's own
  int case_lane_blocks;                    // blocks after which the lane signals repeat; -1 for never
  bit [3:0] case_lanes;                    // lanes that the case brings up
  logic [15:0] setup_address [$];
  logic [31:0] setup_data [$];
  logic [63:0] aiding_words [$];
  // A set-up line with address 0xFFFF waits until BLOCK_TIME reaches its data, so the writes after it
  // land while the correlator is on the block before.
  localparam logic [15:0] TIMED_WRITE = 16'hFFFF;
  int aid_change_block;                    // -1 when the case changes no aiding rate
  int aid_change_deadline;
  logic [63:0] aid_change_words [$];
  bit channel_written [64];
  logic [31:0] channel_control [64];
  logic [31:0] channel_start [64];
  bit channel_late [64];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Splits a comma-separated plusargs value into its items.
  function automatic void split_list(input string text, output string items [$]);
    int first;
    items.delete();
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > first) begin
          items.push_back(text.substr(first, i - 1));
        end
        first = i + 1;
      end
    end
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
      if ($sscanf(line, "%s %s", name, value) != 2) begin
        continue;
      end
      if (name == "start_block" || name == "start") begin
        case_start_block = parse_number(value);
      end else if (name == "last_block" || name == "last") begin
        case_last_block = parse_number(value);
      end else if (name == "records" || name == "record_count") begin
        case_records = parse_number(value);
      end else if (name == "aid_change_block") begin
        aid_change_block = parse_number(value);
      end else if (name == "aid_change_deadline") begin
        aid_change_deadline = parse_number(value);
      end else if (name == "lane_blocks") begin
        case_lane_blocks = parse_number(value);
      end else if (name == "lanes") begin
        case_lanes = 4'(parse_number(value));
      end
    end
    $fclose(handle);
    ok = case_start_block >= 0 && case_last_block >= 0 && case_records >= 0;
  endtask

  task automatic read_setup(input string path, output int count);
    logic [32:0] fields [16384];
    for (int i = 0; i < 16384; i++) begin
      fields[i] = 33'h1_0000_0000;
    end
    $readmemh(path, fields);
    count = 0;
    while (2 * count + 1 < 16384 && !fields[2 * count][32] && !fields[2 * count + 1][32]) begin
      setup_address.push_back(fields[2 * count][15:0]);
      setup_data.push_back(fields[2 * count + 1][31:0]);
      count++;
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
      words.push_back(lines[count][63:0]);
      count++;
    end
  endtask

  // Loads tests/cases/NAME and the lane signals common to all cases; a missing or short file fails the run.
  // NAME may list several cases, separated by commas, that run at once: they must bring up different
  // lanes and share their start, last and repeat blocks, and their set-ups, aiding words and records
  // are taken together.
  task automatic load_case(input string names);
    string files [4];
    string cases [$];
    int lines;
    int count;
    bit ok;
    longint needed_words;
    int first_start_block;
    int first_last_block;
    int first_lane_blocks;
    bit [3:0] lanes;
    int records;
    split_list(names, cases);
    if (cases.size() == 0) begin
      fail("no case named");
      finish_run();
    end
    foreach (cases[c]) begin
      files = '{"setup.hex", "aiding.hex", "records.hex", "run.txt"};
      foreach (files[i]) begin
        if (!file_exists({"tests/cases/", cases[c], "/", files[i]})) begin
          fail($sformatf("case file tests/cases/%s/%s is missing", cases[c], files[i]));
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (!file_exists($sformatf("tests/cases/sky/lane%0d.hex", lane))) begin
        fail($sformatf("lane signal tests/cases/sky/lane%0d.hex is missing", lane));
      end
    end
    if (errors > 0) begin
      finish_run();
    end
    lanes = 4'h0;
    records = 0;
    setup_address.delete();
    setup_data.delete();
    aiding_words.delete();
    aid_change_words.delete();
    foreach (cases[c]) begin
      case_path = {"tests/cases/", cases[c], "/"};
      read_run_file({case_path, "run.txt"}, ok);
      if (!ok) begin
        fail($sformatf("%srun.txt lacks start_block, last_block or records", case_path));
        finish_run();
      end
      if (c == 0) begin
        first_start_block = case_start_block;
        first_last_block = case_last_block;
        first_lane_blocks = case_lane_blocks;
      end else if (case_start_block != first_start_block || case_last_block != first_last_block
                   || case_lane_blocks != first_lane_blocks || (lanes & case_lanes) != 4'h0
                   || aid_change_block >= 0) begin
        fail($sformatf("case %s cannot run beside %s: other blocks, a shared lane or an aiding change", cases[c],
                       cases[0]));
        finish_run();
      end
      lanes = lanes | case_lanes;
      records = records + case_records;
      u_records.load({case_path, "records.hex"}, count);
      if (count != case_records) begin
        fail($sformatf("%srecords.hex holds %0d records, run.txt says %0d", case_path, count, case_records));
      end
      read_setup({case_path, "setup.hex"}, count);
      if (count == 0) begin
        fail($sformatf("%ssetup.hex holds no register writes", case_path));
      end
      read_aiding({case_path, "aiding.hex"}, aiding_words);
    end
    case_lanes = lanes;
    case_records = records;
    if (cases.size() > 1) begin
      foreach (setup_address[i]) begin
        if (setup_address[i] == TIMED_WRITE) begin
          fail("cases that run at once cannot hold timed writes");
        end
      end
    end
    needed_words = (longint'(case_last_block) + 2) * 128;
    u_front_ends.repeat_samples = 0;
    if (case_lane_blocks > 0) begin
      needed_words = longint'(case_lane_blocks) * 128;
      u_front_ends.repeat_samples = needed_words * 8;
    end
    u_front_ends.needed_samples = needed_words * 8;
    for (int lane = 0; lane < 4; lane++) begin
      u_front_ends.load_sky(lane, $sformatf("tests/cases/sky/lane%0d.hex", lane), lines);
      if (longint'(lines) < needed_words) begin
        fail($sformatf("lane%0d.hex holds %0d words, the case needs %0d", lane, lines, needed_words));
      end
    end
    if (aid_change_block >= 0) begin
      if (!file_exists({case_path, "aid_change.hex"})) begin
        fail($sformatf("case file %said_change.hex is missing", case_path));
      end
      read_aiding({case_path, "aid_change.hex"}, aid_change_words);
      if (aid_change_words.size() == 0 || aid_change_deadline <= aid_change_block) begin
        fail($sformatf("%s: aiding change without words or with deadline %0d before block %0d", case_path,
                       aid_change_deadline, aid_change_block));
      end
    end
    u_records.case_end_time = 32'((case_last_block + 1) * BLOCK_SAMPLES);
    case_end_block = case_last_block;
    $display("CASE %s lanes 0x%0h start block %0d last block %0d records %0d setup writes %0d aiding words %0d",
             names, case_lanes, case_start_block, case_last_block, case_records, setup_address.size(),
             aiding_words.size());
    if (errors > 0) begin
      finish_run();
    end
  endtask

  // Brings the case's lanes up together with equal phases, so every lane's base is 0, then aids and sets up.
  // Lanes that an earlier test of the run released go back into reset and number their samples from 0
  // again, and lanes already running take their first rise together, after the one each waits for.
  task automatic start_case(input string name);
    logic [31:0] status;
    logic [31:0] block;
    real first_rise_ns;
    int first_timed;
    int reference;
    for (int lane = 0; lane < 4; lane++) begin
      u_front_ends.restart_stream(lane);
    end
    for (int key = 0; key < 64; key++) begin
      channel_written[key] = 1'b0;
      channel_late[key] = 1'b0;
    end
    load_case(name);
    watchdog_ns = $realtime + (real'(case_last_block) + 30.0) * 1024.0 * lane_period_ns(ppm) + 2.0e5;
    power_on(1'b0);
    reference = -1;
    first_rise_ns = $realtime + 11.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (case_lanes[lane] && u_front_ends.running[lane] && u_front_ends.next_rise_ns[lane] > first_rise_ns) begin
        first_rise_ns = u_front_ends.next_rise_ns[lane];
      end
    end
    for (int lane = 3; lane >= 0; lane--) begin
      if (case_lanes[lane]) begin
        u_front_ends.start_clock(lane, first_rise_ns);
        reference = lane;
      end
    end
    if (reference < 0) begin
      fail($sformatf("%srun.txt brings no lane up", case_path));
      finish_run();
    end
    core_cycles(CORE_BEFORE_LANE_CYCLES + 8);
    release_lanes(case_lanes);
    wait_aligned(case_lanes, status);
    take_grid(status, reference);
    check_deskew(case_lanes, 1'b1, "case");
    foreach (aiding_words[i]) begin
      u_aid.send(aiding_words[i]);
    end
    u_aid.wait_idle();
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
    reg_read(REG_BLOCK_TIME, block);
    $display("SETUP done at block %0d, start block %0d", block, case_start_block);
    if (int'(block) >= case_start_block) begin
      fail($sformatf("set-up ended at block %0d, not before the start block %0d", block, case_start_block));
    end
    expect_read(REG_AID_COUNT, 32'(aiding_words.size()), 32'hFFFF_FFFF, "AID_COUNT");
    if (first_timed < setup_address.size()) begin
      fork
        timed_writes(first_timed);
      join_none
    end
  endtask

  task automatic setup_write(input logic [15:0] address, input logic [31:0] data, input int barrier);
    int partition;
    int offset;
    int key;
    reg_write(address, data);
    partition = int'(address[15:12]) - 1;
    offset = int'(address[11:0]);
    if (partition < 0 || partition > 3 || offset < 'h400 || offset >= 'h800) begin
      return;
    end
    key = 16 * partition + (offset - 'h400) / 'h40;
    if (offset % 'h40 == int'(CH_START_BLOCK)) begin
      channel_start[key] = data;
    end
    if (offset % 'h40 == int'(CH_CTRL)) begin
      channel_written[key] = 1'b1;
      channel_control[key] = data;
      channel_late[key] = data[0] && !data[1] && barrier > 0 && int'(channel_start[key]) < barrier;
    end
  endtask

  // The writes after a timed line follow it as soon as BLOCK_TIME reaches its block.
  task automatic timed_writes(input int first);
    logic [31:0] block;
    int barrier;
    barrier = 0;
    for (int i = first; i < setup_address.size(); i++) begin
      if (setup_address[i] != TIMED_WRITE) begin
        setup_write(setup_address[i], setup_data[i], barrier);
        continue;
      end
      barrier = int'(setup_data[i]);
      wait_until_ns(sample_time_ns((longint'(barrier) - 1) * BLOCK_SAMPLES));
      do begin
        reg_read(REG_BLOCK_TIME, block);
      end while (int'(block) < barrier);
      $display("TIMED writes from block %0d", block);
    end
  endtask

  // Time at which global sample g is on the reference lane's pins.
  function automatic real sample_time_ns(input longint global_sample);
    return reference_ns + real'(global_sample) * lane_period;
  endfunction

  // Runs to the case's last block, then drains the expected records.
  task automatic finish_case(input bit drops_allowed = 1'b0);
    real drain_end;
    int blocks;
    blocks = 0;
    while ($realtime < sample_time_ns(longint'(case_end_block + 2) * BLOCK_SAMPLES)) begin
      wait_until_ns($realtime + 8.0 * 1024.0 * lane_period);
      check_block_time("running");
      blocks += 8;
    end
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

  // Start fields of a channel that the case does not use.
  task automatic write_start_fields(input int partition, input int channel, input logic [31:0] start_block);
    reg_write(channel_address(partition, channel, CH_START_BLOCK), start_block);
    reg_write(channel_address(partition, channel, CH_START_CARR_PHASE), 32'h1234_5678);
    reg_write(channel_address(partition, channel, CH_START_CODE_FRAC), 32'h8000_0000);
    reg_write(channel_address(partition, channel, CH_START_CODE), 32'h0000_0011);
    reg_write(channel_address(partition, channel, CH_START_LFSR), 32'h03FF_03FF);
    reg_write(channel_address(partition, channel, CH_EPOCH_LFSR), 32'h0000_0155);
    reg_write(channel_address(partition, channel, CH_START_CARR_RATE), 32'h0100_0000);
    reg_write(channel_address(partition, channel, CH_START_CODE_RATE), 32'h0666_6666);
  endtask

  // Keys of channels that the case starts, from its CH_CTRL writes.
  function automatic bit [63:0] case_channels();
    bit [63:0] keys;
    int partition;
    int offset;
    keys = '0;
    foreach (setup_address[i]) begin
      partition = int'(setup_address[i][15:12]) - 1;
      offset = int'(setup_address[i][11:0]);
      if (partition >= 0 && partition < 4 && offset >= 'h400 && offset < 'h800 && offset % 'h40 == 0
          && setup_data[i][0]) begin
        keys[16 * partition + (offset - 'h400) / 'h40] = 1'b1;
      end
    end
    return keys;
  endfunction

  function automatic int free_channel(input int partition);
    bit [63:0] keys;
    keys = case_channels();
    for (int channel = 15; channel >= 0; channel--) begin
      if (!keys[16 * partition + channel]) begin
        return channel;
      end
    end
    return -1;
  endfunction

  // CASE CHANNELS
  function automatic logic [31:0] case_control(input int partition, input int channel);
    logic [31:0] control;
    control = 32'h0;
    foreach (setup_address[i]) begin
      if (setup_address[i] == channel_address(partition, channel, CH_CTRL) && setup_data[i][0]) begin
        control = setup_data[i];
      end
    end
    return control;
  endfunction

  task automatic wait_for_block(input int block);
    wait_until_ns(sample_time_ns(longint'(block) * BLOCK_SAMPLES));
  endtask

  task automatic read_block_time(output int block);
    logic [31:0] value;
    reg_read(REG_BLOCK_TIME, value);
    block = int'(value);
  endtask

  task automatic check_final_counts(input bit drops_allowed);
    logic [31:0] value;
    logic [31:0] drops;
    drops = 0;
    for (int partition = 0; partition < 4; partition++) begin
      reg_read(part_address(partition, PART_MEAS_DROP), value);
      drops += value;
      expect_read(part_address(partition, PART_STATUS), case_lanes[partition] ? 32'h3 : 32'h0, 32'hF,
                  "PART_STATUS at the end");
    end
    if (!drops_allowed && drops != 0) begin
      fail($sformatf("%0d records dropped with the collector draining", drops));
    end
    expect_read(REG_MEAS_COUNT, 32'(u_records.received.size()), 32'hFFFF_FFFF, "MEAS_COUNT");
  endtask

  // AIDING CHANGE DURING READS
  // From the change block, the unchanged entries are rewritten back to back with their own rates.
  // A read held back by the table shows as aid_ready low, and the new rates follow at once, so
  // that they are taken while the rest of that block's reads are served.
  bit aid_streaming;

  task automatic stream_aiding(input logic [63:0] words [$]);
    while (aid_streaming) begin
      if (u_aid.pending.size() < words.size()) begin
        foreach (words[i]) begin
          u_aid.send(words[i]);
        end
      end
      @(posedge core_clk);
    end
  endtask

  task automatic change_aiding();
    logic [63:0] unchanged [$];
    bit changed;
    bit held_back;
    real deadline_ns;
    foreach (aiding_words[i]) begin
      changed = 1'b0;
      foreach (aid_change_words[j]) begin
        changed = changed || aiding_words[i][63:58] == aid_change_words[j][63:58];
      end
      if (!changed) begin
        unchanged.push_back(aiding_words[i]);
      end
    end
    if (unchanged.size() == 0) begin
      fail("no unchanged aiding entry to stream");
      return;
    end
    wait_for_block(aid_change_block);
    deadline_ns = sample_time_ns(longint'(aid_change_deadline) * BLOCK_SAMPLES);
    aid_streaming = 1'b1;
    fork
      stream_aiding(unchanged);
    join_none
    held_back = 1'b0;
    while (!held_back && $realtime < deadline_ns) begin
      @(posedge core_clk);
      held_back = aid_valid && !aid_ready;
    end
    if (!held_back) begin
      aid_streaming = 1'b0;
      fail($sformatf("no aiding read held a word back between blocks %0d and %0d", aid_change_block,
                     aid_change_deadline));
      return;
    end
    u_aid.send_next(aid_change_words);
    core_cycles(256);
    aid_streaming = 1'b0;
    u_aid.wait_idle();
    $display("AIDING %0d new rates sent during reads, %0d words taken in all", aid_change_words.size(),
             u_aid.taken_count);
  endtask

  // WORKLOAD
  task automatic run_workload();
    logic [31:0] value;
    logic [31:0] largest;
    start_case("workload");
    if (aid_change_block >= 0) begin
      fork
        change_aiding();
      join_none
    end
    finish_case();
    expect_read(REG_AID_COUNT, 32'(u_aid.taken_count), 32'hFFFF_FFFF, "AID_COUNT after the aiding change");
    largest = 0;
    for (int partition = 0; partition < 4; partition++) begin
      reg_read(part_address(partition, PART_BLOCK_CYCLES), value);
      $display("BLOCK_CYCLES partition %0d %0d", partition, value);
      if (value > largest) begin
        largest = value;
      end
    end
    check_final_counts(1'b0);
    $display("FIGURE block_cycles %0d", largest);
    if (largest == 0) begin
      fail("no partition reports a busy block");
    end
    if (largest >= block_cycles) begin
      fail($sformatf("BLOCK_CYCLES %0d, a block lasts %0d core cycles", largest, block_cycles));
    end
  endtask

  // TRACKING
  task automatic run_tracking();
    u_records.ready_mode = u_records.READY_RANDOM;
    u_records.ready_percent = 60;
    u_aid.gap_percent = 30;
    start_case("tracking");
    finish_case();
    check_final_counts(1'b0);
  endtask

  // HISTORY SLOPE
  // +case may name several history cases on different lanes, which then run at once.
  task automatic run_history();
    string case_name;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "history";
    end
    u_records.ready_mode = u_records.READY_RANDOM;
    u_records.ready_percent = 80;
    start_case(case_name);
    finish_case();
    check_final_counts(1'b0);
  endtask

  // START, LATE START, STOP AND RE-ARM
  // The case's own timed writes stop one channel, re-arm another and start a third too late; the
  // final CH_CTRL of every channel follows from its last control write. The start_fields case
  // rewrites start fields of running channels, and two_dumps closes two dumps of a channel in its
  // start block.
  task automatic run_start(input string case_name);
    logic [31:0] control;
    logic [31:0] expected;
    start_case(case_name);
    finish_case();
    for (int key = 0; key < 64; key++) begin
      if (!channel_written[key]) begin
        continue;
      end
      control = channel_control[key];
      if (control[1]) begin
        expected = 32'h00;
      end else if (channel_late[key]) begin
        expected = 32'h10;
      end else begin
        expected = 32'h02;
      end
      expect_read(channel_address(key / 16, key % 16, CH_CTRL), expected, 32'h13,
                  $sformatf("CH_CTRL of p%0d c%0d after its last control write 0x%0h", key / 16, key % 16, control));
    end
    check_final_counts(1'b0);
  endtask

  // BACKPRESSURE
  bit aiding_repeat;

  task automatic repeat_aiding();
    while (aiding_repeat) begin
      foreach (aiding_words[i]) begin
        u_aid.send(aiding_words[i]);
      end
      u_aid.wait_idle();
      if (aiding_words.size() == 0) begin
        core_cycles(64);
      end
    end
  endtask

  task automatic run_backpressure();
    logic [31:0] level;
    logic [31:0] value;
    logic [31:0] drops;
    longint sent;
    int block;
    u_records.allow_drops = 1'b1;
    u_records.ready_mode = u_records.READY_HELD_LOW;
    start_case("backpressure");
    aiding_repeat = 1'b1;
    sent = u_aid.taken_count;
    fork
      repeat_aiding();
    join_none

    // FILL THE BUFFER, THEN WAIT FOR A DROP
    drops = 0;
    level = 0;
    while (drops == 0 && $realtime < sample_time_ns(longint'(case_last_block - 4) * BLOCK_SAMPLES)) begin
      core_cycles(1024);
      reg_read(REG_MEAS_LEVEL, level);
      drops = 0;
      for (int partition = 0; partition < 4; partition++) begin
        reg_read(part_address(partition, PART_MEAS_DROP), value);
        drops += value;
      end
    end
    if (drops == 0) begin
      fail($sformatf("no record was dropped with meas_ready low (MEAS_LEVEL 0x%08h)", level));
    end
    if (level[8:0] != 9'd256 || level[24:16] != 9'd256) begin
      fail($sformatf("MEAS_LEVEL 0x%08h with the buffer full, expected 256 beats now and at most", level));
    end
    $display("BACKPRESSURE %0d records dropped before meas_ready rose", drops);
    read_block_time(block);
    end_case_at(block + 8);
    u_records.ready_mode = u_records.READY_RANDOM;
    u_records.ready_percent = 80;
    finish_case(1'b1);
    aiding_repeat = 1'b0;
    u_aid.wait_idle();

    // EVERY MISSING RECORD WAS COUNTED AS DROPPED
    drops = 0;
    for (int partition = 0; partition < 4; partition++) begin
      reg_read(part_address(partition, PART_MEAS_DROP), value);
      drops += value;
    end
    if (longint'(drops) != u_records.skipped + u_records.outstanding()) begin
      fail($sformatf("MEAS_DROP total %0d, records missing %0d", drops, u_records.skipped + u_records.outstanding()));
    end
    expect_read(REG_AID_COUNT, 32'(u_aid.taken_count), 32'hFFFF_FFFF, "AID_COUNT after repeated aiding");
    $display("AIDING %0d words taken while partitions read", u_aid.taken_count - sent);
    check_final_counts(1'b1);
  endtask

`ifndef GRADE_133
  // REVISION B
  // The backpressure case makes its records in two bursts, 56 up to block 46 and 64 from block 64 to 85.
  // With meas_ready held low the first leaves 224 beats in the buffer and the second fills it from
  // empty to 256, and between the bursts only the beats that the bench takes move the level.
  localparam int FIRST_BURST_DONE = 52;
  localparam int SECOND_BURST_START = 64;
  localparam int SECOND_BURST_DONE = 100;
  localparam int PEAK_RESETS_IN_FLIGHT = 8;

  int known_level;                         // beats held while no record arrives
  logic [31:0] epoch_period_set;
  int level_after_beat;                    // results of the sweep of a beat against a MEAS_LEVEL write
  int level_before_beat;
  int results_in_flight;                   // of those, beats between the write's handshake and its response

  // The low 24 bits never equal EPOCH_PERIOD, so a write that loads it shows.
  function automatic logic [31:0] peak_write_data();
    logic [31:0] data;
    data = {2'b10, 30'(next_random(1 << 30))};
    if (data[23:0] == epoch_period_set[23:0]) begin
      data = ~data;
    end
    return data;
  endfunction

  task automatic peak_write(input logic [3:0] strobe, input logic [1:0] expected, input string what);
    expect_write_resp(REG_MEAS_LEVEL, peak_write_data(), strobe, expected, what);
  endtask

  task automatic read_level(output int held, output int most);
    logic [31:0] value;
    reg_read(REG_MEAS_LEVEL, value);
    held = int'(value[8:0]);
    most = int'(value[24:16]);
  endtask

  task automatic expect_level(input int held, input int most, input string what);
    int now_held;
    int now_most;
    read_level(now_held, now_most);
    if (now_held != held || now_most != most) begin
      fail($sformatf("%s: MEAS_LEVEL holds %0d beats, most %0d; expected %0d and %0d", what, now_held, now_most,
                     held, most));
    end
  endtask

  // Polls until at least the given beats are held or the block is reached.
  task automatic wait_for_level(input int held, input int last_block, output int now_held, output int now_most);
    forever begin
      read_level(now_held, now_most);
      if (now_held >= held || $realtime > sample_time_ns(longint'(last_block) * BLOCK_SAMPLES)) begin
        return;
      end
      core_cycles(256);
    end
  endtask

  // Called a quarter period after a rising edge. meas_ready follows the mode at the falling edge, so
  // it is high at the next rising edge alone, which takes the beat on offer.
  task automatic pass_one_beat(output longint beat_edge);
    u_records.ready_mode = u_records.READY_ALWAYS;
    @(posedge core_clk);
    beat_edge = core_edges;
    if (meas_valid !== 1'b1) begin
      fail("no beat on offer in the one cycle of meas_ready");
    end
    #(core_period_ns / 4.0);
    u_records.ready_mode = u_records.READY_HELD_LOW;
  endtask

  task automatic send_beats(input int count);
    longint beat_edge;
    repeat (count) begin
      between_edges();
      pass_one_beat(beat_edge);
      core_cycles(3);
    end
    known_level -= count;
  endtask

  // A MEAS_LEVEL write with one beat sent offset cycles after its first edge. A beat sent before the
  // write is accepted must leave the field at the level after it, and one sent once the response is
  // out at the level before it. In between either is allowed, because the bench cannot see the cycle
  // in which the core domain takes the write.
  task automatic peak_write_against_beat(input int offset);
    logic [1:0] resp;
    bit abandoned;
    bit done;
    bit address_taken;
    bit data_taken;
    longint accepted_edge;
    longint response_edge;
    longint beat_edge;
    int held;
    int most;
    done = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    accepted_edge = -1;
    response_edge = -1;
    @(posedge axi_clk);
    fork
      begin
        u_axi.write_access(REG_MEAS_LEVEL, peak_write_data(), 4'hF, 0, resp, abandoned);
        done = 1'b1;
      end
      begin
        while (!done && accepted_edge < 0) begin
          @(posedge axi_clk);
          address_taken = address_taken || (s_axi_awvalid && s_axi_awready);
          data_taken = data_taken || (s_axi_wvalid && s_axi_wready);
          if (address_taken && data_taken) begin
            accepted_edge = core_edges;
          end
        end
      end
      begin
        while (!done && response_edge < 0) begin
          @(posedge core_clk);
          if (s_axi_bvalid === 1'b1) begin
            response_edge = core_edges;
          end
        end
      end
      begin
        core_cycles(offset);
        #(core_period_ns / 4.0);
        pass_one_beat(beat_edge);
      end
    join
    if (abandoned || resp !== RESP_OKAY) begin
      fail($sformatf("MEAS_LEVEL write against a beat answered %s", resp_name(resp)));
    end
    read_level(held, most);
    if (held != known_level - 1) begin
      fail($sformatf("MEAS_LEVEL holds %0d beats after one of %0d was sent", held, known_level));
    end
    if (accepted_edge < 0 || response_edge < 0) begin
      fail($sformatf("MEAS_LEVEL write against a beat: no handshake or response seen (edges %0d, %0d)",
                     accepted_edge, response_edge));
    end else if (beat_edge < accepted_edge) begin
      level_after_beat += most == known_level - 1 ? 1 : 0;
      if (most != known_level - 1) begin
        fail($sformatf("beat %0d cycles before the write was accepted: most held %0d, expected %0d",
                       accepted_edge - beat_edge, most, known_level - 1));
      end
    end else if (beat_edge >= response_edge) begin
      level_before_beat += most == known_level ? 1 : 0;
      if (most != known_level) begin
        fail($sformatf("beat %0d cycles after the write response: most held %0d, expected %0d",
                       beat_edge - response_edge, most, known_level));
      end
    end else if (most == known_level - 1 || most == known_level) begin
      results_in_flight++;
      level_after_beat += most == known_level - 1 ? 1 : 0;
      level_before_beat += most == known_level ? 1 : 0;
    end else begin
      fail($sformatf("beat %0d cycles after the write was accepted: most held %0d, expected %0d or %0d",
                     beat_edge - accepted_edge, most, known_level, known_level - 1));
    end
    known_level -= 1;
  endtask

  task automatic run_revision_b();
    logic [3:0] strobes [5];
    int held;
    int most;
    int held_after;
    int most_after;
    int offsets;
    int block;

    u_records.allow_drops = 1'b1;
    u_records.ready_mode = u_records.READY_HELD_LOW;
    start_case("backpressure");

    // IDENTITY AND EPOCH_PERIOD
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    epoch_period_set = 32'd150000;
    reg_write(REG_EPOCH_PERIOD, epoch_period_set);
    peak_write(4'hF, RESP_OKAY, "peak restart before any record");
    offsets = 2 * int'(u_axi.last_cycles) + 6;
    expect_read(REG_EPOCH_PERIOD, epoch_period_set, 32'hFF_FFFF, "EPOCH_PERIOD after a MEAS_LEVEL write");
    expect_level(0, 0, "peak restart before any record");

    // DRAINING ONE BEAT AT A TIME
    wait_for_block(FIRST_BURST_DONE);
    read_level(held, most);
    core_cycles(512);
    expect_level(held, held, "after the first burst");
    if (held < 160) begin
      fail($sformatf("first burst left %0d beats, too few for the one-beat steps", held));
    end
    known_level = held;
    send_beats(16);
    expect_level(known_level, held, "16 beats sent after the first burst");
    peak_write(4'hF, RESP_OKAY, "peak restart after 16 beats");
    expect_level(known_level, known_level, "peak restart after 16 beats");
    most = known_level;
    send_beats(8);
    expect_level(known_level, most, "8 beats sent after a peak restart");
    peak_write(4'hF, RESP_OKAY, "peak restart while draining");
    expect_level(known_level, known_level, "peak restart while draining");

    // PARTIAL STROBES
    most = known_level;
    send_beats(4);
    strobes = '{4'h0, 4'h1, 4'h7, 4'h8, 4'hE};
    foreach (strobes[i]) begin
      peak_write(strobes[i], RESP_SLVERR, "partial strobe");
    end
    expect_level(known_level, most, "MEAS_LEVEL writes with partial strobes");

    // WRITE AGAINST A BEAT
    // A spare beat before each write leaves the field two above the new level, away from both results.
    level_after_beat = 0;
    level_before_beat = 0;
    results_in_flight = 0;
    for (int offset = 0; offset <= offsets; offset++) begin
      send_beats(1);
      peak_write_against_beat(offset);
    end
    $display("REVISION_B %0d writes against a beat: level after the beat %0d, before it %0d, %0d in flight",
             offsets + 1, level_after_beat, level_before_beat, results_in_flight);
    if (level_after_beat == 0 || level_before_beat == 0) begin
      fail("the sweep of a beat against a MEAS_LEVEL write never gave one of the two results");
    end
    read_block_time(block);
    if (block >= SECOND_BURST_START) begin
      fail($sformatf("the one-beat steps ran into the second burst (block %0d)", block));
    end

    // EMPTIED WITHOUT A WRITE
    read_level(held, most);
    u_records.ready_mode = u_records.READY_ALWAYS;
    core_cycles(2 * known_level + 64);
    u_records.ready_mode = u_records.READY_HELD_LOW;
    expect_level(0, most, "buffer emptied after a peak restart");

    // FILLING
    wait_for_level(16, SECOND_BURST_DONE, held, most);
    peak_write(4'hF, RESP_OKAY, "peak restart while filling");
    read_level(held_after, most_after);
    if (held == 0 || held_after < held || most_after < held || most_after > held_after) begin
      fail($sformatf("peak restart while filling: %0d beats held before it, then %0d, most %0d", held, held_after,
                     most_after));
    end
    if (held_after >= most) begin
      fail($sformatf("the buffer filled past the old peak %0d (%0d beats) before the write", most, held_after));
    end
    $display("REVISION_B filling: %0d beats held before the write, %0d after, most %0d, old peak %0d", held,
             held_after, most_after, most);

    // FULL
    wait_for_level(256, SECOND_BURST_DONE, held, most);
    if (held != 256 || most != 256) begin
      fail($sformatf("second burst: MEAS_LEVEL holds %0d beats, most %0d; expected 256 and 256", held, most));
    end
    peak_write(4'hF, RESP_OKAY, "peak restart with the buffer full");
    expect_level(256, 256, "peak restart with the buffer full");

    // DRAINING AT RANDOM
    u_records.ready_mode = u_records.READY_RANDOM;
    u_records.ready_percent = 25;
    core_cycles(300);
    read_level(held, most);
    peak_write(4'hF, RESP_OKAY, "peak restart while draining at random");
    read_level(held_after, most_after);
    u_records.ready_mode = u_records.READY_ALWAYS;
    if (held_after >= held || most_after > held || most_after < held_after) begin
      fail($sformatf("peak restart while draining at random: %0d beats held before it, then %0d, most %0d", held,
                     held_after, most_after));
    end
    $display("REVISION_B draining: %0d beats held before the write, %0d after, most %0d", held, held_after,
             most_after);

    // EMPTY
    core_cycles(2 * held_after + 64);
    expect_level(0, most_after, "buffer emptied after a peak restart");
    peak_write(4'hF, RESP_OKAY, "peak restart with the buffer empty");
    expect_level(0, 0, "peak restart with the buffer empty");
    read_block_time(block);
    if (u_records.outstanding(32'((block - 2) * BLOCK_SAMPLES)) != 0) begin
      fail($sformatf("%0d records of the first two bursts never came",
                     u_records.outstanding(32'((block - 2) * BLOCK_SAMPLES))));
    end
    expect_read(REG_EPOCH_PERIOD, epoch_period_set, 32'hFF_FFFF, "EPOCH_PERIOD after the MEAS_LEVEL writes");
    reg_write(REG_EPOCH_PERIOD, 32'd5000);
    expect_read(REG_EPOCH_PERIOD, 32'd5000, 32'hFF_FFFF, "EPOCH_PERIOD written at 0x004 after MEAS_LEVEL writes");

    // CORE RESET
    in_flight_slverr = 0;
    for (int round = 0; round < PEAK_RESETS_IN_FLIGHT; round++) begin
      core_reset_in_flight(REG_MEAS_LEVEL, 1'b1, round);
      core_cycles(CORE_RESET_CYCLES);
      #(core_period_ns / 4.0);
      core_rst_n = 1'b1;
      expect_level(0, 0, "MEAS_LEVEL after a core reset");
      expect_epoch_period_reset("EPOCH_PERIOD after a core reset with a MEAS_LEVEL write in flight");
    end
    if (in_flight_slverr == 0) begin
      fail("no MEAS_LEVEL write was still in flight at a core reset");
    end
    peak_write_in_core_reset();
    expect_level(0, 0, "MEAS_LEVEL after a write during the core reset");
    expect_epoch_period_reset("EPOCH_PERIOD after a MEAS_LEVEL write during the core reset");
    peak_write(4'hF, RESP_OKAY, "peak restart after the core reset");
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the core reset");
    $display("REVISION_B %0d of %0d MEAS_LEVEL writes in flight at a core reset answered SLVERR", in_flight_slverr,
             PEAK_RESETS_IN_FLIGHT);
  endtask

  // A write presented with the core domain in reset is either held off until the reset ends or, if
  // accepted within it, answered SLVERR.
  task automatic peak_write_in_core_reset();
    logic [1:0] resp;
    bit abandoned;
    bit done;
    bit accepted;
    bit accepted_in_reset;
    bit address_taken;
    bit data_taken;
    between_edges();
    core_rst_n = 1'b0;
    for (int key = 0; key < 64; key++) begin
      u_records.release_window(key, 32'h0, 32'hFFFF_FFFF);
      u_records.stopped[key] = 1'b1;
      u_records.stop_time[key] = 32'h0;
    end
    core_cycles(2);
    done = 1'b0;
    accepted = 1'b0;
    accepted_in_reset = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    fork
      begin
        u_axi.write_access(REG_MEAS_LEVEL, peak_write_data(), 4'hF, 0, resp, abandoned);
        done = 1'b1;
      end
      begin
        while (!done && !accepted) begin
          @(posedge axi_clk);
          address_taken = address_taken || (s_axi_awvalid && s_axi_awready);
          data_taken = data_taken || (s_axi_wvalid && s_axi_wready);
          accepted = address_taken && data_taken;
          accepted_in_reset = accepted && !core_rst_n;
        end
      end
      begin
        core_cycles(CORE_RESET_CYCLES);
        #(core_period_ns / 4.0);
        core_rst_n = 1'b1;
      end
    join
    if (abandoned) begin
      fail("MEAS_LEVEL write during the core reset got no answer");
    end else if (resp !== (accepted_in_reset ? RESP_SLVERR : RESP_OKAY)) begin
      fail($sformatf("MEAS_LEVEL write accepted %0s the core reset answered %s", accepted_in_reset ? "in" : "after",
                     resp_name(resp)));
    end
    $display("REVISION_B MEAS_LEVEL write presented in a core reset, accepted %0s it, answered %s",
             accepted_in_reset ? "within" : "after", resp_name(resp));
  endtask
`endif

  // LANE RESET
  task automatic wait_lane_low_phase(input int lane);
    @(posedge lane_clk[lane]);
    #(lane_period / 2.0);
  endtask

  task automatic run_lane_reset();
    bit [63:0] keys;
    int block_before;
    int restart_block;
    int restart_channel;
    logic [31:0] status;
    logic [31:0] control;
    logic [31:0] value;
    start_case("workload");
    keys = case_channels();
    reg_write(REG_EPOCH_PERIOD, 32'd4096);
    end_case_at(case_start_block + 20);
    for (int lane = 0; lane < 4; lane++) begin
      wait_for_block(case_start_block + 2 + 4 * lane);
      wait_until_ns($realtime + random_real() * 1000.0 * lane_period);
      read_block_time(block_before);

      // MINIMUM RESET IN MID-BLOCK
      wait_lane_low_phase(lane);
      u_front_ends.assert_reset(lane);
      #(LANE_RESET_PERIODS * lane_period);
      u_front_ends.release_reset(lane);
      for (int channel = 0; channel < 16; channel++) begin
        if (keys[16 * lane + channel]) begin
          u_records.stop_channel(16 * lane + channel, 32'((block_before - 1) * BLOCK_SAMPLES), 32'((block_before + 3) * BLOCK_SAMPLES));
        end
      end
      $display("LANE RESET lane %0d at block %0d", lane, block_before);

      // ACCESS IN THE FIRST CYCLE AFTER
      reg_read(part_address(lane, PART_STATUS), value);

      // RETURN AND ALIGNMENT
      wait_aligned(4'hF, status);
      check_deskew(4'(1 << lane), 1'b1, $sformatf("lane %0d return", lane));
      check_block_time($sformatf("lane %0d return", lane));
      expect_read(part_address(lane, PART_STATUS), 32'h7, 32'h7, "PART_STATUS after the lane reset");
      for (int partition = 0; partition < 4; partition++) begin
        if (partition != lane) begin
          expect_read(part_address(partition, PART_STATUS), 32'h3, 32'hF, "PART_STATUS of a running lane");
        end
      end
      restart_channel = -1;
      for (int channel = 0; channel < 16; channel++) begin
        if (keys[16 * lane + channel]) begin
          expect_read(channel_address(lane, channel, CH_CTRL), 32'h20, 32'h23, "CH_CTRL of a lost channel");
          if (restart_channel < 0) begin
            restart_channel = channel;
          end
        end
      end
      reg_write(part_address(lane, PART_STATUS), 32'h4);
      expect_read(part_address(lane, PART_STATUS), 32'h3, 32'h7, "PART_STATUS after clearing lane lost");

      // RESTART ON THE RETURNED LANE
      if (restart_channel >= 0) begin
        read_block_time(restart_block);
        restart_block += 3;
        control = case_control(lane, restart_channel);
        u_records.ignore(16 * lane + restart_channel);
        reg_write(channel_address(lane, restart_channel, CH_START_BLOCK), 32'(restart_block));
        reg_write(channel_address(lane, restart_channel, CH_CTRL), CTRL_START | (control & 32'hC));
        wait_for_block(restart_block + 2);
        expect_read(channel_address(lane, restart_channel, CH_CTRL), 32'h2, 32'h33, "CH_CTRL after a restart");
      end
    end
    finish_case();
    check_final_counts(1'b0);
  endtask

  // CORE RESET
  // Asserts the core reset a quarter core period after the given number of core cycles from the
  // access's address handshake. A response presented before the reset keeps its OKAY; one presented
  // a core cycle or more after it must be SLVERR.
  task automatic core_reset_in_flight(input logic [15:0] address, input bit write, input int delay_cycles);
    logic [1:0] resp;
    logic [31:0] data;
    bit abandoned;
    bit done;
    real presented_ns;
    real asserted_ns;
    done = 1'b0;
    presented_ns = 0.0;
    asserted_ns = 0.0;
    fork
      begin
        if (write) begin
          u_axi.write_access(address, 32'h0000_0007, 4'hF, 0, resp, abandoned);
        end else begin
          u_axi.read_access(address, data, resp, abandoned);
        end
        done = 1'b1;
      end
      begin
        while (!done && presented_ns == 0.0) begin
          @(posedge core_clk);
          if (write ? s_axi_bvalid : s_axi_rvalid) begin
            presented_ns = $realtime;
          end
        end
      end
      begin
        do begin
          @(posedge axi_clk);
        end while (!(write ? (s_axi_awvalid && s_axi_awready) : (s_axi_arvalid && s_axi_arready)));
        core_cycles(delay_cycles);
        #(core_period_ns / 4.0);
        core_rst_n = 1'b0;
        asserted_ns = $realtime;
        for (int key = 0; key < 64; key++) begin
          u_records.release_window(key, 32'h0, 32'hFFFF_FFFF);
          u_records.stopped[key] = 1'b1;
          u_records.stop_time[key] = 32'h0;
        end
      end
    join
    if (abandoned) begin
      fail($sformatf("%0s of 0x%04h in flight at the core reset got no answer", write ? "write" : "read", address));
    end else if (presented_ns < asserted_ns && resp !== RESP_OKAY) begin
      fail($sformatf("%0s of 0x%04h answered %s before the core reset", write ? "write" : "read", address,
                     resp_name(resp)));
    end else if (presented_ns > asserted_ns + core_period_ns && resp !== RESP_SLVERR) begin
      fail($sformatf("%0s of 0x%04h in flight %0d cycles after its address at the core reset answered %s",
                     write ? "write" : "read", address, delay_cycles, resp_name(resp)));
    end
    in_flight_slverr += presented_ns > asserted_ns ? 1 : 0;
  endtask

  int in_flight_slverr;

  function automatic logic [15:0] in_flight_address(input int index);
    case (index)
      0: return part_address(3, PART_DUMP_LEN);
      1: return part_address(2, PART_IF_RATE);
      2: return channel_address(1, 5, CH_CTRL);
      default: return part_address(0, PART_WINDOW_MAX);
    endcase
  endfunction

  task automatic run_core_reset();
    logic [31:0] status;
    logic [31:0] pattern;
    int restart_block;
    int channel;
    start_case("workload");
    while (u_records.matched < 8 && $realtime < sample_time_ns(longint'(case_last_block) * BLOCK_SAMPLES)) begin
      core_cycles(512);
    end
    if (u_records.matched == 0) begin
      fail("no record came before the core reset");
    end
    in_flight_slverr = 0;
    for (int round = 0; round < 12; round++) begin
      core_reset_in_flight(in_flight_address(round % 4), round % 2 == 1, 2 * round);
      core_cycles(CORE_RESET_CYCLES);
      #(core_period_ns / 4.0);
      core_rst_n = 1'b1;

      // ACCESS IN THE FIRST CYCLE AFTER
      pattern = 32'hA5C3_0F00 + 32'(round);
      reg_write(part_address(round % 4, PART_IF_RATE), pattern);
      expect_read(part_address(round % 4, PART_IF_RATE), pattern, 32'hFFFF_FFFF, "first write after the core reset");
      core_cycles(40 + next_random(200));
    end
    $display("CORE RESET 12 rounds, %0d accesses in flight answered SLVERR", in_flight_slverr);
    if (in_flight_slverr < 4) begin
      fail("fewer than four accesses were still in flight at the core reset");
    end

    // EVERYTHING CLEARED
    expect_epoch_period_reset("EPOCH_PERIOD after the core reset");
    expect_read(REG_AID_COUNT, 32'h0, 32'hFFFF_FFFF, "AID_COUNT after the core reset");
    expect_read(REG_MEAS_COUNT, 32'h0, 32'hFFFF_FFFF, "MEAS_COUNT after the core reset");
    expect_read(REG_MEAS_LEVEL, 32'h0, 32'h01FF_01FF, "MEAS_LEVEL after the core reset");
    for (int partition = 0; partition < 4; partition++) begin
      expect_read(part_address(partition, PART_DUMP_LEN), DUMP_LEN_RESET, 32'h1F, "DUMP_LEN after the core reset");
      expect_read(part_address(partition, PART_PLL_GAIN), PLL_GAIN_RESET, 32'hFFFF_FFFF, "PLL_GAIN after the core reset");
      expect_read(part_address(partition, PART_DLL_GAIN), DLL_GAIN_RESET, 32'hFFFF, "DLL_GAIN after the core reset");
      expect_read(part_address(partition, PART_WINDOW_MAX), WINDOW_MAX_RESET, 32'h1_FFFF, "WINDOW_MAX after the core reset");
      expect_read(part_address(partition, PART_HIST_SPACING), HIST_SPACING_RESET, 32'hFFFF, "HIST_SPACING after the core reset");
      expect_read(part_address(partition, PART_MEAS_INTERVAL), MEAS_INTERVAL_RESET, 32'hFFFF, "MEAS_INTERVAL after the core reset");
      expect_read(part_address(partition, PART_SLOPE_THRESHOLD), SLOPE_THRESHOLD_RESET, 32'hFFFF_FFFF, "SLOPE_THRESHOLD after the core reset");
      expect_read(part_address(partition, PART_MEAS_DROP), 32'h0, 32'hFFFF_FFFF, "MEAS_DROP after the core reset");
      for (int index = 0; index < 16; index++) begin
        expect_read(channel_address(partition, index, CH_CTRL), 32'h0, 32'h3F, "CH_CTRL after the core reset");
      end
    end

    // LANES RETURN ON A NEW GRID
    wait_aligned(4'hF, status);
    reference_ns = u_front_ends.last_rise_ns[int'(status[9:8])];
    check_deskew(4'hF, 1'b0, "after the core reset");

    // NO CHANNEL RUNS UNTIL CONFIGURED
    read_block_time(restart_block);
    wait_until_ns($realtime + 3.0 * 1024.0 * lane_period);
    for (int partition = 0; partition < 4; partition++) begin
      for (int index = 0; index < 16; index++) begin
        expect_read(channel_address(partition, index, CH_CTRL), 32'h0, 32'h3F, "CH_CTRL before configuration");
      end
    end
    channel = free_channel(2);
    if (channel < 0) begin
      channel = 15;
    end
    read_block_time(restart_block);
    restart_block += 3;
    u_records.ignore(32 + channel);
    write_start_fields(2, channel, 32'(restart_block));
    reg_write(channel_address(2, channel, CH_CTRL), CTRL_START);
    wait_until_ns($realtime + 5.0 * 1024.0 * lane_period);
    expect_read(channel_address(2, channel, CH_CTRL), 32'h2, 32'h33, "CH_CTRL of a channel configured after the reset");
    if (u_records.outstanding() != 0) begin
      fail("expected records left after the core reset");
    end
  endtask

  // AXI RESET
  // Asserts the AXI reset 0.1 ns block_before the core edge that follows the access's first edge by steps core cycles.
  task automatic axi_reset_during(input bit write, input logic [15:0] address, input logic [31:0] data, input int steps,
                                  output logic [1:0] resp, output bit abandoned);
    logic [31:0] read_data;
    fork
      begin
        if (write) begin
          u_axi.write_access(address, data, 4'hF, 0, resp, abandoned);
        end else begin
          u_axi.read_access(address, read_data, resp, abandoned);
        end
      end
      begin
        @(posedge axi_clk);
        repeat (steps) @(posedge core_clk);
        #(core_period_ns - 0.1);
        axi_rst_n = 1'b0;
        axi_cycles(AXI_RESET_CYCLES);
        #(core_period_ns / 4.0);
        axi_rst_n = 1'b1;
      end
    join
  endtask

  task automatic run_axi_reset();
    logic [15:0] target;
    logic [31:0] known;
    logic [31:0] next;
    logic [31:0] value;
    logic [1:0] resp;
    bit abandoned;
    int write_cycles;
    int read_cycles;
    int completed;
    watchdog_ns = 2.0e6;
    power_on(1'b1);
    target = part_address(1, PART_IF_RATE);
    known = 32'h0F0F_1234;
    reg_write(target, known);
    write_cycles = int'(u_axi.last_cycles);
    reg_read(target, value);
    read_cycles = int'(u_axi.last_cycles);
    $display("AXI write takes %0d cycles, read %0d", write_cycles, read_cycles);
    completed = 0;

    // WRITES
    for (int steps = 0; steps <= 2 * write_cycles + 2; steps++) begin
      next = ~known ^ (32'h0101_0101 * 32'(steps));
      axi_reset_during(1'b1, target, next, steps, resp, abandoned);
      if (!abandoned) begin
        completed++;
        if (resp !== RESP_OKAY) begin
          fail($sformatf("write finished before the AXI reset answered %s", resp_name(resp)));
        end
      end
      expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first read after the AXI reset");
      reg_read(target, value);
      if (value !== known && value !== next) begin
        fail($sformatf("AXI reset %0d core cycles into a write left 0x%08h, neither 0x%08h nor 0x%08h", steps,
                       value, known, next));
      end
      known = value;
    end

    // READS
    for (int steps = 0; steps <= 2 * read_cycles + 2; steps++) begin
      axi_reset_during(1'b0, target, 32'h0, steps, resp, abandoned);
      if (!abandoned) begin
        completed++;
      end
      expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first read after the AXI reset");
      expect_read(target, known, 32'hFFFF_FFFF, "register after an AXI reset during a read");
    end

    // FIRST WRITE AFTER THE RESET
    pulse_axi_reset(AXI_RESET_CYCLES);
    reg_write(target, 32'h600D_F00D);
    expect_read(target, 32'h600D_F00D, 32'hFFFF_FFFF, "first write after the AXI reset");
    $display("AXI RESET %0d accesses finished before their reset", completed);
  endtask

  // AXI RESET AGAINST A HELD RESPONSE
  // axi_rst_n falls lead_ns before a rising axi_clk edge while a write response waits for BREADY
  // (held 0), a read response waits for RREADY (held 1) or the slave is idle (held 2). The response
  // valids and the ready outputs must be low at every rising edge of the reset, the first included.
  localparam int HELD_WRITE = 0;
  localparam int HELD_READ = 1;
  localparam int HELD_NONE = 2;

  int reset_edges_checked;

  task automatic axi_reset_against(input int held, input real lead_ns);
    logic [1:0] resp;
    logic [31:0] data;
    bit abandoned;
    bit presented;
    int waited;
    string what;
    what = held == HELD_WRITE ? "write response held" : held == HELD_READ ? "read response held" : "slave idle";
    abandoned = 1'b1;
    u_axi.ready_delay = 200;
    fork
      begin
        if (held == HELD_WRITE) begin
          u_axi.write_access(part_address(2, PART_IF_RATE), 32'h1357_9BDF, 4'hF, 0, resp, abandoned);
        end else if (held == HELD_READ) begin
          u_axi.read_access(part_address(3, PART_SLOPE_THRESHOLD), data, resp, abandoned);
        end
      end
      begin
        presented = held == HELD_NONE;
        waited = 0;
        while (!presented && waited < 150) begin
          @(posedge axi_clk);
          presented = (held == HELD_WRITE ? s_axi_bvalid : s_axi_rvalid) === 1'b1;
          waited++;
        end
        if (!presented) begin
          fail($sformatf("%s: no response within %0d axi_clk cycles", what, waited));
        end
        axi_cycles(2);
        #(2.0 * core_period_ns - lead_ns);
        axi_rst_n = 1'b0;
        for (int edge_number = 1; edge_number <= AXI_RESET_CYCLES; edge_number++) begin
          @(posedge axi_clk);
          reset_edges_checked++;
          if ({s_axi_bvalid, s_axi_rvalid, s_axi_awready, s_axi_wready, s_axi_arready} !== 5'b0) begin
            fail($sformatf("%s, axi_rst_n low %0.3f ns before rising axi_clk edge 1, at edge %0d: %s",
                           what, lead_ns, edge_number,
                           $sformatf("BVALID %b RVALID %b AWREADY %b WREADY %b ARREADY %b", s_axi_bvalid,
                                     s_axi_rvalid, s_axi_awready, s_axi_wready, s_axi_arready)));
          end
        end
        #(core_period_ns / 4.0);
        axi_rst_n = 1'b1;
      end
    join
    u_axi.ready_delay = 0;
    if (!abandoned) begin
      fail($sformatf("%s: the access was answered across the AXI reset", what));
    end
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("first read after an AXI reset with the %s", what));
  endtask

  task automatic run_axi_reset_outputs();
    real leads [6];
    watchdog_ns = $realtime + 2.0e6;
    power_on(1'b1);
    leads = '{core_period_ns / 2.0, 0.1, core_period_ns / 4.0, 3.0 * core_period_ns / 4.0,
              3.0 * core_period_ns / 2.0, 2.0 * core_period_ns - 0.1};
    reset_edges_checked = 0;
    foreach (leads[i]) begin
      for (int held = HELD_WRITE; held <= HELD_NONE; held++) begin
        axi_reset_against(held, leads[i]);
      end
    end
    reg_write(part_address(2, PART_IF_RATE), 32'h2468_ACE0);
    expect_read(part_address(2, PART_IF_RATE), 32'h2468_ACE0, 32'hFFFF_FFFF, "IF_RATE after the AXI resets");
    $display("AXI RESET OUTPUTS %0d resets, %0d rising edges in reset checked", 3 * $size(leads),
             reset_edges_checked);
  endtask

  // ALL RESETS TOGETHER
  task automatic reset_everything();
    fork
      begin
        core_rst_n = 1'b0;
        core_cycles(CORE_RESET_CYCLES);
        #(core_period_ns / 4.0);
        core_rst_n = 1'b1;
      end
      begin
        axi_rst_n = 1'b0;
        axi_cycles(AXI_RESET_CYCLES);
        #(core_period_ns / 4.0);
        axi_rst_n = 1'b1;
      end
      begin
        assert_lanes(4'hF);
        #(LANE_RESET_PERIODS * lane_period);
        fork
          u_front_ends.release_reset(0);
          u_front_ends.release_reset(1);
          u_front_ends.release_reset(2);
          u_front_ends.release_reset(3);
        join
      end
    join
  endtask

  task automatic run_all_resets();
    logic [31:0] status;
    logic [31:0] pattern;
    logic [31:0] counts [4];
    logic [31:0] value;
    int block_before;
    int block_after;
    watchdog_ns = 2.0e6;
    u_front_ends.configure(64'(seed), ppm);
    lane_period = u_front_ends.period_ns;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    clocks_running = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      u_front_ends.start_clock(lane, $realtime + 5.0 + lane_period * random_real());
      u_front_ends.reset_n[lane] = 1'b1;
    end
    core_cycles(20);
    for (int round = 0; round < 9; round++) begin
      @(posedge lane_clk[round % 4]);
      #(real'(round) * 0.95 * core_period_ns + 0.2);
      reset_everything();

      // ACCESS IN THE FIRST CYCLE AFTER
      pattern = 32'h5A00_0000 + 32'(round);
      reg_write(part_address(round % 4, PART_IF_RATE), pattern);
      expect_read(part_address(round % 4, PART_IF_RATE), pattern, 32'hFFFF_FFFF, "first write after all resets");
      expect_epoch_period_reset("EPOCH_PERIOD after all resets");
      expect_read(part_address((round + 1) % 4, PART_DUMP_LEN), DUMP_LEN_RESET, 32'h1F, "DUMP_LEN after all resets");

      // LANES RETURN
      wait_aligned(4'hF, status);
      if (status[9:8] != 2'd0) begin
        fail($sformatf("reference lane %0d after all resets, expected lane 0", status[9:8]));
      end
      reference_ns = u_front_ends.last_rise_ns[0];
      check_deskew(4'hF, 1'b0, $sformatf("all resets %0d", round));
    end

    // BLOCKS FLOW IN EVERY PARTITION
    wait_until_ns($realtime + 3.0 * 1024.0 * lane_period);
    read_block_time(block_before);
    for (int partition = 0; partition < 4; partition++) begin
      reg_read(part_address(partition, PART_BLOCK_COUNT), counts[partition]);
    end
    wait_until_ns($realtime + 3.0 * 1024.0 * lane_period);
    read_block_time(block_after);
    if (block_after - block_before < 2 || block_after - block_before > 4) begin
      fail($sformatf("BLOCK_TIME moved from %0d to %0d in three blocks", block_before, block_after));
    end
    for (int partition = 0; partition < 4; partition++) begin
      reg_read(part_address(partition, PART_BLOCK_COUNT), value);
      if (value - counts[partition] < 2 || value - counts[partition] > 4) begin
        fail($sformatf("partition %0d BLOCK_COUNT moved from %0d to %0d in three blocks", partition,
                       counts[partition], value));
      end
      expect_read(part_address(partition, PART_STATUS), 32'h3, 32'hF, "PART_STATUS after all resets");
    end
  endtask

  // DESKEW SWEEP
  task automatic realign(input bit [3:0] lanes, input real fractions [4], input int reference, input string label);
    logic [31:0] status;
    assert_lanes(lanes);
    #(LANE_RESET_PERIODS * lane_period);
    set_phases(fractions, lanes, reference);
    #(2.0 * lane_period);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        #(real'(next_random(6)) * lane_period + 3.0);
        u_front_ends.release_reset(lane);
      end
    end
    wait_aligned(4'hF, status);
    check_deskew(lanes, 1'b1, label);
  endtask

  task automatic run_deskew();
    logic [31:0] status;
    real fractions [4];
    real step;
    real offset;
    watchdog_ns = 3.0e6;
    power_on(1'b0);
    for (int lane = 0; lane < 4; lane++) begin
      u_front_ends.start_clock(lane, $realtime + 7.0);
    end
    reg_write(REG_EPOCH_PERIOD, 32'd4096);
    core_cycles(CORE_BEFORE_LANE_CYCLES);
    release_lanes(4'hF);

    // EQUAL PHASES
    wait_aligned(4'hF, status);
    take_grid(status, 0);
    check_deskew(4'hF, 1'b1, "equal");

    // NEAR-EQUAL PHASES
    fractions = '{0.0, 0.004, 0.996, 0.02};
    realign(4'b1110, fractions, 0, "near");
    fractions = '{0.0, 0.98, 0.0, 0.01};
    realign(4'b1110, fractions, 0, "near");

    // ONE SAMPLE IN 24 STEPS
    offset = ppm > 1.0 || ppm < -1.0 ? 1.0 / 48.0 : 0.0;
    step = 1.0 / 24.0;
    for (int point = 0; point < 8; point++) begin
      fractions = '{0.0, offset + step * real'(3 * point), offset + step * real'(3 * point + 1),
                    offset + step * real'(3 * point + 2)};
      realign(4'b1110, fractions, 0, "sweep");
      check_block_time("sweep");
    end

    // AROUND THE HALF-SAMPLE TIE
    fractions = '{0.0, 0.5, 0.47, 0.53};
    realign(4'b1110, fractions, 0, "tie");
    fractions = '{0.0, 0.43, 0.57, 0.495};
    realign(4'b1110, fractions, 0, "tie");
    fractions = '{0.0, 0.436, 0.564, 0.505};
    realign(4'b1110, fractions, 0, "tie");

    // TRAILING BY 0.445 TO 0.46 SAMPLE
    // A position step of the other grade measures these gaps 13% long. The base may then take the far
    // neighbour, which the tie band allows, but LANE_FRAC leaves its tolerance.
    fractions = '{0.0, 0.54, 0.555, 0.545};
    realign(4'b1110, fractions, 0, "trailing");
    $display("DESKEW %0d lane alignments checked, largest fraction error %0.4f sample", deskew_checks,
             worst_fraction_error);
  endtask

  // DESKEW WITH LANES RELEASED APART AND RETURNING
  task automatic read_block_counts(output int block, output logic [31:0] counts [4]);
    read_block_time(block);
    for (int partition = 0; partition < 4; partition++) begin
      reg_read(part_address(partition, PART_BLOCK_COUNT), counts[partition]);
    end
  endtask

  task automatic run_deskew_return();
    logic [31:0] status;
    logic [31:0] counts_before [4];
    logic [31:0] counts_after [4];
    real first_release;
    real fractions [4];
    int reference;
    int block_before;
    int block_after;
    watchdog_ns = 4.0e6;
    power_on(1'b1);
    reg_write(REG_EPOCH_PERIOD, 32'd4096);
    core_cycles(CORE_BEFORE_LANE_CYCLES);

    // RELEASES OVER MORE THAN A MILLISECOND
    u_front_ends.release_reset(2);
    first_release = $realtime;
    wait_aligned(4'b0100, status);
    take_grid(status, 2);
    check_deskew(4'b0100, 1'b1, "first");
    wait_until_ns(first_release + 250.0e3);
    u_front_ends.release_reset(0);
    wait_aligned(4'b0101, status);
    check_deskew(4'b0101, 1'b1, "second");
    wait_until_ns(first_release + 600.0e3);
    u_front_ends.release_reset(3);
    wait_aligned(4'b1101, status);
    check_deskew(4'b1101, 1'b1, "third");
    check_block_time("third");
    wait_until_ns(first_release + 1200.0e3);
    u_front_ends.release_reset(1);
    wait_aligned(4'b1111, status);
    check_deskew(4'b1111, 1'b1, "fourth");
    check_block_time("fourth");
    wait_until_ns($realtime + 4.0 * 1024.0 * lane_period);

    // REFERENCE LANE RETURNS AT A NEW PHASE WHILE THE OTHERS RUN
    reference = int'(status[9:8]);
    read_block_counts(block_before, counts_before);
    fractions = '{0.0, 0.0, 0.0, 0.0};
    fractions[reference] = 0.37;
    assert_lanes(4'(1 << reference));
    #(LANE_RESET_PERIODS * lane_period);
    u_front_ends.shift_phase(reference, 0.37 * lane_period);
    #(2.0 * lane_period);
    u_front_ends.release_reset(reference);
    wait_aligned(4'hF, status);
    check_deskew(4'hF, 1'b1, "reference return");
    check_block_time("reference return");
    read_block_counts(block_after, counts_after);
    for (int partition = 0; partition < 4; partition++) begin
      if (partition != reference) begin
        if (int'(counts_after[partition] - counts_before[partition]) < block_after - block_before - 1
            || int'(counts_after[partition] - counts_before[partition]) > block_after - block_before + 1) begin
          fail($sformatf("partition %0d processed %0d blocks while BLOCK_TIME moved %0d", partition,
                         counts_after[partition] - counts_before[partition], block_after - block_before));
        end
        expect_read(part_address(partition, PART_STATUS), 32'h3, 32'hF, "PART_STATUS of a running lane");
      end
    end
    expect_read(part_address(reference, PART_STATUS), 32'h7, 32'hF, "PART_STATUS of the returned lane");

    // LANE 3 ALONE ON A NEW GRID
    // Its measurements from before the reset are stale; the new grid must come from one after it.
    assert_lanes(4'hF);
    #(LANE_RESET_PERIODS * lane_period);
    u_front_ends.release_reset(3);
    wait_aligned(4'b1000, status);
    take_grid(status, 3);
    check_deskew(4'b1000, 1'b1, "alone");
    wait_until_ns($realtime + 3.0 * 1024.0 * lane_period);
    check_block_time("alone");
    $display("DESKEW %0d lane alignments checked, largest fraction error %0.4f sample", deskew_checks,
             worst_fraction_error);
  endtask

  // REGISTER RULES
  task automatic check_reset_values();
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_epoch_period_reset("EPOCH_PERIOD reset");
    expect_read(REG_LANE_STATUS, 32'h0, 32'h7FF, "LANE_STATUS reset");
    expect_read(REG_BLOCK_TIME, 32'h0, 32'hFFFF_FFFF, "BLOCK_TIME reset");
    for (int lane = 0; lane < 4; lane++) begin
      expect_read(REG_LANE_BASE + 16'(4 * lane), 32'h0, 32'hFFFF_FFFF, "LANE_BASE reset");
      expect_read(REG_LANE_FRAC + 16'(4 * lane), 32'h0, 32'hFFFF, "LANE_FRAC reset");
      expect_read(REG_LANE_POS + 16'(4 * lane), 32'h0, 32'hFFFF_FFFF, "LANE_POS reset");
      expect_read(REG_LANE_PHASE + 16'(4 * lane), 32'h0, 32'hFFFF, "LANE_PHASE reset");
    end
    expect_read(REG_AID_COUNT, 32'h0, 32'hFFFF_FFFF, "AID_COUNT reset");
    expect_read(REG_MEAS_COUNT, 32'h0, 32'hFFFF_FFFF, "MEAS_COUNT reset");
    expect_read(REG_MEAS_LEVEL, 32'h0, 32'h01FF_01FF, "MEAS_LEVEL reset");
    for (int partition = 0; partition < 4; partition++) begin
      expect_read(part_address(partition, PART_DUMP_LEN), DUMP_LEN_RESET, 32'h1F, "DUMP_LEN reset");
      expect_read(part_address(partition, PART_IF_RATE), 32'h0, 32'hFFFF_FFFF, "IF_RATE reset");
      expect_read(part_address(partition, PART_PLL_GAIN), PLL_GAIN_RESET, 32'hFFFF_FFFF, "PLL_GAIN reset");
      expect_read(part_address(partition, PART_DLL_GAIN), DLL_GAIN_RESET, 32'hFFFF, "DLL_GAIN reset");
      expect_read(part_address(partition, PART_WINDOW_MAX), WINDOW_MAX_RESET, 32'h1_FFFF, "WINDOW_MAX reset");
      expect_read(part_address(partition, PART_HIST_SPACING), HIST_SPACING_RESET, 32'hFFFF, "HIST_SPACING reset");
      expect_read(part_address(partition, PART_MEAS_INTERVAL), MEAS_INTERVAL_RESET, 32'hFFFF, "MEAS_INTERVAL reset");
      expect_read(part_address(partition, PART_SLOPE_THRESHOLD), SLOPE_THRESHOLD_RESET, 32'hFFFF_FFFF,
                  "SLOPE_THRESHOLD reset");
      expect_read(part_address(partition, PART_STATUS), 32'h0, 32'hF, "PART_STATUS reset");
      expect_read(part_address(partition, PART_BLOCK_CYCLES), 32'h0, 32'hFFFF_FFFF, "BLOCK_CYCLES reset");
      expect_read(part_address(partition, PART_BLOCK_COUNT), 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT reset");
      expect_read(part_address(partition, PART_MEAS_DROP), 32'h0, 32'hFFFF_FFFF, "MEAS_DROP reset");
      for (int channel = 0; channel < 16; channel++) begin
        expect_read(channel_address(partition, channel, CH_CTRL), 32'h0, 32'h3F, "CH_CTRL reset");
      end
    end
  endtask

  task automatic check_decode();
    logic [15:0] invalid [$];
    logic [15:0] read_only [$];
    logic [15:0] beyond [$];
    invalid = '{TOP_REGISTER_END, 16'h0060, 16'h0100, 16'h0800, 16'h0FFC};
    for (int partition = 0; partition < 4; partition++) begin
      invalid.push_back(part_address(partition, PART_REGISTER_END));
      invalid.push_back(part_address(partition, 12'h3FC));
      invalid.push_back(channel_address(partition, 15, CHANNEL_REGISTER_END));
      invalid.push_back(channel_address(partition, 3, 12'h3C));
      invalid.push_back(part_address(partition, 12'h800));
      invalid.push_back(part_address(partition, 12'hFFC));
    end
    invalid.push_back(16'h0001);
    invalid.push_back(16'h0006);
    invalid.push_back(16'h1003);
    invalid.push_back(channel_address(3, 0, CH_START_BLOCK) + 16'h2);
    beyond = '{16'h5000, 16'h5004, 16'h8000, 16'hFFFC, 16'h5001};
    read_only = '{REG_ID, REG_LANE_STATUS, REG_BLOCK_TIME, REG_LANE_BASE, REG_LANE_FRAC + 16'hC, REG_LANE_POS + 16'h4,
`ifdef GRADE_133
                  REG_LANE_PHASE + 16'h8, REG_AID_COUNT, REG_MEAS_COUNT, REG_MEAS_LEVEL,
`else
                  REG_LANE_PHASE + 16'h8, REG_AID_COUNT, REG_MEAS_COUNT,
`endif
                  part_address(0, PART_BLOCK_COUNT), part_address(1, PART_MEAS_DROP),
                  channel_address(2, 7, CH_CARR_RATE), channel_address(3, 15, CH_CODE_RATE)};
    foreach (invalid[i]) begin
      expect_read_resp(invalid[i], RESP_SLVERR, "unmapped or misaligned");
      expect_write_resp(invalid[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "unmapped or misaligned");
    end
    foreach (beyond[i]) begin
      expect_read_resp(beyond[i], RESP_DECERR, "beyond the partitions");
      expect_write_resp(beyond[i], 32'hFFFF_FFFF, 4'hF, RESP_DECERR, "beyond the partitions");
    end
    foreach (read_only[i]) begin
      expect_write_resp(read_only[i], 32'h1234_5678, 4'hF, RESP_SLVERR, "read-only");
    end
`ifndef GRADE_133
    expect_write_resp(REG_MEAS_LEVEL, 32'h1234_5678, 4'hF, RESP_OKAY, "peak restart");
`endif
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
    expect_read(REG_AID_COUNT, 32'h0, 32'hFFFF_FFFF, "AID_COUNT after writes");
    expect_read(part_address(0, PART_BLOCK_COUNT), 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT after writes");
    expect_read(part_address(1, PART_MEAS_DROP), 32'h0, 32'hFFFF_FFFF, "MEAS_DROP after writes");
    expect_epoch_period_reset("EPOCH_PERIOD after a misaligned write");
    expect_read(part_address(0, PART_DUMP_LEN), DUMP_LEN_RESET, 32'h1F, "DUMP_LEN after a misaligned write");
    expect_write_resp(part_address(2, PART_STATUS), 32'hF, 4'hF, RESP_OKAY, "write-one-to-clear");
    expect_write_resp(part_address(2, PART_BLOCK_CYCLES), 32'h0, 4'hF, RESP_OKAY, "clearing write");
  endtask

  task automatic check_strobes();
    logic [3:0] strobes [5];
    logic [15:0] address;
    strobes = '{4'h0, 4'h1, 4'h7, 4'h8, 4'hE};
    for (int partition = 0; partition < 4; partition++) begin
      address = part_address(partition, PART_IF_RATE);
      reg_write(address, 32'h1111_1111 * 32'(partition + 1));
      foreach (strobes[i]) begin
        expect_write_resp(address, 32'hFFFF_FFFF, strobes[i], RESP_SLVERR, "partial strobe");
      end
      expect_read(address, 32'h1111_1111 * 32'(partition + 1), 32'hFFFF_FFFF, "IF_RATE after partial strobes");
    end
    expect_write_resp(REG_EPOCH_PERIOD, 32'h0000_2000, 4'h3, RESP_SLVERR, "partial strobe");
    expect_epoch_period_reset("EPOCH_PERIOD after a partial strobe");
  endtask

  // Values differ in every partition and channel, so an aliased address shows.
  function automatic logic [31:0] pattern_for(input int partition, input int index, input logic [31:0] mask);
    logic [63:0] value;
    value = (64'(partition) << 40) ^ (64'(index) << 20) ^ 64'h5DEE_CE66_D1CE_4E5B;
    value = value * 64'h9E37_79B9_7F4A_7C15;
    return value[47:16] & mask;
  endfunction

  task automatic check_read_write();
    logic [11:0] settings [8];
    logic [31:0] settings_mask [8];
    logic [11:0] fields [8];
    logic [31:0] field_mask [8];
    settings = '{PART_DUMP_LEN, PART_IF_RATE, PART_PLL_GAIN, PART_DLL_GAIN, PART_WINDOW_MAX, PART_HIST_SPACING,
               PART_MEAS_INTERVAL, PART_SLOPE_THRESHOLD};
    settings_mask = '{32'h1F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'h1_FFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF_FFFF};
    fields = '{CH_START_BLOCK, CH_START_CARR_PHASE, CH_START_CODE_FRAC, CH_START_CODE, CH_START_LFSR, CH_EPOCH_LFSR,
               CH_START_CARR_RATE, CH_START_CODE_RATE};
    field_mask = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h001F_3FFF, 32'h1FFF_1FFF, 32'h1FFF, 32'hFFFF_FFFF,
                   32'hFFFF_FFFF};
    for (int partition = 0; partition < 4; partition++) begin
      foreach (settings[i]) begin
        reg_write(part_address(partition, settings[i]), pattern_for(partition, i, settings_mask[i]) | 32'h1);
      end
      for (int channel = 0; channel < 16; channel += 5) begin
        foreach (fields[i]) begin
          reg_write(channel_address(partition, channel, fields[i]), pattern_for(partition, 16 * channel + i + 8,
                                                                              field_mask[i]));
        end
      end
    end
    for (int partition = 0; partition < 4; partition++) begin
      foreach (settings[i]) begin
        expect_read(part_address(partition, settings[i]), pattern_for(partition, i, settings_mask[i]) | 32'h1,
                    settings_mask[i], "partition register");
      end
      for (int channel = 0; channel < 16; channel += 5) begin
        foreach (fields[i]) begin
          expect_read(channel_address(partition, channel, fields[i]), pattern_for(partition, 16 * channel + i + 8,
                                                                                   field_mask[i]),
                      field_mask[i], "channel start field");
        end
      end
    end
    reg_write(REG_EPOCH_PERIOD, 32'd200000);
    expect_read(REG_EPOCH_PERIOD, 32'd200000, 32'hFF_FFFF, "EPOCH_PERIOD");

    // WRITE-ONLY CONTROL BITS
    reg_write(channel_address(1, 9, CH_CTRL), CTRL_STOP);
    expect_read(channel_address(1, 9, CH_CTRL), 32'h0, 32'h33, "CH_CTRL after a STOP to an idle channel");
  endtask

  task automatic check_ordering();
    logic [15:0] address;
    logic [31:0] value;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [31:0] read_data;
    bit write_abandoned;
    bit read_abandoned;
    int leads [5];
    leads = '{1, 3, -1, -4, 0};

    // WRITE AND READ ADDRESSES IN ONE CYCLE
    for (int partition = 0; partition < 4; partition++) begin
      address = part_address(partition, PART_SLOPE_THRESHOLD);
      value = 32'hC0DE_0000 + 32'(partition);
      fork
        u_axi.write_access(address, value, 4'hF, 0, write_resp, write_abandoned);
        u_axi.read_access(address, read_data, read_resp, read_abandoned);
      join
      if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY || read_data !== value) begin
        fail($sformatf("write and read of 0x%04h in one cycle: %s, %s, read 0x%08h, expected 0x%08h", address,
                       resp_name(write_resp), resp_name(read_resp), read_data, value));
      end
    end
    address = REG_EPOCH_PERIOD;
    fork
      u_axi.write_access(address, 32'd50000, 4'hF, 0, write_resp, write_abandoned);
      u_axi.read_access(address, read_data, read_resp, read_abandoned);
    join
    if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY || read_data[23:0] !== 24'd50000) begin
      fail($sformatf("write and read of EPOCH_PERIOD in one cycle: %s, %s, read %0d", resp_name(write_resp),
                     resp_name(read_resp), read_data));
    end

    // DATA BEFORE AND AFTER THE ADDRESS
    foreach (leads[i]) begin
      address = channel_address(i % 4, 11, CH_START_CARR_RATE);
      value = 32'hDA7A_0000 + 32'(i);
      u_axi.write_access(address, value, 4'hF, leads[i], write_resp, write_abandoned);
      if (write_resp !== RESP_OKAY) begin
        fail($sformatf("write with data lead %0d answered %s", leads[i], resp_name(write_resp)));
      end
      expect_read(address, value, 32'hFFFF_FFFF, $sformatf("write with data lead %0d", leads[i]));
    end
    u_axi.write_access(16'h0FF0, 32'h0, 4'hF, 2, write_resp, write_abandoned);
    if (write_resp !== RESP_SLVERR) begin
      fail($sformatf("unmapped write with data first answered %s", resp_name(write_resp)));
    end

    // SLOW RESPONSE READY
    u_axi.ready_delay = 3;
    expect_read(part_address(3, PART_SLOPE_THRESHOLD), 32'hC0DE_0003, 32'hFFFF_FFFF, "read with a late RREADY");
    reg_write(part_address(3, PART_SLOPE_THRESHOLD), 32'h0BAD_CAFE);
    expect_read(part_address(3, PART_SLOPE_THRESHOLD), 32'h0BAD_CAFE, 32'hFFFF_FFFF, "write with a late BREADY");
    u_axi.ready_delay = 0;
  endtask

  // Band and pilot belong to each channel: a control write changes only its own channel's. The
  // writes go up and then down the channels with the settings swapped, so that in one of the two
  // passes the last write to another channel differs from each channel's own.
  function automatic logic [31:0] setting_for(input int channel, input int pass);
    return ((channel + pass) % 2 == 1) ? 32'hC : 32'h0;
  endfunction

  task automatic check_channel_settings();
    int channel;
    for (int pass = 0; pass < 2; pass++) begin
      for (int partition = 0; partition < 4; partition++) begin
        for (int step = 0; step < 16; step++) begin
          channel = pass == 0 ? step : 15 - step;
          reg_write(channel_address(partition, channel, CH_CTRL), setting_for(channel, pass));
        end
      end
      for (int partition = 0; partition < 4; partition++) begin
        for (channel = 0; channel < 16; channel++) begin
          expect_read(channel_address(partition, channel, CH_CTRL), setting_for(channel, pass), 32'h3F,
                      $sformatf("band and pilot of p%0d c%0d after control writes to the others", partition,
                                channel));
        end
      end
    end
  endtask

  task automatic run_axi();
    watchdog_ns = 2.0e6;
    power_on(1'b1);
    check_reset_values();
    check_decode();
    check_strobes();
    check_read_write();
    check_ordering();
    check_channel_settings();
  endtask


  // SPEED GRADE
  task automatic take_grade();
    int grade;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("ERROR: no +period_ns given");
      $display("BENCH FAIL");
      $fatal(1, "the core period must be given");
    end
    grade = grade_of_period(core_period_ns);
    if (grade < 0) begin
      $display("ERROR: core period %0.3f ns is in no speed grade", core_period_ns);
      $display("BENCH FAIL");
      $fatal(1, "no speed grade has a %0.3f ns core period", core_period_ns);
    end
    block_cycles = block_cycles_at(core_period_ns);
    epoch_period_reset = grade_epoch_period(grade);
  endtask

  // RUN SELECTION
  // Start with the resets released so that the power-on assertion is an edge; a reset held low from time
  // zero never clears the partitions' registers on gated clocks when they start from random values
  initial begin
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    clocks_running = 1'b0;
    grid_known = 1'b0;
    reference_ns = 0.0;
    worst_fraction_error = 0.0;
    deskew_checks = 0;
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    if (!$value$plusargs("seed=%s", seed_list)) begin
      seed_list = "1";
    end
    if (!$value$plusargs("ppm=%f", ppm)) begin
      ppm = 100.0;
    end
    take_grade();
    split_list(test_list, tests);
    split_list(seed_list, seeds);
    if (tests.size() == 0 || seeds.size() != tests.size()) begin
      fail($sformatf("+test=%s and +seed=%s do not name one seed for each test", test_list, seed_list));
      finish_run();
    end
    #(1.0);
    u_records.check_idle_data = 1'b1;
    // The tests of a combined run follow one another, each with its own seed, from a power-on of its own
    foreach (tests[i]) begin
      test_name = tests[i];
      seed = parse_number(seeds[i]);
      random_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'd1;
      u_records.restart();
      u_records.seed(64'(seed));
      u_aid.seed(64'(seed));
      $display("RUN test=%s seed=%0d ppm=%0.1f core period %0.3f ns, block %0d cycles, EPOCH_PERIOD reset %0d",
               test_name, seed, ppm, core_period_ns, block_cycles, epoch_period_reset);
      case (test_name)
        "workload": run_workload();
        "deskew": run_deskew();
        "deskew_return": run_deskew_return();
        "lane_reset": run_lane_reset();
        "core_reset": run_core_reset();
        "axi_reset": run_axi_reset();
        "all_resets": run_all_resets();
        "tracking": run_tracking();
        "history": run_history();
        "start": run_start("start");
        "start_fields": run_start("start_fields");
        "two_dumps": run_start("two_dumps");
        "backpressure": run_backpressure();
        "axi": run_axi();
        "axi_reset_outputs": run_axi_reset_outputs();
`ifndef GRADE_133
        "revision_b": run_revision_b();
`endif
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      $display("DONE test=%s seed=%0d at %0.1f us, %0d bench errors so far", test_name, seed, $realtime / 1000.0,
               errors);
    end
    finish_run();
  end

endmodule
