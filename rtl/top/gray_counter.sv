// ============================================================================
// gray_counter.sv : Gray-coded status counter on the core clock
// ============================================================================

module gray_counter #(
    parameter int WIDTH    = 16,
    parameter bit SATURATE = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             step,
    output logic [WIDTH-1:0] gray
);

    logic [WIDTH-1:0] binary;
    logic [WIDTH-1:0] binary_next;
    logic             at_limit;

    // Gray to binary
    always_comb begin
        binary[WIDTH-1] = gray[WIDTH-1];
        for (int b = WIDTH - 2; b >= 0; b--) begin
            binary[b] = binary[b+1] ^ gray[b];
        end
    end

    assign at_limit    = SATURATE && (&binary);
    assign binary_next = binary + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gray <= '0;
        end else if (clear) begin
            gray <= '0;
        end else if (step && !at_limit) begin
            gray <= binary_next ^ (binary_next >> 1);
        end
    end

endmodule
