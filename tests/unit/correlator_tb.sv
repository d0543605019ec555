// Correlator unit bench: runs a case script and checks every dump event against the model.
`timescale 1ns / 1ps
module correlator_tb;
  import trk_pkg::*;
  import core_grade_pkg::*;

  localparam int EVENTS_MAX = 4096;
  localparam int WORDS_MAX = 128 * 256;

  // SETTINGS
  real   core_period = core_period_ns();
  string folder = ".";
  int    block_period = block_cycles(core_period);
  int    dump_len = 1;
  int    seed = 1;
  int    ready_delay_max = 40;
  longint cycle_limit = 2000000;

  // CLOCK AND RESET
  logic   core_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  longint cycle = 0;

  always #(core_period / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic                  block_ready = 1'b0;
  logic [31:0]           block_number = '0;
  logic                  read_enable;
  logic [7:0]            read_address;
  logic [31:0]           read_data;
  logic                  dump_valid;
  logic                  dump_ready = 1'b0;
  dump_event_t           dump_event;
  logic                  ctrl_write = 1'b0;
  logic [3:0]            ctrl_channel = '0;
  logic [3:0]            ctrl_wdata = '0;
  logic [CHANNELS*6-1:0] channel_status;
  logic                  lane_lost = 1'b0;
  logic [31:0]           block_cycles_max;
  logic                  block_cycles_clear = 1'b0;
  logic [31:0]           block_count;
  logic                  block_overrun;
  logic                  loop_request = 1'b0;
  logic                  loop_grant;
  logic                  loop_write = 1'b0;
  logic [7:0]            loop_address = '0;
  logic [63:0]           loop_write_data = '0;
  logic                  loop_read_valid;
  logic [63:0]           loop_read_data;
  logic                  register_request = 1'b0;
  logic                  register_grant;
  logic                  register_write = 1'b0;
  logic [7:0]            register_address = '0;
  logic [63:0]           register_write_data = '0;
  logic [63:0]           register_write_mask = '0;
  logic                  register_read_valid;
  logic [63:0]           register_read_data;

  correlator dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (1'b0),
    .block_ready         (block_ready),
    .block_number        (block_number),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (read_data),
    .dump_valid          (dump_valid),
    .dump_ready          (dump_ready),
    .dump_event          (dump_event),
    .dump_len            (5'(dump_len)),
    .ctrl_write          (ctrl_write),
    .ctrl_channel        (ctrl_channel),
    .ctrl_wdata          (ctrl_wdata),
    .channel_status      (channel_status),
    .lane_lost           (lane_lost),
    .block_cycles_max    (block_cycles_max),
    .block_cycles_clear  (block_cycles_clear),
    .block_count         (block_count),
    .block_overrun       (block_overrun),
    .loop_request        (loop_request),
    .loop_grant          (loop_grant),
    .loop_write          (loop_write),
    .loop_address        (loop_address),
    .loop_write_data     (loop_write_data),
    .loop_read_valid     (loop_read_valid),
    .loop_read_data      (loop_read_data),
    .register_request    (register_request),
    .register_grant      (register_grant),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_write_mask (register_write_mask),
    .register_read_valid (register_read_valid),
    .register_read_data  (register_read_data)
  );

  // SAMPLE BUFFER
  // Same read timing as the buffer's wrapper: the macro's edge, then the register beside it.
  logic [31:0] lane_words [WORDS_MAX];
  logic [31:0] buffer [256];
  logic [31:0] buffer_output;

  always @(posedge core_clk) begin
    if (read_enable) begin
      buffer_output <= buffer[read_address];
    end
    read_data <= buffer_output;
  end

  // RESULTS
  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // CHANNEL-STATE MIRROR
  logic [63:0] mirror [256];
  logic [63:0] mirror_written [256];

  // LOOP PORT
  logic loop_busy = 1'b0;

  task automatic loop_access(input logic write, input logic [7:0] address, input logic [63:0] data,
                             output logic [63:0] result);
    wait (!loop_busy);
    loop_busy = 1'b1;
    @(negedge core_clk);
    loop_request = 1'b1;
    loop_write = write;
    loop_address = address;
    loop_write_data = data;
    do @(posedge core_clk); while (!loop_grant);
    @(negedge core_clk);
    loop_request = 1'b0;
    result = '0;
    if (!write) begin
      repeat (2) @(posedge core_clk);
      if (!loop_read_valid) begin
        fail("loop read data not two cycles after its grant");
      end
      result = loop_read_data;
    end
    loop_busy = 1'b0;
  endtask

  // REGISTER PORT
  logic register_busy = 1'b0;

  task automatic register_access(input logic write, input logic [7:0] address, input logic [63:0] data,
                                 input logic [63:0] mask, output logic [63:0] result);
    wait (!register_busy);
    register_busy = 1'b1;
    @(negedge core_clk);
    register_request = 1'b1;
    register_write = write;
    register_address = address;
    register_write_data = data;
    register_write_mask = mask;
    do @(posedge core_clk); while (!register_grant);
    @(negedge core_clk);
    register_request = 1'b0;
    result = '0;
    if (!write) begin
      repeat (2) @(posedge core_clk);
      if (!register_read_valid) begin
        fail("register read data not two cycles after its grant");
      end
      result = register_read_data;
    end
    register_busy = 1'b0;
  endtask

  task automatic check_word(input logic [7:0] address, input logic [63:0] value, input string port);
    for (int index = 0; index < 64; index++) begin
      if (mirror_written[address][index] && value[index] !== mirror[address][index]) begin
        fail($sformatf("%s read of channel %0d word %0d gave %h, expected %h", port, address[7:4],
                       address[3:0], value, mirror[address]));
        break;
      end
    end
  endtask

  // Register reads of written start fields while the correlator is busy, to share the port with it
  initial begin
    logic [63:0] value;
    logic [7:0]  address;
    int          pause;
    wait (core_rst_n);
    forever begin
      pause = 20 + $urandom_range(0, 150);
      repeat (pause) @(posedge core_clk);
      if (dut.busy) begin
        address = {4'($urandom_range(0, 15)), 4'($urandom_range(12, 15))};
        if (mirror_written[address] != '0) begin
          register_access(1'b0, address, '0, '0, value);
          check_word(address, value, "register");
        end
      end
    end
  end

  // DUMP EVENTS AND LOOP UPDATES
  logic [363:0] expected_event [EVENTS_MAX];
  logic [63:0]  expected_rates [EVENTS_MAX];
  int           update_mode [EVENTS_MAX];
  int           expected_count = 0;
  int           received = 0;
  int           updates_open = 0;

  task automatic show_event(input string label, input dump_event_t value);
    $display("  %s channel %0d band %0d pilot %0d first %0d block %0d periods %0d epoch %h frac %h phase %h",
             label, value.channel, value.band, value.pilot, value.first, value.block, value.periods,
             value.epoch_time, value.code_frac, value.carrier_phase);
    $display("  %s IE %0d QE %0d IP %0d QP %0d IL %0d QL %0d", label, $signed(value.ie), $signed(value.qe),
             $signed(value.ip), $signed(value.qp), $signed(value.il), $signed(value.ql));
  endtask

  task automatic loop_update(input int index, input dump_event_t value);
    logic [63:0] result;
    logic [7:0]  rate_address;
    rate_address = {value.channel, WORD_RATES};
    if (update_mode[index] == 0) begin
      repeat ($urandom_range(4, 100)) @(posedge core_clk);
    end else begin
      // Just after the correlator reads the rate word for the channel's next slot
      do @(posedge core_clk);
      while (!(dut.port_request && !dut.port_write && dut.port_address == rate_address));
      repeat (update_mode[index] - 1) @(negedge core_clk);
    end
    loop_access(1'b1, rate_address, expected_rates[index], result);
    mirror[rate_address] = expected_rates[index];
    mirror_written[rate_address] = '1;
    loop_access(1'b1, {value.channel, WORD_PLL}, {value.block, 32'(index)}, result);
    loop_access(1'b0, {value.channel, WORD_START_RATES}, '0, result);
    check_word({value.channel, WORD_START_RATES}, result, "loop");
    updates_open--;
  endtask

  initial begin
    dump_event_t value;
    dump_event_t expected;
    wait (core_rst_n);
    forever begin
      @(posedge core_clk);
      if (dump_valid && !dump_ready) begin
        repeat ($urandom_range(0, ready_delay_max)) @(negedge core_clk);
        @(negedge core_clk);
        dump_ready = 1'b1;
        @(posedge core_clk);
        value = dump_event;
        @(negedge core_clk);
        dump_ready = 1'b0;
        if (received >= expected_count) begin
          fail("dump event beyond the expected ones");
          show_event("got     ", value);
        end else begin
          expected = dump_event_t'(expected_event[received]);
          if (value !== expected) begin
            fail($sformatf("dump event %0d differs", received));
            show_event("got     ", value);
            show_event("expected", expected);
          end
          updates_open++;
          fork
            automatic int index = received;
            automatic dump_event_t update_event = expected;
            loop_update(index, update_event);
          join_none
        end
        received++;
      end
    end
  end

  // TRACE
  int trace_channel = -1;
  int forwards = 0;
  int overruns = 0;

  always @(posedge core_clk) begin
    if (dut.forward) begin
      forwards++;
    end
    if (block_overrun) begin
      overruns++;
    end
  end

  always @(posedge core_clk) begin
    if (trace_channel >= 0 && dut.load && dut.shadow_channel == 4'(trace_channel)) begin
      $display("TRACE cycle %0d block %0d load start %0d dumped %0d rates %h %h chip %0d", cycle, dut.current_block,
               dut.shadow_start, dut.shadow_dumped, dut.shadow_code_rate, dut.shadow_carrier_rate, dut.shadow_chip);
    end
    if (trace_channel >= 0 && dut.rate_write && dut.rate_channel == 4'(trace_channel)) begin
      $display("TRACE cycle %0d rate write %h", cycle, dut.rate_data);
    end
    if (trace_channel >= 0 && dut.write_back && dut.slot_channel == 4'(trace_channel)) begin
      $display("TRACE cycle %0d write-back word %0d %h", cycle, dut.write_back_word, dut.port_write_data);
    end
  end

  // SCRIPT
  int     blocks_sent = 0;
  int     blocks_dropped = 0;
  longint last_block_cycle = -100000;

  task automatic send_block(input logic [31:0] number, input int index);
    for (int word = 0; word < 128; word++) begin
      buffer[{number[0], 7'(word)}] = lane_words[index * 128 + word];
    end
    @(negedge core_clk);
    block_ready = 1'b1;
    block_number = number;
    @(negedge core_clk);
    block_ready = 1'b0;
  endtask

  task automatic wait_idle();
    @(posedge core_clk);
    while (dut.busy || block_ready) @(posedge core_clk);
    repeat (2) @(posedge core_clk);
  endtask

  task automatic run_script(input string path);
    int          handle;
    string       line;
    string       command;
    int          fields;
    int          channel;
    int          word;
    int          half;
    logic [31:0] value;
    logic [95:0] status;
    logic [63:0] result;
    logic [7:0]  address;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, handle) > 0) begin
      fields = $sscanf(line, "%s", command);
      case (command)
        "I": wait_idle();
        "S": begin
          fields = $sscanf(line, "%s %h", command, status);
          if (channel_status !== status) begin
            fail($sformatf("channel status %h, expected %h", channel_status, status));
          end
        end
        "W": begin
          fields = $sscanf(line, "%s %h %h %h %h", command, channel, word, half, value);
          address = {4'(channel), 4'(word)};
          register_access(1'b1, address, {2{value}}, half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}, result);
          if (half) begin
            mirror[address][63:32] = value;
            mirror_written[address][63:32] = '1;
          end else begin
            mirror[address][31:0] = value;
            mirror_written[address][31:0] = '1;
          end
        end
        "C": begin
          fields = $sscanf(line, "%s %h %h", command, channel, value);
          @(negedge core_clk);
          ctrl_write = 1'b1;
          ctrl_channel = 4'(channel);
          ctrl_wdata = value[3:0];
          @(negedge core_clk);
          ctrl_write = 1'b0;
        end
        "L": begin
          @(negedge core_clk);
          lane_lost = 1'b1;
          @(negedge core_clk);
          lane_lost = 1'b0;
        end
        "B": begin
          fields = $sscanf(line, "%s %h %h", command, value, word);
          while (cycle - last_block_cycle < longint'(block_period)) @(posedge core_clk);
          last_block_cycle = cycle;
          send_block(value, word);
          blocks_sent++;
        end
        "D": begin
          fields = $sscanf(line, "%s %h %h", command, value, word);
          repeat (300) @(posedge core_clk);
          if (!dut.busy) begin
            fail("a block meant to overrun came while the correlator was idle");
          end
          send_block(value, word);
          @(posedge core_clk);
          if (!block_overrun) begin
            fail("no block overrun for a block that came while busy");
          end
          blocks_dropped++;
        end
        "E": return;
        default: fail({"unknown script line ", line});
      endcase
    end
    fail("script ended without E");
  endtask

  // RUN
  initial begin
    int handle;
    int count;
    logic [363:0] event_value;
    logic [63:0]  rates;
    int mode;
    void'($value$plusargs("dir=%s", folder));
    void'($value$plusargs("block_period=%d", block_period));
    void'($value$plusargs("dump_len=%d", dump_len));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_delay_max=%d", ready_delay_max));
    void'($value$plusargs("trace_channel=%d", trace_channel));
    void'($urandom(seed));
    foreach (mirror_written[index]) begin
      mirror_written[index] = '0;
    end

    $readmemh({folder, "/samples.hex"}, lane_words);
    handle = $fopen({folder, "/events.txt"}, "r");
    if (handle == 0) begin
      $display("CORRELATOR FAIL: no events file in %s", folder);
      $finish;
    end
    while ($fscanf(handle, "%h %h %d", event_value, rates, mode) == 3) begin
      expected_event[expected_count] = event_value;
      expected_rates[expected_count] = rates;
      update_mode[expected_count] = mode;
      expected_count++;
    end
    $fclose(handle);

    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);

    run_script({folder, "/script.txt"});
    wait_idle();
    count = 0;
    while ((received < expected_count || updates_open > 0) && count < 20000) begin
      @(posedge core_clk);
      count++;
    end
    repeat (10) @(posedge core_clk);

    if (received != expected_count) begin
      fail($sformatf("%0d dump events, expected %0d", received, expected_count));
    end
    if (overruns != blocks_dropped) begin
      fail($sformatf("%0d block overruns, expected %0d", overruns, blocks_dropped));
    end
    if (block_count != 32'(blocks_sent)) begin
      fail($sformatf("block count %0d, expected %0d", block_count, blocks_sent));
    end
    $display("FIGURE block_cycles %0d", block_cycles_max);
    @(negedge core_clk);
    block_cycles_clear = 1'b1;
    @(negedge core_clk);
    block_cycles_clear = 1'b0;
    @(posedge core_clk);
    if (block_cycles_max != 0) begin
      fail("the largest block cycle count did not clear");
    end
    $display("RUN events %0d blocks %0d dropped %0d forwards %0d cycles %0d", received, blocks_sent, blocks_dropped,
             forwards, cycle);
    if (errors == 0) begin
      $display("CORRELATOR PASS");
    end else begin
      $display("CORRELATOR FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    wait (cycle > cycle_limit);
    $display("CORRELATOR FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
