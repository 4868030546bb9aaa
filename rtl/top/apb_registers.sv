// ============================================================================
// apb_registers.sv : APB3 register file, enable and status crossings
// ============================================================================

module apb_registers (
    input  logic             pclk,
    input  logic             apb_rst_n,
    input  logic             test_enable,
    input  logic             apb_psel,
    input  logic             apb_penable,
    input  logic             apb_pwrite,
    input  logic [11:0]      apb_paddr,
    input  logic [31:0]      apb_pwdata,
    output logic [31:0]      apb_prdata,
    output logic             apb_pready,
    output logic             apb_pslverr,
    input  logic             clk,
    input  logic             core_rst_n,
    input  logic [3:0]       sts_running,
    input  logic [3:0]       sts_stall,
    input  logic [3:0]       sts_epoch_skip,
    input  logic [3:0]       dump_start,
    input  logic [3:0]       frame_skip,
    input  logic [8:0]       drop,
    input  logic [3:0]       busy,
    output logic [3:0]       cfg_enable,
    output logic [3:0]       capture,
    output logic [3:0][10:0] cfg_taps,
    output logic [3:0][4:0]  cfg_periods,
    output logic [3:0][3:0]  cfg_degree,
    output logic [3:0][11:0] cfg_poly,
    output logic [3:0][11:0] cfg_seed,
    output logic [3:0][4:0]  cfg_dshift,
    output logic [3:0][4:0]  cfg_pshift,
    output logic [3:0][4:0]  cfg_fshift,
    output logic [3:0][15:0] cfg_threshold
);

    // Design code 0x4C4B53 and revision 0x04 (release 1.7). A metal change
    // of the revision cells must be copied into bits 7:0, so that the RTL
    // stays equal to the layout.
    localparam logic [31:0] ID_VALUE = 32'h4C4B5304;

    localparam logic [2:0] REG_TAPS      = 3'd0;
    localparam logic [2:0] REG_PERIODS   = 3'd1;
    localparam logic [2:0] REG_CODE      = 3'd2;
    localparam logic [2:0] REG_SCALE     = 3'd3;
    localparam logic [2:0] REG_THRESHOLD = 3'd4;
    localparam logic [2:0] REG_DUMPS     = 3'd5;
    localparam logic [2:0] REG_EVENTS    = 3'd6;

    // ------------------------------------------------------------------------
    // Core side: enable, capture and counts
    // ------------------------------------------------------------------------

    logic [3:0]  enable_reg;
    logic [3:0]  enable_sync;
    logic [3:0]  running_q;
    logic [3:0]  running_seen;
    logic [3:0]  stall_q;
    logic [3:0]  epoch_skip_q;
    logic [8:0]  drop_q;
    logic [3:0]  drop_sum;
    logic [5:0]  drop_pending;
    logic        drop_step;
    logic [15:0] drops_gray;
    logic [3:0][15:0] dumps_gray;
    logic [3:0][7:0]  stalls_gray;
    logic [3:0][7:0]  epochs_gray;
    logic [3:0][7:0]  skips_gray;

    for (genvar c = 0; c < 4; c++) begin : g_enable
        sync_2ff u_sync_enable (
            .clk   (clk),
            .rst_n (core_rst_n),
            .d     (enable_reg[c]),
            .q     (enable_sync[c])
        );
    end

    // Partition status registered at the port
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            running_q    <= 4'b0;
            running_seen <= 4'b0;
            stall_q      <= 4'b0;
            epoch_skip_q <= 4'b0;
            drop_q       <= 9'b0;
        end else begin
            running_q    <= sts_running;
            running_seen <= running_q;
            stall_q      <= sts_stall;
            epoch_skip_q <= sts_epoch_skip;
            drop_q       <= drop;
        end
    end

    assign capture = running_q & ~running_seen;

    // The partition may capture only when it is idle and the top holds no
    // work of the previous run. Once captured the enable holds by itself.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_enable <= 4'b0;
        end else begin
            cfg_enable <= enable_sync & (cfg_enable | ~(busy | running_q));
        end
    end

    // Several sources can drop in one cycle. The sum waits in a small
    // pending count that feeds the Gray counter one step per cycle.
    always_comb begin
        drop_sum = 4'd0;
        for (int s = 0; s < 9; s++) begin
            drop_sum = drop_sum + {3'd0, drop_q[s]};
        end
    end

    assign drop_step = (drop_pending != 6'd0);

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            drop_pending <= 6'd0;
        end else begin
            drop_pending <= drop_pending + {2'd0, drop_sum} - {5'd0, drop_step};
        end
    end

    gray_counter #(
        .WIDTH    (16),
        .SATURATE (1'b0)
    ) u_drops_count (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .clear       (1'b0),
        .step        (drop_step),
        .gray        (drops_gray)
    );

    for (genvar c = 0; c < 4; c++) begin : g_counts
        gray_counter #(
            .WIDTH    (16),
            .SATURATE (1'b0)
        ) u_dumps_count (
            .clk         (clk),
            .rst_n       (core_rst_n),
            .test_enable (test_enable),
            .clear       (capture[c]),
            .step        (dump_start[c]),
            .gray        (dumps_gray[c])
        );

        gray_counter #(
            .WIDTH    (8),
            .SATURATE (1'b1)
        ) u_stalls_count (
            .clk         (clk),
            .rst_n       (core_rst_n),
            .test_enable (test_enable),
            .clear       (capture[c]),
            .step        (stall_q[c]),
            .gray        (stalls_gray[c])
        );

        gray_counter #(
            .WIDTH    (8),
            .SATURATE (1'b1)
        ) u_epochs_count (
            .clk         (clk),
            .rst_n       (core_rst_n),
            .test_enable (test_enable),
            .clear       (capture[c]),
            .step        (epoch_skip_q[c]),
            .gray        (epochs_gray[c])
        );

        gray_counter #(
            .WIDTH    (8),
            .SATURATE (1'b1)
        ) u_skips_count (
            .clk         (clk),
            .rst_n       (core_rst_n),
            .test_enable (test_enable),
            .clear       (capture[c]),
            .step        (frame_skip[c]),
            .gray        (skips_gray[c])
        );
    end

    // ------------------------------------------------------------------------
    // APB side: status copies
    // ------------------------------------------------------------------------

    logic [3:0]       running_sync;
    logic [15:0]      drops_value;
    logic [3:0][15:0] dumps_value;
    logic [3:0][7:0]  stalls_value;
    logic [3:0][7:0]  epochs_value;
    logic [3:0][7:0]  skips_value;

    for (genvar c = 0; c < 4; c++) begin : g_running
        sync_2ff u_sync_running (
            .clk   (pclk),
            .rst_n (apb_rst_n),
            .d     (sts_running[c]),
            .q     (running_sync[c])
        );
    end

    gray_capture #(
        .WIDTH (16)
    ) u_drops_copy (
        .pclk  (pclk),
        .rst_n (apb_rst_n),
        .gray  (drops_gray),
        .value (drops_value)
    );

    for (genvar c = 0; c < 4; c++) begin : g_copies
        gray_capture #(
            .WIDTH (16)
        ) u_dumps_copy (
            .pclk  (pclk),
            .rst_n (apb_rst_n),
            .gray  (dumps_gray[c]),
            .value (dumps_value[c])
        );

        gray_capture #(
            .WIDTH (8)
        ) u_stalls_copy (
            .pclk  (pclk),
            .rst_n (apb_rst_n),
            .gray  (stalls_gray[c]),
            .value (stalls_value[c])
        );

        gray_capture #(
            .WIDTH (8)
        ) u_epochs_copy (
            .pclk  (pclk),
            .rst_n (apb_rst_n),
            .gray  (epochs_gray[c]),
            .value (epochs_value[c])
        );

        gray_capture #(
            .WIDTH (8)
        ) u_skips_copy (
            .pclk  (pclk),
            .rst_n (apb_rst_n),
            .gray  (skips_gray[c]),
            .value (skips_value[c])
        );
    end

    // ------------------------------------------------------------------------
    // APB side: revision
    // ------------------------------------------------------------------------

    // Each bit is a tie cell behind a buffer, with the other tie cell spare,
    // so that a metal-only change can flip it. Synthesis holds these cells.
    logic [7:0] revision;

    for (genvar b = 0; b < 8; b++) begin : g_revision
        revision_bit #(
            .VALUE (ID_VALUE[b])
        ) u_bit (
            .value (revision[b])
        );
    end

    // ------------------------------------------------------------------------
    // APB side: decode and checks
    // ------------------------------------------------------------------------

    logic        setup_phase;
    logic        access_phase;
    logic        aligned;
    logic        global_block;
    logic        channel_block;
    logic [1:0]  channel;
    logic [2:0]  register_index;
    logic        mapped;
    logic        read_only;
    logic        channel_locked;
    logic        value_bad;
    logic        transfer_error;
    logic [31:0] read_data;
    logic [3:0]  code_degree;
    logic [11:0] code_poly;
    logic [11:0] code_seed;
    logic [11:0] code_high;
    logic        degree_bad;
    logic [10:0] taps_value;
    logic [4:0]  periods_value;
    logic        write_pending;
    logic        write_now;
    logic        unused_write_bits;

    // A transfer whose setup phase fell in the synchronized reset is answered
    // one access cycle late: ready is low out of reset, so the access phase
    // waits and is then taken as its setup.
    assign setup_phase    = apb_psel && (!apb_penable || !apb_pready);
    assign access_phase   = apb_psel && apb_penable;
    assign aligned        = (apb_paddr[1:0] == 2'b00);
    assign global_block   = (apb_paddr[11:4] == 8'h00);
    assign channel_block  = (apb_paddr[11:7] == 5'b00010);
    assign channel        = apb_paddr[6:5];
    assign register_index = apb_paddr[4:2];

    assign mapped         = aligned && (global_block || (channel_block && (register_index != 3'd7)));
    assign read_only      = global_block ? (apb_paddr[3:2] != 2'd1)
                                         : ((register_index == REG_DUMPS) || (register_index == REG_EVENTS));
    assign channel_locked = channel_block && enable_reg[channel];

    // Value checks
    assign taps_value    = apb_pwdata[10:0];
    assign periods_value = apb_pwdata[4:0];
    assign code_poly     = apb_pwdata[11:0];
    assign code_seed     = apb_pwdata[23:12];
    assign code_degree   = apb_pwdata[27:24];
    assign degree_bad    = (code_degree < 4'd7) || (code_degree > 4'd12);
    assign code_high     = ~((12'd1 << code_degree) - 12'd1);

    always_comb begin
        value_bad = 1'b0;
        if (channel_block) begin
            case (register_index)
                REG_TAPS: begin
                    value_bad = (taps_value < 11'd64) || (taps_value > 11'd1024);
                end
                REG_PERIODS: begin
                    value_bad = (periods_value < 5'd1) || (periods_value > 5'd16);
                end
                REG_CODE: begin
                    value_bad = degree_bad
                             || !code_poly[0]
                             || (code_seed == 12'd0)
                             || (((code_poly | code_seed) & code_high) != 12'd0);
                end
                default: begin
                    value_bad = 1'b0;
                end
            endcase
        end
    end

    assign transfer_error = !mapped
                         || (apb_pwrite && (read_only || channel_locked || value_bad));

    // Read multiplexer
    always_comb begin
        read_data = 32'd0;
        if (global_block) begin
            case (apb_paddr[3:2])
                2'd0: read_data = {ID_VALUE[31:8], revision};
                2'd1: read_data = {28'd0, enable_reg};
                2'd2: read_data = {28'd0, running_sync};
                default: read_data = {16'd0, drops_value};
            endcase
        end else begin
            case (register_index)
                REG_TAPS:      read_data = {21'd0, cfg_taps[channel]};
                REG_PERIODS:   read_data = {27'd0, cfg_periods[channel]};
                REG_CODE:      read_data = {4'd0, cfg_degree[channel], cfg_seed[channel], cfg_poly[channel]};
                REG_SCALE:     read_data = {11'd0, cfg_fshift[channel], 3'd0, cfg_pshift[channel], 3'd0, cfg_dshift[channel]};
                REG_THRESHOLD: read_data = {16'd0, cfg_threshold[channel]};
                REG_DUMPS:     read_data = {16'd0, dumps_value[channel]};
                REG_EVENTS:    read_data = {8'd0, skips_value[channel], epochs_value[channel], stalls_value[channel]};
                default:       read_data = 32'd0;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // APB side: response and write
    // ------------------------------------------------------------------------

    // Response registered at the end of the setup phase and shown during the
    // access phase. A write is checked in setup and applied at its end.
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_pready    <= 1'b0;
            apb_prdata    <= 32'd0;
            apb_pslverr   <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            apb_pready    <= 1'b1;
            apb_prdata    <= (setup_phase && !apb_pwrite && mapped) ? read_data : 32'd0;
            apb_pslverr   <= setup_phase && transfer_error;
            write_pending <= setup_phase && apb_pwrite && !transfer_error;
        end
    end

    assign write_now = access_phase && write_pending;

    // Write bits above the CODE fields are ignored
    assign unused_write_bits = ^apb_pwdata[31:28];

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            enable_reg <= 4'd0;
        end else if (write_now && global_block) begin
            enable_reg <= apb_pwdata[3:0];
        end
    end

    // Channel configuration, one gated group per register
    for (genvar c = 0; c < 4; c++) begin : g_config
        logic        block_write;
        logic [4:0]  load;
        logic [4:0]  gated_clk;
        logic [10:0] taps;
        logic [4:0]  periods;
        logic [11:0] poly;
        logic [11:0] seed;
        logic [3:0]  degree;
        logic [4:0]  dshift;
        logic [4:0]  pshift;
        logic [4:0]  fshift;
        logic [15:0] threshold;

        assign block_write = write_now && channel_block && (channel == 2'(c));

        for (genvar r = 0; r < 5; r++) begin : g_gate
            assign load[r] = block_write && (register_index == 3'(r));

            clock_gate u_gate (
                .clk         (pclk),
                .enable      (load[r]),
                .test_enable (test_enable),
                .gclk        (gated_clk[r])
            );
        end

        always_ff @(posedge gated_clk[REG_TAPS] or negedge apb_rst_n) begin
            if (!apb_rst_n) begin
                taps <= 11'd1024;
            end else begin
                taps <= taps_value;
            end
        end

        always_ff @(posedge gated_clk[REG_PERIODS] or negedge apb_rst_n) begin
            if (!apb_rst_n) begin
                periods <= 5'd1;
            end else begin
                periods <= periods_value;
            end
        end

        always_ff @(posedge gated_clk[REG_CODE] or negedge apb_rst_n) begin
            if (!apb_rst_n) begin
                poly   <= 12'h003;
                seed   <= 12'h001;
                degree <= 4'd7;
            end else begin
                poly   <= code_poly;
                seed   <= code_seed;
                degree <= code_degree;
            end
        end

        always_ff @(posedge gated_clk[REG_SCALE] or negedge apb_rst_n) begin
            if (!apb_rst_n) begin
                dshift <= 5'd0;
                pshift <= 5'd0;
                fshift <= 5'd0;
            end else begin
                dshift <= apb_pwdata[4:0];
                pshift <= apb_pwdata[12:8];
                fshift <= apb_pwdata[20:16];
            end
        end

        always_ff @(posedge gated_clk[REG_THRESHOLD] or negedge apb_rst_n) begin
            if (!apb_rst_n) begin
                threshold <= 16'd0;
            end else begin
                threshold <= apb_pwdata[15:0];
            end
        end

        assign cfg_taps[c]      = taps;
        assign cfg_periods[c]   = periods;
        assign cfg_poly[c]      = poly;
        assign cfg_seed[c]      = seed;
        assign cfg_degree[c]    = degree;
        assign cfg_dshift[c]    = dshift;
        assign cfg_pshift[c]    = pshift;
        assign cfg_fshift[c]    = fshift;
        assign cfg_threshold[c] = threshold;
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    a_drop_pending_bound : assert property (
        @(posedge clk) disable iff (!core_rst_n)
        drop_pending <= 6'd54
    );

endmodule
