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
 
@@ -1019,6 +1022,8 @@
         for (int lane = 0; lane < 4; lane++)
             overflow_lane(lane);
         clear_ranges();
+        overflow_short_patterns();
+        overflow_marker_waits();
     endtask
 
     task automatic overflow_lane(input int dense);
@@ -1127,6 +1132,270 @@
         check_counters($sformatf("%s after clear", name), 32'd0);
     endtask
 
+    // Back-to-back patterns of one to four shift cycles on lane 0, with every word failing, start words
+    // included. The FIFO must never overflow. With one failing channel and rec_ready high the bank keeps
+    // up and no word may be lost. More failing channels, or a port that takes fewer records than the lane
+    // sends, fill the bank, and then only the words that the bank drops may be missing.
+    task automatic overflow_short_patterns();
+        // One valid slot at pad 0 in every entry of lane 0, so that every failing channel gives one record
+        for (int mode = 0; mode < 8; mode++)
+            for (int channel = 0; channel < 8; channel++)
+                put_slots(0, mode, channel, 1, 6'(mode * 8 + channel), 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
+
+        for (int length = 2; length <= 4; length++)
+            short_pattern_run(length, 4000, 1, "1");
+
+        // Patterns of one shift cycle, so that every word is a marker with fails, under ranges that change
+        // the mode across the run
+        short_pattern_run(1, 3000, 1, "1", 1'b1);
+        one_cycle_backlog(500);
+
+        // Full bank. These are the cases in which the FIFO overflowed while fail words waited behind markers
+        // that the full bank had held back.
+        short_pattern_run(2, 1500, 3, "1");
+        short_pattern_run(3, 1500, 2, "1");
+        short_pattern_run(3, 1500, 4, "1");
+        short_pattern_run(2, 1500, 1, "10100");
+        short_pattern_run(2, 1500, 1, "100");
+        short_pattern_run(3, 1500, 1, "10");
+    endtask
+
+    // rec_ready repeats ready_pattern, one character a core cycle, while the lane sends, and stays high
+    // for the drain
+    task automatic short_pattern_run(input int length, input int patterns, input int channels, input string ready_pattern,
+                                     input bit spread = 1'b0);
+        bit sent [logic [29:0]];
+        bit present [logic [29:0]];
+        bit full;
+        int words;
+        int dropped;
+        int foreign;
+        string name;
+        logic [7:0] low_mask;
+        logic [31:0] error;
+        logic [31:0] lost;
+        logic [31:0] fails;
+        full = channels > 1 || low_cycles(ready_pattern) != 0;
+        name = $sformatf("short patterns of %0d cycles", length);
+        if (length == 1)
+            name = "short patterns of 1 cycle";
+        if (full && channels == 1)
+            name = {name, ", 1 failing channel"};
+        else if (full)
+            name = $sformatf("%s, %0d failing channels", name, channels);
+        if (full && low_cycles(ready_pattern) == 0)
+            name = {name, ", rec_ready high"};
+        else if (full)
+            name = $sformatf("%s, rec_ready %0d of %0d", name, ready_pattern.len() - low_cycles(ready_pattern), ready_pattern.len());
+
+        // A core reset clears the sticky FIFO overflow of the previous run
+        core_reset_pulse(100.0);
+        set_enables(4'b0001);
+        if (spread)
+            spread_ranges(patterns);
+        ready_mode = 0;
+        if (low_cycles(ready_pattern) != 0) begin
+            ready_script.delete();
+            queue_ready(ready_pattern, int'(patterns * length * 10.0 / core_period_ns / ready_pattern.len()) + 100);
+            ready_mode = 3;
+        end
+
+        words = 0;
+        low_mask = low_channels(channels);
+        for (int pattern = 0; pattern < patterns; pattern++) begin
+            for (int cycle = 0; cycle < length; cycle++) begin
+                stim.push_word(0, cycle == 0, 8'({low_mask, low_mask} >> (8 - words % 8)));
+                words++;
+            end
+        end
+        stim.push_idle(0, 8);
+
+        // A range write in traffic, for patterns that the lane sends a microsecond later
+        if (spread) begin
+            while (sb.log[0].size() < words * 4 / 5)
+                @(posedge core_clk);
+            write_reg(ADDR_RANGE + 12'h018, 32'h8004_0000 | 32'(sb.log[0].size() / length + 100));
+        end
+
+        // Records fall short after a FIFO overflow, so wait for the stream to stop rather than for a count
+        wait_lanes_quiet();
+        ready_script.delete();
+        ready_mode = 0;
+        wait_stream_idle(1000);
+
+        // Every word has a key of its own, so a word is taken as dropped at the bank when its key never
+        // reached the port. A word that is only partly there shows as a mismatch.
+        foreach (sb.received[index])
+            present[record_key(sb.received[index])] = 1'b1;
+        sb.compute();
+        foreach (sb.expected[index])
+            sent[record_key(sb.expected[index])] = 1'b1;
+        dropped = 0;
+        foreach (sb.lane_groups[0][index]) begin
+            if (present.exists(sb.lane_groups[0][index].key) || sb.dropped.exists({32'd0, sb.lane_groups[0][index].word}))
+                continue;
+            sb.dropped[{32'd0, sb.lane_groups[0][index].word}] = 1'b1;
+            dropped++;
+        end
+        if (!full && dropped != 0)
+            fail($sformatf("%s: %0d fail words missing where the bank keeps up", name, dropped));
+        if (full && dropped == 0)
+            fail($sformatf("stimulus: %s dropped no fail word, so the bank never filled", name));
+
+        // Records of the stored words, each with its own key and lost after every drop
+        sb.compute();
+        foreign = 0;
+        foreach (sb.received[index])
+            if (!sent.exists(record_key(sb.received[index])))
+                foreign++;
+        if (foreign != 0)
+            fail($sformatf("%s: %0d of %0d records carry keys that were never sent", name, foreign, sb.received.size()));
+        sb.compare_records(name, 0);
+        if (sb.expected.size() != (words - dropped) * channels)
+            fail($sformatf("stimulus: %s gave %0d expected records for %0d stored fail words", name, sb.expected.size(),
+                           words - dropped));
+
+        // Every fail word is stored or counted as lost at the bank, and none is lost at the FIFO
+        read_reg(ADDR_ERROR, error);
+        read_reg(ADDR_LOST, lost);
+        read_reg(ADDR_FAILS, fails);
+        $display("phase %s: %0d fail words, %0d dropped at the bank, %0d records expected, %0d received, ERROR %08h, FAILS0 %0d, LOST0 %0d",
+                 name, words, dropped, sb.expected.size(), sb.received.size(), error, fails, lost);
+        if (error[4])
+            fail($sformatf("%s: ERROR.fifo_overflow[0] is set", name));
+        if (error[0] != (dropped != 0))
+            fail($sformatf("%s: ERROR.bank_overflow[0] is %0d with %0d fail words dropped", name, error[0], dropped));
+        if ((error & ~32'h0000_0011) != 32'd0)
+            fail($sformatf("%s: ERROR reads %08h, expected %08h", name, error, dropped != 0 ? 32'h1 : 32'h0));
+        if (fails + lost != 32'(words))
+            fail($sformatf("%s: FAILS0 + LOST0 is %0d (%0d + %0d), expected the %0d fail words sent", name, fails + lost, fails,
+                           lost, words));
+        if (lost != 32'(dropped))
+            fail($sformatf("%s: LOST0 is %0d, expected the %0d fail words missing at the port", name, lost, dropped));
+        check_reg(ADDR_RECORDS, 32'(sb.received.size()), $sformatf("%s RECORDS", name));
+        check_reg(ADDR_STATUS, 32'h0000_000F, $sformatf("%s STATUS after the drain", name));
+        sb.next_phase();
+        sb.clear_received();
+    endtask
+
+    // Ranges over patterns 0 to patterns - 1, each taking over from the one below. RANGE3 is disabled
+    // and RANGE7 starts one pattern past the end, so that a range bit stuck either way moves a boundary.
+    task automatic spread_ranges(input int patterns);
+        write_reg(ADDR_RANGE + 12'h000, 32'h8005_0000 | 32'(patterns / 300));
+        write_reg(ADDR_RANGE + 12'h004, 32'h8002_0000 | 32'(patterns / 10));
+        write_reg(ADDR_RANGE + 12'h008, 32'h8006_0000 | 32'(patterns * 7 / 30));
+        write_reg(ADDR_RANGE + 12'h00C, 32'h0007_0000 | 32'(patterns / 3));
+        write_reg(ADDR_RANGE + 12'h010, 32'h8001_0000 | 32'(patterns * 2 / 5));
+        write_reg(ADDR_RANGE + 12'h014, 32'h8007_0000 | 32'(patterns * 2 / 3));
+        write_reg(ADDR_RANGE + 12'h018, 32'h8003_0000 | 32'(patterns * 9 / 10));
+        write_reg(ADDR_RANGE + 12'h01C, 32'h8002_0000 | 32'(patterns));
+    endtask
+
+    // Patterns of one shift cycle on lane 0 wait in front of the merge while rec_ready is low. The merge
+    // holds them for lane 1, which is enabled but sends nothing, so that its progress key stays at the
+    // reset key. We hold the merge rather than fill the record buffer, because the buffer holds as many
+    // records as the bank holds words and would hide the expander's rate. Disabling lane 1 releases the
+    // backlog, and the records then leave at the expander's rate, one marker read right after the other.
+    task automatic one_cycle_backlog(input int patterns);
+        logic [31:0] error;
+        logic [31:0] lost;
+        logic [31:0] fails;
+        logic [31:0] status;
+        string name;
+        name = "backlog of patterns of 1 cycle";
+        core_reset_pulse(100.0);
+        set_enables(4'b0011);
+        spread_ranges(patterns);
+        ready_mode = 2;
+
+        for (int pattern = 0; pattern < patterns; pattern++)
+            stim.push_word(0, 1'b1, 8'(1 << (pattern % 8)));
+        stim.push_idle(0, 8);
+        wait_lanes_quiet();
+        wait_core_cycles(200);
+
+        // The whole backlog is held, and the bank took every word
+        read_reg(ADDR_ERROR, error);
+        read_reg(ADDR_LOST, lost);
+        read_reg(ADDR_FAILS, fails);
+        read_reg(ADDR_STATUS, status);
+        $display("phase %s, held: %0d fail words, %0d records out, ERROR %08h, FAILS0 %0d, LOST0 %0d, STATUS %08h", name,
+                 patterns, sb.received.size(), error, fails, lost, status);
+        if (sb.received.size() != 0)
+            fail($sformatf("%s: %0d records left while lane 1 held the merge", name, sb.received.size()));
+        if (error != 32'd0)
+            fail($sformatf("%s: ERROR reads %08h with the backlog held, expected 00000000", name, error));
+        if (fails != 32'(patterns) || lost != 32'd0)
+            fail($sformatf("%s: FAILS0 %0d and LOST0 %0d with the backlog held, expected %0d and 0", name, fails, lost,
+                           patterns));
+        if (status != 32'h0000_012F)
+            fail($sformatf("%s: STATUS reads %08h with the backlog held, expected 0000012F", name, status));
+
+        // Drain
+        ready_mode = 0;
+        set_enables(4'b0001);
+        finish_phase(name, 1'b1);
+        $display("FIGURE records_per_cycle_one_cycle_backlog %0.4f", sb.last_rate);
+        if (sb.last_rate < 0.95)
+            fail($sformatf("%s: drains at %0.3f records a cycle", name, sb.last_rate));
+        check_counters(name, 32'd0);
+    endtask
+
+    // Short failing patterns on lane 0 against a full fail bank, with the tables of the short patterns.
+    // A start that finds the bank full leaves its marker due. A fail word in hand when that marker is
+    // stored is dropped and counted like the other fail words of a full bank.
+    task automatic overflow_marker_waits();
+        bit present [logic [29:0]];
+        int events;
+        int dropped;
+        string name;
+        name = "short patterns against a full bank";
+        core_reset_pulse(100.0);
+        set_enables(4'b0001);
+        ready_mode = 2;
+        events = lane_events[0];
+
+        // One long pattern fills the record buffer and the bank while rec_ready is low
+        stim.push_word(0, 1'b1, 8'h01);
+        for (int cycle = 1; cycle < 1500; cycle++)
+            stim.push_word(0, 1'b0, 8'(1 << (cycle % 8)));
+        stim.push_event(0);
+
+        // Then patterns of ten cycles while records drain slower than fails arrive
+        for (int pattern = 0; pattern < 40; pattern++)
+            for (int cycle = 0; cycle < 10; cycle++)
+                stim.push_word(0, cycle == 0, 8'(1 << ((pattern + cycle) % 8)));
+        stim.push_event(0);
+        stim.push_clean_pattern(0, 10);
+
+        wait_lane_event(0, events + 1);
+        ready_mode = 1;
+        ready_percent = 30;
+        wait_lane_event(0, events + 2);
+        ready_mode = 0;
+        wait_lanes_quiet();
+        wait_stream_idle(3000);
+
+        // A fail word is taken as dropped when its key never reached the port
+        foreach (sb.received[index])
+            present[record_key(sb.received[index])] = 1'b1;
+        sb.compute();
+        dropped = 0;
+        foreach (sb.lane_groups[0][index]) begin
+            if (present.exists(sb.lane_groups[0][index].key))
+                continue;
+            sb.dropped[{32'd0, sb.lane_groups[0][index].word}] = 1'b1;
+            dropped++;
+            if (sb.lane_groups[0][index].word < 1000)
+                fail($sformatf("%s: fail word %0d missing before the bank could fill", name, sb.lane_groups[0][index].word));
+        end
+        $display("%s: %0d fail words dropped", name, dropped);
+        if (dropped < 100)
+            fail($sformatf("%s: only %0d words dropped, the bank never overflowed", name, dropped));
+        finish_phase(name, 1'b1);
+        check_counters(name, 32'h0000_0001);
+    endtask
+
     // ------------------------------------------------------------------
     // skew: lanes far apart in time, equal keys, disable, stopped strobes
     // ------------------------------------------------------------------
@@ -1278,9 +1547,65 @@
         lane_release[1] = 1'b1;
         finish_phase("skew strobe stopped after four idle cycles", 1'b1);
         skew_closed_key();
+        skew_enable_in_traffic();
         check_counters("skew", 32'd0);
     endtask
 
+    // Lane 0 alone, enabled while every one of its words fails. The marker of the enable is written at
+    // once, and a fail word in hand in that cycle waits one cycle behind it with its own key. The bench
+    // cannot see the core cycle that takes the enable, so the words captured while the write crosses count
+    // as enabled from the first whose key reaches the port. Each trial starts the lane at another phase
+    // against the core and fab clocks.
+    task automatic skew_enable_in_traffic();
+        bit present [logic [29:0]];
+        int first;
+        int last;
+        int enabled_from;
+        int events;
+        string name;
+        for (int channel = 0; channel < 8; channel++)
+            put_slots(0, 0, channel, 1, 6'(40 + channel), 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
+        ready_mode = 0;
+
+        for (int trial = 0; trial < 6; trial++) begin
+            name = $sformatf("skew lane 0 enabled in traffic, trial %0d", trial);
+            set_enables(4'b0000);
+            events = lane_events[0];
+            stim.push_pause(0, 1_000 + 3_100 * trial);
+            for (int cycle = 0; cycle < 40; cycle++) begin
+                if (cycle == 12)
+                    stim.push_event(0);
+                stim.push_word(0, cycle == 0, 8'(1 << ((cycle + trial) % 8)));
+            end
+            stim.push_idle(0, 8);
+
+            wait_lane_event(0, events + 1);
+            first = sb.log[0].size();
+            write_reg(ADDR_CTRL, 32'h0000_0001);
+            last = sb.log[0].size();
+            wait_lanes_quiet();
+            wait_stream_idle(200);
+            if (last == first)
+                fail($sformatf("stimulus: %s: no lane word was captured while the enable crossed", name));
+
+            // The first word of the crossing whose key reached the port
+            for (int index = first; index < last; index++)
+                sb.log[0][index].enabled = 1'b1;
+            foreach (sb.received[index])
+                present[record_key(sb.received[index])] = 1'b1;
+            sb.compute();
+            enabled_from = last;
+            foreach (sb.lane_groups[0][index])
+                if (sb.lane_groups[0][index].word >= first && sb.lane_groups[0][index].word < enabled_from
+                    && present.exists(sb.lane_groups[0][index].key))
+                    enabled_from = sb.lane_groups[0][index].word;
+            for (int index = first; index < enabled_from; index++)
+                sb.log[0][index].enabled = 1'b0;
+            present.delete();
+            finish_phase(name, 1'b1);
+        end
+    endtask
+
     // Window closes while one lane is behind the others. Mode 1 maps channels 0 to 2, 6 and 7 of every lane to
     // one cell, and the others to none.
     task automatic skew_closed_key();
@@ -1734,23 +2059,30 @@
         bit error;
         bit range_taken;
         logic [31:0] old_entry;
+
+        // Table writes cut by a core reset, before any traffic
+        core_reset_table_writes();
+
         distinct_tables(0, 1);
         table_put(0, 63, 64'h0123_4567_89AB_CDEF);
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
@@ -1906,6 +2238,146 @@
         core_reset_first_access();
     endtask
 
+    // Core reset across AHB table writes. Each write is cut by a core reset in one core_clk cycle of
+    // the access, and every cycle is tried twice: once early or in the middle, and once within 1 ns
+    // before the next edge. Only the written half may change, to its old or its new value.
+    task automatic core_reset_table_writes();
+        real early [4];
+        real late [4];
+        real offset_ns;
+        int cycles;
+        int trial;
+        int kept;
+        int taken;
+        bit took_new;
+
+        // Known contents in every entry of every table
+        for (int fill_lane = 0; fill_lane < 4; fill_lane++)
+            for (int fill_entry = 0; fill_entry < 64; fill_entry++)
+                table_put(fill_lane, fill_entry, {1'b0, 31'(stim.random_word()), stim.random_word()});
+
+        // Length of an undisturbed table write
+        table_write_length(table_address(0, 5, 1'b0), sb.tables[0][5][31:0], cycles);
+        $display("core reset across table writes: a table write spans %0d core cycles", cycles);
+
+        // Offsets into the cycle
+        early[0] = 0.5;
+        early[1] = core_period_ns * 0.25;
+        early[2] = core_period_ns * 0.5;
+        early[3] = core_period_ns * 0.75;
+        late[0] = core_period_ns - 0.9;
+        late[1] = core_period_ns - 0.5;
+        late[2] = core_period_ns - 0.2;
+        late[3] = core_period_ns - 0.05;
+
+        // Lane 0 entry 5 low half (828) first, then the lanes and halves in turn
+        trial = 0;
+        kept = 0;
+        taken = 0;
+        for (int cycle = 0; cycle < cycles; cycle++) begin
+            for (int place = 0; place < 2; place++) begin
+                offset_ns = place == 0 ? early[cycle % 4] : late[cycle % 4];
+                table_write_reset(trial % 4, (5 + 9 * trial) % 64, (trial / 4) % 2 == 1, cycle, offset_ns, took_new);
+                if (took_new)
+                    taken++;
+                else
+                    kept++;
+                trial++;
+            end
+        end
+        $display("core reset across table writes: %0d trials, %0d kept the old value, %0d took the new one", trial, kept, taken);
+        if (kept == 0 || taken == 0)
+            fail($sformatf("stimulus: %0d table writes cut by a core reset kept the old value and %0d took the new one, so the resets missed the write",
+                           kept, taken));
+    endtask
+
+    // Core edges are counted from the end of the first data phase cycle, because the number of core
+    // edges within that fab_clk cycle depends on the phase between the clocks, and the core cannot
+    // see the transfer before it ends.
+    task automatic table_write_length(input logic [11:0] address, input logic [31:0] value, output int cycles);
+        bit done;
+        done = 1'b0;
+        cycles = 0;
+        #200;
+        fork
+            begin
+                write_reg(address, value);
+                done = 1'b1;
+            end
+            begin
+                @(posedge ahb_hsel);
+                repeat (2) @(posedge fab_clk);
+                while (!done) begin
+                    @(posedge core_clk);
+                    if (!done)
+                        cycles++;
+                end
+            end
+        join
+    endtask
+
+    task automatic table_write_reset(input int lane, input int entry, input bit high, input int cycle, input real offset_ns,
+                                     output bit took_new);
+        logic [11:0] address;
+        logic [31:0] old_value;
+        logic [31:0] new_value;
+        logic [31:0] data;
+        logic [31:0] expected;
+        bit error;
+        string outcome;
+        address = table_address(lane, entry, high);
+        old_value = high ? sb.tables[lane][entry][63:32] : sb.tables[lane][entry][31:0];
+        new_value = high ? ~old_value & 32'h7FFF_FFFF : ~old_value;
+
+        // The acknowledge of the access before must have fallen, or the slave passes the request on later
+        #200;
+        fork
+            ahb_access(1'b1, address, new_value, 3'b010, data, error);
+            begin
+                @(posedge ahb_hsel);
+                repeat (2) @(posedge fab_clk);
+                repeat (cycle + 1) @(posedge core_clk);
+                #(offset_ns);
+                core_rst_n = 1'b0;
+            end
+        join
+
+        // Release
+        #100;
+        @(posedge fab_clk);
+        #1;
+        core_rst_n = 1'b1;
+        sb.core_reset();
+        #150;
+
+        // Every half of every table
+        took_new = 1'b0;
+        for (int read_lane = 0; read_lane < 4; read_lane++) begin
+            for (int read_entry = 0; read_entry < 64; read_entry++) begin
+                for (int half = 0; half < 2; half++) begin
+                    read_reg(table_address(read_lane, read_entry, half == 1), data);
+                    expected = half == 1 ? sb.tables[read_lane][read_entry][63:32] : sb.tables[read_lane][read_entry][31:0];
+                    if (read_lane == lane && read_entry == entry && half == int'(high)) begin
+                        took_new = data === new_value;
+                        outcome = data === old_value ? "old" : took_new ? "new" : "neither";
+                        $display("core reset at core edge %0d + %0.3f ns of the write to %03h: AHB %s, %s value %08h", cycle,
+                                 offset_ns, address, error ? "ERROR" : "OKAY", outcome, data);
+                        if (data !== old_value && !took_new)
+                            fail($sformatf("core reset at core edge %0d + %0.3f ns of the write to %03h left %08h, neither old %08h nor new %08h",
+                                           cycle, offset_ns, address, data, old_value, new_value));
+                        else if (!error && !took_new)
+                            fail($sformatf("write to %03h answered OKAY before a core reset, but the table kept %08h", address, data));
+                        else
+                            sb.set_table_half(lane, entry, high, data);
+                    end else if (data !== expected) begin
+                        fail($sformatf("core reset at core edge %0d + %0.3f ns of the write to %03h changed %03h from %08h to %08h",
+                                       cycle, offset_ns, address, table_address(read_lane, read_entry, half == 1), expected, data));
+                    end
+                end
+            end
+        end
+    endtask
+
     // The first access after a core reset, started 0 to 7 fab_clk cycles after the release. Until the slave
     // sees the core out of reset an access gets ERROR and has no effect, and from then on every access is
     // accepted with its data. The strobes keep running, so every lane has left reset (second strobe edge)
@@ -2599,7 +3071,12 @@
             core_period_ns = 8.333;
         core_period_ps = longint'(core_period_ns * 1000.0);
         stim = new(32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ test_name.len());
-        watchdog_ns = test_name == "cases" ? 2_500_000.0 : 1_000_000.0;
+        case (test_name)
+            "cases":      watchdog_ns = 2_500_000.0;
+            "overflow":   watchdog_ns = 2_000_000.0;
+            "core_reset": watchdog_ns = 5_000_000.0;
+            default:      watchdog_ns = 1_000_000.0;
+        endcase
         $display("test %s, seed %0d, core_clk period %0d ps", test_name, seed, core_period_ps);
 
         initial_reset();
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
