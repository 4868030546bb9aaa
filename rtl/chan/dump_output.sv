// ============================================================================
// dump_output.sv : dump word register and flags
// ============================================================================

module dump_output (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             dump_next,
    input  logic             dump_next_first,
    input  logic             dump_next_last,
    input  logic             dump_bank,
    input  logic [1:0][63:0] bank_sum,
    output logic             dump_valid,
    output logic             dump_first,
    output logic             dump_last,
    output logic [31:0]      dump_i,
    output logic [31:0]      dump_q
);

    logic        output_clk;
    logic [63:0] word;

    // Bank choice merged into the output register
    assign word = dump_bank ? bank_sum[1] : bank_sum[0];

    // Loads the burst and the zeros after it
    clock_gate u_gate (
        .clk         (clk),
        .enable      (dump_next | dump_valid),
        .test_enable (test_enable),
        .gclk        (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_valid <= 1'b0;
            dump_first <= 1'b0;
            dump_last  <= 1'b0;
            dump_i     <= '0;
            dump_q     <= '0;
        end else begin
            dump_valid <= dump_next;
            dump_first <= dump_next & dump_next_first;
            dump_last  <= dump_next & dump_next_last;
            dump_i     <= dump_next ? word[63:32] : 32'd0;
            dump_q     <= dump_next ? word[31:0] : 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    // The dump receivers at the top gate their capture registers on the dump
    // stream and hold the last value, so the words must be zero between
    // bursts.

    // D1: G(~dump_valid -> (dump_i = 0 & dump_q = 0))
    dump_idle_zero : assert property (
        @(posedge clk) disable iff (!rst_n)
        !dump_valid |-> (dump_i == 32'd0 && dump_q == 32'd0)
    );

endmodule
