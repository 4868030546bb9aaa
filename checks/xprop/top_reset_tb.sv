// ============================================================================
// top_reset_tb.sv : top control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module top_reset_tb;

    localparam time PERIOD      = 7.8125ns;
    localparam time APB_PERIOD  = 20ns;
    localparam int  IDLE        = 200;
    localparam int  RUNNING     = 400;
    localparam int  CODE        = 127;
    localparam int  ENABLE      = 12'h004;
    localparam int  RUNNING_REG = 12'h008;
    localparam int  TAPS        = 12'h100;
    localparam int  BLOCK       = 12'h020;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b1;
    logic         presetn = 1'b1;
    logic [3:0]   smp_valid = '0;
    logic [3:0]   smp_ready;
    logic [3:0]   smp_epoch;
    logic         axis_tvalid;
    logic [127:0] axis_tdata;
    logic         axis_tlast;
    logic [1:0]   axis_tid;
    logic [1:0]   axis_tdest;
    logic [31:0]  axis_tuser;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;

    always #(PERIOD / 2) clk = ~clk;
    always #(APB_PERIOD / 2) pclk = ~pclk;

    // Registers and memories start unknown, inputs never are
    lokrum_ssc u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .smp0_valid  (smp_valid[0]),
        .smp0_ready  (smp_ready[0]),
        .smp0_i      (12'h3A5),
        .smp0_q      (12'hC4B),
        .smp0_epoch  (smp_epoch[0]),
        .smp1_valid  (smp_valid[1]),
        .smp1_ready  (smp_ready[1]),
        .smp1_i      (12'h15C),
        .smp1_q      (12'hE02),
        .smp1_epoch  (smp_epoch[1]),
        .smp2_valid  (smp_valid[2]),
        .smp2_ready  (smp_ready[2]),
        .smp2_i      (12'h7F0),
        .smp2_q      (12'h80F),
        .smp2_epoch  (smp_epoch[2]),
        .smp3_valid  (smp_valid[3]),
        .smp3_ready  (smp_ready[3]),
        .smp3_i      (12'h001),
        .smp3_q      (12'hFFF),
        .smp3_epoch  (smp_epoch[3]),
        .axis_tvalid (axis_tvalid),
        .axis_tready (1'b1),
        .axis_tdata  (axis_tdata),
        .axis_tlast  (axis_tlast),
        .axis_tid    (axis_tid),
        .axis_tdest  (axis_tdest),
        .axis_tuser  (axis_tuser),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (24'd0),
        .scan_out    ()
    );

    // Control outputs, each read at the falling edge of its own clock
    localparam int CONTROLS = 8;
    localparam string NAMES [CONTROLS] = '{"smp0_ready", "smp1_ready", "smp2_ready", "smp3_ready",
                                           "axis_tvalid", "axis_tlast", "apb_pready", "apb_pslverr"};
    wire [CONTROLS-1:0] controls = {apb_pslverr, apb_pready, axis_tlast, axis_tvalid, smp_ready};

    bit core_checking = 1'b0;
    bit apb_checking = 1'b0;
    int core_samples = 0;
    int apb_samples = 0;
    int unknown [CONTROLS];
    int first_unknown [CONTROLS];
    int beats = 0;
    int beats_unknown = 0;
    int last_unknown_valid = 0;
    int reads = 0;
    int reads_unknown = 0;
    int accepted [4];

    function automatic void judge(int first, int last, int sample);
        for (int output_index = first; output_index <= last; output_index++) begin
            if ($isunknown(controls[output_index])) begin
                if (unknown[output_index] == 0) first_unknown[output_index] = sample;
                unknown[output_index]++;
            end
        end
    endfunction

    always @(negedge clk) begin
        if (core_checking) begin
            core_samples++;
            judge(0, 5, core_samples);
            if (axis_tvalid === 1'b1) begin
                beats++;
                if ($isunknown({axis_tdata, axis_tid, axis_tdest, axis_tuser})) beats_unknown++;
                if ($isunknown(axis_tlast)) last_unknown_valid++;
            end
        end
    end

    always @(negedge pclk) begin
        if (apb_checking) begin
            apb_samples++;
            judge(6, 7, apb_samples);
            if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
                reads++;
                if ($isunknown(apb_prdata)) reads_unknown++;
            end
        end
    end

    // Epoch on the first sample of each code period, per channel
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
        always @(posedge clk) begin
            if (smp_valid[channel] && smp_ready[channel] === 1'b1) begin
                accepted[channel] <= accepted[channel] + 1;
            end
        end
        assign smp_epoch[channel] = smp_valid[channel] && (accepted[channel] % CODE == 0);
    end

    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
        @(posedge pclk);
        #1ns;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = data;
        @(posedge pclk);
        #1ns;
        apb_penable = 1'b1;
        do @(posedge pclk); while (apb_pready !== 1'b1);
        #1ns;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
    endtask

    // Minimum resets with the clocks running, asserted before the first edges
    initial begin
        #1ns rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #1ns rst_n = 1'b1;
        core_checking = 1'b1;
    end

    initial begin
        #1ns presetn = 1'b0;
        repeat (2) @(posedge pclk);
        #1ns presetn = 1'b1;
        apb_checking = 1'b1;
    end

    initial begin
        foreach (unknown[output_index]) begin
            unknown[output_index] = 0;
            first_unknown[output_index] = 0;
        end
        foreach (accepted[channel]) accepted[channel] = 0;

        // Short sweeps, so that reports reach the stream
        repeat (IDLE) @(posedge clk);
        for (int channel = 0; channel < 4; channel++) begin
            apb_transfer(1'b1, 12'(TAPS + BLOCK * channel), 32'd64);
        end
        apb_transfer(1'b1, ENABLE, 32'hF);
        #1ns smp_valid = '1;
        repeat (RUNNING) @(posedge clk);
        apb_transfer(1'b0, ENABLE, 32'd0);
        apb_transfer(1'b0, RUNNING_REG, 32'd0);
        @(negedge clk);
        core_checking = 1'b0;
        apb_checking = 1'b0;

        report();
        $finish;
    end

    task automatic report();
        int failures = 0;
        for (int output_index = 0; output_index < CONTROLS; output_index++) begin
            int samples = output_index < 6 ? core_samples : apb_samples;
            if (unknown[output_index] != 0) begin
                failures++;
                $display("XPROP %s unknown in %0d of %0d samples, first at sample %0d",
                         NAMES[output_index], unknown[output_index], samples, first_unknown[output_index]);
            end else begin
                $display("XPROP %s known in all %0d samples", NAMES[output_index], samples);
            end
        end
        $display("XPROP note: axis_tdata, tid, tdest and tuser are data and not judged: %0d beats, %0d with unknown bits",
                 beats, beats_unknown);
        $display("XPROP note: axis_tlast unknown in %0d beats with axis_tvalid high", last_unknown_valid);
        $display("XPROP note: apb_prdata is data and not judged: %0d reads, %0d with unknown bits",
                 reads, reads_unknown);
        $display("XPROP note: samples accepted per channel %0d %0d %0d %0d",
                 accepted[0], accepted[1], accepted[2], accepted[3]);
        if (failures != 0) begin
            $error("XPROP FAIL: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
        end else begin
            $display("XPROP PASS: %0d control outputs known over %0d clk and %0d pclk cycles after reset",
                     CONTROLS, core_samples, apb_samples);
        end
    endtask

endmodule
