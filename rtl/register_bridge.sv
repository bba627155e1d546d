// Core side of the AHB path. A synchronized request from the slave is decoded here and served in
// one cycle for a register, or through a one-cycle table request to a lane's expander for a table
// half. The answer is held in core flops under a high acknowledge, which falls once the request
// has fallen. The bridge also holds CTRL, ERROR, the ranges and the saturating counters.
//
// Every answer source that lies across the strip is registered once before the select: the
// STATUS bits and FIFO overflow flags on every cycle, each table's read word when its lane
// reports the read done. A STATUS or ERROR read therefore returns those bits as they were one
// cycle before the request was taken, and a table access takes one more core cycle.
module register_bridge (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         test_mode,

    input  logic         request,
    input  logic [11:2]  held_address,
    input  logic         held_write,
    input  logic [31:0]  held_data,
    output logic         acknowledge,
    output logic [31:0]  read_data,
    output logic         read_error,
    output logic         running,

    output logic [3:0]   lane_enable,
    output logic [3:0]   lane_enable_lanes,
    output logic [3:0]   lane_enable_merge,
    output logic [159:0] ranges,

    input  logic [3:0]   lane_ready,
    input  logic [3:0]   waiting,
    input  logic [3:0]   lane_busy,
    input  logic         records_pending,
    input  logic [3:0]   fifo_overflow,
    input  logic [3:0]   cycle_overflow,
    input  logic [3:0]   fail_lost,
    input  logic [3:0]   fail_stored,
    input  logic         record_sent,
    input  logic         split_event,

    output logic [3:0]   table_request,
    output logic         table_write,
    output logic [5:0]   table_entry,
    output logic         table_half,
    output logic [31:0]  table_write_data,
    input  logic [3:0]   table_done,
    input  logic [127:0] table_read_data
);

    localparam logic [31:0] IDENTITY = 32'h4643_4501;

    typedef enum logic [1:0] {
        IDLE,
        TABLE,
        ANSWER
    } state_t;

    state_t state;
    logic request_synced;
    logic start;
    logic is_table;
    logic is_register;
    logic is_range;
    logic [3:0] index;
    logic mapped;
    logic write_control;
    logic write_error;
    logic [7:0] write_range;
    logic table_finish;
    logic [31:0] table_data;
    logic [31:0] register_data;
    logic [19:0] range_value;
    logic clear;
    logic [3:0] bank_overflow;
    logic [3:0] cycle_overflow_flag;
    logic [31:0] lost_count [4];
    logic [31:0] fail_count [4];
    logic [31:0] record_count;
    logic [31:0] split_count;
    logic [3:0] table_select;
    logic table_pulse;
    logic control_clock;
    logic table_clock;
    logic answer_clock;
    logic [7:0] range_clock;
    logic [12:0] status_held;
    logic [3:0] fifo_overflow_held;
    logic [3:0] table_done_held;
    logic [3:0][31:0] table_word;
    logic merge_enable_clock;
    logic [3:0] table_word_clock;

    synchronizer u_request_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (request),
        .data_out (request_synced)
    );

    // Decode
    // The address, data and write flag come from fab flops that are stable while the request is
    // high, and they are only used in the start cycle.
    assign start = (state == IDLE) & request_synced;
    assign index = held_address[5:2];
    assign is_table = held_address[11];
    assign is_register = (held_address[11:6] == 6'd0) & (index <= 4'd13);
    assign is_range = (held_address[11:5] == 7'b0000010);
    assign mapped = is_table | is_register | is_range;

    assign write_control = start & held_write & is_register & (index == 4'd1);
    assign write_error = start & held_write & is_register & (index == 4'd3);

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            write_range[i] = start & held_write & is_range & (held_address[4:2] == 3'(i));
        end
    end

    // Access state
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            acknowledge <= 1'b0;
            table_pulse <= 1'b0;
        end else begin
            table_pulse <= 1'b0;
            case (state)
                IDLE: begin
                    if (start && is_table) begin
                        state <= TABLE;
                        table_pulse <= 1'b1;
                    end else if (start) begin
                        state <= ANSWER;
                        acknowledge <= 1'b1;
                    end
                end

                TABLE: begin
                    if (table_finish) begin
                        state <= ANSWER;
                        acknowledge <= 1'b1;
                    end
                end

                ANSWER: begin
                    if (!request_synced) begin
                        state <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                    acknowledge <= 1'b0;
                end
            endcase
        end
    end

    // Out-of-reset status for the slave
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    // Table port
    clock_gate u_table_gate (
        .clock       (clock),
        .enable      (start & is_table),
        .test_enable (test_mode),
        .gated_clock (table_clock)
    );

    always_ff @(posedge table_clock) begin
        table_select <= 4'b0001 << held_address[10:9];
        table_write <= held_write;
        table_entry <= held_address[8:3];
        table_half <= held_address[2];
        table_write_data <= held_data;
    end

    assign table_request = table_select & {4{table_pulse}};

    // Each lane's read word is registered in the cycle that its lane reports the access done, and
    // the access finishes a cycle later from the registered flag. A lane reports done only for a
    // request of its own, so only the selected lane's flag can be set.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            table_done_held <= '0;
        end else begin
            table_done_held <= table_done & table_select;
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_table_word
        clock_gate u_word_gate (
            .clock       (clock),
            .enable      (table_done[lane]),
            .test_enable (test_mode),
            .gated_clock (table_word_clock[lane])
        );

        always_ff @(posedge table_word_clock[lane]) begin
            table_word[lane] <= table_read_data[32*lane +: 32];
        end
    end

    assign table_finish = (state == TABLE) & |table_done_held;

    always_comb begin
        table_data = '0;
        for (int lane = 0; lane < 4; lane++) begin
            table_data |= table_word[lane] & {32{table_select[lane]}};
        end
    end

    // Control
    // The control and range gates also open during reset, so that a simulator that acts only on
    // edges applies the reset value when the reset is low from time zero.
    clock_gate u_control_gate (
        .clock       (clock),
        .enable      (write_control | ~reset_n),
        .test_enable (test_mode),
        .gated_clock (control_clock)
    );

    always_ff @(posedge control_clock or negedge reset_n) begin
        if (!reset_n) begin
            lane_enable <= 4'hF;
        end else begin
            lane_enable <= held_data[3:0];
        end
    end

    // CTRL.lane_enable is held in three places with the same data and the same gate enable: the
    // register that reads back, a bit beside each lane and a copy beside the merge, so that no
    // enable net spans the strip. Each group has a clock gate of its own, which also keeps
    // synthesis from merging the copies.
    clock_gate u_merge_enable_gate (
        .clock       (clock),
        .enable      (write_control | ~reset_n),
        .test_enable (test_mode),
        .gated_clock (merge_enable_clock)
    );

    always_ff @(posedge merge_enable_clock or negedge reset_n) begin
        if (!reset_n) begin
            lane_enable_merge <= 4'hF;
        end else begin
            lane_enable_merge <= held_data[3:0];
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_enable
        logic enable_clock;

        clock_gate u_enable_gate (
            .clock       (clock),
            .enable      (write_control | ~reset_n),
            .test_enable (test_mode),
            .gated_clock (enable_clock)
        );

        always_ff @(posedge enable_clock or negedge reset_n) begin
            if (!reset_n) begin
                lane_enable_lanes[lane] <= 1'b1;
            end else begin
                lane_enable_lanes[lane] <= held_data[lane];
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clear <= 1'b0;
        end else begin
            clear <= write_control & held_data[8];
        end
    end

    // Ranges
    for (genvar i = 0; i < 8; i++) begin : g_range
        clock_gate u_range_gate (
            .clock       (clock),
            .enable      (write_range[i] | ~reset_n),
            .test_enable (test_mode),
            .gated_clock (range_clock[i])
        );

        logic [19:0] value;

        always_ff @(posedge range_clock[i] or negedge reset_n) begin
            if (!reset_n) begin
                value <= '0;
            end else begin
                value <= {held_data[31], held_data[18:0]};
            end
        end

        assign ranges[20*i +: 20] = value;
    end

    // Sticky errors
    // A bit that is set in the cycle it is cleared stays set.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bank_overflow <= '0;
            cycle_overflow_flag <= '0;
        end else begin
            if (clear) begin
                bank_overflow <= fail_lost;
                cycle_overflow_flag <= cycle_overflow;
            end else if (write_error) begin
                bank_overflow <= (bank_overflow & ~held_data[3:0]) | fail_lost;
                cycle_overflow_flag <= (cycle_overflow_flag & ~held_data[11:8]) | cycle_overflow;
            end else begin
                bank_overflow <= bank_overflow | fail_lost;
                cycle_overflow_flag <= cycle_overflow_flag | cycle_overflow;
            end
        end
    end

    // Counters
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int lane = 0; lane < 4; lane++) begin
                lost_count[lane] <= '0;
                fail_count[lane] <= '0;
            end
            record_count <= '0;
            split_count <= '0;
        end else if (clear) begin
            for (int lane = 0; lane < 4; lane++) begin
                lost_count[lane] <= '0;
                fail_count[lane] <= '0;
            end
            record_count <= '0;
            split_count <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                if (fail_lost[lane] && lost_count[lane] != '1) begin
                    lost_count[lane] <= lost_count[lane] + 32'd1;
                end
                if (fail_stored[lane] && fail_count[lane] != '1) begin
                    fail_count[lane] <= fail_count[lane] + 32'd1;
                end
            end
            if (record_sent && record_count != '1) begin
                record_count <= record_count + 32'd1;
            end
            if (split_event && split_count != '1) begin
                split_count <= split_count + 32'd1;
            end
        end
    end

    // Answer sources from across the strip, registered on every cycle
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            status_held <= '0;
            fifo_overflow_held <= '0;
        end else begin
            status_held <= {records_pending, lane_busy, waiting, lane_ready};
            fifo_overflow_held <= fifo_overflow;
        end
    end

    // Read data
    assign range_value = ranges[20*held_address[4:2] +: 20];

    always_comb begin
        register_data = '0;
        if (is_range) begin
            register_data = {range_value[19], 12'd0, range_value[18:0]};
        end else begin
            case (index)
                4'd0: register_data = IDENTITY;
                4'd1: register_data = {28'd0, lane_enable};
                4'd2: register_data = {19'd0, status_held};
                4'd3: register_data = {20'd0, cycle_overflow_flag, fifo_overflow_held, bank_overflow};
                4'd4: register_data = lost_count[0];
                4'd5: register_data = lost_count[1];
                4'd6: register_data = lost_count[2];
                4'd7: register_data = lost_count[3];
                4'd8: register_data = fail_count[0];
                4'd9: register_data = fail_count[1];
                4'd10: register_data = fail_count[2];
                4'd11: register_data = fail_count[3];
                4'd12: register_data = record_count;
                4'd13: register_data = split_count;
                default: register_data = '0;
            endcase
        end
    end

    // Answer
    // The answer flops have no reset, so a core reset under a high acknowledge leaves the value
    // that the slave may still be sampling.
    clock_gate u_answer_gate (
        .clock       (clock),
        .enable      ((start & ~is_table) | table_finish),
        .test_enable (test_mode),
        .gated_clock (answer_clock)
    );

    always_ff @(posedge answer_clock) begin
        if (state == TABLE) begin
            read_data <= table_data;
            read_error <= 1'b0;
        end else begin
            read_data <= register_data;
            read_error <= ~mapped;
        end
    end

endmodule
