// Shared sizes, constants and record types of the tracking block.
package trk_pkg;

  // CORRELATOR WIDTH
  parameter int SAMPLES_PER_CYCLE = 6;
  parameter int CHANNELS = 16;
  parameter int BLOCK_SAMPLES = 1024;
  parameter int BLOCK_WORDS = 128;

  // CODES
  parameter int L1_CODE_LENGTH = 1023;
  parameter int L5_CODE_LENGTH = 10230;
  parameter int L5_XA_RESET_CHIP = 8190;
  parameter int L1_SYMBOL_PERIODS = 20;
  parameter int I5_SYMBOL_PERIODS = 10;
  parameter int Q5_SYMBOL_PERIODS = 20;
  parameter logic [9:0] NH10 = 10'b1010110000;                  // bit s is the sign of code period s
  parameter logic [19:0] NH20 = 20'b01110010101100100000;

  // RATES
  parameter logic [31:0] L1_NOMINAL_CODE_RATE = 32'd107374182;
  parameter logic [31:0] L5_NOMINAL_CODE_RATE = 32'd1073741824;
  parameter logic [31:0] L1_CODE_CARRIER_RATIO = 32'd2788940;
  parameter logic [31:0] L5_CODE_CARRIER_RATIO = 32'd37347542;

  // CORE CLOCK GRADE
  // The 133.3 MHz grade's builds define GRADE_133; without it the design is the 117.6 MHz product.
`ifdef GRADE_133
  parameter logic [31:0] SAMPLES_PER_CORE_CYCLE = 32'd1318125463;   // round(2^32 * 40.92 / 133.333)
  parameter logic [31:0] DEFAULT_EPOCH_PERIOD = 32'd133333;          // 1 ms
`else
  parameter logic [31:0] SAMPLES_PER_CORE_CYCLE = 32'd1494473314;   // round(2^32 * 40.92 / 117.6)
  parameter logic [31:0] DEFAULT_EPOCH_PERIOD = 32'd117600;          // 1 ms
`endif

  // REGISTER DEFAULTS
  parameter logic [4:0] DEFAULT_DUMP_LEN = 5'd1;
  parameter logic [15:0] DEFAULT_PLL_K1 = 16'd1340;
  parameter logic [15:0] DEFAULT_PLL_K2 = 16'd27;
  parameter logic [15:0] DEFAULT_DLL_KD = 16'd840;
  parameter logic [16:0] DEFAULT_WINDOW_MAX = 17'd100000;
  parameter logic [15:0] DEFAULT_HIST_SPACING = 16'd1000;
  parameter logic [15:0] DEFAULT_MEAS_INTERVAL = 16'd100;
  parameter logic [31:0] DEFAULT_SLOPE_THRESHOLD = 32'h0100_0000;
  parameter logic [31:0] BLOCK_ID = 32'h54524B01;

  // PARTITION SETTINGS
  typedef struct packed {
    logic [4:0]  dump_len;
    logic [31:0] if_rate;
    logic [15:0] pll_k1;
    logic [15:0] pll_k2;
    logic [15:0] dll_kd;
    logic [16:0] window_max;
    logic [15:0] hist_spacing;
    logic [15:0] meas_interval;
    logic [31:0] slope_threshold;
  } part_settings_t;

  // DUMP EVENT
  typedef struct packed {
    logic [3:0]  channel;
    logic        band;           // 0 L1 C/A, 1 L5
    logic        pilot;          // L5 Q5
    logic        first;          // first dump since the start
    logic [31:0] block;          // block holding the last sample of the dump
    logic [4:0]  periods;
    logic [31:0] epoch_time;     // global sample time of the epoch sample
    logic [31:0] code_frac;
    logic [63:0] carrier_phase;
    logic [31:0] ie;
    logic [31:0] qe;
    logic [31:0] ip;
    logic [31:0] qp;
    logic [31:0] il;
    logic [31:0] ql;
  } dump_event_t;

  // CHANNEL STATE WORDS
  parameter logic [3:0] WORD_PHASE = 4'd0;
  parameter logic [3:0] WORD_CODE = 4'd1;
  parameter logic [3:0] WORD_CYCLES = 4'd2;
  parameter logic [3:0] WORD_EARLY = 4'd3;
  parameter logic [3:0] WORD_PROMPT = 4'd4;
  parameter logic [3:0] WORD_LATE = 4'd5;
  parameter logic [3:0] WORD_RATES = 4'd6;
  parameter logic [3:0] WORD_PLL = 4'd7;
  parameter logic [3:0] WORD_CMC = 4'd8;
  parameter logic [3:0] WORD_SMOOTH = 4'd9;
  parameter logic [3:0] WORD_COUNTERS = 4'd10;
  parameter logic [3:0] WORD_DLL = 4'd11;
  parameter logic [3:0] WORD_START_BLOCK = 4'd12;
  parameter logic [3:0] WORD_START_CODE = 4'd13;
  parameter logic [3:0] WORD_START_LFSR = 4'd14;
  parameter logic [3:0] WORD_START_RATES = 4'd15;

endpackage
