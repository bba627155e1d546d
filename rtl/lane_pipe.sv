// Register stage on a lane's path to the merge, groups forward and credits back
module lane_pipe (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        in_group_valid,
    input  logic [98:0] in_group,
    input  logic [29:0] in_progress,
    input  logic        in_idle,
    output logic        in_credit_return,
    output logic        out_group_valid,
    output logic [98:0] out_group,
    output logic [29:0] out_progress,
    output logic        out_idle,
    input  logic        out_credit_return
);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_group_valid <= 1'b0;
            out_progress <= '1;
            out_idle <= 1'b0;
            in_credit_return <= 1'b0;
        end else begin
            out_group_valid <= in_group_valid;
            out_progress <= in_progress;
            out_idle <= in_idle;
            in_credit_return <= out_credit_return;
        end
    end

    always_ff @(posedge clock) begin
        out_group <= in_group;
    end

endmodule
