// Dedup window: collapses equal (chain, cell) candidates of one key into records with a hit count.
// The entries form a ring in which each window takes the entries after the previous one, so windows drain in
// the order they were filled, one record a cycle. A group is compared in one stage and updates or takes entries
// in the next. The compare stage already decides from registered state whether the group joins the window of
// the group ahead, and it compares with that group's slots to catch the entries the group ahead is taking, so
// the update stage works only from registered match flags.
module dedup_window #(
    parameter int ENTRIES = 16
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        test_mode,
    input  logic        in_valid,
    input  logic [98:0] in_group,
    output logic        in_ready,
    input  logic        closed_valid,
    input  logic [29:0] closed_key,
    input  logic        closed_all,
    output logic        record_valid,
    output logic [63:0] record,
    input  logic        record_ready,
    output logic        split_event,
    output logic        holding
);

    localparam int POOL = 2 * ENTRIES;
    localparam int INDEX_WIDTH = $clog2(POOL);
    localparam int COUNT_WIDTH = $clog2(POOL + 1);
    localparam int OPEN_WIDTH = $clog2(ENTRIES + 1);
    // Closed windows waiting to drain. Drain never idles while this queue is full, so more depth would
    // not raise the record rate.
    localparam int WINDOWS = 4;

    function automatic logic older(input logic [29:0] first, input logic [29:0] second);
        logic [29:0] difference;
        difference = first - second;
        return difference[29];
    endfunction

    function automatic logic [INDEX_WIDTH-1:0] advance(input logic [INDEX_WIDTH-1:0] index,
                                                        input logic [2:0] step);
        logic [INDEX_WIDTH:0] sum;
        sum = {1'b0, index} + (INDEX_WIDTH + 1)'(step);
        if (sum >= (INDEX_WIDTH + 1)'(POOL)) begin
            sum = sum - (INDEX_WIDTH + 1)'(POOL);
        end
        return sum[INDEX_WIDTH-1:0];
    endfunction

    // Entries
    logic [POOL-1:0] entry_open;
    logic [POOL-1:0][19:0] entry_cell;
    logic [POOL-1:0][6:0] entry_hits;
    logic [POOL-1:0][3:0] entry_lanes;
    logic [POOL-1:0] entry_lost;
    logic [2:0][INDEX_WIDTH-1:0] tail;
    logic [INDEX_WIDTH-1:0] head;
    logic [3:0][INDEX_WIDTH-1:0] read_index;
    logic [COUNT_WIDTH-1:0] used;

    // Open window
    logic window_open;
    logic [29:0] open_key;
    logic open_split;
    logic [OPEN_WIDTH-1:0] open_count;
    logic reached_open;
    logic reached_update;
    logic window_changed;

    // Closed windows
    logic [WINDOWS-1:0][29:0] window_key;
    logic [WINDOWS-1:0] window_split;
    logic [WINDOWS-1:0][INDEX_WIDTH-1:0] window_end;
    logic [1:0] window_write;
    logic [1:0] window_read;
    logic [2:0] window_count;

    // Compare stage
    logic [29:0] in_key;
    logic [2:0][20:0] in_slot;
    logic ahead_live;
    logic in_same_ahead;
    logic in_same_open;
    logic in_joins;
    logic keep_entries;
    logic [2:0][POOL-1:0] compare_match;
    logic [2:0] compare_any;
    logic [2:0][2:0] compare_forward;
    logic take;

    // Update stage
    logic update_valid;
    logic [29:0] update_key;
    logic [1:0] update_lane;
    logic update_lost;
    logic [2:0][20:0] update_slot;
    logic [2:0][POOL-1:0] update_match;
    logic [2:0] update_any;
    logic [2:0][2:0] update_forward;
    logic update_same10;
    logic update_same20;
    logic update_same21;
    logic update_joins;
    logic retry;
    logic [2:0][INDEX_WIDTH-1:0] previous_target;

    logic [2:0] slot_valid;
    logic duplicate1;
    logic duplicate20;
    logic duplicate21;
    logic [2:0] primary;
    logic group_live;
    logic update_live;
    logic [2:0] matched;
    logic [2:0] fresh;
    logic [1:0] misses;
    logic [2:0][1:0] offset;
    logic [2:0][POOL-1:0] place;
    logic [2:0][POOL-1:0] ahead_place;
    logic [2:0][POOL-1:0] hit;
    logic [2:0][INDEX_WIDTH-1:0] target_index;
    logic [2:0][1:0] multiplicity;
    logic [2:0][19:0] new_cell;
    logic [2:0][1:0] new_multiplicity;
    logic window_room;
    logic pool_room;
    logic queue_room;
    logic split;
    logic reached;
    logic defer;
    logic split_close;
    logic window_close;
    logic push;
    logic commit;
    logic opens_window;
    logic [1:0] step;
    logic [5:0][INDEX_WIDTH-1:0] tail_step;
    logic [3:0] lane_bit;

    logic free1;
    logic free2;
    logic free3;
    logic [POOL-1:0] cell_write;
    logic [POOL-1:0][19:0] cell_data;
    logic [POOL-1:0] allocate;
    logic [POOL-1:0][6:0] hits_next;
    logic [POOL-1:0][3:0] lanes_next;
    logic [POOL-1:0] lost_next;
    logic [POOL-1:0] open_next;

    logic queue_empty;
    logic [29:0] drain_key;
    logic drain_split;
    logic [INDEX_WIDTH-1:0] drain_end;
    logic drain;
    logic head_last;
    logic [63:0] record_next;

    // Compare with the open window and with the group ahead
    assign in_key = in_group[98:69];
    for (genvar slot = 0; slot < 3; slot++) begin : g_in_slot
        assign in_slot[slot] = in_group[21*slot +: 21];
    end

    // A group that opens a window, or follows a group that opens one, can match no entry that is open now.
    // A group behind a split is taken only after the split, when no entry is open.
    assign ahead_live = update_valid && group_live;
    assign in_same_ahead = (in_key == update_key);
    assign in_same_open = (in_key == open_key);
    assign in_joins = ahead_live ? in_same_ahead : (window_open && in_same_open);
    assign keep_entries = ahead_live ? (in_same_ahead && update_joins) : (window_open && in_same_open);

    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            for (int entry = 0; entry < POOL; entry++) begin
                compare_match[slot][entry] = keep_entries && in_slot[slot][20] && entry_open[entry]
                    && (entry_cell[entry] == in_slot[slot][19:0]);
            end
            compare_any[slot] = (compare_match[slot] != '0);
            for (int ahead = 0; ahead < 3; ahead++) begin
                compare_forward[slot][ahead] = ahead_live && in_same_ahead && in_slot[slot][20]
                    && update_slot[ahead][20] && (in_slot[slot][19:0] == update_slot[ahead][19:0]);
            end
        end
    end

    assign in_ready = !update_valid || commit;
    assign take = in_valid && in_ready;

    // Update stage registers
    logic take_clock;
    logic commit_clock;

    clock_gate u_take_gate (
        .clock       (clock),
        .enable      (take),
        .test_enable (test_mode),
        .gated_clock (take_clock)
    );

    clock_gate u_commit_gate (
        .clock       (clock),
        .enable      (commit),
        .test_enable (test_mode),
        .gated_clock (commit_clock)
    );

    always_ff @(posedge take_clock) begin
        update_key <= in_key;
        update_lane <= in_group[68:67];
        update_lost <= in_group[63];
        update_slot <= in_slot;
        update_match <= compare_match;
        update_any <= compare_any;
        update_forward <= compare_forward;
        update_same10 <= (in_slot[1][19:0] == in_slot[0][19:0]);
        update_same20 <= (in_slot[2][19:0] == in_slot[0][19:0]);
        update_same21 <= (in_slot[2][19:0] == in_slot[1][19:0]);
        update_joins <= in_joins;
    end

    always_ff @(posedge commit_clock) begin
        previous_target <= target_index;
    end

    // Slots of the group in the update stage
    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            slot_valid[slot] = update_slot[slot][20];
        end
        duplicate1 = slot_valid[1] && slot_valid[0] && update_same10;
        duplicate20 = slot_valid[2] && slot_valid[0] && update_same20;
        duplicate21 = slot_valid[2] && slot_valid[1] && update_same21 && !duplicate20;
        primary[0] = slot_valid[0];
        primary[1] = slot_valid[1] && !duplicate1;
        primary[2] = slot_valid[2] && !duplicate20 && !duplicate21;
        group_live = (slot_valid != '0);
        update_live = update_valid && group_live;

        // After a split the group goes again into an empty window, so only its own duplicates match
        for (int slot = 0; slot < 3; slot++) begin
            matched[slot] = !retry && (update_any[slot] || update_forward[slot] != '0);
            fresh[slot] = primary[slot] && !matched[slot];
        end
        misses = 2'(fresh[0]) + 2'(fresh[1]) + 2'(fresh[2]);

        // New entries in slot order, duplicates sharing the entry of their first slot
        offset[0] = 2'd0;
        offset[1] = duplicate1 ? 2'd0 : 2'(fresh[0]);
        offset[2] = duplicate20 ? 2'd0 : (duplicate21 ? offset[1] : 2'(fresh[0]) + 2'(fresh[1]));

        multiplicity[0] = 2'd1 + 2'(duplicate1) + 2'(duplicate20);
        multiplicity[1] = 2'd1 + 2'(duplicate21);
        multiplicity[2] = 2'd1;
        if (fresh[0]) begin
            new_cell[0] = update_slot[0][19:0];
            new_multiplicity[0] = multiplicity[0];
        end else if (fresh[1]) begin
            new_cell[0] = update_slot[1][19:0];
            new_multiplicity[0] = multiplicity[1];
        end else begin
            new_cell[0] = update_slot[2][19:0];
            new_multiplicity[0] = multiplicity[2];
        end
        if (fresh[0] && fresh[1]) begin
            new_cell[1] = update_slot[1][19:0];
            new_multiplicity[1] = multiplicity[1];
        end else begin
            new_cell[1] = update_slot[2][19:0];
            new_multiplicity[1] = multiplicity[2];
        end
        new_cell[2] = update_slot[2][19:0];
        new_multiplicity[2] = multiplicity[2];
    end

    // Entry of each slot
    always_comb begin
        for (int entry = 0; entry < POOL; entry++) begin
            for (int position = 0; position < 3; position++) begin
                place[position][entry] = (tail[position] == INDEX_WIDTH'(entry));
                ahead_place[position][entry] = (previous_target[position] == INDEX_WIDTH'(entry));
            end
        end

        // Every entry a group hits is open, except after a split, when none is
        for (int slot = 0; slot < 3; slot++) begin
            target_index[slot] = '0;
            for (int entry = 0; entry < POOL; entry++) begin
                hit[slot][entry] = entry_open[entry] && (update_match[slot][entry]
                    || (update_forward[slot][0] && ahead_place[0][entry])
                    || (update_forward[slot][1] && ahead_place[1][entry])
                    || (update_forward[slot][2] && ahead_place[2][entry]));
                if (hit[slot][entry]) begin
                    target_index[slot] = target_index[slot] | INDEX_WIDTH'(entry);
                end
            end
            if (!matched[slot]) begin
                target_index[slot] = tail[offset[slot]];
            end
        end
    end

    // Window decisions
    always_comb begin
        window_room = (misses == 2'd0) || (misses == 2'd1 && open_count < OPEN_WIDTH'(ENTRIES))
            || (misses == 2'd2 && open_count < OPEN_WIDTH'(ENTRIES - 1)) || (open_count < OPEN_WIDTH'(ENTRIES - 2));
        pool_room = (misses == 2'd0) || (misses == 2'd1 && free1) || (misses == 2'd2 && free2) || free3;
        queue_room = (window_count != 3'(WINDOWS));
        split = update_live && update_joins && !window_room;

        // The closed_key compare is registered, so a close comes one cycle after closed_key reaches the key.
        // It waits while a group of the open key is at the input or in the update stage.
        reached = window_changed ? reached_update : reached_open;
        defer = (in_valid && in_same_open) || (update_live && update_joins);

        split_close = split && queue_room;
        window_close = window_open && queue_room && ((update_live && !update_joins) || (reached && !defer));
        push = split_close || window_close;
        commit = update_valid && (!group_live
            || (!split && pool_room && (update_joins || !window_open || queue_room)));
        opens_window = commit && group_live && !update_joins;
        step = commit ? misses : 2'd0;
        lane_bit = 4'b0001 << update_lane;
    end

    // Entry updates
    assign free1 = (used < COUNT_WIDTH'(POOL));
    assign free2 = (used < COUNT_WIDTH'(POOL - 1));
    assign free3 = (used < COUNT_WIDTH'(POOL - 2));

    always_comb begin
        for (int entry = 0; entry < POOL; entry++) begin
            logic taken;
            logic [1:0] start_hits;
            logic [1:0] count;
            logic [7:0] sum;
            logic [6:0] hits_sum;

            // Free entries ahead of the tail are written on every group, taken or not
            cell_write[entry] = update_valid && ((place[0][entry] && free1) || (place[1][entry] && free2)
                || (place[2][entry] && free3));
            if (place[0][entry]) begin
                cell_data[entry] = new_cell[0];
                start_hits = new_multiplicity[0];
            end else if (place[1][entry]) begin
                cell_data[entry] = new_cell[1];
                start_hits = new_multiplicity[1];
            end else begin
                cell_data[entry] = new_cell[2];
                start_hits = new_multiplicity[2];
            end
            taken = (place[0][entry] && misses != 2'd0) || (place[1][entry] && misses[1])
                || (place[2][entry] && misses == 2'd3);
            allocate[entry] = commit && taken;

            count = 2'(hit[0][entry]) + 2'(hit[1][entry]) + 2'(hit[2][entry]);
            sum = {1'b0, entry_hits[entry]} + 8'(count);
            hits_sum = sum[7] ? 7'd127 : sum[6:0];

            hits_next[entry] = entry_hits[entry];
            lanes_next[entry] = entry_lanes[entry];
            lost_next[entry] = entry_lost[entry];
            if (commit && taken) begin
                hits_next[entry] = 7'(start_hits);
                lanes_next[entry] = lane_bit;
                lost_next[entry] = update_lost;
            end else if (commit && count != 2'd0) begin
                hits_next[entry] = hits_sum;
                lanes_next[entry] = entry_lanes[entry] | lane_bit;
                lost_next[entry] = entry_lost[entry] || update_lost;
            end
            open_next[entry] = allocate[entry] || (entry_open[entry] && !push);
        end
    end

    // Chain and cell registers, clocked only when the entry may be taken
    for (genvar entry = 0; entry < POOL; entry++) begin : g_entry
        logic gated_clock;
        logic [19:0] cell_register;

        clock_gate u_gate (
            .clock       (clock),
            .enable      (cell_write[entry]),
            .test_enable (test_mode),
            .gated_clock (gated_clock)
        );

        always_ff @(posedge gated_clock) begin
            cell_register <= cell_data[entry];
        end

        assign entry_cell[entry] = cell_register;
    end

    always_ff @(posedge clock) begin
        entry_hits <= hits_next;
        entry_lanes <= lanes_next;
        entry_lost <= lost_next;
    end

    // Drain
    // The entry read uses four copies of the head index, each selecting a quarter of the record, because a
    // single index register driving every bit of the 32-way read was the slowest path of the window.
    // A window that closes while the queue is empty drains in the same cycle, straight from the open window
    // registers, which saves the cycle that the registered closed_key compare costs.
    assign queue_empty = (window_count == 3'd0);
    assign drain_key = queue_empty ? open_key : window_key[window_read];
    assign drain_split = queue_empty ? open_split : window_split[window_read];
    assign drain_end = queue_empty ? tail[0] : window_end[window_read];
    assign drain = (!queue_empty || window_close) && (!record_valid || record_ready);
    assign head_last = (advance(head, 3'd1) == drain_end);
    assign record_next = {drain_key, entry_cell[read_index[1]][19:10], entry_cell[read_index[0]][9:0],
                          entry_hits[read_index[2]], entry_lanes[read_index[3]], drain_split,
                          entry_lost[read_index[3]], 1'b0};

    logic record_clock;

    clock_gate u_record_gate (
        .clock       (clock),
        .enable      (drain),
        .test_enable (test_mode),
        .gated_clock (record_clock)
    );

    always_ff @(posedge record_clock) begin
        record <= record_next;
    end

    // Closed windows
    // Every close takes the open window as it stood before this cycle, so the queue loads only registers.
    for (genvar slot = 0; slot < WINDOWS; slot++) begin : g_window
        logic gated_clock;

        clock_gate u_gate (
            .clock       (clock),
            .enable      (push && window_write == 2'(slot)),
            .test_enable (test_mode),
            .gated_clock (gated_clock)
        );

        logic [29:0] key_register;
        logic split_register;
        logic [INDEX_WIDTH-1:0] end_register;

        always_ff @(posedge gated_clock) begin
            key_register <= open_key;
            split_register <= open_split || split_close;
            end_register <= tail[0];
        end

        assign window_key[slot] = key_register;
        assign window_split[slot] = split_register;
        assign window_end[slot] = end_register;
    end

    // Control
    for (genvar index = 0; index < 6; index++) begin : g_tail_step
        assign tail_step[index] = advance(tail[0], 3'(index));
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            update_valid <= 1'b0;
            retry <= 1'b0;
            entry_open <= '0;
            tail[0] <= INDEX_WIDTH'(0);
            tail[1] <= INDEX_WIDTH'(1);
            tail[2] <= INDEX_WIDTH'(2);
            head <= '0;
            read_index <= '0;
            used <= '0;
            window_open <= 1'b0;
            open_key <= '0;
            open_split <= 1'b0;
            open_count <= '0;
            reached_open <= 1'b0;
            reached_update <= 1'b0;
            window_changed <= 1'b0;
            window_write <= '0;
            window_read <= '0;
            window_count <= '0;
            record_valid <= 1'b0;
            split_event <= 1'b0;
        end else begin
            if (take) begin
                update_valid <= 1'b1;
            end else if (commit) begin
                update_valid <= 1'b0;
            end
            if (split_close) begin
                retry <= 1'b1;
            end else if (commit) begin
                retry <= 1'b0;
            end
            entry_open <= open_next;
            tail[0] <= tail_step[step];
            tail[1] <= tail_step[3'(step) + 3'd1];
            tail[2] <= tail_step[3'(step) + 3'd2];
            if (drain) begin
                head <= advance(head, 3'd1);
                for (int copy = 0; copy < 4; copy++) begin
                    read_index[copy] <= advance(read_index[copy], 3'd1);
                end
            end
            used <= used + COUNT_WIDTH'(step) - COUNT_WIDTH'(drain);

            // A split keeps the window open, empty and marked split, for the same group to go again
            window_open <= (window_open && !window_close) || (commit && group_live);
            if (opens_window) begin
                open_key <= update_key;
            end
            if (split_close) begin
                open_split <= 1'b1;
            end else if (opens_window) begin
                open_split <= 1'b0;
            end
            open_count <= (push ? OPEN_WIDTH'(0) : open_count) + OPEN_WIDTH'(step);
            reached_open <= closed_all || (closed_valid && !older(closed_key, open_key));
            reached_update <= closed_all || (closed_valid && !older(closed_key, update_key));
            window_changed <= opens_window;

            if (push) begin
                window_write <= window_write + 2'd1;
            end
            if (drain && head_last) begin
                window_read <= window_read + 2'd1;
            end
            window_count <= window_count + 3'(push) - 3'(drain && head_last);

            if (drain) begin
                record_valid <= 1'b1;
            end else if (record_ready) begin
                record_valid <= 1'b0;
            end
            split_event <= split_close;
        end
    end

    assign holding = (used != '0) || update_valid || record_valid;

endmodule
