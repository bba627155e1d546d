// Eight-entry FIFO from a lane strobe domain into the core domain.
// The storage and write pointer run on the strobe, and both pointers cross as 4-bit Gray codes.
// The core reads an entry only after the synchronized write pointer shows it, so the storage
// flops it selects are stable while they are read.
module lane_fifo (
    input  logic       write_clock,
    input  logic       write_reset_n,
    input  logic       write_enable,
    input  logic [8:0] write_word,
    output logic       write_full,
    input  logic       read_clock,
    input  logic       read_reset_n,
    output logic       read_valid,
    output logic [8:0] read_word,
    input  logic       read_enable
);

    logic [8:0] storage [8];

    logic [3:0] write_binary;
    logic [3:0] write_binary_next;
    logic [3:0] write_gray;
    logic [3:0] read_gray_synced;
    logic       write_accept;

    logic [3:0] read_binary;
    logic [3:0] read_binary_next;
    logic [3:0] read_gray;
    logic [3:0] write_gray_synced;

    // Write side
    assign write_full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
    assign write_accept = write_enable & ~write_full;
    assign write_binary_next = write_binary + 4'd1;

    always_ff @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always_ff @(posedge write_clock) begin
        if (write_accept) begin
            storage[write_binary[2:0]] <= write_word;
        end
    end

    synchronizer #(
        .WIDTH (4)
    ) u_read_pointer_sync (
        .clock    (write_clock),
        .reset_n  (write_reset_n),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    // Read side
    assign read_valid = (read_gray != write_gray_synced);
    assign read_word = storage[read_binary[2:0]];
    assign read_binary_next = read_binary + 4'd1;

    always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (read_enable) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    synchronizer #(
        .WIDTH (4)
    ) u_write_pointer_sync (
        .clock    (read_clock),
        .reset_n  (read_reset_n),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

endmodule
