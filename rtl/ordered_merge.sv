// Ordered merge of the four lanes' candidate groups by (pattern, cycle) key.
// Every cycle the oldest head (lowest lane on equal keys) is popped once no other lane can still deliver an
// older key, judged by that lane's own head or its progress key. The key comparisons for the pick are made a
// cycle ahead and registered, so the pick loop holds no comparator. Popped groups leave through a two-entry
// queue, so the window's ready does not enter the loop either.
module ordered_merge #(
    parameter int DEPTH = 6
) (
    input  logic            clock,
    input  logic            reset_n,
    input  logic            test_mode,
    input  logic [3:0]      lane_enable,
    input  logic [3:0]      group_valid,
    input  logic [4*99-1:0] groups,
    input  logic [4*30-1:0] progress,
    input  logic [3:0]      idle,
    output logic [3:0]      credit_return,
    output logic            out_valid,
    output logic [98:0]     out_group,
    input  logic            out_ready,
    output logic            closed_valid,
    output logic [29:0]     closed_key,
    output logic            closed_all,
    output logic [3:0]      waiting
);

    function automatic logic older(input logic [29:0] first, input logic [29:0] second);
        logic [29:0] difference;
        difference = first - second;
        return difference[29];
    endfunction

    logic [3:0] head_valid;
    logic [3:0][98:0] head_group;
    logic [3:0][29:0] head_key;
    logic [3:0][29:0] hold_key;
    logic [3:0][29:0] pop_key;
    logic [3:0][29:0] progress_key;
    logic [3:0] lane_idle;
    logic [3:0] active;
    logic [3:0][3:0] ahead;
    logic [3:0][3:0] ahead_next;
    logic [3:0][3:0] covered;
    logic [3:0][3:0] covered_next;
    logic [3:0][3:0] behind;
    logic [3:0][3:0] behind_next;
    logic [3:0][3:0] wins;
    logic [3:0][3:0] blocked;
    logic [3:0] pick;
    logic [3:0] cleared;
    logic [3:0] pop;
    logic [3:0] waiting_next;
    logic [98:0] picked_group;
    logic [1:0][98:0] out_buffer;
    logic out_write;
    logic out_read;
    logic [1:0] out_count;
    logic out_room;
    logic out_take;
    logic [3:0][29:0] reach;
    logic [3:0][3:0] first;
    logic [3:0] oldest;
    logic [29:0] closed_next;

    // Progress keys and idle flags arrive on the same beat as the group they follow
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            progress_key <= '1;
            lane_idle <= '0;
        end else begin
            progress_key <= progress;
            lane_idle <= idle;
        end
    end

    // Head buffers
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        head_buffer #(
            .DEPTH (DEPTH),
            .LANE  (lane)
        ) u_head (
            .clock       (clock),
            .reset_n     (reset_n),
            .test_mode   (test_mode),
            .write       (group_valid[lane]),
            .write_group (groups[99*lane +: 99]),
            .pop         (pop[lane]),
            .head_valid  (head_valid[lane]),
            .head_group  (head_group[lane]),
            .head_key    (head_key[lane]),
            .hold_key    (hold_key[lane]),
            .pop_key     (pop_key[lane])
        );
    end

    // A disabled lane still counts until it has gone idle
    assign active = lane_enable | ~lane_idle | head_valid;

    // Comparisons for the next cycle
    // ahead[i][j] (i < j) is set when lane i's head key is at or before lane j's, covered[j][i] when lane j's
    // progress key is at or past lane i's head key, and behind[i][j] (i < j) when lane i's progress key is at
    // or before lane j's. The head comparisons are formed for every head that the next cycle can bring, and
    // this cycle's pop picks among them, because at most one lane pops.
    always_comb begin
        ahead_next = '0;
        covered_next = '0;
        behind_next = '0;
        for (int lane = 0; lane < 4; lane++) begin
            for (int other = lane + 1; other < 4; other++) begin
                behind_next[lane][other] = !older(progress[30*other +: 30], progress[30*lane +: 30]);
                if (pop[lane]) begin
                    ahead_next[lane][other] = !older(hold_key[other], pop_key[lane]);
                end else if (pop[other]) begin
                    ahead_next[lane][other] = !older(pop_key[other], hold_key[lane]);
                end else begin
                    ahead_next[lane][other] = !older(hold_key[other], hold_key[lane]);
                end
            end
            for (int other = 0; other < 4; other++) begin
                if (other != lane) begin
                    if (pop[lane]) begin
                        covered_next[other][lane] = !older(progress[30*other +: 30], pop_key[lane]);
                    end else begin
                        covered_next[other][lane] = !older(progress[30*other +: 30], hold_key[lane]);
                    end
                end
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            ahead <= '1;
            covered <= '1;
            behind <= '1;
        end else begin
            ahead <= ahead_next;
            covered <= covered_next;
            behind <= behind_next;
        end
    end

    // Pick
    always_comb begin
        wins = '0;
        blocked = '0;
        for (int lane = 0; lane < 4; lane++) begin
            for (int other = lane + 1; other < 4; other++) begin
                wins[lane][other] = ahead[lane][other];
                wins[other][lane] = !ahead[lane][other];
            end
            for (int other = 0; other < 4; other++) begin
                if (other != lane) begin
                    blocked[lane][other] = active[other] && !head_valid[other] && !covered[other][lane];
                end
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            pick[lane] = head_valid[lane];
            for (int other = 0; other < 4; other++) begin
                if (other != lane && head_valid[other] && !wins[lane][other]) begin
                    pick[lane] = 1'b0;
                end
            end
            cleared[lane] = pick[lane] && (blocked[lane] == '0);
        end
    end

    assign out_room = (out_count != 2'd2);
    assign pop = out_room ? cleared : 4'b0000;

    always_comb begin
        waiting_next = '0;
        for (int lane = 0; lane < 4; lane++) begin
            if (pick[lane]) begin
                waiting_next = waiting_next | blocked[lane];
            end
        end
    end

    always_comb begin
        picked_group = '0;
        for (int lane = 0; lane < 4; lane++) begin
            if (pick[lane]) begin
                picked_group = picked_group | head_group[lane];
            end
        end
    end

    // Output queue
    assign out_take = out_valid && out_ready;

    for (genvar entry = 0; entry < 2; entry++) begin : g_out
        logic gated_clock;
        logic [98:0] entry_group;

        clock_gate u_gate (
            .clock       (clock),
            .enable      (pop != '0 && out_write == 1'(entry)),
            .test_enable (test_mode),
            .gated_clock (gated_clock)
        );

        always_ff @(posedge gated_clock) begin
            entry_group <= picked_group;
        end

        assign out_buffer[entry] = entry_group;
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_write <= 1'b0;
            out_read <= 1'b0;
            out_count <= '0;
            credit_return <= '0;
            waiting <= '0;
        end else begin
            if (pop != '0) begin
                out_write <= !out_write;
            end
            if (out_take) begin
                out_read <= !out_read;
            end
            out_count <= out_count + 2'((pop != '0)) - 2'(out_take);
            credit_return <= pop;
            waiting <= waiting_next;
        end
    end

    assign out_valid = (out_count != '0);
    assign out_group = out_buffer[out_read];

    // Closed key
    // Only heads and progress keys count, because the window holds back a close while the group at its input
    // still has the open key. The oldest lane is found from the registered comparisons: a lane's head key
    // minus one is before another lane's progress key exactly when that progress key covers the head. On equal
    // values a lane without a head comes first, then the lower lane, so exactly one lane is the oldest.
    always_comb begin
        first = '0;
        for (int lane = 0; lane < 4; lane++) begin
            reach[lane] = head_valid[lane] ? head_key[lane] - 30'd1 : progress_key[lane];
            for (int other = 0; other < 4; other++) begin
                if (other != lane) begin
                    if (head_valid[lane] && head_valid[other]) begin
                        first[lane][other] = (lane < other) ? ahead[lane][other] : !ahead[other][lane];
                    end else if (head_valid[lane]) begin
                        first[lane][other] = covered[other][lane];
                    end else if (head_valid[other]) begin
                        first[lane][other] = !covered[lane][other];
                    end else begin
                        first[lane][other] = (lane < other) ? behind[lane][other] : !behind[other][lane];
                    end
                end
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            oldest[lane] = active[lane];
            for (int other = 0; other < 4; other++) begin
                if (other != lane && active[other] && !first[lane][other]) begin
                    oldest[lane] = 1'b0;
                end
            end
        end
        closed_next = '0;
        for (int lane = 0; lane < 4; lane++) begin
            if (oldest[lane]) begin
                closed_next = closed_next | reach[lane];
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            closed_valid <= 1'b0;
            closed_all <= 1'b0;
            closed_key <= '1;
        end else begin
            closed_valid <= (active != '0);
            closed_all <= (active == '0);
            closed_key <= closed_next;
        end
    end

endmodule
