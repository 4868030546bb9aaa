// ============================================================================
// dump_receiver.sv : dump capture and scaling to 16 bits
// ============================================================================

module dump_receiver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        capture,
    input  logic [4:0]  cfg_dshift,
    input  logic        dump_valid,
    input  logic        dump_first,
    input  logic        dump_last,
    input  logic [31:0] dump_i,
    input  logic [31:0] dump_q,
    output logic        word_valid,
    output logic        word_first,
    output logic        word_last,
    output logic [15:0] word_i,
    output logic [15:0] word_q,
    output logic        dump_start,
    output logic        busy
);

    logic        arrive_valid;
    logic        arrive_first;
    logic        arrive_last;
    logic [31:0] arrive_i;
    logic [31:0] arrive_q;
    logic [4:0]  dshift;
    logic        settle;
    logic        arrive_clk;
    logic        config_clk;
    logic        scale_clk;

    // Port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_valid <= 1'b0;
            arrive_first <= 1'b0;
            arrive_last  <= 1'b0;
        end else begin
            arrive_valid <= dump_valid;
            arrive_first <= dump_first;
            arrive_last  <= dump_last;
        end
    end

    // Open from reset up to the first edge after its release
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 1'b1;
        end else begin
            settle <= 1'b0;
        end
    end

    // The gate passes every beat, the idle zero after the last beat and every
    // edge up to the first one after reset. The data then hold zero between
    // dumps as they did on the free clock, because the partition drives zero
    // when idle.
    clock_gate u_arrive_gate (
        .clk         (clk),
        .enable      (dump_valid || arrive_valid || settle),
        .test_enable (test_enable),
        .gclk        (arrive_clk)
    );

    // No reset: read only with arrive_valid
    always_ff @(posedge arrive_clk) begin
        arrive_i <= dump_i;
        arrive_q <= dump_q;
    end

    // Run configuration
    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_enable),
        .gclk        (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            dshift <= 5'd0;
        end else begin
            dshift <= cfg_dshift;
        end
    end

    // Scale and saturate
    function automatic logic [15:0] scale(input logic [31:0] value, input logic [4:0] shift);
        logic signed [31:0] shifted;
        shifted = $signed(value) >>> shift;
        if (shifted > 32'sd32767) begin
            scale = 16'h7FFF;
        end else if (shifted < -32'sd32768) begin
            scale = 16'h8000;
        end else begin
            scale = shifted[15:0];
        end
    endfunction

    clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (arrive_valid),
        .test_enable (test_enable),
        .gclk        (scale_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_first <= 1'b0;
            word_last  <= 1'b0;
        end else begin
            word_valid <= arrive_valid;
            word_first <= arrive_valid && arrive_first;
            word_last  <= arrive_valid && arrive_last;
        end
    end

    // No reset: read only with word_valid
    always_ff @(posedge scale_clk) begin
        word_i <= scale(arrive_i, dshift);
        word_q <= scale(arrive_q, dshift);
    end

    assign dump_start = arrive_valid && arrive_first;
    assign busy       = arrive_valid || word_valid;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    a_idle_dump_zero : assert property (
        @(posedge clk) disable iff (!rst_n)
        !dump_valid |-> ((dump_i == 32'd0) && (dump_q == 32'd0))
    );

endmodule
