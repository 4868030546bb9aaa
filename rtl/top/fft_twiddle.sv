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
    localparam logic signed [16:0] K1 = 17'sd32137;
    localparam logic signed [16:0] K2 = 17'sd30273;
    localparam logic signed [16:0] K3 = 17'sd27245;
    localparam logic signed [16:0] K4 = 17'sd23170;
    localparam logic signed [16:0] K5 = 17'sd18204;
    localparam logic signed [16:0] K6 = 17'sd12539;
    localparam logic signed [16:0] K7 = 17'sd6393;
    localparam logic signed [16:0] K8 = 17'sd32767;

    logic               twiddle_clk;
    logic signed [15:0] load_re;
    logic signed [15:0] load_im;
    logic [3:0]         load_index;
    logic signed [31:0] cos_re;
    logic signed [31:0] sin_im;
    logic signed [31:0] cos_im;
    logic signed [31:0] sin_re;
    logic signed [15:0] product_re;
    logic signed [15:0] product_im;
    logic               product_pass;
    logic               product_rotate;
    logic signed [32:0] rotated_re;
    logic signed [32:0] rotated_im;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gclk        (twiddle_clk)
    );

    // No reset in the three stages: the caller marks idle outputs invalid
    always_ff @(posedge twiddle_clk) begin
        load_re    <= in_re;
        load_im    <= in_im;
        load_index <= index;
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    logic signed [31:0] cos_re_next;
    logic signed [31:0] sin_im_next;
    logic signed [31:0] cos_im_next;
    logic signed [31:0] sin_re_next;
    logic               cos_negative_next;
    logic               cos_negative;

    if (STAGE == 3) begin : g_stage_3
        // Only m = 4 and 12 remain, both with |C| = S = K4
        logic signed [31:0] re_k4;
        logic signed [31:0] im_k4;

        assign re_k4 = 32'(load_re * K4);
        assign im_k4 = 32'(load_im * K4);

        assign cos_re_next       = re_k4;
        assign cos_im_next       = im_k4;
        assign sin_im_next       = im_k4;
        assign sin_re_next       = re_k4;
        assign cos_negative_next = (load_index == 4'd12);
    end else if (STAGE == 4) begin : g_stage_4
        // Even m only: magnitudes K2, K4 and K6 as constant products, and
        // C < 0 for m > 8
        logic signed [31:0] re_k2;
        logic signed [31:0] re_k4;
        logic signed [31:0] re_k6;
        logic signed [31:0] im_k2;
        logic signed [31:0] im_k4;
        logic signed [31:0] im_k6;

        assign re_k2 = 32'(load_re * K2);
        assign re_k4 = 32'(load_re * K4);
        assign re_k6 = 32'(load_re * K6);
        assign im_k2 = 32'(load_im * K2);
        assign im_k4 = 32'(load_im * K4);
        assign im_k6 = 32'(load_im * K6);

        always_comb begin
            case (load_index)
                4'd2, 4'd14: begin
                    cos_re_next      = re_k2;
                    cos_im_next      = im_k2;
                    sin_im_next      = im_k6;
                    sin_re_next      = re_k6;
                end
                4'd6, 4'd10: begin
                    cos_re_next      = re_k6;
                    cos_im_next      = im_k6;
                    sin_im_next      = im_k2;
                    sin_re_next      = re_k2;
                end
                default: begin
                    cos_re_next      = re_k4;
                    cos_im_next      = im_k4;
                    sin_im_next      = im_k4;
                    sin_re_next      = re_k4;
                end
            endcase
        end

        assign cos_negative_next = load_index[3];
    end else begin : g_stage_5
        logic signed [16:0] cosine;
        logic signed [16:0] sine;

        // Twiddle table of all sixteen m
        always_comb begin
            case (load_index)
                4'd0:    begin cosine =  K8; sine = 17'sd0; end
                4'd1:    begin cosine =  K1; sine = K7; end
                4'd2:    begin cosine =  K2; sine = K6; end
                4'd3:    begin cosine =  K3; sine = K5; end
                4'd4:    begin cosine =  K4; sine = K4; end
                4'd5:    begin cosine =  K5; sine = K3; end
                4'd6:    begin cosine =  K6; sine = K2; end
                4'd7:    begin cosine =  K7; sine = K1; end
                4'd8:    begin cosine =  17'sd0; sine = K8; end
                4'd9:    begin cosine = -K7; sine = K1; end
                4'd10:   begin cosine = -K6; sine = K2; end
                4'd11:   begin cosine = -K5; sine = K3; end
                4'd12:   begin cosine = -K4; sine = K4; end
                4'd13:   begin cosine = -K3; sine = K5; end
                4'd14:   begin cosine = -K2; sine = K6; end
                default: begin cosine = -K1; sine = K7; end
            endcase
        end

        assign cos_re_next       = 32'(cosine * load_re);
        assign sin_im_next       = 32'(sine * load_im);
        assign cos_im_next       = 32'(cosine * load_im);
        assign sin_re_next       = 32'(sine * load_re);
        assign cos_negative_next = 1'b0;
    end

    always_ff @(posedge twiddle_clk) begin
        cos_re         <= cos_re_next;
        cos_negative   <= cos_negative_next;
        sin_im         <= sin_im_next;
        cos_im         <= cos_im_next;
        sin_re         <= sin_re_next;
        product_re     <= load_re;
        product_im     <= load_im;
        product_pass   <= (load_index == 4'd0);
        product_rotate <= (load_index == 4'd8);
    end

    // ------------------------------------------------------------------------
    // Rounding, with m = 0 and m = 8 taken exactly
    // ------------------------------------------------------------------------

    // Stages 3 and 4 keep |C| in the products and apply its sign here
    assign rotated_re = cos_negative ? (33'(sin_im) - 33'(cos_re) + 33'sd16384)
                                     : (33'(sin_im) + 33'(cos_re) + 33'sd16384);
    assign rotated_im = cos_negative ? (-33'(cos_im) - 33'(sin_re) + 33'sd16384)
                                     : (33'(cos_im) - 33'(sin_re) + 33'sd16384);

    always_ff @(posedge twiddle_clk) begin
        if (product_pass) begin
            out_re <= 17'(product_re);
            out_im <= 17'(product_im);
        end else if (product_rotate) begin
            out_re <= 17'(product_im);
            out_im <= -17'(product_re);
        end else begin
            out_re <= 17'(rotated_re >>> 15);
            out_im <= 17'(rotated_im >>> 15);
        end
    end

endmodule
