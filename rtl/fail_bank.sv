// Circular buffer of 512 fail words around one two-port SRAM, writes on port A and reads on port B.
// The read data is registered straight at the macro and a spare register behind it takes either
// a word that bypasses an empty bank or a read word that the expander has not yet taken. A read is
// issued only while at most two words are then on their way out, so the spare never overflows.
module fail_bank (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        write,
    input  logic [31:0] write_word,
    output logic        full,
    output logic        out_valid,
    output logic [31:0] out_word,
    input  logic        out_ready,
    output logic        holding
);

    logic [9:0]  stored_count;
    logic [8:0]  write_address;
    logic [8:0]  read_address;
    logic        read_pending;
    logic [31:0] macro_read_data;
    logic [31:0] read_register;
    logic        read_register_valid;
    logic [31:0] spare_word;
    logic        spare_valid;

    logic        take;
    logic        take_read_register;
    logic [1:0]  pipe_count;
    logic        read_issue;
    logic        bypass;
    logic        macro_write;
    logic        spill;

    // Head word, oldest first
    assign out_valid = spare_valid | read_register_valid;
    assign out_word = spare_valid ? spare_word : read_register;
    assign take = out_valid & out_ready;
    assign take_read_register = take & ~spare_valid;

    // Words on their way out after this cycle's take
    assign pipe_count = 2'(read_pending) + 2'(read_register_valid) + 2'(spare_valid) - 2'(take);
    assign read_issue = (stored_count != 10'd0) & (pipe_count <= 2'd1);
    assign bypass = write & (stored_count == 10'd0) & (pipe_count == 2'd0);
    assign macro_write = write & ~bypass;
    assign spill = read_pending & read_register_valid & ~take_read_register;

    assign full = (stored_count == 10'd512);
    assign holding = (stored_count != 10'd0) | read_pending | read_register_valid | spare_valid;

    sram_2p_512x32 u_sram (
        .clock         (clock),
        .write_enable  (macro_write),
        .write_address (write_address),
        .write_data    (write_word),
        .read_enable   (read_issue),
        .read_address  (read_address),
        .read_data     (macro_read_data)
    );

    // Macro pointers
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stored_count <= '0;
            write_address <= '0;
            read_address <= '0;
            read_pending <= 1'b0;
        end else begin
            stored_count <= stored_count + 10'(macro_write) - 10'(read_issue);
            if (macro_write) begin
                write_address <= write_address + 9'd1;
            end
            if (read_issue) begin
                read_address <= read_address + 9'd1;
            end
            read_pending <= read_issue;
        end
    end

    // Read register at the macro, loaded on every edge
    always_ff @(posedge clock) begin
        read_register <= macro_read_data;
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_register_valid <= 1'b0;
        end else begin
            read_register_valid <= read_pending | (read_register_valid & ~take_read_register);
        end
    end

    // Spare register for bypass and spill
    always_ff @(posedge clock) begin
        if (bypass) begin
            spare_word <= write_word;
        end else if (spill) begin
            spare_word <= read_register;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            spare_valid <= 1'b0;
        end else if (bypass || spill) begin
            spare_valid <= 1'b1;
        end else if (take) begin
            spare_valid <= 1'b0;
        end
    end

endmodule
