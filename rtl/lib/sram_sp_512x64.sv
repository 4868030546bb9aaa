// ============================================================================
// sram_sp_512x64.sv : single-port 512x64 SRAM macro wrapper
// ============================================================================

// Row map of the correlator accumulators: tap t lives in bank t[0], row
// t[9:1], I in bits 63:32 and Q in bits 31:0. The withdrawn design kept tap t
// at address t of one 1024x32 two-port macro for I and one for Q.
//
// Read data holds between reads because a write leaves the read enable low.

module sram_sp_512x64 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (en & we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
