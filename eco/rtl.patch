--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -50,6 +50,9 @@
   logic [2:0]  status;
   logic [2:0]  status_set;
   logic [2:0]  status_clear;
+  logic [7:0]  parity_lane;
+  logic [7:0]  parity_lane_set;
+  logic [7:0]  parity_lane_clear;
   // verilator lint_off MULTIDRIVEN
   // each counter behind its own clock gate
   logic [15:0] drop_count [5];
@@ -129,6 +132,19 @@
     end
   end
 
+  // parity lane flags
+  // a flag is set only where PARITY_DROPS counts the record, so not in the cycle of a write that clears it
+  assign parity_lane_set = drop_clear[0] ? 8'd0 : drop_parity;
+  assign parity_lane_clear = (access_valid & access_write & (access_addr == 12'h004)) ? access_wdata[15:8] : 8'd0;
+
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      parity_lane <= 8'd0;
+    end else begin
+      parity_lane <= (parity_lane & ~parity_lane_clear) | parity_lane_set;
+    end
+  end
+
   // drop counters
   // read through a copy of the whole array, because an array read by index is taken for a memory, which may
   // have only one write clock
@@ -211,7 +227,7 @@
         12'h001: read_value = {22'd0, control};
         12'h002: read_value = {8'd0, round_count};
         12'h003: read_value = {16'd0, timers};
-        12'h004: read_value = {29'd0, status};
+        12'h004: read_value = {16'd0, parity_lane, 5'd0, status};
         12'h010: read_value = {16'd0, drop_count_copy[0]};
         12'h011: read_value = {16'd0, drop_count_copy[1]};
         12'h012: read_value = {16'd0, drop_count_copy[2]};
