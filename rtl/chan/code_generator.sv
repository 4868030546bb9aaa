// ============================================================================
// code_generator.sv : code chips of the block being assembled
// ============================================================================

module code_generator #(
    parameter int BLOCK_SAMPLES = 32
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_enable,
    input  logic                     capture,
    input  logic [3:0]               cfg_degree,
    input  logic [11:0]              cfg_poly,
    input  logic [11:0]              cfg_seed,
    input  logic                     store,
    input  logic                     store_first,
    input  logic                     restart,
    output logic [BLOCK_SAMPLES-1:0] chips,
    output logic [11:0]              start_state,
    output logic                     start_half,
    output logic [11:0]              code_mask,
    output logic [11:0]              code_poly,
    output logic [11:0]              code_msb
);

    logic [11:0]              degree_mask;
    logic [11:0]              seed;
    logic [11:0]              state;
    logic                     half;
    logic [11:0]              sample_state;
    logic                     sample_half;
    logic                     feedback;
    logic [11:0]              stepped;
    logic [11:0]              advanced;
    logic                     capture_clk;
    logic                     chip_clk;
    logic                     start_clk;
    logic [BLOCK_SAMPLES-1:0] chip_shift;

    // Configuration
    always_comb begin
        for (int i = 0; i < 12; i++) begin
            degree_mask[i] = (i < cfg_degree);
        end
    end

    // Run settings
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_enable),
        .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_mask <= '0;
            code_poly <= '0;
            seed      <= '0;
        end else begin
            code_mask <= degree_mask;
            code_poly <= cfg_poly & degree_mask;
            seed      <= cfg_seed;
        end
    end

    assign code_msb = code_mask & ~(code_mask >> 1);

    // Position of the sample being stored
    assign sample_state = restart ? seed : state;
    assign sample_half  = restart ? 1'b0 : half;

    // Next position, with the late restart as the last choice
    assign feedback = ^(state & code_poly);
    assign stepped  = (state >> 1) | (feedback ? code_msb : 12'd0);
    assign advanced = half ? stepped : state;

    // Store clock, shared with the chip register
    clock_gate u_chip_gate (
        .clk         (clk),
        .enable      (store),
        .test_enable (test_enable),
        .gclk        (chip_clk)
    );

    always_ff @(posedge chip_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= '0;
            half  <= 1'b0;
        end else begin
            state <= restart ? seed : advanced;
            half  <= restart | ~half;
        end
    end

    // Start position of the block
    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (store_first),
        .test_enable (test_enable),
        .gclk        (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_state <= '0;
            start_half  <= 1'b0;
        end else begin
            start_state <= sample_state;
            start_half  <= sample_half;
        end
    end

    // Chip register
    always_ff @(posedge chip_clk) begin
        chip_shift <= {chip_shift[BLOCK_SAMPLES-2:0], sample_state[0]};
    end

    // Sample 0 is the oldest chip
    for (genvar n = 0; n < BLOCK_SAMPLES; n++) begin : g_chip
        assign chips[n] = chip_shift[BLOCK_SAMPLES-1-n];
    end

endmodule
