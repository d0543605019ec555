// Carrier wipe-off, early, prompt and late adder trees and the six running sums of the channel in the correlator.
module corr_accum
  import trk_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [SAMPLES_PER_CYCLE-1:0][3:0]   carrier_sector,     // a cycle ahead of the samples
  input  logic                                step,
  input  logic [SAMPLES_PER_CYCLE-1:0][3:0]   samples,            // [3:2] I, [1:0] Q, sign and magnitude
  input  logic [SAMPLES_PER_CYCLE-1:0]        early_negative,
  input  logic [SAMPLES_PER_CYCLE-1:0]        prompt_negative,
  input  logic [SAMPLES_PER_CYCLE-1:0]        late_negative,
  input  logic [SAMPLES_PER_CYCLE-1:0]        sample_keep,        // to the open dump
  input  logic [SAMPLES_PER_CYCLE-1:0]        sample_split,       // to the dump that the epoch opens
  input  logic                                dump_close,

  input  logic                                clear,
  input  logic                                load,
  input  logic [1:0]                          load_pair,          // 0 early, 1 prompt, 2 late
  input  logic [63:0]                         load_data,          // [31:0] I, [63:32] Q

  output logic [5:0][31:0]                    sums,               // IE, QE, IP, QP, IL, QL
  output logic [5:0][31:0]                    dump_sums
);

  localparam int SPC = SAMPLES_PER_CYCLE;

  // CARRIER TABLES
  function automatic logic [3:0] cosine(input logic [3:0] sector);
    case (sector)
      4'd0, 4'd15: cosine = 4'd7;
      4'd1, 4'd14: cosine = 4'd6;
      4'd2, 4'd13: cosine = 4'd4;
      4'd3, 4'd12: cosine = 4'd1;
      4'd4, 4'd11: cosine = -4'd1;
      4'd5, 4'd10: cosine = -4'd4;
      4'd6, 4'd9:  cosine = -4'd6;
      default:     cosine = -4'd7;
    endcase
  endfunction

  logic [SPC-1:0][3:0] cosine_value;
  logic [SPC-1:0][3:0] sine_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_value <= '0;
      sine_value <= '0;
    end else begin
      for (int j = 0; j < SPC; j++) begin
        cosine_value[j] <= cosine(carrier_sector[j]);
        sine_value[j] <= cosine(carrier_sector[j] - 4'd4);
      end
    end
  end

  // WIPE-OFF
  function automatic logic signed [6:0] product(input logic [1:0] sample, input logic [3:0] table_value);
    logic signed [6:0] value;
    value = 7'(signed'(table_value));
    if (sample[0]) begin
      value = value + (value <<< 1);
    end
    product = sample[1] ? -value : value;
  endfunction

  logic                     step_wiped;
  logic                     close_wiped;
  logic [SPC-1:0][6:0]      wiped_i;
  logic [SPC-1:0][6:0]      wiped_q;
  logic [SPC-1:0]           early_wiped;
  logic [SPC-1:0]           prompt_wiped;
  logic [SPC-1:0]           late_wiped;
  logic [SPC-1:0]           keep_wiped;
  logic [SPC-1:0]           split_wiped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_wiped <= 1'b0;
      close_wiped <= 1'b0;
      wiped_i <= '0;
      wiped_q <= '0;
      early_wiped <= '0;
      prompt_wiped <= '0;
      late_wiped <= '0;
      keep_wiped <= '0;
      split_wiped <= '0;
    end else begin
      step_wiped <= step;
      close_wiped <= step && dump_close;
      early_wiped <= early_negative;
      prompt_wiped <= prompt_negative;
      late_wiped <= late_negative;
      keep_wiped <= step ? sample_keep : '0;
      split_wiped <= sample_split;
      for (int j = 0; j < SPC; j++) begin
        wiped_i[j] <= product(samples[j][3:2], cosine_value[j]) + product(samples[j][1:0], sine_value[j]);
        wiped_q[j] <= product(samples[j][1:0], cosine_value[j]) - product(samples[j][3:2], sine_value[j]);
      end
    end
  end

  // ADDER TREES
  // A word with a closing epoch feeds both trees of each sum: the samples up to the epoch go to the closing dump and
  // the rest open the next dump in the same cycle.
  logic                  step_tree;
  logic                  close_tree;
  logic [5:0][9:0]       keep_total;
  logic [5:0][9:0]       split_total;
  logic [5:0][9:0]       keep_sum;
  logic [5:0][9:0]       split_sum;

  function automatic logic [9:0] tree(input logic [7:0][9:0] leaf);
    logic [3:0][9:0] pair;
    logic [1:0][9:0] quad;
    for (int j = 0; j < 4; j++) begin
      pair[j] = leaf[2 * j] + leaf[2 * j + 1];
    end
    for (int j = 0; j < 2; j++) begin
      quad[j] = pair[2 * j] + pair[2 * j + 1];
    end
    tree = quad[0] + quad[1];
  endfunction

  always_comb begin
    for (int sum = 0; sum < 6; sum++) begin
      logic [SPC-1:0]    negative;
      logic [7:0][9:0]   keep_leaf;
      logic [7:0][9:0]   split_leaf;
      case (sum / 2)
        0: negative = early_wiped;
        1: negative = prompt_wiped;
        default: negative = late_wiped;
      endcase
      keep_leaf = '0;
      split_leaf = '0;
      for (int j = 0; j < SPC; j++) begin
        logic signed [7:0] term;
        term = (sum % 2 == 0) ? 8'(signed'(wiped_i[j])) : 8'(signed'(wiped_q[j]));
        if (negative[j]) begin
          term = -term;
        end
        keep_leaf[j] = 10'(term) & {10{keep_wiped[j]}};
        split_leaf[j] = 10'(term) & {10{split_wiped[j]}};
      end
      keep_total[sum] = tree(keep_leaf);
      split_total[sum] = tree(split_leaf);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_tree <= 1'b0;
      close_tree <= 1'b0;
      keep_sum <= '0;
      split_sum <= '0;
    end else begin
      step_tree <= step_wiped;
      close_tree <= close_wiped;
      keep_sum <= keep_total;
      split_sum <= split_total;
    end
  end

  // RUNNING SUMS
  logic [5:0][31:0] dump_total;

  always_comb begin
    for (int sum = 0; sum < 6; sum++) begin
      dump_total[sum] = sums[sum] + 32'(signed'(keep_sum[sum]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums <= '0;
      dump_sums <= '0;
    end else if (clear) begin
      sums <= '0;
    end else if (load) begin
      sums[2 * load_pair] <= load_data[31:0];
      sums[2 * load_pair + 1] <= load_data[63:32];
    end else if (step_tree) begin
      if (close_tree) begin
        dump_sums <= dump_total;
        for (int sum = 0; sum < 6; sum++) begin
          sums[sum] <= 32'(signed'(split_sum[sum]));
        end
      end else begin
        sums <= dump_total;
      end
    end
  end

endmodule
