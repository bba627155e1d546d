diff -ruN a/tb/fce_tb.sv b/tb/fce_tb.sv
--- a/tb/fce_tb.sv
+++ b/tb/fce_tb.sv
@@ -141,11 +141,14 @@
     end
 
     // Lane strobes and data
+    // Half period of each strobe, 100 MHz unless a test needs a faster one
+    real strobe_half_ns [4] = '{5.0, 5.0, 5.0, 5.0};
+
     task automatic lane_cycle(input int n, input bit valid, input bit start, input logic [7:0] fail_bits);
         lane_valid[n] = valid;
         lane_start[n] = start;
         lane_fail[n] = fail_bits;
-        #5;
+        #(strobe_half_ns[n]);
         stb_clk[n] = 1'b1;
         if (!core_rst_n)
             edges_since_release[n] = 0;
@@ -163,7 +166,7 @@
         end else begin
             idle_since_valid[n]++;
         end
-        #5;
+        #(strobe_half_ns[n]);
         stb_clk[n] = 1'b0;
     endtask
 
@@ -1739,18 +1742,21 @@
         ready_mode = 1;
         ready_percent = 70;
 
-        // FIFO overflow on lane 3 from one-word patterns with a fail, which hold the FIFO read a cycle each.
-        // Channel 7 of lane 3 has no valid slot, so these words give no record.
+        // FIFO overflow on lane 3 from a 250 MHz strobe, which writes faster than the core reads. The
+        // rate lies outside the lane interface and only serves to set the flag. Channel 7 of lane 3
+        // has no valid slot, so these words give no record.
         put_slots(3, 0, 7, 0, 6'd0, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
         lane_unknown[3] = 1'b1;
+        strobe_half_ns[3] = 2.0;
         for (int index = 0; index < 60; index++)
             stim.push_word(3, 1'b1, 8'h80);
         stim.push_idle(3, 10);
         wait_lanes_quiet();
+        strobe_half_ns[3] = 5.0;
         #500;
         read_reg(ADDR_ERROR, data);
         if (data[7:4] != 4'b1000)
-            fail($sformatf("ERROR.fifo_overflow is %b after one-word patterns on lane 3", data[7:4]));
+            fail($sformatf("ERROR.fifo_overflow is %b after a 250 MHz strobe on lane 3", data[7:4]));
         write_reg(ADDR_ERROR, 32'h0000_0FFF);
         read_reg(ADDR_ERROR, data);
         if (data[7:4] != 4'b1000)
diff -ruN a/tb/fce_tb_pkg.sv b/tb/fce_tb_pkg.sv
--- a/tb/fce_tb_pkg.sv
+++ b/tb/fce_tb_pkg.sv
@@ -24,7 +24,7 @@
     localparam logic [11:0] ADDR_RANGE   = 12'h040;
     localparam logic [11:0] ADDR_TABLE   = 12'h800;
 
-    localparam logic [31:0] ID_VALUE = 32'h4643_4502;
+    localparam logic [31:0] ID_VALUE = 32'h4643_4503;
     localparam logic [31:0] RANGE_MASK = 32'h8007_FFFF;
 
     typedef struct packed {
