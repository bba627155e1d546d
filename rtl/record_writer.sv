// Record buffer between the dedup window and the south port. Records queue in two 512x32 macros
// (low and high words) and reach the port through the output register and a three-entry queue behind
// it. While the macros and their read pipeline are empty, a record skips them. A read is issued only
// when the queue can take its result without counting on a pop, so rec_ready steers nothing but the
// output register and the queue pointers, and the read data is registered at the macros with nothing
// in front of the register.
module record_writer (
    input  logic        clock,
    input  logic        reset_n,

    input  logic        record_valid,
    input  logic [63:0] record,
    output logic        record_ready,

    output logic        rec_valid,
    output logic [63:0] rec_data,
    input  logic        rec_ready,

    output logic        record_sent,
    output logic        holding
);

    logic [9:0] write_pointer;
    logic [9:0] read_pointer;
    logic stored_empty;
    logic stored_full;
    logic accept;
    logic bypass;
    logic store;
    logic read_issue;
    logic access_valid;
    logic read_valid;
    logic [31:0] low_data;
    logic [31:0] high_data;
    logic [63:0] read_record;
    logic [2:0] occupied;
    logic room;
    logic pop;
    logic push;
    logic [63:0] push_record;
    logic [1:0] queue_count;
    logic [1:0] queue_head;
    logic [1:0] queue_tail;
    logic [63:0] queue_record [3];
    logic load_output;
    logic from_queue;
    logic queue_push;

    // Buffer state
    assign stored_empty = (write_pointer == read_pointer);
    assign stored_full = (write_pointer[8:0] == read_pointer[8:0]) & (write_pointer[9] != read_pointer[9]);
    assign record_ready = ~stored_full;
    assign accept = record_valid & ~stored_full;

    // Room counts reads in flight, since their data will arrive whatever the port does, and leaves
    // out this cycle's pop to keep rec_ready off the read and bypass decisions.
    assign occupied = 3'(queue_count) + 3'(access_valid) + 3'(read_valid);
    assign pop = rec_valid & rec_ready;
    assign room = occupied < 3'd3;

    assign bypass = accept & stored_empty & ~access_valid & ~read_valid & room;
    assign store = accept & ~bypass;
    assign read_issue = ~stored_empty & room;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            access_valid <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            if (store) begin
                write_pointer <= write_pointer + 10'd1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 10'd1;
            end
            access_valid <= read_issue;
            read_valid <= access_valid;
        end
    end

    // Buffer macros
    sram_2p_512x32 u_buffer_low (
        .clock         (clock),
        .write_enable  (store),
        .write_address (write_pointer[8:0]),
        .write_data    (record[31:0]),
        .read_enable   (read_issue),
        .read_address  (read_pointer[8:0]),
        .read_data     (low_data)
    );

    sram_2p_512x32 u_buffer_high (
        .clock         (clock),
        .write_enable  (store),
        .write_address (write_pointer[8:0]),
        .write_data    (record[63:32]),
        .read_enable   (read_issue),
        .read_address  (read_pointer[8:0]),
        .read_data     (high_data)
    );

    always_ff @(posedge clock) begin
        read_record <= {high_data, low_data};
    end

    // Output register and queue
    assign push = bypass | read_valid;
    assign push_record = read_valid ? read_record : record;
    assign load_output = ~rec_valid | pop;
    assign from_queue = load_output & (queue_count != 2'd0);
    assign queue_push = push & ~(load_output & (queue_count == 2'd0));

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rec_valid <= 1'b0;
            rec_data <= '0;
        end else if (load_output) begin
            rec_valid <= from_queue | push;
            if (from_queue) begin
                rec_data <= queue_record[queue_head];
            end else if (push) begin
                rec_data <= push_record;
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            queue_count <= '0;
            queue_head <= '0;
            queue_tail <= '0;
        end else begin
            queue_count <= queue_count + 2'(queue_push) - 2'(from_queue);
            if (from_queue) begin
                queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
            end
            if (queue_push) begin
                queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (queue_push) begin
            queue_record[queue_tail] <= push_record;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            record_sent <= 1'b0;
        end else begin
            record_sent <= pop;
        end
    end

    assign holding = ~stored_empty | access_valid | read_valid | rec_valid | (queue_count != 2'd0);

endmodule
