// Measurement port sink: drives meas_ready, gathers four-beat records and compares them with the expected ones.
module record_checker (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        meas_valid,
  output logic        meas_ready,
  input  logic [63:0] meas_data
);

  localparam int KEYS = 64;
  localparam int MAX_LINES = 1 << 17;

  typedef logic [255:0] record_t;         // beat 0 in [255:192]
  typedef struct packed {
    logic optional;
    record_t record;
  } entry_t;

  // READY MODES
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD_LOW = 2;

  int ready_mode;
  int ready_percent;
  longint unsigned random_state;

  entry_t expected [KEYS][$];
  record_t received [$];
  longint received_count [KEYS];
  longint matched;
  longint skipped;
  longint unexpected;
  longint beyond;
  longint expected_total;
  int errors;
  int beat;
  logic [255:0] assembling;
  logic last_valid;
  logic last_ready;
  logic [63:0] last_data;
  logic [63:0] offered;                    // the last beat offered since the core reset
  bit offered_seen;
  bit check_idle_data;                     // the top's rule for meas_data outside valid beats, set by its bench
  int reset_cycles;
  bit reset_seen;
  bit allow_drops;                         // a dropped record leaves a gap in its channel's sequence
  logic [31:0] case_end_time;              // records whose epoch time reaches this lie past the case
  logic [31:0] stop_time [KEYS];           // a channel's records must end before this epoch time
  bit stopped [KEYS];
  bit ignored [KEYS];                      // records of a channel restarted with start fields of no case

  initial begin
    meas_ready = 1'b1;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    random_state = 64'h0123_4567_89AB_CDEF;
    matched = 0;
    skipped = 0;
    unexpected = 0;
    beyond = 0;
    expected_total = 0;
    errors = 0;
    beat = 0;
    assembling = '0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_data = 64'h0;
    offered = 64'h0;
    offered_seen = 1'b0;
    check_idle_data = 1'b0;
    reset_cycles = 0;
    reset_seen = 1'b0;
    allow_drops = 1'b0;
    case_end_time = 32'hFFFF_FFFF;
    for (int key = 0; key < KEYS; key++) begin
      received_count[key] = 0;
      stop_time[key] = 32'hFFFF_FFFF;
      stopped[key] = 1'b0;
      ignored[key] = 1'b0;
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: %0.3f ns records: %s", $realtime, message);
    end
  endfunction

  function automatic int next_percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state % 100);
  endfunction

  // PORT
  always @(posedge core_clk) begin
    reset_cycles = core_rst_n ? 0 : reset_cycles + 1;
    reset_seen = reset_seen || !core_rst_n;
    if (reset_cycles > 1) begin
      if (meas_valid) begin
        fail("meas_valid high during core reset");
      end
      if (check_idle_data && meas_data !== 64'h0) begin
        fail($sformatf("meas_data 0x%016h during core reset, not 0", meas_data));
      end
      beat = 0;
      offered_seen = 1'b0;
    end else if (core_rst_n && reset_seen) begin
      if (($isunknown(meas_valid) || (meas_valid && $isunknown(meas_data)))) begin
        fail("meas_valid or meas_data unknown");
      end
      if (last_valid && !last_ready && (!meas_valid || meas_data != last_data)) begin
        fail("meas_valid or meas_data changed before the beat was taken");
      end
      // Outside its valid cycles the top's meas_data holds the last beat offered since the core reset
      if (meas_valid === 1'b1) begin
        offered = meas_data;
        offered_seen = 1'b1;
      end else if (check_idle_data && offered_seen && meas_data !== offered) begin
        fail($sformatf("meas_data 0x%016h while meas_valid is low, not the last beat offered 0x%016h", meas_data,
                       offered));
      end
      if (meas_valid && meas_ready) begin
        assembling[255 - 64 * beat -: 64] = meas_data;
        beat++;
        if (beat == 4) begin
          beat = 0;
          take(assembling);
        end
      end
    end
    last_valid = meas_valid && core_rst_n;
    last_ready = meas_ready;
    last_data = meas_data;
  end

  // meas_ready changes on the falling edge, clear of any gated clock.
  always @(negedge core_clk) begin
    case (ready_mode)
      READY_ALWAYS: meas_ready = 1'b1;
      READY_HELD_LOW: meas_ready = 1'b0;
      default: meas_ready = next_percent() < ready_percent;
    endcase
  end

  // COMPARISON
  function automatic int key_of(input record_t record);
    return int'(record[255:250]);
  endfunction

  function automatic string describe(input record_t record);
    return $sformatf("p%0d c%0d time %0d | %h %h %h %h", record[255:254], record[253:250], record[223:192],
                     record[255:192], record[191:128], record[127:64], record[63:0]);
  endfunction

  function automatic void take(input record_t record);
    int key;
    int position;
    key = key_of(record);
    received.push_back(record);
    received_count[key]++;
    if (ignored[key]) begin
      return;
    end
    if (stopped[key] && record[223:192] >= stop_time[key]) begin
      fail($sformatf("record after the channel stopped: %s", describe(record)));
      return;
    end
    position = -1;
    foreach (expected[key][i]) begin
      if (expected[key][i].record == record) begin
        position = i;
        break;
      end
      if (!expected[key][i].optional && !allow_drops) begin
        break;
      end
    end
    if (position >= 0) begin
      for (int i = 0; i < position; i++) begin
        if (!expected[key][0].optional) begin
          skipped++;
        end
        void'(expected[key].pop_front());
      end
      void'(expected[key].pop_front());
      matched++;
      return;
    end
    if (expected[key].size() == 0 && record[223:192] >= case_end_time) begin
      beyond++;
      return;
    end
    unexpected++;
    if (expected[key].size() == 0) begin
      fail($sformatf("unexpected record: %s", describe(record)));
      return;
    end
    fail($sformatf("record differs\n    got      %s\n    expected %s", describe(record),
                   describe(expected[key][0].record)));
    void'(expected[key].pop_front());
  endfunction

  // EXPECTED RECORDS
  task automatic load(input string path, output int records);
    logic [64:0] lines [MAX_LINES];
    entry_t entry;
    int count;
    for (int i = 0; i < MAX_LINES; i++) begin
      lines[i] = 65'h1_0000_0000_0000_0000;
    end
    $readmemh(path, lines);
    count = 0;
    while (count < MAX_LINES && !lines[count][64]) begin
      count++;
    end
    if (count % 4 != 0) begin
      fail($sformatf("%s holds %0d lines, not whole records", path, count));
    end
    records = count / 4;
    for (int r = 0; r < records; r++) begin
      entry.optional = 1'b0;
      entry.record = {lines[4 * r][63:0], lines[4 * r + 1][63:0], lines[4 * r + 2][63:0], lines[4 * r + 3][63:0]};
      expected[key_of(entry.record)].push_back(entry);
    end
    expected_total = expected_total + records;
  endtask

  // Required records not yet received, optionally only those before an epoch time.
  function automatic longint outstanding(input logic [31:0] limit = 32'hFFFF_FFFF);
    longint total;
    total = 0;
    for (int key = 0; key < KEYS; key++) begin
      foreach (expected[key][i]) begin
        if (!expected[key][i].optional && expected[key][i].record[223:192] < limit) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  // Expected records with epoch times in [from_time, to_time) become optional.
  function automatic void release_window(input int key, input logic [31:0] from_time, input logic [31:0] to_time);
    foreach (expected[key][i]) begin
      if (expected[key][i].record[223:192] >= from_time && expected[key][i].record[223:192] < to_time) begin
        expected[key][i].optional = 1'b1;
      end
    end
  endfunction

  // Records from after_time on may come, and none may come from must_end on.
  function automatic void stop_channel(input int key, input logic [31:0] after_time, input logic [31:0] must_end);
    release_window(key, after_time, 32'hFFFF_FFFF);
    stopped[key] = 1'b1;
    stop_time[key] = must_end;
  endfunction

  // Forgets the records of an earlier test in the same run, expected and received.
  function automatic void restart();
    for (int key = 0; key < KEYS; key++) begin
      expected[key].delete();
      received_count[key] = 0;
      stop_time[key] = 32'hFFFF_FFFF;
      stopped[key] = 1'b0;
      ignored[key] = 1'b0;
    end
    received.delete();
    matched = 0;
    skipped = 0;
    unexpected = 0;
    beyond = 0;
    expected_total = 0;
    allow_drops = 1'b0;
    case_end_time = 32'hFFFF_FFFF;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
  endfunction

  function automatic void ignore(input int key);
    expected[key].delete();
    ignored[key] = 1'b1;
  endfunction

  task automatic seed(input longint unsigned value);
    random_state = value * 64'd6364136223846793005 + 64'd1442695040888963407;
  endtask

endmodule
