// ============================================================================
// ssc_chan_tb.sv : self-checking testbench of the channel partition
// ============================================================================

// Inputs change and outputs are sampled at the falling edge of clk, so the
// value seen in cycle g is the one driven from rising edge g. A transfer at
// edge g is therefore known at the falling edge before it.

module ssc_chan_tb;

    // ------------------------------------------------------------------------
    // Case file layout
    // ------------------------------------------------------------------------

    localparam logic [63:0] MAGIC       = 64'h5353_4343_4841_4E01;
    localparam int          HEADER      = 8;
    localparam int          CASE_WORDS  = 1 << 18;
    localparam int          EVENT_RST   = 1;
    localparam int          EVENT_EN    = 2;
    localparam int          EVENT_CFG_A = 3;
    localparam int          EVENT_CFG_B = 4;
    localparam int          NEVER       = 32'hFFFF_FFFF;

    logic [63:0] case_mem [CASE_WORDS];

    int block_samples;
    int n_cycles;
    int n_events;
    int n_samples;
    int n_controls;
    int n_words;
    int flags;
    int event_base;
    int sample_base;
    int accept_base;
    int control_base;
    int word_base;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        smp_valid = 1'b0;
    logic        smp_ready;
    logic [11:0] smp_i = '0;
    logic [11:0] smp_q = '0;
    logic        smp_epoch = 1'b0;
    logic        cfg_enable = 1'b0;
    logic [10:0] cfg_taps = 11'd1024;
    logic [4:0]  cfg_periods = 5'd1;
    logic [3:0]  cfg_degree = 4'd7;
    logic [11:0] cfg_poly = 12'h003;
    logic [11:0] cfg_seed = 12'h001;
    logic        dump_valid;
    logic        dump_first;
    logic        dump_last;
    logic [31:0] dump_i;
    logic [31:0] dump_q;
    logic        sts_running;
    logic        sts_stall;
    logic        sts_epoch_skip;
    logic [3:0]  scan_out;

    ssc_chan dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_epoch      (smp_epoch),
        .cfg_enable     (cfg_enable),
        .cfg_taps       (cfg_taps),
        .cfg_periods    (cfg_periods),
        .cfg_degree     (cfg_degree),
        .cfg_poly       (cfg_poly),
        .cfg_seed       (cfg_seed),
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
        .scan_in        (4'b0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------------

    // Delays come from the period plusarg, so they are not constant.
    /* verilator lint_off ZERODLY */

    real period_ns = 7.8125;

    initial begin
        if ($value$plusargs("period_ns=%f", period_ns)) begin
        end
        forever #(period_ns * 1ns / 2.0) clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    int max_reports = 12;
    int mismatches = 0;
    int first_mismatch = -1;
    int max_latency = -1;
    int refused = 0;
    int burst_gaps = 0;
    bit in_burst = 1'b0;

    function automatic void report(int cycle, string text);
        if (mismatches < max_reports) $display("MISMATCH cycle %0d: %s", cycle, text);
        if (first_mismatch < 0) first_mismatch = cycle;
        mismatches++;
    endfunction

    // ------------------------------------------------------------------------
    // Case access
    // ------------------------------------------------------------------------

    function automatic int sample_offer(int index);
        return int'(case_mem[sample_base + index][63:36]);
    endfunction

    function automatic int expected_accept(int index);
        logic [63:0] word = case_mem[accept_base + index / 2];
        return (index % 2 != 0) ? int'(word[63:32]) : int'(word[31:0]);
    endfunction

    function automatic int control_edge(int index);
        return int'(case_mem[control_base + index][63:32]);
    endfunction

    function automatic bit find_case(string name, output string path);
        string dirs[$];
        string cases_dir;
        int fd;
        if ($value$plusargs("cases=%s", cases_dir)) dirs.push_back(cases_dir);
        dirs.push_back("tests/cases");
        dirs.push_back("../tests/cases");
        dirs.push_back("../../tests/cases");
        dirs.push_back("../../../tests/cases");
        foreach (dirs[n]) begin
            path = $sformatf("%s/chan_%s.hex", dirs[n], name);
            fd = $fopen(path, "r");
            if (fd != 0) begin
                $fclose(fd);
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Strobe tracker (interface 2.6, from port events only)
    // ------------------------------------------------------------------------

    int  zero_edge = 0;
    bit  track_run = 1'b0;
    bit  track_open;
    int  track_taps;
    int  track_periods;
    int  track_count;
    int  track_epochs;
    bit  track_counted;
    bit  track_dump;
    bit  track_has_strobe;
    int  track_strobe;
    int  strobes[$];

    function automatic void track_capture();
        track_run = 1'b1;
        track_open = 1'b0;
        track_taps = int'(cfg_taps);
        track_periods = int'(cfg_periods);
        track_has_strobe = 1'b0;
    endfunction

    function automatic void track_disable(int edge_x);
        while (strobes.size() > 0 && strobes[$] > edge_x) void'(strobes.pop_back());
        track_run = 1'b0;
    endfunction

    function automatic void track_sample(int edge_a, bit epoch);
        int strobe;
        int span;
        if (!track_open) begin
            if (!epoch) return;
            track_open = 1'b1;
            track_count = 0;
            track_epochs = 0;
            track_counted = 1'b1;
            track_dump = 1'b0;
        end else if (epoch && !track_counted) begin
            track_counted = 1'b1;
            track_epochs++;
            if (track_epochs == track_periods) begin
                track_epochs = 0;
                track_dump = 1'b1;
            end
        end
        track_count++;
        if (track_count < block_samples) return;

        span = track_taps + (track_taps % 2);
        strobe = edge_a - zero_edge + 1;
        if (strobe % 2 == 0) strobe++;
        if (track_has_strobe && strobe < track_strobe + span) strobe = track_strobe + span;
        track_strobe = strobe;
        track_has_strobe = 1'b1;
        if (track_dump) strobes.push_back(strobe + zero_edge);
        track_count = 0;
        track_counted = 1'b0;
        track_dump = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Output check, cycle g
    // ------------------------------------------------------------------------

    int  control_index = 0;
    int  word_index = 0;
    bit  running_seen = 1'b0;

    task automatic check_cycle(int cycle);
        logic [6:0]  expected;
        logic [6:0]  actual;
        logic [63:0] word;
        while (control_index + 1 < n_controls && control_edge(control_index + 1) <= cycle)
            control_index++;
        expected = case_mem[control_base + control_index][6:0];
        actual = {smp_ready, sts_running, sts_stall, sts_epoch_skip,
                  dump_valid, dump_first, dump_last};
        if (actual !== expected)
            report(cycle, $sformatf(
                "ready/running/stall/skip/valid/first/last %b, expected %b", actual, expected));

        if (expected[2]) begin
            word = (word_index < n_words) ? case_mem[word_base + word_index] : '0;
            if ({dump_i, dump_q} !== word)
                report(cycle, $sformatf("dump word %0d I %0d Q %0d, expected I %0d Q %0d",
                                        word_index, $signed(dump_i), $signed(dump_q),
                                        $signed(word[63:32]), $signed(word[31:0])));
            word_index++;
        end else if ({dump_i, dump_q} !== 64'd0) begin
            report(cycle, $sformatf("dump_i %h dump_q %h while dump_valid is low",
                                    dump_i, dump_q));
        end

        // capture seen on the port
        if (sts_running === 1'b1 && !running_seen) track_capture();
        running_seen = (sts_running === 1'b1);

        // latency and burst gaps
        if (dump_valid === 1'b1 && dump_first === 1'b1) begin
            if (strobes.size() == 0) begin
                report(cycle, "dump without a strobe");
            end else begin
                int latency = cycle - strobes.pop_front();
                if (latency > max_latency) max_latency = latency;
            end
            in_burst = 1'b1;
        end
        if (in_burst && dump_valid !== 1'b1) burst_gaps++;
        if (dump_valid === 1'b1 && dump_last === 1'b1) in_burst = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Input drive for edge e
    // ------------------------------------------------------------------------

    int  event_index = 0;
    int  sample_index = 0;
    bit  accepted = 1'b0;
    bit  rst_level = 1'b0;
    bit  rst_was = 1'b0;

    task automatic apply_events(int edge_e);
        logic [63:0] word;
        logic [31:0] value;
        while (event_index < n_events && int'(case_mem[event_base + event_index][59:32]) <= edge_e) begin
            word = case_mem[event_base + event_index];
            value = word[31:0];
            case (int'(word[63:60]))
                EVENT_RST:   rst_level = value[0];
                EVENT_EN:    cfg_enable = value[0];
                EVENT_CFG_A: begin
                    cfg_taps = value[10:0];
                    cfg_periods = value[20:16];
                    cfg_degree = value[27:24];
                end
                EVENT_CFG_B: begin
                    cfg_poly = value[11:0];
                    cfg_seed = value[27:16];
                end
                default: report(edge_e, $sformatf("unknown event %h", word));
            endcase
            event_index++;
        end
    endtask

    task automatic drive_edge(int edge_e);
        logic [63:0] word;
        bit          offered;
        bit          transfer;
        if (accepted) sample_index++;
        accepted = 1'b0;

        apply_events(edge_e);
        if (rst_level && !rst_was) zero_edge = edge_e;
        if (!rst_level) begin
            strobes.delete();
            track_run = 1'b0;
            in_burst = 1'b0;
        end
        if (track_run && !cfg_enable) track_disable(edge_e);
        rst_was = rst_level;

        // sample offer, noise on the data while invalid
        word = (sample_index < n_samples) ? case_mem[sample_base + sample_index] : '0;
        offered = sample_index < n_samples && sample_offer(sample_index) <= edge_e;
        smp_valid = offered;
        smp_epoch = offered ? word[32] : ~word[32];
        smp_i = offered ? word[27:16] : ~word[27:16];
        smp_q = offered ? word[11:0] : ~word[11:0];

        // the case ends before edge n_cycles
        transfer = offered && smp_ready === 1'b1 && rst_level && edge_e < n_cycles;
        if (offered && smp_ready !== 1'b1 && rst_level && edge_e < n_cycles) refused++;
        if (transfer) begin
            if (expected_accept(sample_index) != edge_e)
                report(edge_e, $sformatf("sample %0d accepted at edge %0d, expected %0d",
                                         sample_index, edge_e, expected_accept(sample_index)));
            if (track_run && cfg_enable) track_sample(edge_e, word[32]);
            accepted = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    task automatic finish_run(string why);
        if (why != "") $display("BENCH FAIL: %s", why);
        else close_run();
        $finish;
    endtask

    task automatic close_run();
        int expected_samples = 0;
        if (accepted) sample_index++;
        for (int n = 0; n < n_samples; n++)
            if (expected_accept(n) != NEVER) expected_samples++;
        if (mismatches == 0 && sample_index != expected_samples)
            report(n_cycles, $sformatf("%0d samples accepted, expected %0d",
                                       sample_index, expected_samples));
        if (mismatches == 0 && word_index != n_words)
            report(n_cycles, $sformatf("%0d dump words, expected %0d", word_index, n_words));

        if (flags[0]) begin
            $display("FIGURE dump_latency_cycles %0d", max_latency);
            $display("FIGURE tap_stalls %0d", refused + burst_gaps);
        end else begin
            $display("NOTE dump_latency_cycles %0d tap_stalls %0d", max_latency,
                     refused + burst_gaps);
        end
        if (mismatches == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d mismatches, first in cycle %0d", mismatches,
                      first_mismatch);
    endtask

    function automatic string load_case();
        string name;
        string path;
        if (!$value$plusargs("test=%s", name)) return "no +test=NAME given";
        if ($value$plusargs("max_reports=%d", max_reports)) begin
        end
        if (!find_case(name, path)) return $sformatf("no case file for test %s", name);
        for (int n = 0; n < HEADER; n++) case_mem[n] = '0;
        $readmemh(path, case_mem);
        if (case_mem[0] !== MAGIC) return $sformatf("%s is not a case file", path);

        block_samples = int'(case_mem[1]);
        n_cycles = int'(case_mem[2]);
        n_events = int'(case_mem[3]);
        n_samples = int'(case_mem[4]);
        n_controls = int'(case_mem[5]);
        n_words = int'(case_mem[6]);
        flags = int'(case_mem[7]);
        event_base = HEADER;
        sample_base = event_base + n_events;
        accept_base = sample_base + n_samples;
        control_base = accept_base + (n_samples + 1) / 2;
        word_base = control_base + n_controls;
        if (word_base + n_words > CASE_WORDS) return "case file too large";
        $display("case %s: %0d cycles, %0d samples, %0d dump words", path, n_cycles,
                 n_samples, n_words);
        return "";
    endfunction

    initial begin
        string why;
        why = load_case();
        if (why != "") begin
            finish_run(why);
        end else begin
            fork
                begin
                    drive_edge(0);
                    #(period_ns * 1ns / 4.0);
                    rst_n = rst_level;
                    for (int cycle = 0; cycle < n_cycles; cycle++) begin
                        @(negedge clk);
                        check_cycle(cycle);
                        if (mismatches >= max_reports) break;
                        drive_edge(cycle + 1);
                        rst_n = rst_level;
                    end
                end
                begin
                    // twice the case length, for simulators that round the period
                    #(period_ns * 1ns * 2.0 * (real'(n_cycles) + 1000.0));
                    why = "watchdog";
                end
            join_any
            finish_run(why);
        end
    end

    /* verilator lint_on ZERODLY */

endmodule
