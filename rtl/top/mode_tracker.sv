// ============================================================================
// mode_tracker.sv : profile modes, mode report and window start
// ============================================================================

module mode_tracker (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         capture,
    input  logic [15:0]  cfg_threshold,
    input  logic [10:0]  cfg_taps,
    input  logic [3:0]   cfg_degree,
    input  logic         power_valid,
    input  logic         power_first,
    input  logic         power_last,
    input  logic [15:0]  power_value,
    input  logic [9:0]   power_tap,
    output logic [9:0]   window,
    output logic         report_valid,
    output logic         report_first,
    output logic         report_last,
    output logic [111:0] report_payload,
    output logic         busy
);

    localparam int MODES = 8;

    logic [15:0] threshold;
    logic [9:0]  search_last;
    logic [9:0]  window_limit;
    logic [13:0] code_span;
    logic [10:0] search_taps;
    logic        prior_clk;
    logic [15:0] prior_1;
    logic [15:0] prior_2;

    // ------------------------------------------------------------------------
    // Run configuration
    // ------------------------------------------------------------------------

    // Search range R = min(T, 2L) with L = 2^d - 1
    assign code_span   = (14'd2 << cfg_degree) - 14'd2;
    assign search_taps = ({3'd0, cfg_taps} < code_span) ? cfg_taps : code_span[10:0];

    logic config_clk;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_enable),
        .gclk        (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold    <= 16'd0;
            search_last  <= 10'd0;
            window_limit <= 10'd0;
        end else begin
            threshold    <= cfg_threshold;
            search_last  <= 10'(search_taps - 11'd1);
            window_limit <= 10'(search_taps - 11'd64);
        end
    end

    // ------------------------------------------------------------------------
    // Local maxima
    // ------------------------------------------------------------------------

    clock_gate u_prior_gate (
        .clk         (clk),
        .enable      (power_valid),
        .test_enable (test_enable),
        .gclk        (prior_clk)
    );

    // No reset: prior_1 is read from tap 1 on. prior_2 is still zeroed at
    // tap 0, although no tap reads it before tap 2 from release 1.6 on.
    always_ff @(posedge prior_clk) begin
        prior_1 <= power_value;
        prior_2 <= power_first ? 16'd0 : prior_1;
    end

    logic        rule_inner;
    logic        rule_end;
    logic        candidate_valid;
    logic [15:0] candidate_power;
    logic [9:0]  candidate_tap;

    // A tap is judged when its successor arrives. Taps 0 and R-1 have a
    // neighbour outside the range, so neither is ever a mode.
    assign rule_inner = (power_tap > 10'd1)
                     && (power_tap <= search_last)
                     && (prior_1 >= threshold)
                     && (prior_1 > prior_2)
                     && (prior_1 >= power_value);

    // The end rule of releases 1.0 to 1.5 still steers the candidate's data,
    // as in release 1.6's metal-only change. That data is never stored,
    // since the end rule excludes the inner rule.
    assign rule_end   = (power_tap == search_last)
                     && (power_value >= threshold)
                     && (power_value > prior_1);

    assign candidate_valid = power_valid && rule_inner;
    assign candidate_power = rule_end ? power_value : prior_1;
    assign candidate_tap   = rule_end ? power_tap : (power_tap - 10'd1);

    // ------------------------------------------------------------------------
    // Sorted list, one insertion per cycle
    // ------------------------------------------------------------------------

    logic [MODES-1:0]        entry_valid;
    logic [MODES-1:0][15:0]  entry_power;
    logic [MODES-1:0][9:0]   entry_tap;
    logic [MODES-1:0]        beaten;
    logic [MODES-1:0]        take;
    logic [MODES-1:0][15:0]  insert_power;
    logic [MODES-1:0][9:0]   insert_tap;
    logic                    report_now;
    logic                    report_next;

    // Equal power keeps the earlier (lower) tap ahead
    for (genvar i = 0; i < MODES; i++) begin : g_compare
        assign beaten[i] = !entry_valid[i] || (candidate_power > entry_power[i]);
    end

    // The list is cleared after the second report beat has read modes 4 to
    // 7. The next dump's first candidate can arrive in that cycle, and then
    // becomes the only entry.
    logic list_load;
    logic list_clk;

    assign list_load = capture || report_next || candidate_valid;

    clock_gate u_list_gate (
        .clk         (clk),
        .enable      (list_load),
        .test_enable (test_enable),
        .gclk        (list_clk)
    );

    always_ff @(posedge list_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else if (capture) begin
            entry_valid <= '0;
        end else if (report_next) begin
            entry_valid <= {{(MODES - 1){1'b0}}, candidate_valid};
        end else begin
            entry_valid <= {entry_valid[MODES-2:0], 1'b1};
        end
    end

    // Each entry takes the one above it or the candidate
    assign insert_power[0] = candidate_power;
    assign insert_tap[0]   = candidate_tap;

    for (genvar i = 1; i < MODES; i++) begin : g_insert
        assign insert_power[i] = beaten[i-1] ? entry_power[i-1] : candidate_power;
        assign insert_tap[i]   = beaten[i-1] ? entry_tap[i-1] : candidate_tap;
    end

    for (genvar i = 0; i < MODES; i++) begin : g_entry
        logic        entry_clk;
        logic [15:0] stored_power;
        logic [9:0]  stored_tap;

        if (i == 0) begin : g_head
            assign take[i] = candidate_valid && (beaten[i] || report_next);
        end else begin : g_rest
            assign take[i] = candidate_valid && beaten[i] && !report_next;
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (take[i]),
            .test_enable (test_enable),
            .gclk        (entry_clk)
        );

        // No reset: read only where entry_valid is set
        always_ff @(posedge entry_clk) begin
            stored_power <= insert_power[i];
            stored_tap   <= insert_tap[i];
        end

        assign entry_power[i] = stored_power;
        assign entry_tap[i]   = stored_tap;
    end

    // ------------------------------------------------------------------------
    // Window start
    // ------------------------------------------------------------------------

    logic       strongest_valid;
    logic [9:0] strongest_tap;
    logic [9:0] window_next;

    assign strongest_valid = candidate_valid || entry_valid[0];
    assign strongest_tap   = (candidate_valid && beaten[0]) ? candidate_tap : entry_tap[0];

    always_comb begin
        if (strongest_tap < 10'd32) begin
            window_next = 10'd0;
        end else if ((strongest_tap - 10'd32) > window_limit) begin
            window_next = window_limit;
        end else begin
            window_next = strongest_tap - 10'd32;
        end
    end

    logic window_load;
    logic window_clk;

    assign window_load = capture || (power_valid && power_last && strongest_valid);

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_load),
        .test_enable (test_enable),
        .gclk        (window_clk)
    );

    // Updated with the last tap, so the next dump sees it at its first word
    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= 10'd0;
        end else if (capture) begin
            window <= 10'd0;
        end else begin
            window <= window_next;
        end
    end

    // ------------------------------------------------------------------------
    // Mode report
    // ------------------------------------------------------------------------

    logic [MODES-1:0][25:0] mode_word;
    logic [7:0]             report_number;

    // A mode's power is above that of the tap before it, so it is never
    // zero and stands for the valid flag of the report
    for (genvar j = 0; j < MODES; j++) begin : g_words
        assign mode_word[j] = entry_valid[j] ? {entry_power[j], entry_tap[j]} : 26'd0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_now  <= 1'b0;
            report_next <= 1'b0;
        end else begin
            report_now  <= power_valid && power_last;
            report_next <= report_now;
        end
    end

    logic number_clk;

    clock_gate u_number_gate (
        .clk         (clk),
        .enable      (capture || report_next),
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

    assign report_valid   = report_now || report_next;
    assign report_first   = report_now;
    assign report_last    = report_next;
    assign report_payload = report_now ? {report_number, mode_word[3:0]}
                                       : {report_number, mode_word[7:4]};

    assign busy = report_now || report_next;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    a_no_insert_at_report : assert property (
        @(posedge clk) disable iff (!rst_n)
        report_now |-> !candidate_valid
    );

endmodule
