// Unit testbench of the AHB slave and the register bridge, with a table model in place of the expanders
`timescale 1ns / 1ps

module ahb_bridge_tb;

    localparam real CORE_HALF = 4.1665;
    localparam real FAB_HALF = 10.0;

    logic core_clk = 1'b0;
    logic fab_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fab_rst_n = 1'b0;
    logic core_reset_n;
    logic fab_reset_n;

    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'b010;
    logic [31:0] hwdata = '0;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;

    logic request;
    logic [11:2] held_address;
    logic held_write;
    logic [31:0] held_data;
    logic acknowledge;
    logic [31:0] read_data;
    logic read_error;
    logic running;

    logic [3:0] lane_enable;
    logic [159:0] ranges;
    logic [3:0] fail_lost = '0;
    logic [3:0] fail_stored = '0;
    logic [3:0] cycle_overflow = '0;
    logic record_sent = 1'b0;
    logic split_event = 1'b0;

    logic [3:0] table_request;
    logic table_write;
    logic [5:0] table_entry;
    logic table_half;
    logic [31:0] table_write_data;
    logic [3:0] table_done = '0;
    logic [127:0] table_read_data = '0;

    int errors = 0;
    int trials_with_old = 0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(FAB_HALF) fab_clk = ~fab_clk;

    // Design
    reset_synchronizer u_core_reset (
        .clock       (core_clk),
        .reset_n_in  (core_rst_n),
        .test_mode   (1'b0),
        .reset_n_out (core_reset_n)
    );

    reset_synchronizer u_fab_reset (
        .clock       (fab_clk),
        .reset_n_in  (fab_rst_n),
        .test_mode   (1'b0),
        .reset_n_out (fab_reset_n)
    );

    ahb_slave u_ahb (
        .clock        (fab_clk),
        .reset_n      (fab_reset_n),
        .test_mode    (1'b0),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (hreadyout),
        .hrdata       (hrdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .request      (request),
        .held_address (held_address),
        .held_write   (held_write),
        .held_data    (held_data),
        .acknowledge  (acknowledge),
        .read_data    (read_data),
        .read_error   (read_error),
        .core_running (running)
    );

    register_bridge u_bridge (
        .clock            (core_clk),
        .reset_n          (core_reset_n),
        .test_mode        (1'b0),
        .request          (request),
        .held_address     (held_address),
        .held_write       (held_write),
        .held_data        (held_data),
        .acknowledge      (acknowledge),
        .read_data        (read_data),
        .read_error       (read_error),
        .running          (running),
        .lane_enable      (lane_enable),
        .ranges           (ranges),
        .lane_ready       (4'b1010),
        .waiting          (4'b0110),
        .lane_busy        (4'b0011),
        .records_pending  (1'b1),
        .fifo_overflow    (4'b0100),
        .cycle_overflow   (cycle_overflow),
        .fail_lost        (fail_lost),
        .fail_stored      (fail_stored),
        .record_sent      (record_sent),
        .split_event      (split_event),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_entry      (table_entry),
        .table_half       (table_half),
        .table_write_data (table_write_data),
        .table_done       (table_done),
        .table_read_data  (table_read_data)
    );

    // Table model
    // Writes are done one cycle after the request and reads two, as at the expanders. Every write
    // is logged so that a test can check what the core wrote.
    logic [63:0] table_memory [4][64];
    logic [3:0] read_first = '0;
    logic [3:0] read_second = '0;
    logic [5:0] read_entry [4];
    logic read_half [4];
    logic table_stall = 1'b0;
    int write_log_lane [$];
    int write_log_entry [$];
    int write_log_half [$];
    logic [31:0] write_log_data [$];

    initial begin
        for (int lane = 0; lane < 4; lane++) begin
            for (int entry = 0; entry < 64; entry++) begin
                table_memory[lane][entry] = '0;
            end
        end
    end

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            table_done <= '0;
            read_first <= '0;
            read_second <= '0;
        end else begin
            table_done <= '0;
            for (int lane = 0; lane < 4; lane++) begin
                if (table_request[lane] && table_write) begin
                    if (table_half) begin
                        table_memory[lane][table_entry][63:32] <= table_write_data;
                    end else begin
                        table_memory[lane][table_entry][31:0] <= table_write_data;
                    end
                    write_log_lane.push_back(lane);
                    write_log_entry.push_back(int'(table_entry));
                    write_log_half.push_back(int'(table_half));
                    write_log_data.push_back(table_write_data);
                    table_done[lane] <= 1'b1;
                end
                read_first[lane] <= table_request[lane] & ~table_write;
                if (table_request[lane]) begin
                    read_entry[lane] <= table_entry;
                    read_half[lane] <= table_half;
                end
                if (read_first[lane]) begin
                    read_second[lane] <= 1'b1;
                end
                if (read_second[lane] && !table_stall) begin
                    read_second[lane] <= 1'b0;
                    table_done[lane] <= 1'b1;
                    table_read_data[32*lane +: 32] <= read_half[lane] ? table_memory[lane][read_entry[lane]][63:32]
                                                                       : table_memory[lane][read_entry[lane]][31:0];
                end
            end
        end
    end

    // AHB protocol check: the second ERROR cycle follows the first
    logic last_error_first = 1'b0;

    always @(posedge fab_clk) begin
        if (fab_reset_n) begin
            if (hresp && hreadyout && !last_error_first) begin
                $display("BENCH FAIL: ERROR response without its first cycle at %0t", $time);
                errors++;
            end
            if (!hresp && !hreadyout && last_error_first) begin
                $display("BENCH FAIL: ERROR response of one cycle at %0t", $time);
                errors++;
            end
        end
        last_error_first <= hresp & ~hreadyout;
    end

    // AHB master
    // The master drives between falling edges of fab_clk and looks at the slave there, so that
    // nothing it does races the slave's rising edge.
    task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] data, output logic [31:0] result, output logic error);
        if (fab_clk) begin
            @(negedge fab_clk);
        end
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = write;
        hsize = size;
        while (!hreadyout) begin
            @(negedge fab_clk);
        end
        @(negedge fab_clk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = write ? data : 32'hDEAD_BEEF;
        while (!hreadyout) begin
            @(negedge fab_clk);
        end
        result = hrdata;
        error = hresp;
        @(negedge fab_clk);
    endtask

    task automatic write_word(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
        logic [31:0] result;
        logic error;
        transfer(1'b1, address, 3'b010, data, result, error);
        if (error !== expect_error) begin
            $display("BENCH FAIL: write %03h gave error %0b, expected %0b", address, error, expect_error);
            errors++;
        end
    endtask

    task automatic read_word(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
        logic [31:0] result;
        logic error;
        transfer(1'b0, address, 3'b010, 32'd0, result, error);
        if (error !== expect_error) begin
            $display("BENCH FAIL: read %03h gave error %0b, expected %0b", address, error, expect_error);
            errors++;
        end else if (!expect_error && result !== expected) begin
            $display("BENCH FAIL: read %03h gave %08h, expected %08h", address, result, expected);
            errors++;
        end
    endtask

    function automatic logic [11:0] table_address(int lane, int entry, int half);
        return 12'h800 | 12'(lane << 9) | 12'(entry << 3) | 12'(half << 2);
    endfunction

    task automatic pulse_events(input int count, input logic [3:0] lost, input logic [3:0] stored,
                                input logic sent, input logic split);
        repeat (count) begin
            @(negedge core_clk);
            fail_lost = lost;
            fail_stored = stored;
            record_sent = sent;
            split_event = split;
            @(negedge core_clk);
            fail_lost = '0;
            fail_stored = '0;
            record_sent = 1'b0;
            split_event = 1'b0;
        end
    endtask

    task automatic clear_log();
        write_log_lane.delete();
        write_log_entry.delete();
        write_log_half.delete();
        write_log_data.delete();
    endtask

    // Tests
    task automatic test_registers();
        realtime begin_time;
        begin_time = $realtime;
        read_word(12'h000, 32'h4643_4501, 1'b0);
        $display("register read: %0.1f fab_clk cycles from address phase to completion",
                 ($realtime - begin_time) / (2.0 * FAB_HALF) - 1.0);
        begin_time = $realtime;
        read_word(table_address(3, 63, 1), 32'h0, 1'b0);
        $display("back-to-back table read: %0.1f fab_clk cycles", ($realtime - begin_time) / (2.0 * FAB_HALF) - 1.0);
        read_word(12'h004, 32'h0000_000F, 1'b0);
        read_word(12'h008, {19'd0, 1'b1, 4'b0011, 4'b0110, 4'b1010}, 1'b0);
        write_word(12'h004, 32'h0000_0105, 1'b0);
        read_word(12'h004, 32'h0000_0005, 1'b0);
        if (lane_enable !== 4'b0101) begin
            $display("BENCH FAIL: lane_enable %b", lane_enable);
            errors++;
        end
        for (int i = 0; i < 8; i++) begin
            write_word(12'h040 + 12'(4 * i), 32'hFFFF_FFFF ^ 32'(i * 32'h0101_1111), 1'b0);
        end
        for (int i = 0; i < 8; i++) begin
            logic [31:0] value;
            value = (32'hFFFF_FFFF ^ 32'(i * 32'h0101_1111)) & 32'h8007_FFFF;
            read_word(12'h040 + 12'(4 * i), value, 1'b0);
            if (ranges[20*i +: 20] !== {value[31], value[18:0]}) begin
                $display("BENCH FAIL: range %0d is %05h", i, ranges[20*i +: 20]);
                errors++;
            end
        end
        write_word(12'h008, 32'hFFFF_FFFF, 1'b0);
        write_word(12'h000, 32'h0, 1'b0);

        // Errors
        read_word(12'h038, 32'h0, 1'b1);
        read_word(12'h03C, 32'h0, 1'b1);
        read_word(12'h060, 32'h0, 1'b1);
        write_word(12'h7FC, 32'h0, 1'b1);
        begin
            logic [31:0] result;
            logic error;
            transfer(1'b0, 12'h004, 3'b001, 32'h0, result, error);
            if (!error) begin
                $display("BENCH FAIL: half-word read was accepted");
                errors++;
            end
            transfer(1'b1, 12'h006, 3'b010, 32'h0, result, error);
            if (!error) begin
                $display("BENCH FAIL: unaligned write was accepted");
                errors++;
            end
        end
        read_word(12'h004, 32'h0000_0005, 1'b0);
        write_word(12'h004, 32'h0000_000F, 1'b0);
    endtask

    task automatic test_counters();
        pulse_events(3, 4'b0011, 4'b1100, 1'b1, 1'b0);
        pulse_events(2, 4'b0000, 4'b1000, 1'b0, 1'b1);
        read_word(12'h010, 32'd3, 1'b0);
        read_word(12'h014, 32'd3, 1'b0);
        read_word(12'h018, 32'd0, 1'b0);
        read_word(12'h02C, 32'd5, 1'b0);
        read_word(12'h028, 32'd3, 1'b0);
        read_word(12'h030, 32'd3, 1'b0);
        read_word(12'h034, 32'd2, 1'b0);
        read_word(12'h00C, 32'h0000_0043, 1'b0);

        // RW1C and set against clear
        write_word(12'h00C, 32'h0000_00F1, 1'b0);
        read_word(12'h00C, 32'h0000_0042, 1'b0);
        fork
            write_word(12'h00C, 32'h0000_0002, 1'b0);
            begin
                @(negedge core_clk);
                while (!u_bridge.start) begin
                    @(negedge core_clk);
                end
                fail_lost = 4'b0010;
                @(negedge core_clk);
                fail_lost = '0;
            end
        join
        read_word(12'h00C, 32'h0000_0042, 1'b0);

        // Clear wins over an increment in the same cycle
        fork
            write_word(12'h004, 32'h0000_010F, 1'b0);
            begin
                @(negedge core_clk);
                while (!u_bridge.clear) begin
                    @(negedge core_clk);
                end
                fail_stored = 4'b1111;
                @(negedge core_clk);
                fail_stored = '0;
            end
        join
        read_word(12'h02C, 32'd0, 1'b0);
        read_word(12'h020, 32'd0, 1'b0);
        read_word(12'h00C, 32'h0000_0040, 1'b0);
        @(negedge core_clk);
        cycle_overflow = 4'b1001;
        @(negedge core_clk);
        cycle_overflow = '0;
        read_word(12'h00C, 32'h0000_0940, 1'b0);
        write_word(12'h00C, 32'h0000_0100, 1'b0);
        read_word(12'h00C, 32'h0000_0840, 1'b0);
    endtask

    task automatic test_tables();
        clear_log();
        for (int lane = 0; lane < 4; lane++) begin
            write_word(table_address(lane, 5 + lane, 0), 32'h1000_0000 + 32'(lane), 1'b0);
            write_word(table_address(lane, 5 + lane, 1), 32'h2000_0000 + 32'(lane), 1'b0);
        end
        for (int lane = 0; lane < 4; lane++) begin
            read_word(table_address(lane, 5 + lane, 0), 32'h1000_0000 + 32'(lane), 1'b0);
            read_word(table_address(lane, 5 + lane, 1), 32'h2000_0000 + 32'(lane), 1'b0);
        end
        if (write_log_lane.size() != 8) begin
            $display("BENCH FAIL: %0d table writes, expected 8", write_log_lane.size());
            errors++;
        end
    endtask

    // A fab reset at each point of a table write. The core must write the whole request exactly
    // once or not at all, and the next access, in the first cycle after the fab reset ends, must
    // be exact.
    task automatic test_fab_reset(input int trial);
        logic [11:0] old_address;
        logic [11:0] new_address;
        logic [31:0] old_data;
        logic [31:0] new_data;
        int old_writes;
        int new_writes;
        old_address = table_address(trial % 4, 20 + trial % 40, trial % 2);
        new_address = table_address((trial + 1) % 4, 10, (trial + 1) % 2);
        old_data = 32'hA000_0000 + 32'(trial);
        new_data = 32'h5000_0000 + 32'(trial);
        clear_log();
        fork
            begin : old_access
                write_word(old_address, old_data, 1'b0);
            end
            begin
                #(1.0 + 3.7 * trial);
                fab_rst_n = 1'b0;
            end
        join_any
        disable fork;
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = ~old_data;
        #(0.5 + 1.3 * (trial % 17));
        fab_rst_n = 1'b1;
        @(negedge fab_clk);
        while (!fab_reset_n) begin
            @(negedge fab_clk);
        end
        write_word(new_address, new_data, 1'b0);
        repeat (20) begin
            @(posedge core_clk);
        end
        old_writes = 0;
        new_writes = 0;
        for (int i = 0; i < write_log_lane.size(); i++) begin
            logic [11:0] address;
            address = table_address(write_log_lane[i], write_log_entry[i], write_log_half[i]);
            if (address == old_address && write_log_data[i] == old_data && new_writes == 0) begin
                old_writes++;
            end else if (address == new_address && write_log_data[i] == new_data) begin
                new_writes++;
            end else begin
                $display("BENCH FAIL: trial %0d wrote %03h with %08h", trial, address, write_log_data[i]);
                errors++;
            end
        end
        trials_with_old += old_writes;
        if (old_writes > 1 || new_writes != 1) begin
            $display("BENCH FAIL: trial %0d wrote the old request %0d times and the new %0d times",
                     trial, old_writes, new_writes);
            errors++;
        end
        read_word(new_address, new_data, 1'b0);
    endtask

    // A core reset while the slave waits for a stalled table read ends the transfer with ERROR
    task automatic test_core_reset_waiting();
        logic [31:0] result;
        logic error;
        table_stall <= 1'b1;
        fork
            transfer(1'b0, table_address(2, 3, 1), 3'b010, 32'd0, result, error);
            begin
                repeat (12) begin
                    @(posedge core_clk);
                end
                core_rst_n <= 1'b0;
            end
        join
        if (!error) begin
            $display("BENCH FAIL: a transfer that met a core reset was not answered with ERROR");
            errors++;
        end
        table_stall <= 1'b0;

        // While the core is in reset
        read_word(12'h000, 32'h0, 1'b1);
        write_word(12'h004, 32'h0, 1'b1);

        // First cycle after the core reset ends: ERROR until the slave sees the core running
        @(posedge fab_clk);
        core_rst_n <= 1'b1;
        transfer(1'b1, 12'h040, 3'b010, 32'h8001_0007, result, error);
        if (!error && ranges[19:0] !== 20'h9_0007) begin
            $display("BENCH FAIL: an accepted write after core reset did not land");
            errors++;
        end
        repeat (4) begin
            @(posedge fab_clk);
        end
        read_word(12'h004, 32'h0000_000F, 1'b0);
        read_word(12'h020, 32'h0, 1'b0);
        write_word(12'h044, 32'h8002_0003, 1'b0);
        read_word(12'h044, 32'h8002_0003, 1'b0);
    endtask

    // A core reset just after the acknowledge rose must leave the answer that the slave takes
    task automatic test_core_reset_answer();
        logic [31:0] result;
        logic error;
        write_word(12'h050, 32'h8003_1234, 1'b0);
        fork
            transfer(1'b0, 12'h050, 3'b010, 32'd0, result, error);
            begin
                @(posedge fab_clk);
                while (!u_ahb.u_acknowledge_sync.first_stage) begin
                    @(posedge fab_clk);
                end
                #1;
                core_rst_n = 1'b0;
            end
        join
        if (error || result !== 32'h8003_1234) begin
            $display("BENCH FAIL: answer under a core reset was %08h, error %0b", result, error);
            errors++;
        end
        #50;
        core_rst_n = 1'b1;
        repeat (6) begin
            @(negedge fab_clk);
        end
        read_word(12'h050, 32'h0, 1'b0);
    endtask

    // Two transfers back to back, the second in the cycle that completes the first
    task automatic test_back_to_back();
        @(negedge fab_clk);
        hsel = 1'b1;
        haddr = 12'h048;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'b010;
        @(negedge fab_clk);
        haddr = 12'h04C;
        hwdata = 32'h8000_1111;
        while (!hreadyout) begin
            @(negedge fab_clk);
        end
        @(negedge fab_clk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = 32'h8000_2222;
        while (!hreadyout) begin
            @(negedge fab_clk);
        end
        @(negedge fab_clk);
        read_word(12'h048, 32'h8000_1111, 1'b0);
        read_word(12'h04C, 32'h8000_2222, 1'b0);
    endtask

    initial begin
        #100;
        fab_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (4) begin
            @(posedge fab_clk);
        end
        test_registers();
        test_counters();
        test_tables();
        test_back_to_back();
        for (int trial = 0; trial < 60; trial++) begin
            test_fab_reset(trial);
        end
        $display("fab reset trials: %0d of 60 wrote the interrupted request", trials_with_old);
        test_core_reset_waiting();
        test_core_reset_answer();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
