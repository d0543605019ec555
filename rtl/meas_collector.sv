// Measurement record FIFO between the column and the east port.
module meas_collector (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  output logic        beat_ready,
  output logic        meas_valid,
  input  logic        meas_ready,
  output logic [63:0] meas_data,
  output logic [31:0] meas_count,
  output logic [8:0]  level,
  output logic [8:0]  level_most,
  input  logic        most_write     // sets level_most to level
);

  localparam logic [8:0] CAPACITY = 9'd256;

  logic        write_now;
  logic        read_now;
  logic        sending;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  level_next;
  logic        read_1;
  logic        read_2;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [2:0]  places_taken;
  logic [1:0]  beat_index;
  logic [63:0] sram_read_data;
`ifdef GRADE_133
  logic        queue_valid;
  logic [63:0] queue_data;
  logic        queue_ready;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        port_sent;
`endif

  // FILL LEVEL
  assign write_now = beat_valid && beat_ready;
`ifdef GRADE_133
  assign sending = queue_valid && queue_ready;
`else
  assign sending = meas_valid && meas_ready;
`endif
  assign level_next = level + {8'd0, write_now} - {8'd0, sending};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_ready <= 1'b0;
      level <= '0;
      level_most <= '0;
      write_pointer <= '0;
    end else begin
      beat_ready <= level_next < CAPACITY;
      level <= level_next;
      if (most_write || level > level_most) begin
        level_most <= level;
      end
      if (write_now) begin
        write_pointer <= write_pointer + 9'd1;
      end
    end
  end

  // READS
  // A read lands in the queue three edges after its request, so reads in flight count against the two places
`ifdef GRADE_133
  assign places_taken = {2'd0, queue_valid} + {2'd0, spare_valid} + {2'd0, read_1} + {2'd0, read_2};
`else
  assign places_taken = {2'd0, meas_valid} + {2'd0, spare_valid} + {2'd0, read_1} + {2'd0, read_2};
`endif
  assign read_now = !write_now && write_pointer != read_pointer && places_taken < 3'd2;

  sram_1p_256x64 u_fifo (
    .clk        (core_clk),
    .enable     (write_now || read_now),
    .write      (write_now),
    .address    (write_now ? write_pointer[7:0] : read_pointer[7:0]),
    .write_data (beat_data),
    .write_mask ({64{1'b1}}),
    .read_data  (sram_read_data)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= read_now;
      read_2 <= read_1;
      if (read_now) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

`ifdef GRADE_133
  // OUTPUT QUEUE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_valid <= 1'b0;
      queue_data <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else if (sending || !queue_valid) begin
      if (spare_valid) begin
        queue_valid <= 1'b1;
        queue_data <= spare_data;
        spare_valid <= read_2;
        spare_data <= sram_read_data;
      end else begin
        queue_valid <= read_2;
        queue_data <= sram_read_data;
      end
    end else if (read_2) begin
      spare_valid <= 1'b1;
      spare_data <= sram_read_data;
    end
  end

  // PORT SKID STAGE
  // The 133.3 MHz grade ends the queue in a skid stage, so that meas_ready, whose pin lies far from the
  // queue, reaches only the port registers' enables and the queue sees a registered ready
  assign queue_ready = !skid_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      meas_valid <= 1'b0;
      meas_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (meas_ready || !meas_valid) begin
      if (skid_valid) begin
        meas_valid <= 1'b1;
        meas_data <= skid_data;
        skid_valid <= 1'b0;
      end else begin
        meas_valid <= queue_valid;
        meas_data <= queue_data;
      end
    end else if (queue_valid && !skid_valid) begin
      skid_valid <= 1'b1;
      skid_data <= queue_data;
    end
  end

  // Records are counted at the port, a cycle late
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_sent <= 1'b0;
    end else begin
      port_sent <= meas_valid && meas_ready;
    end
  end

`else
  // OUTPUT QUEUE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      meas_valid <= 1'b0;
      meas_data <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else if (sending || !meas_valid) begin
      if (spare_valid) begin
        meas_valid <= 1'b1;
        meas_data <= spare_data;
        spare_valid <= read_2;
        spare_data <= sram_read_data;
      end else begin
        meas_valid <= read_2;
        meas_data <= sram_read_data;
      end
    end else if (read_2) begin
      spare_valid <= 1'b1;
      spare_data <= sram_read_data;
    end
  end

`endif
  // RECORDS SENT
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_index <= '0;
      meas_count <= '0;
`ifdef GRADE_133
    end else if (port_sent) begin
`else
    end else if (sending) begin
`endif
      beat_index <= beat_index + 2'd1;
      if (beat_index == 2'd3) begin
        meas_count <= meas_count + 32'd1;
      end
    end
  end

endmodule
