// Latency of a lone fail word, over strobe phases, on the whole FCE
`timescale 1ns / 1ps

module latency_tb;

    localparam real STROBE_PERIOD = 10.0;
    localparam real FAB_PERIOD = 20.0;

    // Core period, 7.5 ns (the 133 MHz grade) unless +core_period=8.333 asks for 120 MHz
    real core_period = core_period_argument();

    function automatic real core_period_argument();
        real period;
        if (!$value$plusargs("core_period=%f", period))
            period = 7.5;
        return period;
    endfunction

    // First-record bounds in core cycles: the specification's budget for one failing channel at the
    // period, one more for each further channel, and never above the specification's 20
    localparam real LIMIT = 20.0;
    real budget_one_channel;

    // No register stage may be added on a word's path at 7.5 ns. The grade's RTL gives at most 15.33
    // cycles for one channel there, so a first record half a cycle later than that means an added
    // stage. The rule is the grade's alone, so 8.333 ns has no stage bound.
    real stage_bound_one_channel;
    bit  stage_bound_set = 1'b0;

    function automatic bit set_bounds();
        if (core_period > 7.499 && core_period < 7.501) begin
            budget_one_channel = 16.7;
            stage_bound_one_channel = 15.83;
            stage_bound_set = 1'b1;
            return 1'b1;
        end
        if (core_period > 8.332 && core_period < 8.334) begin
            budget_one_channel = 16.4;
            return 1'b1;
        end
        return 1'b0;
    endfunction

    localparam int PATTERN_LENGTH = 32;
    localparam int FAIL_CYCLE = 12;
    localparam int TAIL_IDLE = 6;

    // A failing start word sits at cycle 0, ahead of every pad offset of mode 0, so its patterns use
    // mode 1, whose entries have pad offset 0
    localparam logic [2:0] START_MODE = 3'd1;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_RECORDS = 12'h030;
    localparam logic [11:0] ADDR_SPLITS = 12'h034;
    localparam logic [11:0] ADDR_RANGE = 12'h040;

    logic        core_clk = 1'b0;
    logic        fab_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        fab_rst_n = 1'b0;

    logic [3:0]  stb_clk = '0;
    logic [7:0]  lane_fail [4];
    logic [3:0]  lane_valid = '0;
    logic [3:0]  lane_start = '0;

    logic [63:0] rec_data;
    logic        rec_valid;
    logic        rec_ready = 1'b1;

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

    // Core rising edges come at core_period / 2 + k * core_period. Each edge is placed from time
    // zero, because half of 8.333 ns is not a whole number of picoseconds and repeated delays would
    // drift away from the planned capture phases.
    initial begin
        longint half_periods;
        half_periods = 0;
        forever begin
            half_periods++;
            #(core_period / 2.0 * real'(half_periods) - $realtime);
            core_clk = ~core_clk;
        end
    end

    always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;

    fce dut (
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
        .rec_ready     (rec_ready),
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
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    function automatic void fail(input string message);
        errors++;
        if (errors <= 40)
            $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    endfunction

    // Lane words
    typedef struct packed {
        logic       valid;
        logic       start;
        logic [7:0] fail;
    } lane_word_t;

    lane_word_t lane_words [4][$];
    realtime    fail_capture;

    // Data changes half a strobe period before each rising edge, so it is centred on the edge.
    // The strobe stops after the lane's last word.
    task automatic run_lane(input int n, input realtime first_edge);
        realtime strobe_edge;
        lane_word_t word;
        strobe_edge = first_edge;
        while (lane_words[n].size() != 0) begin
            word = lane_words[n].pop_front();
            #(strobe_edge - STROBE_PERIOD / 2.0 - $realtime);
            stb_clk[n] = 1'b0;
            lane_valid[n] = word.valid;
            lane_start[n] = word.start;
            lane_fail[n] = word.fail;
            #(STROBE_PERIOD / 2.0);
            stb_clk[n] = 1'b1;
            if (word.valid && word.fail != 8'd0)
                fail_capture = $realtime;
            strobe_edge += STROBE_PERIOD;
        end
        #(STROBE_PERIOD / 2.0);
        stb_clk[n] = 1'b0;
        lane_valid[n] = 1'b0;
        lane_start[n] = 1'b0;
        lane_fail[n] = 8'd0;
    endtask

    function automatic void push_idle(input int n, input int count);
        for (int index = 0; index < count; index++)
            lane_words[n].push_back('{valid: 1'b0, start: 1'b0, fail: 8'd0});
    endfunction

    // One pattern, with a fail word at fail_cycle on the failing lane only. Idle strobes ahead of
    // the pattern keep the fail word FAIL_CYCLE strobes after the lane's first.
    function automatic void push_pattern(input int n, input logic [7:0] mask, input int fail_cycle);
        push_idle(n, FAIL_CYCLE - fail_cycle);
        for (int cycle = 0; cycle < PATTERN_LENGTH; cycle++)
            lane_words[n].push_back('{valid: 1'b1, start: cycle == 0, fail: cycle == fail_cycle ? mask : 8'd0});
        push_idle(n, TAIL_IDLE);
    endfunction

    // Record port. A record counts from the core edge that raised rec_valid for it, which is one
    // period before the edge at which the bench first samples it high.
    logic [63:0] received [$];
    realtime     received_seen [$];
    bit          current_seen = 1'b0;
    realtime     current_seen_time;

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            if (rec_valid && !current_seen) begin
                current_seen = 1'b1;
                current_seen_time = $realtime;
            end
            if (rec_valid && rec_ready) begin
                received.push_back(rec_data);
                received_seen.push_back(current_seen_time);
                current_seen = 1'b0;
            end
        end
    end

    // AHB master, one transfer at a time between falling edges of fab_clk
    task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result, output logic error);
        int waited;
        @(negedge fab_clk);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = write;
        hsize = 3'b010;
        waited = 0;
        while (!hreadyout && waited < 200) begin
            @(negedge fab_clk);
            waited++;
        end
        @(negedge fab_clk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = write ? data : 32'd0;
        while (!hreadyout && waited < 200) begin
            @(negedge fab_clk);
            waited++;
        end
        result = hrdata;
        error = hresp | (waited >= 200);
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] result;
        logic error;
        transfer(1'b1, address, data, result, error);
        if (error)
            fail($sformatf("AHB write %03h = %08h failed", address, data));
    endtask

    task automatic check_register(input string name, input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] result;
        logic error;
        transfer(1'b0, address, 32'd0, result, error);
        if (error)
            fail($sformatf("AHB read of %s failed", name));
        else if (result !== expected)
            fail($sformatf("%s reads %08h, expected %08h", name, result, expected));
    endtask

    // Compactor tables, modes 0 and 1. Channel c of lane n names chain 8n + c in its first slot
    // alone, so that every failing channel gives a record of its own. The pad offset is c in mode 0
    // and 0 in mode 1.
    function automatic logic [5:0] chain_of(input int n, input int channel);
        return 6'(8 * n + channel);
    endfunction

    function automatic int pad_offset(input logic [2:0] mode, input int channel);
        return mode == 3'd0 ? channel : 0;
    endfunction

    function automatic logic [63:0] table_entry(input int n, input logic [2:0] mode, input int channel);
        return {43'd0, 1'b1, chain_of(n, channel), 14'(pad_offset(mode, channel))};
    endfunction

    task automatic load_tables();
        logic [63:0] entry;
        logic [11:0] address;
        logic [2:0]  modes [2] = '{3'd0, START_MODE};
        for (int n = 0; n < 4; n++) begin
            foreach (modes[m]) begin
                for (int channel = 0; channel < 8; channel++) begin
                    entry = table_entry(n, modes[m], channel);
                    address = 12'h800 | 12'(n << 9) | 12'(modes[m] << 6) | 12'(channel << 3);
                    write_register(address, entry[31:0]);
                    write_register(address | 12'h004, entry[63:32]);
                end
            end
        end
    endtask

    // Reset with every strobe running and valid low, then four more strobe cycles
    task automatic reset_engine();
        for (int n = 0; n < 4; n++) begin
            push_idle(n, 24);
            fork
                automatic int lane = n;
                run_lane(lane, 6.0 + 2.3 * lane);
            join_none
        end
        #50;
        fab_rst_n = 1'b1;
        #50.3;
        core_rst_n = 1'b1;
        wait fork;
        check_register("ID", ADDR_ID, fce_tb_pkg::ID_VALUE);
        check_register("STATUS", ADDR_STATUS, 32'h0000_000F);
    endtask

    // Results, by word kind and failing channel count
    typedef enum int {
        MID_PATTERN,
        START_WORD
    } word_kind_t;

    int    pattern_number = 0;
    int    records_total = 0;
    real   worst_first [2][4];
    real   worst_last [2][4];
    string worst_first_case [2][4];
    string worst_last_case [2][4];

    // Worst figures at each lag, in the order of lags
    real   lag_worst_first [][2][4];
    real   lag_worst_last [][2][4];
    string lag_worst_first_case [][2][4];
    string lag_worst_last_case [][2][4];

    // Lane 0's worst phase and lag for each kind, by the first record less one cycle per further channel
    real   lane_worst_latency [2] = '{0.0, 0.0};
    real   lane_worst_phase [2];
    real   lane_worst_lag [2];

    function automatic string kind_text(input word_kind_t kind);
        return kind == START_WORD ? "start word" : "mid-pattern word";
    endfunction

    function automatic string channel_text(input int count);
        if (count == 1)
            return "one channel";
        if (count == 3)
            return "three channels";
        return $sformatf("%0d channels", count);
    endfunction

    function automatic string other_lanes(input int failing_lane);
        case (failing_lane)
            0: return "1-3";
            1: return "0, 2, 3";
            2: return "0, 1, 3";
            default: return "0-2";
        endcase
    endfunction

    // One lone fail word on lane failing_lane, captured phase ns after a core rising edge, while the
    // other strobes run lag ns behind it. A mid-pattern word sits at FAIL_CYCLE, a start word at 0.
    task automatic run_case(input word_kind_t kind, input int failing_lane, input logic [7:0] mask,
                            input real phase, input real lag);
        int          channels;
        int          fail_cycle;
        logic [2:0]  mode;
        string       capture_place;
        string       place;
        string       name;
        realtime     capture;
        realtime     first_edge;
        longint      edge_index;
        logic [63:0] expected [$];
        int          waited;
        real         first_latency;
        real         last_latency;
        real         budget;
        int          lag_index;

        channels = $countones(mask);
        fail_cycle = kind == START_WORD ? 0 : FAIL_CYCLE;
        mode = kind == START_WORD ? START_MODE : 3'd0;
        capture_place = $sformatf("lane %0d captured %0.2f ns after core_clk", failing_lane, phase);
        place = $sformatf("%s, lanes %s lagging %0.2f ns", capture_place, other_lanes(failing_lane), lag);
        name = $sformatf("latency %s, %s on %s", kind_text(kind), channel_text(channels), place);

        // Expected records in channel order, one per failing channel
        for (int channel = 0; channel < 8; channel++)
            if (mask[channel])
                expected.push_back({16'(pattern_number), 14'(fail_cycle), chain_of(failing_lane, channel),
                                    14'(fail_cycle - pad_offset(mode, channel)), 7'd1, 4'(1 << failing_lane),
                                    1'b0, 1'b0, 1'b0});

        // The fail word is captured phase ns after a core edge well ahead of now
        edge_index = longint'(($realtime + 100.0 + STROBE_PERIOD * FAIL_CYCLE) / core_period) + 1;
        capture = core_period / 2.0 + core_period * real'(edge_index) + phase;
        first_edge = capture - STROBE_PERIOD * FAIL_CYCLE;

        received.delete();
        received_seen.delete();
        for (int n = 0; n < 4; n++)
            push_pattern(n, n == failing_lane ? mask : 8'd0, fail_cycle);
        for (int n = 0; n < 4; n++) begin
            fork
                automatic int lane = n;
                automatic realtime start = lane == failing_lane ? first_edge : first_edge + lag;
                run_lane(lane, start);
            join_none
        end
        wait fork;

        waited = 0;
        while (received.size() < expected.size() && waited < 400) begin
            @(posedge core_clk);
            waited++;
        end
        repeat (40) @(posedge core_clk);

        // Records against the tables
        if (received.size() != expected.size())
            fail($sformatf("%s: %0d records, expected %0d", name, received.size(), expected.size()));
        for (int index = 0; index < received.size() && index < expected.size(); index++)
            if (received[index] !== expected[index])
                fail($sformatf("%s: record %0d is %016h, expected %016h", name, index, received[index], expected[index]));
        if (fail_capture < capture - 0.001 || fail_capture > capture + 0.001)
            fail($sformatf("%s: fail word captured at %0.3f ns, planned %0.3f ns", name, fail_capture, capture));

        if (received.size() != 0) begin
            first_latency = (received_seen[0] - core_period - fail_capture) / core_period;
            last_latency = (received_seen[received.size() - 1] - core_period - fail_capture) / core_period;
            $display("%s: first %0.2f last %0.2f cycles", name, first_latency, last_latency);

            // Worst figures, ties keeping the first case
            if (first_latency > worst_first[kind][channels] + 0.001) begin
                worst_first[kind][channels] = first_latency;
                worst_first_case[kind][channels] = place;
            end
            if (last_latency > worst_last[kind][channels] + 0.001) begin
                worst_last[kind][channels] = last_latency;
                worst_last_case[kind][channels] = place;
            end
            lag_index = find_lag(lag);
            if (first_latency > lag_worst_first[lag_index][kind][channels] + 0.001) begin
                lag_worst_first[lag_index][kind][channels] = first_latency;
                lag_worst_first_case[lag_index][kind][channels] = capture_place;
            end
            if (last_latency > lag_worst_last[lag_index][kind][channels] + 0.001) begin
                lag_worst_last[lag_index][kind][channels] = last_latency;
                lag_worst_last_case[lag_index][kind][channels] = capture_place;
            end
            if (failing_lane == 0 && first_latency - real'(channels - 1) > lane_worst_latency[kind] + 0.001) begin
                lane_worst_latency[kind] = first_latency - real'(channels - 1);
                lane_worst_phase[kind] = phase;
                lane_worst_lag[kind] = lag;
            end

            // Budget and stage bound for mid-pattern words, the limit for both kinds
            budget = budget_one_channel + real'(channels - 1);
            if (kind == MID_PATTERN && first_latency > budget)
                fail($sformatf("%s: first record after %0.2f cycles, budget %0.1f", name, first_latency, budget));
            if (kind == MID_PATTERN && stage_bound_set && first_latency > stage_bound_one_channel + real'(channels - 1))
                fail($sformatf("%s: first record after %0.2f cycles, a register stage more than the word path has",
                               name, first_latency));
            if (first_latency > LIMIT)
                fail($sformatf("%s: first record after %0.2f cycles, above the limit of %0.0f", name, first_latency, LIMIT));
        end
        records_total += expected.size();
        pattern_number++;
    endtask

    // Strobe phases
    // The failing lane's capture is swept over the core period, and the other lanes run in phase,
    // half a period, almost a whole period, 15.0 ns and 22.4 ns behind it. A failing start word
    // waits until the other lanes' own start markers have passed their banks and expanders, so its
    // first record comes later the further they lag. A FIFO write that falls on a core edge is left
    // out, since the simulator and not the design decides that tie. Beside a grid of 1 ns (or
    // +step), the sweep puts the writes of each lag just after a core edge, and the failing lane's
    // write also just before one.
    real phases [$];
    real lags [$] = '{0.0, 5.0, 9.9, 15.0, 22.4};
    real step = 1.0;

    function automatic int find_lag(input real lag);
        foreach (lags[l])
            if (lags[l] > lag - 0.001 && lags[l] < lag + 0.001)
                return l;
        $fatal(1, "lag %0.2f ns is not in the sweep", lag);
        return 0;
    endfunction

    function automatic real core_offset(input real time_value);
        return time_value - core_period * $floor(time_value / core_period);
    endfunction

    function automatic bit write_on_core_edge(input real capture_phase);
        real offset;
        offset = core_offset(capture_phase + STROBE_PERIOD);
        return offset < 0.001 || offset > core_period - 0.001;
    endfunction

    function automatic void add_phase(input real phase);
        foreach (phases[p])
            if (phases[p] > phase - 0.001 && phases[p] < phase + 0.001)
                return;
        phases.push_back(phase);
    endfunction

    // Capture phase whose FIFO write, lag ns later, falls on a core edge
    function automatic real tie_phase(input real lag);
        return core_offset(-STROBE_PERIOD - lag);
    endfunction

    function automatic real larger(input real first, input real second);
        return first > second ? first : second;
    endfunction

    initial begin
        logic [7:0] masks [2] = '{8'h10, 8'h86};
        real        other_phases [$];
        real        other_lags [$];

        for (int kind = 0; kind < 2; kind++)
            for (int count = 0; count < 4; count++) begin
                worst_first[kind][count] = 0.0;
                worst_last[kind][count] = 0.0;
                worst_first_case[kind][count] = "";
                worst_last_case[kind][count] = "";
            end
        for (int n = 0; n < 4; n++)
            lane_fail[n] = 8'd0;

        if (!set_bounds()) begin
            $display("BENCH FAIL no latency budget for a core period of %0.3f ns (7.5 and 8.333 have one)",
                     core_period);
            $finish;
        end else if (stage_bound_set) begin
            $display("latency bounds at %0.3f ns, one failing channel: budget %0.2f cycles, stage bound %0.2f cycles",
                     core_period, budget_one_channel, stage_bound_one_channel);
        end else begin
            $display("latency bounds at %0.3f ns, one failing channel: budget %0.2f cycles, stage bound none",
                     core_period, budget_one_channel);
        end

        // Finer sweep on request (+step=0.1 takes about ten seconds)
        if ($value$plusargs("step=%f", step))
            lags = '{0.0, 1.25, 2.5, 3.75, 5.0, 6.25, 7.5, 8.75, 9.9, 12.5, 15.0, 17.5, 19.9, 22.4};
        lag_worst_first = new[lags.size()];
        lag_worst_last = new[lags.size()];
        lag_worst_first_case = new[lags.size()];
        lag_worst_last_case = new[lags.size()];
        for (real phase = 0.05; phase < core_period; phase += step)
            add_phase(phase);
        foreach (lags[l])
            add_phase(tie_phase(lags[l]) + 0.05);
        add_phase(tie_phase(0.0) - 0.05);
        phases.sort();

        reset_engine();
        load_tables();

        // Sweep on lane 0, then each other lane at the phase just after the failing lane's own tie
        // with the longest lag, and at lane 0's worst phase and lag where that differs. Mid-pattern
        // words come first, and start words read mode 1 from their first pattern on.
        for (int kind = 0; kind < 2; kind++) begin
            if (kind == START_WORD)
                write_register(ADDR_RANGE, {1'b1, 12'd0, START_MODE, 16'(pattern_number)});
            foreach (phases[p])
                foreach (lags[l]) begin
                    if (write_on_core_edge(phases[p]) || write_on_core_edge(phases[p] + lags[l]))
                        continue;
                    foreach (masks[m])
                        run_case(word_kind_t'(kind), 0, masks[m], phases[p], lags[l]);
                end

            other_phases = '{tie_phase(0.0) + 0.05};
            other_lags = '{lags[lags.size() - 1]};
            if (lane_worst_lag[kind] != other_lags[0]
                    || lane_worst_phase[kind] < other_phases[0] - 0.001
                    || lane_worst_phase[kind] > other_phases[0] + 0.001) begin
                other_phases.push_back(lane_worst_phase[kind]);
                other_lags.push_back(lane_worst_lag[kind]);
            end
            for (int n = 1; n < 4; n++)
                foreach (other_phases[o])
                    foreach (masks[m])
                        run_case(word_kind_t'(kind), n, masks[m], other_phases[o], other_lags[o]);
        end

        check_register("RECORDS", ADDR_RECORDS, 32'(records_total));
        check_register("SPLITS", ADDR_SPLITS, 32'd0);

        for (int kind = 0; kind < 2; kind++)
            for (int count = 1; count <= 3; count += 2)
                $display("latency worst, %s, %s: first %0.2f cycles (%s), last %0.2f cycles (%s)",
                         kind_text(word_kind_t'(kind)), channel_text(count), worst_first[kind][count],
                         worst_first_case[kind][count], worst_last[kind][count], worst_last_case[kind][count]);
        for (int kind = 0; kind < 2; kind++)
            for (int count = 1; count <= 3; count += 2)
                foreach (lags[l])
                    $display("latency worst, %s, %s, lag %0.2f ns: first %0.2f cycles (%s), last %0.2f cycles (%s)",
                             kind_text(word_kind_t'(kind)), channel_text(count), lags[l],
                             lag_worst_first[l][kind][count], lag_worst_first_case[l][kind][count],
                             lag_worst_last[l][kind][count], lag_worst_last_case[l][kind][count]);
        $display("FIGURE latency_first_cycles %0.2f", larger(worst_first[MID_PATTERN][1], worst_first[MID_PATTERN][3]));
        $display("FIGURE latency_last_cycles %0.2f", larger(worst_last[MID_PATTERN][1], worst_last[MID_PATTERN][3]));
        $display("FIGURE latency_start_first_cycles %0.2f",
                 larger(worst_first[START_WORD][1], worst_first[START_WORD][3]));
        $display("FIGURE latency_start_last_cycles %0.2f",
                 larger(worst_last[START_WORD][1], worst_last[START_WORD][3]));
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #10_000_000;
        $display("BENCH FAIL watchdog: run did not finish within 10 ms");
        $finish;
    end

endmodule
