// Core clock period of a unit bench run, and the cycle counts that follow from it.
`timescale 1ns / 1ps
package core_grade_pkg;

  // GRADE OF THE BUILD
`ifdef GRADE_133
  localparam real GRADE_PERIOD_NS = 7.5;
  localparam logic [31:0] GRADE_EPOCH_PERIOD = 32'd133333;
`else
  localparam real GRADE_PERIOD_NS = 8.503;
  localparam logic [31:0] GRADE_EPOCH_PERIOD = 32'd117600;
`endif

  localparam real NOMINAL_LANE_PERIOD_NS = 1000.0 / 40.92;

  // The run must be at the period that the RTL's constants were built for.
  function automatic real core_period_ns();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      $fatal(1, "no +period_ns given");
    end
    if (period < GRADE_PERIOD_NS - 1.0e-6 || period > GRADE_PERIOD_NS + 1.0e-6) begin
      $fatal(1, "+period_ns=%0g, but the bench was built for %0g ns", period, GRADE_PERIOD_NS);
    end
    return period;
  endfunction

  // Lane samples in whole core cycles, rounded
  function automatic int sample_cycles(real samples, real ppm, real period);
    return int'($floor(samples * NOMINAL_LANE_PERIOD_NS / (1.0 + ppm * 1.0e-6) / period + 0.5));
  endfunction

  // A block of 1,024 samples from a lane at +100 ppm
  function automatic int block_cycles(real period);
    return sample_cycles(1024.0, 100.0, period);
  endfunction

endpackage
