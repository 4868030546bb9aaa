// ============================================================================
// chan_capture_tb.sv : scan capture of the partition's final netlist
// ============================================================================

`timescale 1ns/1ps

module chan_capture_tb;

    logic [0:0] clocks;
    logic       scan_en;
    logic [3:0] scan_in;
    wire  [3:0] scan_out;

    // Test mode, resets off, every functional input held
    ssc_chan u_dut (
        .clk            (clocks[0]),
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
        .scan_en        (scan_en),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scan_capture #(.CHAINS(4), .CLOCKS(1)) u_capture (
        .clocks  (clocks),
        .scan_en (scan_en),
        .scan_in (scan_in)
    );

endmodule
