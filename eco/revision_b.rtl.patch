--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -205,7 +205,7 @@
     offset = address[11:0];
     if (address[15:12] == 4'd0) begin
       known = offset <= 12'h058;
-      writable = offset == 12'h004;
+      writable = offset == 12'h004 || offset == 12'h058;
     end else if (offset[11:10] == 2'b00) begin
       known = offset <= 12'h02C;
       writable = offset <= 12'h024;
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -14,6 +14,7 @@
   output logic             busy,
   output logic             done,
   output logic [31:0]      read_data,
+  output logic             most_write,      // MEAS_LEVEL written
 
   // REGISTER CHAIN
   output logic             cfg_valid,
@@ -49,7 +50,11 @@
     DONE
   } state_t;
 
+  // Revision B's identity stays in this file, because the package that the partitions import is as released
+  localparam logic [31:0] REVISION_ID = 32'h54524B02;
+
   state_t      state;
+  logic        top_write;
   logic        top_access;
   logic [31:0] top_read_data;
   logic [1:0]  lane;
@@ -75,7 +80,7 @@
 `endif
       8'h00: begin
         case (lane)
-          2'd0: top_read_data = BLOCK_ID;
+          2'd0: top_read_data = REVISION_ID;
           2'd1: top_read_data = {8'd0, epoch_period};
           2'd2: top_read_data = {21'd0, lane_aligned != 4'd0, reference_lane, lane_aligned, lane_up};
           default: top_read_data = block_time;
@@ -97,10 +102,14 @@
     endcase
   end
 
+  // The AXI side lets only 0x004 and 0x058 through as top writes, so address bit 6 tells them apart
+  assign top_write = state == IDLE && request && top_access && request_write;
+  assign most_write = top_write && request_address[6];
+
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       epoch_period <= DEFAULT_EPOCH_PERIOD[23:0];
-    end else if (state == IDLE && request && top_access && request_write) begin
+    end else if (top_write && !request_address[6]) begin
       epoch_period <= request_data[23:0];
     end
   end
--- a/rtl/meas_collector.sv
+++ b/rtl/meas_collector.sv
@@ -10,7 +10,8 @@
   output logic [63:0] meas_data,
   output logic [31:0] meas_count,
   output logic [8:0]  level,
-  output logic [8:0]  level_most
+  output logic [8:0]  level_most,
+  input  logic        most_write     // sets level_most to level
 );
 
   localparam logic [8:0] CAPACITY = 9'd256;
@@ -55,7 +56,7 @@
     end else begin
       beat_ready <= level_next < CAPACITY;
       level <= level_next;
-      if (level > level_most) begin
+      if (most_write || level > level_most) begin
         level_most <= level;
       end
       if (write_now) begin
--- a/rtl/trk_top.sv
+++ b/rtl/trk_top.sv
@@ -78,6 +78,7 @@
   logic [31:0]                 meas_count;
   logic [8:0]                  meas_level;
   logic [8:0]                  meas_level_most;
+  logic                        meas_most_write;
 
   // AXI TO CORE
   logic        request;
@@ -189,6 +190,7 @@
     .busy                (core_busy),
     .done                (core_done),
     .read_data           (core_read_data),
+    .most_write          (meas_most_write),
     .cfg_valid           (cfg_valid[0]),
     .cfg_write           (cfg_write[0]),
     .cfg_partition       (cfg_partition[0]),
@@ -277,7 +279,8 @@
     .meas_data  (meas_data),
     .meas_count (meas_count),
     .level      (meas_level),
-    .level_most (meas_level_most)
+    .level_most (meas_level_most),
+    .most_write (meas_most_write)
   );
 
   // PARTITION 0
