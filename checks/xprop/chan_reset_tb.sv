// ============================================================================
// chan_reset_tb.sv : partition control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module chan_reset_tb;

    localparam time PERIOD   = 7.8125ns;
    localparam int  IDLE     = 200;
    localparam int  RUNNING  = 400;
    localparam int  CODE     = 127;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        smp_valid = 1'b0;
    logic        smp_ready;
    logic        smp_epoch = 1'b0;
    logic        cfg_enable = 1'b0;
    logic        dump_valid;
    logic        dump_first;
    logic        dump_last;
    logic [31:0] dump_i;
    logic [31:0] dump_q;
    logic        sts_running;
    logic        sts_stall;
    logic        sts_epoch_skip;

    always #(PERIOD / 2) clk = ~clk;

    // Registers and memories start unknown, inputs never are
    ssc_chan u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .smp_i          (12'h3A5),
        .smp_q          (12'hC4B),
        .smp_epoch      (smp_epoch),
        .cfg_enable     (cfg_enable),
        .cfg_taps       (11'd64),
        .cfg_periods    (5'd1),
        .cfg_degree     (4'd7),
        .cfg_poly       (12'h003),
        .cfg_seed       (12'h001),
        .dump_valid     (dump_valid),
        .dump_first     (dump_first),
        .dump_last      (dump_last),
        .dump_i         (dump_i),
        .dump_q         (dump_q),
        .sts_running    (sts_running),
        .sts_stall      (sts_stall),
        .sts_epoch_skip (sts_epoch_skip),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (4'd0),
        .scan_out       ()
    );

    // Control outputs
    localparam int CONTROLS = 7;
    localparam string NAMES [CONTROLS] = '{"smp_ready", "dump_valid", "dump_first", "dump_last",
                                           "sts_running", "sts_stall", "sts_epoch_skip"};
    wire [CONTROLS-1:0] controls = {smp_ready, dump_valid, dump_first, dump_last,
                                    sts_running, sts_stall, sts_epoch_skip};

    bit checking = 1'b0;
    int samples_checked = 0;
    int unknown [CONTROLS];
    int first_unknown [CONTROLS];
    int data_unknown = 0;
    int dumps = 0;
    int accepted = 0;

    always @(negedge clk) begin
        if (checking) begin
            samples_checked++;
            for (int output_index = 0; output_index < CONTROLS; output_index++) begin
                if ($isunknown(controls[CONTROLS-1-output_index])) begin
                    if (unknown[output_index] == 0) first_unknown[output_index] = samples_checked;
                    unknown[output_index]++;
                end
            end
            if (dump_valid === 1'b1) begin
                dumps++;
                if ($isunknown({dump_i, dump_q})) data_unknown++;
            end
        end
    end

    // Epoch on the first sample of each code period
    always @(posedge clk) begin
        if (smp_valid && smp_ready === 1'b1) accepted <= accepted + 1;
    end
    always_comb smp_epoch = smp_valid && (accepted % CODE == 0);

    initial begin
        foreach (unknown[output_index]) begin
            unknown[output_index] = 0;
            first_unknown[output_index] = 0;
        end

        // Minimum reset with the clock running, asserted before the first edge
        #1ns rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #1ns rst_n = 1'b1;
        checking = 1'b1;

        repeat (IDLE) @(posedge clk);
        #1ns;
        cfg_enable = 1'b1;
        smp_valid  = 1'b1;
        repeat (RUNNING) @(posedge clk);
        @(negedge clk);
        checking = 1'b0;

        report();
        $finish;
    end

    task automatic report();
        int failures = 0;
        for (int output_index = 0; output_index < CONTROLS; output_index++) begin
            if (unknown[output_index] != 0) begin
                failures++;
                $display("XPROP %s unknown in %0d of %0d samples, first at sample %0d",
                         NAMES[output_index], unknown[output_index], samples_checked,
                         first_unknown[output_index]);
            end else begin
                $display("XPROP %s known in all %0d samples", NAMES[output_index], samples_checked);
            end
        end
        $display("XPROP note: dump_i and dump_q are data and not judged: %0d dumps seen, %0d with unknown bits",
                 dumps, data_unknown);
        $display("XPROP note: %0d samples accepted, sts_running %b at the end", accepted, sts_running);
        if (failures != 0) begin
            $error("XPROP FAIL: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
        end else begin
            $display("XPROP PASS: %0d control outputs known over %0d clk cycles after reset",
                     CONTROLS, samples_checked);
        end
    endtask

endmodule
