// ============================================================================
// doppler_fft.sv : shared 32-point Doppler FFT over two taps per cycle
// ============================================================================

module doppler_fft (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic [3:0]         frame_ready,
    input  logic [3:0][9:0]    frame_window,
    output logic               read_enable,
    output logic [1:0]         read_channel,
    output logic               read_macro,
    output logic [8:0]         read_address,
    output logic               read_done,
    input  logic [63:0]        read_data,
    output logic               a_valid,
    output logic [1:0]         a_channel,
    output logic               out_valid,
    output logic [1:0]         out_channel,
    output logic [9:0]         out_window,
    output logic [4:0]         out_pair,
    output logic [4:0]         out_bin,
    output logic signed [15:0] out_a_re,
    output logic signed [15:0] out_a_im,
    output logic signed [15:0] out_b_re,
    output logic signed [15:0] out_b_im,
    output logic [3:0]         busy
);

    // Cycles from the first read to the first output of each stream
    localparam logic [5:0] LATENCY   = 6'd63;
    localparam logic [5:0] A_LATENCY = 6'd47;

    // ------------------------------------------------------------------------
    // Frame selection and read sequence
    // ------------------------------------------------------------------------

    logic [4:0] phase;
    logic [9:0] read_count;
    logic [9:0] read_window;
    logic       last_read;
    logic [3:0] waiting;
    logic       start;
    logic [1:0] start_channel;
    logic [4:0] column;

    // Frames start at phase 0, so every stage finds its block position in
    // the free-running phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 5'd0;
        end else begin
            phase <= phase + 5'd1;
        end
    end

    assign last_read = read_enable && (read_count == 10'd1023);
    assign waiting   = frame_ready & ~({3'd0, read_enable} << read_channel);
    assign start     = (phase == 5'd31) && (!read_enable || last_read) && (waiting != 4'd0);

    // Lowest channel first
    always_comb begin
        start_channel = 2'd3;
        for (int c = 2; c >= 0; c--) begin
            if (waiting[c]) begin
                start_channel = 2'(c);
            end
        end
    end

    logic read_clk;
    logic frame_clk;

    // Read count
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (start || read_enable),
        .test_enable (test_enable),
        .gclk        (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            read_count  <= 10'd0;
        end else if (start) begin
            read_enable <= 1'b1;
            read_count  <= 10'd0;
        end else begin
            read_enable <= !last_read;
            read_count  <= read_count + 10'd1;
        end
    end

    // Frame taken at the start
    clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .gclk        (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_channel <= 2'd0;
            read_window  <= 10'd0;
        end else begin
            read_channel <= start_channel;
            read_window  <= frame_window[start_channel];
        end
    end

    // Tap pair j outer, periods in bit-reversed order inner. Period p lives
    // in macro p[4] at row {p[3:0], j}.
    assign column       = read_count[4:0];
    assign read_macro   = column[0];
    assign read_address = {column[1], column[2], column[3], column[4], read_count[9:5]};
    assign read_done    = last_read;

    // ------------------------------------------------------------------------
    // Output sequence
    // ------------------------------------------------------------------------

    // Tap 2j (stream a) leaves 16 cycles ahead of tap 2j+1 (stream b). The
    // bin and pair outputs follow stream b.
    logic [5:0] lead;
    logic [9:0] a_count;
    logic [9:0] out_count;
    logic       run;

    logic lead_clk;
    logic a_start;
    logic a_clk;
    logic out_start;
    logic out_count_clk;
    logic out_frame_clk;

    clock_gate u_lead_gate (
        .clk         (clk),
        .enable      (start || (lead != 6'd0)),
        .test_enable (test_enable),
        .gclk        (lead_clk)
    );

    always_ff @(posedge lead_clk or negedge rst_n) begin
        if (!rst_n) begin
            lead <= 6'd0;
        end else if (start) begin
            lead <= LATENCY;
        end else begin
            lead <= lead - 6'd1;
        end
    end

    // Stream a
    assign a_start = (lead == (LATENCY - A_LATENCY + 6'd1));

    clock_gate u_a_gate (
        .clk         (clk),
        .enable      (a_start || a_valid),
        .test_enable (test_enable),
        .gclk        (a_clk)
    );

    always_ff @(posedge a_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            a_count <= 10'd0;
        end else if (a_start) begin
            a_valid <= 1'b1;
            a_count <= 10'd0;
        end else begin
            a_valid <= (a_count != 10'd1023);
            a_count <= a_count + 10'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_channel <= 2'd0;
        end else if (a_start) begin
            a_channel <= read_channel;
        end
    end

    // Stream b and the bin count
    assign out_start = (lead == 6'd1);

    clock_gate u_out_count_gate (
        .clk         (clk),
        .enable      (out_start || out_valid),
        .test_enable (test_enable),
        .gclk        (out_count_clk)
    );

    always_ff @(posedge out_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_count <= 10'd0;
        end else if (out_start) begin
            out_valid <= 1'b1;
            out_count <= 10'd0;
        end else begin
            out_valid <= (out_count != 10'd1023);
            out_count <= out_count + 10'd1;
        end
    end

    clock_gate u_out_frame_gate (
        .clk         (clk),
        .enable      (out_start),
        .test_enable (test_enable),
        .gclk        (out_frame_clk)
    );

    always_ff @(posedge out_frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_channel <= 2'd0;
            out_window  <= 10'd0;
        end else begin
            out_channel <= read_channel;
            out_window  <= read_window;
        end
    end

    assign out_pair = out_count[9:5];
    assign out_bin  = out_count[4:0];
    assign run      = read_enable || (lead != 6'd0) || a_valid || out_valid;

    for (genvar c = 0; c < 4; c++) begin : g_busy
        assign busy[c] = ((read_enable || (lead != 6'd0)) && (read_channel == c))
                      || (a_valid && (a_channel == c))
                      || (out_valid && (out_channel == c));
    end

    // ------------------------------------------------------------------------
    // Data path
    // ------------------------------------------------------------------------

    logic       position_1;
    logic [1:0] position_2;
    logic [2:0] position_3;
    logic [3:0] position_4;
    logic [4:0] position_5;

    // Block position of stream a entering each stage, in cycles from the
    // first read. Stream b enters h = 2^(s-1) cycles later. Each position
    // is phase less a fixed offset, counted in a register of its own so
    // that the stage selects and twiddle tables start from flops.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_1 <= 1'(5'd0 - 5'd2);
            position_2 <= 2'(5'd0 - 5'd4);
            position_3 <= 3'(5'd0 - 5'd7);
            position_4 <= 4'(5'd0 - 5'd15);
            position_5 <= 5'(5'd0 - 5'd27);
        end else begin
            position_1 <= position_1 + 1'd1;
            position_2 <= position_2 + 2'd1;
            position_3 <= position_3 + 3'd1;
            position_4 <= position_4 + 4'd1;
            position_5 <= position_5 + 5'd1;
        end
    end

    logic [5:0][15:0] a_re;
    logic [5:0][15:0] a_im;
    logic [5:0][15:0] b_re;
    logic [5:0][15:0] b_im;
    logic [4:0]       a_second;
    logic [4:0][3:0]  twiddle_index;
    logic [4:0][15:0] stage_b_re;
    logic [4:0][15:0] stage_b_im;

    // Word layout: I and Q of tap 2j in the upper half, tap 2j+1 below
    assign a_re[0] = read_data[63:48];
    assign a_im[0] = read_data[47:32];

    // Second half of stream a's block, and m = k * 16 / h of the stream
    // that is in its second half (k is the same for both)
    assign a_second[0]      = position_1;
    assign a_second[1]      = position_2[1];
    assign a_second[2]      = position_3[2];
    assign a_second[3]      = position_4[3];
    assign a_second[4]      = position_5[4];
    assign twiddle_index[0] = 4'd0;
    assign twiddle_index[1] = position_2[0] ? 4'd8 : 4'd0;
    assign twiddle_index[2] = {position_3[1:0], 2'b00};
    assign twiddle_index[3] = {position_4[2:0], 1'b0};
    assign twiddle_index[4] = position_5[3:0];

    for (genvar s = 0; s < 5; s++) begin : g_stage
        localparam int SKEW = (s == 0) ? 1 : (1 << (s - 1));

        logic                  skew_clk;
        logic [15:0]           skew_in_re;
        logic [15:0]           skew_in_im;
        logic [SKEW-1:0][15:0] skew_re;
        logic [SKEW-1:0][15:0] skew_im;

        if (s == 0) begin : g_input
            assign skew_in_re = read_data[31:16];
            assign skew_in_im = read_data[15:0];
        end else begin : g_chain
            assign skew_in_re = stage_b_re[s-1];
            assign skew_in_im = stage_b_im[s-1];
        end

        clock_gate u_skew_gate (
            .clk         (clk),
            .enable      (run),
            .test_enable (test_enable),
            .gclk        (skew_clk)
        );

        // Stream b falls behind by 1, 1, 2, 4 and 8 cycles ahead of the
        // five stages. No reset: read only within a frame.
        always_ff @(posedge skew_clk) begin
            if (SKEW > 1) begin
                for (int k = SKEW - 1; k > 0; k--) begin
                    skew_re[k] <= skew_re[k-1];
                    skew_im[k] <= skew_im[k-1];
                end
            end
            skew_re[0] <= skew_in_re;
            skew_im[0] <= skew_in_im;
        end

        assign b_re[s] = skew_re[SKEW-1];
        assign b_im[s] = skew_im[SKEW-1];

        fft_pair_stage #(
            .STAGE (s + 1)
        ) u_stage (
            .clk           (clk),
            .test_enable   (test_enable),
            .enable        (run),
            .a_second      (a_second[s]),
            .twiddle_index (twiddle_index[s]),
            .a_re          (a_re[s]),
            .a_im          (a_im[s]),
            .b_re          (b_re[s]),
            .b_im          (b_im[s]),
            .a_out_re      (a_re[s+1]),
            .a_out_im      (a_im[s+1]),
            .b_out_re      (stage_b_re[s]),
            .b_out_im      (stage_b_im[s])
        );
    end

    assign b_re[5]  = stage_b_re[4];
    assign b_im[5]  = stage_b_im[4];
    assign out_a_re = a_re[5];
    assign out_a_im = a_im[5];
    assign out_b_re = b_re[5];
    assign out_b_im = b_im[5];

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    a_output_phase : assert property (
        @(posedge clk) disable iff (!rst_n)
        out_valid |-> (out_bin == 5'(phase - 5'd31))
    );

    a_one_frame_in_lead : assert property (
        @(posedge clk) disable iff (!rst_n)
        start |-> (lead == 6'd0)
    );

endmodule
