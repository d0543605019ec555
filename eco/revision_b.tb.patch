--- a/tb/trk_top_tb.sv
+++ b/tb/trk_top_tb.sv
@@ -2,6 +2,9 @@
 module trk_top_tb;
   import trk_tb_pkg::*;
 
+  // The package keeps revision A's identity, so revision B's is set here
+  localparam logic [31:0] ID_VALUE = 32'h54524B02;
+
   // PORTS
   logic        core_clk;
   logic        core_rst_n;
@@ -1176,6 +1179,371 @@
     check_final_counts(1'b1);
   endtask
 
+  // REVISION B
+  // The backpressure case makes its records in two bursts, 56 up to block 46 and 64 from block 64 to 85.
+  // With meas_ready held low the first leaves 224 beats in the buffer and the second fills it from
+  // empty to 256, and between the bursts only the beats that the bench takes move the level.
+  localparam int FIRST_BURST_DONE = 52;
+  localparam int SECOND_BURST_START = 64;
+  localparam int SECOND_BURST_DONE = 100;
+  localparam int PEAK_RESETS_IN_FLIGHT = 8;
+
+  int known_level;                         // beats held while no record arrives
+  logic [31:0] epoch_period_set;
+  int level_after_beat;                    // results of the sweep of a beat against a MEAS_LEVEL write
+  int level_before_beat;
+  int results_in_flight;                   // of those, beats between the write's handshake and its response
+
+  // The low 24 bits never equal EPOCH_PERIOD, so a write that loads it shows.
+  function automatic logic [31:0] peak_write_data();
+    logic [31:0] data;
+    data = {2'b10, 30'(next_random(1 << 30))};
+    if (data[23:0] == epoch_period_set[23:0]) begin
+      data = ~data;
+    end
+    return data;
+  endfunction
+
+  task automatic peak_write(input logic [3:0] strobe, input logic [1:0] expected, input string what);
+    expect_write_resp(REG_MEAS_LEVEL, peak_write_data(), strobe, expected, what);
+  endtask
+
+  task automatic read_level(output int held, output int most);
+    logic [31:0] value;
+    reg_read(REG_MEAS_LEVEL, value);
+    held = int'(value[8:0]);
+    most = int'(value[24:16]);
+  endtask
+
+  task automatic expect_level(input int held, input int most, input string what);
+    int now_held;
+    int now_most;
+    read_level(now_held, now_most);
+    if (now_held != held || now_most != most) begin
+      fail($sformatf("%s: MEAS_LEVEL holds %0d beats, most %0d; expected %0d and %0d", what, now_held, now_most,
+                     held, most));
+    end
+  endtask
+
+  // Polls until at least the given beats are held or the block is reached.
+  task automatic wait_for_level(input int held, input int last_block, output int now_held, output int now_most);
+    forever begin
+      read_level(now_held, now_most);
+      if (now_held >= held || $realtime > sample_time_ns(longint'(last_block) * BLOCK_SAMPLES)) begin
+        return;
+      end
+      core_cycles(256);
+    end
+  endtask
+
+  // Called a quarter period after a rising edge. meas_ready follows the mode at the falling edge, so
+  // it is high at the next rising edge alone, which takes the beat on offer.
+  task automatic pass_one_beat(output longint beat_edge);
+    u_records.ready_mode = u_records.READY_ALWAYS;
+    @(posedge core_clk);
+    beat_edge = core_edges;
+    if (meas_valid !== 1'b1) begin
+      fail("no beat on offer in the one cycle of meas_ready");
+    end
+    #(core_period_ns / 4.0);
+    u_records.ready_mode = u_records.READY_HELD_LOW;
+  endtask
+
+  task automatic send_beats(input int count);
+    longint beat_edge;
+    repeat (count) begin
+      between_edges();
+      pass_one_beat(beat_edge);
+      core_cycles(3);
+    end
+    known_level -= count;
+  endtask
+
+  // A MEAS_LEVEL write with one beat sent offset cycles after its first edge. A beat sent before the
+  // write is accepted must leave the field at the level after it, and one sent once the response is
+  // out at the level before it. In between either is allowed, because the bench cannot see the cycle
+  // in which the core domain takes the write.
+  task automatic peak_write_against_beat(input int offset);
+    logic [1:0] resp;
+    bit abandoned;
+    bit done;
+    bit address_taken;
+    bit data_taken;
+    longint accepted_edge;
+    longint response_edge;
+    longint beat_edge;
+    int held;
+    int most;
+    done = 1'b0;
+    address_taken = 1'b0;
+    data_taken = 1'b0;
+    accepted_edge = -1;
+    response_edge = -1;
+    @(posedge axi_clk);
+    fork
+      begin
+        u_axi.write_access(REG_MEAS_LEVEL, peak_write_data(), 4'hF, 0, resp, abandoned);
+        done = 1'b1;
+      end
+      begin
+        while (!done && accepted_edge < 0) begin
+          @(posedge axi_clk);
+          address_taken = address_taken || (s_axi_awvalid && s_axi_awready);
+          data_taken = data_taken || (s_axi_wvalid && s_axi_wready);
+          if (address_taken && data_taken) begin
+            accepted_edge = core_edges;
+          end
+        end
+      end
+      begin
+        while (!done && response_edge < 0) begin
+          @(posedge core_clk);
+          if (s_axi_bvalid === 1'b1) begin
+            response_edge = core_edges;
+          end
+        end
+      end
+      begin
+        core_cycles(offset);
+        #(core_period_ns / 4.0);
+        pass_one_beat(beat_edge);
+      end
+    join
+    if (abandoned || resp !== RESP_OKAY) begin
+      fail($sformatf("MEAS_LEVEL write against a beat answered %s", resp_name(resp)));
+    end
+    read_level(held, most);
+    if (held != known_level - 1) begin
+      fail($sformatf("MEAS_LEVEL holds %0d beats after one of %0d was sent", held, known_level));
+    end
+    if (accepted_edge < 0 || response_edge < 0) begin
+      fail($sformatf("MEAS_LEVEL write against a beat: no handshake or response seen (edges %0d, %0d)",
+                     accepted_edge, response_edge));
+    end else if (beat_edge < accepted_edge) begin
+      level_after_beat += most == known_level - 1 ? 1 : 0;
+      if (most != known_level - 1) begin
+        fail($sformatf("beat %0d cycles before the write was accepted: most held %0d, expected %0d",
+                       accepted_edge - beat_edge, most, known_level - 1));
+      end
+    end else if (beat_edge >= response_edge) begin
+      level_before_beat += most == known_level ? 1 : 0;
+      if (most != known_level) begin
+        fail($sformatf("beat %0d cycles after the write response: most held %0d, expected %0d",
+                       beat_edge - response_edge, most, known_level));
+      end
+    end else if (most == known_level - 1 || most == known_level) begin
+      results_in_flight++;
+      level_after_beat += most == known_level - 1 ? 1 : 0;
+      level_before_beat += most == known_level ? 1 : 0;
+    end else begin
+      fail($sformatf("beat %0d cycles after the write was accepted: most held %0d, expected %0d or %0d",
+                     beat_edge - accepted_edge, most, known_level, known_level - 1));
+    end
+    known_level -= 1;
+  endtask
+
+  task automatic run_revision_b();
+    logic [3:0] strobes [5];
+    int held;
+    int most;
+    int held_after;
+    int most_after;
+    int offsets;
+    int block;
+
+    u_records.allow_drops = 1'b1;
+    u_records.ready_mode = u_records.READY_HELD_LOW;
+    start_case("backpressure");
+
+    // IDENTITY AND EPOCH_PERIOD
+    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    epoch_period_set = 32'd150000;
+    reg_write(REG_EPOCH_PERIOD, epoch_period_set);
+    peak_write(4'hF, RESP_OKAY, "peak restart before any record");
+    offsets = 2 * int'(u_axi.last_cycles) + 6;
+    expect_read(REG_EPOCH_PERIOD, epoch_period_set, 32'hFF_FFFF, "EPOCH_PERIOD after a MEAS_LEVEL write");
+    expect_level(0, 0, "peak restart before any record");
+
+    // DRAINING ONE BEAT AT A TIME
+    wait_for_block(FIRST_BURST_DONE);
+    read_level(held, most);
+    core_cycles(512);
+    expect_level(held, held, "after the first burst");
+    if (held < 160) begin
+      fail($sformatf("first burst left %0d beats, too few for the one-beat steps", held));
+    end
+    known_level = held;
+    send_beats(16);
+    expect_level(known_level, held, "16 beats sent after the first burst");
+    peak_write(4'hF, RESP_OKAY, "peak restart after 16 beats");
+    expect_level(known_level, known_level, "peak restart after 16 beats");
+    most = known_level;
+    send_beats(8);
+    expect_level(known_level, most, "8 beats sent after a peak restart");
+    peak_write(4'hF, RESP_OKAY, "peak restart while draining");
+    expect_level(known_level, known_level, "peak restart while draining");
+
+    // PARTIAL STROBES
+    most = known_level;
+    send_beats(4);
+    strobes = '{4'h0, 4'h1, 4'h7, 4'h8, 4'hE};
+    foreach (strobes[i]) begin
+      peak_write(strobes[i], RESP_SLVERR, "partial strobe");
+    end
+    expect_level(known_level, most, "MEAS_LEVEL writes with partial strobes");
+
+    // WRITE AGAINST A BEAT
+    // A spare beat before each write leaves the field two above the new level, away from both results.
+    level_after_beat = 0;
+    level_before_beat = 0;
+    results_in_flight = 0;
+    for (int offset = 0; offset <= offsets; offset++) begin
+      send_beats(1);
+      peak_write_against_beat(offset);
+    end
+    $display("REVISION_B %0d writes against a beat: level after the beat %0d, before it %0d, %0d in flight",
+             offsets + 1, level_after_beat, level_before_beat, results_in_flight);
+    if (level_after_beat == 0 || level_before_beat == 0) begin
+      fail("the sweep of a beat against a MEAS_LEVEL write never gave one of the two results");
+    end
+    read_block_time(block);
+    if (block >= SECOND_BURST_START) begin
+      fail($sformatf("the one-beat steps ran into the second burst (block %0d)", block));
+    end
+
+    // EMPTIED WITHOUT A WRITE
+    read_level(held, most);
+    u_records.ready_mode = u_records.READY_ALWAYS;
+    core_cycles(2 * known_level + 64);
+    u_records.ready_mode = u_records.READY_HELD_LOW;
+    expect_level(0, most, "buffer emptied after a peak restart");
+
+    // FILLING
+    wait_for_level(16, SECOND_BURST_DONE, held, most);
+    peak_write(4'hF, RESP_OKAY, "peak restart while filling");
+    read_level(held_after, most_after);
+    if (held == 0 || held_after < held || most_after < held || most_after > held_after) begin
+      fail($sformatf("peak restart while filling: %0d beats held before it, then %0d, most %0d", held, held_after,
+                     most_after));
+    end
+    if (held_after >= most) begin
+      fail($sformatf("the buffer filled past the old peak %0d (%0d beats) before the write", most, held_after));
+    end
+    $display("REVISION_B filling: %0d beats held before the write, %0d after, most %0d, old peak %0d", held,
+             held_after, most_after, most);
+
+    // FULL
+    wait_for_level(256, SECOND_BURST_DONE, held, most);
+    if (held != 256 || most != 256) begin
+      fail($sformatf("second burst: MEAS_LEVEL holds %0d beats, most %0d; expected 256 and 256", held, most));
+    end
+    peak_write(4'hF, RESP_OKAY, "peak restart with the buffer full");
+    expect_level(256, 256, "peak restart with the buffer full");
+
+    // DRAINING AT RANDOM
+    u_records.ready_mode = u_records.READY_RANDOM;
+    u_records.ready_percent = 25;
+    core_cycles(300);
+    read_level(held, most);
+    peak_write(4'hF, RESP_OKAY, "peak restart while draining at random");
+    read_level(held_after, most_after);
+    u_records.ready_mode = u_records.READY_ALWAYS;
+    if (held_after >= held || most_after > held || most_after < held_after) begin
+      fail($sformatf("peak restart while draining at random: %0d beats held before it, then %0d, most %0d", held,
+                     held_after, most_after));
+    end
+    $display("REVISION_B draining: %0d beats held before the write, %0d after, most %0d", held, held_after,
+             most_after);
+
+    // EMPTY
+    core_cycles(2 * held_after + 64);
+    expect_level(0, most_after, "buffer emptied after a peak restart");
+    peak_write(4'hF, RESP_OKAY, "peak restart with the buffer empty");
+    expect_level(0, 0, "peak restart with the buffer empty");
+    read_block_time(block);
+    if (u_records.outstanding(32'((block - 2) * BLOCK_SAMPLES)) != 0) begin
+      fail($sformatf("%0d records of the first two bursts never came",
+                     u_records.outstanding(32'((block - 2) * BLOCK_SAMPLES))));
+    end
+    expect_read(REG_EPOCH_PERIOD, epoch_period_set, 32'hFF_FFFF, "EPOCH_PERIOD after the MEAS_LEVEL writes");
+    reg_write(REG_EPOCH_PERIOD, 32'd5000);
+    expect_read(REG_EPOCH_PERIOD, 32'd5000, 32'hFF_FFFF, "EPOCH_PERIOD written at 0x004 after MEAS_LEVEL writes");
+
+    // CORE RESET
+    in_flight_slverr = 0;
+    for (int round = 0; round < PEAK_RESETS_IN_FLIGHT; round++) begin
+      core_reset_in_flight(REG_MEAS_LEVEL, 1'b1, round);
+      core_cycles(CORE_RESET_CYCLES);
+      #(core_period_ns / 4.0);
+      core_rst_n = 1'b1;
+      expect_level(0, 0, "MEAS_LEVEL after a core reset");
+      expect_epoch_period_reset("EPOCH_PERIOD after a core reset with a MEAS_LEVEL write in flight");
+    end
+    if (in_flight_slverr == 0) begin
+      fail("no MEAS_LEVEL write was still in flight at a core reset");
+    end
+    peak_write_in_core_reset();
+    expect_level(0, 0, "MEAS_LEVEL after a write during the core reset");
+    expect_epoch_period_reset("EPOCH_PERIOD after a MEAS_LEVEL write during the core reset");
+    peak_write(4'hF, RESP_OKAY, "peak restart after the core reset");
+    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the core reset");
+    $display("REVISION_B %0d of %0d MEAS_LEVEL writes in flight at a core reset answered SLVERR", in_flight_slverr,
+             PEAK_RESETS_IN_FLIGHT);
+  endtask
+
+  // A write presented with the core domain in reset is either held off until the reset ends or, if
+  // accepted within it, answered SLVERR.
+  task automatic peak_write_in_core_reset();
+    logic [1:0] resp;
+    bit abandoned;
+    bit done;
+    bit accepted;
+    bit accepted_in_reset;
+    bit address_taken;
+    bit data_taken;
+    between_edges();
+    core_rst_n = 1'b0;
+    for (int key = 0; key < 64; key++) begin
+      u_records.release_window(key, 32'h0, 32'hFFFF_FFFF);
+      u_records.stopped[key] = 1'b1;
+      u_records.stop_time[key] = 32'h0;
+    end
+    core_cycles(2);
+    done = 1'b0;
+    accepted = 1'b0;
+    accepted_in_reset = 1'b0;
+    address_taken = 1'b0;
+    data_taken = 1'b0;
+    fork
+      begin
+        u_axi.write_access(REG_MEAS_LEVEL, peak_write_data(), 4'hF, 0, resp, abandoned);
+        done = 1'b1;
+      end
+      begin
+        while (!done && !accepted) begin
+          @(posedge axi_clk);
+          address_taken = address_taken || (s_axi_awvalid && s_axi_awready);
+          data_taken = data_taken || (s_axi_wvalid && s_axi_wready);
+          accepted = address_taken && data_taken;
+          accepted_in_reset = accepted && !core_rst_n;
+        end
+      end
+      begin
+        core_cycles(CORE_RESET_CYCLES);
+        #(core_period_ns / 4.0);
+        core_rst_n = 1'b1;
+      end
+    join
+    if (abandoned) begin
+      fail("MEAS_LEVEL write during the core reset got no answer");
+    end else if (resp !== (accepted_in_reset ? RESP_SLVERR : RESP_OKAY)) begin
+      fail($sformatf("MEAS_LEVEL write accepted %0s the core reset answered %s", accepted_in_reset ? "in" : "after",
+                     resp_name(resp)));
+    end
+    $display("REVISION_B MEAS_LEVEL write presented in a core reset, accepted %0s it, answered %s",
+             accepted_in_reset ? "within" : "after", resp_name(resp));
+  endtask
+
   // LANE RESET
   task automatic wait_lane_low_phase(input int lane);
     @(posedge lane_clk[lane]);
@@ -1776,7 +2144,7 @@
     invalid.push_back(channel_address(3, 0, CH_START_BLOCK) + 16'h2);
     beyond = '{16'h5000, 16'h5004, 16'h8000, 16'hFFFC, 16'h5001};
     read_only = '{REG_ID, REG_LANE_STATUS, REG_BLOCK_TIME, REG_LANE_BASE, REG_LANE_FRAC + 16'hC, REG_LANE_POS + 16'h4,
-                  REG_LANE_PHASE + 16'h8, REG_AID_COUNT, REG_MEAS_COUNT, REG_MEAS_LEVEL,
+                  REG_LANE_PHASE + 16'h8, REG_AID_COUNT, REG_MEAS_COUNT,
                   part_address(0, PART_BLOCK_COUNT), part_address(1, PART_MEAS_DROP),
                   channel_address(2, 7, CH_CARR_RATE), channel_address(3, 15, CH_CODE_RATE)};
     foreach (invalid[i]) begin
@@ -1790,6 +2158,7 @@
     foreach (read_only[i]) begin
       expect_write_resp(read_only[i], 32'h1234_5678, 4'hF, RESP_SLVERR, "read-only");
     end
+    expect_write_resp(REG_MEAS_LEVEL, 32'h1234_5678, 4'hF, RESP_OKAY, "peak restart");
     expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
     expect_read(REG_AID_COUNT, 32'h0, 32'hFFFF_FFFF, "AID_COUNT after writes");
     expect_read(part_address(0, PART_BLOCK_COUNT), 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT after writes");
@@ -2036,6 +2405,7 @@
         "start": run_start();
         "backpressure": run_backpressure();
         "axi": run_axi();
+        "revision_b": run_revision_b();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       $display("DONE test=%s seed=%0d at %0.1f us, %0d bench errors so far", test_name, seed, $realtime / 1000.0,
