// Lane sample capture into the core clock through a flop elastic buffer, with deskew and word assembly.
module lane_capture
  import trk_pkg::*;
(
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [3:0]  lane_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        epoch_strobe,
  output logic [31:0] lane_count,
  output logic [15:0] lane_phase,
  output logic        lane_phase_valid,
  output logic        lane_up,
  input  logic        dsk_load,
  input  logic [31:0] dsk_base,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        lane_lost
);

  // BUFFER RESET
  logic buffer_rst_n;
  logic lane_side_rst_n;
  logic core_side_rst_n;

  assign buffer_rst_n = lane_rst_n & core_rst_n;

  sync_reset u_lane_side_reset (
    .clk       (lane_clk),
    .rst_n_in  (buffer_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_side_rst_n)
  );

  sync_reset u_core_side_reset (
    .clk       (core_clk),
    .rst_n_in  (buffer_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_side_rst_n)
  );

  // LANE SIDE
  logic [3:0]  sample_in;
  logic        lane_running;
  logic [3:0]  entry [16];
  logic [31:0] sample_count;
  logic [31:0] sample_count_next;
  logic [31:0] sample_count_gray;
  logic [4:0]  write_pointer_gray;
  logic [4:0]  read_pointer_lane;
  logic [4:0]  read_pointer_gray;   // core side
  logic        buffer_full;
  logic        write;

  always_ff @(posedge lane_clk) begin
    sample_in <= lane_data;
  end

  // Sample 0 is the one captured in the first cycle after the lane side leaves reset
  always_ff @(posedge lane_clk or negedge lane_side_rst_n) begin
    if (!lane_side_rst_n) begin
      lane_running <= 1'b0;
    end else begin
      lane_running <= 1'b1;
    end
  end

  sync_bit #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (lane_clk),
    .rst_n (lane_side_rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_lane)
  );

  assign buffer_full = (write_pointer_gray == {~read_pointer_lane[4:3], read_pointer_lane[2:0]});
  assign write = lane_running && !buffer_full;
  assign sample_count_next = sample_count + 32'd1;

  always_ff @(posedge lane_clk or negedge lane_side_rst_n) begin
    if (!lane_side_rst_n) begin
      sample_count <= '0;
      sample_count_gray <= '0;
      write_pointer_gray <= '0;
    end else if (write) begin
      sample_count <= sample_count_next;
      sample_count_gray <= sample_count_next ^ (sample_count_next >> 1);
      write_pointer_gray <= sample_count_next[4:0] ^ (sample_count_next[4:0] >> 1);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write) begin
      entry[sample_count[3:0]] <= sample_in;
    end
  end

  // CORE SIDE
  logic [4:0]  write_pointer_core;
  logic [31:0] sample_count_core;
  logic        lane_running_core;     // falls at once with the buffer reset
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic        read;

  sync_bit #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_core)
  );

  sync_bit #(.WIDTH(32)) u_sample_count_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (sample_count_gray),
    .q     (sample_count_core)
  );

  sync_bit #(.WIDTH(1)) u_running_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (lane_running),
    .q     (lane_running_core)
  );

  assign read = lane_running_core && (read_pointer_gray != write_pointer_core);
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (read) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // DESKEW AND WORD ASSEMBLY
  logic [31:0] read_count;
  logic [31:0] base;
  logic        base_pending;
  logic        packing;
  logic        start;
  logic        take;
  logic [2:0]  slot;

  assign start = base_pending && (read_count == base);
  assign take = read && (packing || start) && !dsk_load;

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      read_count <= '0;
      base <= '0;
      base_pending <= 1'b0;
      packing <= 1'b0;
      slot <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= take && (slot == 3'd7);

      if (read) begin
        read_count <= read_count + 32'd1;
      end

      if (dsk_load) begin
        base <= dsk_base;
        base_pending <= 1'b1;
        packing <= 1'b0;
        slot <= '0;
      end else if (take) begin
        base_pending <= 1'b0;
        packing <= 1'b1;
        slot <= slot + 3'd1;
      end
    end
  end

  // Earliest sample ends in bits [3:0]
  always_ff @(posedge core_clk) begin
    if (take) begin
      word_data <= {entry[read_pointer[3:0]], word_data[31:4]};
    end
  end

  // LANE UP AND LOSS
  // A lane reset clears lane_running_core at any moment against core_clk. lane_up is the one register outside
  // the buffer reset that takes it, so the loss pulse, the position, the sample buffer and the top all see
  // the fall in the same cycle.
  logic lane_up_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_up <= 1'b0;
      lane_up_seen <= 1'b0;
      lane_lost <= 1'b0;
    end else begin
      lane_up <= lane_running_core;
      lane_up_seen <= lane_up;
      lane_lost <= lane_up_seen && !lane_up;
    end
  end

  // POSITION
  lane_position u_position (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_up           (lane_up),
    .epoch_strobe      (epoch_strobe),
    .sample_count_gray (sample_count_core),
    .lane_count        (lane_count),
    .lane_phase        (lane_phase),
    .lane_phase_valid  (lane_phase_valid)
  );

endmodule
