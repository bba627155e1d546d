// One lane's group buffer at the merge.
// The keys of the head and of the entry behind it are kept in registers, and from them the buffer offers the
// key that the head will hold in the next cycle with a pop and without one. The merge compares these a cycle
// ahead of its pick.
module head_buffer #(
    parameter int DEPTH = 6,
    parameter int LANE = 0
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        test_mode,
    input  logic        write,
    input  logic [98:0] write_group,
    input  logic        pop,
    output logic        head_valid,
    output logic [98:0] head_group,
    output logic [29:0] head_key,
    output logic [29:0] hold_key,
    output logic [29:0] pop_key
);

    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    // The lane field is not stored, because every group in the buffer has this lane's number
    logic [DEPTH-1:0][96:0] storage;
    logic [DEPTH-1:0] write_select;
    logic [DEPTH-1:0] read_select;
    logic [DEPTH-1:0] third_select;
    logic [COUNT_WIDTH-1:0] count;
    logic [COUNT_WIDTH-1:0] count_next;
    logic [29:0] write_key;
    logic [29:0] next_key;
    logic next_valid;
    logic [96:0] head_entry;
    logic [29:0] third_key;

    // Storage, one clock gate per entry
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic gated_clock;
        logic [96:0] entry_group;

        clock_gate u_gate (
            .clock       (clock),
            .enable      (write && write_select[entry]),
            .test_enable (test_mode),
            .gated_clock (gated_clock)
        );

        always_ff @(posedge gated_clock) begin
            entry_group <= {write_group[98:69], write_group[66:0]};
        end

        assign storage[entry] = entry_group;
    end

    // Pointers and count
    // The pointers are one-hot, so that reading an entry takes no decoder.
    assign third_select = {read_select[DEPTH-3:0], read_select[DEPTH-1:DEPTH-2]};
    assign count_next = count + COUNT_WIDTH'(write) - COUNT_WIDTH'(pop);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_select <= DEPTH'(1);
            read_select <= DEPTH'(1);
            count <= '0;
            head_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            if (write) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            count <= count_next;
            head_valid <= (count_next != '0);
            next_valid <= (count_next > COUNT_WIDTH'(1));
        end
    end

    // Head and the entry two behind it
    always_comb begin
        head_entry = '0;
        third_key = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (read_select[entry]) begin
                head_entry = head_entry | storage[entry];
            end
            if (third_select[entry]) begin
                third_key = third_key | storage[entry][96:67];
            end
        end
    end

    // Head key, next cycle
    // An empty buffer takes the group being written as its head, and so does a buffer that pops its only
    // group. Both candidates come from registers or the write port, so a pop only steers the final choice.
    assign write_key = write_group[98:69];
    assign hold_key = head_valid ? head_key : write_key;
    assign pop_key = next_valid ? next_key : write_key;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            head_key <= '1;
        end else if (pop || !head_valid) begin
            head_key <= pop ? pop_key : hold_key;
        end
    end

    // Key behind the head
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            next_key <= '1;
        end else if (pop) begin
            next_key <= (count > COUNT_WIDTH'(2)) ? third_key : write_key;
        end else if (!next_valid) begin
            next_key <= write_key;
        end
    end

    assign head_group = {head_entry[96:67], 2'(LANE), head_entry[66:0]};

endmodule
