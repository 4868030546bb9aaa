// ============================================================================
// top_shift_tb.sv : scan shift of the stitched top and partitions
// ============================================================================

`timescale 1ns/1ps

module top_shift_tb;

    localparam time PERIOD = 40ns;

    // Both clocks shift at the same rate and phase. Each chain stays on one
    // clock, so the phase between them does not matter.
    logic        clk = 1'b0;
    logic [23:0] scan_in;
    wire  [23:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;

    lokrum_ssc u_dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .pclk        (clk),
        .presetn     (1'b1),
        .smp0_valid  (1'b0),
        .smp0_ready  (),
        .smp0_i      (12'd0),
        .smp0_q      (12'd0),
        .smp0_epoch  (1'b0),
        .smp1_valid  (1'b0),
        .smp1_ready  (),
        .smp1_i      (12'd0),
        .smp1_q      (12'd0),
        .smp1_epoch  (1'b0),
        .smp2_valid  (1'b0),
        .smp2_ready  (),
        .smp2_i      (12'd0),
        .smp2_q      (12'd0),
        .smp2_epoch  (1'b0),
        .smp3_valid  (1'b0),
        .smp3_ready  (),
        .smp3_i      (12'd0),
        .smp3_q      (12'd0),
        .smp3_epoch  (1'b0),
        .axis_tvalid (),
        .axis_tready (1'b0),
        .axis_tdata  (),
        .axis_tlast  (),
        .axis_tid    (),
        .axis_tdest  (),
        .axis_tuser  (),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (),
        .apb_pready  (),
        .apb_pslverr (),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    scan_shifter #(.CHAINS(24)) u_shifter (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
