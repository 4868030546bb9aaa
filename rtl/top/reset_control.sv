// ============================================================================
// reset_control.sv : reset synchronizers and partition reset pipeline
// ============================================================================

module reset_control (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       pclk,
    input  logic       presetn,
    input  logic       test_mode,
    output logic       core_rst_n,
    output logic [3:0] chan_rst_n,
    output logic [3:0] receiver_rst_n,
    output logic       apb_rst_n
);

    logic       core_meta;
    logic       core_sync;
    logic       core_stage;
    logic [3:0] chan_stage;
    logic [3:0] receiver_stage;
    logic       apb_meta;
    logic       apb_sync;

    // Core synchronizer and release stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_meta <= 1'b0;
            core_sync <= 1'b0;
        end else begin
            core_meta <= 1'b1;
            core_sync <= core_meta;
        end
    end

    // The top, the four partitions and the four dump receivers leave reset at
    // the same edge. Each has a release flop of its own, placed beside its
    // logic, so that every reset tree starts near its loads and the long wires
    // carry only the synchronized level from core_sync.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_stage     <= 1'b0;
            chan_stage     <= 4'b0;
            receiver_stage <= 4'b0;
        end else begin
            core_stage     <= core_sync;
            chan_stage     <= {4{core_sync}};
            receiver_stage <= {4{core_sync}};
        end
    end

    // APB synchronizer
    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            apb_meta <= 1'b0;
            apb_sync <= 1'b0;
        end else begin
            apb_meta <= 1'b1;
            apb_sync <= apb_meta;
        end
    end

    // Test bypass. Written as an OR with the release stage, which the reset
    // itself clears, so each reset pin sees one gate and never a choice.
    assign core_rst_n     = core_stage | (test_mode & rst_n);
    assign chan_rst_n     = chan_stage | {4{test_mode & rst_n}};
    assign receiver_rst_n = receiver_stage | {4{test_mode & rst_n}};
    assign apb_rst_n      = apb_sync | (test_mode & presetn);

endmodule
