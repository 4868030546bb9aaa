// ============================================================================
// gray_counter.sv : Gray-coded status counter on the core clock
// ============================================================================

module gray_counter #(
    parameter int WIDTH    = 16,
    parameter bit SATURATE = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             clear,
    input  logic             step,
    output logic [WIDTH-1:0] gray
);

    localparam logic [WIDTH-1:0] TOP = {1'b1, {(WIDTH - 1){1'b0}}};

    logic             parity;
    logic [WIDTH-1:0] lowest;
    logic [WIDTH-1:0] flip;
    logic             at_limit;
    logic             count_clk;

    // The step works on the Gray code itself, so no chain of XOR gates turns
    // it back into binary. With even parity bit 0 turns, else the bit above
    // the lowest set bit. The top code (binary all ones) wraps to zero.
    assign parity = ^gray;
    assign lowest = gray & (~gray + 1'b1);
    assign flip   = !parity ? {{(WIDTH - 1){1'b0}}, 1'b1}
                  : (lowest == TOP) ? TOP
                  : (lowest << 1);

    assign at_limit = SATURATE && (gray == TOP);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (clear || (step && !at_limit)),
        .test_enable (test_enable),
        .gclk        (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            gray <= '0;
        end else if (clear) begin
            gray <= '0;
        end else begin
            gray <= gray ^ flip;
        end
    end

endmodule
