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
    logic [WIDTH-1:0] sample_value;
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

    // Gray to binary
    always_comb begin
        sample_value[WIDTH-1] = sample[WIDTH-1];
        for (int b = WIDTH - 2; b >= 0; b--) begin
            sample_value[b] = sample_value[b+1] ^ sample[b];
        end
    end

    // A step changes one bit, so a sample taken while the count steps is
    // one of its two values. A clear changes several bits at once, and a
    // sample taken then can be a value that the count never held. Such a
    // sample is shown only once the next sample is not below it: the count
    // then held every value from zero up to that next sample. A sample
    // below its predecessor (a clear, or a wrap) waits for the next one.
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= '0;
            held     <= '0;
        end else begin
            previous <= sample_value;
            if (sample_value >= previous) begin
                held <= previous;
            end
        end
    end

    assign value = held;

endmodule
