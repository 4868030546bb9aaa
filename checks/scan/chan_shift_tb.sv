// ============================================================================
// chan_shift_tb.sv : scan shift of the stitched partition
// ============================================================================

`timescale 1ns/1ps

module chan_shift_tb;

    localparam time PERIOD = 40ns;

    logic       clk = 1'b0;
    logic [3:0] scan_in;
    wire  [3:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;

    // Shift mode, every functional input held
    ssc_chan u_dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .smp_valid      (1'b0),
        .smp_ready      (),
        .smp_i          (12'd0),
        .smp_q          (12'd0),
        .smp_epoch      (1'b0),
        .cfg_enable     (1'b0),
        .cfg_taps       (11'd0),
        .cfg_periods    (5'd0),
        .cfg_degree     (4'd0),
        .cfg_poly       (12'd0),
        .cfg_seed       (12'd0),
        .dump_valid     (),
        .dump_first     (),
        .dump_last      (),
        .dump_i         (),
        .dump_q         (),
        .sts_running    (),
        .sts_stall      (),
        .sts_epoch_skip (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scan_shifter #(.CHAINS(4)) u_shifter (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
