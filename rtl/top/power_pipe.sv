// ============================================================================
// power_pipe.sv : pipelined I^2 + Q^2 with shift and saturation
// ============================================================================

module power_pipe #(
    parameter int TAG_WIDTH    = 2,
    parameter bit STEADY_SHIFT = 1'b0
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,
    input  logic                 in_valid,
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic [15:0]          in_re,
    input  logic [15:0]          in_im,
    input  logic [4:0]           in_shift,
    output logic                 out_valid,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic [15:0]          out_power,
    output logic                 active
);

    logic                 square_valid;
    logic                 sum_valid;
    logic [TAG_WIDTH-1:0] square_tag;
    logic [TAG_WIDTH-1:0] sum_tag;
    logic [4:0]           sum_shift;
    logic [30:0]          square_re;
    logic [30:0]          square_im;
    logic [31:0]          sum;
    logic [31:0]          shifted;
    logic                 square_clk;
    logic                 sum_clk;
    logic                 power_clk;

    // Valid chain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
            sum_valid    <= 1'b0;
            out_valid    <= 1'b0;
        end else begin
            square_valid <= in_valid;
            sum_valid    <= square_valid;
            out_valid    <= sum_valid;
        end
    end

    clock_gate u_square_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gclk        (square_clk)
    );

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (square_valid),
        .test_enable (test_enable),
        .gclk        (sum_clk)
    );

    clock_gate u_power_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (test_enable),
        .gclk        (power_clk)
    );

    // No reset in the three data stages: each is read only with its valid.
    // A square is at most 2^30 and fits 31 bits, and the sum fits 32.
    always_ff @(posedge square_clk) begin
        square_re    <= 31'($signed(in_re) * $signed(in_re));
        square_im    <= 31'($signed(in_im) * $signed(in_im));
        square_tag   <= in_tag;
    end

    always_ff @(posedge sum_clk) begin
        sum     <= 32'(square_re) + 32'(square_im);
        sum_tag <= square_tag;
    end

    // A shift that holds while the pipe has data is read where it is used,
    // else it travels with its data
    if (STEADY_SHIFT) begin : g_steady
        assign sum_shift = in_shift;
    end else begin : g_carried
        logic [4:0] square_shift;
        logic [4:0] carried_shift;

        always_ff @(posedge square_clk) begin
            square_shift <= in_shift;
        end

        always_ff @(posedge sum_clk) begin
            carried_shift <= square_shift;
        end

        assign sum_shift = carried_shift;
    end

    // Shift and saturate
    assign shifted = sum >> sum_shift;

    always_ff @(posedge power_clk) begin
        out_power <= (shifted[31:16] != 16'd0) ? 16'hFFFF : shifted[15:0];
        out_tag   <= sum_tag;
    end

    assign active = square_valid || sum_valid || out_valid;

endmodule
