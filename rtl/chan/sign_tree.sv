// ============================================================================
// sign_tree.sv : sign-select and carry-save sums of one tap
// ============================================================================

module sign_tree #(
    parameter  int BLOCK_SAMPLES = 32,
    localparam int SUM_WIDTH     = $clog2(BLOCK_SAMPLES * 2048 + 1) + 1
) (
    input  logic                           clk,
    input  logic                           test_enable,
    input  logic [BLOCK_SAMPLES-1:0][23:0] block,
    input  logic [BLOCK_SAMPLES-1:0]       block_early,
    input  logic [BLOCK_SAMPLES-1:0]       signs,
    input  logic                           tap_valid,
    input  logic                           stage1_valid,
    input  logic                           stage2_valid,
    input  logic                           select_pre,
    output logic [SUM_WIDTH-1:0]           addend_i,
    output logic [SUM_WIDTH-1:0]           addend_q,
    output logic [SUM_WIDTH-1:0]           post_i,
    output logic [SUM_WIDTH-1:0]           post_q
);

    // ------------------------------------------------------------------------
    // Tree shape
    // ------------------------------------------------------------------------

    // Trees 0 to 3 add samples (I before e, I from e on, Q before e, Q from
    // e on). A negated sample is its complement plus one, and trees 4 and 5
    // count those ones before e and from e on for I and Q alike.
    localparam int TREES = 6;
    localparam int ROWS  = BLOCK_SAMPLES;

    typedef logic [SUM_WIDTH-1:0] row_t;

    function automatic int row_count(int level);
        int count;
        count = ROWS;
        for (int l = 0; l < level; l++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int level;
        level = 0;
        while (row_count(level) > 2) begin
            level++;
        end
        return level;
    endfunction

    function automatic int smallest(int a, int b, int c);
        return (a < b) ? ((a < c) ? a : c) : ((b < c) ? b : c);
    endfunction

    function automatic int largest(int a, int b, int c);
        return (a > b) ? ((a > c) ? a : c) : ((b > c) ? b : c);
    endfunction

    function automatic int middle(int a, int b, int c);
        return a + b + c - smallest(a, b, c) - largest(a, b, c);
    endfunction

    // Lowest or highest bit of a row that can be set
    function automatic int row_bound(int level, int row, int first_high, bit upper);
        int low [ROWS];
        int high [ROWS];
        int next_low [ROWS];
        int next_high [ROWS];
        int count;
        int groups;
        count = ROWS;
        for (int r = 0; r < ROWS; r++) begin
            low[r]       = 0;
            high[r]      = first_high;
            next_low[r]  = 0;
            next_high[r] = 0;
        end
        for (int l = 0; l < level; l++) begin
            groups = count / 3;
            for (int g = 0; g < groups; g++) begin
                next_low[2*g]    = smallest(low[3*g], low[3*g+1], low[3*g+2]);
                next_high[2*g]   = largest(high[3*g], high[3*g+1], high[3*g+2]);
                next_low[2*g+1]  = middle(low[3*g], low[3*g+1], low[3*g+2]) + 1;
                next_high[2*g+1] = middle(high[3*g], high[3*g+1], high[3*g+2]) + 1;
                if (next_high[2*g+1] > SUM_WIDTH - 1) begin
                    next_high[2*g+1] = SUM_WIDTH - 1;
                end
            end
            for (int r = 3 * groups; r < count; r++) begin
                next_low[r-groups]  = low[r];
                next_high[r-groups] = high[r];
            end
            count = 2 * groups + count % 3;
            low   = next_low;
            high  = next_high;
        end
        return upper ? high[row] : low[row];
    endfunction

    localparam int LEVELS     = level_count();
    localparam int SPLIT      = (LEVELS + 2) / 2;
    localparam int SPLIT_ROWS = row_count(SPLIT);

    // Each sample row carries an offset of 2048
    localparam row_t OFFSET = row_t'(-(BLOCK_SAMPLES * 2048));

    row_t stage1_rows [TREES][SPLIT_ROWS];
    row_t total [4];

    logic stage1_clk;
    logic stage2_clk;
    logic stage3_clk;

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (tap_valid),
        .test_enable (test_enable),
        .gclk        (stage1_clk)
    );

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (test_enable),
        .gclk        (stage2_clk)
    );

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (test_enable),
        .gclk        (stage3_clk)
    );

    // ------------------------------------------------------------------------
    // Sign-select and carry-save levels
    // ------------------------------------------------------------------------

    // Each level holds its own rows, and the next level reads them by name
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
        localparam int COUNT = row_count(l);

        row_t rows [TREES][COUNT];

        if (l == 0) begin : g_select
            // The sign bit is inverted so that rows need no sign extension
            for (genvar n = 0; n < BLOCK_SAMPLES; n++) begin : g_sample
                logic [11:0] flipped_i;
                logic [11:0] flipped_q;
                logic        early;
                logic        late;

                assign flipped_i = block[n][23:12] ^ {12{signs[n]}};
                assign flipped_q = block[n][11:0] ^ {12{signs[n]}};
                assign early     = block_early[n];
                assign late      = ~block_early[n];

                assign rows[0][n] = row_t'({~(flipped_i[11] & early), flipped_i[10:0] & {11{early}}});
                assign rows[1][n] = row_t'({~(flipped_i[11] & late), flipped_i[10:0] & {11{late}}});
                assign rows[2][n] = row_t'({~(flipped_q[11] & early), flipped_q[10:0] & {11{early}}});
                assign rows[3][n] = row_t'({~(flipped_q[11] & late), flipped_q[10:0] & {11{late}}});
                assign rows[4][n] = row_t'({signs[n] & early});
                assign rows[5][n] = row_t'({signs[n] & late});
            end
        end else begin : g_add
            localparam int PRIOR  = row_count(l - 1);
            localparam int GROUPS = PRIOR / 3;

            row_t source [TREES][PRIOR];

            for (genvar k = 0; k < TREES; k++) begin : g_tree
                for (genvar r = 0; r < PRIOR; r++) begin : g_source
                    if (l - 1 == SPLIT) begin : g_held
                        assign source[k][r] = stage1_rows[k][r];
                    end else begin : g_wire
                        assign source[k][r] = g_level[l-1].rows[k][r];
                    end
                end

                // Full adders on whole rows
                for (genvar g = 0; g < GROUPS; g++) begin : g_group
                    row_t a;
                    row_t b;
                    row_t c;

                    assign a = source[k][3*g];
                    assign b = source[k][3*g+1];
                    assign c = source[k][3*g+2];

                    assign rows[k][2*g]   = a ^ b ^ c;
                    assign rows[k][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
                end

                for (genvar r = 3 * GROUPS; r < PRIOR; r++) begin : g_pass
                    assign rows[k][r-GROUPS] = source[k][r];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline registers
    // ------------------------------------------------------------------------

    // Only the bits that can be set are held
    for (genvar k = 0; k < TREES; k++) begin : g_hold
        localparam int FIRST_HIGH = (k < 4) ? 11 : 0;

        for (genvar r = 0; r < SPLIT_ROWS; r++) begin : g_stage1
            localparam int LOW  = row_bound(SPLIT, r, FIRST_HIGH, 1'b0);
            localparam int HIGH = row_bound(SPLIT, r, FIRST_HIGH, 1'b1);

            if (HIGH >= LOW) begin : g_bits
                logic [HIGH-LOW:0] held;

                always_ff @(posedge stage1_clk) begin
                    held <= g_level[SPLIT].rows[k][r][HIGH:LOW];
                end

                assign stage1_rows[k][r] = row_t'(held) << LOW;
            end else begin : g_empty
                assign stage1_rows[k][r] = '0;
            end
        end
    end

    // Final carry-propagate adds
    for (genvar k = 0; k < 4; k++) begin : g_total
        localparam int COUNT = 4 + k % 2;

        row_t sum;
        row_t held;

        assign sum = g_level[LEVELS].rows[k][0] + g_level[LEVELS].rows[k][1]
                   + g_level[LEVELS].rows[COUNT][0] + g_level[LEVELS].rows[COUNT][1] + OFFSET;

        always_ff @(posedge stage2_clk) begin
            held <= sum;
        end

        assign total[k] = held;
    end

    // Operand for the bank adders, and the sum written fresh
    always_ff @(posedge stage3_clk) begin
        addend_i <= select_pre ? total[0] : total[1];
        addend_q <= select_pre ? total[2] : total[3];
        post_i   <= total[1];
        post_q   <= total[3];
    end

endmodule
