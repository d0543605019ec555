// Behavioral stand-in for the partition in the top's unit benches.
`timescale 1ns / 1ps

module trk_part (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [3:0]  lane_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        epoch_strobe,
  output logic [31:0] lane_count,
  output logic [15:0] lane_phase,
  output logic        lane_phase_valid,
  output logic        lane_up,
  input  logic        dsk_load,
  input  logic [31:0] dsk_base,
  input  logic [31:0] dsk_block,
  output logic        word_ready,
  input  logic        word_release,
  output logic        aid_req,
  output logic [3:0]  aid_chan,
  input  logic        aid_ack,
  input  logic [31:0] aid_rate,
  output logic        meas_valid,
  output logic [63:0] meas_data,
  input  logic        meas_ready,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // Set by the bench
  int      cfg_latency_most = 40;
  bit      make_records = 0;
  bit      make_reads = 0;
  bit      lane_is_up = 0;
  int      record_gap_most = 300;

  // Read by the bench
  longint  cycle = 0;
  longint  reset_release_cycle = -1;
  longint  strobe_cycles [$];
  longint  load_cycles [$];
  logic [31:0] load_bases [$];
  logic [31:0] load_blocks [$];
  logic [31:0] registers [1024];
  logic [44:0] accesses [$];          // {write, address, data} in the order taken
  int      records_made = 0;
  int      records_dropped = 0;
  int      records_sent [$];          // sequence numbers in the order they left
  logic [3:0]  answer_channels [$];
  logic [31:0] answer_rates [$];
  int      errors = 0;

  int          cfg_countdown = 0;
  logic        cfg_busy = 1'b0;
  logic        cfg_pending_write;
  logic [11:0] cfg_pending_address;
  logic [31:0] cfg_pending_data;
  int          record_countdown = 50;
  bit          record_held = 0;
  int          record_sequence = 0;
  int          beat = 0;
  int          read_gap = 5;
  logic        reset_seen = 1'b0;
  int          position_cycles = core_grade_pkg::block_cycles(core_grade_pkg::core_period_ns()) + 7;

  assign lane_count = 32'h0000_1000;
  assign lane_phase = 16'h8000;
  assign lane_up = lane_is_up;
  assign word_ready = 1'b0;
  assign scan_out = '0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
      cfg_busy <= 1'b0;
      meas_valid <= 1'b0;
      meas_data <= '0;
      record_held = 0;
      beat = 0;
      aid_req <= 1'b0;
      aid_chan <= '0;
      lane_phase_valid <= 1'b0;
      reset_seen <= 1'b0;
      for (int index = 0; index < 1024; index++) begin
        registers[index] = 32'd0;
      end
    end else begin
      if (!reset_seen) begin
        reset_release_cycle = cycle;
        reset_seen <= 1'b1;
      end

      // Lane position answered a little over a block after each strobe
      lane_phase_valid <= 1'b0;
      if (epoch_strobe) begin
        strobe_cycles.push_back(cycle);
      end
      if (lane_is_up && strobe_cycles.size() > 0 && cycle == strobe_cycles[$] + position_cycles) begin
        lane_phase_valid <= 1'b1;
      end
      if (dsk_load) begin
        load_cycles.push_back(cycle);
        load_bases.push_back(dsk_base);
        load_blocks.push_back(dsk_block);
      end

      // Registers: one request at a time, answered after a random wait
      cfg_done <= 1'b0;
      if (cfg_valid) begin
        if (cfg_busy) begin
          $display("ERROR partition request while busy");
          errors++;
        end
        cfg_busy <= 1'b1;
        cfg_pending_write = cfg_write;
        cfg_pending_address = cfg_addr;
        cfg_pending_data = cfg_wdata;
        cfg_countdown = $urandom_range(0, cfg_latency_most);
      end else if (cfg_busy) begin
        if (cfg_countdown == 0) begin
          cfg_busy <= 1'b0;
          cfg_done <= 1'b1;
          accesses.push_back({cfg_pending_write, cfg_pending_address, cfg_pending_data});
          if (cfg_pending_write) begin
            registers[cfg_pending_address[11:2]] = cfg_pending_data;
            cfg_rdata <= 32'd0;
          end else begin
            cfg_rdata <= registers[cfg_pending_address[11:2]];
          end
        end else begin
          cfg_countdown--;
        end
      end

      // Records: one held at a time, a new one dropped while it waits
      if (meas_valid && meas_ready) begin
        beat++;
        if (beat == 4) begin
          beat = 0;
          record_held = 0;
          records_sent.push_back(record_sequence);
        end
      end
      if (make_records) begin
        if (record_countdown == 0) begin
          record_countdown = $urandom_range(4, record_gap_most);
          if (record_held) begin
            records_dropped++;
          end else begin
            record_held = 1;
            record_sequence = records_made;
            records_made++;
          end
        end else begin
          record_countdown--;
        end
      end
      meas_valid <= record_held;
      meas_data <= beat_data(record_sequence, beat);

      // Aiding reads: held until the acknowledge, then lowered or followed at once by the next
      if (aid_ack) begin
        if (!aid_req) begin
          $display("ERROR aiding acknowledge with no request");
          errors++;
        end
        answer_channels.push_back(aid_chan);
        answer_rates.push_back(aid_rate);
        if (make_reads && $urandom_range(0, 1) == 0) begin
          aid_chan <= 4'($urandom);
        end else begin
          aid_req <= 1'b0;
          read_gap = $urandom_range(0, 20);
        end
      end else if (make_reads && !aid_req) begin
        if (read_gap == 0) begin
          aid_req <= 1'b1;
          aid_chan <= 4'($urandom);
        end else begin
          read_gap--;
        end
      end
    end
  end

  function automatic logic [63:0] beat_data(input int sequence_number, input int index);
    if (index == 0) begin
      return {2'b00, 4'(sequence_number), 26'(sequence_number), 32'(sequence_number * 7)};
    end
    return {32'(sequence_number), 8'(index), 24'h5A5A5A};
  endfunction

endmodule
