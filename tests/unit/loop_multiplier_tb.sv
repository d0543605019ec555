// Unit bench of the shared multiplier with back-to-back launches against the language's own product.
`timescale 1ns/1ps
module loop_multiplier_tb;
  import core_grade_pkg::*;

  localparam int TRIALS = 50000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               launch = 1'b0;
  logic [3:0]         launch_tag = '0;
  logic [15:0]        multiplicand = '0;
  logic signed [16:0] multiplier = '0;
  logic               busy;
  logic               product_valid;
  logic [3:0]         product_tag;
  logic signed [32:0] product;
  logic signed [32:0] expected [$];
  logic [3:0]         expected_tag [$];
  int                 errors = 0;
  int                 products = 0;

  real core_period = core_period_ns();

  always #(core_period / 2.0) clk = ~clk;

  loop_multiplier dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .launch         (launch),
    .launch_tag     (launch_tag),
    .multiplicand  (multiplicand),
    .multiplier    (multiplier),
    .busy          (busy),
    .product_valid (product_valid),
    .product_tag   (product_tag),
    .product       (product)
  );

  always @(posedge clk) begin
    if (product_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR product with none issued");
        errors++;
      end else begin
        if (product !== expected[0] || product_tag !== expected_tag[0]) begin
          $display("ERROR product %0d tag %0d, expected %0d tag %0d", product, product_tag, expected[0], expected_tag[0]);
          errors++;
        end
        void'(expected.pop_front());
        void'(expected_tag.pop_front());
        products++;
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int trial = 0; trial < TRIALS; trial++) begin
      @(negedge clk);
      launch = $urandom_range(0, 3) != 0;
      launch_tag = 4'($urandom());
      case ($urandom_range(0, 3))
        0: multiplicand = 16'hFFFF;
        1: multiplicand = 16'($urandom_range(0, 255));
        default: multiplicand = 16'($urandom());
      endcase
      case ($urandom_range(0, 3))
        0: multiplier = 17'h1_0000;
        1: multiplier = 17'h0_FFFF;
        default: multiplier = 17'($urandom());
      endcase
      if (launch) begin
        expected.push_back($signed({17'd0, multiplicand}) * 33'(multiplier));
        expected_tag.push_back(launch_tag);
      end
    end
    @(negedge clk);
    launch = 1'b0;
    while (busy) begin
      @(negedge clk);
    end
    if (expected.size() != 0) begin
      $display("ERROR %0d products missing", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("LOOP MULTIPLIER BENCH DONE %0d products", products);
    end else begin
      $display("LOOP MULTIPLIER BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
