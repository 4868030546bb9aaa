// ============================================================================
// block_register.sv : block under sweep and its kind
// ============================================================================

module block_register #(
    parameter  int BLOCK_SAMPLES = 32,
    localparam int INDEX_BITS    = $clog2(BLOCK_SAMPLES)
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           test_enable,
    input  logic                           load,
    input  logic [BLOCK_SAMPLES-1:0][23:0] samples,
    input  logic [INDEX_BITS-1:0]          epoch_index,
    input  logic                           opening,
    input  logic                           interval_dump,
    output logic [BLOCK_SAMPLES-1:0][23:0] block,
    output logic [BLOCK_SAMPLES-1:0]       block_early,
    output logic                           block_opening,
    output logic                           block_dump
);

    logic                     block_clk;
    logic [BLOCK_SAMPLES-1:0] early;

    // Samples before the epoch of a dump block
    always_comb begin
        for (int n = 0; n < BLOCK_SAMPLES; n++) begin
            early[n] = interval_dump & (INDEX_BITS'(n) < epoch_index);
        end
    end

    clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gclk        (block_clk)
    );

    // Samples, read only after the first strobe
    always_ff @(posedge block_clk) begin
        block <= samples;
    end

    // Epoch position and kind
    always_ff @(posedge block_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_early   <= '0;
            block_opening <= 1'b0;
            block_dump    <= 1'b0;
        end else begin
            block_early   <= early;
            block_opening <= opening;
            block_dump    <= interval_dump;
        end
    end

endmodule
