diff -ruN a/tb/fce_tb.sv b/tb/fce_tb.sv
--- a/tb/fce_tb.sv	2026-12-22 17:24:55.381953784 +0000
+++ b/tb/fce_tb.sv	2026-12-22 17:27:55.264407461 +0000
@@ -109,6 +109,13 @@
     longint      records_taken = 0;
     longint      taken_at_ready = 0;
 
+    // Scripted rec_ready and the stalls seen at the port
+    bit          ready_script [$];
+    longint      script_first_cycle;
+    longint      script_last_cycle;
+    longint      ready_high_cycles = 0;
+    longint      port_stalls = 0;
+
     // Reporting
     function automatic void fail(input string message);
         sb.fail(message);
@@ -264,8 +271,20 @@
         case (ready_mode)
             0: rec_ready = 1'b1;
             1: rec_ready = stim.random_percent(ready_percent);
+            3: begin
+                if (ready_script.size() == 0) begin
+                    rec_ready = 1'b1;
+                end else begin
+                    rec_ready = ready_script.pop_front();
+                    if (script_first_cycle < 0)
+                        script_first_cycle = core_cycle + 1;
+                    script_last_cycle = core_cycle + 1;
+                end
+            end
             default: rec_ready = 1'b0;
         endcase
+        if (rec_ready)
+            ready_high_cycles++;
     end
 
     always @(posedge core_clk) begin
@@ -295,6 +314,8 @@
                 end else begin
                     handshake_run = 0;
                 end
+                if (rec_valid && !rec_ready)
+                    port_stalls++;
                 held_valid = rec_valid && !rec_ready;
                 held_data = rec_data;
             end
@@ -1343,6 +1364,7 @@
         int busy_reads;
         longint taken_before;
         longint taken_after;
+        longint stalls_before;
 
         // Reset values
         check_reg(ADDR_ID, ID_VALUE, "ID");
@@ -1355,6 +1377,7 @@
         end
         check_reg(ADDR_RECORDS, 32'h0, "RECORDS reset");
         check_reg(ADDR_SPLITS, 32'h0, "SPLITS reset");
+        check_reg(ADDR_STALLS, 32'h0, "STALLS reset");
         for (int index = 0; index < 8; index++)
             check_reg(ADDR_RANGE + 12'(4 * index), 32'h0, $sformatf("RANGE%0d reset", index));
 
@@ -1386,6 +1409,7 @@
         end
         check_reg(ADDR_RECORDS, 32'h0, "RECORDS after a write");
         check_reg(ADDR_SPLITS, 32'h0, "SPLITS after a write");
+        check_reg(ADDR_STALLS, 32'h0, "STALLS after a write");
 
         // Error responses, with no effect
         for (int size = 0; size < 8; size++) begin
@@ -1399,10 +1423,10 @@
         expect_error(1'b0, ADDR_ID + 12'h1, 3'b010, "unaligned");
         expect_error(1'b1, ADDR_TABLE + 12'h3, 3'b010, "unaligned");
         expect_error(1'b1, ADDR_TABLE + 12'h2, 3'b010, "unaligned");
-        for (int index = 0; index < 8; index++) begin
+        for (int index = 0; index < 7; index++) begin
             logic [11:0] address;
-            address = index == 0 ? 12'h038 : index == 1 ? 12'h03C : index == 2 ? 12'h060 : index == 3 ? 12'h064 :
-                      index == 4 ? 12'h100 : index == 5 ? 12'h400 : index == 6 ? 12'h7FC : 12'h5A0;
+            address = index == 0 ? 12'h03C : index == 1 ? 12'h060 : index == 2 ? 12'h064 : index == 3 ? 12'h100 :
+                      index == 4 ? 12'h400 : index == 5 ? 12'h7FC : 12'h5A0;
             expect_error(1'b1, address, 3'b010, "unmapped");
             expect_error(1'b0, address, 3'b010, "unmapped");
         end
@@ -1482,6 +1506,7 @@
         ready_mode = 0;
         wait_core_cycles(20);
         taken_before = records_taken;
+        stalls_before = port_stalls;
         ahb_access(1'b1, ADDR_CTRL, 32'h0000_010F, 3'b010, data, error);
         taken_after = taken_at_ready;
         if (error)
@@ -1602,6 +1627,14 @@
         finish_phase("ahb end", 1'b1);
         check_counters("ahb", 32'd0);
         ahb_busy_saturated();
+
+        // STALLS since the clear in mid-stream, which no stall can meet because rec_ready was high around it
+        check_reg(ADDR_STALLS, 32'(port_stalls - stalls_before), "STALLS after the ahb phases");
+        write_reg(ADDR_CTRL, 32'h0000_010F);
+        check_reg(ADDR_STALLS, 32'd0, "STALLS after CTRL.clear at the end of the ahb phases");
+
+        // Every STALLS case
+        stalls_cases();
     endtask
 
     // STATUS.lane_busy on a lane whose cycle counter has saturated. Lane 1 runs past cycle 16383 while
@@ -2133,7 +2166,7 @@
             // Register reads in mid-traffic
             for (int index = 0; index < 6; index++) begin
                 logic [31:0] data;
-                read_reg(12'(4 * stim.random_below(14)), data);
+                read_reg(12'(4 * stim.random_below(15)), data);
             end
             check_reg(ADDR_ID, ID_VALUE, "ID in mid-traffic");
             finish_phase($sformatf("random phase %0d", phase), 1'b0);
@@ -2247,6 +2280,283 @@
     endtask
 
     // ------------------------------------------------------------------
+    // stalls: the STALLS count against rec_ready patterns at the port
+    // ------------------------------------------------------------------
+    longint stalls_expected;
+    longint drain_start;
+    int     backlog_records;
+
+    function automatic int low_cycles(input string pattern);
+        int count;
+        count = 0;
+        for (int index = 0; index < pattern.len(); index++)
+            if (pattern[index] == "0")
+                count++;
+        return count;
+    endfunction
+
+    // One character a core cycle from the next falling edge, 1 for ready and 0 for not ready
+    function automatic void queue_ready(input string pattern, input int repeats);
+        if (ready_script.size() == 0)
+            script_first_cycle = -1;
+        for (int count = 0; count < repeats; count++)
+            for (int index = 0; index < pattern.len(); index++)
+                ready_script.push_back(pattern[index] == "1");
+    endfunction
+
+    task automatic wait_ready_script();
+        while (ready_script.size() != 0)
+            @(posedge core_clk);
+        @(posedge core_clk);
+    endtask
+
+    // Eight records a shift cycle on lane 0 (tables of distinct_tables(0, 1)), queued behind a low rec_ready
+    task automatic stall_backlog(input int cycles);
+        ready_mode = 2;
+        for (int n = 0; n < 4; n++) begin
+            stim.push_word(n, 1'b1, 8'd0);
+            for (int cycle = 1; cycle < cycles + 6; cycle++)
+                stim.push_word(n, 1'b0, (n == 0 && cycle >= 3 && cycle < cycles + 3) ? 8'hFF : 8'd0);
+        end
+        wait_lanes_quiet();
+        sb.compute();
+        backlog_records = sb.expected.size();
+        wait_core_cycles(backlog_records + 200);
+        if (!rec_valid)
+            fail("stimulus: no record waits at the port behind the backlog");
+    endtask
+
+    // One record leaves every cycle and the count holds
+    task automatic start_drain();
+        ready_script.delete();
+        ready_mode = 3;
+        drain_start = ready_high_cycles;
+    endtask
+
+    // Every low cycle of the pattern finds a record at the port
+    task automatic stall_pattern(input string name, input string pattern, input int repeats);
+        longint seen_before;
+        int low;
+        seen_before = port_stalls;
+        low = repeats * low_cycles(pattern);
+        queue_ready(pattern, repeats);
+        wait_ready_script();
+        if (port_stalls - seen_before != low)
+            fail($sformatf("stimulus: %s: %0d of %0d low rec_ready cycles found a record at the port", name,
+                           port_stalls - seen_before, low));
+        stalls_expected += low;
+        check_reg(ADDR_STALLS, 32'(stalls_expected), $sformatf("STALLS after %s", name));
+    endtask
+
+    // CTRL.clear written while rec_ready stays low through the whole transfer, so the clear meets an
+    // increment in its cycle. What is left is the stalls after that cycle, which lies between the start
+    // of the transfer and its end. A clear that lost would leave the earlier count plus every stall.
+    task automatic clear_in_stall(input int lead_cycles);
+        longint write_first;
+        longint write_last;
+        longint seen_before;
+        logic [31:0] data;
+        seen_before = port_stalls;
+        queue_ready("0", 160);
+        wait_core_cycles(4 + lead_cycles);
+        #1;
+        write_first = core_cycle;
+        write_reg(ADDR_CTRL, 32'h0000_010F);
+        write_last = core_cycle;
+        wait_ready_script();
+        if (script_first_cycle > write_first || script_last_cycle <= write_last + 1)
+            fail($sformatf("stimulus: rec_ready low in cycles %0d to %0d does not cover the write in cycles %0d to %0d",
+                           script_first_cycle, script_last_cycle, write_first, write_last));
+        if (port_stalls - seen_before != 160)
+            fail($sformatf("stimulus: %0d of 160 low rec_ready cycles around CTRL.clear found a record at the port",
+                           port_stalls - seen_before));
+        read_reg(ADDR_STALLS, data);
+        if (longint'(data) < script_last_cycle - write_last || longint'(data) > script_last_cycle - write_first - 1)
+            fail($sformatf("STALLS is %0d after CTRL.clear inside a stall (lead %0d), expected %0d to %0d", data, lead_cycles,
+                           script_last_cycle - write_last, script_last_cycle - write_first - 1));
+        $display("stalls: CTRL.clear inside a stall left %0d of the %0d stalls after the transfer began", data,
+                 script_last_cycle - write_first);
+        stalls_expected = data;
+    endtask
+
+    task automatic stalls_backlog_cases();
+        int remaining;
+        stall_backlog(50);
+        start_drain();
+        write_reg(ADDR_CTRL, 32'h0000_010F);
+        stalls_expected = 0;
+        check_reg(ADDR_STALLS, 32'd0, "STALLS after CTRL.clear with rec_ready high");
+
+        stall_pattern("a one-cycle stall", "0", 1);
+        // rec_ready falls right after a handshake and rises for the next, alone and in runs
+        stall_pattern("stalls around handshakes", "0101100111000110", 1);
+        // Count of 32'h1FFF, every bit below 13 set
+        stall_pattern("a long stall", "0", 32'h1FFF - int'(stalls_expected));
+
+        for (int lead = 0; lead < 5; lead++)
+            clear_in_stall(lead);
+
+        write_reg(ADDR_CTRL, 32'h0000_010F);
+        stalls_expected = 0;
+        check_reg(ADDR_STALLS, 32'd0, "STALLS after CTRL.clear with rec_ready high, after the stalls");
+
+        // One stall ahead of each record left, then rec_ready low at an empty port.
+        // The monitor takes the record of this edge in the same time step, so look 1 ns later.
+        @(posedge core_clk);
+        #1;
+        remaining = backlog_records - int'(ready_high_cycles - drain_start);
+        if (remaining != sb.expected.size() - sb.received.size())
+            fail($sformatf("stimulus: %0d records left by the count of ready cycles, %0d at the port", remaining,
+                           sb.expected.size() - sb.received.size()));
+        if (remaining < 20)
+            fail($sformatf("stimulus: only %0d records left for the end of the backlog", remaining));
+        queue_ready("01", remaining);
+        queue_ready("0", 40);
+        begin
+            longint seen_before;
+            seen_before = port_stalls;
+            wait_ready_script();
+            if (port_stalls - seen_before != remaining)
+                fail($sformatf("stimulus: %0d stalls at the port at the end of the backlog, expected %0d",
+                               port_stalls - seen_before, remaining));
+        end
+        stalls_expected += remaining;
+        check_reg(ADDR_STALLS, 32'(stalls_expected), "STALLS after the last records and an empty port");
+        finish_phase("stalls backlog", 1'b1);
+    endtask
+
+    // Fab reset alone in mid-stall
+    task automatic stalls_fab_reset();
+        logic [31:0] data;
+        bit error;
+        longint seen_before;
+        stall_backlog(12);
+        start_drain();
+        write_reg(ADDR_CTRL, 32'h0000_010F);
+        stalls_expected = 0;
+        stall_pattern("five stalls ahead of a fab reset", "00000", 1);
+
+        seen_before = port_stalls;
+        queue_ready("0", 37);
+        wait_core_cycles(3);
+        #3.3;
+        fab_rst_n = 1'b0;
+        repeat (3) @(posedge fab_clk);
+        @(posedge fab_clk);
+        #1;
+        fab_rst_n = 1'b1;
+        if (ready_script.size() == 0)
+            fail("stimulus: the stall ended before the fab reset did");
+        ahb_access(1'b0, ADDR_STALLS, 32'd0, 3'b010, data, error);
+        if (error)
+            fail("STALLS read in the first cycle after a fab reset got ERROR");
+        $display("stalls: read in the first cycle after a fab reset answered %08h (OKAY, ignored)", data);
+        wait_ready_script();
+        if (port_stalls - seen_before != 37)
+            fail($sformatf("stimulus: %0d of 37 low rec_ready cycles across the fab reset found a record", port_stalls - seen_before));
+        stalls_expected += 37;
+        check_reg(ADDR_STALLS, 32'(stalls_expected), "STALLS after a fab reset in mid-stall");
+        finish_phase("stalls fab reset", 1'b1);
+    endtask
+
+    // Core reset in mid-stall, and a read 0 to 3 fab_clk cycles after it
+    task automatic stalls_core_reset();
+        logic [31:0] data;
+        bit error;
+        int attempts;
+        longint seen_before;
+        longint capture_cycle;
+        longint last_low;
+        for (int delay = 0; delay < 4; delay++) begin
+            stall_backlog(1);
+            read_reg(ADDR_STALLS, data);
+            if (data == 32'd0)
+                fail("STALLS reads 0 while a record waits behind a low rec_ready");
+            sb.compute();
+            sb.compare_records("stalls, records before the core reset", 1'b1);
+            sb.clear_received();
+            #3.1;
+            core_rst_n = 1'b0;
+            #100;
+            @(posedge fab_clk);
+            #1;
+            core_rst_n = 1'b1;
+            sb.core_reset();
+            repeat (delay) @(posedge fab_clk);
+            attempts = 0;
+            do begin
+                ahb_access(1'b0, ADDR_STALLS, 32'd0, 3'b010, data, error);
+                attempts++;
+            end while (error && attempts < 8);
+            $display("stalls: STALLS read %0d fab_clk cycles after a core reset accepted at attempt %0d", delay, attempts);
+            if (error)
+                fail("no STALLS read within 8 attempts after a core reset was accepted");
+            else if (data !== 32'd0)
+                fail($sformatf("STALLS read %0d fab_clk cycles after a core reset in mid-stall returned %08h, expected 0",
+                               delay, data));
+        end
+
+        // Counting resumes from the arrival of the first record, which is at most 20 core cycles after its
+        // fail word is captured (the specification's latency). That word has one failing channel, since
+        // eight candidates in one shift cycle would hold the key's first record back by seven cycles.
+        seen_before = port_stalls;
+        for (int n = 0; n < 4; n++) begin
+            stim.push_word(n, 1'b1, 8'd0);
+            for (int cycle = 1; cycle < 16; cycle++)
+                stim.push_word(n, 1'b0, n != 0 ? 8'd0 : cycle == 3 ? 8'h01 : (cycle > 3 && cycle < 13) ? 8'hFF : 8'd0);
+        end
+        while (sb.log[0].size() < 4)
+            @(posedge core_clk);
+        #1;
+        capture_cycle = core_cycle;
+        wait_lanes_quiet();
+        sb.compute();
+        backlog_records = sb.expected.size();
+        wait_core_cycles(backlog_records + 200);
+        #1;
+        last_low = core_cycle;
+        start_drain();
+        read_reg(ADDR_STALLS, data);
+        $display("stalls: %0d stalls after a core reset, with the first fail word captured %0d cycles before the drain",
+                 data, last_low - capture_cycle);
+        if (longint'(data) > last_low - capture_cycle || longint'(data) < last_low - capture_cycle - 20)
+            fail($sformatf("STALLS is %0d after records waited behind rec_ready low since a core reset, expected %0d to %0d",
+                           data, last_low - capture_cycle - 20, last_low - capture_cycle));
+        if (longint'(data) != port_stalls - seen_before)
+            fail($sformatf("STALLS is %0d after a core reset, and %0d stalls were seen at the port", data,
+                           port_stalls - seen_before));
+        write_reg(ADDR_CTRL, 32'h0000_010F);
+        stalls_expected = 0;
+        stall_pattern("two stalls after a core reset", "1001", 1);
+        finish_phase("stalls after the core reset", 1'b1);
+    endtask
+
+    // Every STALLS case from a count of 0, for the stalls test and the end of the ahb test
+    task automatic stalls_cases();
+        distinct_tables(0, 1);
+
+        // No stall: a stream taken at once, then rec_ready low at an empty port
+        ready_mode = 0;
+        stim.random_patterns(2, 100, 100, 30, 3, 0, 0);
+        finish_phase("stalls, stream taken at once", 1'b1);
+        check_reg(ADDR_STALLS, 32'd0, "STALLS after a stream taken at once");
+        ready_mode = 2;
+        wait_core_cycles(200);
+        check_reg(ADDR_STALLS, 32'd0, "STALLS with rec_ready low at an empty port");
+
+        // Backlog, fab reset and core reset cases
+        stalls_backlog_cases();
+        stalls_fab_reset();
+        stalls_core_reset();
+        ready_mode = 0;
+    endtask
+
+    task automatic test_stalls();
+        check_reg(ADDR_STALLS, 32'd0, "STALLS after reset");
+        stalls_cases();
+    endtask
+
+    // ------------------------------------------------------------------
     // Run control
     // ------------------------------------------------------------------
     initial begin
@@ -2309,6 +2619,7 @@
             "core_reset":   test_core_reset();
             "fab_reset":    test_fab_reset();
             "cases":        test_cases();
+            "stalls":       test_stalls();
             default:        test_random();
         endcase
 
diff -ruN a/tb/fce_tb_pkg.sv b/tb/fce_tb_pkg.sv
--- a/tb/fce_tb_pkg.sv	2026-12-22 17:24:55.382152016 +0000
+++ b/tb/fce_tb_pkg.sv	2026-12-22 17:24:55.392509808 +0000
@@ -20,10 +20,11 @@
     localparam logic [11:0] ADDR_FAILS   = 12'h020;
     localparam logic [11:0] ADDR_RECORDS = 12'h030;
     localparam logic [11:0] ADDR_SPLITS  = 12'h034;
+    localparam logic [11:0] ADDR_STALLS  = 12'h038;
     localparam logic [11:0] ADDR_RANGE   = 12'h040;
     localparam logic [11:0] ADDR_TABLE   = 12'h800;
 
-    localparam logic [31:0] ID_VALUE = 32'h4643_4501;
+    localparam logic [31:0] ID_VALUE = 32'h4643_4502;
     localparam logic [31:0] RANGE_MASK = 32'h8007_FFFF;
 
     typedef struct packed {
diff -ruN a/tb/stall_saturation_tb.sv b/tb/stall_saturation_tb.sv
--- a/tb/stall_saturation_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/stall_saturation_tb.sv	2026-12-22 17:24:55.392735552 +0000
@@ -0,0 +1,219 @@
+// STALLS saturation on the whole FCE, from a count preset near the top
+module stall_saturation_tb;
+
+    import fce_tb_pkg::*;
+
+    logic        stb_clk = 1'b0;
+    logic [7:0]  lane_fail [4];
+    logic        lane_valid = 1'b0;
+    logic        lane_start = 1'b0;
+    logic [63:0] rec_data;
+    logic        rec_valid;
+    logic        rec_ready = 1'b0;
+    logic        fab_clk = 1'b0;
+    logic        fab_rst_n = 1'b0;
+    logic        ahb_hsel = 1'b0;
+    logic [11:0] ahb_haddr = 12'd0;
+    logic [1:0]  ahb_htrans = 2'b00;
+    logic        ahb_hwrite = 1'b0;
+    logic [2:0]  ahb_hsize = 3'b010;
+    logic [31:0] ahb_hwdata = 32'd0;
+    logic [31:0] ahb_hrdata;
+    logic        ahb_hreadyout;
+    logic        ahb_hresp;
+    logic        core_clk = 1'b0;
+    logic        core_rst_n = 1'b0;
+    logic [7:0]  scan_out;
+
+    fce dut (
+        .stb_clk0      (stb_clk),
+        .stb_clk1      (stb_clk),
+        .stb_clk2      (stb_clk),
+        .stb_clk3      (stb_clk),
+        .lane0_fail    (lane_fail[0]),
+        .lane1_fail    (lane_fail[1]),
+        .lane2_fail    (lane_fail[2]),
+        .lane3_fail    (lane_fail[3]),
+        .lane0_valid   (lane_valid),
+        .lane1_valid   (lane_valid),
+        .lane2_valid   (lane_valid),
+        .lane3_valid   (lane_valid),
+        .lane0_start   (lane_start),
+        .lane1_start   (lane_start),
+        .lane2_start   (lane_start),
+        .lane3_start   (lane_start),
+        .rec_data      (rec_data),
+        .rec_valid     (rec_valid),
+        .rec_ready     (rec_ready),
+        .fab_clk       (fab_clk),
+        .fab_rst_n     (fab_rst_n),
+        .ahb_hsel      (ahb_hsel),
+        .ahb_haddr     (ahb_haddr),
+        .ahb_htrans    (ahb_htrans),
+        .ahb_hwrite    (ahb_hwrite),
+        .ahb_hsize     (ahb_hsize),
+        .ahb_hwdata    (ahb_hwdata),
+        .ahb_hready    (ahb_hreadyout),
+        .ahb_hrdata    (ahb_hrdata),
+        .ahb_hreadyout (ahb_hreadyout),
+        .ahb_hresp     (ahb_hresp),
+        .core_clk      (core_clk),
+        .core_rst_n    (core_rst_n),
+        .scan_en       (1'b0),
+        .test_mode     (1'b0),
+        .scan_in       (8'd0),
+        .scan_out      (scan_out)
+    );
+
+    int errors = 0;
+    real core_period_ns;
+
+    function automatic void fail(input string message);
+        errors++;
+        $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
+    endfunction
+
+    // Clocks
+    initial begin
+        if (!$value$plusargs("period_ns=%f", core_period_ns))
+            core_period_ns = 8.333;
+        #1;
+        fork
+            forever begin
+                #(core_period_ns / 2.0);
+                core_clk = ~core_clk;
+            end
+            forever begin
+                #10;
+                fab_clk = ~fab_clk;
+            end
+            forever begin
+                #5;
+                stb_clk = ~stb_clk;
+            end
+        join
+    end
+
+    // Every lane shifts the same words, and only lane 0 fails
+    task automatic shift(input bit valid, input bit start, input logic [7:0] fail_bits);
+        @(negedge stb_clk);
+        lane_valid = valid;
+        lane_start = start;
+        lane_fail[0] = fail_bits;
+        for (int n = 1; n < 4; n++)
+            lane_fail[n] = 8'd0;
+    endtask
+
+    // One AHB-Lite transfer
+    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
+                          output logic [31:0] read_data, output bit error);
+        @(negedge fab_clk);
+        ahb_hsel = 1'b1;
+        ahb_htrans = 2'b10;
+        ahb_hwrite = write;
+        ahb_haddr = address;
+        do
+            @(posedge fab_clk);
+        while (!ahb_hreadyout);
+        @(negedge fab_clk);
+        ahb_hsel = 1'b0;
+        ahb_htrans = 2'b00;
+        ahb_hwdata = data;
+        do
+            @(posedge fab_clk);
+        while (!ahb_hreadyout);
+        read_data = ahb_hrdata;
+        error = ahb_hresp;
+    endtask
+
+    task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
+        logic [31:0] read_data;
+        bit error;
+        access(1'b1, address, data, read_data, error);
+        if (error)
+            fail($sformatf("AHB write %03h got ERROR", address));
+    endtask
+
+    task automatic check_stalls(input logic [31:0] expected, input string name);
+        logic [31:0] data;
+        bit error;
+        access(1'b0, ADDR_STALLS, 32'd0, data, error);
+        if (error || data !== expected)
+            fail($sformatf("STALLS %s reads %08h (error %0d), expected %08h", name, data, error, expected));
+    endtask
+
+    initial begin
+        logic [31:0] data;
+        logic [63:0] entry;
+        bit error;
+        for (int n = 0; n < 4; n++)
+            lane_fail[n] = 8'd0;
+
+        // Resets, with the strobe running
+        #300;
+        @(posedge fab_clk);
+        #3;
+        fab_rst_n = 1'b1;
+        #37.3;
+        core_rst_n = 1'b1;
+        #300;
+        check_stalls(32'd0, "after reset");
+
+        // Eight records at the port, from mode 0 entries naming chain 8 + channel at pad 0
+        for (int channel = 0; channel < 8; channel++) begin
+            entry = table_entry(table_slot(6'(8 + channel), 14'd0), 21'd0, 21'd0);
+            write_reg(table_address(0, channel, 1'b0), entry[31:0]);
+            write_reg(table_address(0, channel, 1'b1), entry[63:32]);
+        end
+        shift(1'b1, 1'b1, 8'd0);
+        for (int cycle = 1; cycle < 8; cycle++)
+            shift(1'b1, 1'b0, cycle == 3 ? 8'hFF : 8'd0);
+        repeat (6)
+            shift(1'b0, 1'b0, 8'd0);
+        repeat (100)
+            @(posedge core_clk);
+        if (!rec_valid)
+            fail("no record waits at the port");
+
+        // The count is set 256 below the top while the stall goes on. A count can't reach that in a
+        // simulation, so the deposit stands in for about 36 s of stalls at 120 MHz.
+        @(negedge core_clk);
+        dut.u_writer.stall_count = 32'hFFFF_FF00;
+        repeat (200)
+            @(posedge core_clk);
+        access(1'b0, ADDR_STALLS, 32'd0, data, error);
+        if (error || data < 32'hFFFF_FFC8 || data == 32'hFFFF_FFFF)
+            fail($sformatf("STALLS reads %08h 200 stalls after a preset of FFFFFF00, expected FFFFFFC8 to FFFFFFFE", data));
+        repeat (100)
+            @(posedge core_clk);
+        check_stalls(32'hFFFF_FFFF, "past the top, in mid-stall");
+        repeat (500)
+            @(posedge core_clk);
+        check_stalls(32'hFFFF_FFFF, "500 stalls later");
+
+        // Drain, then CTRL.clear
+        @(negedge core_clk);
+        rec_ready = 1'b1;
+        repeat (20)
+            @(posedge core_clk);
+        if (rec_valid)
+            fail("records still wait after the drain");
+        check_stalls(32'hFFFF_FFFF, "after the drain");
+        write_reg(ADDR_CTRL, 32'h0000_010F);
+        check_stalls(32'd0, "after CTRL.clear");
+
+        if (errors == 0)
+            $display("BENCH PASS");
+        else
+            $display("BENCH FAIL %0d errors", errors);
+        $finish;
+    end
+
+    // Watchdog
+    initial begin
+        #200_000;
+        $display("BENCH FAIL watchdog: run did not finish within 200 us");
+        $finish;
+    end
+
+endmodule
