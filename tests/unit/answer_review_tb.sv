// Directed testbench of the registered answer path of the register bridge, on the whole FCE
`timescale 1ns / 1ps

module answer_review_tb;

    localparam real CORE_HALF = 4.1665;
    localparam real FAB_HALF = 10.0;
    localparam real STROBE_HALF = 5.0;
    localparam int PATTERN_LENGTH = 64;
    localparam logic [31:0] IDENTITY = 32'h4643_4501;

    logic core_clk = 1'b0;
    logic fab_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fab_rst_n = 1'b0;
    logic test_mode = 1'b0;

    logic [3:0] stb_clk = '0;
    logic [7:0] lane_fail [4];
    logic [3:0] lane_valid = '0;
    logic [3:0] lane_start = '0;

    logic [63:0] rec_data;
    logic        rec_valid;

    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'b010;
    logic [31:0] hwdata = '0;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic [7:0]  scan_out;

    int errors = 0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(FAB_HALF) fab_clk = ~fab_clk;

    fce u_fce (
        .stb_clk0      (stb_clk[0]),
        .lane0_fail    (lane_fail[0]),
        .lane0_valid   (lane_valid[0]),
        .lane0_start   (lane_start[0]),
        .stb_clk1      (stb_clk[1]),
        .lane1_fail    (lane_fail[1]),
        .lane1_valid   (lane_valid[1]),
        .lane1_start   (lane_start[1]),
        .stb_clk2      (stb_clk[2]),
        .lane2_fail    (lane_fail[2]),
        .lane2_valid   (lane_valid[2]),
        .lane2_start   (lane_start[2]),
        .stb_clk3      (stb_clk[3]),
        .lane3_fail    (lane_fail[3]),
        .lane3_valid   (lane_valid[3]),
        .lane3_start   (lane_start[3]),
        .rec_data      (rec_data),
        .rec_valid     (rec_valid),
        .rec_ready     (1'b1),
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .ahb_hsel      (hsel),
        .ahb_haddr     (haddr),
        .ahb_htrans    (htrans),
        .ahb_hwrite    (hwrite),
        .ahb_hsize     (hsize),
        .ahb_hwdata    (hwdata),
        .ahb_hready    (hreadyout),
        .ahb_hrdata    (hrdata),
        .ahb_hreadyout (hreadyout),
        .ahb_hresp     (hresp),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // Lanes
    // Each strobe runs freely at 100 MHz with its own phase, and data changes at its falling edge.
    // A running lane shifts a fail word every cycle, and a lane given single words sends each one
    // as a one-cycle pattern.
    logic [3:0] lane_run = '0;
    logic [7:0] lane_mask [4];
    int lane_count [4];
    int lane_single [4];

    for (genvar n = 0; n < 4; n++) begin : g_lane
        initial begin
            lane_fail[n] = '0;
            lane_mask[n] = 8'h01;
            lane_count[n] = 0;
            lane_single[n] = 0;
            #(1.0 + 2.3 * n);
            forever begin
                #(STROBE_HALF);
                stb_clk[n] = 1'b1;
                #(STROBE_HALF);
                stb_clk[n] = 1'b0;
                if (lane_run[n]) begin
                    lane_valid[n] = 1'b1;
                    lane_start[n] = (lane_count[n] == 0);
                    lane_fail[n] = lane_mask[n];
                    lane_count[n] = (lane_count[n] + 1) % PATTERN_LENGTH;
                end else if (lane_single[n] > 0) begin
                    lane_valid[n] = 1'b1;
                    lane_start[n] = 1'b1;
                    lane_fail[n] = 8'h01;
                    lane_single[n]--;
                end else begin
                    lane_valid[n] = 1'b0;
                    lane_start[n] = 1'b0;
                    lane_fail[n] = '0;
                end
            end
        end
    end

    // Core cycle log
    // STATUS inputs of the bridge are logged in the middle of every core cycle, with the cycle of
    // the latest access start, so that a read can be matched against what the bits were.
    int unsigned cycle = 0;
    logic [12:0] status_log [1024];
    int unsigned start_cycle = 0;
    int records = 0;

    always @(negedge core_clk) begin
        cycle++;
        status_log[cycle % 1024] = {u_fce.u_bridge.records_pending, u_fce.u_bridge.lane_busy,
                                    u_fce.u_bridge.waiting, u_fce.u_bridge.lane_ready};
        if (u_fce.u_bridge.start) begin
            start_cycle = cycle;
        end
        if (rec_valid) begin
            records++;
        end
    end

    // Lane enable copies
    // Every copy that a unit uses must equal CTRL.lane_enable in every core cycle.
    logic [3:0] enable_extractors;
    logic [3:0] enable_expanders;

    assign enable_extractors = {u_fce.u_extractor3.lane_enable, u_fce.u_extractor2.lane_enable,
                                u_fce.u_extractor1.lane_enable, u_fce.u_extractor0.lane_enable};
    assign enable_expanders = {u_fce.u_expander3.lane_enable, u_fce.u_expander2.lane_enable,
                               u_fce.u_expander1.lane_enable, u_fce.u_expander0.lane_enable};

    int enable_mismatches = 0;

    always @(negedge core_clk) begin
        if (enable_extractors !== u_fce.u_bridge.lane_enable || enable_expanders !== u_fce.u_bridge.lane_enable
                || u_fce.u_merge.lane_enable !== u_fce.u_bridge.lane_enable) begin
            if (enable_mismatches < 5) begin
                $display("BENCH FAIL: lane enable copies %b %b %b against CTRL %b at %0t", enable_extractors,
                         enable_expanders, u_fce.u_merge.lane_enable, u_fce.u_bridge.lane_enable, $time);
            end
            enable_mismatches++;
            errors++;
        end
    end

    // Handshake times, for the trace of a failing fab reset trial
    realtime request_rise = 0.0;
    realtime acknowledge_rise = 0.0;
    realtime acknowledge_fall = 0.0;

    always @(posedge u_fce.ahb_request) begin
        request_rise = $realtime;
    end

    always @(posedge u_fce.bridge_acknowledge) begin
        acknowledge_rise = $realtime;
    end

    always @(negedge u_fce.bridge_acknowledge) begin
        acknowledge_fall = $realtime;
    end

    // AHB master
    // The master drives between falling edges of fab_clk and looks at the slave there.
    int unsigned transfer_begin = 0;

    task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result, output logic error);
        if (fab_clk) begin
            @(negedge fab_clk);
        end
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = write;
        hsize = 3'b010;
        while (!hreadyout) begin
            @(negedge fab_clk);
        end
        transfer_begin = cycle;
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

    // Two transfers, the second address phase in the data phase of the first
    task automatic transfer_pair(input logic first_write, input logic [11:0] first_address,
                                 input logic [31:0] first_data, input logic second_write,
                                 input logic [11:0] second_address, input logic [31:0] second_data,
                                 output logic [31:0] first_result, output logic first_error,
                                 output logic [31:0] second_result, output logic second_error);
        if (fab_clk) begin
            @(negedge fab_clk);
        end
        hsel = 1'b1;
        haddr = first_address;
        htrans = 2'b10;
        hwrite = first_write;
        hsize = 3'b010;
        while (!hreadyout) begin
            @(negedge fab_clk);
        end
        @(negedge fab_clk);
        haddr = second_address;
        hwrite = second_write;
        hwdata = first_write ? first_data : 32'hDEAD_BEEF;
        while (!hreadyout) begin
            @(negedge fab_clk);
        end
        first_result = hrdata;
        first_error = hresp;
        transfer_begin = cycle;
        @(negedge fab_clk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = second_write ? second_data : 32'hDEAD_BEEF;
        while (!hreadyout) begin
            @(negedge fab_clk);
        end
        second_result = hrdata;
        second_error = hresp;
        @(negedge fab_clk);
    endtask

    task automatic write_word(input string name, input logic [11:0] address, input logic [31:0] data);
        logic [31:0] result;
        logic error;
        transfer(1'b1, address, data, result, error);
        if (error !== 1'b0) begin
            $display("BENCH FAIL: %s: write %03h gave ERROR", name, address);
            errors++;
        end
    endtask

    task automatic read_word(input string name, input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] result;
        logic error;
        transfer(1'b0, address, 32'd0, result, error);
        check_read(name, address, result, error, expected);
    endtask

    task automatic check_read(input string name, input logic [11:0] address, input logic [31:0] result,
                              input logic error, input logic [31:0] expected);
        if (error !== 1'b0) begin
            $display("BENCH FAIL: %s: read %03h gave ERROR", name, address);
            errors++;
        end else if (result !== expected) begin
            $display("BENCH FAIL: %s: read %03h gave %08h, expected %08h", name, address, result, expected);
            errors++;
        end
    endtask

    // A STATUS answer must be what the bits were in some cycle of the transfer
    int status_before_start = 0;
    int status_changed_at_start = 0;
    int status_reads = 0;

    task automatic check_status(input string name, input logic [31:0] result, input logic error);
        bit found;
        found = 1'b0;
        status_reads++;
        if (error !== 1'b0 || result[31:13] !== '0) begin
            $display("BENCH FAIL: %s: STATUS gave %08h, error %0b", name, result, error);
            errors++;
            return;
        end
        for (int unsigned c = transfer_begin; c <= cycle; c++) begin
            if (status_log[c % 1024] === result[12:0]) begin
                found = 1'b1;
            end
        end
        if (status_log[(start_cycle - 1) % 1024] !== status_log[start_cycle % 1024]) begin
            status_changed_at_start++;
            if (status_log[(start_cycle - 1) % 1024] === result[12:0]) begin
                status_before_start++;
            end
        end
        if (!found) begin
            $display("BENCH FAIL: %s: STATUS %04h was never the state during the transfer", name, result[12:0]);
            errors++;
        end
    endtask

    task automatic read_status(input string name);
        logic [31:0] result;
        logic error;
        transfer(1'b0, 12'h008, 32'd0, result, error);
        check_status(name, result, error);
    endtask

    // Tables
    logic [31:0] table_model [4][64][2];
    bit table_known [4][64][2];

    function automatic logic [11:0] table_address(int lane, int entry, int half);
        return 12'h800 | 12'(lane << 9) | 12'(entry << 3) | 12'(half << 2);
    endfunction

    function automatic logic [31:0] slot_word(int lane, int entry, int variant);
        logic [5:0] chain;
        chain = 6'(lane * 16 + entry + variant);
        return {11'd0, 1'b1, chain, 14'd0};
    endfunction

    task automatic table_put(input string name, input int lane, input int entry, input int half,
                             input logic [31:0] value);
        write_word(name, table_address(lane, entry, half), value);
        table_model[lane][entry][half] = value;
        table_known[lane][entry][half] = 1'b1;
    endtask

    task automatic table_check(input string name, input int lane, input int entry, input int half);
        read_word(name, table_address(lane, entry, half), table_model[lane][entry][half]);
    endtask

    task automatic wait_core(input int count);
        repeat (count) begin
            @(negedge core_clk);
        end
    endtask

    task automatic lanes_quiet();
        lane_run = '0;
        wait_core(60);
    endtask

    // Retries a transfer until the slave accepts it, and counts the ERROR answers before that
    task automatic first_accepted(input logic write, input logic [11:0] address, input logic [31:0] data,
                                  output logic [31:0] result, output int refused);
        logic error;
        refused = 0;
        transfer(write, address, data, result, error);
        while (error) begin
            refused++;
            transfer(write, address, data, result, error);
        end
    endtask

    // Cases

    // A read in the first cycle after each reset ends: core alone, fab alone, both
    task automatic case_first_after_reset();
        logic [31:0] result;
        int refused;
        int errors_before;
        errors_before = errors;

        core_rst_n = 1'b0;
        #100;
        core_rst_n = 1'b1;
        first_accepted(1'b0, 12'h008, 32'd0, result, refused);
        check_status("status after core reset", result, 1'b0);
        $display("status after core reset: %08h after %0d ERROR answers", result, refused);
        core_rst_n = 1'b0;
        #100;
        core_rst_n = 1'b1;
        first_accepted(1'b0, table_address(3, 3, 1), 32'd0, result, refused);
        check_read("table after core reset", table_address(3, 3, 1), result, 1'b0, table_model[3][3][1]);
        read_word("ctrl after core reset", 12'h004, 32'h0000_000F);
        read_word("error after core reset", 12'h00C, 32'h0);

        @(negedge fab_clk);
        fab_rst_n = 1'b0;
        #45;
        fab_rst_n = 1'b1;
        @(negedge fab_clk);
        while (!u_fce.fab_reset_n) begin
            @(negedge fab_clk);
        end
        for (int lane = 0; lane < 4; lane++) begin
            table_check("table after fab reset", lane, 20 + lane, lane % 2);
        end
        read_status("status after fab reset");

        @(negedge fab_clk);
        fab_rst_n = 1'b0;
        core_rst_n = 1'b0;
        #100;
        fab_rst_n = 1'b1;
        core_rst_n = 1'b1;
        @(negedge fab_clk);
        while (!u_fce.fab_reset_n) begin
            @(negedge fab_clk);
        end
        first_accepted(1'b0, table_address(0, 20, 0), 32'd0, result, refused);
        check_read("table after both resets", table_address(0, 20, 0), result, 1'b0, table_model[0][20][0]);
        read_status("status after both resets");
        $display("case first access after each reset: %s", errors == errors_before ? "holds" : "FAILS");
    endtask

    // STATUS reads while a lane word passes, at every phase against the request
    task automatic case_status_race();
        int errors_before;
        int changed;
        errors_before = errors;
        changed = 0;
        for (int trial = 0; trial < 80; trial++) begin
            logic [31:0] result;
            logic error;
            fork
                transfer(1'b0, 12'h008, 32'd0, result, error);
                begin
                    #(20.0 + 1.3 * trial);
                    lane_single[trial % 2] = 1;
                end
            join
            check_status($sformatf("status race %0d", trial), result, error);
            for (int unsigned c = transfer_begin; c < cycle; c++) begin
                if (status_log[c % 1024] !== status_log[(c + 1) % 1024]) begin
                    changed++;
                    break;
                end
            end
            wait_core(40);
        end
        $display("case STATUS racing a lane change: %0d of 80 reads saw the bits change during the transfer, %s",
                 changed, errors == errors_before ? "holds" : "FAILS");
    endtask

    // CTRL write, then at once a STATUS read, a table read and a CTRL read
    task automatic case_control_then_access();
        logic [31:0] first_result;
        logic first_error;
        logic [31:0] second_result;
        logic second_error;
        int errors_before;
        errors_before = errors;
        transfer_pair(1'b1, 12'h004, 32'h0000_0001, 1'b0, 12'h008, 32'd0, first_result, first_error,
                      second_result, second_error);
        check_status("status after ctrl write", second_result, second_error);
        if (second_result[7:5] !== 3'b000) begin
            $display("BENCH FAIL: merge still waits for disabled lanes: STATUS %08h", second_result);
            errors++;
        end
        transfer_pair(1'b1, 12'h004, 32'h0000_000F, 1'b0, table_address(2, 22, 0), 32'd0, first_result,
                      first_error, second_result, second_error);
        check_read("table after ctrl write", table_address(2, 22, 0), second_result, second_error,
                   table_model[2][22][0]);
        transfer_pair(1'b1, 12'h004, 32'h0000_0006, 1'b0, 12'h004, 32'd0, first_result, first_error,
                      second_result, second_error);
        check_read("ctrl after ctrl write", 12'h004, second_result, second_error, 32'h0000_0006);
        write_word("ctrl", 12'h004, 32'h0000_000F);
        $display("case CTRL write then access: %s (%0d copy mismatches so far)", errors == errors_before ? "holds" : "FAILS",
                 enable_mismatches);
    endtask

    // Table writes and reads of every lane while all four expanders look up the same entries
    task automatic case_tables_under_lookup();
        int errors_before;
        int records_before;
        errors_before = errors;
        records_before = records;
        for (int lane = 0; lane < 4; lane++) begin
            lane_mask[lane] = 8'hFF;
        end
        lane_run = 4'hF;
        wait_core(100);
        for (int round = 0; round < 2; round++) begin
            for (int lane = 0; lane < 4; lane++) begin
                for (int entry = 0; entry < 8; entry += 3) begin
                    for (int half = 0; half < 2; half++) begin
                        logic [31:0] value;
                        logic [31:0] first_result;
                        logic first_error;
                        logic [31:0] second_result;
                        logic second_error;
                        value = half ? 32'h0 : slot_word(lane, entry, round + 1);
                        transfer_pair(1'b1, table_address(lane, entry, half), value, 1'b0,
                                      table_address(lane, entry, half), 32'd0, first_result, first_error,
                                      second_result, second_error);
                        table_model[lane][entry][half] = value;
                        check_read("table write then read under lookup", table_address(lane, entry, half),
                                   second_result, second_error, value);
                    end
                    table_check("table read under lookup", lane, 20 + lane, 0);
                end
            end
        end
        lanes_quiet();
        if (records == records_before) begin
            $display("BENCH FAIL: no records while the expanders were looking up");
            errors++;
        end
        $display("case table access under expander lookup, every lane: %0d records, %s", records - records_before,
                 errors == errors_before ? "holds" : "FAILS");
    endtask

    // Back-to-back table accesses on different lanes
    task automatic case_back_to_back();
        logic [31:0] first_result;
        logic first_error;
        logic [31:0] second_result;
        logic second_error;
        int errors_before;
        errors_before = errors;
        for (int lane = 0; lane < 4; lane++) begin
            int other;
            other = 3 - lane;
            transfer_pair(1'b0, table_address(lane, 20 + lane, 0), 32'd0, 1'b0, table_address(other, 20 + other, 1),
                          32'd0, first_result, first_error, second_result, second_error);
            check_read("back-to-back first", table_address(lane, 20 + lane, 0), first_result, first_error,
                       table_model[lane][20 + lane][0]);
            check_read("back-to-back second", table_address(other, 20 + other, 1), second_result, second_error,
                       table_model[other][20 + other][1]);
            transfer_pair(1'b0, table_address(lane, 20 + lane, 1), 32'd0, 1'b0, 12'h000, 32'd0, first_result,
                          first_error, second_result, second_error);
            check_read("back-to-back table then ID", 12'h000, second_result, second_error, IDENTITY);
        end
        $display("case back-to-back accesses: %s", errors == errors_before ? "holds" : "FAILS");
    endtask

    // Core reset while a table read is in state TABLE with its done flag held
    task automatic case_core_reset_in_table();
        logic [31:0] result;
        logic error;
        int refused;
        int errors_before;
        errors_before = errors;
        fork
            transfer(1'b0, table_address(1, 21, 1), 32'd0, result, error);
            begin
                @(negedge core_clk);
                // UNREGISTERED_ANSWER builds against the bridge from before its answer sources were
                // registered, which has no held done flag, for comparison
`ifdef UNREGISTERED_ANSWER
                while (!(u_fce.u_bridge.state == 2'd1 && u_fce.u_bridge.table_done != 4'd0)) begin
`else
                while (!(u_fce.u_bridge.state == 2'd1 && u_fce.u_bridge.table_done_held != 4'd0)) begin
`endif
                    @(negedge core_clk);
                end
                core_rst_n = 1'b0;
                #100;
                core_rst_n = 1'b1;
            end
        join
        if (error !== 1'b1) begin
            $display("BENCH FAIL: table read under a core reset answered %08h without ERROR", result);
            errors++;
        end
        first_accepted(1'b0, table_address(1, 21, 1), 32'd0, result, refused);
        check_read("table read after core reset in TABLE", table_address(1, 21, 1), result, 1'b0,
                   table_model[1][21][1]);
        read_word("ID after core reset in TABLE", 12'h000, IDENTITY);
        $display("case core reset in TABLE with the done flag held: %s", errors == errors_before ? "holds" : "FAILS");
    endtask

    // Fab reset while a table read is in flight, then a read of ID at the earliest moment allowed
    // The reset ends before the next fab_clk edge, so the slave can take a transfer three edges
    // after the dropped request rose. The dropped access's one-cycle acknowledge must not answer it.
    task automatic case_fab_reset_in_read();
        int errors_before;
        int stale;
        int stale_chain;
        int stale_long;
        errors_before = errors;
        stale_long = 0;
        stale = 0;
        stale_chain = 0;
        for (int trial = 0; trial < 80; trial++) begin
            logic [31:0] result;
            logic error;
            real reset_delay;
            real reset_width;
            realtime dropped_rise;
            realtime reset_time;
            realtime address_time;
            realtime dropped_acknowledge_rise;
            realtime dropped_acknowledge_fall;
            reset_delay = 0.5 + 0.28 * (trial % 40);
            reset_width = trial < 40 ? 0.5 : 8.0;
            fork
                begin : dropped
                    transfer(1'b0, table_address(2, 22, 0), 32'd0, result, error);
                end
                begin
                    @(posedge u_fce.ahb_request);
                    dropped_rise = $realtime;
                    #(reset_delay);
                    fab_rst_n = 1'b0;
                    reset_time = $realtime;
                end
            join_any
            disable fork;
            hsel = 1'b0;
            htrans = 2'b00;
            #(reset_width);
            fab_rst_n = 1'b1;
            @(negedge fab_clk);
            while (!u_fce.fab_reset_n) begin
                @(negedge fab_clk);
            end
            address_time = $realtime + FAB_HALF;
            fork
                begin
                    @(posedge u_fce.ahb_request);
                    dropped_acknowledge_rise = acknowledge_rise;
                    dropped_acknowledge_fall = acknowledge_fall;
                end
            join_none
            transfer(1'b0, 12'h000, 32'd0, result, error);
            if (error !== 1'b0 || result !== IDENTITY) begin
                if ((trial < 40 ? stale - stale_long : stale_long) < 2) begin
                    $display("BENCH FAIL: fab reset trial %0d (reset %0.2f ns after the request, %0.1f ns long): ID read gave %08h, error %0b",
                             trial, reset_delay, reset_width, result, error);
                    $display("  dropped request rose at %0.2f ns, fab reset %0.2f to %0.2f, its acknowledge %0.2f to %0.2f,",
                             dropped_rise, reset_time, reset_time + reset_width, dropped_acknowledge_rise,
                             dropped_acknowledge_fall);
                    $display("  next address phase sampled at %0.2f ns, next request rose at %0.2f ns", address_time,
                             request_rise);
                end
                stale++;
                stale_long += int'(trial >= 40);
                errors++;
                transfer(1'b0, 12'h004, 32'd0, result, error);
                if (result !== 32'h0000_000F) begin
                    stale_chain++;
                end
            end
            wait_core(120);
        end
        $display("case fab reset in a table read: %0d of 80 trials (%0d of 40 with a 0.5 ns reset, %0d of 40 with 8 ns) answered the next read with the dropped answer, %0d the read after too, %s",
                 stale, stale - stale_long, stale_long, stale_chain, errors == errors_before ? "holds" : "FAILS");
    endtask

    // test_mode must open every clock gate of the answer path and the enable copies
    task automatic case_test_mode();
        int errors_before;
        int pulses [6];
        errors_before = errors;
        test_mode = 1'b1;
        wait_core(2);
        fork
            begin
                wait_core(10);
            end
            begin
                forever begin
                    @(posedge core_clk);
                    #0.5;
`ifndef UNREGISTERED_ANSWER
                    for (int lane = 0; lane < 4; lane++) begin
                        pulses[lane] += int'(u_fce.u_bridge.table_word_clock[lane]);
                    end
                    pulses[4] += int'(u_fce.u_bridge.merge_enable_clock);
                    pulses[5] += int'(u_fce.u_bridge.g_lane_enable[3].enable_clock);
`endif
                end
            end
        join_any
        disable fork;
        test_mode = 1'b0;
`ifndef UNREGISTERED_ANSWER
        $display("test_mode: clock edges passed by the table word gates %0d %0d %0d %0d, merge copy %0d, lane 3 copy %0d",
                 pulses[0], pulses[1], pulses[2], pulses[3], pulses[4], pulses[5]);
        for (int gate = 0; gate < 6; gate++) begin
            if (pulses[gate] < 9) begin
                $display("BENCH FAIL: clock gate %0d passed %0d of 10 clock edges in test mode", gate, pulses[gate]);
                errors++;
            end
        end
`endif
        core_rst_n = 1'b0;
        #100;
        core_rst_n = 1'b1;
        wait_core(20);
        $display("case test_mode on the new clock gates: %s", errors == errors_before ? "holds" : "FAILS");
    endtask

    initial begin
        int refused;
        logic [31:0] result;
        #100;
        fab_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (4) begin
            @(posedge fab_clk);
        end

        // Mode 0 entries of every lane and one spare entry each
        for (int lane = 0; lane < 4; lane++) begin
            for (int entry = 0; entry < 8; entry++) begin
                table_put("table load", lane, entry, 0, slot_word(lane, entry, 0));
                table_put("table load", lane, entry, 1, 32'h0);
            end
            table_put("table load", lane, 20 + lane, 0, 32'h1357_0000 + 32'(lane));
            table_put("table load", lane, 20 + lane, 1, 32'h2468_0000 + 32'(lane));
        end
        table_put("table load", 3, 3, 1, 32'h0000_0000);

        case_first_after_reset();
        case_status_race();
        case_control_then_access();
        case_tables_under_lookup();
        case_back_to_back();
        case_core_reset_in_table();
        case_fab_reset_in_read();
        case_test_mode();

        $display("STATUS reads: %0d, %0d with a change in the start cycle, of which %0d gave the bits of the cycle before",
                 status_reads, status_changed_at_start, status_before_start);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
