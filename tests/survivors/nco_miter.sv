// Correlator with a mutant NCO and a second code generator beside its own, compared after the first reset.
module nco_miter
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
  // The mutant NCO takes the original generator's dump close and epoch steps, which equal the second generator's for
  // as long as the check below holds. Every other input is the original's.
  logic [SPC-1:0][3:0] mutant_carrier_sector;
  logic [SPC-1:0][2:0] mutant_code_offset;
  logic [SPC-1:0]      mutant_code_half;
  logic [3:0]          mutant_code_advance;
  logic [63:0]         mutant_epoch_carrier_phase;
  logic [31:0]         mutant_epoch_code_frac;
  logic                mutant_epoch_busy;
  logic [63:0]         mutant_carrier_phase;
  logic [31:0]         mutant_code_frac;
  logic                copy_dump_close;
  logic [3:0]          copy_epoch_steps;
  logic [SPC-1:0]      copy_early_negative;
  logic [SPC-1:0]      copy_prompt_negative;
  logic [SPC-1:0]      copy_late_negative;
  logic [SPC-1:0]      copy_sample_keep;
  logic [SPC-1:0]      copy_sample_split;
  logic                copy_dump_close_delayed;
  logic [3:0]          copy_epoch_index_delayed;
  logic [4:0]          copy_dump_periods;
  logic                copy_dump_first;
  logic [13:0]         copy_chip;
  logic [4:0]          copy_symbol;
  logic [4:0]          copy_periods;
  logic                copy_dumped;
  logic                copy_previous;
  logic [12:0]         copy_first_state;
  logic [12:0]         copy_second_state;

  corr_nco_mutant u_nco_mutant (
    .clk                 (u_correlator.u_nco.clk),
    .rst_n               (core_rst_n),
    .load                (u_correlator.u_nco.load),
    .load_carrier_phase  (u_correlator.u_nco.load_carrier_phase),
    .load_code_frac      (u_correlator.u_nco.load_code_frac),
    .load_carrier_rate   (u_correlator.u_nco.load_carrier_rate),
    .load_code_rate      (u_correlator.u_nco.load_code_rate),
    .step                (u_correlator.u_nco.step),
    .step_short          (u_correlator.u_nco.step_short),
    .carrier_sector      (mutant_carrier_sector),
    .code_offset         (mutant_code_offset),
    .code_half           (mutant_code_half),
    .code_advance        (mutant_code_advance),
    .capture             (u_correlator.u_nco.capture),
    .capture_steps       (u_correlator.u_nco.capture_steps),
    .epoch_carrier_phase (mutant_epoch_carrier_phase),
    .epoch_code_frac     (mutant_epoch_code_frac),
    .epoch_busy          (mutant_epoch_busy),
    .carrier_phase       (mutant_carrier_phase),
    .code_frac           (mutant_code_frac)
  );

  code_gen u_code_copy (
    .clk                 (u_correlator.u_code.clk),
    .rst_n               (core_rst_n),
    .load                (u_correlator.u_code.load),
    .load_band           (u_correlator.u_code.load_band),
    .load_pilot          (u_correlator.u_code.load_pilot),
    .load_chip           (u_correlator.u_code.load_chip),
    .load_symbol         (u_correlator.u_code.load_symbol),
    .load_periods        (u_correlator.u_code.load_periods),
    .load_dumped         (u_correlator.u_code.load_dumped),
    .load_previous       (u_correlator.u_code.load_previous),
    .load_first_state    (u_correlator.u_code.load_first_state),
    .load_second_state   (u_correlator.u_code.load_second_state),
    .load_epoch_state    (u_correlator.u_code.load_epoch_state),
    .dump_length         (u_correlator.u_code.dump_length),
    .step                (u_correlator.u_code.step),
    .sample_count        (u_correlator.u_code.sample_count),
    .code_offset         (mutant_code_offset),
    .code_half           (mutant_code_half),
    .code_advance        (mutant_code_advance),
    .dump_close          (copy_dump_close),
    .epoch_steps         (copy_epoch_steps),
    .early_negative      (copy_early_negative),
    .prompt_negative     (copy_prompt_negative),
    .late_negative       (copy_late_negative),
    .sample_keep         (copy_sample_keep),
    .sample_split        (copy_sample_split),
    .dump_close_delayed  (copy_dump_close_delayed),
    .epoch_index_delayed (copy_epoch_index_delayed),
    .dump_periods        (copy_dump_periods),
    .dump_first          (copy_dump_first),
    .chip                (copy_chip),
    .symbol              (copy_symbol),
    .periods             (copy_periods),
    .dumped              (copy_dumped),
    .previous            (copy_previous),
    .first_state         (copy_first_state),
    .second_state        (copy_second_state)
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
      assert ({mutant_carrier_sector, mutant_code_offset, mutant_code_half, mutant_epoch_carrier_phase, mutant_epoch_code_frac, mutant_epoch_busy, mutant_carrier_phase, mutant_code_frac} ==
              {u_correlator.u_nco.carrier_sector, u_correlator.u_nco.code_offset, u_correlator.u_nco.code_half, u_correlator.u_nco.epoch_carrier_phase, u_correlator.u_nco.epoch_code_frac, u_correlator.u_nco.epoch_busy, u_correlator.u_nco.carrier_phase, u_correlator.u_nco.code_frac});
      assert ({copy_dump_close, copy_epoch_steps, copy_early_negative, copy_prompt_negative, copy_late_negative, copy_sample_keep, copy_sample_split, copy_dump_close_delayed, copy_epoch_index_delayed, copy_dump_periods, copy_dump_first, copy_chip, copy_symbol, copy_periods, copy_dumped, copy_previous, copy_first_state, copy_second_state} ==
              {u_correlator.u_code.dump_close, u_correlator.u_code.epoch_steps, u_correlator.u_code.early_negative, u_correlator.u_code.prompt_negative, u_correlator.u_code.late_negative, u_correlator.u_code.sample_keep, u_correlator.u_code.sample_split, u_correlator.u_code.dump_close_delayed, u_correlator.u_code.epoch_index_delayed, u_correlator.u_code.dump_periods, u_correlator.u_code.dump_first, u_correlator.u_code.chip, u_correlator.u_code.symbol, u_correlator.u_code.periods, u_correlator.u_code.dumped, u_correlator.u_code.previous, u_correlator.u_code.first_state, u_correlator.u_code.second_state});
    end
  end

endmodule
