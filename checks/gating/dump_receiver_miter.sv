// ============================================================================
// dump_receiver_miter.sv : release 1.1 against gated dump receiver
// ============================================================================

module dump_receiver_miter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        capture,
    input  logic [4:0]  cfg_dshift,
    input  logic        dump_valid,
    input  logic        dump_first,
    input  logic        dump_last,
    input  logic [31:0] dump_i,
    input  logic [31:0] dump_q
);

    logic        release_word_valid, gated_word_valid;
    logic        release_word_first, gated_word_first;
    logic        release_word_last,  gated_word_last;
    logic [15:0] release_word_i,     gated_word_i;
    logic [15:0] release_word_q,     gated_word_q;
    logic        release_dump_start, gated_dump_start;
    logic        release_busy,       gated_busy;
    logic [31:0] release_arrive_i,   gated_arrive_i;
    logic [31:0] release_arrive_q,   gated_arrive_q;
    logic [4:0]  release_dshift,     gated_dshift;

    // arrive_i, arrive_q and dshift are internal registers, made ports of
    // both versions by the script before this file is read.
    dump_receiver_release u_release (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .capture     (capture),
        .cfg_dshift  (cfg_dshift),
        .dump_valid  (dump_valid),
        .dump_first  (dump_first),
        .dump_last   (dump_last),
        .dump_i      (dump_i),
        .dump_q      (dump_q),
        .word_valid  (release_word_valid),
        .word_first  (release_word_first),
        .word_last   (release_word_last),
        .word_i      (release_word_i),
        .word_q      (release_word_q),
        .dump_start  (release_dump_start),
        .busy        (release_busy),
        .arrive_i    (release_arrive_i),
        .arrive_q    (release_arrive_q),
        .dshift      (release_dshift)
    );

    dump_receiver u_gated (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .capture     (capture),
        .cfg_dshift  (cfg_dshift),
        .dump_valid  (dump_valid),
        .dump_first  (dump_first),
        .dump_last   (dump_last),
        .dump_i      (dump_i),
        .dump_q      (dump_q),
        .word_valid  (gated_word_valid),
        .word_first  (gated_word_first),
        .word_last   (gated_word_last),
        .word_i      (gated_word_i),
        .word_q      (gated_word_q),
        .dump_start  (gated_dump_start),
        .busy        (gated_busy),
        .arrive_i    (gated_arrive_i),
        .arrive_q    (gated_arrive_q),
        .dshift      (gated_dshift)
    );

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------

    // One solver step is half a clock period. The clock starts low, and the
    // first cycle is held in reset.
    logic first_cycle = 1'b1;

    always @($global_clock) begin
        if (clk) begin
            first_cycle <= 1'b0;
        end
    end

    initial assume (!clk);

    always @($global_clock) begin
        assume (clk != $past(clk));
    end

    always @(*) begin
        if (first_cycle) begin
            assume (!rst_n);
        end
    end

    // Inputs change with the falling edge
    always @($global_clock) begin
        if (clk) begin
            assume ($stable({rst_n, test_enable, capture, cfg_dshift, dump_valid, dump_first,
                             dump_last, dump_i, dump_q}));
        end
    end

    // Functional mode only. With test_enable high every gate is open, and
    // dshift then loads without capture, as scan shift expects.
    always @(*) begin
        assume (!test_enable);
    end

    // ------------------------------------------------------------------------
    // Premise
    // ------------------------------------------------------------------------

`ifndef NO_PREMISE
    always @(*) begin
        if (rst_n && !dump_valid) begin
            assume (dump_i == 32'd0 && dump_q == 32'd0);
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    // word_i and word_q have no reset in either version and are compared
    // from the first word on.
    logic word_seen = 1'b0;

    always @($global_clock) begin
        if (release_word_valid) begin
            word_seen <= 1'b1;
        end
    end

    always @(*) begin
        if (!first_cycle) begin
            a_word_valid : assert (gated_word_valid == release_word_valid);
            a_word_first : assert (gated_word_first == release_word_first);
            a_word_last  : assert (gated_word_last  == release_word_last);
            a_dump_start : assert (gated_dump_start == release_dump_start);
            a_busy       : assert (gated_busy       == release_busy);
        end
        if (word_seen || release_word_valid) begin
            a_word_i : assert (gated_word_i == release_word_i);
            a_word_q : assert (gated_word_q == release_word_q);
        end
    end

    // ------------------------------------------------------------------------
    // Capture registers
    // ------------------------------------------------------------------------

    // The gated registers hold what release 1.1 loaded on every edge.
    always @(*) begin
        if (!first_cycle) begin
            a_arrive_i : assert (gated_arrive_i == release_arrive_i);
            a_arrive_q : assert (gated_arrive_q == release_arrive_q);
            a_dshift   : assert (gated_dshift   == release_dshift);
        end
    end

    // ------------------------------------------------------------------------
    // Reachability
    // ------------------------------------------------------------------------

    always @(*) begin
        c_word_last  : cover (!first_cycle && gated_word_valid && gated_word_last);
        c_idle_after : cover (!first_cycle && word_seen && !gated_busy && !dump_valid);
    end

endmodule
