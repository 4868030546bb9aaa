// ============================================================================
// fft_twiddle.sv : twiddle multiply in three pipeline stages
// ============================================================================

module fft_twiddle #(
    parameter int STAGE = 5
) (
    input  logic               clk,
    input  logic               test_enable,
    input  logic               enable,
    input  logic [3:0]         index,
    input  logic signed [15:0] in_re,
    input  logic signed [15:0] in_im,
    output logic signed [16:0] out_re,
    output logic signed [16:0] out_im
);

    // Twiddle magnitudes, 32767 * cos(2 pi k / 32)
    localparam logic signed [16:0] K1  = 17'sd32137;
    localparam logic signed [16:0] K2  = 17'sd30273;
    localparam logic signed [16:0] K3  = 17'sd27245;
    localparam logic signed [16:0] K4  = 17'sd23170;
    localparam logic signed [16:0] K5  = 17'sd18204;
    localparam logic signed [16:0] K6  = 17'sd12539;
    localparam logic signed [16:0] K7  = 17'sd6393;
    localparam logic signed [16:0] ONE = 17'sd32768;

    // Stage 3 sees m = 0, 4, 8 and 12 only, stage 4 even m only
    localparam logic [3:0] INDEX_MASK = (STAGE == 3) ? 4'b1100
                                      : (STAGE == 4) ? 4'b1110
                                      : 4'b1111;

    // C_m in bits 32:16 and S_m in bits 15:0. Stages 4 and 5 take m = 0 and
    // 8 as products by 2^15, which the rounding returns exactly. Stage 3 has
    // its own form below and reads no table.
    function automatic logic [32:0] twiddle(input logic [3:0] m);
        logic signed [16:0] cosine;
        logic signed [16:0] sine;
        case (m & INDEX_MASK)
            4'd1: begin
                cosine = K1;
                sine   = K7;
            end
            4'd2: begin
                cosine = K2;
                sine   = K6;
            end
            4'd3: begin
                cosine = K3;
                sine   = K5;
            end
            4'd5: begin
                cosine = K5;
                sine   = K3;
            end
            4'd6: begin
                cosine = K6;
                sine   = K2;
            end
            4'd7: begin
                cosine = K7;
                sine   = K1;
            end
            4'd9: begin
                cosine = -K7;
                sine   = K1;
            end
            4'd10: begin
                cosine = -K6;
                sine   = K2;
            end
            4'd11: begin
                cosine = -K5;
                sine   = K3;
            end
            4'd13: begin
                cosine = -K3;
                sine   = K5;
            end
            4'd14: begin
                cosine = -K2;
                sine   = K6;
            end
            4'd15: begin
                cosine = -K1;
                sine   = K7;
            end
            4'd0: begin
                cosine = ONE;
                sine   = 17'sd0;
            end
            4'd8: begin
                cosine = 17'sd0;
                sine   = ONE;
            end
            4'd12: begin
                cosine = -K4;
                sine   = K4;
            end
            default: begin
                cosine = K4;
                sine   = K4;
            end
        endcase
        return {cosine, sine[15:0]};
    endfunction

    logic twiddle_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gclk        (twiddle_clk)
    );

    if (STAGE == 3) begin : g_fixed

        // --------------------------------------------------------------------
        // Stage 3: m = 4 and 12 with |C| = S = K4
        // --------------------------------------------------------------------

        // With s = re + im and d = im - re, m = 4 gives p = K4 * (s, d) and
        // m = 12 gives p = K4 * (d, -s). m = 0 and 8 pass around the products.
        logic signed [16:0] load_sum;
        logic signed [16:0] load_difference;
        logic signed [15:0] load_re;
        logic signed [15:0] load_im;
        logic [3:0]         load_index;
        logic signed [31:0] product_sum;
        logic signed [31:0] product_difference;
        logic signed [15:0] product_re;
        logic signed [15:0] product_im;
        logic               product_pass;
        logic               product_rotate;
        logic               product_negative;
        logic signed [32:0] rounded_sum;
        logic signed [32:0] rounded_negative_sum;
        logic signed [32:0] rounded_difference;

        // No reset in the three stages: the caller marks idle outputs invalid
        always_ff @(posedge twiddle_clk) begin
            load_sum        <= 17'(in_re) + 17'(in_im);
            load_difference <= 17'(in_im) - 17'(in_re);
            load_re         <= in_re;
            load_im         <= in_im;
            load_index      <= index & INDEX_MASK;
        end

        always_ff @(posedge twiddle_clk) begin
            product_sum        <= 32'(load_sum) * 32'(K4);
            product_difference <= 32'(load_difference) * 32'(K4);
            product_re         <= load_re;
            product_im         <= load_im;
            product_pass       <= (load_index == 4'd0);
            product_rotate     <= (load_index == 4'd8);
            product_negative   <= (load_index == 4'd12);
        end

        // Rounding
        assign rounded_sum          = 33'(product_sum) + 33'sd16384;
        assign rounded_negative_sum = 33'sd16384 - 33'(product_sum);
        assign rounded_difference   = 33'(product_difference) + 33'sd16384;

        always_ff @(posedge twiddle_clk) begin
            if (product_pass) begin
                out_re <= 17'(product_re);
                out_im <= 17'(product_im);
            end else if (product_rotate) begin
                out_re <= 17'(product_im);
                out_im <= -17'(product_re);
            end else if (product_negative) begin
                out_re <= 17'(rounded_difference >>> 15);
                out_im <= 17'(rounded_negative_sum >>> 15);
            end else begin
                out_re <= 17'(rounded_sum >>> 15);
                out_im <= 17'(rounded_difference >>> 15);
            end
        end

    end else begin : g_table

        // --------------------------------------------------------------------
        // Load, with the products of the low factor bytes
        // --------------------------------------------------------------------

        // C = 256 * C[16:8] + C[7:0] with the low byte taken as unsigned, and
        // likewise S. The low products take the first cycle, which is
        // otherwise empty, and the high products are added in the second.
        logic signed [16:0] in_cosine;
        logic [15:0]        in_sine;
        logic signed [15:0] load_re;
        logic signed [15:0] load_im;
        logic signed [8:0]  load_cos_high;
        logic [7:0]         load_sin_high;
        logic signed [23:0] low_cos_re;
        logic signed [23:0] low_sin_im;
        logic signed [23:0] low_cos_im;
        logic signed [23:0] low_sin_re;

        assign {in_cosine, in_sine} = twiddle(index);

        // No reset in the three stages: the caller marks idle outputs invalid
        always_ff @(posedge twiddle_clk) begin
            load_re       <= in_re;
            load_im       <= in_im;
            load_cos_high <= in_cosine[16:8];
            load_sin_high <= in_sine[15:8];
            low_cos_re    <= 24'(in_re * $signed({1'b0, in_cosine[7:0]}));
            low_sin_im    <= 24'(in_im * $signed({1'b0, in_sine[7:0]}));
            low_cos_im    <= 24'(in_im * $signed({1'b0, in_cosine[7:0]}));
            low_sin_re    <= 24'(in_re * $signed({1'b0, in_sine[7:0]}));
        end

        // --------------------------------------------------------------------
        // Products
        // --------------------------------------------------------------------

        logic signed [8:0]  sin_high;
        logic signed [31:0] cos_re;
        logic signed [31:0] sin_im;
        logic signed [31:0] cos_im;
        logic signed [31:0] sin_re;

        assign sin_high = {1'b0, load_sin_high};

        always_ff @(posedge twiddle_clk) begin
            cos_re <= 32'(load_re * load_cos_high) * 32'sd256 + 32'(low_cos_re);
            sin_im <= 32'(load_im * sin_high) * 32'sd256 + 32'(low_sin_im);
            cos_im <= 32'(load_im * load_cos_high) * 32'sd256 + 32'(low_cos_im);
            sin_re <= 32'(load_re * sin_high) * 32'sd256 + 32'(low_sin_re);
        end

        // --------------------------------------------------------------------
        // Rounding
        // --------------------------------------------------------------------

        logic signed [32:0] rotated_re;
        logic signed [32:0] rotated_im;

        assign rotated_re = 33'(sin_im) + 33'(cos_re) + 33'sd16384;
        assign rotated_im = 33'(cos_im) - 33'(sin_re) + 33'sd16384;

        always_ff @(posedge twiddle_clk) begin
            out_re <= 17'(rotated_re >>> 15);
            out_im <= 17'(rotated_im >>> 15);
        end

    end

endmodule
