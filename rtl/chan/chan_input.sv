// ============================================================================
// chan_input.sv : sample handshake, alignment and block assembly
// ============================================================================

module chan_input #(
    parameter  int BLOCK_SAMPLES = 32,
    localparam int INDEX_BITS    = $clog2(BLOCK_SAMPLES)
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           test_enable,
    input  logic                           smp_valid,
    output logic                           smp_ready,
    input  logic [11:0]                    smp_i,
    input  logic [11:0]                    smp_q,
    input  logic                           smp_epoch,
    input  logic [4:0]                     cfg_periods,
    input  logic                           capture,
    input  logic                           run_enabled,
    input  logic                           strobe,
    input  logic                           sts_running,
    output logic                           store,
    output logic                           store_first,
    output logic                           restart,
    output logic                           block_full,
    output logic [BLOCK_SAMPLES-1:0][23:0] samples,
    output logic [INDEX_BITS-1:0]          epoch_index,
    output logic                           opening,
    output logic                           interval_dump,
    output logic                           sts_stall,
    output logic                           sts_epoch_skip
);

    localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(BLOCK_SAMPLES - 1);

    logic [INDEX_BITS-1:0] index;
    logic                  aligned;
    logic                  block_epoch;
    logic [3:0]            epoch_count;
    logic [4:0]            periods;
    logic                  open_slot;
    logic                  last_sample;
    logic                  period_hit;
    logic                  epoch_counts;
    logic                  epoch_ends;
    logic                  counted;
    logic                  interval_end;
    logic                  index_step;
    logic                  index_clk;
    logic                  periods_clk;
    logic                  count_clk;
    logic                  epoch_clk;

    // Sample classification, with the late inputs last
    assign open_slot    = smp_ready & run_enabled;
    assign last_sample  = (index == LAST_INDEX);
    assign period_hit   = (({1'b0, epoch_count} + 5'd1) == periods);
    assign epoch_counts = open_slot & ~(aligned & block_epoch);
    assign epoch_ends   = open_slot & aligned & ~block_epoch & period_hit;
    assign store        = smp_valid & open_slot & (aligned | smp_epoch);
    assign store_first  = store & (index == '0);
    assign counted      = smp_valid & smp_epoch & epoch_counts;
    assign interval_end = smp_valid & smp_epoch & epoch_ends;
    assign restart      = counted;

    // Handshake and block state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_ready   <= 1'b0;
            block_full  <= 1'b0;
            aligned     <= 1'b0;
            block_epoch <= 1'b0;
        end else if (capture) begin
            smp_ready   <= 1'b1;
        end else if (!run_enabled) begin
            smp_ready   <= 1'b0;
            block_full  <= 1'b0;
            aligned     <= 1'b0;
            block_epoch <= 1'b0;
        end else if (strobe) begin
            smp_ready   <= 1'b1;
            block_full  <= 1'b0;
        end else if (store) begin
            smp_ready   <= ~last_sample;
            block_full  <= last_sample;
            aligned     <= 1'b1;
            block_epoch <= ~last_sample & (block_epoch | counted);
        end
    end

    // Sample index
    // The clear loads in every idle cycle as before, so the gate is open
    // while the channel is idle.
    assign index_step = (~run_enabled & ~capture) | (store & ~strobe);

    clock_gate u_index_gate (
        .clk         (clk),
        .enable      (index_step),
        .test_enable (test_enable),
        .gclk        (index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= '0;
        end else if (!run_enabled) begin
            index <= '0;
        end else begin
            index <= last_sample ? '0 : index + 1'b1;
        end
    end

    // Interval length
    clock_gate u_periods_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_enable),
        .gclk        (periods_clk)
    );

    always_ff @(posedge periods_clk or negedge rst_n) begin
        if (!rst_n) begin
            periods <= '0;
        end else begin
            periods <= cfg_periods;
        end
    end

    // Interval count
    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (capture | counted),
        .test_enable (test_enable),
        .gclk        (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_count <= '0;
        end else if (capture) begin
            epoch_count <= '0;
        end else begin
            epoch_count <= (aligned & ~interval_end) ? epoch_count + 1'b1 : '0;
        end
    end

    // Kind of the block being assembled
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            opening       <= 1'b0;
            interval_dump <= 1'b0;
        end else if (store_first) begin
            opening       <= ~aligned;
            interval_dump <= interval_end;
        end else if (interval_end) begin
            interval_dump <= 1'b1;
        end
    end

    // Epoch position, read only with interval_dump
    clock_gate u_epoch_gate (
        .clk         (clk),
        .enable      (interval_end),
        .test_enable (test_enable),
        .gclk        (epoch_clk)
    );

    always_ff @(posedge epoch_clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_index <= '0;
        end else begin
            epoch_index <= index;
        end
    end

    // Status pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_stall      <= 1'b0;
            sts_epoch_skip <= 1'b0;
        end else begin
            sts_stall      <= smp_valid & ~smp_ready & sts_running;
            sts_epoch_skip <= store & smp_epoch & aligned & block_epoch;
        end
    end

    // Assembly register, one gated clock a position
    for (genvar n = 0; n < BLOCK_SAMPLES; n++) begin : g_position
        logic        position_clk;
        logic [23:0] held;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (store & (index == INDEX_BITS'(n))),
            .test_enable (test_enable),
            .gclk        (position_clk)
        );

        always_ff @(posedge position_clk) begin
            held <= {smp_i, smp_q};
        end

        assign samples[n] = held;
    end

endmodule
