diff -ruN a/rtl/fce.sv b/rtl/fce.sv
--- a/rtl/fce.sv	2026-12-22 17:33:35.746538659 +0000
+++ b/rtl/fce.sv	2026-12-22 17:33:35.756469942 +0000
@@ -111,6 +111,8 @@
     logic window_holding;
 
     logic record_sent;
+    logic counter_clear;
+    logic [31:0] stall_answer;
     logic writer_holding;
 
     logic ahb_request;
@@ -563,7 +565,9 @@
         .rec_data     (rec_data),
         .rec_ready    (rec_ready),
         .record_sent  (record_sent),
-        .holding      (writer_holding)
+        .holding      (writer_holding),
+        .clear        (counter_clear),
+        .stall_answer (stall_answer)
     );
 
     // Registers
@@ -593,6 +597,8 @@
         .fail_stored      (fail_stored),
         .record_sent      (record_sent),
         .split_event      (split_event),
+        .stall_answer     (stall_answer),
+        .counter_clear    (counter_clear),
         .table_request    (table_request),
         .table_write      (table_write),
         .table_entry      (table_entry),
diff -ruN a/rtl/record_writer.sv b/rtl/record_writer.sv
--- a/rtl/record_writer.sv	2026-12-22 17:33:35.746850113 +0000
+++ b/rtl/record_writer.sv	2026-12-22 17:33:35.917961850 +0000
@@ -3,7 +3,7 @@
 // it. While the macros and their read pipeline are empty, a record skips them. A read is issued only
 // when the queue can take its result without counting on a pop, so rec_ready steers nothing but the
 // output register and the queue pointers, and the read data is registered at the macros with nothing
-// in front of the register.
+// in front of the register. The writer also counts the cycles in which a record waits at the port.
 module record_writer (
     input  logic        clock,
     input  logic        reset_n,
@@ -17,7 +17,10 @@
     input  logic        rec_ready,
 
     output logic        record_sent,
-    output logic        holding
+    output logic        holding,
+
+    input  logic        clear,
+    output logic [31:0] stall_answer
 );
 
     logic [9:0] write_pointer;
@@ -45,6 +48,8 @@
     logic load_output;
     logic from_queue;
     logic queue_push;
+    logic stall;
+    logic [31:0] stall_count;
 
     // Buffer state
     assign stored_empty = (write_pointer == read_pointer);
@@ -156,6 +161,26 @@
         end
     end
 
+    // Stall count
+    // The count and its answer register sit here beside the port, and the bridge reads the answer
+    // register, so that only a flop-to-flop path crosses to the bridge. The answer lags the count
+    // by one cycle, which no AHB read can see.
+    assign stall = rec_valid & ~rec_ready;
+
+    always_ff @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            stall_count <= '0;
+            stall_answer <= '0;
+        end else begin
+            if (clear) begin
+                stall_count <= '0;
+            end else if (stall && stall_count != '1) begin
+                stall_count <= stall_count + 32'd1;
+            end
+            stall_answer <= stall_count;
+        end
+    end
+
     assign holding = ~stored_empty | access_valid | read_valid | rec_valid | (queue_count != 2'd0);
 
 endmodule
diff -ruN a/rtl/register_bridge.sv b/rtl/register_bridge.sv
--- a/rtl/register_bridge.sv	2026-12-22 17:33:35.746898183 +0000
+++ b/rtl/register_bridge.sv	2026-12-22 17:33:35.917541762 +0000
@@ -1,7 +1,8 @@
 // Core side of the AHB path. A synchronized request from the slave is decoded here and served in
 // one cycle for a register, or through a one-cycle table request to a lane's expander for a table
 // half. The answer is held in core flops under a high acknowledge, which falls once the request
-// has fallen. The bridge also holds CTRL, ERROR, the ranges and the saturating counters.
+// has fallen. The bridge also holds CTRL, ERROR, the ranges and the saturating counters, except
+// STALLS, which the record writer keeps beside the port.
 //
 // Every answer source that lies across the strip is registered once before the select: the
 // STATUS bits and FIFO overflow flags on every cycle, each table's read word when its lane
@@ -20,6 +21,7 @@
     output logic [31:0]  read_data,
     output logic         read_error,
     output logic         running,
+    output logic         counter_clear,
 
     output logic [3:0]   lane_enable,
     output logic [3:0]   lane_enable_lanes,
@@ -36,6 +38,7 @@
     input  logic [3:0]   fail_stored,
     input  logic         record_sent,
     input  logic         split_event,
+    input  logic [31:0]  stall_answer,
 
     output logic [3:0]   table_request,
     output logic         table_write,
@@ -46,7 +49,7 @@
     input  logic [127:0] table_read_data
 );
 
-    localparam logic [31:0] IDENTITY = 32'h4643_4501;
+    localparam logic [31:0] IDENTITY = 32'h4643_4502;
 
     typedef enum logic [1:0] {
         IDLE,
@@ -102,7 +105,7 @@
     assign start = (state == IDLE) & request_synced;
     assign index = held_address[5:2];
     assign is_table = held_address[11];
-    assign is_register = (held_address[11:6] == 6'd0) & (index <= 4'd13);
+    assign is_register = (held_address[11:6] == 6'd0) & (index <= 4'd14);
     assign is_range = (held_address[11:5] == 7'b0000010);
     assign mapped = is_table | is_register | is_range;
 
@@ -280,6 +283,8 @@
         end
     end
 
+    assign counter_clear = clear;
+
     // Ranges
     for (genvar i = 0; i < 8; i++) begin : g_range
         clock_gate u_range_gate (
@@ -390,6 +395,7 @@
                 4'd11: register_data = fail_count[3];
                 4'd12: register_data = record_count;
                 4'd13: register_data = split_count;
+                4'd14: register_data = stall_answer;
                 default: register_data = '0;
             endcase
         end
