// Single-port 64x64 SRAM with a bit mask for half-word writes
module sram_1p_64x64 (
    input  logic        clock,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [5:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    output logic [63:0] read_data
);

    // BIST inputs held inactive, A_DLY tied to 1 as the datasheet asks
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clock),
        .A_MEN       (enable),
        .A_WEN       (write_enable),
        .A_REN       (enable & ~write_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
