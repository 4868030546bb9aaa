// ============================================================================
// ssc_chan.sv : channel correlator partition
// ============================================================================

module ssc_chan #(
    parameter int BLOCK_SAMPLES = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [11:0] smp_i,
    input  logic [11:0] smp_q,
    input  logic        smp_epoch,
    input  logic        cfg_enable,
    input  logic [10:0] cfg_taps,
    input  logic [4:0]  cfg_periods,
    input  logic [3:0]  cfg_degree,
    input  logic [11:0] cfg_poly,
    input  logic [11:0] cfg_seed,
    output logic        dump_valid,
    output logic        dump_first,
    output logic        dump_last,
    output logic [31:0] dump_i,
    output logic [31:0] dump_q,
    output logic        sts_running,
    output logic        sts_stall,
    output logic        sts_epoch_skip,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    localparam int INDEX_BITS = $clog2(BLOCK_SAMPLES);
    localparam int SUM_WIDTH  = $clog2(BLOCK_SAMPLES * 2048 + 1) + 1;

    logic                                 test_enable;
    logic                                 unused_test_mode;
    logic                                 capture;
    logic                                 run_enabled;
    logic                                 strobe;
    logic                                 window_shift;
    logic                                 odd_edge;
    logic                                 store;
    logic                                 store_first;
    logic                                 restart;
    logic                                 block_full;
    logic [BLOCK_SAMPLES-1:0][23:0]       samples;
    logic [INDEX_BITS-1:0]                epoch_index;
    logic                                 opening;
    logic                                 interval_dump;
    logic [BLOCK_SAMPLES-1:0]             chips;
    logic [11:0]                          start_state;
    logic                                 start_half;
    logic [11:0]                          code_mask;
    logic [11:0]                          code_poly;
    logic [11:0]                          code_msb;
    logic [BLOCK_SAMPLES-1:0]             signs;
    logic [BLOCK_SAMPLES-1:0][23:0]       block;
    logic [BLOCK_SAMPLES-1:0]             block_early;
    logic                                 block_opening;
    logic                                 block_dump;
    logic                                 tap_valid;
    logic                                 stage1_valid;
    logic                                 stage2_valid;
    logic                                 stage2_dump;
    logic [SUM_WIDTH-1:0]                 addend_i;
    logic [SUM_WIDTH-1:0]                 addend_q;
    logic [SUM_WIDTH-1:0]                 post_i;
    logic [SUM_WIDTH-1:0]                 post_q;
    logic [1:0]                           read_request;
    logic [8:0]                           read_row;
    logic [1:0]                           write_request;
    logic [8:0]                           write_row;
    logic [1:0]                           read_load;
    logic [1:0]                           write_load;
    logic                                 write_fresh;
    logic                                 dump_next;
    logic                                 dump_next_first;
    logic                                 dump_next_last;
    logic                                 dump_bank;
    logic [1:0][63:0]                     bank_sum;

    // Gates are held open in shift alone. test_mode has no load here, since
    // the partition has no reset synchronizer, and stays in the port list.
    assign test_enable = scan_en;
    assign unused_test_mode = test_mode;

    // Chains are stitched in the layout
    assign scan_out = '0;

    chan_input #(
        .BLOCK_SAMPLES (BLOCK_SAMPLES)
    ) u_input (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_epoch      (smp_epoch),
        .cfg_periods    (cfg_periods),
        .capture        (capture),
        .run_enabled    (run_enabled),
        .strobe         (strobe),
        .sts_running    (sts_running),
        .store          (store),
        .store_first    (store_first),
        .restart        (restart),
        .block_full     (block_full),
        .samples        (samples),
        .epoch_index    (epoch_index),
        .opening        (opening),
        .interval_dump  (interval_dump),
        .sts_stall      (sts_stall),
        .sts_epoch_skip (sts_epoch_skip)
    );

    code_generator #(
        .BLOCK_SAMPLES (BLOCK_SAMPLES)
    ) u_code (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .capture     (capture),
        .cfg_degree  (cfg_degree),
        .cfg_poly    (cfg_poly),
        .cfg_seed    (cfg_seed),
        .store       (store),
        .store_first (store_first),
        .restart     (restart),
        .chips       (chips),
        .start_state (start_state),
        .start_half  (start_half),
        .code_mask   (code_mask),
        .code_poly   (code_poly),
        .code_msb    (code_msb)
    );

    code_window #(
        .BLOCK_SAMPLES (BLOCK_SAMPLES)
    ) u_window (
        .clk         (clk),
        .test_enable (test_enable),
        .load        (strobe),
        .shift       (window_shift),
        .chips       (chips),
        .start_state (start_state),
        .start_half  (start_half),
        .code_mask   (code_mask),
        .code_poly   (code_poly),
        .code_msb    (code_msb),
        .signs       (signs)
    );

    block_register #(
        .BLOCK_SAMPLES (BLOCK_SAMPLES)
    ) u_block (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .load          (strobe),
        .samples       (samples),
        .epoch_index   (epoch_index),
        .opening       (opening),
        .interval_dump (interval_dump),
        .block         (block),
        .block_early   (block_early),
        .block_opening (block_opening),
        .block_dump    (block_dump)
    );

    sign_tree #(
        .BLOCK_SAMPLES (BLOCK_SAMPLES)
    ) u_tree (
        .clk          (clk),
        .test_enable  (test_enable),
        .block        (block),
        .block_early  (block_early),
        .signs        (signs),
        .tap_valid    (tap_valid),
        .stage1_valid (stage1_valid),
        .stage2_valid (stage2_valid),
        .select_pre   (stage2_dump),
        .addend_i     (addend_i),
        .addend_q     (addend_q),
        .post_i       (post_i),
        .post_q       (post_q)
    );

    sweep_sequencer u_sequencer (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (test_enable),
        .cfg_enable       (cfg_enable),
        .cfg_taps         (cfg_taps),
        .capture          (capture),
        .run_enabled      (run_enabled),
        .sts_running      (sts_running),
        .block_full       (block_full),
        .assembly_opening (opening),
        .assembly_dump    (interval_dump),
        .block_opening    (block_opening),
        .block_dump       (block_dump),
        .strobe           (strobe),
        .window_shift     (window_shift),
        .odd_edge         (odd_edge),
        .tap_valid        (tap_valid),
        .stage1_valid     (stage1_valid),
        .stage2_valid     (stage2_valid),
        .stage2_dump      (stage2_dump),
        .read_request     (read_request),
        .read_row         (read_row),
        .write_request    (write_request),
        .write_row        (write_row),
        .read_load        (read_load),
        .write_load       (write_load),
        .write_fresh      (write_fresh),
        .dump_next        (dump_next),
        .dump_next_first  (dump_next_first),
        .dump_next_last   (dump_next_last),
        .dump_bank        (dump_bank),
        .dump_valid       (dump_valid),
        .dump_first       (dump_first),
        .dump_last        (dump_last)
    );

    accumulator #(
        .SUM_WIDTH (SUM_WIDTH)
    ) u_accumulator (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .odd_edge      (odd_edge),
        .read_request  (read_request),
        .read_row      (read_row),
        .write_request (write_request),
        .write_row     (write_row),
        .read_load     (read_load),
        .write_load    (write_load),
        .write_fresh   (write_fresh),
        .addend_i      (addend_i),
        .addend_q      (addend_q),
        .post_i        (post_i),
        .post_q        (post_q),
        .bank_sum      (bank_sum)
    );

    dump_output u_output (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .dump_next       (dump_next),
        .dump_next_first (dump_next_first),
        .dump_next_last  (dump_next_last),
        .dump_bank       (dump_bank),
        .bank_sum        (bank_sum),
        .dump_valid      (dump_valid),
        .dump_first      (dump_first),
        .dump_last       (dump_last),
        .dump_i          (dump_i),
        .dump_q          (dump_q)
    );

endmodule
