// ============================================================================
// fft_pair_stage.sv : delay-feedback stage shared by two offset streams
// ============================================================================

module fft_pair_stage #(
    parameter int STAGE = 1
) (
    input  logic               clk,
    input  logic               test_enable,
    input  logic               enable,
    input  logic               a_second,
    input  logic [3:0]         twiddle_index,
    input  logic signed [15:0] a_re,
    input  logic signed [15:0] a_im,
    input  logic signed [15:0] b_re,
    input  logic signed [15:0] b_im,
    output logic signed [15:0] a_out_re,
    output logic signed [15:0] a_out_im,
    output logic signed [15:0] b_out_re,
    output logic signed [15:0] b_out_im
);

    // Stream b runs DEPTH cycles (mod 2 * DEPTH) behind stream a, so at any
    // time exactly one of them is in the second half of its block and needs
    // the twiddle and the butterfly.
    localparam int DEPTH = 1 << (STAGE - 1);

    logic               stage_clk;
    logic signed [15:0] lower_re;
    logic signed [15:0] lower_im;
    logic signed [15:0] upper_in_re;
    logic signed [15:0] upper_in_im;
    logic signed [16:0] twiddled_re;
    logic signed [16:0] twiddled_im;
    logic signed [15:0] upper_late_re;
    logic signed [15:0] upper_late_im;
    logic               a_second_late;

    function automatic logic signed [15:0] half_sat(input logic signed [17:0] value);
        logic signed [16:0] half;
        half = 17'(value >>> 1);
        if (half > 17'sd32767) begin
            half_sat = 16'sh7FFF;
        end else if (half < -17'sd32768) begin
            half_sat = 16'sh8000;
        end else begin
            half_sat = half[15:0];
        end
    endfunction

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gclk        (stage_clk)
    );

    // v of the stream in its second half, u of the other
    assign lower_re    = a_second ? a_re : b_re;
    assign lower_im    = a_second ? a_im : b_im;
    assign upper_in_re = a_second ? b_re : a_re;
    assign upper_in_im = a_second ? b_im : a_im;

    // ------------------------------------------------------------------------
    // Twiddle
    // ------------------------------------------------------------------------

    if (STAGE >= 3) begin : g_multiply
        logic [2:0]              second_delay;
        logic [2:0][15:0]        upper_delay_re;
        logic [2:0][15:0]        upper_delay_im;

        fft_twiddle #(
            .STAGE (STAGE)
        ) u_twiddle (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .index       (twiddle_index),
            .in_re       (lower_re),
            .in_im       (lower_im),
            .out_re      (twiddled_re),
            .out_im      (twiddled_im)
        );

        // u and the half flag wait out the three multiply stages.
        // No reset: see the delay lines below.
        always_ff @(posedge stage_clk) begin
            upper_delay_re <= {upper_delay_re[1:0], upper_in_re};
            upper_delay_im <= {upper_delay_im[1:0], upper_in_im};
            second_delay   <= {second_delay[1:0], a_second};
        end

        assign upper_late_re = upper_delay_re[2];
        assign upper_late_im = upper_delay_im[2];
        assign a_second_late = second_delay[2];
    end else begin : g_exact
        // Stage 1 has m = 0 only, stage 2 also m = 8
        assign twiddled_re   = (twiddle_index == 4'd8) ? 17'(lower_im) : 17'(lower_re);
        assign twiddled_im   = (twiddle_index == 4'd8) ? -17'(lower_re) : 17'(lower_im);
        assign upper_late_re = upper_in_re;
        assign upper_late_im = upper_in_im;
        assign a_second_late = a_second;
    end

    // ------------------------------------------------------------------------
    // Butterfly and delay lines
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0][15:0] delay_a_re;
    logic [DEPTH-1:0][15:0] delay_a_im;
    logic [DEPTH-1:0][15:0] delay_b_re;
    logic [DEPTH-1:0][15:0] delay_b_im;
    logic signed [15:0]     tail_a_re;
    logic signed [15:0]     tail_a_im;
    logic signed [15:0]     tail_b_re;
    logic signed [15:0]     tail_b_im;
    logic signed [15:0]     held_re;
    logic signed [15:0]     held_im;
    logic signed [15:0]     sum_re;
    logic signed [15:0]     sum_im;
    logic signed [15:0]     difference_re;
    logic signed [15:0]     difference_im;
    logic signed [15:0]     feed_a_re;
    logic signed [15:0]     feed_a_im;
    logic signed [15:0]     feed_b_re;
    logic signed [15:0]     feed_b_im;

    assign tail_a_re = delay_a_re[DEPTH-1];
    assign tail_a_im = delay_a_im[DEPTH-1];
    assign tail_b_re = delay_b_re[DEPTH-1];
    assign tail_b_im = delay_b_im[DEPTH-1];

    // u waited in its own stream's line since the first half
    assign held_re       = a_second_late ? tail_a_re : tail_b_re;
    assign held_im       = a_second_late ? tail_a_im : tail_b_im;
    assign sum_re        = half_sat(18'(held_re) + 18'(twiddled_re));
    assign sum_im        = half_sat(18'(held_im) + 18'(twiddled_im));
    assign difference_re = half_sat(18'(held_re) - 18'(twiddled_re));
    assign difference_im = half_sat(18'(held_im) - 18'(twiddled_im));

    assign feed_a_re = a_second_late ? difference_re : upper_late_re;
    assign feed_a_im = a_second_late ? difference_im : upper_late_im;
    assign feed_b_re = a_second_late ? upper_late_re : difference_re;
    assign feed_b_im = a_second_late ? upper_late_im : difference_im;

    // No reset: each block fills a line before it is read, and outputs of a
    // block's first half are marked invalid by the caller
    always_ff @(posedge stage_clk) begin
        if (DEPTH > 1) begin
            for (int k = DEPTH - 1; k > 0; k--) begin
                delay_a_re[k] <= delay_a_re[k-1];
                delay_a_im[k] <= delay_a_im[k-1];
                delay_b_re[k] <= delay_b_re[k-1];
                delay_b_im[k] <= delay_b_im[k-1];
            end
        end
        delay_a_re[0] <= feed_a_re;
        delay_a_im[0] <= feed_a_im;
        delay_b_re[0] <= feed_b_re;
        delay_b_im[0] <= feed_b_im;
        a_out_re      <= a_second_late ? sum_re : tail_a_re;
        a_out_im      <= a_second_late ? sum_im : tail_a_im;
        b_out_re      <= a_second_late ? tail_b_re : sum_re;
        b_out_im      <= a_second_late ? tail_b_im : sum_im;
    end

endmodule
