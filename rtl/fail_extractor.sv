// Shift cycle and pattern counting for one lane, and the writes into its fail bank.
// Each FIFO word is counted in the cycle after it is read. A word with start set makes a pattern
// marker due, which is written before the word's fail bits, so a failing start word holds the
// FIFO read for one extra cycle. When the bank is full, fail words are dropped and counted while
// a due marker waits and always carries the newest pattern.
module fail_extractor (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        lane_enable,
    input  logic        fifo_valid,
    input  logic [8:0]  fifo_word,
    output logic        fifo_read,
    input  logic        bank_full,
    output logic        bank_write,
    output logic [31:0] bank_word,
    output logic [29:0] last_key,
    output logic        holding,
    output logic        fail_stored,
    output logic        fail_lost,
    output logic        cycle_overflow
);

    logic        word_valid;
    logic        word_counted;
    logic        word_start;
    logic [7:0]  word_mask;
    logic [15:0] pattern;
    logic [13:0] cycle;
    logic        marker_due;
    logic        lost_pending;
    logic        started;

    logic        counting;
    logic        cycle_saturated;
    logic [15:0] key_pattern;
    logic [13:0] key_cycle;
    logic        has_fail;
    logic        marker_needed;
    logic        write_marker;
    logic        write_fail;
    logic        word_waits;
    logic        word_done;

    // Key of the word in hand. Words ahead of the lane's first start belong to no pattern.
    assign counting = word_valid & ~word_counted & (started | word_start);
    assign cycle_saturated = (cycle == 14'h3FFF);

    always_comb begin
        key_pattern = pattern;
        key_cycle = cycle;
        if (counting) begin
            if (word_start) begin
                key_pattern = pattern + 16'd1;
                key_cycle = '0;
            end else if (!cycle_saturated) begin
                key_cycle = cycle + 14'd1;
            end
        end
    end

    assign cycle_overflow = counting & ~word_start & cycle_saturated;

    // Marker first, fail word in the next cycle
    assign has_fail = word_valid & lane_enable & (started | word_start) & (word_mask != 8'd0);
    assign marker_needed = lane_enable & (marker_due | (counting & word_start));
    assign write_marker = marker_needed & ~bank_full;
    assign write_fail = has_fail & ~marker_needed & ~bank_full;
    assign word_waits = write_marker & has_fail;
    assign word_done = word_valid & ~word_waits;

    assign bank_write = write_marker | write_fail;
    assign fail_stored = write_fail;
    assign fail_lost = has_fail & bank_full;

    always_comb begin
        if (write_marker) begin
            bank_word = {1'b1, lost_pending, 14'd0, key_pattern};
        end else begin
            bank_word = {1'b0, lost_pending, 8'd0, key_cycle, word_mask};
        end
    end

    assign fifo_read = fifo_valid & (~word_valid | word_done);

    // Word in hand
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            word_valid <= 1'b0;
            word_counted <= 1'b0;
            word_start <= 1'b0;
            word_mask <= '0;
        end else if (fifo_read) begin
            word_valid <= 1'b1;
            word_counted <= 1'b0;
            word_start <= fifo_word[8];
            word_mask <= fifo_word[7:0];
        end else if (word_done) begin
            word_valid <= 1'b0;
        end else if (word_waits) begin
            word_counted <= 1'b1;
        end
    end

    // Counters, all ones after reset so that the first start begins pattern 0
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pattern <= 16'hFFFF;
            cycle <= 14'h3FFF;
        end else if (counting) begin
            pattern <= key_pattern;
            cycle <= key_cycle;
        end
    end

    // Marker and lost flags
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            marker_due <= 1'b0;
            lost_pending <= 1'b0;
            started <= 1'b0;
        end else begin
            if (counting & word_start) begin
                started <= 1'b1;
            end
            marker_due <= ~lane_enable | (marker_needed & bank_full);
            if (fail_lost) begin
                lost_pending <= 1'b1;
            end else if (bank_write) begin
                lost_pending <= 1'b0;
            end
        end
    end

    // A word without fails is not held, so the progress key moves on with its key at once
    assign last_key = {key_pattern, key_cycle};
    assign holding = bank_write | has_fail;

endmodule
