// ============================================================================
// bin_power.sv : Doppler bin power and map beat assembly
// ============================================================================

module bin_power (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic [3:0]         capture,
    input  logic [3:0][4:0]    cfg_fshift,
    input  logic               in_a_valid,
    input  logic [1:0]         in_a_channel,
    input  logic               in_valid,
    input  logic [1:0]         in_channel,
    input  logic [9:0]         in_window,
    input  logic [4:0]         in_pair,
    input  logic [4:0]         in_bin,
    input  logic signed [15:0] in_a_re,
    input  logic signed [15:0] in_a_im,
    input  logic signed [15:0] in_b_re,
    input  logic signed [15:0] in_b_im,
    output logic               beat_valid,
    output logic               beat_first,
    output logic               beat_last,
    output logic [155:0]       beat_payload,
    output logic [3:0]         busy
);

    logic [3:0][4:0] fshift;
    logic [3:0][7:0] frame_number;
    logic            power_valid;
    logic [21:0]     power_tag;
    logic [15:0]     early_a;
    logic [15:0]     power_a;
    logic [15:0]     power_b;
    logic            early_valid;
    logic            unused_early_tag;
    logic            unused_pipe_a_active;
    logic            unused_pipe_b_active;
    logic [1:0]      power_channel;
    logic [9:0]      power_window;
    logic [4:0]      power_pair;
    logic [4:0]      power_bin;

    // Run configuration, one gate per channel
    for (genvar c = 0; c < 4; c++) begin : g_config
        logic config_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (capture[c]),
            .test_enable (test_enable),
            .gclk        (config_clk)
        );

        always_ff @(posedge config_clk or negedge rst_n) begin
            if (!rst_n) begin
                fshift[c] <= 5'd0;
            end else begin
                fshift[c] <= cfg_fshift[c];
            end
        end
    end

    // Tap 2j arrives 16 cycles ahead of tap 2j+1 and of the bin count
    power_pipe #(
        .TAG_WIDTH (1)
    ) u_power_a (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .in_valid    (in_a_valid),
        .in_tag      (1'b0),
        .in_re       (in_a_re),
        .in_im       (in_a_im),
        .in_shift    (fshift[in_a_channel]),
        .out_valid   (early_valid),
        .out_tag     (unused_early_tag),
        .out_power   (early_a),
        .active      (unused_pipe_a_active)
    );

    power_pipe #(
        .TAG_WIDTH (22)
    ) u_power_b (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .in_valid    (in_valid),
        .in_tag      ({in_channel, in_window, in_pair, in_bin}),
        .in_re       (in_b_re),
        .in_im       (in_b_im),
        .in_shift    (fshift[in_channel]),
        .out_valid   (power_valid),
        .out_tag     (power_tag),
        .out_power   (power_b),
        .active      (unused_pipe_b_active)
    );

    assign {power_channel, power_window, power_pair, power_bin} = power_tag;

    // Tap 2j powers wait 16 cycles. The line moves in every cycle in which
    // either stream has a power, which covers each value's whole wait.
    logic [15:0][15:0] align_line;
    logic              align_clk;

    clock_gate u_align_gate (
        .clk         (clk),
        .enable      (early_valid || power_valid),
        .test_enable (test_enable),
        .gclk        (align_clk)
    );

    // No reset: a value is read only 16 shifts after it was written
    always_ff @(posedge align_clk) begin
        align_line <= {align_line[14:0], early_a};
    end

    assign power_a = align_line[15];

    // ------------------------------------------------------------------------
    // Beat assembly
    // ------------------------------------------------------------------------

    logic [2:0]       element;
    logic [6:0][15:0] elements_a;
    logic [7:0][15:0] elements_b;
    logic [6:0]       load_a;
    logic [7:0]       load_b;
    logic [6:0]       clk_a;
    logic [7:0]       clk_b;
    logic             group_done;
    logic             second_pending;
    logic [1:0]       second_channel;
    logic [9:0]       second_window;
    logic [4:0]       second_pair;
    logic [1:0]       second_group;
    logic             second_clk;

    assign element    = power_bin[2:0];
    assign group_done = power_valid && (element == 3'd7);

    // No reset in the elements: all are written before their beat leaves
    for (genvar k = 0; k < 8; k++) begin : g_element_b
        logic [15:0] stored;

        assign load_b[k] = power_valid && (element == 3'(k));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load_b[k]),
            .test_enable (test_enable),
            .gclk        (clk_b[k])
        );

        always_ff @(posedge clk_b[k]) begin
            stored <= power_b;
        end

        assign elements_b[k] = stored;
    end

    // Element 7 of tap 2j goes straight into its beat
    for (genvar k = 0; k < 7; k++) begin : g_element_a
        logic [15:0] stored;

        assign load_a[k] = power_valid && (element == 3'(k));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load_a[k]),
            .test_enable (test_enable),
            .gclk        (clk_a[k])
        );

        always_ff @(posedge clk_a[k]) begin
            stored <= power_a;
        end

        assign elements_a[k] = stored;
    end

    // The tap 2j+1 beat leaves one cycle after the tap 2j beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_pending <= 1'b0;
        end else begin
            second_pending <= group_done;
        end
    end

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (group_done),
        .test_enable (test_enable),
        .gclk        (second_clk)
    );

    // No reset: read only with second_pending
    always_ff @(posedge second_clk) begin
        second_channel <= power_channel;
        second_window  <= power_window;
        second_pair    <= power_pair;
        second_group   <= power_bin[4:3];
    end

    assign beat_valid = group_done || second_pending;
    assign beat_first = group_done && (power_pair == 5'd0) && (power_bin[4:3] == 2'd0);
    assign beat_last  = second_pending && (second_pair == 5'd31) && (second_group == 2'd3);

    always_comb begin
        if (second_pending) begin
            beat_payload = {second_channel, second_window, frame_number[second_channel],
                            second_pair, 1'b1, second_group, elements_b};
        end else begin
            beat_payload = {power_channel, power_window, frame_number[power_channel],
                            power_pair, 1'b0, power_bin[4:3], power_a, elements_a};
        end
    end

    // ------------------------------------------------------------------------
    // Frame numbers and channel activity
    // ------------------------------------------------------------------------

    logic [3:0] open_frame;

    for (genvar c = 0; c < 4; c++) begin : g_channel
        logic frame_done;
        logic number_clk;

        assign frame_done = beat_last && (second_channel == c);

        clock_gate u_number_gate (
            .clk         (clk),
            .enable      (capture[c] || frame_done),
            .test_enable (test_enable),
            .gclk        (number_clk)
        );

        always_ff @(posedge number_clk or negedge rst_n) begin
            if (!rst_n) begin
                frame_number[c] <= 8'd0;
            end else if (capture[c]) begin
                frame_number[c] <= 8'd0;
            end else begin
                frame_number[c] <= frame_number[c] + 8'd1;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                open_frame[c] <= 1'b0;
            end else if (in_valid && (in_channel == c)) begin
                open_frame[c] <= 1'b1;
            end else if (frame_done) begin
                open_frame[c] <= 1'b0;
            end
        end
    end

    assign busy = open_frame;

    a_one_push_per_cycle : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(group_done && second_pending)
    );

endmodule
