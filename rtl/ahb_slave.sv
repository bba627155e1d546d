// AHB-Lite slave on fab_clk. Every accepted word transfer becomes one four-phase request to the
// register bridge in the core domain, with wait states until the acknowledge comes back. Size,
// alignment and core reset are checked here at the address phase, the address map in the core.
// The request's address, data and write flag are held without reset and change only while no
// request is active and the synchronized acknowledge is low, so a fab reset never alters what the
// core may be sampling.
module ahb_slave (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        test_mode,

    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    output logic        request,
    output logic [11:2] held_address,
    output logic        held_write,
    output logic [31:0] held_data,
    input  logic        acknowledge,
    input  logic [31:0] read_data,
    input  logic        read_error,
    input  logic        core_running
);

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        WAIT_ACKNOWLEDGE,
        ERROR_FIRST,
        ERROR_LAST
    } state_t;

    state_t state;
    logic acknowledge_synced;
    logic running_synced;
    logic transfer;
    logic transfer_bad;
    logic load;
    logic [11:2] phase_address;
    logic phase_write;
    logic request_clock;

    // Handshake and core status
    // Neither synchronizer is reset, so right after a fab reset the slave already sees the core's
    // real acknowledge and reset state instead of a cleared one.
    synchronizer u_acknowledge_sync (
        .clock    (clock),
        .reset_n  (1'b1),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    synchronizer u_running_sync (
        .clock    (clock),
        .reset_n  (1'b1),
        .data_in  (core_running),
        .data_out (running_synced)
    );

    // Address phase
    assign transfer = hsel & hready & htrans[1];
    assign transfer_bad = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~running_synced;

    always_ff @(posedge clock) begin
        if (transfer) begin
            phase_address <= haddr[11:2];
            phase_write <= hwrite;
        end
    end

    // Transfer state
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            request <= 1'b0;
        end else begin
            case (state)
                IDLE,
                ERROR_LAST: begin
                    if (transfer && transfer_bad) begin
                        state <= ERROR_FIRST;
                    end else if (transfer) begin
                        state <= LOAD;
                    end else begin
                        state <= IDLE;
                    end
                end

                LOAD: begin
                    if (!running_synced) begin
                        state <= ERROR_FIRST;
                    end else if (load) begin
                        state <= WAIT_ACKNOWLEDGE;
                        request <= 1'b1;
                    end
                end

                WAIT_ACKNOWLEDGE: begin
                    if (acknowledge_synced && read_error) begin
                        state <= ERROR_FIRST;
                        request <= 1'b0;
                    end else if (acknowledge_synced) begin
                        state <= IDLE;
                        request <= 1'b0;
                    end else if (!running_synced) begin
                        state <= ERROR_FIRST;
                        request <= 1'b0;
                    end
                end

                ERROR_FIRST: begin
                    state <= ERROR_LAST;
                end

                default: begin
                    state <= IDLE;
                    request <= 1'b0;
                end
            endcase
        end
    end

    assign hreadyout = (state == IDLE) | (state == ERROR_LAST);
    assign hresp = (state == ERROR_FIRST) | (state == ERROR_LAST);

    // Settling after a fab reset
    // An access that a fab reset drops still completes in the core, and its acknowledge can come
    // after the reset has ended. No request is loaded in the first seven cycles after the reset,
    // which covers the longest core access (a table read, about eight core cycles) and both stages
    // of the acknowledge synchronizer, so that such an acknowledge is never taken for the next
    // request.
    logic [2:0] settle;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            settle <= '0;
        end else if (settle != 3'd7) begin
            settle <= settle + 3'd1;
        end
    end

    // Held request
    assign load = (state == LOAD) & running_synced & ~request & ~acknowledge_synced & (settle == 3'd7);

    clock_gate u_request_gate (
        .clock       (clock),
        .enable      (load),
        .test_enable (test_mode),
        .gated_clock (request_clock)
    );

    always_ff @(posedge request_clock) begin
        held_address <= phase_address;
        held_write <= phase_write;
        held_data <= hwdata;
    end

    // Read data, taken while the core holds it under a high acknowledge
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            hrdata <= '0;
        end else if (state == WAIT_ACKNOWLEDGE && acknowledge_synced) begin
            hrdata <= read_data;
        end
    end

endmodule
