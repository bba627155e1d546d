// Self-checking top-level testbench of the FCE
module fce_tb;

    import fce_tb_pkg::*;

    // Ports
    logic        stb_clk [4];
    logic [7:0]  lane_fail [4];
    logic        lane_valid [4];
    logic        lane_start [4];
    logic [63:0] rec_data;
    logic        rec_valid;
    logic        rec_ready;
    logic        fab_clk;
    logic        fab_rst_n = 1'b0;
    logic        ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic        ahb_hready;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic        core_clk;
    logic        core_rst_n = 1'b0;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    // The FCE is the only slave on its bus segment
    assign ahb_hready = ahb_hreadyout;

    fce dut (
        .stb_clk0      (stb_clk[0]),
        .stb_clk1      (stb_clk[1]),
        .stb_clk2      (stb_clk[2]),
        .stb_clk3      (stb_clk[3]),
        .lane0_fail    (lane_fail[0]),
        .lane1_fail    (lane_fail[1]),
        .lane2_fail    (lane_fail[2]),
        .lane3_fail    (lane_fail[3]),
        .lane0_valid   (lane_valid[0]),
        .lane1_valid   (lane_valid[1]),
        .lane2_valid   (lane_valid[2]),
        .lane3_valid   (lane_valid[3]),
        .lane0_start   (lane_start[0]),
        .lane1_start   (lane_start[1]),
        .lane2_start   (lane_start[2]),
        .lane3_start   (lane_start[3]),
        .rec_data      (rec_data),
        .rec_valid     (rec_valid),
        .rec_ready     (rec_ready),
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    fce_scoreboard sb;
    fce_stimulus   stim;

    // Bench state
    string       test_name;
    int          seed;
    real         core_period_ns;
    longint      core_period_ps;
    real         watchdog_ns;

    bit          lane_free_run [4];
    bit          lane_release [4];
    bit          lane_holding [4];
    bit          lane_unknown [4];
    bit          lane_guard [4];
    bit          lane_junk [4];
    int          lane_events [4];
    int          idle_since_valid [4];
    int          edges_since_release [4];
    int          uncertain_words [4];

    longint      core_cycle;
    bit          monitor_on = 1'b0;
    bit          held_valid;
    logic [63:0] held_data;
    bit          current_seen;
    longint      current_seen_ps;
    int          ready_mode;
    int          ready_percent;
    int          handshake_run;
    int          longest_run;

    bit          latency_on = 1'b0;
    longint      records_taken = 0;
    longint      taken_at_ready = 0;

    // Reporting
    function automatic void fail(input string message);
        sb.fail(message);
    endfunction

    // Clocks
    initial begin
        core_clk = 1'b0;
        fab_clk = 1'b0;
        #1;
        fork
            forever begin
                #(real'(core_period_ps / 2) / 1000.0);
                core_clk = 1'b1;
                #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
                core_clk = 1'b0;
            end
            forever begin
                #10;
                fab_clk = ~fab_clk;
            end
        join
    end

    // Lane strobes and data
    task automatic lane_cycle(input int n, input bit valid, input bit start, input logic [7:0] fail_bits);
        lane_valid[n] = valid;
        lane_start[n] = start;
        lane_fail[n] = fail_bits;
        #5;
        stb_clk[n] = 1'b1;
        if (!core_rst_n)
            edges_since_release[n] = 0;
        else
            edges_since_release[n]++;
        if (valid) begin
            idle_since_valid[n] = 0;
            if (core_rst_n && !lane_unknown[n]) begin
                if (lane_guard[n] && (fail_bits != 8'd0 || start))
                    fail($sformatf("stimulus: lane %0d word during an enable change", n));
                if (edges_since_release[n] <= 4)
                    uncertain_words[n]++;
                sb.capture(n, start, fail_bits, edges_since_release[n] <= 4, longint'($realtime * 1000.0));
            end
        end else begin
            idle_since_valid[n]++;
        end
        #5;
        stb_clk[n] = 1'b0;
    endtask

    event lane_sync;

    task automatic lane_driver(input int n);
        stim_t entry;
        stb_clk[n] = 1'b0;
        lane_valid[n] = 1'b0;
        lane_start[n] = 1'b0;
        lane_fail[n] = 8'd0;
        #(1.0 + 2.3 * n);
        forever begin
            if (stim.queue[n].size() == 0) begin
                lane_holding[n] = !lane_free_run[n];
                if (lane_free_run[n]) begin
                    if (lane_junk[n])
                        lane_cycle(n, 1'b0, stim.random_percent(10), stim.random_word() & 8'hFF);
                    else
                        lane_cycle(n, 1'b0, 1'b0, 8'd0);
                end else begin
                    #1;
                end
                continue;
            end
            entry = stim.queue[n][0];
            case (int'(entry.kind))
                STIM_PAUSE: begin
                    void'(stim.queue[n].pop_front());
                    lane_holding[n] = 1'b1;
                    lane_valid[n] = 1'b0;
                    #(real'(entry.pause_ps) / 1000.0);
                    lane_holding[n] = 1'b0;
                end
                STIM_SYNC: begin
                    void'(stim.queue[n].pop_front());
                    lane_holding[n] = 1'b1;
                    lane_valid[n] = 1'b0;
                    @(lane_sync);
                    lane_holding[n] = 1'b0;
                end
                STIM_EVENT: begin
                    void'(stim.queue[n].pop_front());
                    lane_events[n]++;
                end
                STIM_HOLD: begin
                    lane_holding[n] = 1'b1;
                    if (lane_release[n]) begin
                        void'(stim.queue[n].pop_front());
                        lane_release[n] = 1'b0;
                        lane_holding[n] = 1'b0;
                    end else begin
                        #1;
                    end
                end
                default: begin
                    lane_holding[n] = 1'b0;
                    void'(stim.queue[n].pop_front());
                    lane_cycle(n, entry.valid, entry.start, entry.fail);
                end
            endcase
        end
    endtask

    for (genvar n = 0; n < 4; n++) begin : lanes
        initial lane_driver(n);
    end

    function automatic bit lanes_quiet();
        for (int n = 0; n < 4; n++) begin
            if (stim.queue[n].size() != 0 && int'(stim.queue[n][0].kind) != STIM_HOLD)
                return 1'b0;
            if (!lane_holding[n] && idle_since_valid[n] < 6)
                return 1'b0;
            if (lane_holding[n] && idle_since_valid[n] < 4)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic wait_lanes_quiet();
        int waited;
        waited = 0;
        while (!lanes_quiet()) begin
            @(posedge core_clk);
            waited++;
            if (waited > 2_000_000) begin
                fail("lanes never became quiet");
                return;
            end
        end
    endtask

    task automatic wait_lane_event(input int n, input int count);
        while (lane_events[n] < count)
            @(posedge core_clk);
    endtask

    task automatic wait_core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    // Record port
    always @(negedge core_clk) begin
        case (ready_mode)
            0: rec_ready = 1'b1;
            1: rec_ready = stim.random_percent(ready_percent);
            default: rec_ready = 1'b0;
        endcase
    end

    always @(posedge core_clk) begin
        core_cycle++;
        if (monitor_on) begin
            if (!core_rst_n) begin
                if (rec_valid)
                    fail("rec_valid high while the core is in reset");
                held_valid = 1'b0;
                current_seen = 1'b0;
            end else begin
                if (held_valid && (!rec_valid || rec_data != held_data))
                    fail($sformatf("rec_data or rec_valid changed while rec_ready was low: %s", record_text(held_data)));
                if (rec_valid && !current_seen) begin
                    current_seen = 1'b1;
                    current_seen_ps = longint'($realtime * 1000.0);
                end
                if (rec_valid && rec_ready) begin
                    records_taken++;
                    sb.received.push_back(rec_data);
                    sb.received_seen_ps.push_back(current_seen_ps);
                    sb.received_cycle.push_back(core_cycle);
                    current_seen = 1'b0;
                    handshake_run++;
                    if (handshake_run > longest_run)
                        longest_run = handshake_run;
                end else begin
                    handshake_run = 0;
                end
                held_valid = rec_valid && !rec_ready;
                held_data = rec_data;
            end
        end
    end

    always @(negedge core_rst_n) begin
        if (monitor_on) begin
            #1;
            if (rec_valid)
                fail("rec_valid still high 1 ns after core_rst_n fell");
        end
    end

    // Records taken by the time each AHB transfer completes
    always @(posedge ahb_hreadyout)
        taken_at_ready = records_taken;

    // AHB master
    task automatic ahb_idle();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b010;
        ahb_haddr = 12'd0;
    endtask

    // One transfer at a time, run by the server below; returns at the fab_clk edge that ends its data phase
    bit          request_write;
    logic [11:0] request_address;
    logic [31:0] request_data;
    logic [2:0]  request_size;
    logic [31:0] response_data;
    bit          response_error;
    int          request_count = 0;
    int          served_count = 0;
    event        served;

    task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                              output logic [31:0] read_data, output bit error);
        request_write = write;
        request_address = address;
        request_data = data;
        request_size = size;
        request_count++;
        @(served);
        read_data = response_data;
        error = response_error;
    endtask

    task automatic ahb_serve();
        int waited;
        bit first_error;
        forever begin
            @(negedge fab_clk);
            if (served_count == request_count)
                continue;
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_hwrite = request_write;
            ahb_hsize = request_size;
            ahb_haddr = request_address;
            waited = 0;
            do begin
                @(posedge fab_clk);
                waited++;
            end while (!ahb_hreadyout && waited < 2000);
            @(negedge fab_clk);
            ahb_idle();
            ahb_hwdata = request_data;
            waited = 0;
            first_error = 1'b0;
            response_error = 1'b0;
            response_data = 32'd0;
            forever begin
                @(posedge fab_clk);
                waited++;
                if (ahb_hreadyout) begin
                    response_data = ahb_hrdata;
                    response_error = ahb_hresp;
                    if (ahb_hresp && !first_error)
                        fail($sformatf("AHB ERROR at %03h without its first cycle", request_address));
                    if (!ahb_hresp && first_error)
                        fail($sformatf("AHB ERROR at %03h ended with OKAY", request_address));
                    break;
                end
                if (ahb_hresp)
                    first_error = 1'b1;
                else if (first_error)
                    fail($sformatf("AHB ERROR at %03h dropped hresp in its second cycle", request_address));
                if (waited > 2000) begin
                    fail($sformatf("AHB transfer at %03h never completed", request_address));
                    response_error = 1'b1;
                    break;
                end
            end
            served_count = request_count;
            -> served;
        end
    endtask

    initial begin
        #1;
        ahb_serve();
    end

    task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        bit error;
        ahb_access(1'b1, address, data, 3'b010, read_data, error);
        if (error)
            fail($sformatf("AHB write %03h = %08h got ERROR", address, data));
        else
            sb.note_write(address, data);
    endtask

    task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
        bit error;
        ahb_access(1'b0, address, 32'd0, 3'b010, data, error);
        if (error)
            fail($sformatf("AHB read %03h got ERROR", address));
    endtask

    task automatic check_reg(input logic [11:0] address, input logic [31:0] expected, input string name);
        logic [31:0] data;
        read_reg(address, data);
        if (data !== expected)
            fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, data, expected));
    endtask

    task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string name);
        logic [31:0] data;
        bit error;
        ahb_access(write, address, 32'hFFFF_FFFF, size, data, error);
        if (!error)
            fail($sformatf("%s: %s at %03h size %0d got OKAY, expected ERROR", name, write ? "write" : "read", address, size));
    endtask

    // Writes only the halves that differ from what the table is known to hold. Each half is
    // known on its own, since the macro powers up with random contents.
    task automatic table_put(input int lane, input int entry, input logic [63:0] value);
        if (!sb.table_known[lane][entry][0] || sb.tables[lane][entry][31:0] != value[31:0])
            write_reg(table_address(lane, entry, 1'b0), value[31:0]);
        if (!sb.table_known[lane][entry][1] || sb.tables[lane][entry][63:32] != value[63:32])
            write_reg(table_address(lane, entry, 1'b1), value[63:32]);
    endtask

    task automatic put_slots(input int lane, input int mode, input int channel, input int count,
                             input logic [5:0] chain0, input logic [13:0] pad0,
                             input logic [5:0] chain1, input logic [13:0] pad1,
                             input logic [5:0] chain2, input logic [13:0] pad2);
        logic [20:0] slot [3];
        slot[0] = count > 0 ? table_slot(chain0, pad0) : 21'd0;
        slot[1] = count > 1 ? table_slot(chain1, pad1) : 21'd0;
        slot[2] = count > 2 ? table_slot(chain2, pad2) : 21'd0;
        table_put(lane, mode * 8 + channel, table_entry(slot[0], slot[1], slot[2]));
    endtask

    // Lane enable change, with no lane word allowed on a changing lane while the write crosses
    task automatic set_enables(input logic [3:0] mask);
        logic [3:0] changed;
        for (int n = 0; n < 4; n++)
            changed[n] = sb.enabled[n] != mask[n];
        for (int n = 0; n < 4; n++)
            lane_guard[n] = changed[n];
        #40;
        write_reg(ADDR_CTRL, {28'd0, mask});
        #200;
        for (int n = 0; n < 4; n++)
            lane_guard[n] = 1'b0;
    endtask

    task automatic wait_stream_idle(input int quiet_cycles);
        int last_count;
        int quiet;
        last_count = -1;
        quiet = 0;
        while (quiet < quiet_cycles) begin
            @(posedge core_clk);
            if (sb.received.size() != last_count) begin
                last_count = sb.received.size();
                quiet = 0;
            end else begin
                quiet++;
            end
        end
    endtask

    task automatic wait_records(input int count, input int limit_cycles);
        int waited;
        waited = 0;
        while (sb.received.size() < count && waited < limit_cycles) begin
            @(posedge core_clk);
            waited++;
        end
    endtask

    // Drain a phase with the lanes still enabled and compare every record
    task automatic finish_phase(input string name, input bit force_ready);
        wait_lanes_quiet();
        sb.compute();
        if (sb.unknown_reads != 0)
            fail($sformatf("%s: stimulus reads %0d table entries that were never written", name, sb.unknown_reads));
        if (force_ready)
            ready_mode = 0;
        wait_records(sb.expected.size(), 200_000 + 40 * sb.expected.size());
        wait_core_cycles(400);
        sb.compare_records(name, 0);
        $display("phase %s: %0d records, %0d splits", name, sb.expected.size(), sb.expected_splits);
        sb.last_rate = sb.phase_rate();
        sb.last_spacing = sb.key_spacing();
        if (latency_on)
            sb.measure_latency(name, core_period_ps);
        sb.next_phase();
        sb.clear_received();
    endtask

    // Counter and status checks at the end of a run
    task automatic check_counters(input string name, input logic [31:0] error_expected);
        for (int n = 0; n < 4; n++) begin
            check_reg(ADDR_FAILS + 12'(4 * n), sb.total_fails[n], $sformatf("%s FAILS%0d", name, n));
            check_reg(ADDR_LOST + 12'(4 * n), sb.total_lost[n], $sformatf("%s LOST%0d", name, n));
        end
        check_reg(ADDR_RECORDS, sb.total_records, $sformatf("%s RECORDS", name));
        check_reg(ADDR_SPLITS, sb.total_splits, $sformatf("%s SPLITS", name));
        check_reg(ADDR_ERROR, error_expected, $sformatf("%s ERROR", name));
        check_reg(ADDR_STATUS, 32'h0000_000F, $sformatf("%s STATUS after the drain", name));
    endtask

    // Random table entries for the modes in use
    task automatic random_tables(input int modes, input int chain_pool, input int pad_limit, input int empty_percent);
        int count;
        logic [5:0] chain [3];
        logic [13:0] pad [3];
        for (int lane = 0; lane < 4; lane++) begin
            for (int mode = 0; mode < modes; mode++) begin
                for (int channel = 0; channel < 8; channel++) begin
                    count = stim.random_percent(empty_percent) ? 0 : 1 + stim.random_below(3);
                    for (int slot = 0; slot < 3; slot++) begin
                        chain[slot] = 6'(stim.random_below(chain_pool));
                        pad[slot] = 14'(stim.random_below(pad_limit + 1));
                    end
                    put_slots(lane, mode, channel, count, chain[0], pad[0], chain[1], pad[1], chain[2], pad[2]);
                end
            end
        end
    endtask

    // Distinct candidates: chain from lane and channel, pad from the slot
    task automatic distinct_tables(input int mode, input int slots);
        for (int lane = 0; lane < 4; lane++)
            for (int channel = 0; channel < 8; channel++)
                put_slots(lane, mode, channel, slots, 6'(lane * 8 + channel), 14'd0, 6'(lane * 8 + channel), 14'd1,
                          6'(lane * 8 + channel), 14'd2);
    endtask

    // Distinct candidates on one lane: consecutive chains at pad 0, three to an entry from channel 0 up
    task automatic spread_candidates(input int lane, input int mode, input int count, input int first_chain,
                                     output logic [7:0] mask);
        int slots;
        mask = 8'd0;
        if (count > 24)
            fail($sformatf("stimulus: %0d candidates do not fit one lane word", count));
        for (int channel = 0; channel < 8; channel++) begin
            slots = count - 3 * channel;
            if (slots <= 0)
                break;
            put_slots(lane, mode, channel, slots, 6'(first_chain + 3 * channel), 14'd0, 6'(first_chain + 3 * channel + 1), 14'd0,
                      6'(first_chain + 3 * channel + 2), 14'd0);
            mask[channel] = 1'b1;
        end
    endtask

    task automatic clear_ranges();
        for (int index = 0; index < 8; index++)
            if (sb.ranges[index] != 32'd0)
                write_reg(ADDR_RANGE + 12'(4 * index), 32'd0);
    endtask

    // Reset at time zero, with every strobe running so that the lane domains reset too
    task automatic initial_reset();
        for (int n = 0; n < 4; n++)
            lane_free_run[n] = 1'b1;
        #300;
        @(posedge fab_clk);
        #3;
        fab_rst_n = 1'b1;
        #37.3;
        core_rst_n = 1'b1;
        #150;
        monitor_on = 1'b1;
        check_reg(ADDR_STATUS, 32'h0000_000F, "STATUS after reset");
    endtask

    task automatic core_reset_pulse(input real length_ns);
        #3.1;
        core_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
        sb.core_reset();
        #150;
    endtask

    // ------------------------------------------------------------------
    // workload: sustained traffic at the stated rates
    // ------------------------------------------------------------------
    task automatic test_workload();
        real mixed_rate;
        real backlog_rate;
        real lane_backlog_rate [4];
        real marker_backlog_rate [4];
        real alternating_rate;
        real worst;
        logic [7:0] full_mask [4];
        string alternating_name;

        for (int lane = 0; lane < 4; lane++)
            for (int channel = 0; channel < 8; channel++)
                put_slots(lane, 0, channel, 1 + (lane + channel) % 3, 6'(lane * 8 + channel), 14'd0,
                          6'(lane * 8 + channel), 14'd1, 6'(lane * 8 + channel), 14'd2);
        for (int lane = 0; lane < 4; lane++)
            for (int channel = 0; channel < 8; channel++)
                put_slots(lane, 1, channel, 1, 6'(32 + channel), 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        for (int lane = 0; lane < 4; lane++)
            spread_candidates(lane, 2, lane_share(WINDOW_ENTRIES, lane), lane * 8, full_mask[lane]);
        put_slots(0, 2, 7, 1, 6'd40, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        ready_mode = 0;

        // All four lanes failing, more candidates than one a cycle
        for (int n = 0; n < 4; n++)
            stim.push_pause(n, 1100 + 2600 * n);
        stim.random_patterns(3, 130, 130, 50, 2, 0, 0);
        finish_phase("workload mixed", 1'b1);
        mixed_rate = sb.last_rate;

        // Backlog on each lane alone, one chain per entry
        backlog_rate = 1.0;
        for (int lane = 0; lane < 4; lane++) begin
            write_reg(ADDR_RANGE, 32'h8001_0000 | 32'(sb.start_state[0].pattern + 16'd1));
            for (int n = 0; n < 4; n++) begin
                stim.push_word(n, 1'b1, 8'd0);
                for (int cycle = 1; cycle < 150; cycle++)
                    stim.push_word(n, 1'b0, (n == lane && cycle >= 10 && cycle < 130) ? 8'hFF : 8'd0);
            end
            finish_phase($sformatf("workload backlog on lane %0d", lane), 1'b1);
            lane_backlog_rate[lane] = sb.last_rate;
            if (sb.last_rate < backlog_rate)
                backlog_rate = sb.last_rate;
        end

        // Backlog of two-cycle patterns on each lane alone, so that a marker comes between every two fail words
        for (int lane = 0; lane < 4; lane++) begin
            for (int n = 0; n < 4; n++) begin
                for (int pattern = 0; pattern < 120; pattern++) begin
                    stim.push_word(n, 1'b1, 8'd0);
                    stim.push_word(n, 1'b0, n == lane ? 8'hFF : 8'd0);
                end
                stim.push_idle(n, 8);
            end
            finish_phase($sformatf("workload marker backlog on lane %0d", lane), 1'b1);
            marker_backlog_rate[lane] = sb.last_rate;
            if (sb.last_rate < backlog_rate)
                backlog_rate = sb.last_rate;
        end

        // Shift cycles alternating between a full window of distinct candidates and one candidate
        alternating_name = $sformatf("alternating %0d/1", WINDOW_ENTRIES);
        write_reg(ADDR_RANGE, 32'h8002_0000 | 32'(sb.start_state[0].pattern + 16'd1));
        for (int n = 0; n < 4; n++) begin
            stim.push_word(n, 1'b1, 8'd0);
            for (int cycle = 1; cycle < 220; cycle++) begin
                if (cycle < 10 || cycle >= 210)
                    stim.push_word(n, 1'b0, 8'd0);
                else if (cycle % 2 == 0)
                    stim.push_word(n, 1'b0, full_mask[n]);
                else
                    stim.push_word(n, 1'b0, n == 0 ? 8'h80 : 8'd0);
            end
        end
        finish_phase({"workload ", alternating_name}, 1'b1);
        alternating_rate = sb.last_rate;
        if (sb.expected_splits != 0 || sb.expected.size() != 100 * (WINDOW_ENTRIES + 1))
            fail($sformatf("stimulus: %s gave %0d records and %0d splits, expected %0d and none", alternating_name,
                           sb.expected.size(), sb.expected_splits, 100 * (WINDOW_ENTRIES + 1)));

        $display("records per cycle: mixed %0.4f, backlog on one lane %0.4f (lanes %0.4f %0.4f %0.4f %0.4f, with markers %0.4f %0.4f %0.4f %0.4f), %s %0.4f",
                 mixed_rate, backlog_rate, lane_backlog_rate[0], lane_backlog_rate[1], lane_backlog_rate[2],
                 lane_backlog_rate[3], marker_backlog_rate[0], marker_backlog_rate[1], marker_backlog_rate[2],
                 marker_backlog_rate[3], alternating_name, alternating_rate);
        worst = mixed_rate;
        if (backlog_rate < worst)
            worst = backlog_rate;
        if (alternating_rate < worst)
            worst = alternating_rate;
        $display("FIGURE records_per_cycle_mixed %0.4f", mixed_rate);
        $display("FIGURE records_per_cycle_backlog %0.4f", backlog_rate);
        $display("FIGURE records_per_cycle_alternating %0.4f", alternating_rate);
        $display("FIGURE records_per_cycle %0.4f", worst);
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_backlog_rate[lane] < 0.95)
                fail($sformatf("backlog on lane %0d alone drains at %0.3f records a cycle", lane, lane_backlog_rate[lane]));
            if (marker_backlog_rate[lane] < 0.95)
                fail($sformatf("backlog of two-cycle patterns on lane %0d alone drains at %0.3f records a cycle", lane,
                               marker_backlog_rate[lane]));
        end
        if (alternating_rate < 0.95)
            fail($sformatf("%s candidates drain at %0.3f records a cycle", alternating_name, alternating_rate));
        if (mixed_rate < 0.95)
            fail($sformatf("four failing lanes drain at %0.3f records a cycle", mixed_rate));
        check_counters("workload", 32'd0);
    endtask

    // ------------------------------------------------------------------
    // latency: lone fail words, capture edge to rec_valid
    // ------------------------------------------------------------------
    task automatic latency_set(input string name, input longint offset0, input longint offset1, input longint offset2,
                               input longint offset3, input bit last_cycle_only);
        longint offsets [4];
        logic [7:0] masks [3];
        int lane;
        int count;
        offsets[0] = offset0;
        offsets[1] = offset1;
        offsets[2] = offset2;
        offsets[3] = offset3;
        masks[0] = 8'h10;
        masks[1] = 8'h41;
        masks[2] = 8'h86;
        for (int n = 0; n < 4; n++) begin
            stim.push_idle(n, 4);
            stim.push_pause(n, 200_000 + offsets[n]);
        end
        if (!last_cycle_only) begin
            // One to three failing channels on each lane in turn
            for (int index = 0; index < 12; index++) begin
                lane = index % 4;
                count = index / 4;
                for (int n = 0; n < 4; n++) begin
                    stim.push_word(n, 1'b1, 8'd0);
                    for (int cycle = 1; cycle < 40; cycle++)
                        stim.push_word(n, 1'b0, (n == lane && cycle == 10 + index % 5) ? masks[count] : 8'd0);
                end
            end
        end
        // A fail on the last shift cycle, followed at once by the next pattern
        for (int index = 0; index < 4; index++) begin
            for (int n = 0; n < 4; n++) begin
                stim.push_word(n, 1'b1, 8'd0);
                for (int cycle = 1; cycle < 30; cycle++)
                    stim.push_word(n, 1'b0, (n == index && cycle == 29) ? 8'h01 : 8'd0);
            end
        end
        for (int n = 0; n < 4; n++)
            stim.push_clean_pattern(n, 30);
        finish_phase(name, 1'b1);
    endtask

    task automatic test_latency();
        distinct_tables(0, 1);
        ready_mode = 0;
        sb.latency_worst = 0.0;
        sb.latency_worst_last = 0.0;
        latency_on = 1'b1;
        latency_set("latency phases 0 2.5 5 7.5", 0, 2500, 5000, 7500, 1'b0);
        latency_set("latency phases 7.5 5 2.5 0", 7500, 5000, 2500, 0, 1'b0);
        latency_set("latency lane 0 early", 0, 9600, 9300, 9800, 1'b0);
        latency_set("latency lane 0 late", 9700, 200, 100, 0, 1'b0);
        latency_set("latency lane 3 late", 300, 100, 0, 9900, 1'b1);
        // A fail on the last shift cycle of the test, with every strobe stopping after four idle cycles
        for (int n = 0; n < 4; n++) begin
            stim.push_idle(n, 4);
            stim.push_pause(n, 100_000 + 2300 * n);
            stim.push_word(n, 1'b1, 8'd0);
            for (int cycle = 1; cycle < 20; cycle++)
                stim.push_word(n, 1'b0, (n == 2 && cycle == 19) ? 8'h08 : 8'd0);
            stim.push_idle(n, 4);
            stim.push_hold(n);
        end
        finish_phase("latency end of burst", 1'b1);
        latency_on = 1'b0;
        for (int n = 0; n < 4; n++)
            lane_release[n] = 1'b1;
        $display("FIGURE latency_cycles %0.2f", sb.latency_worst);
        $display("FIGURE latency_last_record_cycles %0.2f", sb.latency_worst_last);
        if (sb.latency_worst > 20.0)
            fail($sformatf("latency %0.2f core cycles is above 20", sb.latency_worst));
        check_counters("latency", 32'd0);
    endtask

    // ------------------------------------------------------------------
    // split: more distinct candidates in one key than a window holds
    // ------------------------------------------------------------------
    task automatic test_split();
        real rate;
        logic [7:0] below_full_mask;
        logic [7:0] full_groups_mask;
        logic [7:0] over_groups_mask;
        // mode 0: three distinct candidates an entry over all lanes
        for (int lane = 0; lane < 4; lane++)
            for (int channel = 0; channel < 8; channel++)
                put_slots(lane, 0, channel, 3, 6'((lane * 24 + channel * 3) % 64), 14'((lane * 24 + channel * 3) / 64),
                          6'((lane * 24 + channel * 3 + 1) % 64), 14'((lane * 24 + channel * 3 + 1) / 64),
                          6'((lane * 24 + channel * 3 + 2) % 64), 14'((lane * 24 + channel * 3 + 2) / 64));
        // mode 1: one distinct candidate an entry
        distinct_tables(1, 1);
        // mode 2: a group with one matching and two new candidates meets a window one entry short of full
        spread_candidates(0, 2, WINDOW_ENTRIES - 1, 10, below_full_mask);
        put_slots(1, 2, 0, 3, 6'd10, 14'd0, 6'd40, 14'd0, 6'd41, 14'd0);
        put_slots(2, 2, 0, 1, 6'd10, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        // mode 3: every slot of every lane names one cell
        for (int lane = 0; lane < 4; lane++)
            for (int channel = 0; channel < 8; channel++)
                put_slots(lane, 3, channel, 3, 6'd50, 14'd0, 6'd50, 14'd0, 6'd50, 14'd0);
        // mode 4: a full window, then a hit on one of its entries
        spread_candidates(0, 4, WINDOW_ENTRIES - 1, 10, below_full_mask);
        put_slots(1, 4, 0, 1, 6'd45, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        put_slots(2, 4, 0, 1, 6'd12, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        // Mode 0 groups of three: as many as fit one window, and one more
        full_groups_mask = low_channels(WINDOW_ENTRIES / 3);
        over_groups_mask = low_channels(WINDOW_ENTRIES / 3 + 1);
        write_reg(ADDR_RANGE + 12'h0, 32'h8000_0000);
        write_reg(ADDR_RANGE + 12'h4, 32'h8001_0002);
        write_reg(ADDR_RANGE + 12'h8, 32'h8002_0004);
        write_reg(ADDR_RANGE + 12'hC, 32'h8003_0006);
        write_reg(ADDR_RANGE + 12'h10, 32'h8004_0008);
        write_reg(ADDR_RANGE + 12'h14, 32'h8000_000A);
        ready_mode = 0;

        for (int pattern = 0; pattern < 10; pattern++) begin
            for (int n = 0; n < 4; n++) begin
                stim.push_word(n, 1'b1, 8'd0);
                for (int cycle = 1; cycle < 20; cycle++) begin
                    logic [7:0] mask;
                    mask = 8'd0;
                    case (pattern)
                        0: begin
                            if (cycle == 5 && n == 0) mask = over_groups_mask;
                            if (cycle == 6) mask = 8'hFF;
                            if (cycle == 7 && n == 1) mask = over_groups_mask;
                            if (cycle == 7 && n == 2) mask = 8'h01;
                            if (cycle == 8 && n == 0) mask = full_groups_mask;
                            if (cycle == 8 && n == 3) mask = 8'h01;
                            if (cycle == 9 && n == 2) mask = full_groups_mask;
                        end
                        // Mode 1 gives one candidate a channel: exactly a full window, then one more
                        2: begin
                            if (cycle == 5) mask = low_channels(WINDOW_ENTRIES - 8 * n);
                            if (cycle == 6) mask = low_channels(WINDOW_ENTRIES + 1 - 8 * n);
                        end
                        4: begin
                            if (cycle == 5 && n == 0) mask = below_full_mask;
                            if (cycle == 5 && (n == 1 || n == 2)) mask = 8'h01;
                        end
                        6: begin
                            if (cycle == 5) mask = 8'hFF;
                            if (cycle == 6 && n == 0) mask = 8'hFF;
                        end
                        8: begin
                            if (cycle == 5 && n == 0) mask = below_full_mask;
                            if (cycle == 5 && (n == 1 || n == 2)) mask = 8'h01;
                        end
                        default: ;
                    endcase
                    stim.push_word(n, 1'b0, mask);
                end
            end
        end
        // Each boundary case must give its split or keep its single window
        wait_lanes_quiet();
        sb.compute();
        expect_key_shape(16'd0, 14'd8, 3 * (WINDOW_ENTRIES / 3) + 3, 1'b1, -1, 0);
        expect_key_shape(16'd0, 14'd9, 3 * (WINDOW_ENTRIES / 3), 1'b0, -1, 0);
        expect_key_shape(16'd2, 14'd5, WINDOW_ENTRIES, 1'b0, -1, 0);
        expect_key_shape(16'd2, 14'd6, WINDOW_ENTRIES + 1, 1'b1, -1, 0);
        expect_key_shape(16'd4, 14'd5, WINDOW_ENTRIES + 2, 1'b1, 10, 2);
        expect_key_shape(16'd8, 14'd5, WINDOW_ENTRIES, 1'b0, 12, 2);
        finish_phase("split cases", 1'b1);

        // Saturated stream of split keys, 36 candidates a key
        for (int n = 0; n < 4; n++) begin
            stim.push_word(n, 1'b1, 8'd0);
            for (int cycle = 1; cycle < 60; cycle++)
                stim.push_word(n, 1'b0, (n < 2 && cycle >= 2 && cycle < 50) ? 8'h3F : 8'd0);
        end
        finish_phase("split stream", 1'b1);
        rate = sb.last_rate;
        $display("FIGURE split_records_per_cycle %0.4f", rate);
        split_spacing();
        clear_ranges();
        check_counters("split", 32'd0);
    endtask

    // The extra cycle of a split, seen in the spacing of keys at the port. Lanes 0 and 1 give eight groups
    // of one candidate each on every key, so the merge and the window take one group a cycle and a key
    // spans 16 cycles. With 16 distinct candidates (mode 5) every key splits once. With 12 (mode 6, where
    // channels 0 to 3 of both lanes name one cell) none does, and fewer records leave than groups arrive.
    task automatic split_spacing();
        real spacing [2];
        int splits [2];
        int splits_before;
        for (int channel = 0; channel < 8; channel++) begin
            put_slots(0, 5, channel, 1, 6'(20 + channel), 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
            put_slots(1, 5, channel, 1, 6'(28 + channel), 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
            put_slots(0, 6, channel, 1, 6'(20 + channel), 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
            put_slots(1, 6, channel, 1, 6'(channel < 4 ? 20 + channel : 28 + channel), 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        end
        for (int index = 0; index < 2; index++) begin
            write_reg(ADDR_RANGE + 12'h18 + 12'(4 * index), 32'h8000_0000 | 32'((5 + index) << 16)
                      | 32'(sb.start_state[0].pattern + 16'd1));
            for (int n = 0; n < 4; n++) begin
                stim.push_word(n, 1'b1, 8'd0);
                for (int cycle = 1; cycle < 60; cycle++)
                    stim.push_word(n, 1'b0, (n < 2 && cycle >= 2 && cycle < 50) ? 8'hFF : 8'd0);
            end
            splits_before = sb.total_splits;
            finish_phase(index == 0 ? "split spacing, every key split" : "split spacing, no key split", 1'b1);
            spacing[index] = sb.last_spacing;
            splits[index] = sb.total_splits - splits_before;
        end
        $display("split spacing: %0.3f cycles a key with a split, %0.3f without", spacing[0], spacing[1]);
        if (splits[0] != 48 || splits[1] != 0)
            fail($sformatf("stimulus: the split spacing phases gave %0d and %0d splits, expected 48 and none", splits[0],
                           splits[1]));
        if (spacing[1] < 15.9 || spacing[1] > 16.1)
            fail($sformatf("keys of 16 groups without a split leave %0.3f cycles apart, expected 16", spacing[1]));
        if (spacing[0] - spacing[1] < 0.9 || spacing[0] - spacing[1] > 1.1)
            fail($sformatf("a split key leaves %0.3f cycles after the previous one, %0.3f more than a key without a split, expected 1",
                           spacing[0], spacing[0] - spacing[1]));
    endtask

    // Expected records of one key: their count, their split flag, and the hits of the last record of one chain
    function automatic void expect_key_shape(input logic [15:0] pattern, input logic [13:0] cycle, input int records,
                                             input bit split, input int chain, input int hits);
        int count;
        int chain_hits;
        int wrong_split;
        count = 0;
        chain_hits = 0;
        wrong_split = 0;
        foreach (sb.expected[index]) begin
            if (record_key(sb.expected[index]) != {pattern, cycle})
                continue;
            count++;
            if (sb.expected[index][2] != split)
                wrong_split++;
            if (int'(sb.expected[index][33:28]) == chain)
                chain_hits = int'(sb.expected[index][13:7]);
        end
        if (wrong_split != 0)
            fail($sformatf("stimulus: %0d records of key (%0d,%0d) have split %0d", wrong_split, pattern, cycle, !split));
        if (count != records)
            fail($sformatf("stimulus: key (%0d,%0d) gives %0d records, expected %0d", pattern, cycle, count, records));
        if (chain >= 0 && chain_hits != hits)
            fail($sformatf("stimulus: chain %0d of key (%0d,%0d) has %0d hits, expected %0d", chain, pattern, cycle,
                           chain_hits, hits));
    endfunction

    // ------------------------------------------------------------------
    // backpressure: random and long low rec_ready, record buffer full
    // ------------------------------------------------------------------
    task automatic test_backpressure();
        random_tables(1, 64, 3, 10);
        ready_mode = 1;
        ready_percent = 50;
        for (int n = 0; n < 4; n++)
            stim.push_pause(n, 700 + 3100 * n);
        stim.random_patterns(2, 250, 250, 25, 2, 5, 0);
        fork
            begin
                #2000;
                ready_mode = 2;
                #8000;
                longest_run = 0;
                ready_mode = 0;
                #6000;
                ready_mode = 1;
                ready_percent = 15;
                #4000;
                ready_percent = 70;
            end
        join_none
        #20500;
        finish_phase("backpressure", 1'b0);
        $display("longest run of back-to-back records after the long stall: %0d", longest_run);
        if (longest_run < 512)
            fail($sformatf("after the long stall only %0d records left back to back, so the record buffer was not full", longest_run));

        // Short random stalls against a steady stream
        ready_mode = 1;
        ready_percent = 90;
        stim.random_patterns(2, 100, 200, 30, 3, 0, 20);
        finish_phase("backpressure steady", 1'b0);
        ready_mode = 0;
        check_counters("backpressure", 32'd0);
    endtask

    // ------------------------------------------------------------------
    // overflow: a full fail bank on each lane in turn, also across a pattern start
    // ------------------------------------------------------------------
    task automatic test_overflow();
        for (int lane = 0; lane < 4; lane++)
            overflow_lane(lane);
        clear_ranges();
    endtask

    task automatic overflow_lane(input int dense);
        bit present [logic [29:0]];
        int partner;
        int events;
        int dropped;
        int must_drop;
        logic [15:0] base;
        string name;
        partner = (dense + 1) % 4;
        name = $sformatf("overflow on lane %0d", dense);

        // Dense lane words give two records, one of them hit twice; partner lane words join the first of them
        put_slots(dense, 0, 0, 3, 6'd1, 14'd0, 6'd2, 14'd0, 6'd1, 14'd0);
        put_slots(partner, 0, 0, 1, 6'd1, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        put_slots(dense, 3, 0, 1, 6'd33, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        put_slots(partner, 3, 0, 1, 6'd34, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        base = sb.start_state[dense].pattern + 16'd1;
        write_reg(ADDR_RANGE + 12'h0, 32'h8003_0000 | 32'(base + 16'd2));
        write_reg(ADDR_RANGE + 12'h4, 32'h8000_0000 | 32'(base + 16'd3));
        ready_mode = 2;
        events = lane_events[dense];

        for (int n = 0; n < 4; n++) begin
            stim.push_pause(n, 500 + 2700 * ((n - dense + 4) % 4));
            // Dense fails until the bank overflows, record port stalled
            stim.push_word(n, 1'b1, 8'd0);
            for (int cycle = 1; cycle < 1300; cycle++)
                stim.push_word(n, 1'b0, (n == dense || (n == partner && cycle % 10 == 5)) ? 8'h01 : 8'd0);
            // Two pattern starts while the marker cannot be stored
            stim.push_clean_pattern(n, 4);
            stim.push_word(n, 1'b1, 8'd0);
            for (int cycle = 1; cycle < 1200; cycle++) begin
                if (n == dense && cycle == 40)
                    stim.push_event(n);
                if (n == dense && (cycle == 2 || (cycle >= 300 && cycle % 40 == 20)))
                    stim.push_word(n, 1'b0, 8'h01);
                else if (n == partner && cycle >= 300 && cycle % 40 == 21)
                    stim.push_word(n, 1'b0, 8'h01);
                else
                    stim.push_word(n, 1'b0, 8'd0);
            end
            // Dense again: drops, then stores resume while fails continue
            if (n == dense)
                stim.push_event(n);
            stim.push_word(n, 1'b1, 8'd0);
            for (int cycle = 1; cycle < 1300; cycle++) begin
                if (n == dense && cycle == 1200)
                    stim.push_event(n);
                stim.push_word(n, 1'b0, (n == dense || (n == partner && (cycle % 10 == 5 || cycle >= 1190))) ? 8'h01 : 8'd0);
            end
            stim.push_clean_pattern(n, 10);
        end
        wait_lane_event(dense, events + 1);
        ready_mode = 0;
        // In the second overflow rec_ready is high in 30% of cycles, so stores and drops alternate and lost
        // groups mix with clean ones in the window
        wait_lane_event(dense, events + 2);
        ready_mode = 1;
        ready_percent = 30;
        wait_lane_event(dense, events + 3);
        ready_mode = 0;
        wait_lanes_quiet();
        wait_stream_idle(3000);

        // A dense lane fail word is taken as dropped when its key never reached the port
        foreach (sb.received[index])
            if (sb.received[index][3 + dense])
                present[record_key(sb.received[index])] = 1'b1;
        sb.compute();
        dropped = 0;
        must_drop = 0;
        foreach (sb.lane_groups[dense][index]) begin
            logic [29:0] key;
            logic [13:0] cycle;
            logic [15:0] pattern;
            key = sb.lane_groups[dense][index].key;
            pattern = key[29:14];
            cycle = key[13:0];
            if (present.exists(key))
                continue;
            if (index > 0 && sb.lane_groups[dense][index - 1].word == sb.lane_groups[dense][index].word)
                continue;
            sb.dropped[{32'(dense), sb.lane_groups[dense][index].word}] = 1'b1;
            dropped++;
            if (pattern == base + 16'd2 && cycle == 14'd2)
                must_drop++;
            else if (!((pattern == base || pattern == base + 16'd3) && cycle >= 600))
                fail($sformatf("%s: fail word (%0d,%0d) missing where the bank had room", name, pattern, cycle));
        end
        $display("%s: %0d fail words dropped", name, dropped);
        if (must_drop != 1)
            fail($sformatf("%s: the fail word at (base+2, 2), behind a waiting marker, was not dropped", name));
        if (dropped < 100)
            fail($sformatf("%s: only %0d words dropped, the bank never overflowed", name, dropped));
        finish_phase(name, 1'b1);
        check_reg(ADDR_ERROR, 32'(1 << dense), $sformatf("ERROR after %s", name));
        check_reg(ADDR_LOST + 12'(4 * dense), sb.total_lost[dense], $sformatf("LOST%0d after %s", dense, name));
        write_reg(ADDR_ERROR, 32'(1 << dense));
        check_reg(ADDR_ERROR, 32'h0000_0000, $sformatf("ERROR after RW1C, %s", name));
        check_reg(ADDR_LOST + 12'(4 * dense), sb.total_lost[dense], $sformatf("LOST%0d after the ERROR write", dense));
        check_counters(name, 32'd0);
        write_reg(ADDR_CTRL, 32'h0000_010F);
        check_reg(ADDR_CTRL, 32'h0000_000F, "CTRL after clear");
        check_counters($sformatf("%s after clear", name), 32'd0);
    endtask

    // ------------------------------------------------------------------
    // skew: lanes far apart in time, equal keys, disable, stopped strobes
    // ------------------------------------------------------------------
    task automatic test_skew();
        logic [31:0] status;
        logic [15:0] pattern;
        // Lane tables: most fails of one cell so that a second window would show as a second record
        for (int channel = 0; channel < 8; channel++)
            put_slots(0, 0, channel, channel < 4 ? 1 : 3, 6'd5, 14'd0, 6'd5, 14'd0, 6'd5, 14'd0);
        put_slots(1, 0, 0, 1, 6'd6, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        put_slots(1, 0, 1, 1, 6'd5, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        put_slots(2, 0, 0, 1, 6'd5, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        put_slots(2, 0, 1, 1, 6'd9, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        put_slots(2, 0, 2, 1, 6'd5, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        put_slots(3, 0, 0, 1, 6'd7, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        put_slots(3, 0, 1, 1, 6'd5, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        ready_mode = 0;

        // Lane 0 far behind with eight-channel words, lane 1 ahead with newer keys
        stim.push_pause(0, 3_000_000);
        stim.push_pause(1, 1_300);
        stim.push_pause(2, 1_000_000);
        stim.push_pause(3, 2_000_000);
        for (int n = 0; n < 4; n++) begin
            for (int pattern = 0; pattern < 2; pattern++) begin
                stim.push_word(n, 1'b1, 8'd0);
                for (int cycle = 1; cycle < 400; cycle++) begin
                    logic [7:0] mask;
                    mask = 8'd0;
                    if (cycle >= 100 && cycle <= 200 && cycle % 5 == 0) begin
                        if (n == 0) mask = 8'hFF;
                        if (n == 2) mask = 8'h03;
                        if (n == 3) mask = 8'h02;
                    end
                    if (n == 1 && cycle >= 90 && cycle <= 220) mask = 8'h01;
                    if (n == 3 && cycle % 3 == 1) mask = mask | 8'h01;
                    stim.push_word(n, 1'b0, mask);
                end
            end
        end
        finish_phase("skew lane 0 far behind, equal keys", 1'b1);

        // Start word with fails on lanes with empty banks, equal and next keys on other lanes, phase swept
        for (int index = 0; index < 24; index++) begin
            for (int n = 0; n < 4; n++) begin
                stim.push_idle(n, 4);
                stim.push_pause(n, n == 0 ? 200_000 + (index * 431) % 10_000 : 205_000 + 700 * n);
                stim.push_word(n, 1'b1, n == 0 ? 8'h01 : n == 1 ? 8'h02 : n == 2 ? 8'h04 : 8'h00);
                stim.push_word(n, 1'b0, n == 1 ? 8'h01 : n == 2 ? 8'h02 : 8'h00);
                for (int cycle = 2; cycle < 6; cycle++)
                    stim.push_word(n, 1'b0, 8'd0);
            end
        end
        finish_phase("skew start words", 1'b1);

        // Lane 3 disabled mid-pattern with a backlog in its bank, then enabled again
        stim.push_pause(0, 2_000_000);
        stim.push_pause(1, 2_003_000);
        stim.push_pause(2, 2_006_000);
        stim.push_pause(3, 1_000);
        for (int n = 0; n < 4; n++) begin
            stim.push_word(n, 1'b1, 8'd0);
            for (int cycle = 1; cycle < 500; cycle++) begin
                if (n == 3 && (cycle == 160 || cycle == 310))
                    stim.push_event(3);
                if (n == 3 && ((cycle >= 20 && cycle <= 150 && cycle % 2 == 0) || (cycle >= 200 && cycle < 300 && cycle % 2 == 0)
                               || (cycle >= 361 && cycle <= 450 && cycle % 3 == 0)))
                    stim.push_word(n, 1'b0, 8'h01);
                else if (n == 0 && cycle % 4 == 0)
                    stim.push_word(n, 1'b0, 8'h01);
                else
                    stim.push_word(n, 1'b0, 8'd0);
            end
        end
        wait_lane_event(3, 1);
        set_enables(4'b0111);
        wait_lane_event(3, 2);
        set_enables(4'b1111);
        finish_phase("skew lane disable", 1'b1);

        // Lane 2 enabled but stopped: the merge waits and STATUS.waiting shows it, until lane 2 is disabled
        pattern = sb.end_state[0].pattern + 16'd1;
        for (int n = 0; n < 4; n++) begin
            stim.push_word(n, 1'b1, 8'd0);
            for (int cycle = 1; cycle < 300; cycle++) begin
                if (n == 2 && cycle > 50)
                    break;
                stim.push_word(n, 1'b0, (n == 2 && cycle == 40) ? 8'h02 : (n == 0 && cycle % 10 == 0) ? 8'h01 :
                                   (n == 1 && (cycle == 45 || cycle == 60)) ? 8'h01 : 8'd0);
            end
            if (n == 2) begin
                stim.push_idle(2, 4);
                stim.push_hold(2);
            end
        end
        wait_lanes_quiet();
        #2000;
        sb.check_held("lane 2 stopped", {pattern, 14'd50});
        read_reg(ADDR_STATUS, status);
        if (status[7:4] != 4'b0100)
            fail($sformatf("STATUS.waiting is %b with lane 2 stopped, expected 0100", status[7:4]));
        set_enables(4'b1011);
        finish_phase("skew lane stopped then disabled", 1'b1);
        read_reg(ADDR_STATUS, status);
        if (status[7:4] != 4'b0000)
            fail($sformatf("STATUS.waiting is %b after lane 2 was disabled", status[7:4]));
        lane_release[2] = 1'b1;
        #100;
        set_enables(4'b1111);

        // Strobe stops right after its last word, which stays in the capture register
        pattern = sb.end_state[0].pattern + 16'd1;
        for (int n = 0; n < 4; n++) begin
            stim.push_idle(n, 6);
            stim.push_word(n, 1'b1, 8'd0);
            for (int cycle = 1; cycle < 200; cycle++) begin
                stim.push_word(n, 1'b0, (n == 1 && cycle == 20) ? 8'h01 : (n == 0 && (cycle == 10 || cycle == 21 || cycle == 30 || cycle == 50)) ? 8'h01 : 8'd0);
                if (n == 1 && cycle == 20)
                    stim.push_hold(1);
            end
        end
        wait_lanes_quiet_except(1);
        #2000;
        sb.check_held("lane 1 stopped after its last word", {pattern, 14'd19});
        read_reg(ADDR_STATUS, status);
        if (status[7:4] != 4'b0010)
            fail($sformatf("STATUS.waiting is %b with lane 1 stopped after its last word, expected 0010", status[7:4]));
        lane_release[1] = 1'b1;
        finish_phase("skew strobe stopped after last word", 1'b1);

        // Strobe stops four idle cycles after its last word
        pattern = sb.end_state[0].pattern + 16'd1;
        for (int n = 0; n < 4; n++) begin
            stim.push_word(n, 1'b1, 8'd0);
            for (int cycle = 1; cycle < 200; cycle++) begin
                stim.push_word(n, 1'b0, (n == 1 && cycle == 20) ? 8'h01 : (n == 0 && (cycle == 10 || cycle == 21 || cycle == 30)) ? 8'h01 : 8'd0);
                if (n == 1 && cycle == 20) begin
                    stim.push_idle(1, 4);
                    stim.push_hold(1);
                end
            end
        end
        wait_lanes_quiet();
        #2000;
        sb.check_held("lane 1 stopped four cycles after its last word", {pattern, 14'd20});
        read_reg(ADDR_STATUS, status);
        if (status[7:4] != 4'b0010)
            fail($sformatf("STATUS.waiting is %b with lane 1 stopped, expected 0010", status[7:4]));
        lane_release[1] = 1'b1;
        finish_phase("skew strobe stopped after four idle cycles", 1'b1);
        skew_closed_key();
        check_counters("skew", 32'd0);
    endtask

    // Window closes while one lane is behind the others. Mode 1 maps channels 0 to 2, 6 and 7 of every lane to
    // one cell, and the others to none.
    task automatic skew_closed_key();
        logic [15:0] pattern;
        for (int lane = 0; lane < 4; lane++)
            for (int channel = 0; channel < 8; channel++)
                put_slots(lane, 1, channel, channel >= 3 && channel <= 5 ? 0 : 1, 6'd20, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        write_reg(ADDR_RANGE, 32'h8001_0000 | 32'(sb.end_state[0].pattern + 16'd1));

        // The late lane stops with no head while every other lane holds a newer head, so the late lane's
        // progress alone closes the window of its last fail
        for (int late = 0; late < 4; late++) begin
            pattern = sb.end_state[0].pattern + 16'd1;
            for (int n = 0; n < 4; n++) begin
                if (n == late)
                    stim.push_pause(n, 1_500_000);
                stim.push_word(n, 1'b1, 8'd0);
                for (int cycle = 1; cycle < 60; cycle++) begin
                    stim.push_word(n, 1'b0, (n != late && (cycle == 5 || cycle == 30)) || (n == late && cycle == 8) ? 8'h01 : 8'd0);
                    if (n == late && cycle == 20) begin
                        stim.push_idle(n, 4);
                        stim.push_hold(n);
                    end
                end
            end
            wait_lanes_quiet();
            #1000;
            sb.check_held($sformatf("lane %0d stopped behind the heads of the others", late), {pattern, 14'd20});
            lane_release[late] = 1'b1;
            finish_phase($sformatf("skew lane %0d stopped behind the heads of the others", late), 1'b1);
        end

        // The late lane's five groups of one key arrive while the others idle further on, with a gap of three
        // cycles where channels 3 to 5 give no group, and the window must stay open until the last of them
        for (int late = 0; late < 4; late++) begin
            for (int n = 0; n < 4; n++) begin
                if (n == late)
                    stim.push_pause(n, 1_500_000);
                stim.push_word(n, 1'b1, 8'd0);
                for (int cycle = 1; cycle < 100; cycle++)
                    stim.push_word(n, 1'b0, (n == late && cycle == 40) ? 8'hFF : 8'd0);
            end
            finish_phase($sformatf("skew lane %0d late with a word on every channel", late), 1'b1);
        end
        clear_ranges();
    endtask

    task automatic wait_lanes_quiet_except(input int skip);
        int waited;
        waited = 0;
        forever begin
            bit quiet;
            quiet = 1'b1;
            for (int n = 0; n < 4; n++) begin
                if (n == skip)
                    continue;
                if (stim.queue[n].size() != 0 || idle_since_valid[n] < 6)
                    quiet = 1'b0;
            end
            if (quiet && lane_holding[skip])
                break;
            @(posedge core_clk);
            waited++;
            if (waited > 2_000_000) begin
                fail("lanes never became quiet");
                break;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // ahb: registers, tables, ranges and error responses
    // ------------------------------------------------------------------
    task automatic test_ahb();
        logic [31:0] data;
        logic [31:0] values [8];
        logic [63:0] entries [4][64];
        bit error;
        int events;
        int reads;
        int busy_reads;
        longint taken_before;
        longint taken_after;

        // Reset values
        check_reg(ADDR_ID, ID_VALUE, "ID");
        check_reg(ADDR_CTRL, 32'h0000_000F, "CTRL reset");
        check_reg(ADDR_STATUS, 32'h0000_000F, "STATUS reset");
        check_reg(ADDR_ERROR, 32'h0, "ERROR reset");
        for (int n = 0; n < 4; n++) begin
            check_reg(ADDR_LOST + 12'(4 * n), 32'h0, $sformatf("LOST%0d reset", n));
            check_reg(ADDR_FAILS + 12'(4 * n), 32'h0, $sformatf("FAILS%0d reset", n));
        end
        check_reg(ADDR_RECORDS, 32'h0, "RECORDS reset");
        check_reg(ADDR_SPLITS, 32'h0, "SPLITS reset");
        for (int index = 0; index < 8; index++)
            check_reg(ADDR_RANGE + 12'(4 * index), 32'h0, $sformatf("RANGE%0d reset", index));

        // Read-write registers and their unused bits
        write_reg(ADDR_CTRL, 32'hFFFF_FEF5);
        check_reg(ADDR_CTRL, 32'h0000_0005, "CTRL unused bits");
        write_reg(ADDR_CTRL, 32'h0000_000A);
        check_reg(ADDR_CTRL, 32'h0000_000A, "CTRL");
        write_reg(ADDR_CTRL, 32'h0000_000F);
        for (int index = 0; index < 8; index++) begin
            values[index] = stim.random_word();
            write_reg(ADDR_RANGE + 12'(4 * index), index == 3 ? 32'hFFFF_FFFF : values[index]);
        end
        for (int index = 0; index < 8; index++)
            check_reg(ADDR_RANGE + 12'(4 * index), (index == 3 ? 32'hFFFF_FFFF : values[index]) & RANGE_MASK,
                      $sformatf("RANGE%0d", index));

        // Writes to read-only registers change nothing
        for (int index = 0; index < 14; index++) begin
            logic [11:0] address;
            address = index == 0 ? ADDR_ID : index == 1 ? ADDR_STATUS : 12'(16 + 4 * (index - 2));
            ahb_access(1'b1, address, 32'hFFFF_FFFF, 3'b010, data, error);
        end
        check_reg(ADDR_ID, ID_VALUE, "ID after a write");
        check_reg(ADDR_STATUS, 32'h0000_000F, "STATUS after a write");
        for (int n = 0; n < 4; n++) begin
            check_reg(ADDR_LOST + 12'(4 * n), 32'h0, $sformatf("LOST%0d after a write", n));
            check_reg(ADDR_FAILS + 12'(4 * n), 32'h0, $sformatf("FAILS%0d after a write", n));
        end
        check_reg(ADDR_RECORDS, 32'h0, "RECORDS after a write");
        check_reg(ADDR_SPLITS, 32'h0, "SPLITS after a write");

        // Error responses, with no effect
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            expect_error(1'b1, ADDR_RANGE + 12'h4, 3'(size), "transfer size");
            expect_error(1'b0, ADDR_ID, 3'(size), "transfer size");
        end
        expect_error(1'b1, ADDR_RANGE + 12'h5, 3'b010, "unaligned");
        expect_error(1'b1, ADDR_RANGE + 12'h6, 3'b010, "unaligned");
        expect_error(1'b0, ADDR_ID + 12'h1, 3'b010, "unaligned");
        expect_error(1'b1, ADDR_TABLE + 12'h3, 3'b010, "unaligned");
        expect_error(1'b1, ADDR_TABLE + 12'h2, 3'b010, "unaligned");
        for (int index = 0; index < 8; index++) begin
            logic [11:0] address;
            address = index == 0 ? 12'h038 : index == 1 ? 12'h03C : index == 2 ? 12'h060 : index == 3 ? 12'h064 :
                      index == 4 ? 12'h100 : index == 5 ? 12'h400 : index == 6 ? 12'h7FC : 12'h5A0;
            expect_error(1'b1, address, 3'b010, "unmapped");
            expect_error(1'b0, address, 3'b010, "unmapped");
        end
        check_reg(ADDR_RANGE + 12'h4, values[1] & RANGE_MASK, "RANGE1 after refused writes");
        check_reg(ADDR_CTRL, 32'h0000_000F, "CTRL after refused writes");

        // Idle transfer and a deselected transfer change nothing
        @(negedge fab_clk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b1;
        ahb_haddr = ADDR_CTRL;
        @(posedge fab_clk);
        @(negedge fab_clk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b10;
        ahb_hwdata = 32'h0;
        @(posedge fab_clk);
        if (!ahb_hreadyout || ahb_hresp)
            fail("AHB IDLE transfer was not answered with a zero-wait OKAY");
        @(negedge fab_clk);
        ahb_hwdata = 32'h0;
        ahb_idle();
        @(posedge fab_clk);
        if (!ahb_hreadyout || ahb_hresp)
            fail("a deselected transfer was answered");
        check_reg(ADDR_CTRL, 32'h0000_000F, "CTRL after IDLE and deselected transfers");

        // Back-to-back transfers: the read of a written register sees the new value
        ahb_pipelined_pair(ADDR_RANGE + 12'h8, 32'h8005_1234);
        check_reg(ADDR_RANGE + 12'h8, 32'h8005_1234, "RANGE2 after pipelined write");
        clear_ranges();

        // Every table of every lane, both halves
        for (int lane = 0; lane < 4; lane++)
            for (int entry = 0; entry < 64; entry++) begin
                entries[lane][entry] = {1'b0, 31'(stim.random_word()), stim.random_word()};
                write_reg(table_address(lane, entry, 1'b0), entries[lane][entry][31:0]);
                write_reg(table_address(lane, entry, 1'b1), entries[lane][entry][63:32]);
            end
        for (int lane = 0; lane < 4; lane++)
            for (int entry = 0; entry < 64; entry++) begin
                check_reg(table_address(lane, entry, 1'b0), entries[lane][entry][31:0], $sformatf("TABLE lane %0d entry %0d low", lane, entry));
                check_reg(table_address(lane, entry, 1'b1), entries[lane][entry][63:32], $sformatf("TABLE lane %0d entry %0d high", lane, entry));
            end

        // A table read right after a write to the same lane, of the word written and of another entry
        for (int lane = 0; lane < 4; lane++) begin
            entries[lane][lane] = {1'b0, 31'(stim.random_word()), stim.random_word()};
            write_reg(table_address(lane, lane, 1'b1), entries[lane][lane][63:32]);
            check_reg(table_address(lane, lane, 1'b1), entries[lane][lane][63:32],
                      $sformatf("TABLE lane %0d entry %0d high right after its write", lane, lane));
            write_reg(table_address(lane, lane, 1'b0), entries[lane][lane][31:0]);
            check_reg(table_address(lane, 63 - lane, 1'b0), entries[lane][63 - lane][31:0],
                      $sformatf("TABLE lane %0d entry %0d low right after a write to entry %0d", lane, 63 - lane, lane));
        end

        // Counters after traffic, then CTRL.clear
        random_tables(1, 64, 2, 10);
        ready_mode = 0;
        stim.random_patterns(2, 100, 100, 30, 2, 0, 0);
        finish_phase("ahb counters", 1'b1);
        check_counters("ahb traffic", 32'd0);
        write_reg(ADDR_CTRL, 32'h0000_010F);
        check_reg(ADDR_CTRL, 32'h0000_000F, "CTRL.clear reads 0");
        check_counters("ahb after clear", 32'd0);

        // CTRL.clear while the record buffer drains at one record a cycle. Every record taken before the
        // write began is cleared, and every record taken after it completed is counted.
        ready_mode = 2;
        stim.random_patterns(1, 100, 100, 30, 2, 0, 0);
        wait_lanes_quiet();
        #3000;
        read_reg(ADDR_STATUS, data);
        if (data[12:4] != 9'h100)
            fail($sformatf("STATUS is %08h with every record waiting in the record buffer", data));
        ready_mode = 0;
        wait_core_cycles(20);
        taken_before = records_taken;
        ahb_access(1'b1, ADDR_CTRL, 32'h0000_010F, 3'b010, data, error);
        taken_after = taken_at_ready;
        if (error)
            fail("CTRL.clear while records drain got ERROR");
        finish_phase("ahb clear while records drain", 1'b1);
        if (records_taken - taken_after < 20)
            fail($sformatf("stimulus: only %0d records left after the clear", records_taken - taken_after));
        read_reg(ADDR_RECORDS, data);
        if (longint'(data) < records_taken - taken_after || longint'(data) > records_taken - taken_before)
            fail($sformatf("RECORDS is %0d after a clear in mid-stream, expected %0d to %0d", data,
                           records_taken - taken_after, records_taken - taken_before));
        sb.clear_counters();
        sb.total_records = int'(data);
        check_counters("ahb after clear in mid-stream", 32'd0);

        // STATUS.records_pending while a record waits at the port
        ready_mode = 2;
        for (int n = 0; n < 4; n++) begin
            stim.push_word(n, 1'b1, 8'd0);
            for (int cycle = 1; cycle < 20; cycle++)
                stim.push_word(n, 1'b0, (n == 0 && cycle == 5) ? 8'h01 : 8'd0);
        end
        wait_lanes_quiet();
        #1000;
        read_reg(ADDR_STATUS, data);
        if (!data[12])
            fail($sformatf("STATUS.records_pending is 0 with a record held at the port (STATUS %08h)", data));
        if (!rec_valid)
            fail("rec_valid low with a record waiting");
        finish_phase("ahb pending record", 1'b1);

        // Table writes and reads against the expander reading the same table
        for (int channel = 0; channel < 8; channel++)
            put_slots(0, 0, channel, 1 + channel % 3, 6'(channel), 14'd0, 6'(channel + 8), 14'd1, 6'(channel + 16), 14'd2);
        for (int n = 0; n < 4; n++) begin
            stim.push_word(n, 1'b1, 8'd0);
            for (int cycle = 1; cycle < 200; cycle++)
                stim.push_word(n, 1'b0, (n == 0 && cycle >= 5 && cycle < 170) ? 8'hFF : 8'd0);
        end
        while (stim.queue[1].size() != 0)
            @(posedge core_clk);
        #500;
        read_reg(ADDR_STATUS, data);
        if (data[11:8] != 4'b0001)
            fail($sformatf("STATUS.lane_busy is %b with a backlog on lane 0 alone, expected 0001", data[11:8]));
        for (int round = 0; round < 3; round++) begin
            for (int channel = 0; channel < 8; channel++) begin
                write_reg(table_address(0, channel, 1'b0), sb.tables[0][channel][31:0]);
                write_reg(table_address(0, channel, 1'b1), sb.tables[0][channel][63:32]);
                entries[0][40 + channel] = {1'b0, 31'(stim.random_word()), stim.random_word()};
                write_reg(table_address(0, 40 + channel, 1'b0), entries[0][40 + channel][31:0]);
                write_reg(table_address(0, 40 + channel, 1'b1), entries[0][40 + channel][63:32]);
                check_reg(table_address(0, channel, 1'b0), sb.tables[0][channel][31:0], "TABLE lane 0 during expansion");
                check_reg(table_address(0, 40 + channel, 1'b1), entries[0][40 + channel][63:32], "TABLE lane 0 mode 5 during expansion");
            end
        end
        finish_phase("ahb table against expander", 1'b1);

        // Long pattern on every lane, for high cycle and cell bits in every datapath, with lane 0 ahead so that
        // its head buffer fills. Lanes 2 and 3 run in step past cycle 16383, where the cycle saturates. Their
        // first saturated words share one key, so the hit count saturates too.
        for (int lane = 0; lane < 3; lane++)
            for (int channel = 0; channel < 8; channel++)
                put_slots(lane, 0, channel, lane == 2 && channel == 7 ? 0 : 3, 6'(lane * 8 + channel), 14'd0,
                          6'(lane * 8 + channel + 24), 14'(9000 + channel * 111), 6'(63 - channel), 14'(channel + lane));
        for (int channel = 0; channel < 8; channel++)
            put_slots(3, 0, channel, channel == 7 ? 0 : 3, 6'd7, 14'd0, 6'd7, 14'd0, 6'd7, 14'd0);
        stim.push_pause(1, 401_300);
        for (int n = 2; n < 4; n++)
            stim.push_sync(n);
        for (int n = 0; n < 4; n++) begin
            stim.push_word(n, 1'b1, 8'd0);
            for (int cycle = 1; cycle < (n < 2 ? 16384 : 21800); cycle++) begin
                if (n == 3 && cycle == 18380)
                    stim.push_event(3);
                if (n == 3 && cycle == 21700)
                    stim.push_event(3);
                if (n >= 2 && cycle >= 16383 && cycle < 16391)
                    stim.push_word(n, 1'b0, 8'hFF);
                else if (n >= 2 && cycle >= 18400 && cycle < 21700 && cycle % 11 == 0)
                    stim.push_word(n, 1'b0, 8'h80);
                else if (n >= 2 && cycle >= 16200 && cycle < 16383 && cycle % 9 == 0)
                    stim.push_word(n, 1'b0, 8'(cycle * 29));
                else if (n < 2 && cycle >= 16200 && cycle % (7 + n) == 0)
                    stim.push_word(n, 1'b0, n == 0 ? 8'hFF : 8'(stim.random_word()));
                else
                    stim.push_word(n, 1'b0, 8'd0);
            end
        end

        #410;
        -> lane_sync;

        // Lanes 2 and 3 get the same words on the same strobe edges, so they must show the same lane_busy. The
        // saturated words on channel 7 give no candidate, and each one is alone in the lane's path.
        events = lane_events[3];
        wait_lane_event(3, events + 1);
        reads = 0;
        busy_reads = 0;
        while (lane_events[3] < events + 2) begin
            read_reg(ADDR_STATUS, data);
            reads++;
            if (data[11])
                busy_reads++;
            if (data[10] !== data[11])
                fail($sformatf("STATUS.lane_busy is %b with lanes 2 and 3 in step on saturated words", data[11:8]));
            #(1.7 * stim.random_below(23));
        end
        $display("ahb: lane 3 busy in %0d of %0d STATUS reads on saturated words", busy_reads, reads);
        if (busy_reads == 0)
            fail("no STATUS read saw lane 3 busy with its saturated words");
        finish_phase("ahb cycle overflow", 1'b1);
        check_reg(ADDR_ERROR, 32'h0000_0C00, "ERROR.cycle_overflow");
        write_reg(ADDR_ERROR, 32'h0000_0C00);
        check_reg(ADDR_ERROR, 32'h0000_0000, "ERROR after RW1C of cycle_overflow");
        for (int n = 0; n < 4; n++)
            stim.push_clean_pattern(n, 8);
        finish_phase("ahb end", 1'b1);
        check_counters("ahb", 32'd0);
        ahb_busy_saturated();
    endtask

    // STATUS.lane_busy on a lane whose cycle counter has saturated. Lane 1 runs past cycle 16383 while
    // lanes 0, 2 and 3 stop early in the same pattern, so the merge holds lane 1's groups. Its seventh fail
    // word finds no credit and its group waits in the expander. That group's key equals both the progress
    // key and the last key, so only the expander's own holding shows the lane busy.
    task automatic ahb_busy_saturated();
        logic [31:0] data;
        logic [15:0] pattern;
        int fails;
        put_slots(1, 0, 0, 1, 6'd17, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        pattern = sb.end_state[1].pattern + 16'd1;
        for (int n = 0; n < 4; n++)
            if (sb.end_state[n].pattern != sb.end_state[1].pattern)
                fail($sformatf("stimulus: lane %0d is at pattern %0d, lane 1 at %0d", n, sb.end_state[n].pattern,
                               sb.end_state[1].pattern));
        ready_mode = 0;

        for (int n = 0; n < 4; n++) begin
            stim.push_word(n, 1'b1, 8'd0);
            if (n == 1) begin
                fails = 0;
                for (int cycle = 1; cycle < 16420; cycle++) begin
                    if (cycle >= 16383 && cycle % 4 == 3 && fails < 7) begin
                        stim.push_word(n, 1'b0, 8'h01);
                        fails++;
                    end else begin
                        stim.push_word(n, 1'b0, 8'd0);
                    end
                end
            end else begin
                for (int cycle = 1; cycle < 20; cycle++)
                    stim.push_word(n, 1'b0, 8'd0);
            end
            stim.push_idle(n, 4);
            stim.push_hold(n);
            stim.push_clean_pattern(n, 8);
        end
        wait_lanes_quiet();
        #1000;
        sb.check_held("lane 1 saturated behind the others", {pattern, 14'd19});
        read_reg(ADDR_STATUS, data);
        if (data[11:8] != 4'b0010)
            fail($sformatf("STATUS.lane_busy is %b with a group of saturated lane 1 waiting in its expander, expected 0010",
                           data[11:8]));
        if (data != 32'h0000_02DF)
            fail($sformatf("STATUS is %08h with lane 1 saturated behind the others, expected 000002DF", data));
        check_reg(ADDR_ERROR, 32'h0000_0200, "ERROR with lane 1 saturated behind the others");
        for (int n = 0; n < 4; n++)
            lane_release[n] = 1'b1;
        finish_phase("ahb lane 1 saturated behind the others", 1'b1);
        write_reg(ADDR_ERROR, 32'h0000_0200);
        check_counters("ahb after lane 1 saturated", 32'd0);
    endtask

    // Write then read of one address in consecutive address phases
    task automatic ahb_pipelined_pair(input logic [11:0] address, input logic [31:0] data);
        int waited;
        logic [31:0] read_data;
        @(negedge fab_clk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'b010;
        ahb_haddr = address;
        @(posedge fab_clk);
        if (!ahb_hreadyout)
            fail("AHB slave not ready for the pipelined pair");
        @(negedge fab_clk);
        ahb_hwdata = data;
        ahb_hwrite = 1'b0;
        waited = 0;
        do begin
            @(posedge fab_clk);
            waited++;
        end while (!ahb_hreadyout && waited < 2000);
        if (ahb_hresp)
            fail("pipelined write got ERROR");
        sb.note_write(address, data);
        @(negedge fab_clk);
        ahb_idle();
        waited = 0;
        do begin
            @(posedge fab_clk);
            waited++;
        end while (!ahb_hreadyout && waited < 2000);
        read_data = ahb_hrdata;
        if (ahb_hresp || read_data != (data & RANGE_MASK))
            fail($sformatf("pipelined read after write returned %08h (error %0d), expected %08h", read_data, ahb_hresp, data & RANGE_MASK));
    endtask

    // ------------------------------------------------------------------
    // core_reset: core reset alone in mid-traffic
    // ------------------------------------------------------------------
    task automatic test_core_reset();
        logic [31:0] data;
        bit error;
        bit range_taken;
        logic [31:0] old_entry;
        distinct_tables(0, 1);
        table_put(0, 63, 64'h0123_4567_89AB_CDEF);
        ready_mode = 1;
        ready_percent = 70;

        // FIFO overflow on lane 3 from one-word patterns with a fail, which hold the FIFO read a cycle each.
        // Channel 7 of lane 3 has no valid slot, so these words give no record.
        put_slots(3, 0, 7, 0, 6'd0, 14'd0, 6'd0, 14'd0, 6'd0, 14'd0);
        lane_unknown[3] = 1'b1;
        for (int index = 0; index < 60; index++)
            stim.push_word(3, 1'b1, 8'h80);
        stim.push_idle(3, 10);
        wait_lanes_quiet();
        #500;
        read_reg(ADDR_ERROR, data);
        if (data[7:4] != 4'b1000)
            fail($sformatf("ERROR.fifo_overflow is %b after one-word patterns on lane 3", data[7:4]));
        write_reg(ADDR_ERROR, 32'h0000_0FFF);
        read_reg(ADDR_ERROR, data);
        if (data[7:4] != 4'b1000)
            fail($sformatf("ERROR.fifo_overflow is %b after a write of ones, expected 1000", data[7:4]));
        write_reg(ADDR_CTRL, 32'h0000_010F);
        read_reg(ADDR_ERROR, data);
        if (data[7:4] != 4'b1000)
            fail($sformatf("ERROR.fifo_overflow is %b after CTRL.clear, expected 1000", data[7:4]));

        // Traffic that the reset cuts, with every channel of lane 0 failing so that its bank holds a backlog
        for (int n = 0; n < 4; n++)
            stim.push_pause(n, 900 * n + 300);
        stim.random_patterns(4, 200, 200, 30, 2, 0, 0);
        foreach (stim.queue[3][index])
            stim.queue[3][index].fail = 8'd0;
        foreach (stim.queue[0][index])
            if (stim.queue[0][index].valid)
                stim.queue[0][index].fail = 8'hFF;
        wait_records(150, 100_000);
        #3.7;
        core_rst_n = 1'b0;
        #1;
        if (rec_valid)
            fail("rec_valid high during core reset");
        ahb_access(1'b0, ADDR_ID, 32'd0, 3'b010, data, error);
        if (!error)
            fail("AHB read during core reset got OKAY");
        old_entry = sb.tables[0][63][31:0];
        ahb_access(1'b1, table_address(0, 63, 1'b0), ~old_entry, 3'b010, data, error);
        if (!error)
            fail("AHB table write during core reset got OKAY");
        ahb_access(1'b1, ADDR_RANGE, 32'h8001_0000, 3'b010, data, error);
        if (!error)
            fail("AHB range write during core reset got OKAY");

        // The records that came out before the reset are a prefix of the expected ones
        sb.compute();
        sb.compare_records("core reset, records before the reset", 1);
        $display("core reset: %0d of %0d records out before the reset", sb.received.size(), sb.expected.size());
        sb.clear_received();

        // Lanes 1 and 2 stop; the others run on while the core is in reset
        for (int n = 0; n < 4; n++)
            stim.queue[n].delete();
        stim.push_hold(1);
        stim.push_hold(2);
        #400;
        lane_unknown[3] = 1'b0;
        sb.core_reset();

        // Release; lane 1 sends a word on its first edge and AHB starts a transfer in the first fab_clk cycle
        @(posedge fab_clk);
        #1;
        core_rst_n = 1'b1;
        stim.queue[1].delete();
        stim.push_word(1, 1'b1, 8'h01);
        stim.push_idle(1, 8);
        ahb_access(1'b1, ADDR_RANGE + 12'h1C, 32'h8000_FFFF, 3'b010, data, error);
        range_taken = !error;
        $display("core reset: AHB write in the first cycle after the reset got %s", error ? "ERROR" : "OKAY");
        if (!error)
            sb.note_write(ADDR_RANGE + 12'h1C, 32'h8000_FFFF);
        #1000;
        read_reg(ADDR_STATUS, data);
        if (data[3:0] != 4'b1011)
            fail($sformatf("STATUS.lane_ready is %b with lane 2 stopped at the release, expected 1011", data[3:0]));
        lane_release[2] = 1'b1;
        #300;
        read_reg(ADDR_STATUS, data);
        if (data[3:0] != 4'b1111)
            fail($sformatf("STATUS.lane_ready is %b after lane 2 ran, expected 1111", data[3:0]));
        read_reg(ADDR_ERROR, data);
        if (data != 32'd0)
            fail($sformatf("ERROR is %08h after the core reset", data));
        if (uncertain_words[1] != 1)
            fail($sformatf("stimulus: %0d early words on lane 1", uncertain_words[1]));
        read_reg(ADDR_FAILS + 12'h4, data);
        sb.keep_uncertain[1] = data == 32'd1;
        if (data == 32'd1)
            $display("core reset: the lane 1 word on the first strobe edge after the reset was taken");
        else
            $display("core reset: the lane 1 word on the first strobe edge after the reset was lost");
        if (data > 32'd1)
            fail($sformatf("FAILS1 is %0d after one early word", data));
        check_reg(ADDR_RANGE + 12'h1C, range_taken ? 32'h8000_FFFF : 32'h0, "RANGE7 after the write in the first cycle");
        check_reg(table_address(0, 63, 1'b0), old_entry, "TABLE entry written during core reset");

        // Fail words ahead of a lane's first start belong to no pattern, are not counted and give no record
        for (int n = 0; n < 4; n++)
            if (n != 1 || !sb.keep_uncertain[1])
                for (int cycle = 0; cycle < 5; cycle++)
                    stim.push_word(n, 1'b0, 8'(8'h11 << (cycle % 4)));
        wait_lanes_quiet();
        #500;
        for (int n = 0; n < 4; n++)
            if (n != 1)
                check_reg(ADDR_FAILS + 12'(4 * n), 32'd0, $sformatf("FAILS%0d after words ahead of the first start", n));
        check_reg(ADDR_ERROR, 32'd0, "ERROR after words ahead of the first start");

        // Traffic after the reset
        stim.random_patterns(3, 150, 150, 30, 2, 0, 0);
        finish_phase("core reset, after the release", 1'b1);
        check_counters("core reset", 32'd0);

        // Core reset while an AHB read waits for the core: the read ends with ERROR, or with the right data
        for (int attempt = 0; attempt < 3; attempt++) begin
            fork
                ahb_access(1'b0, ADDR_ID, 32'd0, 3'b010, data, error);
                begin
                    @(posedge ahb_hsel);
                    #(32.0 + 9.0 * attempt);
                    core_rst_n = 1'b0;
                end
            join
            if (!error && data !== ID_VALUE)
                fail($sformatf("ID read cut by a core reset returned %08h with OKAY", data));
            $display("core reset: ID read cut by a core reset got %s", error ? "ERROR" : "OKAY");
            #100;
            core_rst_n = 1'b1;
            sb.core_reset();
            #150;
        end
        check_reg(ADDR_ID, ID_VALUE, "ID after the cut reads");

        // In test mode every reset synchronizer follows its pin, so lanes with stopped strobes leave reset
        // with the core. Test mode also opens every clock gate, so the registers need a functional reset after.
        for (int n = 0; n < 4; n++)
            stim.push_hold(n);
        #100;
        test_mode = 1'b1;
        #20;
        core_rst_n = 1'b0;
        #100;
        core_rst_n = 1'b1;
        sb.core_reset();
        #200;
        read_reg(ADDR_STATUS, data);
        if (data[3:0] != 4'b1111)
            fail($sformatf("STATUS.lane_ready is %b after a core reset in test mode with stopped strobes", data[3:0]));
        test_mode = 1'b0;
        #20;
        read_reg(ADDR_STATUS, data);
        if (data[3:0] != 4'b0000)
            fail($sformatf("STATUS.lane_ready is %b after test mode ended with stopped strobes", data[3:0]));
        core_reset_pulse(100.0);
        for (int n = 0; n < 4; n++)
            lane_release[n] = 1'b1;
        #300;
        check_reg(ADDR_STATUS, 32'h0000_000F, "STATUS after test mode and a core reset");
        stim.random_patterns(1, 60, 60, 30, 2, 0, 0);
        finish_phase("core reset, after test mode", 1'b1);
        check_counters("core reset after test mode", 32'd0);
        core_reset_first_access();
    endtask

    // The first access after a core reset, started 0 to 7 fab_clk cycles after the release. Until the slave
    // sees the core out of reset an access gets ERROR and has no effect, and from then on every access is
    // accepted with its data. The strobes keep running, so every lane has left reset (second strobe edge)
    // before any access can be accepted, and STATUS reads 0000000F.
    task automatic core_reset_first_access();
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] expected;
        logic [11:0] address;
        bit error;
        int first_accepted [4];
        string kind_name [4];
        kind_name[0] = "RANGE7 write";
        kind_name[1] = "ID read";
        kind_name[2] = "TABLE read";
        kind_name[3] = "STATUS read";
        for (int kind = 0; kind < 4; kind++)
            first_accepted[kind] = -1;
        if (sb.table_known[0][63] != 2'b11)
            fail("stimulus: table entry 63 of lane 0 is not known");

        for (int delay = 0; delay < 8; delay++) begin
            for (int kind = 0; kind < 4; kind++) begin
                #3.1;
                core_rst_n = 1'b0;
                #100;
                @(posedge fab_clk);
                #1;
                core_rst_n = 1'b1;
                sb.core_reset();
                repeat (delay) @(posedge fab_clk);
                value = 32'h8000_0000 | 32'(delay << 16) | 32'(16'h5A00 + delay);
                address = kind == 0 ? ADDR_RANGE + 12'h1C : kind == 1 ? ADDR_ID : kind == 3 ? ADDR_STATUS
                          : table_address(0, 63, delay % 2);
                expected = kind == 0 ? 32'd0 : kind == 1 ? ID_VALUE : kind == 3 ? 32'h0000_000F
                           : delay % 2 ? sb.tables[0][63][63:32] : sb.tables[0][63][31:0];
                ahb_access(kind == 0, address, value, 3'b010, data, error);
                if (!error && kind > 0 && data !== expected)
                    fail($sformatf("%s %0d fab_clk cycles after a core reset returned %08h with OKAY, expected %08h",
                                   kind_name[kind], delay, data, expected));
                if (error && first_accepted[kind] >= 0)
                    fail($sformatf("%s %0d fab_clk cycles after a core reset got ERROR, though one after %0d cycles was accepted",
                                   kind_name[kind], delay, first_accepted[kind]));
                if (!error && first_accepted[kind] < 0)
                    first_accepted[kind] = delay;
                if (kind == 0) begin
                    if (!error)
                        sb.note_write(address, value);
                    check_reg(address, error ? 32'd0 : value & RANGE_MASK,
                              $sformatf("RANGE7 after a write %0d fab_clk cycles after a core reset (%s)", delay,
                                        error ? "ERROR" : "OKAY"));
                end
            end
        end
        for (int kind = 0; kind < 4; kind++) begin
            $display("core reset: first %s accepted when started %0d fab_clk cycles after the release", kind_name[kind],
                     first_accepted[kind]);
            if (first_accepted[kind] < 0)
                fail($sformatf("no %s within 7 fab_clk cycles of a core reset was accepted", kind_name[kind]));
        end
        clear_ranges();
        stim.random_patterns(1, 60, 60, 30, 2, 0, 0);
        finish_phase("core reset, after the first accesses", 1'b1);
        check_counters("core reset after the first accesses", 32'd0);
    endtask

    // ------------------------------------------------------------------
    // fab_reset: fab reset alone in mid-traffic
    // ------------------------------------------------------------------
    task automatic fab_reset_write(input logic [11:0] address, input logic [31:0] data, input int cycles_before, input real offset_ns,
                                   input int reset_cycles, output bit completed);
        @(negedge fab_clk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'b010;
        ahb_haddr = address;
        completed = 1'b0;
        if (cycles_before >= 0) begin
            @(posedge fab_clk);
            if (!ahb_hreadyout)
                fail("AHB slave not ready before the fab reset");
            @(negedge fab_clk);
            ahb_idle();
            ahb_hwdata = data;
            for (int cycle = 0; cycle < cycles_before; cycle++) begin
                @(posedge fab_clk);
                if (ahb_hreadyout)
                    completed = 1'b1;
                if (completed)
                    break;
            end
        end
        #(offset_ns);
        fab_rst_n = 1'b0;
        ahb_idle();
        repeat (reset_cycles) @(posedge fab_clk);
        @(posedge fab_clk);
        #1;
        fab_rst_n = 1'b1;
    endtask

    task automatic test_fab_reset();
        logic [31:0] data;
        logic [31:0] again;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [11:0] address;
        logic [31:0] neighbours [3];
        logic [11:0] neighbour_address [3];
        bit completed;
        bit error;
        int lane;
        int entry;
        int events;
        random_tables(1, 64, 3, 10);
        for (int lane_index = 0; lane_index < 4; lane_index++)
            for (int entry_index = 48; entry_index < 64; entry_index++)
                table_put(lane_index, entry_index, {1'b0, 31'(stim.random_word()), stim.random_word()});
        write_reg(ADDR_RANGE + 12'h18, 32'h0005_1111);
        write_reg(ADDR_RANGE + 12'h1C, 32'h0002_2222);
        ready_mode = 1;
        ready_percent = 80;
        for (int n = 0; n < 4; n++)
            stim.push_pause(n, 1700 * n + 500);
        stim.random_patterns(5, 300, 300, 20, 2, 0, 0);
        #500;

        events = 0;
        for (int index = 0; index < 24; index++) begin
            if (index % 3 == 2) begin
                address = ADDR_RANGE + (index % 2 ? 12'h18 : 12'h1C);
                old_value = sb.ranges[(address - ADDR_RANGE) >> 2];
                new_value = ~old_value & 32'h0007_FFFF;
                neighbour_address[0] = ADDR_RANGE + (index % 2 ? 12'h1C : 12'h18);
                neighbour_address[1] = ADDR_CTRL;
                neighbour_address[2] = ADDR_RANGE + 12'h10;
            end else begin
                lane = index % 4;
                entry = 48 + (index * 5) % 16;
                address = table_address(lane, entry, index % 2);
                old_value = index % 2 ? sb.tables[lane][entry][63:32] : sb.tables[lane][entry][31:0];
                new_value = index % 2 ? (~old_value & 32'h7FFF_FFFF) : ~old_value;
                neighbour_address[0] = table_address(lane, entry, !(index % 2));
                neighbour_address[1] = table_address(lane, entry < 63 ? entry + 1 : 48, index % 2);
                neighbour_address[2] = table_address((lane + 1) % 4, entry, index % 2);
            end
            for (int neighbour = 0; neighbour < 3; neighbour++)
                read_reg(neighbour_address[neighbour], neighbours[neighbour]);
            fab_reset_write(address, new_value, index % 9 - 1, index % 9 == 0 ? 0.5 + real'(index % 8) : 0.5 + real'((index * 7) % 19),
                            1 + index % 4, completed);
            // The slave ignores a transfer in the first cycle after the fab reset, with an OKAY response
            if (index % 2 == 0) begin
                ahb_access(1'b1, ADDR_RANGE + 12'h14, ~sb.ranges[5] & 32'h0007_FFFF, 3'b010, data, error);
                if (error)
                    fail("AHB write in the first cycle after fab reset got ERROR");
            end else begin
                ahb_access(1'b0, address, 32'd0, 3'b010, data, error);
                if (error)
                    fail("AHB read in the first cycle after fab reset got ERROR");
            end
            check_reg(ADDR_RANGE + 12'h14, sb.ranges[5], "RANGE5 after a write in the first cycle after fab reset");
            read_reg(address, data);
            if (data !== old_value && data !== new_value)
                fail($sformatf("fab reset during a write to %03h left %08h, neither old %08h nor new %08h", address, data,
                               old_value, new_value));
            if (completed && data !== new_value)
                fail($sformatf("write to %03h completed before the fab reset but reads %08h", address, data));
            read_reg(address, again);
            if (again !== data)
                fail($sformatf("%03h read %08h then %08h after the fab reset", address, data, again));
            for (int neighbour = 0; neighbour < 3; neighbour++)
                check_reg(neighbour_address[neighbour], neighbours[neighbour], $sformatf("neighbour %03h of the interrupted write", neighbour_address[neighbour]));
            if (data === new_value)
                sb.note_write(address, new_value);
            if (data === new_value && !completed)
                events++;
            if (lanes_quiet())
                break;
        end
        $display("fab reset: %0d interrupted writes took effect in the core", events);
        finish_phase("fab reset traffic", 1'b0);
        ready_mode = 0;
        check_counters("fab reset", 32'd0);
    endtask

    // ------------------------------------------------------------------
    // random seeds
    // ------------------------------------------------------------------
    task automatic test_random();
        int phases;
        logic [3:0] mask;
        phases = 4;
        for (int phase = 0; phase < phases; phase++) begin
            int modes;
            int style;
            int fail_percent;
            int channels;
            bit toggles;
            modes = 1 + stim.random_below(4);
            style = phase == 1 ? 1 : phase == 3 ? 2 : stim.random_below(4);
            case (style)
                0: random_tables(modes, 64, 10, 15);
                1: random_tables(modes, 5, 2, 5);
                2: random_tables(modes, 64, 2, 0);
                default: random_tables(modes, 16, 3, 30);
            endcase
            for (int index = 0; index < 8; index++) begin
                logic [31:0] value;
                value = stim.random_percent(40) ? (32'h8000_0000 | 32'(stim.random_below(modes) << 16) | 32'(sb.start_state[0].pattern + 16'(stim.random_below(6))))
                                           : 32'(stim.random_below(32'h7FFFF));
                if (value != sb.ranges[index])
                    write_reg(ADDR_RANGE + 12'(4 * index), value);
            end
            for (int n = 0; n < 4; n++)
                lane_junk[n] = stim.random_percent(50);
            toggles = stim.random_percent(50) && phase != phases - 1;
            mask = phase == phases - 1 ? 4'hF : stim.random_percent(30) ? 4'(stim.random_below(16)) : 4'hF;
            if (mask != sb.enable_mask())
                set_enables(mask);
            case (stim.random_below(4))
                0: ready_mode = 0;
                1: begin
                    ready_mode = 1;
                    ready_percent = 20 + stim.random_below(80);
                end
                default: begin
                    ready_mode = 1;
                    ready_percent = 60 + stim.random_below(40);
                end
            endcase
            if (!toggles)
                for (int n = 0; n < 4; n++)
                    stim.push_pause(n, stim.random_below(1_500_000) + 1);
            fail_percent = style == 2 || phase == 1 ? 40 : 10 + stim.random_below(40);
            channels = style == 2 || phase == 1 ? 8 : 1 + stim.random_below(4);
            $display("random phase %0d: tables %0d, modes %0d, enables %b, rec_ready %0d%%, fails %0d%% of up to %0d channels, toggle %0d",
                     phase, style, modes, mask, ready_mode == 0 ? 100 : ready_percent, fail_percent, channels, toggles);
            stim.random_patterns(2 + stim.random_below(3), 40, 160, fail_percent, channels,
                                 toggles ? 0 : stim.random_below(10), toggles ? 0 : 20);
            if (toggles) begin
                int lane;
                lane = stim.random_below(4);
                // Enable change on one lane, inside a clean stretch of its words
                stim.push_word(lane, 1'b1, 8'd0);
                stim.push_event(lane);
                for (int cycle = 1; cycle < 100; cycle++)
                    stim.push_word(lane, 1'b0, 8'd0);
                for (int n = 0; n < 4; n++)
                    if (n != lane)
                        stim.push_clean_pattern(n, 100);
                stim.random_patterns(1, 60, 100, 30, 2, 0, 0);
                wait_lane_event(lane, lane_events[lane] + 1);
                mask = sb.enable_mask();
                mask[lane] = !mask[lane];
                set_enables(mask);
            end
            // Register reads in mid-traffic
            for (int index = 0; index < 6; index++) begin
                logic [31:0] data;
                read_reg(12'(4 * stim.random_below(14)), data);
            end
            check_reg(ADDR_ID, ID_VALUE, "ID in mid-traffic");
            finish_phase($sformatf("random phase %0d", phase), 1'b0);
        end
        ready_mode = 0;
        for (int n = 0; n < 4; n++)
            lane_junk[n] = 1'b0;
        check_counters("random", 32'd0);
    endtask

    // ------------------------------------------------------------------
    // cases: directed cases of the reference model
    // ------------------------------------------------------------------
    logic [15:0] case_config [0:2];
    logic [15:0] case_counts [0:4];
    logic [8:0]  case_lane0 [0:4095];
    logic [8:0]  case_lane1 [0:4095];
    logic [8:0]  case_lane2 [0:4095];
    logic [8:0]  case_lane3 [0:4095];
    logic [63:0] case_tables [0:255];
    logic [19:0] case_ranges [0:7];
    logic [63:0] case_expected [0:4095];
    logic [31:0] case_counters [0:4];

    task automatic run_case(input string name);
        string folder;
        logic [8:0] word;
        int count;
        folder = {"tests/cases/", name, "/"};
        for (int index = 0; index < 5; index++)
            case_counts[index] = 16'd0;
        $readmemh({folder, "config.hex"}, case_config);
        $readmemh({folder, "counts.hex"}, case_counts);
        $readmemh({folder, "lane0.hex"}, case_lane0);
        $readmemh({folder, "lane1.hex"}, case_lane1);
        $readmemh({folder, "lane2.hex"}, case_lane2);
        $readmemh({folder, "lane3.hex"}, case_lane3);
        $readmemh({folder, "tables.hex"}, case_tables);
        $readmemh({folder, "ranges.hex"}, case_ranges);
        $readmemh({folder, "expected.hex"}, case_expected);
        $readmemh({folder, "counters.hex"}, case_counters);
        if (case_config[1] != 16'(WINDOW_ENTRIES))
            fail($sformatf("case %s assumes DEDUP_ENTRIES %0d", name, case_config[1]));
        if (case_counts[4] == 16'd0)
            fail($sformatf("case %s has no expected records", name));

        // Fresh counters and lane counts
        core_reset_pulse(100.0);
        for (int lane = 0; lane < 4; lane++)
            for (int entry = 0; entry < 64; entry++)
                table_put(lane, entry, case_tables[lane * 64 + entry]);
        for (int index = 0; index < 8; index++)
            write_reg(ADDR_RANGE + 12'(4 * index), {case_ranges[index][19], 12'd0, case_ranges[index][18:0]});
        write_reg(ADDR_CTRL, {28'd0, case_config[0][3:0]});

        for (int n = 0; n < 4; n++) begin
            stim.push_pause(n, 1000 + 2900 * n);
            for (int pattern = 0; pattern < int'(case_config[2]); pattern++) begin
                stim.push_word(n, 1'b1, 8'd0);
                stim.push_word(n, 1'b0, 8'd0);
            end
            count = case_counts[n];
            for (int index = 0; index < count; index++) begin
                word = n == 0 ? case_lane0[index] : n == 1 ? case_lane1[index] : n == 2 ? case_lane2[index] : case_lane3[index];
                stim.push_word(n, word[8], word[7:0]);
            end
        end
        ready_mode = 0;
        wait_lanes_quiet();
        sb.compute();

        // The bench's own expectation and the model's must agree
        if (sb.expected.size() != int'(case_counts[4]))
            fail($sformatf("case %s: bench scoreboard expects %0d records, model %0d", name, sb.expected.size(), case_counts[4]));
        for (int index = 0; index < sb.expected.size() && index < int'(case_counts[4]); index++)
            if (sb.expected[index] !== case_expected[index])
                fail($sformatf("case %s: record %0d: bench scoreboard %s, model %s", name, index, record_text(sb.expected[index]),
                               record_text(case_expected[index])));

        // The RTL against the model
        sb.expected.delete();
        for (int index = 0; index < int'(case_counts[4]); index++)
            sb.expected.push_back(case_expected[index]);
        wait_records(sb.expected.size(), 100_000);
        wait_core_cycles(400);
        sb.compare_records({"case ", name}, 0);
        for (int n = 0; n < 4; n++)
            check_reg(ADDR_FAILS + 12'(4 * n), case_counters[n], $sformatf("case %s FAILS%0d", name, n));
        check_reg(ADDR_SPLITS, case_counters[4], $sformatf("case %s SPLITS", name));
        check_reg(ADDR_RECORDS, 32'(case_counts[4]), $sformatf("case %s RECORDS", name));
        $display("case %s: %0d records", name, case_counts[4]);
        sb.next_phase();
        sb.clear_received();
    endtask

    task automatic test_cases();
        run_case("single_channel");
        run_case("three_channels");
        run_case("equal_keys");
        run_case("split");
        run_case("alternating");
        run_case("last_cycle");
        run_case("pad_offset");
        run_case("mode_ranges");
        run_case("pattern_wrap");
        write_reg(ADDR_CTRL, 32'h0000_000F);
        clear_ranges();
        for (int n = 0; n < 4; n++)
            stim.push_clean_pattern(n, 8);
        finish_phase("cases end", 1'b1);
    endtask

    // ------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------
    initial begin
        core_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        rec_ready = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'd0;
        ahb_hwdata = 32'd0;
        ahb_idle();
        monitor_on = 1'b0;
        held_valid = 1'b0;
        held_data = 64'd0;
        current_seen = 1'b0;
        current_seen_ps = 0;
        core_cycle = 0;
        ready_mode = 0;
        ready_percent = 100;
        handshake_run = 0;
        longest_run = 0;
        sb = new();
        for (int n = 0; n < 4; n++) begin
            lane_free_run[n] = 1'b1;
            lane_release[n] = 1'b0;
            lane_holding[n] = 1'b0;
            lane_unknown[n] = 1'b0;
            lane_guard[n] = 1'b0;
            lane_junk[n] = 1'b0;
            lane_events[n] = 0;
            idle_since_valid[n] = 0;
            edges_since_release[n] = 0;
            uncertain_words[n] = 0;
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "seed";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 8.333;
        core_period_ps = longint'(core_period_ns * 1000.0);
        stim = new(32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ test_name.len());
        watchdog_ns = test_name == "cases" ? 2_500_000.0 : 1_000_000.0;
        $display("test %s, seed %0d, core_clk period %0d ps", test_name, seed, core_period_ps);

        initial_reset();
        // Lanes leave reset only on their strobe edges
        #100;
        for (int n = 0; n < 4; n++)
            uncertain_words[n] = 0;

        case (test_name)
            "workload":     test_workload();
            "latency":      test_latency();
            "split":        test_split();
            "backpressure": test_backpressure();
            "overflow":     test_overflow();
            "skew":         test_skew();
            "ahb":          test_ahb();
            "core_reset":   test_core_reset();
            "fab_reset":    test_fab_reset();
            "cases":        test_cases();
            default:        test_random();
        endcase

        for (int n = 0; n < 4; n++)
            if (uncertain_words[n] != 0 && test_name != "core_reset")
                fail($sformatf("stimulus: %0d lane %0d words within four strobe edges of the reset release", uncertain_words[n], n));
        if (sb.errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", sb.errors);
        $finish;
    end

    // Watchdog
    initial begin
        #10;
        forever begin
            #1000;
            if ($realtime > watchdog_ns) begin
                $display("BENCH FAIL watchdog: run did not finish within %0.0f ns", watchdog_ns);
                $finish;
            end
        end
    end

endmodule
