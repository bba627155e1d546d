// Lane capture on its own strobe, and the FIFO into the core domain.
// The pins are captured on every strobe edge and a captured word with valid set is written to
// the FIFO on the next edge. The lane domain leaves reset on its own strobe, and its ready and
// overflow flags reach the core through synchronizers.
module lane_receiver (
    input  logic       strobe_clock,
    input  logic       core_clock,
    input  logic       core_reset_n,
    input  logic       core_domain_reset_n,
    input  logic       test_mode,
    input  logic [7:0] lane_fail,
    input  logic       lane_valid,
    input  logic       lane_start,
    output logic       fifo_valid,
    output logic [8:0] fifo_word,
    input  logic       fifo_read,
    output logic       lane_ready,
    output logic       fifo_overflow
);

    logic       lane_reset_n;
    logic [7:0] capture_fail;
    logic       capture_valid;
    logic       capture_start;
    logic       fifo_full;
    logic       overflow_sticky;

    // Lane reset
    reset_synchronizer u_reset_sync (
        .clock       (strobe_clock),
        .reset_n_in  (core_reset_n),
        .test_mode   (test_mode),
        .reset_n_out (lane_reset_n)
    );

    // Capture register at the pins
    always_ff @(posedge strobe_clock or negedge lane_reset_n) begin
        if (!lane_reset_n) begin
            capture_fail <= '0;
            capture_valid <= 1'b0;
            capture_start <= 1'b0;
        end else begin
            capture_fail <= lane_fail;
            capture_valid <= lane_valid;
            capture_start <= lane_start;
        end
    end

    lane_fifo u_fifo (
        .write_clock   (strobe_clock),
        .write_reset_n (lane_reset_n),
        .write_enable  (capture_valid),
        .write_word    ({capture_start, capture_fail}),
        .write_full    (fifo_full),
        .read_clock    (core_clock),
        .read_reset_n  (core_domain_reset_n),
        .read_valid    (fifo_valid),
        .read_word     (fifo_word),
        .read_enable   (fifo_read)
    );

    // Overflow, sticky until the next core reset
    always_ff @(posedge strobe_clock or negedge lane_reset_n) begin
        if (!lane_reset_n) begin
            overflow_sticky <= 1'b0;
        end else if (capture_valid && fifo_full) begin
            overflow_sticky <= 1'b1;
        end
    end

    // Status into the core
    synchronizer u_ready_sync (
        .clock    (core_clock),
        .reset_n  (core_domain_reset_n),
        .data_in  (lane_reset_n),
        .data_out (lane_ready)
    );

    synchronizer u_overflow_sync (
        .clock    (core_clock),
        .reset_n  (core_domain_reset_n),
        .data_in  (overflow_sticky),
        .data_out (fifo_overflow)
    );

endmodule
