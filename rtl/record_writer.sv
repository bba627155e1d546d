// Record buffer between the dedup window and the south port. Records queue in two 512x32 macros
// (low and high words) and reach the port through a three-entry queue whose head is the output
// register. While the macros and their read pipeline are empty, a record skips them and enters the
// queue directly. A read is issued only when the queue can still take its result, and the read data
// is registered at the macros every cycle with nothing in front of the register.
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
    logic second_valid;
    logic third_valid;
    logic [63:0] second_record;
    logic [63:0] third_record;

    // Buffer state
    assign stored_empty = (write_pointer == read_pointer);
    assign stored_full = (write_pointer[8:0] == read_pointer[8:0]) & (write_pointer[9] != read_pointer[9]);
    assign record_ready = ~stored_full;
    assign accept = record_valid & ~stored_full;

    // Queue room counts reads in flight, since their data will arrive whatever the port does.
    assign occupied = 3'(rec_valid) + 3'(second_valid) + 3'(third_valid) + 3'(access_valid) + 3'(read_valid);
    assign pop = rec_valid & rec_ready;
    assign room = (occupied - 3'(pop)) < 3'd3;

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

    // Output queue
    // Entries move towards the output register on a pop, and a new entry takes the first free
    // place after that move.
    assign push = bypass | read_valid;
    assign push_record = read_valid ? read_record : record;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rec_valid <= 1'b0;
            second_valid <= 1'b0;
            third_valid <= 1'b0;
        end else if (pop) begin
            rec_valid <= second_valid | push;
            second_valid <= third_valid | (second_valid & push);
            third_valid <= third_valid & push;
        end else begin
            rec_valid <= rec_valid | push;
            second_valid <= second_valid | (rec_valid & push);
            third_valid <= third_valid | (second_valid & push);
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rec_data <= '0;
        end else if (pop && second_valid) begin
            rec_data <= second_record;
        end else if (push && (pop || !rec_valid)) begin
            rec_data <= push_record;
        end
    end

    always_ff @(posedge clock) begin
        if (pop) begin
            if (third_valid) begin
                second_record <= third_record;
            end else if (second_valid && push) begin
                second_record <= push_record;
            end
            if (third_valid && push) begin
                third_record <= push_record;
            end
        end else if (push) begin
            if (rec_valid && !second_valid) begin
                second_record <= push_record;
            end else if (second_valid) begin
                third_record <= push_record;
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            record_sent <= 1'b0;
        end else begin
            record_sent <= pop;
        end
    end

    assign holding = ~stored_empty | access_valid | read_valid | rec_valid | second_valid | third_valid;

endmodule
