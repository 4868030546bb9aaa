// ============================================================================
// gray_capture.sv : APB-side copy of a Gray-coded count
// ============================================================================

module gray_capture #(
    parameter int WIDTH = 16
) (
    input  logic             pclk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] gray,
    output logic [WIDTH-1:0] value
);

    logic [WIDTH-1:0] sample;
    logic [WIDTH-1:0] previous;
    logic [WIDTH-1:0] held;

    // Bit synchronizers
    for (genvar b = 0; b < WIDTH; b++) begin : g_sync
        sync_2ff u_sync (
            .clk   (pclk),
            .rst_n (rst_n),
            .d     (gray[b]),
            .q     (sample[b])
        );
    end

    // The copy follows only when two successive samples agree, so a sample
    // taken while several bits moved (clear at capture) is never shown.
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= '0;
            held     <= '0;
        end else begin
            previous <= sample;
            if (sample == previous) begin
                held <= sample;
            end
        end
    end

    // Gray to binary
    always_comb begin
        value[WIDTH-1] = held[WIDTH-1];
        for (int b = WIDTH - 2; b >= 0; b--) begin
            value[b] = value[b+1] ^ held[b];
        end
    end

endmodule
