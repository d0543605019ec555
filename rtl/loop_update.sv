// Carrier and code loop update of each dump event, with its smoother and record buffer.
module loop_update
  import trk_pkg::*;
(
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           test_mode,
  input  part_settings_t settings,

  // Dump events
  input  logic           dump_valid,
  output logic           dump_ready,
  input  dump_event_t    dump_event,

  // Channel state
  output logic           loop_request,
  input  logic           loop_grant,
  output logic           loop_write,
  output logic [7:0]     loop_address,
  output logic [63:0]    loop_write_data,
  input  logic           loop_read_valid,
  input  logic [63:0]    loop_read_data,

  // Aiding
  output logic           aid_req,
  output logic [3:0]     aid_chan,
  input  logic           aid_ack,
  input  logic [31:0]    aid_rate,

  // Records
  output logic           meas_valid,
  output logic [63:0]    meas_data,
  input  logic           meas_ready,
  output logic [31:0]    meas_drop_count
);

  typedef enum logic [4:0] {
    IDLE,
    CODE_MAGNITUDE,
    CODE_SUM,
    CODE_COMBINE,
    CODE_DIVIDE,
    CODE_WAIT,
    PHASE_MAGNITUDE,
    PHASE_DIVIDE,
    WORDS_WAIT,
    ACCUMULATE_LOW,
    ACCUMULATE_GAP,
    ACCUMULATE_HIGH,
    ACCUMULATE_WAIT,
    CODE_MINUS_CARRIER,
    PHASE_WAIT,
    AIDING_WAIT,
    PLL_PROPORTIONAL,
    PLL_INTEGRAL,
    PLL_WAIT,
    CARRIER,
    RATIO_1,
    RATIO_2,
    RATIO_3,
    RATIO_4,
    RATIO_WAIT,
    CODE_NOMINAL,
    CODE_DLL,
    SMOOTHER_WAIT,
    WRITE_BACK,
    RECORD
  } state_t;

  // Products of the shared multiplier
  localparam logic [3:0] TAG_DLL = 4'd0;
  localparam logic [3:0] TAG_ACCUMULATE_LOW = 4'd1;     // block count low half
  localparam logic [3:0] TAG_ACCUMULATE_HIGH = 4'd2;    // block count high half
  localparam logic [3:0] TAG_PROPORTIONAL = 4'd3;
  localparam logic [3:0] TAG_INTEGRAL = 4'd4;
  localparam logic [3:0] TAG_RATIO_1 = 4'd5;            // ratio low half by Doppler low half
  localparam logic [3:0] TAG_RATIO_2 = 4'd6;            // ratio low half by Doppler high half
  localparam logic [3:0] TAG_RATIO_3 = 4'd7;            // ratio high half by Doppler low half
  localparam logic [3:0] TAG_RATIO_4 = 4'd8;            // ratio high half by Doppler high half

  state_t             state;
  logic               update_clk;
  logic               accept;
  logic               event_clk;
  dump_event_t        held;
  part_settings_t     held_settings;     // the shared registers as the update took its event
  logic               first;

  // Discriminators
  logic [33:0]        divisor;
  logic [33:0]        numerator;
  logic [33:0]        divisor_base;
  logic [33:0]        divisor_operand;
  logic               divisor_flip;
  logic [33:0]        divisor_sum;
  logic [33:0]        numerator_base;
  logic [33:0]        numerator_operand;
  logic               numerator_flip;
  logic [33:0]        numerator_sum;
  logic               code_negative;
  logic               phase_negative;
  logic [15:0]        code_error;
  logic [15:0]        phase_error;
  logic               divider_start;
  logic [33:0]        divider_remainder;
  logic [15:0]        divider_dividend;
  logic               divider_busy;
  logic [15:0]        quotient;
  logic [15:0]        limited_error;
  logic [15:0]        signed_error;

  // Loop values
  logic [31:0]        integrator;
  logic [31:0]        carrier_rate;      // holds the aiding rate until the PLL adds to it
  logic [32:0]        code_rate;         // sums the Doppler products, then the nominal rate and the DLL
  logic               have_aid;
  logic [15:0]        dll;
  logic [15:0]        dll_previous;
  logic [31:0]        last_block;
  logic [63:0]        cmc_sum;
  logic               accumulate_carry;
  logic               carry_pending;
  logic [31:0]        sum_a;
  logic [31:0]        sum_b;
  logic               sum_carry_in;
  logic [32:0]        sum;
  logic               accumulate_product;
  logic [31:0]        integrator_step;
  logic [31:0]        carrier_step;
  logic [32:0]        code_base;
  logic [32:0]        code_step;
  logic [31:0]        doppler;
  logic [31:0]        nominal_rate;
  logic [31:0]        code_carrier_ratio;

  // Shared multiplier
  logic               launch;
  logic [3:0]         launch_tag;
  logic [15:0]        multiplicand;
  logic signed [16:0] multiplier;
  logic               multiplier_busy;
  logic               product_valid;
  logic [3:0]         product_tag;
  logic signed [32:0] product;
  logic [31:0]        product_step;      // the Q16 gain products

  // Channel state port
  logic [3:0]         access_word;
  logic [3:0]         return_word;
  logic [3:0]         last_read;
  logic               reads_done;

  // Smoother and record
  logic               smoother_start;
  logic               smoother_done;
  logic               record_due;
  logic               record_restarted;
  logic [31:0]        correction;
  logic [63:0]        window_word;
  logic [63:0]        counter_word;
  logic [3:0][63:0]   beats;

  // CLOCK GATES
  assign dump_ready = state == IDLE;
  assign accept = dump_valid & dump_ready;
  assign first = held.first;

  clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (dump_valid | (state != IDLE)),
    .test_mode (test_mode),
    .gated_clk (update_clk)
  );

  // DUMP EVENT
  // The correlator builds its next event in place, so the event is taken at once and kept here. The shared registers
  // are kept with it, so that a register write during an update waits for the next one.
  clock_gate u_event_gate (
    .clk       (core_clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held <= '0;
      held_settings <= '0;
    end else begin
      held <= dump_event;
      held_settings <= settings;
    end
  end

  // DISCRIMINATOR OPERANDS
  // Each adder takes base + |operand| as base + (operand ^ flip) + flip
  always_comb begin
    divisor_base = divisor;
    divisor_operand = numerator;
    divisor_flip = 1'b0;
    numerator_base = '0;
    numerator_operand = numerator;
    numerator_flip = numerator[33];
    case (state)
      CODE_MAGNITUDE: begin
        divisor_base = '0;
        divisor_operand = 34'(signed'(held.ie));
        divisor_flip = held.ie[31];
        numerator_operand = 34'(signed'(held.il));
        numerator_flip = held.il[31];
      end
      CODE_SUM: begin
        divisor_operand = 34'(signed'(held.qe));
        divisor_flip = held.qe[31];
        numerator_base = numerator;
        numerator_operand = 34'(signed'(held.ql));
        numerator_flip = held.ql[31];
      end
      // Early plus late into the divisor, early less late into the numerator
      CODE_COMBINE: begin
        numerator_base = divisor;
        numerator_flip = 1'b1;
      end
      PHASE_MAGNITUDE: begin
        divisor_base = '0;
        divisor_operand = 34'(signed'(held.ip));
        divisor_flip = held.ip[31];
        numerator_operand = 34'(signed'(held.qp));
        numerator_flip = held.qp[31];
      end
      default: begin
      end
    endcase
  end

  assign divisor_sum = divisor_base + (divisor_operand ^ {34{divisor_flip}}) + 34'(divisor_flip);
  assign numerator_sum = numerator_base + (numerator_operand ^ {34{numerator_flip}}) + 34'(numerator_flip);

  always_ff @(posedge update_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divisor <= '0;
      numerator <= '0;
      code_negative <= 1'b0;
      phase_negative <= 1'b0;
    end else begin
      case (state)
        CODE_MAGNITUDE, CODE_SUM, CODE_COMBINE, PHASE_MAGNITUDE: begin
          divisor <= divisor_sum;
          numerator <= numerator_sum;
        end
        CODE_DIVIDE: begin
          code_negative <= numerator[33];
        end
        PHASE_DIVIDE: begin
          divisor <= divisor_sum;
          // sgn(0) is +1, and a zero QP gives a zero error whatever its sign
          phase_negative <= held.ip[31] ^ held.qp[31];
        end
        default: begin
        end
      endcase
    end
  end

  // DIVISIONS
  assign divider_start = (state == CODE_DIVIDE) | (state == PHASE_DIVIDE);
  assign divider_remainder = (state == CODE_DIVIDE) ? {2'd0, numerator_sum[32:1]} : {2'd0, numerator[32:1]};
  assign divider_dividend = (state == CODE_DIVIDE) ? {numerator_sum[0], 15'd0} : {numerator[0], 15'd0};
  assign limited_error = quotient[15] ? 16'd32767 : quotient;

  always_comb begin
    if (divisor == '0) begin
      signed_error = '0;
    end else if ((state == CODE_WAIT) ? code_negative : phase_negative) begin
      signed_error = 16'd0 - limited_error;
    end else begin
      signed_error = limited_error;
    end
  end

  loop_divider #(
    .DIVISOR_WIDTH  (34),
    .QUOTIENT_WIDTH (16),
    .COUNT_WIDTH    (5)
  ) u_divider (
    .clk            (update_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .start          (divider_start),
    .remainder_init (divider_remainder),
    .dividend       (divider_dividend),
    .divisor        (divisor),
    .busy           (divider_busy),
    .quotient       (quotient)
  );

  always_ff @(posedge update_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      code_error <= '0;
      phase_error <= '0;
    end else if (!divider_busy) begin
      if (state == CODE_WAIT) begin
        code_error <= signed_error;
      end
      if (state == PHASE_WAIT) begin
        phase_error <= signed_error;
      end
    end
  end

  // SHARED MULTIPLIER
  assign doppler = carrier_rate - held_settings.if_rate;
  assign code_carrier_ratio = held.band ? L5_CODE_CARRIER_RATIO : L1_CODE_CARRIER_RATIO;
  assign nominal_rate = held.band ? L5_NOMINAL_CODE_RATE : L1_NOMINAL_CODE_RATE;

  always_comb begin
    launch = 1'b1;
    launch_tag = TAG_DLL;
    multiplicand = held_settings.dll_kd;
    multiplier = 17'(signed'(code_error));
    case (state)
      PHASE_DIVIDE: begin
      end
      ACCUMULATE_LOW: begin
        launch_tag = TAG_ACCUMULATE_LOW;
        multiplicand = sum[15:0];
        multiplier = 17'(signed'(dll_previous));
      end
      ACCUMULATE_HIGH: begin
        launch_tag = TAG_ACCUMULATE_HIGH;
        multiplicand = sum[31:16];
        multiplier = 17'(signed'(dll_previous));
      end
      PLL_PROPORTIONAL: begin
        launch_tag = TAG_PROPORTIONAL;
        multiplicand = held_settings.pll_k1;
        multiplier = 17'(signed'(phase_error));
      end
      PLL_INTEGRAL: begin
        launch_tag = TAG_INTEGRAL;
        multiplicand = held_settings.pll_k2;
        multiplier = 17'(signed'(phase_error));
      end
      RATIO_1: begin
        launch_tag = TAG_RATIO_1;
        multiplicand = code_carrier_ratio[15:0];
        multiplier = {1'b0, doppler[15:0]};
      end
      RATIO_2: begin
        launch_tag = TAG_RATIO_2;
        multiplicand = code_carrier_ratio[15:0];
        multiplier = 17'(signed'(doppler[31:16]));
      end
      RATIO_3: begin
        launch_tag = TAG_RATIO_3;
        multiplicand = code_carrier_ratio[31:16];
        multiplier = {1'b0, doppler[15:0]};
      end
      RATIO_4: begin
        launch_tag = TAG_RATIO_4;
        multiplicand = code_carrier_ratio[31:16];
        multiplier = 17'(signed'(doppler[31:16]));
      end
      default: begin
        launch = 1'b0;
      end
    endcase
  end

  loop_multiplier u_multiplier (
    .clk           (update_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .launch         (launch),
    .launch_tag     (launch_tag),
    .multiplicand  (multiplicand),
    .multiplier    (multiplier),
    .busy          (multiplier_busy),
    .product_valid (product_valid),
    .product_tag   (product_tag),
    .product       (product)
  );

  assign product_step = 32'(signed'(product[31:16]));

  // CODE MINUS CARRIER
  // One adder takes the block count, both halves of each accumulation and the CMC in turn
  assign accumulate_product = product_valid & ((product_tag == TAG_ACCUMULATE_LOW) | (product_tag == TAG_ACCUMULATE_HIGH));

  always_comb begin
    sum_a = held.block;
    sum_b = ~last_block;
    sum_carry_in = 1'b1;
    if (carry_pending) begin
      sum_a = cmc_sum[63:32];
      sum_b = (product_tag == TAG_ACCUMULATE_LOW) ? 32'(signed'(product[32:22])) : 32'(signed'(product[32:6]));
      sum_carry_in = accumulate_carry;
    end else if (accumulate_product) begin
      sum_a = cmc_sum[31:0];
      sum_b = (product_tag == TAG_ACCUMULATE_LOW) ? {product[21:0], 10'd0} : {product[5:0], 26'd0};
      sum_carry_in = 1'b0;
    end else if (state == CODE_MINUS_CARRIER) begin
      sum_a = cmc_sum[47:16];
      sum_b = 32'(signed'(code_error));
      sum_carry_in = 1'b0;
    end
  end

  assign sum = {1'b0, sum_a} + {1'b0, sum_b} + 33'(sum_carry_in);

  // The accumulations wait one cycle apart, so each product stays on the multiplier output for its high half
  always_ff @(posedge update_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_block <= '0;
      cmc_sum <= '0;
      accumulate_carry <= 1'b0;
      carry_pending <= 1'b0;
    end else begin
      carry_pending <= 1'b0;
      if (state == IDLE) begin
        cmc_sum <= '0;
      end
      if (loop_read_valid && return_word == WORD_PLL) begin
        last_block <= loop_read_data[63:32];
      end
      if (loop_read_valid && return_word == WORD_CMC) begin
        cmc_sum <= loop_read_data;
      end
      if (carry_pending) begin
        cmc_sum[63:32] <= sum[31:0];
      end else if (accumulate_product) begin
        cmc_sum[31:0] <= sum[31:0];
        accumulate_carry <= sum[32];
        carry_pending <= 1'b1;
      end
    end
  end

  // RATES
  always_comb begin
    if (state == AIDING_WAIT) begin
      integrator_step = ~carrier_rate + 32'd1;
    end else begin
      integrator_step = product_step;
    end
    if (state == CARRIER) begin
      carrier_step = integrator;
    end else begin
      carrier_step = product_step;
    end
  end

  // Floor of the Doppler times the ratio over 2^32, from the four products and a shift after the third
  always_comb begin
    code_base = code_rate;
    code_step = 33'(product);
    case (state)
      CODE_NOMINAL: begin
        code_step = {1'b0, nominal_rate};
      end
      CODE_DLL: begin
        code_step = 33'(signed'(dll));
      end
      default: begin
        if (product_tag == TAG_RATIO_1) begin
          code_base = '0;
          code_step = {17'd0, product[31:16]};
        end else if (product_tag == TAG_RATIO_4) begin
          code_base = 33'(signed'(code_rate[32:16]));
        end
      end
    endcase
  end

  always_ff @(posedge update_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      integrator <= '0;
      carrier_rate <= '0;
      code_rate <= '0;
      have_aid <= 1'b0;
      dll <= '0;
      dll_previous <= '0;
    end else begin
      if (state == IDLE) begin
        have_aid <= 1'b0;
      end
      if (aid_req && aid_ack) begin
        carrier_rate <= aid_rate;
        have_aid <= 1'b1;
      end
      if (loop_read_valid && (return_word == WORD_PLL || return_word == WORD_RATES)) begin
        integrator <= loop_read_data[31:0];
      end
      if (loop_read_valid && return_word == WORD_DLL) begin
        dll_previous <= loop_read_data[15:0];
      end
      if ((state == AIDING_WAIT && have_aid && first) || (product_valid && product_tag == TAG_INTEGRAL)) begin
        integrator <= integrator + integrator_step;
      end
      if (state == CARRIER || (product_valid && product_tag == TAG_PROPORTIONAL)) begin
        carrier_rate <= carrier_rate + carrier_step;
      end
      if (product_valid && product_tag == TAG_DLL) begin
        dll <= product[31:16];
      end
      if (state == CODE_NOMINAL || state == CODE_DLL
          || (product_valid && product_tag >= TAG_RATIO_1 && product_tag <= TAG_RATIO_4)) begin
        code_rate <= code_base + code_step;
      end
    end
  end

  // AIDING
  assign aid_chan = held.channel;

  always_ff @(posedge update_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aid_req <= 1'b0;
    end else if (state == IDLE) begin
      aid_req <= dump_valid;
    end else if (aid_ack) begin
      aid_req <= 1'b0;
    end
  end

  // CHANNEL STATE PORT
  assign loop_address = {held.channel, access_word};
  assign last_read = first ? WORD_RATES : WORD_DLL;

  always_comb begin
    case (access_word)
      WORD_RATES: loop_write_data = {code_rate[31:0], carrier_rate};
      WORD_PLL: loop_write_data = {held.block, integrator};
      WORD_CMC: loop_write_data = cmc_sum;
      WORD_SMOOTH: loop_write_data = window_word;
      WORD_COUNTERS: loop_write_data = counter_word;
      default: loop_write_data = {32'd0, {16{dll[15]}}, dll};
    endcase
  end

  always_ff @(posedge update_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loop_request <= 1'b0;
      loop_write <= 1'b0;
      access_word <= '0;
      return_word <= '0;
      reads_done <= 1'b0;
      smoother_start <= 1'b0;
    end else begin
      smoother_start <= 1'b0;
      if (state == IDLE) begin
        loop_request <= dump_valid;
        loop_write <= 1'b0;
        reads_done <= 1'b0;
        // The first update after a start reads only the start rates, which the correlator wrote to word 6
        if (dump_event.first) begin
          access_word <= WORD_RATES;
          return_word <= WORD_RATES;
        end else begin
          access_word <= WORD_PLL;
          return_word <= WORD_PLL;
        end
      end else if (state == SMOOTHER_WAIT && smoother_done) begin
        loop_request <= 1'b1;
        loop_write <= 1'b1;
        access_word <= WORD_RATES;
      end else if (loop_grant) begin
        if (access_word == (loop_write ? WORD_DLL : last_read)) begin
          loop_request <= 1'b0;
          loop_write <= 1'b0;
        end else begin
          access_word <= access_word + 4'd1;
        end
      end
      if (loop_read_valid) begin
        return_word <= return_word + 4'd1;
        if (return_word == last_read) begin
          reads_done <= 1'b1;
          smoother_start <= 1'b1;
        end
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge update_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (dump_valid) begin
            state <= CODE_MAGNITUDE;
          end
        end
        CODE_MAGNITUDE: state <= CODE_SUM;
        CODE_SUM: state <= CODE_COMBINE;
        CODE_COMBINE: state <= CODE_DIVIDE;
        CODE_DIVIDE: state <= CODE_WAIT;
        CODE_WAIT: begin
          if (!divider_busy) begin
            state <= PHASE_MAGNITUDE;
          end
        end
        PHASE_MAGNITUDE: state <= PHASE_DIVIDE;
        PHASE_DIVIDE: state <= WORDS_WAIT;
        WORDS_WAIT: begin
          if (reads_done && first) begin
            state <= ACCUMULATE_WAIT;
          end else if (reads_done) begin
            state <= ACCUMULATE_LOW;
          end
        end
        ACCUMULATE_LOW: state <= ACCUMULATE_GAP;
        ACCUMULATE_GAP: state <= ACCUMULATE_HIGH;
        ACCUMULATE_HIGH: state <= ACCUMULATE_WAIT;
        ACCUMULATE_WAIT: begin
          if (!multiplier_busy && !carry_pending) begin
            state <= CODE_MINUS_CARRIER;
          end
        end
        CODE_MINUS_CARRIER: state <= PHASE_WAIT;
        PHASE_WAIT: begin
          if (!divider_busy) begin
            state <= AIDING_WAIT;
          end
        end
        AIDING_WAIT: begin
          if (have_aid) begin
            state <= PLL_PROPORTIONAL;
          end
        end
        PLL_PROPORTIONAL: state <= PLL_INTEGRAL;
        PLL_INTEGRAL: state <= PLL_WAIT;
        PLL_WAIT: begin
          if (!multiplier_busy) begin
            state <= CARRIER;
          end
        end
        CARRIER: state <= RATIO_1;
        RATIO_1: state <= RATIO_2;
        RATIO_2: state <= RATIO_3;
        RATIO_3: state <= RATIO_4;
        RATIO_4: state <= RATIO_WAIT;
        RATIO_WAIT: begin
          if (!multiplier_busy) begin
            state <= CODE_NOMINAL;
          end
        end
        CODE_NOMINAL: state <= CODE_DLL;
        CODE_DLL: state <= SMOOTHER_WAIT;
        SMOOTHER_WAIT: begin
          if (smoother_done) begin
            state <= WRITE_BACK;
          end
        end
        WRITE_BACK: begin
          if (loop_grant && access_word == WORD_DLL) begin
            state <= RECORD;
          end
        end
        RECORD: state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // SMOOTHER
  smoother u_smoother (
    .clk              (update_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .settings         (held_settings),
    .start            (smoother_start),
    .first            (first),
    .channel          (held.channel),
    .periods          (held.periods),
    .load_window      (loop_read_valid && return_word == WORD_SMOOTH),
    .load_counters    (loop_read_valid && return_word == WORD_COUNTERS),
    .state_word       (loop_read_data),
    .cmc_valid        (state == CODE_MINUS_CARRIER),
    .cmc              (sum[31:0]),
    .done             (smoother_done),
    .record_due       (record_due),
    .record_restarted (record_restarted),
    .correction       (correction),
    .window_word      (window_word),
    .counter_word     (counter_word)
  );

  // RECORD
  assign beats[0] = {2'b00, held.channel, held.band, held.pilot, record_restarted,
                     window_word[54:32], held.epoch_time};
  assign beats[1] = {held.code_frac, held.carrier_phase[63:32]};
  assign beats[2] = {held.carrier_phase[31:0], carrier_rate};
  assign beats[3] = {code_rate[31:0], correction};

  loop_record u_record (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .load       ((state == RECORD) & record_due),
    .beats      (beats),
    .meas_valid (meas_valid),
    .meas_data  (meas_data),
    .meas_ready (meas_ready),
    .drop_count (meas_drop_count)
  );

endmodule
