// Accumulator and its mutant side by side on the same inputs, with equal sums asserted after the first reset.
module accum_miter
  import trk_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [SAMPLES_PER_CYCLE-1:0][3:0]   carrier_sector,
  input  logic                                step,
  input  logic [SAMPLES_PER_CYCLE-1:0][3:0]   samples,
  input  logic [SAMPLES_PER_CYCLE-1:0]        early_negative,
  input  logic [SAMPLES_PER_CYCLE-1:0]        prompt_negative,
  input  logic [SAMPLES_PER_CYCLE-1:0]        late_negative,
  input  logic [SAMPLES_PER_CYCLE-1:0]        sample_keep,
  input  logic [SAMPLES_PER_CYCLE-1:0]        sample_split,
  input  logic                                dump_close,
  input  logic                                replay,
  input  logic                                clear,
  input  logic                                load,
  input  logic [1:0]                          load_pair,
  input  logic [63:0]                         load_data
);

  logic [5:0][31:0] sums;
  logic [5:0][31:0] dump_sums;
  logic [5:0][31:0] mutant_sums;
  logic [5:0][31:0] mutant_dump_sums;

  corr_accum u_accum (
    .*,
    .sums      (sums),
    .dump_sums (dump_sums)
  );

  corr_accum_mutant u_accum_mutant (
    .*,
    .sums      (mutant_sums),
    .dump_sums (mutant_dump_sums)
  );

  // CHECK
  logic reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert ({mutant_sums, mutant_dump_sums} == {sums, dump_sums});
    end
  end

endmodule
