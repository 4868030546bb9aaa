// ============================================================================
// top_capture_tb.sv : scan capture of the top and partitions' final netlists
// ============================================================================

`timescale 1ns/1ps

module top_capture_tb;

    // clk is clocks[0] and pclk clocks[1], as the gate list orders them.
    logic [1:0]  clocks;
    logic        scan_en;
    logic [23:0] scan_in;
    wire  [23:0] scan_out;

    // A write to channel 0's CODE register stays in its access phase, so
    // that gate's condition follows the loaded write_pending flop and the
    // other pclk gates stay closed.
    localparam logic [11:0] WRITE_ADDRESS = 12'h108;
    localparam logic [31:0] WRITE_DATA    = 32'h0a5c_3e7b;

    lokrum_ssc u_dut (
        .clk         (clocks[0]),
        .rst_n       (1'b1),
        .pclk        (clocks[1]),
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
        .apb_psel    (1'b1),
        .apb_penable (1'b1),
        .apb_pwrite  (1'b1),
        .apb_paddr   (WRITE_ADDRESS),
        .apb_pwdata  (WRITE_DATA),
        .apb_prdata  (),
        .apb_pready  (),
        .apb_pslverr (),
        .scan_en     (scan_en),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    scan_capture #(.CHAINS(24), .CLOCKS(2)) u_capture (
        .clocks  (clocks),
        .scan_en (scan_en),
        .scan_in (scan_in)
    );

endmodule
