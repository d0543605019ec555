// Pending word queue and the two-block sample buffer read by the correlator.
module sample_buffer
  import trk_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        dsk_load,
  input  logic [31:0] dsk_block,
  output logic        word_ready,
  input  logic        word_release,
  input  logic        lane_up,
  output logic        lane_aligned,
  output logic        block_ready,
  output logic [31:0] block_number,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // PENDING QUEUE
  logic [31:0] pending [4];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic        queue_empty;
  logic        queue_full;
  logic        push;
  logic        release_pending;
  logic        write_word;

  assign queue_empty = (head == tail);
  assign queue_full = (head == {~tail[2], tail[1:0]});
  assign push = word_valid && !queue_full;

  // The queue empties one edge after lane_up falls, so lane_up also holds off a write in that cycle
  assign write_word = release_pending && !queue_empty && lane_up;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head <= '0;
      tail <= '0;
      word_ready <= 1'b0;
      release_pending <= 1'b0;
    end else if (!lane_up || dsk_load) begin
      head <= '0;
      tail <= '0;
      word_ready <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      word_ready <= push;
      release_pending <= word_release;
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (write_word) begin
        head <= head + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      pending[tail[1:0]] <= word_data;
    end
  end

  // BLOCK POSITION
  logic [6:0] word_index;
  logic       block_done;              // word 127 written, block number not yet advanced

  // The block number advances with the next block's first write, so it stays valid after block_ready
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_aligned <= 1'b0;
      word_index <= '0;
      block_done <= 1'b0;
      block_number <= '0;
      block_ready <= 1'b0;
    end else begin
      block_ready <= write_word && (word_index == 7'd127);

      if (!lane_up) begin
        lane_aligned <= 1'b0;
      end else if (dsk_load) begin
        lane_aligned <= 1'b1;
      end

      if (dsk_load) begin
        word_index <= '0;
        block_done <= 1'b0;
        block_number <= dsk_block;
      end else if (write_word) begin
        word_index <= word_index + 7'd1;
        block_done <= (word_index == 7'd127);
        if (block_done) begin
          block_number <= block_number + 32'd1;
        end
      end
    end
  end

  // BUFFER
  sram_2p_256x32 u_buffer (
    .clk           (core_clk),
    .write_enable  (write_word),
    .write_address ({block_number[0] ^ block_done, word_index}),
    .write_data    (pending[head[1:0]]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
