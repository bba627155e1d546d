// Unit testbench of ordered_merge with four credit-controlled lane models
`timescale 1ns / 1ps

module merge_tb;

    localparam int CREDITS = 6;

    logic clock = 1'b0;
    logic reset_n = 1'b0;
    logic [3:0] lane_enable = 4'hF;
    logic [3:0] group_valid = '0;
    logic [4*99-1:0] groups = '0;
    logic [4*30-1:0] progress = '1;
    logic [3:0] idle = '0;
    logic [3:0] credit_return;
    logic out_valid;
    logic [98:0] out_group;
    logic out_ready = 1'b0;
    logic closed_valid;
    logic [29:0] closed_key;
    logic closed_all;
    logic [3:0] waiting;

    ordered_merge dut (
        .clock         (clock),
        .reset_n       (reset_n),
        .test_mode     (1'b0),
        .lane_enable   (lane_enable),
        .group_valid   (group_valid),
        .groups        (groups),
        .progress      (progress),
        .idle          (idle),
        .credit_return (credit_return),
        .out_valid     (out_valid),
        .out_group     (out_group),
        .out_ready     (out_ready),
        .closed_valid  (closed_valid),
        .closed_key    (closed_key),
        .closed_all    (closed_all),
        .waiting       (waiting)
    );

    always #4.1665 clock = !clock;

    function automatic logic older(logic [29:0] first, logic [29:0] second);
        logic [29:0] difference;
        difference = first - second;
        return difference[29];
    endfunction

    // Lane streams
    logic [98:0] stream[4][$];
    logic [29:0] final_key;
    logic [98:0] expected[$];
    int sent[4];
    int credits[4];
    int popped[4];
    logic [29:0] lane_progress[4];
    logic [3:0] pipe_valid = '0;
    logic [4*99-1:0] pipe_groups = '0;
    logic [4*30-1:0] pipe_progress = '1;
    logic [3:0] pipe_idle = '0;
    logic [3:0] credit_seen = '0;

    string test;
    int seed;
    int send_percent[4];
    int ready_percent;
    int lag_percent[4];
    int creep[4];
    int stall_lane;
    int stall_from;
    int stall_to;
    int errors;
    int received;
    int cycle;
    int first_out_cycle;
    int last_out_cycle;
    int waiting_seen[4];
    bit disable_lane3;
    bit same_keys;
    logic [29:0] start_key;
    logic out_fire = 1'b0;
    logic [98:0] out_seen;

    // Merge inputs of the last two edges, for the expected closed key
    int given[4];
    int given_before[4];
    logic [4*30-1:0] progress_last;
    logic [4*30-1:0] progress_before;
    logic [3:0] idle_last;
    logic [3:0] idle_before;
    logic [3:0] enable_last;

    // Hazard counts, taken inside the merge
    int follow_count;
    int equal_count;
    int between_count;
    int pass_count;
    int wrap_count;
    logic [3:0] one_group;

    for (genvar lane = 0; lane < 4; lane++) begin : g_probe
        assign one_group[lane] = (dut.g_lane[lane].u_head.count == 3'd1);
    end

    function automatic logic [98:0] make_group(logic [29:0] key, int lane);
        logic [98:0] group;
        group = '0;
        group[98:69] = key;
        group[68:67] = 2'(lane);
        group[66:64] = 3'($urandom_range(0, 7));
        group[63] = ($urandom_range(0, 9) == 0);
        for (int slot = 0; slot < 3; slot++) begin
            group[21*slot +: 21] = {1'($urandom_range(0, 1)), 6'($urandom_range(0, 63)), 14'($urandom_range(0, 16383))};
        end
        group[20] = 1'b1;
        return group;
    endfunction

    // Per lane: number of groups and largest key step
    task automatic build(int per_lane[4], int step[4]);
        logic [29:0] key;
        final_key = '0;
        for (int lane = 0; lane < 4; lane++) begin
            key = start_key + 30'($urandom_range(0, 8));
            if (per_lane[lane] > 0) begin
                for (int index = 0; index < per_lane[lane]; index++) begin
                    if (same_keys && lane > 0) begin
                        key = stream[0][index][98:69];
                    end else begin
                        key = key + 30'($urandom_range(0, step[lane]));
                    end
                    stream[lane].push_back(make_group(key, lane));
                end
            end
            if (older(final_key, key) || lane == 0) final_key = key;
        end
        final_key = final_key + 30'd5;
        // Reference order: oldest key first, lower lane first on equal keys
        begin
            int head[4];
            head = '{0, 0, 0, 0};
            forever begin
                int best;
                best = -1;
                for (int lane = 0; lane < 4; lane++) begin
                    if (head[lane] < stream[lane].size()) begin
                        if (best < 0 || older(stream[lane][head[lane]][98:69], stream[best][head[best]][98:69])) begin
                            best = lane;
                        end
                    end
                end
                if (best < 0) break;
                expected.push_back(stream[best][head[best]]);
                head[best]++;
            end
        end
    endtask

    initial begin
        int timeout;
        if (!$value$plusargs("test=%s", test)) test = "random";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        send_percent = '{100, 100, 100, 100};
        ready_percent = 100;
        lag_percent = '{0, 0, 0, 0};
        creep = '{0, 0, 0, 0};
        stall_lane = -1;
        disable_lane3 = 1'b0;
        same_keys = 1'b0;
        start_key = '0;
        case (test)
            "random": begin
                build('{1500, 1500, 1500, 1500}, '{3, 3, 3, 3});
                send_percent = '{60, 60, 60, 60};
                ready_percent = 70;
                lag_percent = '{20, 5, 40, 10};
            end
            "rate": build('{1000, 1000, 1000, 1000}, '{2, 2, 2, 2});
            "single": build('{2000, 0, 0, 0}, '{2, 2, 2, 2});
            "stall": begin
                build('{800, 800, 800, 800}, '{2, 2, 2, 2});
                send_percent = '{90, 90, 90, 90};
                stall_lane = 2;
                stall_from = 300;
                stall_to = 500;
            end
            "disable": begin
                build('{800, 800, 800, 0}, '{3, 3, 3, 3});
                send_percent = '{80, 80, 80, 80};
                ready_percent = 80;
                disable_lane3 = 1'b1;
            end
            "equal": begin
                same_keys = 1'b1;
                build('{800, 800, 800, 800}, '{2, 2, 2, 2});
                send_percent = '{70, 60, 80, 50};
                ready_percent = 90;
                lag_percent = '{10, 30, 0, 20};
            end
            "follow": begin
                build('{1500, 1500, 0, 0}, '{2, 2, 2, 2});
                send_percent = '{50, 50, 0, 0};
            end
            "overtake": begin
                build('{1500, 300, 0, 0}, '{3, 10, 1, 1});
                send_percent = '{100, 100, 0, 0};
                creep = '{0, 1, 0, 0};
            end
            "wrap": begin
                start_key = 30'h3FFFFFF0;
                build('{1200, 1200, 1200, 1200}, '{3, 3, 3, 3});
                send_percent = '{60, 70, 80, 90};
                ready_percent = 90;
                lag_percent = '{10, 0, 30, 5};
            end
            default: begin
                $display("BENCH FAIL unknown test %s", test);
                $finish;
            end
        endcase
        $display("groups %0d", expected.size());

        errors = 0;
        received = 0;
        cycle = 0;
        first_out_cycle = -1;
        waiting_seen = '{0, 0, 0, 0};
        for (int lane = 0; lane < 4; lane++) begin
            sent[lane] = 0;
            credits[lane] = CREDITS;
            popped[lane] = 0;
            lane_progress[lane] = start_key - 30'd1;
        end
        progress = {4{start_key - 30'd1}};
        pipe_progress = progress;
        given = '{0, 0, 0, 0};
        given_before = given;
        progress_before = '1;
        progress_last = progress;
        idle_before = '0;
        idle_last = idle;
        enable_last = lane_enable;
        follow_count = 0;
        equal_count = 0;
        between_count = 0;
        pass_count = 0;
        wrap_count = 0;
        timeout = 0;
        repeat (3) @(negedge clock);
        reset_n = 1'b1;

        forever begin
            logic [3:0] beat_valid;
            logic [4*99-1:0] beat_groups;
            logic [4*30-1:0] beat_progress;
            logic [3:0] beat_idle;
            @(negedge clock);
            cycle++;
            timeout++;

            // Output handshake of the edge just passed
            if (out_fire) begin
                timeout = 0;
                if (first_out_cycle < 0) first_out_cycle = cycle;
                last_out_cycle = cycle;
                if (received >= expected.size()) begin
                    $display("BENCH FAIL extra group %h", out_seen);
                    errors++;
                end else if (out_seen !== expected[received]) begin
                    if (errors < 10) begin
                        $display("BENCH FAIL group %0d got key %h lane %0d expected key %h lane %0d", received,
                                 out_seen[98:69], out_seen[68:67], expected[received][98:69],
                                 expected[received][68:67]);
                    end
                    errors++;
                end
                received++;
            end

            // Closed key: no group still at or ahead of the heads may be at or before it
            // After reset a lane's progress key is all ones, which is newer than the wrap test's start keys,
            // so the check waits until the start progress has passed the merge's input.
            for (int lane = 0; lane < 4; lane++) begin
                if (popped[lane] < stream[lane].size() && (start_key == '0 || cycle > 2)) begin
                    if (closed_all || (closed_valid && !older(closed_key, stream[lane][popped[lane]][98:69]))) begin
                        if (errors < 10) begin
                            $display("BENCH FAIL cycle %0d closed key %h all %b with lane %0d key %h pending", cycle,
                                     closed_key, closed_all, lane, stream[lane][popped[lane]][98:69]);
                        end
                        errors++;
                    end
                end
                if (credit_return[lane]) popped[lane]++;
                if (waiting[lane]) waiting_seen[lane]++;
            end

            // Closed key: exactly the oldest lane closed key of the heads and progress keys one edge back
            begin
                logic [29:0] oldest;
                logic found;
                found = 1'b0;
                oldest = '0;
                for (int lane = 0; lane < 4; lane++) begin
                    logic [29:0] reach;
                    logic held;
                    logic counted;
                    int head;
                    head = popped[lane] - int'(credit_return[lane]);
                    held = given_before[lane] > head;
                    reach = progress_before[30*lane +: 30];
                    if (held) begin
                        logic [98:0] group;
                        group = stream[lane][head];
                        reach = group[98:69] - 30'd1;
                    end
                    counted = enable_last[lane] || !idle_before[lane] || held;
                    if (counted && (!found || older(reach, oldest))) begin
                        oldest = reach;
                        found = 1'b1;
                    end
                end
                if (closed_valid !== found || closed_all !== !found || (found && closed_key !== oldest)) begin
                    if (errors < 10) begin
                        $display("BENCH FAIL cycle %0d closed key %h valid %b all %b, expected %h valid %b", cycle,
                                 closed_key, closed_valid, closed_all, oldest, found);
                    end
                    errors++;
                end
            end

            // Lane models: credit back through one pipe stage, then a beat through two
            for (int lane = 0; lane < 4; lane++) begin
                logic [29:0] reach;
                bit frozen;
                bit early;
                credits[lane] += int'(credit_seen[lane]);
                beat_valid[lane] = 1'b0;
                beat_groups[99*lane +: 99] = '0;
                frozen = (lane == stall_lane && cycle >= stall_from && cycle < stall_to) || (disable_lane3 && lane == 3);
                // A creeping lane sends a group only once its progress has reached the key before it
                early = creep[lane] > 0 && sent[lane] < stream[lane].size()
                    && older(lane_progress[lane], stream[lane][sent[lane]][98:69] - 30'd1);
                if (!frozen && !early && credits[lane] > 0 && sent[lane] < stream[lane].size()
                    && $urandom_range(0, 99) < send_percent[lane]) begin
                    beat_valid[lane] = 1'b1;
                    beat_groups[99*lane +: 99] = stream[lane][sent[lane]];
                    sent[lane]++;
                    credits[lane]--;
                end
                reach = (sent[lane] < stream[lane].size()) ? stream[lane][sent[lane]][98:69] - 30'd1 : final_key;
                // A creeping lane's progress moves towards its reach a few keys a cycle, as through shift
                // cycles without fails
                if (creep[lane] > 0 && sent[lane] < stream[lane].size()) begin
                    logic [29:0] step;
                    step = lane_progress[lane] + 30'($urandom_range(0, creep[lane]));
                    if (older(step, reach)) reach = step;
                end
                if (!frozen && $urandom_range(0, 99) >= lag_percent[lane]) begin
                    lane_progress[lane] = reach;
                end
                beat_progress[30*lane +: 30] = lane_progress[lane];
                beat_idle[lane] = disable_lane3 && lane == 3 && sent[lane] == stream[lane].size()
                    && credits[lane] == CREDITS;
            end
            credit_seen = credit_return;
            given_before = given;
            progress_before = progress_last;
            idle_before = idle_last;
            group_valid = pipe_valid;
            groups = pipe_groups;
            progress = pipe_progress;
            idle = pipe_idle;
            for (int lane = 0; lane < 4; lane++) begin
                given[lane] += int'(group_valid[lane]);
            end
            progress_last = progress;
            idle_last = idle;
            pipe_valid = beat_valid;
            pipe_groups = beat_groups;
            pipe_progress = beat_progress;
            pipe_idle = beat_idle;
            if (disable_lane3) lane_enable = 4'b0111;
            enable_last = lane_enable;
            out_ready = ($urandom_range(0, 99) < ready_percent);

            #0.5;
            out_fire = out_valid && out_ready;
            out_seen = out_group;

            // Pops that meet a hazard of the registered comparisons
            for (int lane = 0; lane < 4; lane++) begin
                logic [29:0] head;
                logic refill;
                head = dut.head_group[lane][98:69];
                refill = !one_group[lane] || group_valid[lane];
                if (dut.pop[lane]) begin
                    for (int other = 0; other < 4; other++) begin
                        logic [29:0] reach;
                        logic [29:0] last_reach;
                        reach = progress[30*other +: 30];
                        last_reach = progress_before[30*other +: 30];
                        if (other != lane) begin
                            if (one_group[lane] && group_valid[lane] && dut.head_valid[other]) follow_count++;
                            if (dut.head_valid[other] && dut.head_group[other][98:69] == head) equal_count++;
                            if (!dut.head_valid[other] && !group_valid[other] && refill) begin
                                if (!older(reach, head) && older(reach, dut.pop_key[lane])) between_count++;
                                if (older(last_reach, dut.pop_key[lane]) && !older(reach, dut.pop_key[lane])) pass_count++;
                            end
                            if (dut.head_valid[other] && head[29:28] == 2'b11 && dut.head_group[other][98:97] == 2'b00) begin
                                wrap_count++;
                            end
                        end
                    end
                end
            end

            if (received == expected.size()) begin
                repeat (10) @(negedge clock);
                if (out_valid) begin
                    $display("BENCH FAIL group after the last one");
                    errors++;
                end
                if (!closed_valid || closed_key != final_key) begin
                    $display("BENCH FAIL final closed key %h valid %b, expected %h", closed_key, closed_valid,
                             final_key);
                    errors++;
                end
                $display("hazards follow %0d equal %0d between %0d pass %0d wrap %0d", follow_count, equal_count,
                         between_count, pass_count, wrap_count);
                if ((test == "follow" && follow_count == 0) || (test == "equal" && equal_count == 0)
                    || (test == "overtake" && (between_count == 0 || pass_count == 0))
                    || (test == "wrap" && wrap_count == 0)) begin
                    $display("BENCH FAIL the %s hazard never occurred", test);
                    errors++;
                end
                if (stall_lane >= 0 && waiting_seen[stall_lane] == 0) begin
                    $display("BENCH FAIL waiting never shown for lane %0d", stall_lane);
                    errors++;
                end
                $display("groups %0d cycles %0d waiting %0d %0d %0d %0d", received, cycle, waiting_seen[0],
                         waiting_seen[1], waiting_seen[2], waiting_seen[3]);
                $display("FIGURE groups_per_cycle %0.3f", real'(received) / real'(last_out_cycle - first_out_cycle + 1));
                if (errors == 0) $display("BENCH PASS");
                else $display("BENCH FAIL %0d errors", errors);
                $finish;
            end
            if (timeout > 1000) begin
                $display("BENCH FAIL no progress, %0d of %0d groups", received, expected.size());
                $finish;
            end
        end
    end

endmodule
