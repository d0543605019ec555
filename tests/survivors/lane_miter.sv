// Top with a mutant lane capture in partition 3 beside its own, compared after the first core reset.
module lane_miter (
  input  logic core_clk,
  input  logic core_rst_n
);

  // Its other ports are left open and become free inputs in the proof.
  trk_top u_top (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n)
  );

  // MUTANT COPY
  logic [31:0] mutant_lane_count;
  logic [15:0] mutant_lane_phase;
  logic        mutant_lane_phase_valid;
  logic        mutant_lane_up;
  logic        mutant_word_valid;
  logic [31:0] mutant_word_data;
  logic        mutant_lane_lost;

  lane_capture_mutant u_lane_mutant (
    .lane_clk         (u_top.u_part3.u_lane_capture.lane_clk),
    .lane_rst_n       (u_top.u_part3.u_lane_capture.lane_rst_n),
    .lane_data        (u_top.u_part3.u_lane_capture.lane_data),
    .core_clk         (u_top.u_part3.u_lane_capture.core_clk),
    .core_rst_n       (u_top.u_part3.u_lane_capture.core_rst_n),
    .test_mode        (u_top.u_part3.u_lane_capture.test_mode),
    .epoch_strobe     (u_top.u_part3.u_lane_capture.epoch_strobe),
    .lane_count       (mutant_lane_count),
    .lane_phase       (mutant_lane_phase),
    .lane_phase_valid (mutant_lane_phase_valid),
    .lane_up          (mutant_lane_up),
    .dsk_load         (u_top.u_part3.u_lane_capture.dsk_load),
    .dsk_base         (u_top.u_part3.u_lane_capture.dsk_base),
    .word_valid       (mutant_word_valid),
    .word_data        (mutant_word_data),
    .lane_lost        (mutant_lane_lost)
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
      assert ({mutant_lane_count, mutant_lane_phase, mutant_lane_phase_valid, mutant_lane_up, mutant_word_valid, mutant_word_data, mutant_lane_lost} ==
              {u_top.u_part3.u_lane_capture.lane_count, u_top.u_part3.u_lane_capture.lane_phase, u_top.u_part3.u_lane_capture.lane_phase_valid, u_top.u_part3.u_lane_capture.lane_up, u_top.u_part3.u_lane_capture.word_valid, u_top.u_part3.u_lane_capture.word_data, u_top.u_part3.u_lane_capture.lane_lost});
    end
  end

endmodule
