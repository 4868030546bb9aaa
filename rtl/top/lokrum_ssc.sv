// ============================================================================
// lokrum_ssc.sv : Lokrum-SSC correlator top level
// ============================================================================

module lokrum_ssc (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         smp0_valid,
    output logic         smp0_ready,
    input  logic [11:0]  smp0_i,
    input  logic [11:0]  smp0_q,
    input  logic         smp0_epoch,
    input  logic         smp1_valid,
    output logic         smp1_ready,
    input  logic [11:0]  smp1_i,
    input  logic [11:0]  smp1_q,
    input  logic         smp1_epoch,
    input  logic         smp2_valid,
    output logic         smp2_ready,
    input  logic [11:0]  smp2_i,
    input  logic [11:0]  smp2_q,
    input  logic         smp2_epoch,
    input  logic         smp3_valid,
    output logic         smp3_ready,
    input  logic [11:0]  smp3_i,
    input  logic [11:0]  smp3_q,
    input  logic         smp3_epoch,
    output logic         axis_tvalid,
    input  logic         axis_tready,
    output logic [127:0] axis_tdata,
    output logic         axis_tlast,
    output logic [1:0]   axis_tid,
    output logic [1:0]   axis_tdest,
    output logic [31:0]  axis_tuser,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [23:0]  scan_in,
    output logic [23:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets and test
    // ------------------------------------------------------------------------

    logic       core_rst_n;
    logic [3:0] chan_rst_n;
    logic [3:0] receiver_rst_n;
    logic       apb_rst_n;
    logic       test_enable;
    logic       unused_scan_in;

    reset_control u_reset (
        .clk            (clk),
        .rst_n          (rst_n),
        .pclk           (pclk),
        .presetn        (presetn),
        .test_mode      (test_mode),
        .core_rst_n     (core_rst_n),
        .chan_rst_n     (chan_rst_n),
        .receiver_rst_n (receiver_rst_n),
        .apb_rst_n      (apb_rst_n)
    );

    // Gates are held open in shift alone, so that a capture clocks only the
    // groups whose condition is true. test_mode bypasses the resets only.
    assign test_enable = scan_en;

    // The top's own chains are stitched in the layout, which also connects
    // scan_in[7:0] and scan_out[7:0]
    assign unused_scan_in = ^scan_in[7:0];
    assign scan_out[7:0]  = 8'd0;

    // ------------------------------------------------------------------------
    // Registers and crossings
    // ------------------------------------------------------------------------

    logic [3:0]       cfg_enable;
    logic [3:0]       capture;
    logic [3:0][10:0] cfg_taps;
    logic [3:0][4:0]  cfg_periods;
    logic [3:0][3:0]  cfg_degree;
    logic [3:0][11:0] cfg_poly;
    logic [3:0][11:0] cfg_seed;
    logic [3:0][4:0]  cfg_dshift;
    logic [3:0][4:0]  cfg_pshift;
    logic [3:0][4:0]  cfg_fshift;
    logic [3:0][15:0] cfg_threshold;
    logic [3:0]       sts_running;
    logic [3:0]       sts_stall;
    logic [3:0]       sts_epoch_skip;
    logic [3:0]       dump_start;
    logic [3:0]       frame_skip;
    logic [8:0]       drop;
    logic [3:0]       busy;

    apb_registers u_apb (
        .pclk           (pclk),
        .apb_rst_n      (apb_rst_n),
        .test_enable    (test_enable),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .sts_running    (sts_running),
        .sts_stall      (sts_stall),
        .sts_epoch_skip (sts_epoch_skip),
        .dump_start     (dump_start),
        .frame_skip     (frame_skip),
        .drop           (drop),
        .busy           (busy),
        .cfg_enable     (cfg_enable),
        .capture        (capture),
        .cfg_taps       (cfg_taps),
        .cfg_periods    (cfg_periods),
        .cfg_degree     (cfg_degree),
        .cfg_poly       (cfg_poly),
        .cfg_seed       (cfg_seed),
        .cfg_dshift     (cfg_dshift),
        .cfg_pshift     (cfg_pshift),
        .cfg_fshift     (cfg_fshift),
        .cfg_threshold  (cfg_threshold)
    );

    // ------------------------------------------------------------------------
    // Partitions
    // ------------------------------------------------------------------------

    logic [3:0]       dump_valid;
    logic [3:0]       dump_first;
    logic [3:0]       dump_last;
    logic [3:0][31:0] dump_i;
    logic [3:0][31:0] dump_q;

    ssc_chan u_chan0 (
        .clk            (clk),
        .rst_n          (chan_rst_n[0]),
        .smp_valid      (smp0_valid),
        .smp_ready      (smp0_ready),
        .smp_i          (smp0_i),
        .smp_q          (smp0_q),
        .smp_epoch      (smp0_epoch),
        .cfg_enable     (cfg_enable[0]),
        .cfg_taps       (cfg_taps[0]),
        .cfg_periods    (cfg_periods[0]),
        .cfg_degree     (cfg_degree[0]),
        .cfg_poly       (cfg_poly[0]),
        .cfg_seed       (cfg_seed[0]),
        .dump_valid     (dump_valid[0]),
        .dump_first     (dump_first[0]),
        .dump_last      (dump_last[0]),
        .dump_i         (dump_i[0]),
        .dump_q         (dump_q[0]),
        .sts_running    (sts_running[0]),
        .sts_stall      (sts_stall[0]),
        .sts_epoch_skip (sts_epoch_skip[0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8])
    );

    ssc_chan u_chan1 (
        .clk            (clk),
        .rst_n          (chan_rst_n[1]),
        .smp_valid      (smp1_valid),
        .smp_ready      (smp1_ready),
        .smp_i          (smp1_i),
        .smp_q          (smp1_q),
        .smp_epoch      (smp1_epoch),
        .cfg_enable     (cfg_enable[1]),
        .cfg_taps       (cfg_taps[1]),
        .cfg_periods    (cfg_periods[1]),
        .cfg_degree     (cfg_degree[1]),
        .cfg_poly       (cfg_poly[1]),
        .cfg_seed       (cfg_seed[1]),
        .dump_valid     (dump_valid[1]),
        .dump_first     (dump_first[1]),
        .dump_last      (dump_last[1]),
        .dump_i         (dump_i[1]),
        .dump_q         (dump_q[1]),
        .sts_running    (sts_running[1]),
        .sts_stall      (sts_stall[1]),
        .sts_epoch_skip (sts_epoch_skip[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12])
    );

    ssc_chan u_chan2 (
        .clk            (clk),
        .rst_n          (chan_rst_n[2]),
        .smp_valid      (smp2_valid),
        .smp_ready      (smp2_ready),
        .smp_i          (smp2_i),
        .smp_q          (smp2_q),
        .smp_epoch      (smp2_epoch),
        .cfg_enable     (cfg_enable[2]),
        .cfg_taps       (cfg_taps[2]),
        .cfg_periods    (cfg_periods[2]),
        .cfg_degree     (cfg_degree[2]),
        .cfg_poly       (cfg_poly[2]),
        .cfg_seed       (cfg_seed[2]),
        .dump_valid     (dump_valid[2]),
        .dump_first     (dump_first[2]),
        .dump_last      (dump_last[2]),
        .dump_i         (dump_i[2]),
        .dump_q         (dump_q[2]),
        .sts_running    (sts_running[2]),
        .sts_stall      (sts_stall[2]),
        .sts_epoch_skip (sts_epoch_skip[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[19:16]),
        .scan_out       (scan_out[19:16])
    );

    ssc_chan u_chan3 (
        .clk            (clk),
        .rst_n          (chan_rst_n[3]),
        .smp_valid      (smp3_valid),
        .smp_ready      (smp3_ready),
        .smp_i          (smp3_i),
        .smp_q          (smp3_q),
        .smp_epoch      (smp3_epoch),
        .cfg_enable     (cfg_enable[3]),
        .cfg_taps       (cfg_taps[3]),
        .cfg_periods    (cfg_periods[3]),
        .cfg_degree     (cfg_degree[3]),
        .cfg_poly       (cfg_poly[3]),
        .cfg_seed       (cfg_seed[3]),
        .dump_valid     (dump_valid[3]),
        .dump_first     (dump_first[3]),
        .dump_last      (dump_last[3]),
        .dump_i         (dump_i[3]),
        .dump_q         (dump_q[3]),
        .sts_running    (sts_running[3]),
        .sts_stall      (sts_stall[3]),
        .sts_epoch_skip (sts_epoch_skip[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[23:20]),
        .scan_out       (scan_out[23:20])
    );

    // ------------------------------------------------------------------------
    // Per-channel data path
    // ------------------------------------------------------------------------

    logic [3:0]         word_valid;
    logic [3:0]         word_first;
    logic [3:0]         word_last;
    logic [3:0][15:0]   word_i;
    logic [3:0][15:0]   word_q;
    logic [3:0][9:0]    window;
    logic [3:0]         profile_valid;
    logic [3:0]         profile_first;
    logic [3:0]         profile_last;
    logic [3:0][142:0]  profile_payload;
    logic [3:0]         mode_valid;
    logic [3:0]         mode_first;
    logic [3:0]         mode_last;
    logic [3:0][111:0]  mode_payload;
    logic [3:0]         receiver_busy;
    logic [3:0]         profile_busy;
    logic [3:0]         mode_busy;

    for (genvar c = 0; c < 4; c++) begin : g_channel
        logic        power_valid;
        logic        power_first;
        logic        power_last;
        logic [15:0] power_value;
        logic [9:0]  power_tap;

        dump_receiver u_receiver (
            .clk         (clk),
            .rst_n       (receiver_rst_n[c]),
            .test_enable (test_enable),
            .capture     (capture[c]),
            .cfg_dshift  (cfg_dshift[c]),
            .dump_valid  (dump_valid[c]),
            .dump_first  (dump_first[c]),
            .dump_last   (dump_last[c]),
            .dump_i      (dump_i[c]),
            .dump_q      (dump_q[c]),
            .word_valid  (word_valid[c]),
            .word_first  (word_first[c]),
            .word_last   (word_last[c]),
            .word_i      (word_i[c]),
            .word_q      (word_q[c]),
            .dump_start  (dump_start[c]),
            .busy        (receiver_busy[c])
        );

        profile_power u_profile (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .test_enable  (test_enable),
            .capture      (capture[c]),
            .cfg_pshift   (cfg_pshift[c]),
            .word_valid   (word_valid[c]),
            .word_first   (word_first[c]),
            .word_last    (word_last[c]),
            .word_i       (word_i[c]),
            .word_q       (word_q[c]),
            .power_valid  (power_valid),
            .power_first  (power_first),
            .power_last   (power_last),
            .power_value  (power_value),
            .power_tap    (power_tap),
            .beat_valid   (profile_valid[c]),
            .beat_first   (profile_first[c]),
            .beat_last    (profile_last[c]),
            .beat_payload (profile_payload[c]),
            .busy         (profile_busy[c])
        );

        mode_tracker u_modes (
            .clk            (clk),
            .rst_n          (core_rst_n),
            .test_enable    (test_enable),
            .capture        (capture[c]),
            .cfg_threshold  (cfg_threshold[c]),
            .cfg_taps       (cfg_taps[c]),
            .cfg_degree     (cfg_degree[c]),
            .power_valid    (power_valid),
            .power_first    (power_first),
            .power_last     (power_last),
            .power_value    (power_value),
            .power_tap      (power_tap),
            .window         (window[c]),
            .report_valid   (mode_valid[c]),
            .report_first   (mode_first[c]),
            .report_last    (mode_last[c]),
            .report_payload (mode_payload[c]),
            .busy           (mode_busy[c])
        );
    end

    // ------------------------------------------------------------------------
    // Corner turn, FFT and map
    // ------------------------------------------------------------------------

    logic [3:0]         frame_ready;
    logic [3:0][9:0]    frame_window;
    logic               read_enable;
    logic [1:0]         read_channel;
    logic               read_macro;
    logic [8:0]         read_address;
    logic               read_done;
    logic [63:0]        read_data;
    logic [3:0]         corner_busy;
    logic               fft_a_valid;
    logic [1:0]         fft_a_channel;
    logic               fft_valid;
    logic [1:0]         fft_channel;
    logic [9:0]         fft_window;
    logic [4:0]         fft_pair;
    logic [4:0]         fft_bin;
    logic signed [15:0] fft_a_re;
    logic signed [15:0] fft_a_im;
    logic signed [15:0] fft_b_re;
    logic signed [15:0] fft_b_im;
    logic [3:0]         fft_busy;
    logic               map_valid;
    logic               map_first;
    logic               map_last;
    logic [155:0]       map_payload;
    logic [3:0]         map_busy;
    logic [3:0]         report_busy;

    corner_turn u_corner_turn (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_enable  (test_enable),
        .capture      (capture),
        .word_valid   (word_valid),
        .word_first   (word_first),
        .word_last    (word_last),
        .word_i       (word_i),
        .word_q       (word_q),
        .window       (window),
        .frame_ready  (frame_ready),
        .frame_window (frame_window),
        .frame_skip   (frame_skip),
        .read_enable  (read_enable),
        .read_channel (read_channel),
        .read_macro   (read_macro),
        .read_address (read_address),
        .read_done    (read_done),
        .read_data    (read_data),
        .busy         (corner_busy)
    );

    doppler_fft u_fft (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_enable  (test_enable),
        .frame_ready  (frame_ready),
        .frame_window (frame_window),
        .read_enable  (read_enable),
        .read_channel (read_channel),
        .read_macro   (read_macro),
        .read_address (read_address),
        .read_done    (read_done),
        .read_data    (read_data),
        .a_valid      (fft_a_valid),
        .a_channel    (fft_a_channel),
        .out_valid    (fft_valid),
        .out_channel  (fft_channel),
        .out_window   (fft_window),
        .out_pair     (fft_pair),
        .out_bin      (fft_bin),
        .out_a_re     (fft_a_re),
        .out_a_im     (fft_a_im),
        .out_b_re     (fft_b_re),
        .out_b_im     (fft_b_im),
        .busy         (fft_busy)
    );

    bin_power u_bin_power (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_enable  (test_enable),
        .capture      (capture),
        .cfg_fshift   (cfg_fshift),
        .in_a_valid   (fft_a_valid),
        .in_a_channel (fft_a_channel),
        .in_valid     (fft_valid),
        .in_channel   (fft_channel),
        .in_window    (fft_window),
        .in_pair      (fft_pair),
        .in_bin       (fft_bin),
        .in_a_re      (fft_a_re),
        .in_a_im      (fft_a_im),
        .in_b_re      (fft_b_re),
        .in_b_im      (fft_b_im),
        .beat_valid   (map_valid),
        .beat_first   (map_first),
        .beat_last    (map_last),
        .beat_payload (map_payload),
        .busy         (map_busy)
    );

    // ------------------------------------------------------------------------
    // Result stream
    // ------------------------------------------------------------------------

    report_tx u_report (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_enable     (test_enable),
        .profile_valid   (profile_valid),
        .profile_first   (profile_first),
        .profile_last    (profile_last),
        .profile_payload (profile_payload),
        .mode_valid      (mode_valid),
        .mode_first      (mode_first),
        .mode_last       (mode_last),
        .mode_payload    (mode_payload),
        .map_valid       (map_valid),
        .map_first       (map_first),
        .map_last        (map_last),
        .map_payload     (map_payload),
        .axis_tvalid     (axis_tvalid),
        .axis_tready     (axis_tready),
        .axis_tdata      (axis_tdata),
        .axis_tlast      (axis_tlast),
        .axis_tid        (axis_tid),
        .axis_tdest      (axis_tdest),
        .axis_tuser      (axis_tuser),
        .drop            (drop),
        .busy            (report_busy)
    );

    // Work of a channel's previous run that holds back its next capture
    assign busy = receiver_busy
                | profile_busy
                | mode_busy
                | corner_busy
                | fft_busy
                | map_busy
                | report_busy;

endmodule
