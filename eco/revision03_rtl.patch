diff -ruN a/rtl/compactor_expander.sv b/rtl/compactor_expander.sv
--- a/rtl/compactor_expander.sv
+++ b/rtl/compactor_expander.sv
@@ -1,8 +1,12 @@
 // Expansion of a lane's fail words into candidate groups, and the lane's progress key.
-// A marker sets the pattern and its compaction mode, and a fail word is expanded one failing
-// channel a cycle through a table read that is registered at the macro. A group leaves only with
-// a credit from the merge, and table reads run at most one group ahead of the credits, which
-// then waits in the output register.
+// A marker sets the pattern and its compaction mode, and a fail word, or a marker that carries its
+// start word's fails, is expanded one failing channel a cycle through a table read that is
+// registered at the macro. A group leaves only with a credit from the merge, and table reads run
+// at most one group ahead of the credits, which then waits in the output register.
+//
+// Every flop that reaches the table macro's enables or address takes the core reset at a clock
+// edge, so that a reset between edges never moves those pins inside the macro's setup and hold
+// window and a bridge write lands whole or not at all.
 module compactor_expander #(
     parameter int LANE = 0,
     parameter int CREDITS = 6
@@ -69,9 +73,18 @@
     logic        bank_marker;
     logic        bank_lost;
     logic        marker_lost;
+    logic [15:0] bank_pattern;
     logic [13:0] bank_cycle;
     logic [7:0]  bank_mask;
+    logic        bank_fails;
     logic [2:0]  lookup_mode;
+    logic        bank_step;
+    logic [15:0] pattern_after;
+    logic [2:0]  next_mode;
+    logic [2:0]  next_lookup_mode;
+    logic        next_fresh;
+    logic        marker_in_step;
+    logic [2:0]  issue_mode;
 
     logic [3:0]  credits_available;
     logic [2:0]  items;
@@ -104,24 +117,45 @@
     // Bank word fields
     assign bank_marker = bank_word[31];
     assign bank_lost = bank_word[30];
+    assign bank_pattern = bank_word[23:8];
     assign bank_cycle = bank_word[21:8];
     assign bank_mask = bank_word[7:0];
+    assign bank_fails = (bank_mask != 8'd0);
+    assign bank_step = bank_word[29];
 
     // Mode of the highest enabled range that starts at or before the marker's pattern
     always_comb begin
         lookup_mode = 3'd0;
         for (int index = 0; index < 8; index++) begin
-            if (ranges[20*index+19] && (ranges[20*index +: 16] <= bank_word[15:0])) begin
+            if (ranges[20*index+19] && (ranges[20*index +: 16] <= bank_pattern)) begin
                 lookup_mode = ranges[20*index+16 +: 3];
             end
         end
     end
 
+    // Mode of the pattern after the current one, looked up a cycle ahead. A marker with fails that
+    // the extractor flagged as the next pattern then reads the table in the cycle it is taken, since
+    // the range compare would otherwise lie in front of the macro's address. Any other marker with
+    // fails, and one that comes in the cycle after the previous marker, waits a cycle.
+    assign pattern_after = pattern + 16'd1;
+
+    always_comb begin
+        next_lookup_mode = 3'd0;
+        for (int index = 0; index < 8; index++) begin
+            if (ranges[20*index+19] && (ranges[20*index +: 16] <= pattern_after)) begin
+                next_lookup_mode = ranges[20*index+16 +: 3];
+            end
+        end
+    end
+
+    assign marker_in_step = bank_step & next_fresh;
+
     // Table read issue, one failing channel a cycle
     assign credits_available = 4'(credits) + 4'(credit_return);
     assign items = 3'(read_valid) + 3'(entry_valid) + 3'(group_waiting);
-    assign take_fail = ~word_valid & bank_valid & ~bank_marker;
+    assign take_fail = ~word_valid & bank_valid & (~bank_marker | marker_in_step);
     assign issue = ~table_request & (word_valid | take_fail) & (4'(items) <= credits_available);
+    assign issue_mode = (~word_valid & bank_marker) ? next_mode : mode;
 
     assign source_mask = word_valid ? word_mask : bank_mask;
     assign remaining_mask = source_mask & (source_mask - 8'd1);
@@ -136,38 +170,59 @@
         end
     end
 
-    assign issue_key = {pattern, word_valid ? word_cycle : bank_cycle};
+    always_comb begin
+        if (word_valid) begin
+            issue_key = {pattern, word_cycle};
+        end else if (bank_marker) begin
+            issue_key = {bank_pattern, 14'd0};
+        end else begin
+            issue_key = {pattern, bank_cycle};
+        end
+    end
+
     assign issue_lost = word_valid ? word_lost : (bank_lost | marker_lost);
 
     // Bank words
     assign bank_ready = ~word_valid | (issue & last_channel);
     assign accept = bank_valid & bank_ready;
     assign accept_marker = accept & bank_marker;
-    assign accept_fail = accept & ~bank_marker;
+    assign accept_fail = accept & bank_fails;
 
     always_ff @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
             pattern <= 16'hFFFF;
-            mode <= 3'd0;
         end else if (accept_marker) begin
-            pattern <= bank_word[15:0];
-            mode <= lookup_mode;
+            pattern <= bank_pattern;
+        end
+    end
+
+    always_ff @(posedge clock) begin
+        if (!reset_n) begin
+            mode <= 3'd0;
+            next_mode <= 3'd0;
+            next_fresh <= 1'b1;
+        end else begin
+            if (accept_marker) begin
+                mode <= marker_in_step ? next_mode : lookup_mode;
+            end
+            next_mode <= next_lookup_mode;
+            next_fresh <= ~accept_marker;
         end
     end
 
-    // A loss that a marker carries passes to the lane's next fail word
+    // A loss that a marker without fails carries passes to the lane's next fail word
     always_ff @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
             marker_lost <= 1'b0;
-        end else if (accept_marker) begin
-            marker_lost <= marker_lost | bank_lost;
         end else if (accept_fail) begin
             marker_lost <= 1'b0;
+        end else if (accept_marker) begin
+            marker_lost <= marker_lost | bank_lost;
         end
     end
 
     // Fail word under expansion. A word taken while the port is busy keeps its whole mask.
-    always_ff @(posedge clock or negedge reset_n) begin
+    always_ff @(posedge clock) begin
         if (!reset_n) begin
             word_valid <= 1'b0;
             word_cycle <= '0;
@@ -179,7 +234,7 @@
                 word_mask <= remaining_mask;
             end
             if (accept_fail) begin
-                word_cycle <= bank_cycle;
+                word_cycle <= bank_marker ? 14'd0 : bank_cycle;
                 word_lost <= bank_lost | marker_lost;
                 if (!word_valid && issue) begin
                     word_valid <= ~last_channel;
@@ -197,13 +252,13 @@
         .clock        (clock),
         .enable       (table_request | issue),
         .write_enable (table_request & table_write),
-        .address      (table_request ? table_entry : {mode, channel}),
+        .address      (table_request ? table_entry : {issue_mode, channel}),
         .write_data   ({table_write_data, table_write_data}),
         .write_mask   (table_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
         .read_data    (table_data)
     );
 
-    always_ff @(posedge clock or negedge reset_n) begin
+    always_ff @(posedge clock) begin
         if (!reset_n) begin
             read_valid <= 1'b0;
             read_bridge <= 1'b0;
@@ -257,7 +312,7 @@
     assign leave = head_valid & (send | ~head_has_slot);
 
     // Credits
-    always_ff @(posedge clock or negedge reset_n) begin
+    always_ff @(posedge clock) begin
         if (!reset_n) begin
             credits <= 3'(CREDITS);
         end else begin
@@ -269,7 +324,7 @@
     // from either side, overwrites the entry register. A group that finds no credit waits here
     // and is sent once a credit returns. The issue rule lets a group wait only when no other is
     // in flight.
-    always_ff @(posedge clock or negedge reset_n) begin
+    always_ff @(posedge clock) begin
         if (!reset_n) begin
             group_valid <= 1'b0;
             group_waiting <= 1'b0;
@@ -321,7 +376,7 @@
         end
     end
 
-    assign marker_lead = progress[29:14] - bank_word[15:0];
+    assign marker_lead = progress[29:14] - bank_pattern;
 
     // Progress never moves back. A held fail word is always newer than the progress key, except
     // for an equal key once the cycle counter has saturated. A marker can be older, when a lane
@@ -335,7 +390,7 @@
                 progress_next = oldest_key - 30'd1;
             end
         end else if (bank_valid && marker_lead[15]) begin
-            progress_next = {bank_word[15:0] - 16'd1, 14'h3FFF};
+            progress_next = {bank_pattern - 16'd1, 14'h3FFF};
         end
     end
 
diff -ruN a/rtl/fail_bank.sv b/rtl/fail_bank.sv
--- a/rtl/fail_bank.sv
+++ b/rtl/fail_bank.sv
@@ -82,7 +82,9 @@
         read_register <= macro_read_data;
     end
 
-    always_ff @(posedge clock or negedge reset_n) begin
+    // The output valid flags reach the table macro's enable through the expander, so they take
+    // the core reset at a clock edge
+    always_ff @(posedge clock) begin
         if (!reset_n) begin
             read_register_valid <= 1'b0;
         end else begin
@@ -99,7 +101,7 @@
         end
     end
 
-    always_ff @(posedge clock or negedge reset_n) begin
+    always_ff @(posedge clock) begin
         if (!reset_n) begin
             spare_valid <= 1'b0;
         end else if (bypass || spill) begin
diff -ruN a/rtl/fail_extractor.sv b/rtl/fail_extractor.sv
--- a/rtl/fail_extractor.sv
+++ b/rtl/fail_extractor.sv
@@ -1,8 +1,10 @@
 // Shift cycle and pattern counting for one lane, and the writes into its fail bank.
 // Each FIFO word is counted in the cycle after it is read. A word with start set makes a pattern
-// marker due, which is written before the word's fail bits, so a failing start word holds the
-// FIFO read for one extra cycle. When the bank is full, fail words are dropped and counted while
-// a due marker waits and always carries the newest pattern.
+// marker due, and the marker carries the start word's fail bits, so every word takes one bank
+// write. When the bank is full, fail words are dropped and counted while a due marker waits and
+// always carries the newest pattern. A fail word that meets such a marker in the cycle in which
+// the marker is stored is dropped and counted too, so that the FIFO is read every cycle. Only a
+// fail word behind the marker of a lane enable waits one cycle for it.
 module fail_extractor (
     input  logic        clock,
     input  logic        reset_n,
@@ -27,8 +29,10 @@
     logic [15:0] pattern;
     logic [13:0] cycle;
     logic        marker_due;
+    logic        due_full;
     logic        lost_pending;
     logic        started;
+    logic [15:0] marker_pattern;
 
     logic        counting;
     logic        cycle_saturated;
@@ -36,8 +40,11 @@
     logic [13:0] key_cycle;
     logic        has_fail;
     logic        marker_needed;
+    logic        start_fail;
+    logic        marker_step;
     logic        write_marker;
     logic        write_fail;
+    logic        fail_behind;
     logic        word_waits;
     logic        word_done;
 
@@ -60,21 +67,30 @@
 
     assign cycle_overflow = counting & ~word_start & cycle_saturated;
 
-    // Marker first, fail word in the next cycle
+    // Bank writes
+    // A failing start word rides in its own marker. Any other fail word that meets a due marker
+    // is dropped behind a marker that a full bank held back, and waits one cycle behind the marker
+    // of a lane enable.
     assign has_fail = word_valid & lane_enable & (started | word_start) & (word_mask != 8'd0);
     assign marker_needed = lane_enable & (marker_due | (counting & word_start));
+    assign start_fail = counting & word_start & has_fail;
     assign write_marker = marker_needed & ~bank_full;
     assign write_fail = has_fail & ~marker_needed & ~bank_full;
-    assign word_waits = write_marker & has_fail;
+    assign fail_behind = write_marker & has_fail & ~start_fail;
+    assign word_waits = fail_behind & ~due_full;
     assign word_done = word_valid & ~word_waits;
 
     assign bank_write = write_marker | write_fail;
-    assign fail_stored = write_fail;
-    assign fail_lost = has_fail & bank_full;
+    assign fail_stored = write_fail | (write_marker & start_fail);
+    assign fail_lost = (has_fail & bank_full) | (fail_behind & due_full);
+
+    // A start word's marker for the pattern right after the previous marker is flagged, so that the
+    // expander can expand it with the mode it has looked up ahead
+    assign marker_step = start_fail & (pattern == marker_pattern);
 
     always_comb begin
         if (write_marker) begin
-            bank_word = {1'b1, lost_pending, 14'd0, key_pattern};
+            bank_word = {1'b1, lost_pending, marker_step, 5'd0, key_pattern, start_fail ? word_mask : 8'd0};
         end else begin
             bank_word = {1'b0, lost_pending, 8'd0, key_cycle, word_mask};
         end
@@ -116,13 +132,19 @@
     always_ff @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
             marker_due <= 1'b0;
+            due_full <= 1'b0;
             lost_pending <= 1'b0;
             started <= 1'b0;
+            marker_pattern <= 16'hFFFF;
         end else begin
+            if (write_marker) begin
+                marker_pattern <= key_pattern;
+            end
             if (counting & word_start) begin
                 started <= 1'b1;
             end
             marker_due <= ~lane_enable | (marker_needed & bank_full);
+            due_full <= lane_enable & marker_needed & bank_full;
             if (fail_lost) begin
                 lost_pending <= 1'b1;
             end else if (bank_write) begin
diff -ruN a/rtl/lane_pipe.sv b/rtl/lane_pipe.sv
--- a/rtl/lane_pipe.sv
+++ b/rtl/lane_pipe.sv
@@ -19,11 +19,18 @@
             out_group_valid <= 1'b0;
             out_progress <= '1;
             out_idle <= 1'b0;
-            in_credit_return <= 1'b0;
         end else begin
             out_group_valid <= in_group_valid;
             out_progress <= in_progress;
             out_idle <= in_idle;
+        end
+    end
+
+    // The returned credit reaches the expander's table enable, so it takes the reset at an edge
+    always_ff @(posedge clock) begin
+        if (!reset_n) begin
+            in_credit_return <= 1'b0;
+        end else begin
             in_credit_return <= out_credit_return;
         end
     end
diff -ruN a/rtl/register_bridge.sv b/rtl/register_bridge.sv
--- a/rtl/register_bridge.sv
+++ b/rtl/register_bridge.sv
@@ -49,7 +49,7 @@
     input  logic [127:0] table_read_data
 );
 
-    localparam logic [31:0] IDENTITY = 32'h4643_4502;
+    localparam logic [31:0] IDENTITY = 32'h4643_4503;
 
     typedef enum logic [1:0] {
         IDLE,
@@ -123,14 +123,11 @@
         if (!reset_n) begin
             state <= IDLE;
             acknowledge <= 1'b0;
-            table_pulse <= 1'b0;
         end else begin
-            table_pulse <= 1'b0;
             case (state)
                 IDLE: begin
                     if (start && is_table) begin
                         state <= TABLE;
-                        table_pulse <= 1'b1;
                     end else if (start) begin
                         state <= ANSWER;
                         acknowledge <= 1'b1;
@@ -184,6 +181,16 @@
         table_write_data <= held_data;
     end
 
+    // The pulse drives the table macros' enables, so it takes the core reset at a clock edge and
+    // a write in the cycle of a reset either lands whole or does not happen
+    always_ff @(posedge clock) begin
+        if (!reset_n) begin
+            table_pulse <= 1'b0;
+        end else begin
+            table_pulse <= start & is_table;
+        end
+    end
+
     assign table_request = table_select & {4{table_pulse}};
 
     // Each lane's read word is registered in the cycle that its lane reports the access done, and
diff -ruN a/rtl/sram_1p_64x64.sv b/rtl/sram_1p_64x64.sv
--- a/rtl/sram_1p_64x64.sv
+++ b/rtl/sram_1p_64x64.sv
@@ -30,4 +30,21 @@
         .A_BIST_BM   (64'd0)
     );
 
+    // Port timing check for simulation. The macro has setup and hold arcs from its enables and
+    // address to A_CLK, so those pins may change only right after a clock edge, also when a reset
+    // falls between edges.
+`ifndef SYNTHESIS
+    realtime edge_time = 0.0;
+
+    always @(posedge clock) begin
+        edge_time = $realtime;
+    end
+
+    always @(enable or write_enable or address) begin
+        if ($realtime != 0.0 && $realtime != edge_time) begin
+            $error("%m: enable, write enable or address changed %0.3f ns after a clock edge", $realtime - edge_time);
+        end
+    end
+`endif
+
 endmodule
