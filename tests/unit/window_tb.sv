// Unit testbench of dedup_window against a small reference model
`timescale 1ns / 1ps

module window_tb;

    parameter int ENTRIES = 16;

    typedef struct {
        logic [29:0] key;
        logic [1:0] lane;
        logic lost;
        logic [2:0] valid;
        logic [2:0][19:0] candidate;
    } group_t;

    logic clock = 1'b0;
    logic reset_n = 1'b0;
    logic in_valid = 1'b0;
    logic [98:0] in_group = '0;
    logic in_ready;
    logic closed_valid = 1'b0;
    logic [29:0] closed_key = '1;
    logic closed_all = 1'b0;
    logic record_valid;
    logic [63:0] record;
    logic record_ready = 1'b0;
    logic split_event;
    logic holding;

    dedup_window #(
        .ENTRIES (ENTRIES)
    ) dut (
        .clock        (clock),
        .reset_n      (reset_n),
        .test_mode    (1'b0),
        .in_valid     (in_valid),
        .in_group     (in_group),
        .in_ready     (in_ready),
        .closed_valid (closed_valid),
        .closed_key   (closed_key),
        .closed_all   (closed_all),
        .record_valid (record_valid),
        .record       (record),
        .record_ready (record_ready),
        .split_event  (split_event),
        .holding      (holding)
    );

    always #4.1665 clock = !clock;

    group_t groups[$];
    logic [63:0] expected[$];
    int expected_splits;
    int seen_splits;
    int errors;
    int received;
    int accepted;
    int first_record_cycle;
    int last_record_cycle;
    int first_take_cycle;
    int last_take_cycle;
    int cycle;
    string test;
    int seed;
    int valid_percent;
    int ready_percent;
    int lag_percent;
    bit queue_always;
    bit trace;
    initial trace = $test$plusargs("trace");

    // Reference model
    function automatic logic [98:0] pack(group_t g);
        logic [98:0] word;
        word = '0;
        word[98:69] = g.key;
        word[68:67] = g.lane;
        word[66:64] = 3'd0;
        word[63] = g.lost;
        for (int slot = 0; slot < 3; slot++) begin
            word[21*slot +: 21] = {g.valid[slot], g.candidate[slot]};
        end
        return word;
    endfunction

    logic [19:0] model_cell[$];
    int model_hits[$];
    logic [3:0] model_lanes[$];
    logic model_lost[$];
    logic [29:0] model_key;
    logic model_open;
    logic model_split;

    function automatic void model_close();
        for (int index = 0; index < model_cell.size(); index++) begin
            int hits;
            hits = (model_hits[index] > 127) ? 127 : model_hits[index];
            expected.push_back({model_key, model_cell[index], 7'(hits), model_lanes[index], model_split,
                                model_lost[index], 1'b0});
        end
        model_cell.delete();
        model_hits.delete();
        model_lanes.delete();
        model_lost.delete();
        model_open = 1'b0;
    endfunction

    function automatic void model_group(group_t g);
        logic [19:0] fresh[$];
        int fresh_count[$];
        bit carry_split;
        carry_split = 1'b0;
        if (g.valid == 3'b000) begin
            return;
        end
        if (model_open && g.key != model_key) begin
            model_close();
        end
        if (!model_open) begin
            model_open = 1'b1;
            model_key = g.key;
            model_split = 1'b0;
        end
        // New candidates of the group, after its own duplicates
        for (int slot = 0; slot < 3; slot++) begin
            bit found;
            found = 1'b0;
            if (!g.valid[slot]) continue;
            foreach (model_cell[index]) begin
                if (model_cell[index] == g.candidate[slot]) found = 1'b1;
            end
            foreach (fresh[index]) begin
                if (fresh[index] == g.candidate[slot]) found = 1'b1;
            end
            if (!found) fresh.push_back(g.candidate[slot]);
        end
        if (model_cell.size() + fresh.size() > ENTRIES) begin
            model_split = 1'b1;
            model_close();
            model_open = 1'b1;
            model_key = g.key;
            model_split = 1'b1;
            expected_splits++;
        end
        for (int slot = 0; slot < 3; slot++) begin
            int place;
            if (!g.valid[slot]) continue;
            place = -1;
            foreach (model_cell[index]) begin
                if (model_cell[index] == g.candidate[slot]) place = index;
            end
            if (place < 0) begin
                model_cell.push_back(g.candidate[slot]);
                model_hits.push_back(0);
                model_lanes.push_back(4'b0000);
                model_lost.push_back(1'b0);
                place = model_cell.size() - 1;
            end
            model_hits[place]++;
            model_lanes[place][g.lane] = 1'b1;
            model_lost[place] = model_lost[place] | g.lost;
        end
    endfunction

    // The split flag goes on every record of the key, so mark earlier records of a split key
    function automatic void model_mark_splits();
        for (int index = 0; index < expected.size(); index++) begin
            for (int other = 0; other < expected.size(); other++) begin
                if (expected[other][63:34] == expected[index][63:34] && expected[other][2]) begin
                    expected[index][2] = 1'b1;
                end
            end
        end
    endfunction

    // Stimulus
    function automatic group_t random_group(logic [29:0] key, int cell_space, int chain_space);
        group_t g;
        g.key = key;
        g.lane = 2'($urandom_range(0, 3));
        g.lost = ($urandom_range(0, 19) == 0);
        g.valid = 3'($urandom_range(1, 7));
        for (int slot = 0; slot < 3; slot++) begin
            g.candidate[slot] = {6'($urandom_range(0, chain_space - 1)), 14'($urandom_range(0, cell_space - 1))};
        end
        return g;
    endfunction

    logic [29:0] stimulus_key = 30'h3FFF_FFF0;

    task automatic build_random(int count, int most_groups, int most_cells);
        logic [29:0] key;
        key = stimulus_key;
        while (groups.size() < count) begin
            int per_key;
            int cell_space;
            key = key + 30'($urandom_range(1, 3));
            per_key = $urandom_range(1, most_groups);
            cell_space = $urandom_range(1, most_cells);
            for (int index = 0; index < per_key; index++) begin
                groups.push_back(random_group(key, cell_space, 2));
            end
        end
        stimulus_key = key;
    endtask

    // Windows of 16 candidates and of one candidate in turn
    task automatic build_alternate(int pairs);
        logic [29:0] key;
        key = 30'd100;
        for (int pair = 0; pair < pairs; pair++) begin
            for (int first = 0; first < 16; first += 3) begin
                group_t g;
                g.key = key;
                g.lane = 2'(pair);
                g.lost = 1'b0;
                g.valid = 3'b000;
                for (int slot = 0; slot < 3; slot++) begin
                    g.candidate[slot] = {6'(slot), 14'(first + slot)};
                    if (first + slot < 16) g.valid[slot] = 1'b1;
                end
                groups.push_back(g);
            end
            key = key + 30'd1;
            begin
                group_t g;
                g.key = key;
                g.lane = 2'(pair + 1);
                g.lost = 1'b0;
                g.valid = 3'b001;
                g.candidate = '0;
                groups.push_back(g);
            end
            key = key + 30'd1;
        end
    endtask

    function automatic group_t directed_group(logic [29:0] key, int lane, logic [2:0] valid, int cell0, int cell1,
                                              int cell2);
        group_t g;
        g.key = key;
        g.lane = 2'(lane);
        g.lost = 1'b0;
        g.valid = valid;
        g.candidate[0] = {6'd1, 14'(cell0)};
        g.candidate[1] = {6'd1, 14'(cell1)};
        g.candidate[2] = {6'd1, 14'(cell2)};
        return g;
    endfunction

    // Groups of three new cells that leave the window with the given number of entries
    task automatic build_fill(logic [29:0] key, int cells);
        for (int first = 0; first < cells; first += 3) begin
            logic [2:0] valid;
            valid = (cells - first >= 3) ? 3'b111 : ((cells - first == 2) ? 3'b011 : 3'b001);
            groups.push_back(directed_group(key, first / 3, valid, first, first + 1, first + 2));
        end
    endtask

    // A split, then groups of the same key right behind it that share cells with the split group and with the
    // window it closed
    task automatic build_split_follow(int rounds);
        logic [29:0] key;
        key = 30'd50;
        for (int round = 0; round < rounds; round++) begin
            build_fill(key, ENTRIES - 1 - (round % 2));
            if (round % 3 == 0) begin
                groups.push_back(directed_group(key, 1, 3'b111, 0, 100, 101));
                groups.push_back(directed_group(key, 2, 3'b111, 100, 0, 1));
                groups.push_back(directed_group(key, 3, 3'b111, 101, 102, 2));
            end else if (round % 3 == 1) begin
                groups.push_back(directed_group(key, 1, 3'b111, 100, 101, 101));
                groups.push_back(directed_group(key, 2, 3'b111, 101, 101, 100));
                groups.push_back(directed_group(key, 3, 3'b111, 100, 101, 0));
            end else begin
                groups.push_back(directed_group(key, 1, 3'b111, 100, 101, 102));
                groups.push_back(directed_group(key, 2, 3'b111, 103, 104, 102));
                groups.push_back(directed_group(key, 3, 3'b011, 105, 100, 0));
            end
            key = key + 30'd1;
        end
    endtask

    // A window filled to exactly its size, then a newer key right behind with the same cells, or a split
    task automatic build_fill_newer(int rounds);
        logic [29:0] key;
        key = 30'd900;
        for (int round = 0; round < rounds; round++) begin
            build_fill(key, ENTRIES);
            if (round % 2 == 0) begin
                key = key + 30'd1;
                groups.push_back(directed_group(key, 1, 3'b111, 0, 1, ENTRIES - 1));
                groups.push_back(directed_group(key, 2, 3'b111, ENTRIES - 1, 2, 0));
            end else begin
                groups.push_back(directed_group(key, 1, 3'b011, 0, 200, 0));
                groups.push_back(directed_group(key, 2, 3'b111, 200, 1, 201));
                key = key + 30'd1;
                groups.push_back(directed_group(key, 3, 3'b001, 200, 0, 0));
            end
            key = key + 30'd1;
        end
    endtask

    // Short runs of one key, with closed_key as far ahead as the merge may put it
    task automatic build_close_hold(int count);
        logic [29:0] key;
        key = 30'd3000;
        while (groups.size() < count) begin
            int per_key;
            key = key + 30'($urandom_range(1, 2));
            per_key = $urandom_range(1, 4);
            for (int index = 0; index < per_key; index++) begin
                groups.push_back(random_group(key, 6, 1));
            end
        end
    endtask

    // Groups that mostly hit the same cells, to check one group a cycle in
    task automatic build_hits(int count);
        logic [29:0] key;
        key = 30'd7;
        while (groups.size() < count) begin
            key = key + 30'd1;
            for (int index = 0; index < 10; index++) begin
                group_t g;
                g.key = key;
                g.lane = 2'(index);
                g.lost = 1'b0;
                g.valid = 3'b111;
                for (int slot = 0; slot < 3; slot++) begin
                    g.candidate[slot] = {6'(slot), 14'(index % 2)};
                end
                groups.push_back(g);
            end
        end
    endtask

    // Inputs change and handshakes are sampled mid-cycle, away from the clock edge
    logic in_fire = 1'b0;
    logic record_fire = 1'b0;
    logic [63:0] record_seen;
    logic held_valid = 1'b0;
    int next_group;
    bit queued = 1'b0;

    task automatic check_record();
        if (trace) $display("DBG %0d rec %h cyc %0d", received, record_seen, cycle);
        if (first_record_cycle < 0) first_record_cycle = cycle;
        last_record_cycle = cycle;
        if (received >= expected.size()) begin
            $display("BENCH FAIL extra record %h", record_seen);
            errors++;
        end else if (record_seen !== expected[received]) begin
            if (errors < 10) begin
                $display("BENCH FAIL record %0d got %h expected %h", received, record_seen, expected[received]);
                $display("  got key %h chain %0d cell %0d hits %0d lanes %b split %b lost %b",
                         record_seen[63:34], record_seen[33:28], record_seen[27:14], record_seen[13:7],
                         record_seen[6:3], record_seen[2], record_seen[1]);
                $display("  exp key %h chain %0d cell %0d hits %0d lanes %b split %b lost %b",
                         expected[received][63:34], expected[received][33:28], expected[received][27:14],
                         expected[received][13:7], expected[received][6:3], expected[received][2],
                         expected[received][1]);
            end
            errors++;
        end
        received++;
    endtask

    initial begin
        int timeout;
        if (!$value$plusargs("test=%s", test)) test = "random";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        valid_percent = 100;
        ready_percent = 100;
        lag_percent = 0;
        queue_always = 1'b0;
        case (test)
            "random": begin
                build_random(6000, 12, 12);
                valid_percent = 70;
                ready_percent = 60;
                lag_percent = 30;
            end
            "burst": begin
                build_random(6000, 12, 12);
                valid_percent = 95;
                ready_percent = 95;
                lag_percent = 5;
            end
            "split": begin
                build_random(4000, 16, 30);
                valid_percent = 90;
                ready_percent = 80;
                lag_percent = 20;
            end
            "saturate": begin
                build_random(300, 1, 1);
                for (int index = 0; index < 60; index++) begin
                    group_t g;
                    g.key = stimulus_key + 30'd1;
                    g.lane = 2'(index);
                    g.lost = (index == 30);
                    g.valid = 3'b111;
                    g.candidate = {20'h00005, 20'h00005, 20'h00005};
                    groups.push_back(g);
                end
                stimulus_key = stimulus_key + 30'd1;
                build_random(600, 3, 4);
            end
            "alternate": build_alternate(300);
            "hits": build_hits(3000);
            "split_follow": begin
                build_split_follow(60);
                ready_percent = 70;
            end
            "fill_newer": begin
                build_fill_newer(60);
                ready_percent = 70;
            end
            "close_hold": begin
                build_close_hold(3000);
                valid_percent = 85;
                ready_percent = 60;
                queue_always = 1'b1;
            end
            "latency": groups.push_back(directed_group(30'd5, 0, 3'b001, 7, 0, 0));
            default: begin
                $display("BENCH FAIL unknown test %s", test);
                $finish;
            end
        endcase
        model_open = 1'b0;
        foreach (groups[index]) model_group(groups[index]);
        if (model_open) model_close();
        model_mark_splits();
        $display("groups %0d expected records %0d splits %0d", groups.size(), expected.size(), expected_splits);

        errors = 0;
        received = 0;
        accepted = 0;
        seen_splits = 0;
        cycle = 0;
        first_record_cycle = -1;
        first_take_cycle = -1;
        timeout = 0;
        next_group = 0;
        repeat (3) @(negedge clock);
        reset_n = 1'b1;
        forever begin
            bit presenting;
            @(negedge clock);
            cycle++;
            timeout++;

            // Outcome of the edge just passed
            if (split_event) seen_splits++;
            if (in_fire) begin
                accepted++;
                if (first_take_cycle < 0) first_take_cycle = cycle;
                last_take_cycle = cycle;
            end
            if (record_fire) begin
                timeout = 0;
                check_record();
            end
            if (held_valid && (!record_valid || record != record_seen)) begin
                $display("BENCH FAIL record changed while held at cycle %0d", cycle);
                errors++;
            end

            // Next group
            // A group counted as queued behind the presented one follows it at once
            presenting = in_valid && !in_fire;
            if (!presenting && next_group < groups.size() && (queued || $urandom_range(0, 99) < valid_percent)) begin
                in_group = pack(groups[next_group]);
                next_group++;
                presenting = 1'b1;
                queued = 1'b0;
            end
            in_valid = presenting;

            // Groups that are neither presented nor next in the merge queue must be newer than closed_key
            if ($urandom_range(0, 99) >= lag_percent) begin
                int ahead;
                queued = presenting && next_group < groups.size() && (queue_always || $urandom_range(0, 1) == 1);
                ahead = next_group + (queued ? 1 : 0);
                if (ahead < groups.size()) begin
                    closed_valid = 1'b1;
                    closed_key = groups[ahead].key - 30'd1;
                    closed_all = 1'b0;
                end else begin
                    closed_valid = 1'b0;
                    closed_all = 1'b1;
                end
            end
            record_ready = ($urandom_range(0, 99) < ready_percent);

            #0.5;
            in_fire = in_valid && in_ready;
            record_fire = record_valid && record_ready;
            held_valid = record_valid && !record_ready;
            record_seen = record;

            if (received == expected.size() && next_group == groups.size() && !holding && !in_valid) begin
                repeat (5) @(negedge clock);
                if (record_valid) begin
                    $display("BENCH FAIL record after the last one");
                    errors++;
                end
                if (seen_splits != expected_splits) begin
                    $display("BENCH FAIL splits %0d expected %0d", seen_splits, expected_splits);
                    errors++;
                end
                $display("records %0d groups %0d cycles %0d", received, accepted, cycle);
                $display("FIGURE records_per_cycle %0.3f",
                         real'(received) / real'(last_record_cycle - first_record_cycle + 1));
                $display("FIGURE groups_per_cycle %0.3f",
                         real'(accepted) / real'(last_take_cycle - first_take_cycle + 1));
                // Clock edges from the one that takes the group to the one that raises record_valid
                if (test == "latency") $display("FIGURE latency_cycles %0d", first_record_cycle - 1 - first_take_cycle);
                if (errors == 0) $display("BENCH PASS");
                else $display("BENCH FAIL %0d errors", errors);
                $finish;
            end
            if (timeout > 2000) begin
                $display("BENCH FAIL no progress, %0d of %0d records", received, expected.size());
                $finish;
            end
        end
    end

endmodule
