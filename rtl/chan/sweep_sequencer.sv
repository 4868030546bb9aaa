// ============================================================================
// sweep_sequencer.sv : channel state, strobe, taps and bank schedule
// ============================================================================

module sweep_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        cfg_enable,
    input  logic [10:0] cfg_taps,
    output logic        capture,
    output logic        run_enabled,
    output logic        sts_running,
    input  logic        block_full,
    input  logic        assembly_opening,
    input  logic        assembly_dump,
    input  logic        block_opening,
    input  logic        block_dump,
    output logic        strobe,
    output logic        window_shift,
    output logic        odd_edge,
    output logic        tap_valid,
    output logic        stage1_valid,
    output logic        stage2_valid,
    output logic        stage2_dump,
    output logic [1:0]  read_request,
    output logic [8:0]  read_row,
    output logic [1:0]  write_request,
    output logic [8:0]  write_row,
    output logic [1:0]  read_load,
    output logic [1:0]  write_load,
    output logic        write_fresh,
    output logic        dump_next,
    output logic        dump_next_first,
    output logic        dump_next_last,
    output logic        dump_bank,
    input  logic        dump_valid,
    input  logic        dump_first,
    input  logic        dump_last
);

    logic       stopping;
    logic       run_state;
    logic       dump_busy;
    logic [1:0] dumps_open;
    logic [9:0] last_tap;
    logic       capture_clk;
    logic [9:0] tap;
    logic       tap_last;
    logic       more;
    logic       issue;
    logic [9:0] tap_next;
    logic       last_next;
    logic       reads;

    // Tags of the taps in flight
    logic       tag1_valid;
    logic [9:0] tag1_tap;
    logic       tag1_last;
    logic       tag1_opening;
    logic       tag1_dump;
    logic       tag2_valid;
    logic [9:0] tag2_tap;
    logic       tag2_last;
    logic       tag2_opening;
    logic       tag2_dump;
    logic       tag3_valid;
    logic [9:0] tag3_tap;
    logic       tag3_last;
    logic       tag3_opening;
    logic       tag3_dump;
    logic       tag4_valid;
    logic [9:0] tag4_tap;

    // ------------------------------------------------------------------------
    // Channel state
    // ------------------------------------------------------------------------

    assign run_state   = sts_running & ~stopping;
    assign capture     = ~sts_running & cfg_enable;
    assign run_enabled = run_state & cfg_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_running <= 1'b0;
            stopping    <= 1'b0;
        end else if (capture) begin
            sts_running <= 1'b1;
        end else if (run_state & ~cfg_enable) begin
            stopping    <= 1'b1;
        end else if (stopping & ~dump_busy) begin
            sts_running <= 1'b0;
            stopping    <= 1'b0;
        end
    end

    // Last tap of the run
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_enable),
        .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_tap <= '0;
        end else begin
            last_tap <= 10'(cfg_taps - 11'd1);
        end
    end

    // Set before each odd edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_edge <= 1'b0;
        end else begin
            odd_edge <= ~odd_edge;
        end
    end

    // ------------------------------------------------------------------------
    // Strobe and taps
    // ------------------------------------------------------------------------

    // A dump sweep runs to its last tap after a disable, any other stops
    assign strobe       = block_full & odd_edge & ~more;
    assign window_shift = more & (block_dump | run_enabled);
    assign issue        = strobe | window_shift;
    assign tap_next     = strobe ? 10'd0 : tap + 10'd1;
    assign last_next    = (tap_next == last_tap);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
            tap       <= '0;
            tap_last  <= 1'b0;
            more      <= 1'b0;
        end else begin
            tap_valid <= issue;
            more      <= issue & ~last_next;
            if (issue) begin
                tap      <= tap_next;
                tap_last <= last_next;
            end
        end
    end

    // Dumps open until their last word is loaded
    // Two dump sweeps can overlap by the pipeline depth when dump blocks
    // follow each other, so the open dumps are counted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dumps_open <= '0;
        end else if ((strobe & assembly_dump) & ~(dump_next & tag3_last)) begin
            dumps_open <= dumps_open + 2'd1;
        end else if (~(strobe & assembly_dump) & (dump_next & tag3_last)) begin
            dumps_open <= dumps_open - 2'd1;
        end
    end

    assign dump_busy = (dumps_open != 2'd0);

    // ------------------------------------------------------------------------
    // Pipeline tags
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1_valid   <= 1'b0;
            tag1_tap     <= '0;
            tag1_last    <= 1'b0;
            tag1_opening <= 1'b0;
            tag1_dump    <= 1'b0;
            tag2_valid   <= 1'b0;
            tag2_tap     <= '0;
            tag2_last    <= 1'b0;
            tag2_opening <= 1'b0;
            tag2_dump    <= 1'b0;
            tag3_valid   <= 1'b0;
            tag3_tap     <= '0;
            tag3_last    <= 1'b0;
            tag3_opening <= 1'b0;
            tag3_dump    <= 1'b0;
            tag4_valid   <= 1'b0;
            tag4_tap     <= '0;
        end else begin
            tag1_valid   <= tap_valid;
            tag1_tap     <= tap;
            tag1_last    <= tap_last;
            tag1_opening <= block_opening;
            tag1_dump    <= block_dump;
            tag2_valid   <= tag1_valid;
            tag2_tap     <= tag1_tap;
            tag2_last    <= tag1_last;
            tag2_opening <= tag1_opening;
            tag2_dump    <= tag1_dump;
            tag3_valid   <= tag2_valid;
            tag3_tap     <= tag2_tap;
            tag3_last    <= tag2_last;
            tag3_opening <= tag2_opening;
            tag3_dump    <= tag2_dump;
            tag4_valid   <= tag3_valid;
            tag4_tap     <= tag3_tap;
        end
    end

    assign stage1_valid = tag1_valid;
    assign stage2_valid = tag2_valid;
    assign stage2_dump  = tag2_dump;

    // ------------------------------------------------------------------------
    // Bank schedule
    // ------------------------------------------------------------------------

    // The opening block writes every tap fresh and reads nothing
    assign reads = strobe ? ~assembly_opening : ~block_opening;

    assign read_request[0]  = issue & reads & ~tap_next[0];
    assign read_request[1]  = issue & reads & tap_next[0];
    assign read_row         = tap_next[9:1];
    assign read_load[0]     = tag2_valid & ~tag2_opening & ~tag2_tap[0];
    assign read_load[1]     = tag2_valid & ~tag2_opening & tag2_tap[0];
    assign write_load[0]    = tag3_valid & ~tag3_tap[0];
    assign write_load[1]    = tag3_valid & tag3_tap[0];
    assign write_fresh      = tag3_opening | tag3_dump;
    assign write_request[0] = tag4_valid & ~tag4_tap[0];
    assign write_request[1] = tag4_valid & tag4_tap[0];
    assign write_row        = tag4_tap[9:1];

    assign dump_next       = tag3_valid & tag3_dump;
    assign dump_next_first = (tag3_tap == 10'd0);
    assign dump_next_last  = tag3_last;
    assign dump_bank       = tag3_tap[0];

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    // Written in the linear temporal logic of the lecture "Finite Automata
    // and Temporal Logic" (Introduction to Temporal Logic), in the form of
    // its Sample Property for the Main State Machine. G is always, X the
    // next cycle and Y the cycle before.

    // S1: G((tap_valid & ~tap_last & (block_dump | run_enabled)) -> X(tap_valid & tap = Y tap + 1))
    tap_per_cycle : assert property (
        @(posedge clk) disable iff (!rst_n)
        (tap_valid && !tap_last && (block_dump || run_enabled))
        |=> (tap_valid && tap == $past(tap) + 10'd1)
    );

    // S2: G(strobe -> odd_edge)
    strobe_odd : assert property (
        @(posedge clk) disable iff (!rst_n)
        strobe |-> odd_edge
    );

    // S3: G(YYYY(tap_valid & tap = 0 & block_dump) -> (dump_valid & dump_first))
    dump_latency : assert property (
        @(posedge clk) disable iff (!rst_n)
        $past(tap_valid && tap == 10'd0 && block_dump, 4) |-> (dump_valid && dump_first)
    );

    // S4: G(dump_first -> YYYY(tap_valid & tap = 0 & block_dump))
    dump_from_strobe : assert property (
        @(posedge clk) disable iff (!rst_n)
        dump_first |-> $past(tap_valid && tap == 10'd0 && block_dump, 4)
    );

    // S5: G((dump_valid & ~dump_last) -> X(dump_valid & ~dump_first))
    dump_burst : assert property (
        @(posedge clk) disable iff (!rst_n)
        (dump_valid && !dump_last) |=> (dump_valid && !dump_first)
    );

endmodule
