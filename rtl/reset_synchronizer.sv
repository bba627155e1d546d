// Reset that asserts at once and releases on the second clock edge
module reset_synchronizer (
    input  logic clock,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clock or negedge reset_n_in) begin
        if (!reset_n_in) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // In test the reset follows its pin so that scan controls it
    assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
