// Unit bench of the divider in both of its sizes against the language's own division.
`timescale 1ns/1ps
module loop_divider_tb;
  import core_grade_pkg::*;

  localparam int TRIALS = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [33:0] remainder_init;
  logic [15:0] dividend;
  logic [33:0] divisor;
  logic        busy;
  logic [15:0] quotient;
  logic        window_start = 1'b0;
  logic [31:0] window_dividend;
  logic [16:0] window_divisor;
  logic        window_busy;
  logic [31:0] window_quotient;
  int          errors = 0;

  real core_period = core_period_ns();

  always #(core_period / 2.0) clk = ~clk;

  // Discriminator size: a magnitude times 2^15 over a divisor no smaller than it
  loop_divider #(
    .DIVISOR_WIDTH  (34),
    .QUOTIENT_WIDTH (16),
    .COUNT_WIDTH    (5)
  ) u_error (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .start          (start),
    .remainder_init (remainder_init),
    .dividend       (dividend),
    .divisor        (divisor),
    .busy           (busy),
    .quotient       (quotient)
  );

  // Window size: a 32-bit magnitude over n
  loop_divider #(
    .DIVISOR_WIDTH  (17),
    .QUOTIENT_WIDTH (32),
    .COUNT_WIDTH    (6)
  ) u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .start          (window_start),
    .remainder_init (17'd0),
    .dividend       (window_dividend),
    .divisor        (window_divisor),
    .busy           (window_busy),
    .quotient       (window_quotient)
  );

  function automatic logic [33:0] random_divisor();
    logic [33:0] value;
    case ($urandom_range(0, 3))
      0: value = 34'($urandom_range(1, 100));
      1: value = {2'b00, $urandom()};
      2: value = 34'd1 << 33;
      default: value = {$urandom_range(0, 2) == 2 ? 2'b10 : 2'b01, $urandom()} >> $urandom_range(0, 33);
    endcase
    if (value == '0 || value > (34'd1 << 33)) begin
      value = 34'd1;
    end
    return value;
  endfunction

  initial begin
    logic [33:0] magnitude;
    logic [47:0] expected;
    logic [31:0] expected_window;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int trial = 0; trial < TRIALS; trial++) begin
      divisor = random_divisor();
      case ($urandom_range(0, 3))
        0: magnitude = divisor;
        1: magnitude = '0;
        2: magnitude = divisor - 34'd1;
        default: magnitude = {$urandom(), $urandom()} % (divisor + 34'd1);
      endcase
      @(negedge clk);
      start = 1'b1;
      remainder_init = magnitude >> 1;
      dividend = {magnitude[0], 15'd0};
      window_divisor = 17'($urandom_range(1, 131071));
      if (trial % 4 == 0) begin
        window_divisor = 17'($urandom_range(1, 3));
      end
      window_dividend = $urandom();
      window_start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      window_start = 1'b0;
      while (busy || window_busy) begin
        @(negedge clk);
      end
      expected = 48'((64'(magnitude) << 15) / 64'(divisor));
      expected_window = window_dividend / 32'(window_divisor);
      if (48'(quotient) != expected) begin
        $display("ERROR %0d * 2^15 / %0d gave %0d, expected %0d", magnitude, divisor, quotient, expected);
        errors++;
      end
      if (window_quotient != expected_window) begin
        $display("ERROR %0d / %0d gave %0d, expected %0d", window_dividend, window_divisor, window_quotient, expected_window);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("LOOP DIVIDER BENCH DONE");
    end else begin
      $display("LOOP DIVIDER BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
