// Expansion of a lane's fail words into candidate groups, and the lane's progress key.
// A marker sets the pattern and its compaction mode, and a fail word is expanded one failing
// channel a cycle through a table read that is registered at the macro. A group leaves only with
// a credit from the merge, and table reads run at most one group ahead of the credits, which
// then waits in the output register.
module compactor_expander #(
    parameter int LANE = 0,
    parameter int CREDITS = 6
) (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         lane_enable,
    input  logic         bank_valid,
    input  logic [31:0]  bank_word,
    output logic         bank_ready,
    input  logic         bank_holding,
    input  logic         extractor_holding,
    input  logic [29:0]  extractor_last_key,
    input  logic [159:0] ranges,
    input  logic         table_request,
    input  logic         table_write,
    input  logic [5:0]   table_entry,
    input  logic         table_half,
    input  logic [31:0]  table_write_data,
    output logic         table_done,
    output logic [31:0]  table_read_data,
    output logic         group_valid,
    output logic [98:0]  group,
    output logic [29:0]  progress,
    output logic         holding,
    output logic         idle,
    input  logic         credit_return
);

    // A payload is a group without its lane number:
    // {key[29:0], channel[2:0], lost, slot2, slot1, slot0}
    localparam int PAYLOAD_BITS = 97;

    logic [15:0] pattern;
    logic [2:0]  mode;

    logic        word_valid;
    logic [13:0] word_cycle;
    logic [7:0]  word_mask;
    logic        word_lost;

    logic        read_valid;
    logic [29:0] read_key;
    logic [2:0]  read_channel;
    logic        read_lost;
    logic        read_bridge;
    logic        read_half;

    logic        entry_valid;
    logic [29:0] entry_key;
    logic [2:0]  entry_channel;
    logic        entry_lost;
    logic        entry_bridge;
    logic        entry_half;
    logic [63:0] table_data;
    logic [63:0] entry_data;

    logic        group_waiting;
    logic [PAYLOAD_BITS-1:0] group_payload;

    logic [2:0]  credits;
    logic        write_done;

    logic        bank_marker;
    logic        bank_lost;
    logic        marker_lost;
    logic [13:0] bank_cycle;
    logic [7:0]  bank_mask;
    logic [2:0]  lookup_mode;

    logic [3:0]  credits_available;
    logic [2:0]  items;
    logic        issue;
    logic        take_fail;
    logic [7:0]  source_mask;
    logic [7:0]  remaining_mask;
    logic [2:0]  channel;
    logic        last_channel;
    logic        accept;
    logic        accept_marker;
    logic        accept_fail;
    logic [29:0] issue_key;
    logic        issue_lost;

    logic [62:0] entry_slots;
    logic        entry_has_slot;
    logic [PAYLOAD_BITS-1:0] entry_payload;
    logic        head_valid;
    logic        head_has_slot;
    logic        send;
    logic        leave;

    logic        expander_holding;
    logic        any_holding;
    logic [29:0] oldest_key;
    logic [15:0] marker_lead;
    logic [29:0] progress_next;

    // Bank word fields
    assign bank_marker = bank_word[31];
    assign bank_lost = bank_word[30];
    assign bank_cycle = bank_word[21:8];
    assign bank_mask = bank_word[7:0];

    // Mode of the highest enabled range that starts at or before the marker's pattern
    always_comb begin
        lookup_mode = 3'd0;
        for (int index = 0; index < 8; index++) begin
            if (ranges[20*index+19] && (ranges[20*index +: 16] <= bank_word[15:0])) begin
                lookup_mode = ranges[20*index+16 +: 3];
            end
        end
    end

    // Table read issue, one failing channel a cycle
    assign credits_available = 4'(credits) + 4'(credit_return);
    assign items = 3'(read_valid) + 3'(entry_valid) + 3'(group_waiting);
    assign take_fail = ~word_valid & bank_valid & ~bank_marker;
    assign issue = ~table_request & (word_valid | take_fail) & (4'(items) <= credits_available);

    assign source_mask = word_valid ? word_mask : bank_mask;
    assign remaining_mask = source_mask & (source_mask - 8'd1);
    assign last_channel = (remaining_mask == 8'd0);

    always_comb begin
        channel = 3'd0;
        for (int index = 7; index >= 0; index--) begin
            if (source_mask[index]) begin
                channel = 3'(index);
            end
        end
    end

    assign issue_key = {pattern, word_valid ? word_cycle : bank_cycle};
    assign issue_lost = word_valid ? word_lost : (bank_lost | marker_lost);

    // Bank words
    assign bank_ready = ~word_valid | (issue & last_channel);
    assign accept = bank_valid & bank_ready;
    assign accept_marker = accept & bank_marker;
    assign accept_fail = accept & ~bank_marker;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pattern <= 16'hFFFF;
            mode <= 3'd0;
        end else if (accept_marker) begin
            pattern <= bank_word[15:0];
            mode <= lookup_mode;
        end
    end

    // A loss that a marker carries passes to the lane's next fail word
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            marker_lost <= 1'b0;
        end else if (accept_marker) begin
            marker_lost <= marker_lost | bank_lost;
        end else if (accept_fail) begin
            marker_lost <= 1'b0;
        end
    end

    // Fail word under expansion. A word taken while the port is busy keeps its whole mask.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            word_valid <= 1'b0;
            word_cycle <= '0;
            word_mask <= '0;
            word_lost <= 1'b0;
        end else begin
            if (word_valid && issue) begin
                word_valid <= ~last_channel;
                word_mask <= remaining_mask;
            end
            if (accept_fail) begin
                word_cycle <= bank_cycle;
                word_lost <= bank_lost | marker_lost;
                if (!word_valid && issue) begin
                    word_valid <= ~last_channel;
                    word_mask <= remaining_mask;
                end else begin
                    word_valid <= 1'b1;
                    word_mask <= bank_mask;
                end
            end
        end
    end

    // Table, shared with the register bridge, which always wins the port
    sram_1p_64x64 u_table (
        .clock        (clock),
        .enable       (table_request | issue),
        .write_enable (table_request & table_write),
        .address      (table_request ? table_entry : {mode, channel}),
        .write_data   ({table_write_data, table_write_data}),
        .write_mask   (table_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
        .read_data    (table_data)
    );

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_bridge <= 1'b0;
            entry_valid <= 1'b0;
            entry_bridge <= 1'b0;
            write_done <= 1'b0;
        end else begin
            read_valid <= issue;
            read_bridge <= table_request & ~table_write;
            entry_valid <= read_valid;
            entry_bridge <= read_bridge;
            write_done <= table_request & table_write;
        end
    end

    always_ff @(posedge clock) begin
        read_key <= issue_key;
        read_channel <= channel;
        read_lost <= issue_lost;
        read_half <= table_half;
        entry_key <= read_key;
        entry_channel <= read_channel;
        entry_lost <= read_lost;
        entry_half <= read_half;
    end

    // Read data register at the macro, loaded on every edge
    always_ff @(posedge clock) begin
        entry_data <= table_data;
    end

    assign table_done = write_done | entry_bridge;
    assign table_read_data = entry_half ? entry_data[63:32] : entry_data[31:0];

    // Cells, dropping slots whose pad offset lies beyond the cycle
    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            entry_slots[21*slot+20] = entry_data[21*slot+20] & (entry_data[21*slot +: 14] <= entry_key[13:0]);
            entry_slots[21*slot+14 +: 6] = entry_data[21*slot+14 +: 6];
            entry_slots[21*slot +: 14] = entry_key[13:0] - entry_data[21*slot +: 14];
        end
    end

    assign entry_has_slot = entry_slots[20] | entry_slots[41] | entry_slots[62];
    assign entry_payload = {entry_key, entry_channel, entry_lost, entry_slots};

    // Oldest group, a waiting one first. Only a group with a valid slot waits.
    assign head_valid = group_waiting | entry_valid;
    assign head_has_slot = group_waiting | entry_has_slot;
    assign send = head_valid & head_has_slot & (credits_available != 4'd0);
    assign leave = head_valid & (send | ~head_has_slot);

    // Credits
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            credits <= 3'(CREDITS);
        end else begin
            credits <= 3'(credits_available - 4'(send));
        end
    end

    // Transport stage. The entry register always empties into it, because the next table read,
    // from either side, overwrites the entry register. A group that finds no credit waits here
    // and is sent once a credit returns. The issue rule lets a group wait only when no other is
    // in flight.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            group_valid <= 1'b0;
            group_waiting <= 1'b0;
        end else begin
            group_valid <= send;
            group_waiting <= (group_waiting | entry_valid) & ~leave;
        end
    end

    always_ff @(posedge clock) begin
        if (!group_waiting) begin
            group_payload <= entry_payload;
        end
    end

    // The check starts once a reset has been seen, so that a run whose flops start from an
    // arbitrary state does not fire it before the first reset.
`ifndef SYNTHESIS
    logic reset_seen = 1'b0;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    waiting_alone: assert property (@(posedge clock) disable iff (!reset_n || !reset_seen)
        !(group_waiting && entry_valid));
`endif

    assign group = {group_payload[96:67], 2'(LANE), group_payload[66:0]};

    // Progress key, from the oldest word that the lane still holds behind the head buffer
    assign expander_holding = word_valid | read_valid | entry_valid | group_waiting;
    assign any_holding = extractor_holding | bank_holding | expander_holding;
    assign holding = expander_holding;

    always_comb begin
        if (group_waiting) begin
            oldest_key = group_payload[96:67];
        end else if (entry_valid) begin
            oldest_key = entry_key;
        end else if (read_valid) begin
            oldest_key = read_key;
        end else if (word_valid) begin
            oldest_key = {pattern, word_cycle};
        end else begin
            oldest_key = {pattern, bank_cycle};
        end
    end

    assign marker_lead = progress[29:14] - bank_word[15:0];

    // Progress never moves back. A held fail word is always newer than the progress key, except
    // for an equal key once the cycle counter has saturated. A marker can be older, when a lane
    // is enabled again within its pattern, so its pattern is compared.
    always_comb begin
        progress_next = progress;
        if (!any_holding) begin
            progress_next = extractor_last_key;
        end else if (expander_holding || (bank_valid && !bank_marker)) begin
            if (oldest_key != progress) begin
                progress_next = oldest_key - 30'd1;
            end
        end else if (bank_valid && marker_lead[15]) begin
            progress_next = {bank_word[15:0] - 16'd1, 14'h3FFF};
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            progress <= '1;
            idle <= 1'b0;
        end else begin
            progress <= progress_next;
            idle <= ~lane_enable & ~any_holding;
        end
    end

endmodule
