// ============================================================================
// corner_turn.sv : window frames of four channels in eight macros
// ============================================================================

module corner_turn (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_enable,
    input  logic [3:0]      capture,
    input  logic [3:0]      word_valid,
    input  logic [3:0]      word_first,
    input  logic [3:0]      word_last,
    input  logic [3:0][15:0] word_i,
    input  logic [3:0][15:0] word_q,
    input  logic [3:0][9:0] window,
    output logic [3:0]      frame_ready,
    output logic [3:0][9:0] frame_window,
    output logic [3:0]      frame_skip,
    input  logic            read_enable,
    input  logic [1:0]      read_channel,
    input  logic            read_macro,
    input  logic [8:0]      read_address,
    input  logic            read_done,
    output logic [63:0]     read_data,
    output logic [3:0]      busy
);

    localparam int DELAY = 3;

    logic [3:0][1:0][63:0] macro_data;
    logic [2:0]            select_1;
    logic [2:0]            select_2;

    for (genvar c = 0; c < 4; c++) begin : g_channel

        // --------------------------------------------------------------------
        // Delay to the window update
        // --------------------------------------------------------------------

        // Words reach the frame logic three cycles late, the time the mode
        // tracker needs to settle the window from the previous dump.
        logic [DELAY:0]        delay_valid;
        logic [DELAY:0]        delay_first;
        logic [DELAY:0]        delay_last;
        logic [DELAY:0][31:0]  delay_sample;

        assign delay_valid[0]  = word_valid[c];
        assign delay_first[0]  = word_first[c];
        assign delay_last[0]   = word_last[c];
        assign delay_sample[0] = {word_i[c], word_q[c]};

        for (genvar d = 1; d <= DELAY; d++) begin : g_delay
            logic delay_clk;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    delay_valid[d] <= 1'b0;
                    delay_first[d] <= 1'b0;
                    delay_last[d]  <= 1'b0;
                end else begin
                    delay_valid[d] <= delay_valid[d-1];
                    delay_first[d] <= delay_first[d-1];
                    delay_last[d]  <= delay_last[d-1];
                end
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (delay_valid[d-1]),
                .test_enable (test_enable),
                .gclk        (delay_clk)
            );

            // No reset: read only with delay_valid
            always_ff @(posedge delay_clk) begin
                delay_sample[d] <= delay_sample[d-1];
            end
        end

        // --------------------------------------------------------------------
        // Frame and period control
        // --------------------------------------------------------------------

        logic        arrive;
        logic        arrive_first;
        logic        arrive_last;
        logic [31:0] sample;
        logic [9:0]  next_tap;
        logic [9:0]  tap;
        logic [4:0]  period;
        logic        complete;
        logic        writing;
        logic        writing_now;
        logic [9:0]  frame_start;
        logic [9:0]  start_now;
        logic [9:0]  offset;
        logic        in_window;
        logic        store_first;
        logic        store_second;

        assign arrive       = delay_valid[DELAY];
        assign arrive_first = delay_first[DELAY];
        assign arrive_last  = delay_last[DELAY];
        assign sample       = delay_sample[DELAY];

        assign tap         = arrive_first ? 10'd0 : next_tap;
        assign writing_now = arrive_first ? !complete : writing;
        assign start_now   = (arrive_first && (period == 5'd0)) ? window[c] : frame_start;
        assign offset      = tap - start_now;
        assign in_window   = (tap >= start_now) && (offset < 10'd64);

        assign store_first  = arrive && writing_now && in_window && !offset[0];
        assign store_second = arrive && writing_now && in_window && offset[0];

        logic tap_clk;
        logic start_load;
        logic start_clk;
        logic period_step;
        logic period_clk;

        clock_gate u_tap_gate (
            .clk         (clk),
            .enable      (arrive),
            .test_enable (test_enable),
            .gclk        (tap_clk)
        );

        always_ff @(posedge tap_clk or negedge rst_n) begin
            if (!rst_n) begin
                next_tap <= 10'd0;
                writing  <= 1'b0;
            end else begin
                next_tap <= tap + 10'd1;
                writing  <= writing_now;
            end
        end

        // Frame start, taken from the window at the first dump of a frame
        assign start_load = capture[c] || (arrive && arrive_first && !complete && (period == 5'd0));

        clock_gate u_start_gate (
            .clk         (clk),
            .enable      (start_load),
            .test_enable (test_enable),
            .gclk        (start_clk)
        );

        always_ff @(posedge start_clk or negedge rst_n) begin
            if (!rst_n) begin
                frame_start <= 10'd0;
            end else if (capture[c]) begin
                frame_start <= 10'd0;
            end else begin
                frame_start <= window[c];
            end
        end

        // Period count
        assign period_step = arrive && arrive_last && writing_now;

        clock_gate u_period_gate (
            .clk         (clk),
            .enable      (capture[c] || period_step),
            .test_enable (test_enable),
            .gclk        (period_clk)
        );

        always_ff @(posedge period_clk or negedge rst_n) begin
            if (!rst_n) begin
                period <= 5'd0;
            end else if (capture[c]) begin
                period <= 5'd0;
            end else begin
                period <= period + 5'd1;
            end
        end

        // A dump that finds the frame complete is skipped whole. The FFT
        // frees the frame with its last read.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                complete <= 1'b0;
            end else if (!capture[c]) begin
                if (period_step && (period == 5'd31)) begin
                    complete <= 1'b1;
                end else if (read_done && (read_channel == c)) begin
                    complete <= 1'b0;
                end
            end
        end

        assign frame_skip[c]   = arrive && arrive_first && complete;
        assign frame_ready[c]  = complete;
        assign frame_window[c] = frame_start;

        // --------------------------------------------------------------------
        // Word assembly and write
        // --------------------------------------------------------------------

        logic [31:0] held;
        logic        held_clk;
        logic [63:0] write_data;
        logic [8:0]  write_address;

        clock_gate u_held_gate (
            .clk         (clk),
            .enable      (store_first),
            .test_enable (test_enable),
            .gclk        (held_clk)
        );

        // No reset: held is used only with the odd tap that follows it
        always_ff @(posedge held_clk) begin
            held <= sample;
        end

        // The macro takes the word straight from the delay line, since its
        // setup leaves room for the window logic in front of it
        assign write_data    = {held, sample};
        assign write_address = {period[3:0], offset[5:1]};

        // --------------------------------------------------------------------
        // Macros
        // --------------------------------------------------------------------

        for (genvar m = 0; m < 2; m++) begin : g_macro
            logic        macro_write;
            logic        macro_read;
            logic        read_taken;
            logic [63:0] macro_out;
            logic [63:0] captured;
            logic        data_clk;

            assign macro_write = store_second && (period[4] == m);
            assign macro_read  = read_enable && (read_channel == c) && (read_macro == m);

            sram_sp_512x64 u_sram (
                .clk   (clk),
                .en    (macro_write || macro_read),
                .we    (macro_write),
                .addr  (macro_write ? write_address : read_address),
                .wdata (write_data),
                .rdata (macro_out)
            );

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_taken <= 1'b0;
                end else begin
                    read_taken <= macro_read;
                end
            end

            clock_gate u_data_gate (
                .clk         (clk),
                .enable      (read_taken),
                .test_enable (test_enable),
                .gclk        (data_clk)
            );

            // The macro output takes most of a cycle, so each macro has its
            // own capture register ahead of the channel multiplexer.
            always_ff @(posedge data_clk) begin
                captured <= macro_out;
            end

            assign macro_data[c][m] = captured;

            a_one_access : assert property (
                @(posedge clk) disable iff (!rst_n)
                !(macro_write && macro_read)
            );
        end

        assign busy[c] = (|delay_valid[DELAY:1]) || complete;

        a_read_complete_frame : assert property (
            @(posedge clk) disable iff (!rst_n)
            (read_enable && (read_channel == c)) |-> complete
        );

        a_no_write_while_complete : assert property (
            @(posedge clk) disable iff (!rst_n)
            store_second |-> !complete
        );
    end

    // Read data selection, two cycles after the read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_1 <= 3'd0;
            select_2 <= 3'd0;
        end else begin
            select_1 <= {read_channel, read_macro};
            select_2 <= select_1;
        end
    end

    assign read_data = macro_data[select_2[2:1]][select_2[0]];

endmodule
