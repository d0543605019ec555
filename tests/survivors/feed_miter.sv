// Correlator with a mutant sample feed and a second accumulator beside its own, compared after the first reset.
module feed_miter
  import trk_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode
);

  localparam int SPC = SAMPLES_PER_CYCLE;

  // Its other ports are left open and become free inputs in the proof.
  correlator u_correlator (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode)
  );

  // MUTANT COPY
  // The samples reach nothing but the accumulator, so the second accumulator takes the mutant's samples and the
  // original's other inputs.
  logic                 mutant_read_enable;
  logic [7:0]           mutant_read_address;
  logic [SPC-1:0][3:0]  mutant_samples;
  logic [5:0][31:0]     copy_sums;
  logic [5:0][31:0]     copy_dump_sums;

  corr_sample_feed_mutant u_feed_mutant (
    .clk          (u_correlator.u_feed.clk),
    .rst_n        (core_rst_n),
    .start        (u_correlator.u_feed.start),
    .block_half   (u_correlator.u_feed.block_half),
    .read_enable  (mutant_read_enable),
    .read_address (mutant_read_address),
    .read_data    (u_correlator.u_feed.read_data),
    .samples      (mutant_samples)
  );

  corr_accum u_accum_copy (
    .clk             (u_correlator.u_accum.clk),
    .rst_n           (core_rst_n),
    .carrier_sector  (u_correlator.u_accum.carrier_sector),
    .step            (u_correlator.u_accum.step),
    .samples         (mutant_samples),
    .early_negative  (u_correlator.u_accum.early_negative),
    .prompt_negative (u_correlator.u_accum.prompt_negative),
    .late_negative   (u_correlator.u_accum.late_negative),
    .sample_keep     (u_correlator.u_accum.sample_keep),
    .sample_split    (u_correlator.u_accum.sample_split),
    .dump_close      (u_correlator.u_accum.dump_close),
    .replay          (u_correlator.u_accum.replay),
    .clear           (u_correlator.u_accum.clear),
    .load            (u_correlator.u_accum.load),
    .load_pair       (u_correlator.u_accum.load_pair),
    .load_data       (u_correlator.u_accum.load_data),
    .sums            (copy_sums),
    .dump_sums       (copy_dump_sums)
  );

  // CHECK
  logic reset_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert ({mutant_read_enable, mutant_read_address} == {u_correlator.u_feed.read_enable, u_correlator.u_feed.read_address});
      assert ({copy_sums, copy_dump_sums} == {u_correlator.u_accum.sums, u_correlator.u_accum.dump_sums});
    end
  end

endmodule
