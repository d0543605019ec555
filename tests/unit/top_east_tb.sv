// Unit bench of the record and aiding paths through the column.
`timescale 1ns / 1ps

module top_east_tb;
  import core_grade_pkg::*;

  realtime half_period = core_period_ns() / 2.0;

  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        aid_valid = 1'b0;
  logic        aid_ready;
  logic [63:0] aid_data = '0;
  logic        meas_valid;
  logic        meas_ready = 1'b0;
  logic [63:0] meas_data;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [22:0] scan_out;

  always begin
    #half_period core_clk = 1'b1;
    axi_clk = 1'b1;
    #half_period core_clk = 1'b0;
    #half_period core_clk = 1'b1;
    axi_clk = 1'b0;
    #half_period core_clk = 1'b0;
  end

  trk_top dut (
    .lane_clk0    (1'b0),
    .lane_clk1    (1'b0),
    .lane_clk2    (1'b0),
    .lane_clk3    (1'b0),
    .lane_rst_n0  (1'b0),
    .lane_rst_n1  (1'b0),
    .lane_rst_n2  (1'b0),
    .lane_rst_n3  (1'b0),
    .lane_data0   (4'd0),
    .lane_data1   (4'd0),
    .lane_data2   (4'd0),
    .lane_data3   (4'd0),
    .s_axi_awaddr (16'd0),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_bready (1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (23'd0),
    .*
  );

  int errors = 0;
  int inject = 0;

  task automatic fail(input string message);
    if (errors < 30) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
    errors++;
  endtask

  // EAST PORT RECORDS
  logic [63:0] beats [$];
  int          received [4][$];
  int          records_received = 0;
  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic [63:0] previous_data;
  int          beats_seen = 0;

  always @(negedge core_clk) begin
    if (core_rst_n && previous_valid && !previous_ready && (!meas_valid || meas_data != previous_data)) begin
      fail("meas_valid or meas_data changed before the beat was taken");
    end
    previous_valid = meas_valid;
    previous_ready = meas_ready;
    previous_data = meas_data;
    if (meas_valid && meas_ready) begin
      beats_seen++;
      // The injected fault loses one beat at the port
      if (!(inject == 1 && beats_seen == 1000)) begin
        beats.push_back(meas_data);
      end
    end
    if (beats.size() == 4) begin
      int partition;
      int sequence_number;
      partition = int'(beats[0][63:62]);
      sequence_number = int'(beats[0][57:32]);
      if (beats[0][61:58] != 4'(sequence_number) || beats[0][31:0] != 32'(sequence_number * 7)) begin
        fail($sformatf("beat 0 %h is not a record's first beat", beats[0]));
      end
      for (int index = 1; index < 4; index++) begin
        if (beats[index] != {32'(sequence_number), 8'(index), 24'h5A5A5A}) begin
          fail($sformatf("partition %0d record %0d beat %0d is %h", partition, sequence_number, index, beats[index]));
        end
      end
      received[partition].push_back(sequence_number);
      records_received++;
      beats.delete();
    end
  end

  // AIDING WORDS
  int words_sent = 0;
  bit send_words = 0;
  always @(negedge core_clk) begin
    if (aid_valid && aid_ready) begin
      words_sent++;
    end
    if (!aid_valid || aid_ready) begin
      int partition;
      int channel;
      partition = $urandom_range(0, 3);
      channel = $urandom_range(0, 15);
      aid_valid = send_words && $urandom_range(0, 9) == 0;
      aid_data = {2'(partition), 4'(channel), 26'($urandom), 2'(partition), 4'(channel), 26'(words_sent)};
    end
  end

  // REGISTER READS
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    while (!(s_axi_arvalid && s_axi_arready)) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    while (!s_axi_rvalid) begin
      @(negedge axi_clk);
    end
    data = s_axi_rdata;
    @(negedge axi_clk);
    s_axi_rready = 0;
  endtask

  task automatic set_records(input bit on, input int gap);
    dut.u_part0.make_records = on;
    dut.u_part1.make_records = on;
    dut.u_part2.make_records = on;
    dut.u_part3.make_records = on;
    dut.u_part0.record_gap_most = gap;
    dut.u_part1.record_gap_most = gap;
    dut.u_part2.record_gap_most = gap;
    dut.u_part3.record_gap_most = gap;
  endtask

  task automatic set_reads(input bit on);
    dut.u_part0.make_reads = on;
    dut.u_part1.make_reads = on;
    dut.u_part2.make_reads = on;
    dut.u_part3.make_reads = on;
  endtask

  task automatic check_partition(input int partition, input int sent [$], input int dropped,
                                 input logic [3:0] channels [$], input logic [31:0] rates [$]);
    if (sent.size() != received[partition].size()) begin
      fail($sformatf("partition %0d sent %0d records, %0d arrived", partition, sent.size(), received[partition].size()));
    end else begin
      foreach (sent[index]) begin
        if (sent[index] != received[partition][index]) begin
          fail($sformatf("partition %0d record %0d arrived as %0d", partition, sent[index], received[partition][index]));
          break;
        end
      end
    end
    foreach (channels[index]) begin
      if (rates[index] != 32'd0 && (rates[index][31:30] != 2'(partition) || rates[index][29:26] != channels[index])) begin
        fail($sformatf("partition %0d channel %0d read the aiding entry %h", partition, channels[index], rates[index]));
      end
    end
    $display("partition %0d: %0d records, %0d dropped, %0d aiding reads", partition, sent.size(), dropped, channels.size());
  endtask

  initial begin
    logic [31:0] value;
    int          dropped;
    void'($value$plusargs("inject=%d", inject));
    repeat (20) @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n = 1;
    repeat (20) @(negedge core_clk);

    // Records and reads under a randomly ready port
    set_records(1, 300);
    set_reads(1);
    send_words = 1;
    repeat (60000) begin
      @(negedge core_clk);
      meas_ready = $urandom_range(0, 9) < 7;
    end

    // The port stops until the buffer fills and partitions drop records
    meas_ready = 0;
    repeat (20000) @(negedge core_clk);
    axi_read(16'h0058, value);
    if (value[24:16] != 9'd256 || value[8:0] != 9'd256) begin
      fail($sformatf("MEAS_LEVEL %h with the buffer full", value));
    end
    repeat (20000) begin
      @(negedge core_clk);
      meas_ready = $urandom_range(0, 9) < 9;
    end

    // Drain
    set_records(0, 300);
    set_reads(0);
    send_words = 0;
    meas_ready = 1;
    repeat (5000) @(negedge core_clk);

    dropped = dut.u_part0.records_dropped + dut.u_part1.records_dropped + dut.u_part2.records_dropped + dut.u_part3.records_dropped;
    check_partition(0, dut.u_part0.records_sent, dut.u_part0.records_dropped, dut.u_part0.answer_channels, dut.u_part0.answer_rates);
    check_partition(1, dut.u_part1.records_sent, dut.u_part1.records_dropped, dut.u_part1.answer_channels, dut.u_part1.answer_rates);
    check_partition(2, dut.u_part2.records_sent, dut.u_part2.records_dropped, dut.u_part2.answer_channels, dut.u_part2.answer_rates);
    check_partition(3, dut.u_part3.records_sent, dut.u_part3.records_dropped, dut.u_part3.answer_channels, dut.u_part3.answer_rates);
    if (dropped == 0) begin
      fail("no record was dropped with the buffer full");
    end
    axi_read(16'h0054, value);
    if (value != 32'(records_received)) begin
      fail($sformatf("MEAS_COUNT %0d, %0d records arrived", value, records_received));
    end
    axi_read(16'h0050, value);
    if (value != 32'(words_sent)) begin
      fail($sformatf("AID_COUNT %0d, %0d words sent", value, words_sent));
    end
    axi_read(16'h0058, value);
    if (value != 32'h0100_0000) begin
      fail($sformatf("MEAS_LEVEL %h after draining", value));
    end

    errors += dut.u_part0.errors + dut.u_part1.errors + dut.u_part2.errors + dut.u_part3.errors;
    $display("%0d records, %0d aiding words", records_received, words_sent);
    if (errors == 0 && records_received > 1000) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
