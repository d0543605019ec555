// Unit bench of the aiding table.
`timescale 1ns / 1ps

module top_aiding_tb;
  import core_grade_pkg::*;

  localparam int PORTS = 4;
  localparam int ENTRIES = 64;

  real core_period = core_period_ns();

  logic            core_clk = 1'b0;
  logic            core_rst_n = 1'b0;
  logic            aid_valid = 1'b0;
  logic            aid_ready;
  logic [63:0]     aid_data = '0;
  logic [3:0]      read_request;
  logic [3:0][5:0] read_address;
  logic [3:0]      read_ack;
  logic [31:0]     read_rate;
  logic [31:0]     aid_count;

  always #(core_period / 2.0) core_clk = ~core_clk;

  aiding_table dut (.*);

  // PARTITIONS AND COLUMN STAGES
  // Each partition holds its request until the acknowledge, then lowers it or asks again at once
  logic [3:0]       part_request = '0;
  logic [3:0][3:0]  part_channel = '0;
  int               part_id [PORTS];
  logic [3:0]       part_ack;
  logic [3:0][31:0] part_rate;
  logic [3:0]       column_request;
  logic [3:0][3:0]  column_channel;
  int               column_id [PORTS];
  longint           arrival [PORTS];
  int               arrival_id [PORTS];
  int               gap [PORTS];
  bit               traffic = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      column_request <= '0;
      column_channel <= '0;
      part_ack <= '0;
      part_rate <= '0;
    end else begin
      column_request <= part_request;
      column_channel <= part_channel;
      part_ack <= read_ack;
      for (int port = 0; port < PORTS; port++) begin
        part_rate[port] <= read_rate;
        column_id[port] <= part_id[port];
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      read_request[port] = column_request[port];
      read_address[port] = {2'(port), column_channel[port]};
    end
  end

  // REFERENCE
  // Words and reads take effect in the order in which they reach the table; a word first on a tie
  longint      edge_count = 0;
  logic [31:0] entry_value [ENTRIES];
  bit          entry_written [ENTRIES];
  logic [31:0] value_history [ENTRIES][$];
  longint      time_history [ENTRIES][$];
  int          errors = 0;
  int          reads_checked = 0;
  int          words_taken = 0;
  int          ties = 0;
  int          inject_word = -1;
  int          stall_run = 0;
  int          stall_most = 0;
  logic [2:0]  ack_due;
  int          since_reset = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
    errors++;
  endtask

  function automatic logic [31:0] expected(input int entry, input longint arrived);
    logic [31:0] value;
    value = 32'd0;
    for (int index = 0; index < time_history[entry].size(); index++) begin
      if (time_history[entry][index] <= arrived) begin
        value = value_history[entry][index];
      end
    end
    return value;
  endfunction

  always @(posedge core_clk) begin
    int entry;
    edge_count <= edge_count + 1;
    if (core_rst_n) begin
      // Words taken at this edge
      if (aid_valid && aid_ready) begin
        entry = int'(aid_data[63:58]);
        // The injected fault changes a hundred words on their way in
        if (inject_word >= 0 && words_taken >= inject_word && words_taken < inject_word + 100) begin
          value_history[entry].push_back(aid_data[31:0] ^ 32'h1);
        end else begin
          value_history[entry].push_back(aid_data[31:0]);
        end
        time_history[entry].push_back(edge_count + 1);
        words_taken++;
      end

      // Reads that reach the table at this edge
      for (int port = 0; port < PORTS; port++) begin
        if (part_request[port] && (!column_request[port] || column_id[port] != part_id[port])) begin
          arrival[port] = edge_count + 1;
          arrival_id[port] = part_id[port];
          entry = port * 16 + int'(part_channel[port]);
          for (int index = 0; index < time_history[entry].size(); index++) begin
            if (time_history[entry][index] == edge_count + 1) begin
              ties++;
            end
          end
        end
      end

      // A stalled word means a read is served: its acknowledge comes three cycles later
      // The first cycles after the reset belong to the reset
      since_reset++;
      ack_due <= {ack_due[1:0], since_reset > 2 && !aid_ready};
      if (ack_due[2] && read_ack == 4'd0) begin
        fail("aid_ready was low with no read served");
      end
      stall_run = aid_ready ? 0 : stall_run + 1;
      if (stall_run > stall_most) begin
        stall_most = stall_run;
      end
    end
  end

  // Answers seen by the partitions
  always @(posedge core_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (core_rst_n && part_ack[port]) begin
        if (!part_request[port]) begin
          fail($sformatf("acknowledge to port %0d with no request", port));
        end else if (arrival_id[port] != part_id[port]) begin
          fail($sformatf("acknowledge to port %0d for a request that has not reached the table", port));
        end else if (part_rate[port] !== expected(port * 16 + int'(part_channel[port]), arrival[port])) begin
          fail($sformatf("port %0d channel %0d read %h, expected %h", port, part_channel[port], part_rate[port],
                         expected(port * 16 + int'(part_channel[port]), arrival[port])));

        end
        reads_checked++;
        if (traffic && $urandom_range(0, 2) != 0) begin
          part_channel[port] <= 4'($urandom_range(0, 3));
          part_id[port] <= part_id[port] + 1;
        end else begin
          part_request[port] <= 1'b0;
          gap[port] = $urandom_range(1, 12);
        end
      end else if (core_rst_n && traffic && !part_request[port]) begin
        if (gap[port] == 0) begin
          part_request[port] <= 1'b1;
          part_channel[port] <= 4'($urandom_range(0, 3));
          part_id[port] <= part_id[port] + 1;
        end else begin
          gap[port]--;
        end
      end
    end
  end

  // AIDING WORDS
  // Few entries, so that words and reads meet
  always @(posedge core_clk) begin
    if (core_rst_n && (!aid_valid || aid_ready)) begin
      aid_valid <= traffic && $urandom_range(0, 3) != 0;
      aid_data <= {2'($urandom_range(0, 3)), 4'($urandom_range(0, 3)), 26'($urandom), 32'($urandom)};
    end
  end

  task automatic core_reset();
    core_rst_n <= 1'b0;
    traffic = 0;
    aid_valid <= 1'b0;
    part_request <= '0;
    repeat (16) @(posedge core_clk);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      value_history[entry].delete();
      time_history[entry].delete();
    end
    for (int port = 0; port < PORTS; port++) begin
      arrival_id[port] = -1;
      gap[port] = port;
    end
    ack_due = '0;
    since_reset = 0;
    core_rst_n <= 1'b1;
    @(posedge core_clk);
    traffic = 1;
  endtask

  initial begin
    void'($value$plusargs("inject=%d", inject_word));
    for (int port = 0; port < PORTS; port++) begin
      part_id[port] = 0;
    end
    core_reset();
    repeat (20000) @(posedge core_clk);
    traffic = 0;
    repeat (40) @(posedge core_clk);

    // Entries written before a core reset read 0 after it
    core_reset();
    aid_valid <= 1'b0;
    repeat (3000) @(posedge core_clk);
    traffic = 0;
    repeat (40) @(posedge core_clk);

    $display("%0d words, %0d reads checked, %0d same-cycle meetings, aid_ready low for at most %0d cycles in a row",
             words_taken, reads_checked, ties, stall_most);
    if (errors == 0 && reads_checked > 1000 && ties > 0) begin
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
