// Register map, response codes, timing constants and speed grades of the testbenches.
package trk_tb_pkg;

  // RESPONSES
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // TOP REGISTERS
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_EPOCH_PERIOD = 16'h0004;
  localparam logic [15:0] REG_LANE_STATUS = 16'h0008;
  localparam logic [15:0] REG_BLOCK_TIME = 16'h000C;
  localparam logic [15:0] REG_LANE_BASE = 16'h0010;
  localparam logic [15:0] REG_LANE_FRAC = 16'h0020;
  localparam logic [15:0] REG_LANE_POS = 16'h0030;
  localparam logic [15:0] REG_LANE_PHASE = 16'h0040;
  localparam logic [15:0] REG_AID_COUNT = 16'h0050;
  localparam logic [15:0] REG_MEAS_COUNT = 16'h0054;
  localparam logic [15:0] REG_MEAS_LEVEL = 16'h0058;
  localparam logic [15:0] TOP_REGISTER_END = 16'h005C;

  // PARTITION REGISTERS
  localparam logic [11:0] PART_DUMP_LEN = 12'h000;
  localparam logic [11:0] PART_IF_RATE = 12'h004;
  localparam logic [11:0] PART_PLL_GAIN = 12'h008;
  localparam logic [11:0] PART_DLL_GAIN = 12'h00C;
  localparam logic [11:0] PART_WINDOW_MAX = 12'h010;
  localparam logic [11:0] PART_HIST_SPACING = 12'h014;
  localparam logic [11:0] PART_MEAS_INTERVAL = 12'h018;
  localparam logic [11:0] PART_SLOPE_THRESHOLD = 12'h01C;
  localparam logic [11:0] PART_STATUS = 12'h020;
  localparam logic [11:0] PART_BLOCK_CYCLES = 12'h024;
  localparam logic [11:0] PART_BLOCK_COUNT = 12'h028;
  localparam logic [11:0] PART_MEAS_DROP = 12'h02C;
  localparam logic [11:0] PART_REGISTER_END = 12'h030;

  // CHANNEL REGISTERS
  localparam logic [11:0] CHANNEL_BASE = 12'h400;
  localparam logic [11:0] CHANNEL_STRIDE = 12'h040;
  localparam logic [11:0] CH_CTRL = 12'h00;
  localparam logic [11:0] CH_START_BLOCK = 12'h04;
  localparam logic [11:0] CH_START_CARR_PHASE = 12'h08;
  localparam logic [11:0] CH_START_CODE_FRAC = 12'h0C;
  localparam logic [11:0] CH_START_CODE = 12'h10;
  localparam logic [11:0] CH_START_LFSR = 12'h14;
  localparam logic [11:0] CH_EPOCH_LFSR = 12'h18;
  localparam logic [11:0] CH_START_CARR_RATE = 12'h1C;
  localparam logic [11:0] CH_START_CODE_RATE = 12'h20;
  localparam logic [11:0] CH_CARR_RATE = 12'h24;
  localparam logic [11:0] CH_CODE_RATE = 12'h28;
  localparam logic [11:0] CHANNEL_REGISTER_END = 12'h2C;

  // CONTROL BITS
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_STOP = 32'h2;

  // RESET VALUES
  localparam logic [31:0] ID_VALUE = 32'h54524B01;
  localparam logic [31:0] DUMP_LEN_RESET = 32'd1;
  localparam logic [31:0] PLL_GAIN_RESET = {16'd27, 16'd1340};
  localparam logic [31:0] DLL_GAIN_RESET = 32'd840;
  localparam logic [31:0] WINDOW_MAX_RESET = 32'd100000;
  localparam logic [31:0] HIST_SPACING_RESET = 32'd1000;
  localparam logic [31:0] MEAS_INTERVAL_RESET = 32'd100;
  localparam logic [31:0] SLOPE_THRESHOLD_RESET = 32'h0100_0000;

  // TIMING
  localparam real LANE_NOMINAL_MHZ = 40.92;
  localparam real LANE_FASTEST_PPM = 100.0;
  localparam int BLOCK_SAMPLES = 1024;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int LANE_RESET_PERIODS = 3;
  localparam int CORE_BEFORE_LANE_CYCLES = 40;
  localparam int FIRST_STROBE_CYCLES = 4096;

  // SPEED GRADES
  // EPOCH_PERIOD resets to 1 ms at the grade's nominal core clock. That is a constant of the grade,
  // not a count that follows from the period given, so it is looked up and an unknown period fails.
  localparam int GRADES = 2;
  localparam real GRADE_TOLERANCE_NS = 0.001;

  function automatic real grade_period_ns(input int grade);
    case (grade)
      0: return 8.503;
      1: return 7.5;
      default: return 0.0;
    endcase
  endfunction

  function automatic logic [31:0] grade_epoch_period(input int grade);
    case (grade)
      0: return 32'd117600;
      1: return 32'd133333;
      default: return 32'd0;
    endcase
  endfunction

  // Grade of a core period, -1 for none.
  function automatic int grade_of_period(input real core_period_ns);
    for (int grade = 0; grade < GRADES; grade++) begin
      if (core_period_ns > grade_period_ns(grade) - GRADE_TOLERANCE_NS
          && core_period_ns < grade_period_ns(grade) + GRADE_TOLERANCE_NS) begin
        return grade;
      end
    end
    return -1;
  endfunction

  function automatic int grade_of_epoch_period(input logic [31:0] value);
    for (int grade = 0; grade < GRADES; grade++) begin
      if (value == grade_epoch_period(grade)) begin
        return grade;
      end
    end
    return -1;
  endfunction

  // DESKEW
  localparam real TIE_BAND = 1.0 / 16.0;
  localparam real FRACTION_TOLERANCE = 1.0 / 32.0;   // measurement error allowed on LANE_FRAC, in samples

  function automatic logic [15:0] part_address(input int partition, input logic [11:0] offset);
    return 16'(32'h1000 * (partition + 1) + 32'(offset));
  endfunction

  function automatic logic [15:0] channel_address(input int partition, input int channel, input logic [11:0] offset);
    return part_address(partition, 12'(32'(CHANNEL_BASE) + 32'(CHANNEL_STRIDE) * channel + 32'(offset)));
  endfunction

  function automatic real lane_period_ns(input real ppm);
    return 1000.0 / (LANE_NOMINAL_MHZ * (1.0 + ppm * 1.0e-6));
  endfunction

  // Core cycles in a block at the fastest lane clock, which is also a lane position measurement.
  function automatic int block_cycles_at(input real core_period_ns);
    return int'($floor(real'(BLOCK_SAMPLES) * lane_period_ns(LANE_FASTEST_PPM) / core_period_ns + 0.5));
  endfunction

  // Distance of a real value from its nearest multiple of span.
  function automatic real wrap_real(input real value, input real span);
    real turns;
    turns = value / span;
    turns = turns - $floor(turns + 0.5);
    return turns * span;
  endfunction

  function automatic string resp_name(input logic [1:0] resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_DECERR: return "DECERR";
      default: return "EXOKAY";
    endcase
  endfunction

endpackage
