// Correlator: takes each running channel through a block, one channel slot after another, and sends its dumps.
module correlator
  import trk_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    test_mode,

  input  logic                    block_ready,
  input  logic [31:0]             block_number,
  output logic                    read_enable,
  output logic [7:0]              read_address,
  input  logic [31:0]             read_data,

  output logic                    dump_valid,
  input  logic                    dump_ready,
  output dump_event_t             dump_event,

  input  logic [4:0]              dump_len,

  input  logic                    ctrl_write,
  input  logic [3:0]              ctrl_channel,
  input  logic [3:0]              ctrl_wdata,
  output logic [CHANNELS*6-1:0]   channel_status,
  input  logic                    lane_lost,

  output logic [31:0]             block_cycles_max,
  input  logic                    block_cycles_clear,
  output logic [31:0]             block_count,
  output logic                    block_overrun,

  input  logic                    loop_request,
  output logic                    loop_grant,
  input  logic                    loop_write,
  input  logic [7:0]              loop_address,
  input  logic [63:0]             loop_write_data,
  output logic                    loop_read_valid,
  output logic [63:0]             loop_read_data,

  input  logic                    register_request,
  output logic                    register_grant,
  input  logic                    register_write,
  input  logic [7:0]              register_address,
  input  logic [63:0]             register_write_data,
  input  logic [63:0]             register_write_mask,
  output logic                    register_read_valid,
  output logic [63:0]             register_read_data
);

  localparam int SPC = SAMPLES_PER_CYCLE;
  localparam int CYCLES = (BLOCK_SAMPLES + SPC - 1) / SPC;
  localparam int SHORT_SAMPLES = BLOCK_SAMPLES - (CYCLES - 1) * SPC;
  localparam int SLOT_CYCLES = CYCLES + 9;
  localparam int WRITE_BACK_FIRST = CYCLES + 2;
  localparam int SUMS_WRITE_FIRST = CYCLES + 6;

  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_FIND,
    SCAN_CHECK,
    SCAN_CHECK_WAIT,
    SCAN_FETCH,
    SCAN_WAIT,
    SCAN_READY
  } scan_state_t;

  typedef enum logic [1:0] {
    READ_SHADOW,
    READ_SUMS,
    READ_START_BLOCK
  } read_kind_t;

  // BLOCKS
  logic         busy;
  logic [31:0]  current_block;
  logic [31:0]  block_cycles;
  logic         block_done;
  logic [CHANNELS-1:0] snapshot;      // channels enabled when the block became ready
  logic [CHANNELS-1:0] armed;
  logic [CHANNELS-1:0] running;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      current_block <= '0;
      snapshot <= '0;
      block_cycles <= '0;
      block_cycles_max <= '0;
      block_count <= '0;
      block_overrun <= 1'b0;
    end else begin
      block_overrun <= block_ready && busy;
      if (block_ready && !busy) begin
        busy <= 1'b1;
        current_block <= block_number;
        snapshot <= armed | running;
        block_cycles <= 32'd1;
      end else if (busy) begin
        block_cycles <= block_cycles + 32'd1;
      end
      if (block_done) begin
        busy <= 1'b0;
        block_count <= block_count + 32'd1;
      end
      if (block_cycles_clear) begin
        block_cycles_max <= '0;
      end else if (block_done && block_cycles > block_cycles_max) begin
        block_cycles_max <= block_cycles;
      end
    end
  end

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (busy),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // CHANNEL CONTROL
  logic [CHANNELS-1:0] band_setting;
  logic [CHANNELS-1:0] pilot_setting;
  logic [CHANNELS-1:0] late;
  logic [CHANNELS-1:0] lost;
  logic                start_now;
  logic                late_now;
  logic [3:0]          shadow_channel;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= '0;
      running <= '0;
      band_setting <= '0;
      pilot_setting <= '0;
      late <= '0;
      lost <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (start_now && shadow_channel == 4'(c)) begin
          armed[c] <= 1'b0;
          running[c] <= 1'b1;
        end
        if (late_now && shadow_channel == 4'(c)) begin
          armed[c] <= 1'b0;
          running[c] <= 1'b0;
          late[c] <= 1'b1;
        end
        if (lane_lost && (armed[c] || running[c])) begin
          armed[c] <= 1'b0;
          running[c] <= 1'b0;
          lost[c] <= 1'b1;
        end
        if (ctrl_write && ctrl_channel == 4'(c)) begin
          band_setting[c] <= ctrl_wdata[2];
          pilot_setting[c] <= ctrl_wdata[3];
          if (ctrl_wdata[1]) begin
            armed[c] <= 1'b0;
            running[c] <= 1'b0;
          end else if (ctrl_wdata[0]) begin
            armed[c] <= 1'b1;
            late[c] <= 1'b0;
            lost[c] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_status
    assign channel_status[6 * c +: 6] = {lost[c], late[c], pilot_setting[c], band_setting[c], running[c], armed[c]};
  end

  // SLOTS
  // A slot loads the shadow set at its first edge and steps the block in cycles 1 to CYCLES. It writes words 0 to 2
  // back in cycles CYCLES + 2 to CYCLES + 4 and words 3 to 5 in cycles CYCLES + 6 to CYCLES + 8. The running sums are
  // read straight from the SRAM in cycles 0 to 2. A starting slot reads no sums and writes its start rates to word 6
  // in cycle 0, before its first dump can reach the loop update.
  scan_state_t  scan_state;
  logic         load;
  logic         slot_active;
  logic [7:0]   slot_count;
  logic [3:0]   slot_channel;
  logic         slot_start;
  logic         slot_band;
  logic         slot_pilot;
  logic         slot_free;
  logic         shadow_start;
  logic         shadow_band;
  logic         shadow_pilot;
  logic         epoch_busy;
  logic         event_waiting;        // sums captured, epoch phases still being stepped

  // A dump event is built in place, so a slot starts only once the last slot's event has been taken.
  assign slot_free = !slot_active || slot_count == 8'(SLOT_CYCLES);
  assign load = busy && scan_state == SCAN_READY && slot_free && !dump_valid && !event_waiting && !epoch_busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_active <= 1'b0;
      slot_count <= '0;
      slot_channel <= '0;
      slot_start <= 1'b0;
      slot_band <= 1'b0;
      slot_pilot <= 1'b0;
    end else if (load) begin
      slot_active <= 1'b1;
      slot_count <= 8'd1;
      slot_channel <= shadow_channel;
      slot_start <= shadow_start;
      slot_band <= shadow_band;
      slot_pilot <= shadow_pilot;
    end else if (slot_active) begin
      if (slot_count == 8'(SLOT_CYCLES)) begin
        slot_active <= 1'b0;
      end else begin
        slot_count <= slot_count + 8'd1;
      end
    end
  end

  // STAGES
  logic        step_a;
  logic        short_a;
  logic        step_b;
  logic        short_b;
  logic        step_c;
  logic [3:0]  sample_count_b;
  logic [7:0]  cycle_c;             // cycle of the block in stage C
  logic        close_d;
  logic        close_e;

  assign step_a = slot_active && slot_count >= 8'd1 && slot_count <= 8'(CYCLES);
  assign short_a = step_a && slot_count == 8'(CYCLES) && SHORT_SAMPLES != SPC;
  assign sample_count_b = short_b ? 4'(SHORT_SAMPLES) : 4'(SPC);
  assign cycle_c = slot_count - 8'd3;

  // SHADOW SET
  logic [63:0]  shadow_carrier_phase;
  logic [31:0]  shadow_code_frac;
  logic [13:0]  shadow_chip;
  logic [4:0]   shadow_symbol;
  logic [4:0]   shadow_periods;
  logic         shadow_dumped;
  logic         shadow_previous;
  logic [12:0]  shadow_first_state;
  logic [12:0]  shadow_second_state;
  logic [12:0]  shadow_epoch_state;
  logic [31:0]  shadow_carrier_rate;
  logic [31:0]  shadow_code_rate;

  // DATAPATH
  logic [SPC-1:0][3:0]  carrier_sector;
  logic [SPC-1:0][2:0]  code_offset;
  logic [SPC-1:0]       code_half;
  logic [3:0]           code_advance;
  logic                 dump_close;
  logic [3:0]           epoch_steps;
  logic [SPC-1:0]       early_negative;
  logic [SPC-1:0]       prompt_negative;
  logic [SPC-1:0]       late_negative;
  logic [SPC-1:0]       sample_keep;
  logic [SPC-1:0]       sample_split;
  logic                 dump_close_c;
  logic [3:0]           epoch_index_c;
  logic [4:0]           dump_periods;
  logic                 dump_first;
  logic [SPC-1:0][3:0]  samples;
  logic [63:0]          carrier_phase;
  logic [31:0]          code_frac;
  logic [13:0]          chip;
  logic [4:0]           symbol;
  logic [4:0]           periods;
  logic                 dumped;
  logic                 previous;
  logic [12:0]          first_state;
  logic [12:0]          second_state;
  logic [12:0]          reload_state;
  logic [5:0][31:0]     sums;
  logic [5:0][31:0]     dump_sums;
  logic [63:0]          epoch_carrier_phase;
  logic [31:0]          epoch_code_frac;
  logic                 sums_load;
  logic [1:0]           sums_pair;
  logic [63:0]          state_read_data;
  logic [4:0]           dump_length;

  assign dump_length = (dump_len == 5'd0) ? 5'd1 : (dump_len > 5'd20) ? 5'd20 : dump_len;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step_b <= 1'b0;
      short_b <= 1'b0;
      step_c <= 1'b0;
      close_d <= 1'b0;
      close_e <= 1'b0;
    end else begin
      step_b <= step_a;
      short_b <= short_a;
      step_c <= step_b;
      close_d <= dump_close_c;
      close_e <= close_d;
    end
  end

  corr_sample_feed u_feed (
    .clk          (gated_clk),
    .rst_n        (core_rst_n),
    .start        (load),
    .block_half   (current_block[0]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .samples      (samples)
  );

  corr_nco u_nco (
    .clk                 (gated_clk),
    .rst_n               (core_rst_n),
    .load                (load),
    .load_carrier_phase  (shadow_carrier_phase),
    .load_code_frac      (shadow_code_frac),
    .load_carrier_rate   (shadow_carrier_rate),
    .load_code_rate      (shadow_code_rate),
    .step                (step_a),
    .step_short          (short_a),
    .carrier_sector      (carrier_sector),
    .code_offset         (code_offset),
    .code_half           (code_half),
    .code_advance        (code_advance),
    .capture             (dump_close),
    .capture_steps       (epoch_steps),
    .epoch_carrier_phase (epoch_carrier_phase),
    .epoch_code_frac     (epoch_code_frac),
    .epoch_busy          (epoch_busy),
    .carrier_phase       (carrier_phase),
    .code_frac           (code_frac)
  );

  code_gen u_code (
    .clk                 (gated_clk),
    .rst_n               (core_rst_n),
    .load                (load),
    .load_band           (shadow_band),
    .load_pilot          (shadow_pilot),
    .load_chip           (shadow_chip),
    .load_symbol         (shadow_symbol),
    .load_periods        (shadow_periods),
    .load_dumped         (shadow_dumped),
    .load_previous       (shadow_previous),
    .load_first_state    (shadow_first_state),
    .load_second_state   (shadow_second_state),
    .load_epoch_state    (shadow_epoch_state),
    .dump_length         (dump_length),
    .step                (step_b),
    .sample_count        (sample_count_b),
    .code_offset         (code_offset),
    .code_half           (code_half),
    .code_advance        (code_advance),
    .dump_close          (dump_close),
    .epoch_steps         (epoch_steps),
    .early_negative      (early_negative),
    .prompt_negative     (prompt_negative),
    .late_negative       (late_negative),
    .sample_keep         (sample_keep),
    .sample_split        (sample_split),
    .dump_close_delayed  (dump_close_c),
    .epoch_index_delayed (epoch_index_c),
    .dump_periods        (dump_periods),
    .dump_first          (dump_first),
    .chip                (chip),
    .symbol              (symbol),
    .periods             (periods),
    .dumped              (dumped),
    .previous            (previous),
    .first_state         (first_state),
    .second_state        (second_state),
    .reload_state        (reload_state)
  );

  corr_accum u_accum (
    .clk             (gated_clk),
    .rst_n           (core_rst_n),
    .carrier_sector  (carrier_sector),
    .step            (step_c),
    .samples         (samples),
    .early_negative  (early_negative),
    .prompt_negative (prompt_negative),
    .late_negative   (late_negative),
    .sample_keep     (sample_keep),
    .sample_split    (sample_split),
    .dump_close      (dump_close_c),
    .clear           (load && shadow_start),
    .load            (sums_load),
    .load_pair       (sums_pair),
    .load_data       (state_read_data),
    .sums            (sums),
    .dump_sums       (dump_sums)
  );

  // CHANNEL-STATE PORT
  // Write-back and the reads of the running sums own the port in their slot cycles; the prefetch takes the rest.
  logic        port_request;
  logic        port_write;
  logic [7:0]  port_address;
  logic [63:0] port_write_data;
  logic        write_back;
  logic [2:0]  write_back_word;
  logic        sums_read;
  logic [1:0]  sums_read_pair;
  logic        prefetch_request;
  logic [3:0]  prefetch_word;
  logic        prefetch_issue;
  logic        start_rates;
  logic        rate_write;
  logic [3:0]  rate_channel;
  logic [63:0] rate_data;

  always_comb begin
    write_back = 1'b0;
    write_back_word = '0;
    if (slot_active && slot_count >= 8'(WRITE_BACK_FIRST) && slot_count < 8'(WRITE_BACK_FIRST + 3)) begin
      write_back = 1'b1;
      write_back_word = 3'(slot_count - 8'(WRITE_BACK_FIRST));
    end else if (slot_active && slot_count >= 8'(SUMS_WRITE_FIRST) && slot_count < 8'(SUMS_WRITE_FIRST + 3)) begin
      write_back = 1'b1;
      write_back_word = 3'(slot_count - 8'(SUMS_WRITE_FIRST) + 8'd3);
    end
  end
  assign sums_read = (load && !shadow_start) || (slot_active && !slot_start && (slot_count == 8'd1 || slot_count == 8'd2));
  assign sums_read_pair = load ? 2'd0 : slot_count[1:0];
  assign prefetch_issue = prefetch_request && !write_back && !sums_read;
  assign start_rates = load && shadow_start;

  always_comb begin
    port_request = 1'b1;
    port_write = 1'b0;
    port_write_data = '0;
    if (write_back) begin
      port_write = 1'b1;
      port_address = {slot_channel, 1'b0, write_back_word};
      case (write_back_word)
        3'd0: port_write_data = {code_frac, carrier_phase[31:0]};
        3'd1: port_write_data = {3'b000, second_state, 3'b000, first_state, 4'd0, slot_pilot, slot_band, previous, dumped,
                                 periods, symbol, chip};
        3'd2: port_write_data = {19'd0, reload_state, carrier_phase[63:32]};
        3'd3: port_write_data = {sums[1], sums[0]};
        3'd4: port_write_data = {sums[3], sums[2]};
        default: port_write_data = {sums[5], sums[4]};
      endcase
    end else if (start_rates) begin
      port_write = 1'b1;
      port_address = {shadow_channel, WORD_RATES};
      port_write_data = {shadow_code_rate, shadow_carrier_rate};
    end else if (sums_read) begin
      port_address = {load ? shadow_channel : slot_channel, WORD_EARLY + 4'(sums_read_pair)};
    end else begin
      port_request = prefetch_issue;
      port_address = {shadow_channel, prefetch_word};
    end
  end

  chan_state u_state (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .correlator_request    (port_request),
    .correlator_write      (port_write),
    .correlator_address    (port_address),
    .correlator_write_data (port_write_data),
    .read_data             (state_read_data),
    .loop_request          (loop_request),
    .loop_grant            (loop_grant),
    .loop_write            (loop_write),
    .loop_address          (loop_address),
    .loop_write_data       (loop_write_data),
    .loop_read_valid       (loop_read_valid),
    .loop_read_data        (loop_read_data),
    .register_request      (register_request),
    .register_grant        (register_grant),
    .register_write        (register_write),
    .register_address      (register_address),
    .register_write_data   (register_write_data),
    .register_write_mask   (register_write_mask),
    .register_read_valid   (register_read_valid),
    .register_read_data    (register_read_data),
    .rate_write            (rate_write),
    .rate_channel          (rate_channel),
    .rate_data             (rate_data)
  );

  // READ RETURNS
  logic [1:0]       returning;
  read_kind_t       return_kind;
  read_kind_t       return_kind_delayed;
  logic [1:0][3:0]  return_word;
  logic             shadow_return;
  logic             start_block_return;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      returning <= '0;
      return_kind <= READ_SHADOW;
      return_kind_delayed <= READ_SHADOW;
      return_word <= '0;
    end else begin
      returning <= {returning[0], port_request && !port_write};
      return_kind_delayed <= return_kind;
      return_word[1] <= return_word[0];
      if (sums_read) begin
        return_kind <= READ_SUMS;
        return_word[0] <= 4'(sums_read_pair);
      end else if (prefetch_word == WORD_START_BLOCK) begin
        return_kind <= READ_START_BLOCK;
        return_word[0] <= prefetch_word;
      end else begin
        return_kind <= READ_SHADOW;
        return_word[0] <= prefetch_word;
      end
    end
  end

  assign sums_load = returning[1] && return_kind_delayed == READ_SUMS;
  assign sums_pair = return_word[1][1:0];
  assign shadow_return = returning[1] && return_kind_delayed == READ_SHADOW;
  assign start_block_return = returning[1] && return_kind_delayed == READ_START_BLOCK;

  // PREFETCH
  // The scan takes the channels of the block in order and fetches the next one's state while the current one runs.
  logic [4:0]           scan_next;
  logic [CHANNELS-1:0]  candidates;
  logic [3:0]           candidate;
  logic                 candidate_found;
  logic [2:0]           fetch_index;
  logic [2:0]           fetch_last;
  logic                 rate_stale;        // a forwarded rate came after the rate word was read
  logic                 forward;
  logic [31:0]          start_offset;
  logic                 fetch_done;

  always_comb begin
    candidates = snapshot & (armed | running);
    for (int c = 0; c < CHANNELS; c++) begin
      if (5'(c) < scan_next) begin
        candidates[c] = 1'b0;
      end
    end
    candidate = '0;
    candidate_found = 1'b0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (candidates[c]) begin
        candidate = 4'(c);
        candidate_found = 1'b1;
      end
    end
  end

  always_comb begin
    prefetch_request = 1'b0;
    prefetch_word = WORD_START_BLOCK;
    if (scan_state == SCAN_CHECK) begin
      prefetch_request = 1'b1;
    end else if (scan_state == SCAN_FETCH) begin
      prefetch_request = 1'b1;
      if (shadow_start) begin
        case (fetch_index)
          3'd0: prefetch_word = WORD_START_CODE;
          3'd1: prefetch_word = WORD_START_LFSR;
          default: prefetch_word = WORD_START_RATES;
        endcase
      end else begin
        case (fetch_index)
          3'd0: prefetch_word = WORD_CODE;
          3'd1: prefetch_word = WORD_PHASE;
          3'd2: prefetch_word = WORD_CYCLES;
          default: prefetch_word = WORD_RATES;
        endcase
      end
    end
  end

  assign fetch_last = shadow_start ? 3'd2 : 3'd3;
  assign start_offset = current_block - state_read_data[31:0];
  assign start_now = start_block_return && armed[shadow_channel] && start_offset == 32'd0;
  assign late_now = start_block_return && armed[shadow_channel] && start_offset != 32'd0 && !start_offset[31];
  assign fetch_done = !returning[0] && !(returning[1] && !sums_load);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_state <= SCAN_IDLE;
      scan_next <= '0;
      shadow_channel <= '0;
      shadow_start <= 1'b0;
      shadow_band <= 1'b0;
      shadow_pilot <= 1'b0;
      fetch_index <= '0;
    end else begin
      case (scan_state)
        SCAN_IDLE: begin
          if (block_ready && !busy) begin
            scan_state <= SCAN_FIND;
            scan_next <= '0;
          end
        end
        SCAN_FIND: begin
          if (!candidate_found) begin
            scan_state <= SCAN_IDLE;
          end else begin
            shadow_channel <= candidate;
            shadow_start <= 1'b0;
            scan_next <= 5'(candidate) + 5'd1;
            fetch_index <= '0;
            scan_state <= armed[candidate] ? SCAN_CHECK : SCAN_FETCH;
          end
        end
        SCAN_CHECK: begin
          if (prefetch_issue) begin
            scan_state <= SCAN_CHECK_WAIT;
          end
        end
        SCAN_CHECK_WAIT: begin
          if (start_block_return) begin
            if (start_now) begin
              shadow_start <= 1'b1;
              shadow_band <= band_setting[shadow_channel];
              shadow_pilot <= pilot_setting[shadow_channel];
              scan_state <= SCAN_FETCH;
            end else if (late_now || !running[shadow_channel]) begin
              scan_state <= SCAN_FIND;
            end else begin
              scan_state <= SCAN_FETCH;
            end
          end
        end
        SCAN_FETCH: begin
          if (prefetch_issue) begin
            fetch_index <= fetch_index + 3'd1;
            if (fetch_index == fetch_last) begin
              scan_state <= SCAN_WAIT;
            end
          end
        end
        SCAN_WAIT: begin
          if (fetch_done) begin
            scan_state <= SCAN_READY;
          end
        end
        default: begin
          if (load) begin
            scan_state <= SCAN_FIND;
          end
        end
      endcase
      if (shadow_return && return_word[1] == WORD_CODE) begin
        shadow_band <= state_read_data[26];
        shadow_pilot <= state_read_data[27];
      end
    end
  end

  assign block_done = busy && scan_state == SCAN_IDLE && slot_free && !event_waiting && !epoch_busy;

  // SHADOW FILL
  // A running channel's rates come from word 6 and its chip-0 state from word 2, both written at its start block.
  assign forward = rate_write && rate_channel == shadow_channel && !shadow_start
                   && (scan_state == SCAN_FETCH || scan_state == SCAN_WAIT || scan_state == SCAN_READY);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rate_stale <= 1'b0;
    end else begin
      if (prefetch_issue && (prefetch_word == WORD_RATES || prefetch_word == WORD_START_RATES)) begin
        rate_stale <= 1'b0;
      end else if (forward) begin
        rate_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_carrier_phase <= '0;
      shadow_code_frac <= '0;
      shadow_chip <= '0;
      shadow_symbol <= '0;
      shadow_periods <= '0;
      shadow_dumped <= 1'b0;
      shadow_previous <= 1'b0;
      shadow_first_state <= '0;
      shadow_second_state <= '0;
      shadow_epoch_state <= '0;
      shadow_carrier_rate <= '0;
      shadow_code_rate <= '0;
    end else begin
      if (start_now) begin
        shadow_carrier_phase <= {32'd0, state_read_data[63:32]};
      end
      if (forward) begin
        shadow_carrier_rate <= rate_data[31:0];
        shadow_code_rate <= rate_data[63:32];
      end
      if (shadow_return) begin
        case (return_word[1])
          WORD_PHASE: begin
            shadow_carrier_phase[31:0] <= state_read_data[31:0];
            shadow_code_frac <= state_read_data[63:32];
          end
          WORD_CODE: begin
            shadow_chip <= state_read_data[13:0];
            shadow_symbol <= state_read_data[18:14];
            shadow_periods <= state_read_data[23:19];
            shadow_dumped <= state_read_data[24];
            shadow_previous <= state_read_data[25];
            shadow_first_state <= state_read_data[44:32];
            shadow_second_state <= state_read_data[60:48];
          end
          WORD_CYCLES: begin
            shadow_carrier_phase[63:32] <= state_read_data[31:0];
            shadow_epoch_state <= state_read_data[44:32];
          end
          WORD_START_CODE: begin
            shadow_code_frac <= state_read_data[31:0];
            shadow_chip <= state_read_data[45:32];
            shadow_symbol <= state_read_data[52:48];
            shadow_periods <= '0;
            shadow_dumped <= 1'b0;
            shadow_previous <= 1'b0;
          end
          WORD_START_LFSR: begin
            shadow_first_state <= state_read_data[12:0];
            shadow_second_state <= state_read_data[28:16];
            shadow_epoch_state <= state_read_data[44:32];
          end
          default: begin
            if (!rate_stale && !forward) begin
              shadow_carrier_rate <= state_read_data[31:0];
              shadow_code_rate <= state_read_data[63:32];
            end
          end
        endcase
      end
    end
  end

  // DUMP EVENTS
  logic [3:0]          event_channel;
  logic                event_band;
  logic                event_pilot;
  logic                event_first;
  logic [31:0]         event_block;
  logic [4:0]          event_periods;
  logic [31:0]         event_epoch_time;
  logic [CHANNELS-1:0] update_pending;    // a dump whose rate word has not been written back yet
  logic [10:0]         epoch_sample;      // the epoch sample within the block, 1 to 1,024

  assign epoch_sample = 11'(cycle_c) * 11'(SPC) + 11'(epoch_index_c);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dump_valid <= 1'b0;
      event_waiting <= 1'b0;
      event_channel <= '0;
      event_band <= 1'b0;
      event_pilot <= 1'b0;
      event_first <= 1'b0;
      event_block <= '0;
      event_periods <= '0;
      event_epoch_time <= '0;
    end else begin
      if (dump_valid && dump_ready) begin
        dump_valid <= 1'b0;
      end
      if (dump_close_c) begin
        event_channel <= slot_channel;
        event_band <= slot_band;
        event_pilot <= slot_pilot;
        event_first <= dump_first;
        event_block <= current_block;
        event_periods <= dump_periods;
        event_epoch_time <= {current_block[21:0] + 22'(epoch_sample[10]), epoch_sample[9:0]};
      end
      if (close_e && running[slot_channel]) begin
        event_waiting <= 1'b1;
      end else if (event_waiting && !epoch_busy) begin
        event_waiting <= 1'b0;
        dump_valid <= 1'b1;
      end
    end
  end

  assign dump_event = '{
    channel:       event_channel,
    band:          event_band,
    pilot:         event_pilot,
    first:         event_first,
    block:         event_block,
    periods:       event_periods,
    epoch_time:    event_epoch_time,
    code_frac:     epoch_code_frac,
    carrier_phase: epoch_carrier_phase,
    ie:            dump_sums[0],
    qe:            dump_sums[1],
    ip:            dump_sums[2],
    qp:            dump_sums[3],
    il:            dump_sums[4],
    ql:            dump_sums[5]
  };

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      update_pending <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (close_e && running[slot_channel] && slot_channel == 4'(c)) begin
          update_pending[c] <= 1'b1;
        end else if (rate_write && rate_channel == 4'(c)) begin
          update_pending[c] <= 1'b0;
        end
      end
    end
  end

  // Each dump event is taken before the next dump closes, and a channel's rates are written back before its next
  // slot loads. A start's rate write is then never overwritten by a late update of the run before it.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && dump_close) begin
      assert (!dump_valid || dump_ready);
    end
    if (core_rst_n && load) begin
      assert (!update_pending[shadow_channel]);
    end
  end

endmodule
