Timing patch of revision 03's 133 MHz grade: a registered copy of the ranges in each expander

diff -ruN a/rtl/compactor_expander.sv b/rtl/compactor_expander.sv
--- a/rtl/compactor_expander.sv
+++ b/rtl/compactor_expander.sv
@@ -85,6 +85,7 @@
     logic        next_fresh;
     logic        marker_in_step;
     logic [2:0]  issue_mode;
+    logic [159:0] ranges_copy;
 
     logic [3:0]  credits_available;
     logic [2:0]  items;
@@ -123,12 +124,27 @@
     assign bank_fails = (bank_mask != 8'd0);
     assign bank_step = bank_word[29];
 
+    // Range copy
+    // At 133 MHz the range compares did not fit when they read the bridge's registers: the placer
+    // drew each lane's compare logic to the bridge, 2.4 mm from the lane's pattern. A copy of the
+    // ranges in every expander lets that logic sit beside the lane, and a range write reaches the
+    // compares one core cycle later. The keep attribute stops synthesis from merging the four lanes'
+    // identical copies into one.
+    (* keep *)
+    always_ff @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            ranges_copy <= '0;
+        end else begin
+            ranges_copy <= ranges;
+        end
+    end
+
     // Mode of the highest enabled range that starts at or before the marker's pattern
     always_comb begin
         lookup_mode = 3'd0;
         for (int index = 0; index < 8; index++) begin
-            if (ranges[20*index+19] && (ranges[20*index +: 16] <= bank_pattern)) begin
-                lookup_mode = ranges[20*index+16 +: 3];
+            if (ranges_copy[20*index+19] && (ranges_copy[20*index +: 16] <= bank_pattern)) begin
+                lookup_mode = ranges_copy[20*index+16 +: 3];
             end
         end
     end
@@ -142,8 +158,8 @@
     always_comb begin
         next_lookup_mode = 3'd0;
         for (int index = 0; index < 8; index++) begin
-            if (ranges[20*index+19] && (ranges[20*index +: 16] <= pattern_after)) begin
-                next_lookup_mode = ranges[20*index+16 +: 3];
+            if (ranges_copy[20*index+19] && (ranges_copy[20*index +: 16] <= pattern_after)) begin
+                next_lookup_mode = ranges_copy[20*index+16 +: 3];
             end
         end
     end
