// Unit bench of the loop update with its shared registers rewritten between two values during updates.
`timescale 1ns/1ps
module loop_settings_tb;
  import trk_pkg::*;
  import core_grade_pkg::*;

  localparam int MAX_EVENTS = 4000;
  localparam int MAX_WRITES = 64;
  localparam int REGISTERS = 7;            // IF_RATE, PLL_GAIN, DLL_GAIN, WINDOW_MAX, HIST_SPACING, MEAS_INTERVAL, SLOPE_THRESHOLD
  localparam int EVENT_LIMIT = 20000;      // cycles allowed for one event to be taken

  real core_period = core_period_ns();

  logic           core_clk = 1'b0;
  logic           core_rst_n = 1'b0;
  part_settings_t settings;
  logic           dump_valid = 1'b0;
  logic           dump_ready;
  dump_event_t    dump_event;
  logic           loop_request;
  logic           loop_grant;
  logic           loop_write;
  logic [7:0]     loop_address;
  logic [63:0]    loop_write_data;
  logic           loop_read_valid;
  logic [63:0]    loop_read_data;
  logic           aid_req;
  logic [3:0]     aid_chan;
  logic           aid_ack = 1'b0;
  logic [31:0]    aid_rate = '0;
  logic           meas_valid;
  logic [63:0]    meas_data;
  logic           meas_ready = 1'b1;
  logic [31:0]    meas_drop_count;

  // Vectors
  part_settings_t values [2];              // the two values of every register
  logic [63:0]    state_memory [256];
  logic [31:0]    aid_table [16];
  dump_event_t    events [MAX_EVENTS];
  int             gaps [MAX_EVENTS];
  int             write_count [MAX_EVENTS];
  int             write_offset [MAX_EVENTS][MAX_WRITES];
  int             write_register [MAX_EVENTS][MAX_WRITES];
  int             event_count;
  int             grant_mode;              // 0 always, 1 correlator bursts, 2 random
  int             ready_mode;              // 0 always, 1 random
  int             aid_latency_max;

  int             log_file;
  int             errors = 0;
  longint         cycle = 0;
  int             accepted = 0;
  int             written = 0;
  int             records = 0;
  int             register_writes = 0;

  always #(core_period / 2.0) core_clk = ~core_clk;

  loop_update dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (1'b0),
    .settings        (settings),
    .dump_valid      (dump_valid),
    .dump_ready      (dump_ready),
    .dump_event      (dump_event),
    .loop_request    (loop_request),
    .loop_grant      (loop_grant),
    .loop_write      (loop_write),
    .loop_address    (loop_address),
    .loop_write_data (loop_write_data),
    .loop_read_valid (loop_read_valid),
    .loop_read_data  (loop_read_data),
    .aid_req         (aid_req),
    .aid_chan        (aid_chan),
    .aid_ack         (aid_ack),
    .aid_rate        (aid_rate),
    .meas_valid      (meas_valid),
    .meas_data       (meas_data),
    .meas_ready      (meas_ready),
    .meas_drop_count (meas_drop_count)
  );

  // VECTOR FILE
  task automatic read_settings(input int file, output part_settings_t value);
    logic [31:0] word;
    int count;
    count = $fscanf(file, "%h", word);
    value.dump_len = word[4:0];
    count = $fscanf(file, "%h", word);
    value.if_rate = word;
    count = $fscanf(file, "%h", word);
    value.pll_k1 = word[15:0];
    count = $fscanf(file, "%h", word);
    value.pll_k2 = word[15:0];
    count = $fscanf(file, "%h", word);
    value.dll_kd = word[15:0];
    count = $fscanf(file, "%h", word);
    value.window_max = word[16:0];
    count = $fscanf(file, "%h", word);
    value.hist_spacing = word[15:0];
    count = $fscanf(file, "%h", word);
    value.meas_interval = word[15:0];
    count = $fscanf(file, "%h", word);
    value.slope_threshold = word;
  endtask

  task automatic read_vectors(input string name);
    int file;
    int count;
    logic [31:0] word;
    logic [63:0] wide;
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", name);
      $finish;
    end
    count = $fscanf(file, "%d %d %d", grant_mode, ready_mode, aid_latency_max);
    read_settings(file, values[0]);
    read_settings(file, values[1]);
    for (int i = 0; i < 16; i++) begin
      count = $fscanf(file, "%h", aid_table[i]);
    end
    for (int i = 0; i < 256; i++) begin
      count = $fscanf(file, "%h", wide);
      state_memory[i] = wide;
    end
    count = $fscanf(file, "%d", event_count);
    if (event_count > MAX_EVENTS) begin
      $display("ERROR too many events");
      $finish;
    end
    for (int i = 0; i < event_count; i++) begin
      count = $fscanf(file, "%d", gaps[i]);
      count = $fscanf(file, "%h", word);
      events[i].channel = word[3:0];
      count = $fscanf(file, "%h", word);
      events[i].band = word[0];
      count = $fscanf(file, "%h", word);
      events[i].pilot = word[0];
      count = $fscanf(file, "%h", word);
      events[i].first = word[0];
      count = $fscanf(file, "%h", word);
      events[i].block = word;
      count = $fscanf(file, "%h", word);
      events[i].periods = word[4:0];
      count = $fscanf(file, "%h", word);
      events[i].epoch_time = word;
      count = $fscanf(file, "%h", word);
      events[i].code_frac = word;
      count = $fscanf(file, "%h", wide);
      events[i].carrier_phase = wide;
      count = $fscanf(file, "%h", word);
      events[i].ie = word;
      count = $fscanf(file, "%h", word);
      events[i].qe = word;
      count = $fscanf(file, "%h", word);
      events[i].ip = word;
      count = $fscanf(file, "%h", word);
      events[i].qp = word;
      count = $fscanf(file, "%h", word);
      events[i].il = word;
      count = $fscanf(file, "%h", word);
      events[i].ql = word;
      count = $fscanf(file, "%d", write_count[i]);
      if (write_count[i] > MAX_WRITES) begin
        $display("ERROR too many register writes at event %0d", i);
        $finish;
      end
      for (int w = 0; w < write_count[i]; w++) begin
        count = $fscanf(file, "%d %d", write_offset[i][w], write_register[i][w]);
      end
      if (count < 1) begin
        $display("ERROR vector file ends early at event %0d", i);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // SHARED REGISTERS
  // Each write replaces one whole register with its other value, on a clock edge as a register
  // write in the partition does. Writes fall at set cycles after the event that carries them is taken.
  logic [REGISTERS-1:0] selected = '0;
  longint               due_cycle [$];
  int                   due_register [$];

  function automatic part_settings_t compose(input logic [REGISTERS-1:0] pick);
    part_settings_t value;
    value = values[0];
    value.if_rate = values[pick[0]].if_rate;
    value.pll_k1 = values[pick[1]].pll_k1;
    value.pll_k2 = values[pick[1]].pll_k2;
    value.dll_kd = values[pick[2]].dll_kd;
    value.window_max = values[pick[3]].window_max;
    value.hist_spacing = values[pick[4]].hist_spacing;
    value.meas_interval = values[pick[5]].meas_interval;
    value.slope_threshold = values[pick[6]].slope_threshold;
    return value;
  endfunction

  always @(posedge core_clk) begin
    logic [REGISTERS-1:0] next;
    next = selected;
    for (int i = due_cycle.size() - 1; i >= 0; i--) begin
      if (due_cycle[i] <= cycle) begin
        next[due_register[i]] = ~selected[due_register[i]];
        due_cycle.delete(i);
        due_register.delete(i);
        register_writes++;
      end
    end
    selected <= next;
    settings <= compose(next);
  end

  // CHANNEL STATE PORT
  // The correlator takes the port in bursts of 16 accesses, two in each 136-cycle channel slot
  int          slot_cycle = 0;
  int          burst_start [2];
  logic        correlator_busy;
  logic [1:0]  read_pipe = 2'b00;
  logic [7:0]  read_address [2];

  always_comb begin
    case (grant_mode)
      1: correlator_busy = (slot_cycle >= burst_start[0] && slot_cycle < burst_start[0] + 16)
                        || (slot_cycle >= burst_start[1] && slot_cycle < burst_start[1] + 16);
      2: correlator_busy = slot_cycle[0] ^ slot_cycle[3] ^ slot_cycle[5];
      default: correlator_busy = 1'b0;
    endcase
  end

  assign loop_grant = loop_request & ~correlator_busy;
  assign loop_read_valid = read_pipe[1];
  assign loop_read_data = state_memory[read_address[1]];

  always @(posedge core_clk) begin
    if (slot_cycle == 135) begin
      slot_cycle <= 0;
      burst_start[0] <= $urandom_range(0, 50);
      burst_start[1] <= $urandom_range(70, 119);
    end else begin
      slot_cycle <= slot_cycle + 1;
    end
    read_pipe <= {read_pipe[0], loop_grant & ~loop_write};
    read_address[1] <= read_address[0];
    read_address[0] <= loop_address;
    if (loop_grant && loop_write) begin
      state_memory[loop_address] <= loop_write_data;
      $fwrite(log_file, "W %0d %0d %016h\n", loop_address[7:4], loop_address[3:0], loop_write_data);
      if (loop_address[3:0] == WORD_DLL) begin
        written <= written + 1;
      end
    end
  end

  // AIDING
  int aid_wait = -1;

  always @(posedge core_clk) begin
    aid_ack <= 1'b0;
    if (aid_req && !aid_ack) begin
      if (aid_wait < 0) begin
        aid_wait <= $urandom_range(0, aid_latency_max);
      end else if (aid_wait == 0) begin
        aid_ack <= 1'b1;
        aid_rate <= aid_table[aid_chan];
        aid_wait <= -1;
      end else begin
        aid_wait <= aid_wait - 1;
      end
    end
  end

  // RECORDS
  logic [63:0] beat_buffer [4];
  int          beat = 0;

  always @(posedge core_clk) begin
    if (meas_valid && meas_ready) begin
      beat_buffer[beat] = meas_data;
      if (beat == 3) begin
        $fwrite(log_file, "R %016h %016h %016h %016h\n", beat_buffer[0], beat_buffer[1], beat_buffer[2], beat_buffer[3]);
        records <= records + 1;
        beat = 0;
      end else begin
        beat = beat + 1;
      end
    end
    meas_ready <= ready_mode == 1 ? $urandom_range(0, 1) == 1 : 1'b1;
  end

  // EVENTS
  // Driven from a clocked process, as a register would, so that the gated clock sees no race
  logic   driving = 1'b0;
  int     gap_left = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (driving && accepted < event_count) begin
      if (dump_valid && dump_ready) begin
        for (int w = 0; w < write_count[accepted]; w++) begin
          due_cycle.push_back(cycle + longint'(write_offset[accepted][w]));
          due_register.push_back(write_register[accepted][w]);
        end
        accepted = accepted + 1;
        dump_valid <= 1'b0;
        dump_event <= '0;
        if (accepted < event_count) begin
          if (gaps[accepted] == 0) begin
            dump_valid <= 1'b1;
            dump_event <= events[accepted];
          end else begin
            gap_left <= gaps[accepted] - 1;
          end
        end
      end else if (!dump_valid) begin
        if (gap_left > 0) begin
          gap_left <= gap_left - 1;
        end else begin
          dump_valid <= 1'b1;
          dump_event <= events[accepted];
        end
      end
    end
  end

  string vector_name;
  string log_name;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_name)) begin
      $display("ERROR no +vectors=");
      $finish;
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $display("ERROR no +log=");
      $finish;
    end
    read_vectors(vector_name);
    log_file = $fopen(log_name, "w");
    burst_start[0] = 10;
    burst_start[1] = 80;
    dump_event = '0;
    settings = values[0];
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (5) @(posedge core_clk);

    driving = 1'b1;
    fork
      begin
        wait (written == event_count);
        repeat (4) @(posedge core_clk);
        wait (!meas_valid);
      end
      begin
        repeat (EVENT_LIMIT + 400 * event_count) @(posedge core_clk);
        $display("ERROR time-out with %0d of %0d events taken, %0d written back", accepted, event_count, written);
        errors++;
      end
    join_any
    repeat (20) @(posedge core_clk);

    $fwrite(log_file, "D %0d\n", meas_drop_count);
    $fclose(log_file);
    $display("FIGURE records %0d drops %0d register writes %0d", records, meas_drop_count, register_writes);
    if (errors == 0) begin
      $display("LOOP SETTINGS BENCH DONE");
    end else begin
      $display("LOOP SETTINGS BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
