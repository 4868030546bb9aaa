// ============================================================================
// code_window.sv : chip window of the current tap
// ============================================================================

module code_window #(
    parameter int BLOCK_SAMPLES = 32
) (
    input  logic                     clk,
    input  logic                     test_enable,
    input  logic                     load,
    input  logic                     shift,
    input  logic [BLOCK_SAMPLES-1:0] chips,
    input  logic [11:0]              start_state,
    input  logic                     start_half,
    input  logic [11:0]              code_mask,
    input  logic [11:0]              code_poly,
    input  logic [11:0]              code_msb,
    output logic [BLOCK_SAMPLES-1:0] signs
);

    logic        window_clk;
    logic [11:0] back_state;
    logic        back_half;
    logic        high_bit;
    logic        low_bit;
    logic [11:0] prior_state;

    // One step back
    assign high_bit    = |(back_state & code_msb);
    assign low_bit     = high_bit ^ (^((back_state << 1) & code_poly));
    assign prior_state = back_half ? back_state : (((back_state << 1) & code_mask) | {11'd0, low_bit});

    clock_gate u_gate (
        .clk         (clk),
        .enable      (load | shift),
        .test_enable (test_enable),
        .gclk        (window_clk)
    );

    // These flops are the registered signs of the tree. They are written at
    // every strobe before the tree reads them, so they need no reset.
    always_ff @(posedge window_clk) begin
        if (load) begin
            signs      <= chips;
            back_state <= start_state;
            back_half  <= start_half;
        end else begin
            signs      <= {signs[BLOCK_SAMPLES-2:0], prior_state[0]};
            back_state <= prior_state;
            back_half  <= ~back_half;
        end
    end

endmodule
