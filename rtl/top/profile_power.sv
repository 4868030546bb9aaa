// ============================================================================
// profile_power.sv : tap power and profile beat assembly
// ============================================================================

module profile_power (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         capture,
    input  logic [4:0]   cfg_pshift,
    input  logic         word_valid,
    input  logic         word_first,
    input  logic         word_last,
    input  logic [15:0]  word_i,
    input  logic [15:0]  word_q,
    output logic         power_valid,
    output logic         power_first,
    output logic         power_last,
    output logic [15:0]  power_value,
    output logic [9:0]   power_tap,
    output logic         beat_valid,
    output logic         beat_first,
    output logic         beat_last,
    output logic [142:0] beat_payload,
    output logic         busy
);

    logic [4:0]        pshift;
    logic [1:0]        power_flags;
    logic              pipe_active;
    logic [9:0]        next_tap;
    logic [2:0]        element;
    logic [6:0][15:0]  elements;
    logic [7:0][15:0]  beat_data;
    logic [7:0]        report_number;
    logic [6:0]        element_load;
    logic [6:0]        element_clk;

    logic config_clk;
    logic tap_clk;
    logic number_clk;

    // Run configuration
    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_enable),
        .gclk        (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            pshift <= 5'd0;
        end else begin
            pshift <= cfg_pshift;
        end
    end

    // pshift changes only at capture, when the pipe is empty
    power_pipe #(
        .TAG_WIDTH    (2),
        .STEADY_SHIFT (1'b1)
    ) u_power (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .in_valid    (word_valid),
        .in_tag      ({word_first, word_last}),
        .in_re       (word_i),
        .in_im       (word_q),
        .in_shift    (pshift),
        .out_valid   (power_valid),
        .out_tag     (power_flags),
        .out_power   (power_value),
        .active      (pipe_active)
    );

    assign power_first = power_flags[1];
    assign power_last  = power_flags[0];

    // Tap index
    assign power_tap = power_first ? 10'd0 : next_tap;
    assign element   = power_tap[2:0];

    clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (power_valid),
        .test_enable (test_enable),
        .gclk        (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_tap <= 10'd0;
        end else begin
            next_tap <= power_tap + 10'd1;
        end
    end

    // Beat assembly, one gated element per tap position
    for (genvar k = 0; k < 7; k++) begin : g_element
        logic [15:0] stored;

        assign element_load[k] = power_valid && (element == 3'(k));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (element_load[k]),
            .test_enable (test_enable),
            .gclk        (element_clk[k])
        );

        // No reset: an element is shown only after it was written in this beat
        always_ff @(posedge element_clk[k]) begin
            stored <= power_value;
        end

        assign elements[k] = stored;
    end

    // Elements past the last tap read as zero
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            if (3'(k) < element) begin
                beat_data[k] = elements[k];
            end else if (3'(k) == element) begin
                beat_data[k] = power_value;
            end else begin
                beat_data[k] = 16'd0;
            end
        end
    end

    assign beat_valid   = power_valid && ((element == 3'd7) || power_last);
    assign beat_first   = (power_tap[9:3] == 7'd0);
    assign beat_last    = power_last;
    assign beat_payload = {report_number, power_tap[9:3], beat_data};

    // Report number counts dumps from capture
    clock_gate u_number_gate (
        .clk         (clk),
        .enable      (capture || (power_valid && power_last)),
        .test_enable (test_enable),
        .gclk        (number_clk)
    );

    always_ff @(posedge number_clk or negedge rst_n) begin
        if (!rst_n) begin
            report_number <= 8'd0;
        end else if (capture) begin
            report_number <= 8'd0;
        end else begin
            report_number <= report_number + 8'd1;
        end
    end

    assign busy = pipe_active;

endmodule
