// Code generators, chip window and symbol count of the channel in the correlator.
module code_gen
  import trk_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                load,
  input  logic                                load_band,
  input  logic                                load_pilot,
  input  logic [13:0]                         load_chip,
  input  logic [4:0]                          load_symbol,
  input  logic [4:0]                          load_periods,
  input  logic                                load_dumped,
  input  logic                                load_previous,       // chip before load_chip, 0 at a start
  input  logic [12:0]                         load_first_state,    // G1 or XA at load_chip
  input  logic [12:0]                         load_second_state,   // G2 or XB at load_chip
  input  logic [12:0]                         load_epoch_state,    // G2 or XB at chip 0

  input  logic [4:0]                          dump_length,         // 1 to 20

  input  logic                                step,
  input  logic [3:0]                          sample_count,
  input  logic [SAMPLES_PER_CYCLE-1:0][2:0]   code_offset,
  input  logic [SAMPLES_PER_CYCLE-1:0]        code_half,
  input  logic [3:0]                          code_advance,

  output logic                                dump_close,          // a dump closes in this cycle's samples
  output logic [3:0]                          epoch_steps,         // samples from the epoch sample to the next cycle's first

  output logic [SAMPLES_PER_CYCLE-1:0]        early_negative,
  output logic [SAMPLES_PER_CYCLE-1:0]        prompt_negative,
  output logic [SAMPLES_PER_CYCLE-1:0]        late_negative,
  output logic [SAMPLES_PER_CYCLE-1:0]        sample_keep,         // to the open dump
  output logic [SAMPLES_PER_CYCLE-1:0]        sample_split,        // to the dump that the epoch opens
  output logic                                dump_close_delayed,
  output logic [3:0]                          epoch_index_delayed,
  output logic [4:0]                          dump_periods,
  output logic                                dump_first,

  output logic [13:0]                         chip,
  output logic [4:0]                          symbol,
  output logic [4:0]                          periods,
  output logic                                dumped,
  output logic                                previous,
  output logic [12:0]                         first_state,
  output logic [12:0]                         second_state,
  output logic [12:0]                         reload_state         // G2 or XB at chip 0
);

  localparam int SPC = SAMPLES_PER_CYCLE;
  localparam int STEPS = SPC + 1;
  localparam int MATRIX_BITS = STEPS * 13 * 13;
  localparam int INDEX_REACH = 16;                 // entries a 4-bit chip index can select

  // REGISTER TAPS
  // Both registers are held left-aligned, so the next chips are always bits 12 downwards; a C/A register uses [12:3].
  localparam logic [12:0] G1_TAPS = 13'h1020;
  localparam logic [12:0] G2_TAPS = 13'h1D30;
  localparam logic [12:0] XA_TAPS = 13'h1B00;
  localparam logic [12:0] XB_TAPS = 13'h18ED;
  localparam logic [12:0] L1_ONES = 13'h1FF8;
  localparam logic [12:0] L5_ONES = 13'h1FFF;

  function automatic logic [12:0] step_state(input logic [12:0] state, input logic [12:0] taps, input int low);
    step_state = (state << 1) | (13'(^(state & taps)) << low);
  endfunction

  // Rows of the n-step matrices, so that every state bit after n chips is one parity of today's bits.
  function automatic logic [MATRIX_BITS-1:0] jump_rows(input logic [12:0] taps, input int low);
    logic [12:0] column;
    jump_rows = '0;
    for (int bit_index = low; bit_index < 13; bit_index++) begin
      column = 13'd1 << bit_index;
      for (int count = 0; count < STEPS; count++) begin
        for (int row = 0; row < 13; row++) begin
          jump_rows[(count * 13 + row) * 13 + bit_index] = column[row];
        end
        column = step_state(column, taps, low);
      end
    end
  endfunction

  localparam logic [MATRIX_BITS-1:0] G1_JUMP = jump_rows(G1_TAPS, 3);
  localparam logic [MATRIX_BITS-1:0] G2_JUMP = jump_rows(G2_TAPS, 3);
  localparam logic [MATRIX_BITS-1:0] XA_JUMP = jump_rows(XA_TAPS, 0);
  localparam logic [MATRIX_BITS-1:0] XB_JUMP = jump_rows(XB_TAPS, 0);

  function automatic logic [12:0] jump(input logic [12:0] state, input logic [MATRIX_BITS-1:0] rows, input int count);
    for (int row = 0; row < 13; row++) begin
      jump[row] = ^(state & rows[(count * 13 + row) * 13 +: 13]);
    end
  endfunction

  // LOAD
  logic        band;
  logic        pilot;
  logic [12:0] epoch_state;
  logic [12:0] load_first_aligned;
  logic [12:0] load_second_aligned;
  logic [12:0] load_epoch_aligned;
  logic [13:0] load_length;
  logic [13:0] load_to_epoch;
  logic [13:0] load_to_reset;

  assign load_first_aligned = load_band ? load_first_state : {load_first_state[9:0], 3'b000};
  assign load_second_aligned = load_band ? load_second_state : {load_second_state[9:0], 3'b000};
  assign load_epoch_aligned = load_band ? load_epoch_state : {load_epoch_state[9:0], 3'b000};
  assign load_length = load_band ? 14'(L5_CODE_LENGTH) : 14'(L1_CODE_LENGTH);
  assign load_to_epoch = load_length - load_chip;
  assign load_to_reset = (load_chip < 14'(L5_XA_RESET_CHIP)) ? 14'(L5_XA_RESET_CHIP) - load_chip
                                                           : 14'(15'(L5_XA_RESET_CHIP + L5_CODE_LENGTH) - 15'(load_chip));

  // DISTANCES
  logic [13:0] code_length;
  logic [13:0] to_epoch;           // chips from the first sample's prompt chip to the next chip 0
  logic [13:0] to_reset;           // the same to the next XA restart
  logic [3:0]  epoch_distance;
  logic [3:0]  first_distance;     // to the next restart of G1 or XA

  assign code_length = band ? 14'(L5_CODE_LENGTH) : 14'(L1_CODE_LENGTH);
  assign epoch_distance = (to_epoch > 14'd15) ? 4'd15 : to_epoch[3:0];

  always_comb begin
    first_distance = epoch_distance;
    if (band && to_reset < 14'(epoch_distance)) begin
      first_distance = to_reset[3:0];
    end
  end

  // CHIP WINDOW
  // window[0] is the chip before the first sample's prompt chip, window[i + 1] the chip i after it.
  // A cycle moves the code at most SPC chips, so no index passes SPC + 1; the entries above it
  // read 0 so that every 4-bit index has a defined value.
  logic [INDEX_REACH-1:0] window;
  logic [12:0]            state_a;
  logic [12:0]            state_b;

  always_comb begin
    window = '0;
    window[0] = previous;
    for (int i = 0; i <= SPC; i++) begin
      logic first_bit;
      logic second_bit;
      first_bit = (4'(i) >= first_distance) ? 1'b1 : state_a[12 - i];
      second_bit = state_b[12 - i];
      for (int distance = 1; distance <= i; distance++) begin
        if (epoch_distance == 4'(distance)) begin
          second_bit = epoch_state[12 - (i - distance)];
        end
      end
      window[i + 1] = first_bit ^ second_bit;
    end
  end

  // SYMBOLS AND DUMPS
  logic [4:0]  symbol_periods;
  logic [4:0]  next_symbol;
  logic        sign_now;
  logic        sign_next;
  logic [31:0] closing;
  logic        epoch;
  logic [3:0]  epoch_index;          // the epoch sample, counted from this cycle's first

  function automatic logic [31:0] closing_periods(input logic [4:0] length);
    closing_periods = '0;
    for (int candidate = 1; candidate <= 20; candidate++) begin
      if (length == 5'(candidate)) begin
        for (int period = 0; period < 20; period++) begin
          closing_periods[period] = ((period + 1) % candidate) == 0;
        end
      end
    end
  endfunction

  // Both sign tables are padded with 0 to every 5-bit period count
  localparam logic [31:0] NH10_SIGNS = 32'(NH10);
  localparam logic [31:0] NH20_SIGNS = 32'(NH20);

  function automatic logic nh_sign(input logic is_l5, input logic is_pilot, input logic [4:0] index);
    nh_sign = is_l5 && (is_pilot ? NH20_SIGNS[index] : NH10_SIGNS[index]);
  endfunction

  assign symbol_periods = (band && !pilot) ? 5'(I5_SYMBOL_PERIODS) : 5'(L1_SYMBOL_PERIODS);
  assign next_symbol = (symbol == symbol_periods - 5'd1) ? 5'd0 : symbol + 5'd1;
  assign sign_now = nh_sign(band, pilot, symbol);
  assign sign_next = nh_sign(band, pilot, next_symbol);
  assign closing = closing_periods(dump_length);
  assign epoch = step && (code_advance >= epoch_distance);
  assign dump_close = epoch && ((symbol == symbol_periods - 5'd1) || closing[symbol]);

  assign epoch_steps = sample_count - epoch_index;

  always_comb begin
    epoch_index = 4'd1;
    for (int j = 1; j < SPC; j++) begin
      if (4'(j) < sample_count && 4'(code_offset[j]) < epoch_distance) begin
        epoch_index = epoch_index + 4'd1;
      end
    end
  end

  // SAMPLE CHIPS
  logic [SPC-1:0] early_chip;
  logic [SPC-1:0] prompt_chip;
  logic [SPC-1:0] late_chip;
  logic [SPC-1:0] next_period;
  logic [SPC-1:0] valid;

  always_comb begin
    for (int j = 0; j < SPC; j++) begin
      logic [3:0] side;
      side = 4'(code_offset[j]) + 4'(code_half[j]);
      prompt_chip[j] = window[4'(code_offset[j]) + 4'd1];
      early_chip[j] = window[side + 4'd1];
      late_chip[j] = window[side];
      next_period[j] = 4'(code_offset[j]) >= epoch_distance;
      valid[j] = 4'(j) < sample_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_negative <= '0;
      prompt_negative <= '0;
      late_negative <= '0;
      sample_keep <= '0;
      sample_split <= '0;
      dump_close_delayed <= 1'b0;
      epoch_index_delayed <= '0;
      dump_periods <= '0;
      dump_first <= 1'b0;
    end else begin
      dump_close_delayed <= dump_close;
      if (step) begin
        epoch_index_delayed <= epoch_index;
        dump_periods <= periods + 5'd1;
        dump_first <= !dumped;
        for (int j = 0; j < SPC; j++) begin
          early_negative[j] <= early_chip[j] ^ (next_period[j] ? sign_next : sign_now);
          prompt_negative[j] <= prompt_chip[j] ^ (next_period[j] ? sign_next : sign_now);
          late_negative[j] <= late_chip[j] ^ (next_period[j] ? sign_next : sign_now);
          sample_split[j] <= valid[j] && next_period[j] && dump_close;
          sample_keep[j] <= valid[j] && !(next_period[j] && dump_close);
        end
      end
    end
  end

  // STEPPING
  // Steps past SPC are never selected and read 0, as the window's spare entries do.
  logic [12:0] first_jump [INDEX_REACH];
  logic [12:0] second_jump [INDEX_REACH];
  logic [12:0] first_restart [INDEX_REACH];
  logic [12:0] second_restart [INDEX_REACH];
  logic [14:0] to_epoch_left;
  logic [14:0] to_reset_left;

  always_comb begin
    for (int count = 0; count < INDEX_REACH; count++) begin
      first_jump[count] = '0;
      second_jump[count] = '0;
      first_restart[count] = '0;
      second_restart[count] = '0;
    end
    for (int count = 0; count < STEPS; count++) begin
      if (band) begin
        first_jump[count] = jump(state_a, XA_JUMP, count);
        second_jump[count] = jump(state_b, XB_JUMP, count);
        first_restart[count] = jump(L5_ONES, XA_JUMP, count);
        second_restart[count] = jump(epoch_state, XB_JUMP, count);
      end else begin
        first_jump[count] = jump(state_a, G1_JUMP, count);
        second_jump[count] = jump(state_b, G2_JUMP, count);
        first_restart[count] = jump(L1_ONES, G1_JUMP, count);
        second_restart[count] = jump(epoch_state, G2_JUMP, count);
      end
    end
  end

  assign to_epoch_left = {1'b0, to_epoch} - 15'(code_advance);
  assign to_reset_left = {1'b0, to_reset} - 15'(code_advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band <= 1'b0;
      pilot <= 1'b0;
      epoch_state <= '0;
      state_a <= '0;
      state_b <= '0;
      previous <= 1'b0;
      to_epoch <= 14'd1;
      to_reset <= 14'd1;
      symbol <= '0;
      periods <= '0;
      dumped <= 1'b0;
    end else if (load) begin
      band <= load_band;
      pilot <= load_pilot;
      epoch_state <= load_epoch_aligned;
      state_a <= load_first_aligned;
      state_b <= load_second_aligned;
      previous <= load_previous;
      to_epoch <= load_to_epoch;
      to_reset <= load_to_reset;
      symbol <= load_symbol;
      periods <= load_periods;
      dumped <= load_dumped;
    end else if (step) begin
      previous <= window[code_advance];
      if (code_advance >= first_distance) begin
        state_a <= first_restart[code_advance - first_distance];
      end else begin
        state_a <= first_jump[code_advance];
      end
      if (code_advance >= epoch_distance) begin
        state_b <= second_restart[code_advance - epoch_distance];
      end else begin
        state_b <= second_jump[code_advance];
      end
      to_epoch <= (to_epoch_left[14] || to_epoch_left == 15'd0) ? to_epoch_left[13:0] + code_length
                                                                 : to_epoch_left[13:0];
      to_reset <= (to_reset_left[14] || to_reset_left == 15'd0) ? to_reset_left[13:0] + code_length
                                                                 : to_reset_left[13:0];
      if (epoch) begin
        symbol <= next_symbol;
        periods <= dump_close ? 5'd0 : periods + 5'd1;
        dumped <= dumped || dump_close;
      end
    end
  end

  // STATE FOR WRITE-BACK
  assign chip = code_length - to_epoch;
  assign first_state = band ? state_a : {3'b000, state_a[12:3]};
  assign second_state = band ? state_b : {3'b000, state_b[12:3]};
  assign reload_state = band ? epoch_state : {3'b000, epoch_state[12:3]};

endmodule
