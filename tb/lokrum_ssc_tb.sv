// ============================================================================
// lokrum_ssc_tb.sv : self-checking testbench of the correlator top
// ============================================================================

`timescale 1ns/1ps

module lokrum_ssc_tb;

    // ------------------------------------------------------------------------
    // Sizes and codes
    // ------------------------------------------------------------------------

    localparam int CHANNELS      = 4;
    localparam int SOURCES       = 3;
    localparam int CASE_WORDS    = 1 << 17;
    localparam int MAX_SEGMENTS  = 8;
    localparam int MAX_REPORTS   = 4096;
    localparam int MAX_CHIPS     = 4096;
    localparam int MAX_TIMELINE  = 1024;

    // Inputs change this long after the clock edge. The design loads some
    // registers from its ports through clock gates, and a change at the
    // edge itself would race with those gated clocks in a zero-delay run.
    localparam real DRIVE_NS = 1.0;

    localparam logic [31:0] CASE_MAGIC = 32'h4C4B5443;
    localparam logic [31:0] END_MAGIC  = 32'h454E4443;
    localparam logic [31:0] ID_VALUE   = 32'h4C4B5304;

    localparam logic [11:0] ADDRESS_ID      = 12'h000;
    localparam logic [11:0] ADDRESS_ENABLE  = 12'h004;
    localparam logic [11:0] ADDRESS_RUNNING = 12'h008;
    localparam logic [11:0] ADDRESS_DROPS   = 12'h00C;

    localparam int OFFSET_TAPS      = 'h00;
    localparam int OFFSET_PERIODS   = 'h04;
    localparam int OFFSET_CODE      = 'h08;
    localparam int OFFSET_SCALE     = 'h0C;
    localparam int OFFSET_THRESHOLD = 'h10;
    localparam int OFFSET_DUMPS     = 'h14;
    localparam int OFFSET_EVENTS    = 'h18;

    // segment record fields
    localparam int FIELD_GAP     = 5;
    localparam int FIELD_DUMPS   = 6;
    localparam int FIELD_IGNORED = 7;
    localparam int FIELD_SKIPS   = 8;
    localparam int FIELD_PERIODS = 9;
    localparam int FIELD_FIRST   = 10;

    // expectation requests
    localparam int SWITCH_NOW  = 0;
    localparam int SWITCH_LAZY = 1;
    localparam int CLOSE_ENDED = 2;

    // A count that has been still this long must read back exactly. It
    // covers two clk cycles to the count, the Gray synchronizer, the
    // agreement stage and the read register.
    localparam real COUNT_LAG_NS = 200.0;

    // The simulator clears every bit of a count at one instant, so no
    // sample is torn and a read returns a value that the count held within
    // six pclk cycles before the pclk edge that ends it. Interface datasheet
    // section 3.8 allows seven, for a sample torn by a clear.
    localparam real COPY_AGE_NS = 120.0;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    real period_ns;
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n;
    logic presetn;
    int   cycle = 0;
    bit   reset_seen = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.8125;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial forever #10.0 pclk = ~pclk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         smp_valid [CHANNELS] = '{default: 1'b0};
    logic [11:0]  smp_i     [CHANNELS] = '{default: 12'd0};
    logic [11:0]  smp_q     [CHANNELS] = '{default: 12'd0};
    logic         smp_epoch [CHANNELS] = '{default: 1'b0};
    logic         smp_ready [CHANNELS];

    logic         axis_tvalid;
    logic         axis_tready = 1'b0;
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

    logic [23:0]  scan_out;

    lokrum_ssc dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .smp0_valid  (smp_valid[0]),
        .smp0_ready  (smp_ready[0]),
        .smp0_i      (smp_i[0]),
        .smp0_q      (smp_q[0]),
        .smp0_epoch  (smp_epoch[0]),
        .smp1_valid  (smp_valid[1]),
        .smp1_ready  (smp_ready[1]),
        .smp1_i      (smp_i[1]),
        .smp1_q      (smp_q[1]),
        .smp1_epoch  (smp_epoch[1]),
        .smp2_valid  (smp_valid[2]),
        .smp2_ready  (smp_ready[2]),
        .smp2_i      (smp_i[2]),
        .smp2_q      (smp_q[2]),
        .smp2_epoch  (smp_epoch[2]),
        .smp3_valid  (smp_valid[3]),
        .smp3_ready  (smp_ready[3]),
        .smp3_i      (smp_i[3]),
        .smp3_q      (smp_q[3]),
        .smp3_epoch  (smp_epoch[3]),
        .axis_tvalid (axis_tvalid),
        .axis_tready (axis_tready),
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
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Case file
    // ------------------------------------------------------------------------

    logic [31:0] case_mem [0:CASE_WORDS-1];
    string       test_name;

    int apb_count;
    int segment_count [CHANNELS];
    int segment_base  [CHANNELS][MAX_SEGMENTS];
    int report_first  [CHANNELS][MAX_SEGMENTS][SOURCES];
    int report_total  [CHANNELS][MAX_SEGMENTS][SOURCES];
    int report_offset [MAX_REPORTS];
    int report_count;
    bit case_ok;

    function automatic int seg_word(int channel, int segment, int field);
        return int'(case_mem[segment_base[channel][segment] + field]);
    endfunction

    function automatic int rep_beats(int report);
        return int'(case_mem[report_offset[report]][31:16]);
    endfunction

    function automatic bit rep_digest(int report);
        return case_mem[report_offset[report]][4];
    endfunction

    function automatic int rep_number(int report);
        return int'(case_mem[report_offset[report] + 1][15:0]);
    endfunction

    function automatic int rep_window(int report);
        return int'(case_mem[report_offset[report] + 1][25:16]);
    endfunction

    function automatic logic [31:0] rep_word(int report, int position);
        return case_mem[report_offset[report] + 2 + position];
    endfunction

    task automatic load_case(input string name);
        string path;
        int    pointer;
        int    periods;
        int    reports;
        int    kind;

        // the sweeps replay the enable sweep's segment
        if (name inside {"presetn_sweep", "count_sweep"})
            path = "tests/cases/top_enable_sweep.hex";
        else
            path = {"tests/cases/top_", name, ".hex"};
        for (int word = 0; word < CASE_WORDS; word++)
            case_mem[word] = '0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            segment_count[channel] = 0;
            for (int segment = 0; segment < MAX_SEGMENTS; segment++)
                for (int source = 0; source < SOURCES; source++) begin
                    report_first[channel][segment][source] = 0;
                    report_total[channel][segment][source] = 0;
                end
        end
        $readmemh(path, case_mem);
        case_ok = 1'b0;
        report_count = 0;
        if (case_mem[0] !== CASE_MAGIC) begin
            $display("ERROR: %s is missing or not a case file", path);
            return;
        end

        apb_count = int'(case_mem[1]);
        pointer = 2 + 5 * apb_count;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            segment_count[channel] = int'(case_mem[pointer]);
            pointer++;
            if (segment_count[channel] > MAX_SEGMENTS) begin
                $display("ERROR: %s holds more segments than the bench takes", path);
                return;
            end
            for (int segment = 0; segment < segment_count[channel]; segment++) begin
                segment_base[channel][segment] = pointer;
                periods = int'(case_mem[pointer + FIELD_PERIODS]);
                pointer += FIELD_FIRST;
                for (int period = 0; period < periods; period++)
                    pointer += 2 + 2 * int'(case_mem[pointer][23:16]);
                reports = int'(case_mem[pointer]);
                pointer++;
                for (int source = 0; source < SOURCES; source++) begin
                    report_first[channel][segment][source] = report_count;
                    report_total[channel][segment][source] = 0;
                end
                if (report_count + reports > MAX_REPORTS || pointer > CASE_WORDS - 1000) begin
                    $display("ERROR: %s is larger than the bench takes", path);
                    return;
                end
                for (int report = 0; report < reports; report++) begin
                    kind = int'(case_mem[pointer][3:0]);
                    if (report_total[channel][segment][kind] == 0)
                        report_first[channel][segment][kind] = report_count;
                    report_total[channel][segment][kind]++;
                    report_offset[report_count] = pointer;
                    report_count++;
                    pointer += 2 + (case_mem[pointer][4] ? 1 : int'(case_mem[pointer][31:16]));
                end
            end
        end

        if (case_mem[pointer] !== END_MAGIC) begin
            $display("ERROR: %s does not end where its records say", path);
            return;
        end
        case_ok = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Errors
    // ------------------------------------------------------------------------

    int errors_main = 0;
    int errors_source = 0;
    int errors_sink = 0;

    task automatic note(input string message);
        $display("cycle %0d: %s", cycle, message);
    endtask

    task automatic fail(input string message);
        errors_main++;
        if (errors_main <= 30)
            $display("ERROR: cycle %0d: %s", cycle, message);
    endtask

    // ------------------------------------------------------------------------
    // Sample sources
    // ------------------------------------------------------------------------

    // requests from the test sequence
    int  source_request     [CHANNELS] = '{default: 0};
    int  source_request_seg [CHANNELS];
    bit  source_request_run [CHANNELS];
    bit  source_request_now [CHANNELS];

    // source state, owned by the source process
    int  source_taken       [CHANNELS] = '{default: 0};
    bit  source_on          [CHANNELS] = '{default: 1'b0};
    bit  source_waiting     [CHANNELS];
    bit  source_done        [CHANNELS] = '{default: 1'b1};
    int  source_seg         [CHANNELS];
    int  source_period      [CHANNELS];
    int  source_pointer     [CHANNELS];
    int  source_index       [CHANNELS];
    int  source_hold        [CHANNELS];
    int  source_length      [CHANNELS];
    bit  chips              [CHANNELS][MAX_CHIPS];

    // measurements
    bit  counting           [CHANNELS] = '{default: 1'b0};
    int  refused            [CHANNELS] = '{default: 0};
    int  accepted           [CHANNELS] = '{default: 0};
    int  first_accept       [CHANNELS];
    int  last_accept        [CHANNELS];
    int  repeated_epochs    [CHANNELS] = '{default: 0};
    int  input_stalls = 0;
    int  since_release = 0;
    int  ready_rise         [CHANNELS] = '{default: -1};

    // refused-sample count as the design must hold it
    real timeline_time      [CHANNELS][MAX_TIMELINE];
    int  timeline_value     [CHANNELS][MAX_TIMELINE];
    int  timeline_count     [CHANNELS] = '{default: 0};

    // A source stops offering at once after this many refused samples
    int  freeze_after       [CHANNELS] = '{default: 0};
    real freeze_time        [CHANNELS] = '{default: -1.0};

    logic        valid_reg [CHANNELS] = '{default: 1'b0};
    logic [11:0] i_reg     [CHANNELS] = '{default: 12'd0};
    logic [11:0] q_reg     [CHANNELS] = '{default: 12'd0};
    logic        epoch_reg [CHANNELS] = '{default: 1'b0};

    function automatic void timeline_add(int channel, int value);
        if (timeline_count[channel] < MAX_TIMELINE) begin
            timeline_time[channel][timeline_count[channel]] = $realtime;
            timeline_value[channel][timeline_count[channel]] = value;
            timeline_count[channel]++;
        end
    endfunction

    function automatic void build_chips(int channel, int segment);
        logic [31:0] code;
        logic [11:0] state;
        logic [11:0] poly;
        logic [11:0] mask;
        int          degree;

        code = case_mem[segment_base[channel][segment] + 2];
        poly = code[11:0];
        state = code[23:12];
        degree = int'(code[27:24]);
        mask = 12'((1 << degree) - 1);
        for (int chip = 0; chip < int'(mask); chip++) begin
            chips[channel][chip] = state[0];
            state = (state >> 1) | (12'(^(state & poly & mask)) << (degree - 1));
        end
        source_length[channel] = 2 * int'(mask);
    endfunction

    task automatic present(int channel);
        logic [31:0] header;
        int          rays;
        int          position;
        int          delay;
        int          sum_i;
        int          sum_q;
        logic [31:0] ray;

        header = case_mem[source_pointer[channel]];
        rays = int'(header[23:16]);
        sum_i = 0;
        sum_q = 0;
        for (int number = 0; number < rays; number++) begin
            delay = int'(case_mem[source_pointer[channel] + 2 + 2 * number]);
            ray = case_mem[source_pointer[channel] + 3 + 2 * number];
            position = source_index[channel] - delay;
            if (position < 0)
                position += source_length[channel];
            if (chips[channel][position >> 1]) begin
                sum_i -= int'($signed(ray[31:16]));
                sum_q -= int'($signed(ray[15:0]));
            end else begin
                sum_i += int'($signed(ray[31:16]));
                sum_q += int'($signed(ray[15:0]));
            end
        end
        // quiet samples after an early epoch
        if (source_index[channel] < int'(header[31:25])) begin
            sum_i = 0;
            sum_q = 0;
        end
        valid_reg[channel] = 1'b1;
        i_reg[channel] = sum_i[11:0];
        q_reg[channel] = sum_q[11:0];
        epoch_reg[channel] = source_index[channel] == 0
                              || (source_index[channel] == 1 && header[24]);
    endtask

    function automatic void advance(int channel);
        int samples;
        int rays;

        samples = int'(case_mem[source_pointer[channel]][15:0]);
        source_hold[channel] = seg_word(channel, source_seg[channel], FIELD_GAP);
        source_index[channel]++;
        if (source_index[channel] < samples)
            return;

        rays = int'(case_mem[source_pointer[channel]][23:16]);
        source_pointer[channel] += 2 + 2 * rays;
        source_period[channel]++;
        source_index[channel] = 0;
        if (source_period[channel] >= seg_word(channel, source_seg[channel], FIELD_PERIODS))
            source_done[channel] = 1'b1;
        else
            source_hold[channel] += int'(case_mem[source_pointer[channel] + 1]);
    endfunction

    always @(posedge clk) begin
        if (!reset_seen)
            since_release = 0;
        else if (!rst_n)
            since_release = 0;
        else if (since_release < 1000000)
            since_release++;

        for (int channel = 0; channel < CHANNELS; channel++) begin

            // reset checks
            if (reset_seen && (!rst_n || since_release <= 2) && smp_ready[channel] === 1'b1) begin
                errors_source++;
                $display("ERROR: cycle %0d: smp%0d_ready high while the core reset is not yet released",
                         cycle, channel);
            end
            if (rst_n && since_release > 2 && $isunknown(smp_ready[channel])) begin
                errors_source++;
                $display("ERROR: cycle %0d: smp%0d_ready unknown", cycle, channel);
            end
            if (!rst_n)
                ready_rise[channel] = -1;
            else if (ready_rise[channel] < 0 && smp_ready[channel] === 1'b1)
                ready_rise[channel] = since_release;

            // handshake at this edge
            if (valid_reg[channel] === 1'b1 && smp_ready[channel] === 1'b1) begin
                accepted[channel]++;
                if (accepted[channel] == 1)
                    first_accept[channel] = cycle;
                last_accept[channel] = cycle;
                if (epoch_reg[channel] && source_index[channel] == 1)
                    repeated_epochs[channel]++;
            end
            if (valid_reg[channel] === 1'b1 && smp_ready[channel] !== 1'b1) begin
                input_stalls++;
                if (counting[channel] && rst_n) begin
                    refused[channel]++;
                    if (refused[channel] <= 255)
                        timeline_add(channel, refused[channel]);
                    if (freeze_after[channel] > 0 && refused[channel] >= freeze_after[channel]) begin
                        freeze_after[channel] = 0;
                        freeze_time[channel] = $realtime;
                        source_on[channel] = 1'b0;
                    end
                end
            end
            if (smp_ready[channel] === 1'b1 && source_on[channel])
                counting[channel] = 1'b1;

            // requests
            if (source_request[channel] != source_taken[channel]) begin
                source_taken[channel] = source_request[channel];
                valid_reg[channel] = 1'b0;
                source_on[channel] = source_request_run[channel];
                if (source_on[channel]) begin
                    source_seg[channel] = source_request_seg[channel];
                    build_chips(channel, source_seg[channel]);
                    source_pointer[channel] = segment_base[channel][source_seg[channel]] + FIELD_FIRST;
                    source_period[channel] = 0;
                    source_index[channel] = 0;
                    source_hold[channel] = 0;
                    source_done[channel] = 1'b0;
                    source_waiting[channel] = !source_request_now[channel];
                    counting[channel] = 1'b0;
                    refused[channel] = 0;
                    accepted[channel] = 0;
                    repeated_epochs[channel] = 0;
                    timeline_add(channel, 0);
                    if (source_request_now[channel])
                        present(channel);
                end
                continue;
            end

            if (!source_on[channel] || source_done[channel]) begin
                valid_reg[channel] = 1'b0;
                continue;
            end

            // next offer
            if (valid_reg[channel] === 1'b1 && smp_ready[channel] === 1'b1) begin
                advance(channel);
                if (source_done[channel] || source_hold[channel] > 0)
                    valid_reg[channel] = 1'b0;
                else
                    present(channel);
            end else if (valid_reg[channel] !== 1'b1) begin
                if (source_waiting[channel]) begin
                    if (smp_ready[channel] === 1'b1) begin
                        source_waiting[channel] = 1'b0;
                        present(channel);
                    end
                end else if (source_hold[channel] > 1) begin
                    source_hold[channel]--;
                end else begin
                    source_hold[channel] = 0;
                    present(channel);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result stream sink
    // ------------------------------------------------------------------------

    // requests from the test sequence
    int  sink_request = 0;
    int  sink_taken = 0;
    logic [3:0] sink_request_mask;
    int  sink_request_seg;
    int  sink_request_mode;
    bit  sink_request_clear;

    bit  drops_allowed = 1'b0;
    int  ready_density = 16;
    bit  ready_low = 1'b0;

    // Beats still to be taken before the sink holds axis_tready low again;
    // 0 leaves ready_low to the test
    int  ready_beats = 0;

    // expectation state, owned by the sink process
    int          newest_seg   [CHANNELS] = '{default: 0};
    int          list_seg     [CHANNELS][SOURCES] = '{default: '{default: 0}};
    int          list_pointer [CHANNELS][SOURCES] = '{default: '{default: 0}};
    bit          list_closed  [CHANNELS][SOURCES] = '{default: '{default: 1'b0}};
    bit          report_open  [CHANNELS][SOURCES] = '{default: '{default: 1'b0}};
    int          last_position[CHANNELS][SOURCES];
    int          beats_got    [CHANNELS][SOURCES];
    logic [31:0] digest       [CHANNELS][SOURCES];
    bit          last_whole   [CHANNELS][SOURCES] = '{default: '{default: 1'b0}};
    int          missing_beats = 0;
    int          loss_flags = 0;
    int          beats_taken = 0;
    int          map_beats_seen = 0;
    int          map_channel = -1;
    int          map_number = -1;
    int          map_position = -1;
    int          last_beat_cycle = 0;
    int          profile_latest [CHANNELS] = '{default: -1};

    logic [15:0]  ready_lfsr = 16'hACE1;
    logic         ready_reg = 1'b0;

    // pins follow the source and sink registers after the drive delay
    always @(posedge clk) begin
        #(DRIVE_NS);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            smp_valid[channel] = valid_reg[channel];
            smp_i[channel]     = i_reg[channel];
            smp_q[channel]     = q_reg[channel];
            smp_epoch[channel] = epoch_reg[channel];
        end
        axis_tready = ready_reg;
    end

    bit           held = 1'b0;
    logic [127:0] held_data;
    logic [31:0]  held_user;
    logic [1:0]   held_id;
    logic [1:0]   held_dest;
    logic         held_last;

    function automatic logic [31:0] beat_hash(logic [127:0] data);
        logic [31:0] value;
        value = 32'h811C9DC5;
        for (int word = 0; word < 4; word++) begin
            value = (value ^ data[32 * word +: 32]) * 32'h01000193;
            value = value ^ (value >> 15);
        end
        return value;
    endfunction

    function automatic logic [31:0] digest_step(logic [31:0] value, logic [31:0] hash);
        logic [31:0] next;
        next = (value ^ hash) * 32'h9E3779B1;
        return next ^ (next >> 16);
    endfunction

    function automatic int beat_position(int source, int index);
        int tap;
        int first_bin;
        case (source)
            0: return (index % 8 == 0) ? index / 8 : -1;
            2: return (index == 0) ? 0 : (index == 4) ? 1 : -1;
            default: begin
                tap = index >> 5;
                first_bin = index & 31;
                if (first_bin % 8 != 0)
                    return -1;
                return (tap >> 1) * 8 + (first_bin >> 3) * 2 + (tap & 1);
            end
        endcase
    endfunction

    function automatic void sink_fail(string message);
        errors_sink++;
        if (errors_sink <= 30)
            $display("ERROR: cycle %0d: %s", cycle, message);
    endfunction

    function automatic void reset_list(int channel, int source, int segment);
        list_seg[channel][source] = segment;
        list_pointer[channel][source] = 0;
        list_closed[channel][source] = 1'b0;
        report_open[channel][source] = 1'b0;
        last_whole[channel][source] = 1'b0;
    endfunction

    function automatic void take_beat(logic [1:0] id, logic [1:0] dest, logic [127:0] data,
                                      logic [31:0] user, logic last);
        int    channel;
        int    source;
        int    segment;
        int    report;
        int    number;
        int    position;
        int    beats;
        bit    loss;
        string where;

        channel = int'(id);
        source = int'(dest);
        number = int'(user[28:21]);
        beats_taken++;
        last_beat_cycle = cycle;
        where = $sformatf("beat tid %0d tdest %0d report %0d index %0d", channel, source,
                          number, user[10:0]);
        if (source > 2) begin
            sink_fail({where, ": tdest out of range"});
            return;
        end
        if (source == 0)
            profile_latest[channel] = number;
        if (source == 1)
            map_beats_seen++;

        // follow the newest segment once the older list is finished
        segment = list_seg[channel][source];
        if (!report_open[channel][source] && segment < newest_seg[channel]
            && (list_closed[channel][source]
                || list_pointer[channel][source] >= report_total[channel][segment][source])) begin
            reset_list(channel, source, newest_seg[channel]);
            segment = newest_seg[channel];
        end

        // find the report
        if (!report_open[channel][source]) begin
            while (list_pointer[channel][source] < report_total[channel][segment][source]) begin
                report = report_first[channel][segment][source] + list_pointer[channel][source];
                if (rep_number(report) % 256 == number)
                    break;
                if (!drops_allowed)
                    sink_fail($sformatf("%s: report %0d never arrived", where, rep_number(report)));
                missing_beats += rep_beats(report);
                list_pointer[channel][source]++;
            end
            if (list_pointer[channel][source] >= report_total[channel][segment][source]) begin
                sink_fail({where, ": no such report expected"});
                return;
            end
            report_open[channel][source] = 1'b1;
            last_position[channel][source] = -1;
            beats_got[channel][source] = 0;
            digest[channel][source] = '0;
        end
        report = report_first[channel][segment][source] + list_pointer[channel][source];
        beats = rep_beats(report);
        if (rep_number(report) % 256 != number) begin
            sink_fail($sformatf("%s: report %0d not ended", where, rep_number(report)));
            return;
        end

        // beat position and description
        position = beat_position(source, int'(user[10:0]));
        if (position < 0 || position >= beats) begin
            sink_fail({where, ": index not in the report"});
            return;
        end
        if (position <= last_position[channel][source]
            || (!drops_allowed && position != last_position[channel][source] + 1))
            sink_fail($sformatf("%s: follows position %0d", where, last_position[channel][source]));
        if (int'(user[20:11]) != (source == 1 ? rep_window(report) : 0))
            sink_fail($sformatf("%s: window %0d, expected %0d", where, user[20:11],
                                source == 1 ? rep_window(report) : 0));
        if (user[29] != (position == 0))
            sink_fail({where, ": first-beat flag wrong"});
        if (user[31])
            sink_fail({where, ": tuser bit 31 set"});
        if (last != (position == beats - 1))
            sink_fail($sformatf("%s: tlast %0d at position %0d of %0d", where, last, position, beats));
        loss = beats_got[channel][source] + 1 < beats;
        if (user[30] != (last && loss))
            sink_fail($sformatf("%s: loss flag %0d, %0d of %0d beats delivered", where, user[30],
                                beats_got[channel][source] + 1, beats));
        if (user[30])
            loss_flags++;
        if (source == 1) begin
            map_channel = channel;
            map_number = number;
            map_position = position;
        end

        // content
        if (rep_digest(report))
            digest[channel][source] = digest_step(digest[channel][source], beat_hash(data));
        else if (beat_hash(data) !== rep_word(report, position))
            sink_fail($sformatf("%s: tdata %032h differs from the model", where, data));

        beats_got[channel][source]++;
        last_position[channel][source] = position;
        if (last) begin
            if (rep_digest(report) && digest[channel][source] !== rep_word(report, 0))
                sink_fail($sformatf("%s: report content differs from the model (digest %08h, expected %08h)",
                                    where, digest[channel][source], rep_word(report, 0)));
            missing_beats += beats - beats_got[channel][source];
            last_whole[channel][source] = beats_got[channel][source] == beats;
            report_open[channel][source] = 1'b0;
            list_pointer[channel][source]++;
        end
    endfunction

    always @(posedge clk) begin

        // requests
        if (sink_request != sink_taken) begin
            sink_taken = sink_request;
            if (sink_request_clear)
                missing_beats = 0;
            for (int channel = 0; channel < CHANNELS; channel++) begin
                if (!sink_request_mask[channel])
                    continue;
                newest_seg[channel] = sink_request_seg;
                profile_latest[channel] = -1;
                for (int source = 0; source < SOURCES; source++) begin
                    if (sink_request_mode == CLOSE_ENDED) begin
                        if (report_open[channel][source])
                            sink_fail($sformatf("channel %0d: a report of tdest %0d was never ended",
                                                channel, source));
                        report_open[channel][source] = 1'b0;
                        list_closed[channel][source] = 1'b1;
                    end
                    if (sink_request_mode == SWITCH_NOW)
                        reset_list(channel, source, sink_request_seg);
                end
            end
        end

        // bus rules
        if (reset_seen && !rst_n && axis_tvalid === 1'b1)
            sink_fail("axis_tvalid high during the core reset");
        if (reset_seen && rst_n && $isunknown(axis_tvalid))
            sink_fail("axis_tvalid unknown");
        if (held && rst_n) begin
            if (axis_tvalid !== 1'b1 || axis_tdata !== held_data || axis_tuser !== held_user
                || axis_tid !== held_id || axis_tdest !== held_dest || axis_tlast !== held_last)
                sink_fail("a beat changed or vanished before it was taken");
        end

        if (reset_seen && rst_n && axis_tvalid === 1'b1 && axis_tready) begin
            take_beat(axis_tid, axis_tdest, axis_tdata, axis_tuser, axis_tlast);
            if (ready_beats > 0) begin
                ready_beats--;
                if (ready_beats == 0)
                    ready_low = 1'b1;
            end
        end

        held = reset_seen && rst_n && axis_tvalid === 1'b1 && !axis_tready;
        held_data = axis_tdata;
        held_user = axis_tuser;
        held_id = axis_tid;
        held_dest = axis_tdest;
        held_last = axis_tlast;

        // ready pattern
        ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
        ready_reg = !ready_low && int'(ready_lfsr[3:0]) < ready_density;
    end

    // ------------------------------------------------------------------------
    // Requests to the source and sink processes
    // ------------------------------------------------------------------------

    task automatic expect_segments(logic [3:0] mask, int segment, int mode,
                                   bit clear_missing = 1'b0);
        @(negedge clk);
        sink_request_mask = mask;
        sink_request_seg = segment;
        sink_request_mode = mode;
        sink_request_clear = clear_missing;
        sink_request++;
        while (sink_taken != sink_request)
            @(negedge clk);
    endtask

    function automatic bit sources_taken(logic [3:0] mask);
        for (int channel = 0; channel < CHANNELS; channel++)
            if (mask[channel] && source_taken[channel] != source_request[channel])
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic start_sources(logic [3:0] mask, int segment, bit offer_now = 1'b0);
        @(negedge clk);
        for (int channel = 0; channel < CHANNELS; channel++)
            if (mask[channel]) begin
                source_request_seg[channel] = segment;
                source_request_run[channel] = 1'b1;
                source_request_now[channel] = offer_now;
                source_request[channel]++;
            end
        while (!sources_taken(mask))
            @(negedge clk);
    endtask

    task automatic stop_sources(logic [3:0] mask);
        @(negedge clk);
        for (int channel = 0; channel < CHANNELS; channel++)
            if (mask[channel]) begin
                source_request_run[channel] = 1'b0;
                source_request[channel]++;
            end
        while (!sources_taken(mask))
            @(negedge clk);
    endtask

    task automatic start_segments(logic [3:0] mask, int segment, int mode);
        expect_segments(mask, segment, mode);
        start_sources(mask, segment);
    endtask
    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    // transfers of concurrent steps are served in the order they asked
    int apb_ticket = 0;
    int apb_serving = 0;
    int apb_presetn_edges = 0;
    int errors_apb = 0;

    always @(posedge pclk) begin
        if (!presetn)
            apb_presetn_edges <= 0;
        else if (apb_presetn_edges < 1000)
            apb_presetn_edges <= apb_presetn_edges + 1;
        if (reset_seen && presetn && apb_presetn_edges >= 4 && apb_pready !== 1'b1) begin
            errors_apb <= errors_apb + 1;
            $display("ERROR: %0t ns: apb_pready low out of reset", $realtime);
        end
        if (reset_seen && !presetn && apb_pready !== 1'b0) begin
            errors_apb <= errors_apb + 1;
            $display("ERROR: %0t ns: apb_pready not low during the APB reset", $realtime);
        end
    end

    // Drives one transfer. The setup phase starts after the next pclk edge,
    // or at once with start_now, which the reset runs use to place a
    // transfer in the first cycle after presetn rises. keep_select leaves
    // psel high for a back-to-back transfer that follows.
    task automatic apb_transfer(input bit write, input logic [11:0] address,
                                input logic [31:0] wdata, output logic [31:0] rdata,
                                output bit error, input bit back_to_back = 1'b0,
                                input bit start_now = 1'b0, input bit keep_select = 1'b0);
        int waits;
        int ticket;
        ticket = apb_ticket;
        apb_ticket++;
        while (apb_serving != ticket)
            @(posedge pclk);
        if (!back_to_back && !start_now)
            @(posedge pclk);
        if (!start_now)
            #(DRIVE_NS);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? wdata : 32'hA5A5_5A5A;
        @(posedge pclk);
        #(DRIVE_NS);
        apb_penable = 1'b1;
        waits = 0;
        do begin
            @(posedge pclk);
            waits++;
        end while (apb_pready !== 1'b1 && waits < 50);
        if (waits >= 50)
            fail($sformatf("APB transfer to %03h never completed", address));
        rdata = apb_prdata;
        error = apb_pslverr === 1'b1;
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
            fail($sformatf("APB transfer to %03h returned unknown bits", address));
        if (!keep_select) begin
            #(DRIVE_NS);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
        apb_serving++;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                             input bit expect_error = 1'b0, input bit start_now = 1'b0);
        logic [31:0] unused;
        bit          error;
        apb_transfer(1'b1, address, data, unused, error, 1'b0, start_now);
        if (error != expect_error)
            fail($sformatf("APB write %08h to %03h: pslverr %0d, expected %0d", data, address,
                           error, expect_error));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        apb_transfer(1'b0, address, 32'h0, data, error);
        if (error)
            fail($sformatf("APB read of %03h ended with pslverr", address));
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] data;
        apb_read(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("APB read of %03h: %08h, expected %08h", address, data & mask,
                           expected & mask));
    endtask

    function automatic logic [11:0] channel_address(int channel, int offset);
        return 12'(32'h100 + 32'h20 * channel + offset);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    real core_reset_time = -1.0;

    // Resets are asserted between edges and held for exactly two cycles of
    // their own clock, the specified minimum.
    task automatic core_reset_pulse();
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        core_reset_time = $realtime;
        #(period_ns * 2.0);
        rst_n = 1'b1;
    endtask

    // Core reset in mid-traffic. The sources move to the next segment while
    // the reset is low, so its first sample is offered through the reset
    // and in the first cycle after it.
    task automatic core_reset_restart(int segment, bit with_apb_reset);
        @(posedge pclk);
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        if (with_apb_reset)
            presetn = 1'b0;
        core_reset_time = $realtime;
        fork
            begin
                #(period_ns * 2.0);
                rst_n = 1'b1;
            end
            if (with_apb_reset) begin
                #40.0;
                presetn = 1'b1;
                apb_write(channel_address(0, OFFSET_TAPS), seg_word(0, segment, 0), 1'b0, 1'b1);
            end
            start_sources(4'hF, segment, 1'b1);
        join
        expect_segments(4'hF, segment, SWITCH_NOW, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Test steps
    // ------------------------------------------------------------------------

    logic [3:0] enable_mask = '0;

    task automatic configure(int channel, int segment);
        apb_write(channel_address(channel, OFFSET_TAPS), seg_word(channel, segment, 0));
        apb_write(channel_address(channel, OFFSET_PERIODS), seg_word(channel, segment, 1));
        apb_write(channel_address(channel, OFFSET_CODE), seg_word(channel, segment, 2));
        apb_write(channel_address(channel, OFFSET_SCALE), seg_word(channel, segment, 3));
        apb_write(channel_address(channel, OFFSET_THRESHOLD), seg_word(channel, segment, 4));
    endtask

    task automatic expect_configuration(int channel, int segment);
        apb_expect(channel_address(channel, OFFSET_TAPS), seg_word(channel, segment, 0));
        apb_expect(channel_address(channel, OFFSET_PERIODS), seg_word(channel, segment, 1));
        apb_expect(channel_address(channel, OFFSET_CODE), seg_word(channel, segment, 2));
        apb_expect(channel_address(channel, OFFSET_SCALE), seg_word(channel, segment, 3));
        apb_expect(channel_address(channel, OFFSET_THRESHOLD), seg_word(channel, segment, 4));
    endtask

    task automatic change_enable(logic [3:0] clear_bits, logic [3:0] set_bits);
        enable_mask = (enable_mask & ~clear_bits) | set_bits;
        apb_write(ADDRESS_ENABLE, 32'(enable_mask));
    endtask

    function automatic bit lists_done(int channel, int segment);
        for (int source = 0; source < SOURCES; source++) begin
            if (report_open[channel][source])
                return 1'b0;
            if (list_seg[channel][source] == segment) begin
                if (list_pointer[channel][source] < report_total[channel][segment][source])
                    return 1'b0;
            end else if (report_total[channel][segment][source] > 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Waits until every channel of the mask has sent its stimulus and its
    // expected reports. Where drops are allowed, a stream that has been
    // quiet for a while after the stimulus ends the wait too.
    task automatic wait_segments(logic [3:0] mask, int limit);
        int start;
        bit done;
        start = cycle;
        do begin
            repeat (16) @(negedge clk);
            done = 1'b1;
            for (int channel = 0; channel < CHANNELS; channel++)
                if (mask[channel]) begin
                    if (!source_done[channel])
                        done = 1'b0;
                    else if (!lists_done(channel, newest_seg[channel])
                             && !(drops_allowed && cycle - last_beat_cycle > 20000))
                        done = 1'b0;
                end
        end while (!done && cycle - start < limit);
        if (!done) begin
            fail($sformatf("segments of channels %b not finished after %0d cycles", mask, limit));
            show_state();
        end
        for (int channel = 0; channel < CHANNELS; channel++)
            if (mask[channel])
                note($sformatf("channel %0d: segment %0d ended, %0d samples taken, %0d refused",
                               channel, newest_seg[channel], accepted[channel], refused[channel]));
    endtask

    task automatic wait_quiet(int cycles);
        do @(negedge clk);
        while (cycle - last_beat_cycle < cycles);
    endtask

    int missing_unstarted = 0;

    function automatic int saturated(int count);
        return count > 255 ? 255 : count;
    endfunction

    // Reports that never started count as dropped. Then the channel's
    // counts are checked against the case.
    task automatic finish_segment(int channel, int segment, bit check_counts = 1'b1);
        logic [31:0] events;
        logic [31:0] dumps;
        int          expected_refused;
        int          report;

        for (int source = 0; source < SOURCES; source++) begin
            if (report_open[channel][source])
                fail($sformatf("channel %0d: report of tdest %0d not ended", channel, source));
            if (list_seg[channel][source] != segment && report_total[channel][segment][source] > 0)
                fail($sformatf("channel %0d: no report of tdest %0d arrived", channel, source));
            else if (list_seg[channel][source] == segment)
                for (int pointer = list_pointer[channel][source];
                     pointer < report_total[channel][segment][source]; pointer++) begin
                    report = report_first[channel][segment][source] + pointer;
                    if (!drops_allowed)
                        fail($sformatf("channel %0d: report %0d of tdest %0d missing", channel,
                                       rep_number(report), source));
                    missing_unstarted += rep_beats(report);
                end
        end
        if (!check_counts)
            return;

        apb_read(channel_address(channel, OFFSET_DUMPS), dumps);
        apb_read(channel_address(channel, OFFSET_EVENTS), events);
        expected_refused = saturated(refused[channel]);
        if (dumps !== 32'(seg_word(channel, segment, FIELD_DUMPS) & 16'hFFFF))
            fail($sformatf("channel %0d: DUMPS %0d, expected %0d", channel, dumps,
                           seg_word(channel, segment, FIELD_DUMPS)));
        if (events[7:0] !== 8'(expected_refused))
            fail($sformatf("channel %0d: EVENTS refused %0d, counted %0d", channel, events[7:0],
                           expected_refused));
        if (events[15:8] !== 8'(saturated(seg_word(channel, segment, FIELD_IGNORED))))
            fail($sformatf("channel %0d: EVENTS ignored epochs %0d, expected %0d", channel,
                           events[15:8], saturated(seg_word(channel, segment, FIELD_IGNORED))));
        if (events[23:16] !== 8'(saturated(seg_word(channel, segment, FIELD_SKIPS))))
            fail($sformatf("channel %0d: EVENTS skipped dumps %0d, expected %0d", channel,
                           events[23:16], saturated(seg_word(channel, segment, FIELD_SKIPS))));
        if (events[31:24] !== 8'h00)
            fail($sformatf("channel %0d: EVENTS bits 31:24 set", channel));
    endtask

    // Every channel of the mask sends its whole segment, is checked and is
    // then disabled.
    task automatic end_segments(logic [3:0] mask, int limit);
        wait_segments(mask, limit);
        wait_quiet(100);
        for (int channel = 0; channel < CHANNELS; channel++)
            if (mask[channel])
                finish_segment(channel, newest_seg[channel]);

        change_enable(mask, 4'h0);
        repeat (50) @(posedge clk);
        apb_expect(ADDRESS_RUNNING, 32'h0);
        expect_disabled(1, "after disable");
    endtask

    task automatic expect_drops(int expected);
        apb_expect(ADDRESS_DROPS, 32'(expected & 16'hFFFF));
    endtask

    task automatic wait_profile(int channel, int number);
        while (profile_latest[channel] < number)
            @(negedge clk);
    endtask

    task automatic expect_ready(logic [3:0] mask, int limit);
        for (int channel = 0; channel < CHANNELS; channel++)
            if (mask[channel] && (ready_rise[channel] < 0 || ready_rise[channel] > limit))
                fail($sformatf("smp%0d_ready rose at edge %0d after the core reset, limit %0d",
                               channel, ready_rise[channel], limit));
    endtask

    task automatic expect_disabled(int cycles, string reason);
        repeat (cycles) begin
            @(posedge clk);
            for (int channel = 0; channel < CHANNELS; channel++)
                if (smp_ready[channel] !== 1'b0)
                    fail($sformatf("smp%0d_ready high %s", channel, reason));
        end
    endtask

    // The APB copy of a count follows only while two pclk samples agree, so
    // it may lag a burst of steps by much more than the synchronizer. A read
    // must return a value that the count held since its last clear and no
    // less than the previous read. Once the count has been still for a
    // while, the read must show it.
    task automatic check_refused_read(int channel, int value, int previous, real previous_time,
                                      real start, real finish);
        int  first;
        int  last_value;
        real last_time;
        bit  found;
        bit  cleared;
        first = 0;
        for (int entry = 0; entry < timeline_count[channel]; entry++)
            if (timeline_value[channel][entry] == 0 && timeline_time[channel][entry] <= start - COUNT_LAG_NS)
                first = entry;
        found = 1'b0;
        cleared = 1'b0;
        last_value = 0;
        last_time = 0.0;
        for (int entry = first; entry < timeline_count[channel]; entry++)
            if (timeline_time[channel][entry] <= finish) begin
                if (timeline_value[channel][entry] == value)
                    found = 1'b1;
                if (timeline_value[channel][entry] == 0
                    && timeline_time[channel][entry] > previous_time - COUNT_LAG_NS)
                    cleared = 1'b1;
                last_value = timeline_value[channel][entry];
                last_time = timeline_time[channel][entry];
            end
        if (!found)
            fail($sformatf("EVENTS of channel %0d read %0d refused samples, a value the count did not hold",
                           channel, value));
        else if (value < previous && !cleared)
            fail($sformatf("EVENTS of channel %0d fell from %0d to %0d", channel, previous, value));
        else if (last_time <= start - COUNT_LAG_NS && value != last_value)
            fail($sformatf("EVENTS of channel %0d read %0d, the count has held %0d since %0t",
                           channel, value, last_value, last_time));
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic run_workload();
        int lowest;
        int rate;

        for (int channel = 0; channel < CHANNELS; channel++)
            configure(channel, 0);
        start_segments(4'hF, 0, SWITCH_NOW);
        change_enable(4'h0, 4'hF);
        wait_segments(4'hF, 400000);
        wait_quiet(200);
        for (int channel = 0; channel < CHANNELS; channel++)
            finish_segment(channel, 0);
        expect_drops(0);

        lowest = 0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            rate = 0;
            if (accepted[channel] > 1)
                rate = int'((longint'(accepted[channel]) - 1) * 128000
                            / (longint'(last_accept[channel]) - longint'(first_accept[channel])));
            if (channel == 0 || rate < lowest)
                lowest = rate;
        end
        $display("FIGURE sample_rate_ksps %0d", lowest);
        $display("FIGURE input_stalls %0d", input_stalls);
    endtask

    task automatic run_backpressure();
        drops_allowed = 1'b1;
        ready_density = 11;
        for (int channel = 0; channel < CHANNELS; channel++)
            configure(channel, 0);
        start_segments(4'hF, 0, SWITCH_NOW);
        change_enable(4'h0, 4'hF);

        // held low across several dumps
        wait_profile(0, 8);
        ready_low = 1'b1;
        repeat (3000) @(posedge clk);
        ready_low = 1'b0;

        // held low over the first maps, then open for the rest
        while (map_beats_seen == 0)
            @(negedge clk);
        ready_low = 1'b1;
        repeat (2500) @(posedge clk);
        ready_density = 16;
        ready_low = 1'b0;

        wait_segments(4'hF, 200000);
        wait_quiet(500);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            finish_segment(channel, 0);
            if (!last_whole[channel][1])
                fail($sformatf("channel %0d: last map not delivered whole", channel));
        end
        if (missing_beats == 0 || loss_flags == 0)
            fail($sformatf("back-pressure dropped %0d beats and flagged %0d reports",
                           missing_beats + missing_unstarted, loss_flags));
        expect_drops(missing_beats + missing_unstarted);
        $display("back-pressure: %0d beats dropped, %0d reports flagged",
                 missing_beats + missing_unstarted, loss_flags);

        map_segment();
    endtask

    bit ignored_reading = 1'b0;
    int ignored_limit_read = -1;

    // Second segment of the back-pressure run: map rounds on channels 0 to
    // 2 and an ignored epoch in every period of channel 3. DROPS is cleared
    // by a core reset first, since a capture is not defined to clear it.
    task automatic map_segment();
        change_enable(4'hF, 4'h0);
        repeat (50) @(posedge clk);
        apb_expect(ADDRESS_RUNNING, 32'h0);
        core_reset_pulse();
        #(COUNT_LAG_NS);
        expect_drops(0);
        missing_beats = 0;
        missing_unstarted = 0;
        loss_flags = 0;

        for (int channel = 0; channel < CHANNELS; channel++)
            configure(channel, 1);
        start_segments(4'hF, 1, SWITCH_NOW);
        change_enable(4'h0, 4'hF);
        ignored_reading = 1'b1;
        fork
            read_ignored_loop(3);
            begin
                map_rounds();
                wait_segments(4'hF, 150000);
                wait_quiet(500);
                ignored_reading = 1'b0;
            end
        join
        for (int channel = 0; channel < CHANNELS; channel++)
            finish_segment(channel, 1);
        if (repeated_epochs[3] <= 255 || ignored_limit_read < 0
            || repeated_epochs[3] <= ignored_limit_read)
            fail($sformatf("channel 3 repeated %0d epochs, %0d before EVENTS first read 255",
                           repeated_epochs[3], ignored_limit_read));
        expect_drops(missing_beats + missing_unstarted);
        $display("map rounds: %0d beats dropped, %0d reports flagged",
                 missing_beats + missing_unstarted, loss_flags);
    endtask

    // The ignored-epoch field of a channel's EVENTS, read while the count
    // passes its limit. It must never fall and must stop at 255.
    task automatic read_ignored_loop(int channel);
        logic [31:0] data;
        int          previous;
        int          offered;
        previous = 0;
        while (ignored_reading) begin
            repeat (100) @(posedge pclk);
            offered = repeated_epochs[channel];
            apb_read(channel_address(channel, OFFSET_EVENTS), data);
            if (int'(data[15:8]) < previous)
                fail($sformatf("EVENTS of channel %0d: ignored epochs fell from %0d to %0d",
                               channel, previous, data[15:8]));
            else if (int'(data[15:8]) > saturated(repeated_epochs[channel]))
                fail($sformatf("EVENTS of channel %0d read %0d ignored epochs, %0d were offered",
                               channel, data[15:8], repeated_epochs[channel]));
            if (data[15:8] == 8'd255 && ignored_limit_read < 0)
                ignored_limit_read = offered;
            previous = int'(data[15:8]);
        end
    endtask

    // Waits until the sink has taken a beat of a map of the channel at or
    // after a position
    task automatic wait_map_beat(int channel, int number, int position);
        while (!(map_channel == channel && map_number == number % 256
                 && map_position >= position))
            @(negedge clk);
    endtask

    task automatic hold_ready_low(int cycles);
        ready_low = 1'b1;
        repeat (cycles) @(posedge clk);
        ready_low = 1'b0;
    endtask

    // Channels 0 to 2 send their maps back to back in each round. The
    // first round holds the stream low from the middle of the first map
    // until the third has ended, so the last beat of the first map waits
    // in the third slot and the other two maps are dropped whole.
    //
    // Each later round holds the stream low once, from near the end of the
    // first map into the start of the second, 8 cycles less than in the
    // round before, so that the second map meets full slots at a different
    // beat in each round. Whatever part of it gets through must carry the
    // loss flag on its last beat. The third map is left alone, so that no
    // later drop sets the flag of the second again. The shortest hold comes
    // last because a map dropped whole at the end keeps the run waiting for
    // a quiet stream.
    task automatic map_rounds();
        int rounds;
        rounds = report_total[0][1][1];

        wait_map_beat(0, 0, 128);
        hold_ready_low(3000);
        repeat (500) @(posedge clk);
        if (report_open[0][1] || list_pointer[0][1] != 1 || last_whole[0][1])
            fail("map 0 of channel 0 did not end with beats lost");
        for (int channel = 1; channel < 3; channel++)
            if (report_open[channel][1] || list_pointer[channel][1] != 0)
                fail($sformatf("map 0 of channel %0d was not dropped whole", channel));

        for (int round = 1; round < rounds; round++) begin
            wait_map_beat(0, round, 248);
            hold_ready_low(52 - 8 * round);
        end
    endtask

    task automatic run_apb();
        int          pointer;
        logic [31:0] operation;
        logic [31:0] data;
        bit          error;

        for (int number = 0; number < apb_count; number++) begin
            pointer = 2 + 5 * number;
            operation = case_mem[pointer];
            if (operation[1:0] == 2'd2) begin
                #(real'(case_mem[pointer + 2]));
                continue;
            end
            apb_transfer(!operation[0], case_mem[pointer + 1][11:0], case_mem[pointer + 2],
                         data, error, operation[7], 1'b0,
                         number + 1 < apb_count && case_mem[pointer + 5][7]
                         && case_mem[pointer + 5][1:0] != 2'd2);
            if (operation[5] && error != operation[4])
                fail($sformatf("APB step %0d (%s %03h): pslverr %0d, expected %0d", number,
                               operation[0] ? "read" : "write", case_mem[pointer + 1], error,
                               operation[4]));
            if (operation[6] && (data & case_mem[pointer + 4]) !== case_mem[pointer + 3])
                fail($sformatf("APB step %0d (read %03h): %08h, expected %08h", number,
                               case_mem[pointer + 1], data & case_mem[pointer + 4],
                               case_mem[pointer + 3]));
        end
    endtask

    // continuous count reads of the core reset run
    bit reader_stop = 1'b0;
    int reader_reads = 0;

    task automatic read_counts_loop();
        logic [31:0] data;
        logic [31:0] last_dumps;
        logic [31:0] last_drops;
        bit          drops_cleared;
        int          last_refused;
        real         last_refused_time;
        real         start;
        real         finish;
        last_dumps = '0;
        last_drops = '0;
        last_refused = 0;
        last_refused_time = 0.0;
        drops_cleared = 1'b0;
        while (!reader_stop) begin
            start = $realtime;
            apb_read(channel_address(0, OFFSET_EVENTS), data);
            finish = $realtime;
            check_refused_read(0, int'(data[7:0]), last_refused, last_refused_time, start, finish);
            last_refused = int'(data[7:0]);
            last_refused_time = finish;

            apb_read(channel_address(0, OFFSET_DUMPS), data);
            if (data < last_dumps && !(core_reset_time > 0.0 && $realtime - core_reset_time < 2000.0))
                fail($sformatf("DUMPS of channel 0 fell from %0d to %0d", last_dumps, data));
            if (data > 32'(seg_word(0, 0, FIELD_DUMPS)))
                fail($sformatf("DUMPS of channel 0 read %0d, more than were sent", data));
            last_dumps = data;

            apb_read(ADDRESS_DROPS, data);
            if (core_reset_time > 0.0 && data == 0)
                drops_cleared = 1'b1;
            if (drops_cleared ? data != 0 : data < last_drops)
                fail($sformatf("DROPS read %0d after %0d", data, last_drops));
            last_drops = data;
            reader_reads++;
        end
    endtask

    task automatic run_core_reset();
        logic [31:0] drops;

        drops_allowed = 1'b1;
        for (int channel = 0; channel < CHANNELS; channel++)
            configure(channel, 0);
        start_segments(4'hF, 0, SWITCH_NOW);
        change_enable(4'h0, 4'hF);

        fork
            read_counts_loop();
            begin
                // drops first, then a core reset while they are counted
                wait_profile(0, 3);
                ready_low = 1'b1;
                repeat (1500) @(posedge clk);
                ready_low = 1'b0;
                wait_profile(0, 7);
                apb_read(ADDRESS_DROPS, drops);
                if (drops == 0)
                    fail("no drops counted before the core reset");

                note($sformatf("core reset with DROPS at %0d", drops));
                core_reset_restart(1, 1'b0);
                drops_allowed = 1'b0;
                repeat (8) @(posedge clk);
                // capture by edge 7 of the datasheet, the 8th edge counted here
                expect_ready(4'hF, 8);

                wait_segments(4'hF, 100000);
                wait_quiet(200);
                reader_stop = 1'b1;
            end
        join

        for (int channel = 0; channel < CHANNELS; channel++) begin
            finish_segment(channel, 1);
            expect_configuration(channel, 1);
        end
        apb_expect(ADDRESS_ENABLE, 32'hF);
        apb_expect(ADDRESS_RUNNING, 32'hF);
        expect_drops(0);
        if (reader_reads < 50)
            fail($sformatf("only %0d count reads", reader_reads));
    endtask

    task automatic run_apb_reset();
        for (int channel = 0; channel < CHANNELS; channel++)
            configure(channel, 0);
        start_segments(4'hF, 0, SWITCH_NOW);
        change_enable(4'h0, 4'hF);
        wait_profile(0, 4);

        // APB reset alone in mid-traffic, then a transfer in its first cycle
        fork
            begin
                @(posedge pclk);
                #6.0;
                presetn = 1'b0;
                #40.0;
                presetn = 1'b1;
                apb_write(channel_address(0, OFFSET_TAPS), seg_word(0, 1, 0), 1'b0, 1'b1);
            end
            begin
                @(negedge presetn);
                repeat (4) @(posedge clk);
                expect_disabled(100, "after the APB reset");
            end
        join
        enable_mask = '0;
        stop_sources(4'hF);
        wait_quiet(3000);
        apb_expect(ADDRESS_RUNNING, 32'h0);
        expect_segments(4'hF, 1, CLOSE_ENDED);

        // reset values, apart from the write just after the reset
        apb_expect(ADDRESS_ID, ID_VALUE);
        apb_expect(ADDRESS_ENABLE, 32'h0);
        apb_expect(channel_address(0, OFFSET_TAPS), seg_word(0, 1, 0));
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (channel > 0)
                apb_expect(channel_address(channel, OFFSET_TAPS), 32'd1024);
            apb_expect(channel_address(channel, OFFSET_PERIODS), 32'd1);
            apb_expect(channel_address(channel, OFFSET_CODE), 32'h7001003);
            apb_expect(channel_address(channel, OFFSET_SCALE), 32'h0);
            apb_expect(channel_address(channel, OFFSET_THRESHOLD), 32'h0);
        end

        for (int channel = 0; channel < CHANNELS; channel++)
            configure(channel, 1);
        start_sources(4'hF, 1);
        change_enable(4'h0, 4'hF);
        wait_segments(4'hF, 100000);
        wait_quiet(200);
        for (int channel = 0; channel < CHANNELS; channel++)
            finish_segment(channel, 1);
        expect_drops(0);
    endtask

    task automatic run_both_resets();
        for (int channel = 0; channel < CHANNELS; channel++)
            configure(channel, 0);
        start_segments(4'hF, 0, SWITCH_NOW);
        change_enable(4'h0, 4'hF);
        wait_profile(0, 4);

        core_reset_restart(1, 1'b1);
        enable_mask = '0;

        // nothing is enabled, so the offered samples wait
        expect_disabled(200, "with every channel disabled");
        apb_expect(ADDRESS_ENABLE, 32'h0);
        apb_expect(ADDRESS_RUNNING, 32'h0);
        apb_expect(ADDRESS_DROPS, 32'h0);
        apb_expect(channel_address(0, OFFSET_TAPS), seg_word(0, 1, 0));
        apb_expect(channel_address(1, OFFSET_TAPS), 32'd1024);

        for (int channel = 0; channel < CHANNELS; channel++)
            configure(channel, 1);
        change_enable(4'h0, 4'hF);
        wait_segments(4'hF, 100000);
        wait_quiet(200);
        for (int channel = 0; channel < CHANNELS; channel++)
            finish_segment(channel, 1);
    endtask

    task automatic run_enable_sweep();
        for (int channel = 0; channel < CHANNELS; channel++)
            configure(channel, 0);

        for (int offset = 0; offset < 14; offset++) begin
            start_segments(4'hF, 0, SWITCH_NOW);
            fork
                change_enable(4'h0, 4'hF);
                begin
                    @(posedge apb_psel);
                    repeat (offset) @(posedge clk);
                    core_reset_pulse();
                end
            join

            // restart the stream in case a sample went in before the reset
            start_segments(4'hF, 0, SWITCH_NOW);
            end_segments(4'hF, 20000);
        end
    endtask

    task automatic run_reenable();
        for (int channel = 0; channel < CHANNELS; channel++)
            configure(channel, 0);
        start_segments(4'hF, 0, SWITCH_NOW);
        change_enable(4'h0, 4'hF);

        fork
            begin
                // disable, reconfigure and enable while dump 3 is swept
                wait_profile(0, 3);
                stop_sources(4'h1);
                change_enable(4'h1, 4'h0);
                repeat (6) @(posedge clk);
                if (smp_ready[0] !== 1'b0)
                    fail("smp0_ready high after disable");
                configure(0, 1);
                expect_segments(4'h1, 1, SWITCH_LAZY);
                change_enable(4'h0, 4'h1);
                start_sources(4'h1, 1);
            end
            begin
                // disable and enable while idle, once the map has left
                wait_segments(4'h4, 100000);
                wait_quiet(100);
                finish_segment(2, 0);
                change_enable(4'h4, 4'h0);
                repeat (20) @(posedge clk);
                configure(2, 1);
                start_segments(4'h4, 1, SWITCH_NOW);
                change_enable(4'h0, 4'h4);
                repeat (100) @(posedge clk);
                apb_expect(ADDRESS_RUNNING, 32'h4, 32'h4);
            end
        join

        wait_segments(4'hF, 200000);
        wait_quiet(200);
        for (int channel = 0; channel < CHANNELS; channel++)
            finish_segment(channel, newest_seg[channel]);
        apb_expect(ADDRESS_RUNNING, 32'hF);
        expect_drops(0);

        // Every channel captures again once its maps have left. Channels 1
        // and 3 are enabled here for the first time after a map.
        change_enable(4'hF, 4'h0);
        repeat (50) @(posedge clk);
        apb_expect(ADDRESS_RUNNING, 32'h0);
        change_enable(4'h0, 4'hF);
        repeat (50) @(posedge clk);
        apb_expect(ADDRESS_RUNNING, 32'hF);

        capture_behind_port_beat();
    endtask

    // Edges seen by watch_capture: smp0_ready rising, the first beat of
    // channel 0 taken and the last one taken before the capture
    real capture_edge = -1.0;
    real first_beat_edge = -1.0;
    real last_beat_edge = -1.0;

    // Every beat of channel 0 taken after the capture is an error, since
    // the new run is offered no samples.
    task automatic watch_capture(int cycles);
        repeat (cycles) begin
            @(posedge clk);
            if (rst_n && axis_tvalid === 1'b1 && axis_tready === 1'b1 && axis_tid === 2'd0) begin
                if (capture_edge >= 0.0)
                    fail($sformatf("beat of the earlier run (tdest %0d, tuser %08h) left %0d cycles after the capture of channel 0",
                                   axis_tdest, axis_tuser,
                                   int'(($realtime - capture_edge) / period_ns)));
                else
                    last_beat_edge = $realtime;
                if (first_beat_edge < 0.0)
                    first_beat_edge = $realtime;
            end
            // sampled at the edge after the one that raised it
            if (smp_ready[0] === 1'b1 && capture_edge < 0.0)
                capture_edge = $realtime - period_ns;
        end
    endtask

    // Six dumps of channel 0 meet a stream held low, so profile 0 and mode
    // report 0 are staged and the later reports are dropped. Six beats are
    // then taken, which leaves the last beat of mode report 0 waiting at
    // the port and no beat of the channel in a staging slot. ENABLE is set
    // while that beat waits, and the capture must follow it out.
    task automatic capture_behind_port_beat();
        logic [31:0] dumps;
        logic [31:0] events;
        logic [31:0] running;
        int          taken;
        real         enable_edge;
        int          delay;

        change_enable(4'hF, 4'h0);
        repeat (50) @(posedge clk);
        apb_expect(ADDRESS_RUNNING, 32'h0);
        missing_beats = 0;
        missing_unstarted = 0;

        // six dumps into a stalled stream
        drops_allowed = 1'b1;
        ready_density = 16;
        ready_low = 1'b1;
        configure(0, 2);
        start_segments(4'h1, 2, SWITCH_NOW);
        change_enable(4'h0, 4'h1);
        do begin
            repeat (20) @(posedge clk);
            apb_read(channel_address(0, OFFSET_DUMPS), dumps);
        end while (dumps < 32'(seg_word(0, 2, FIELD_DUMPS)));
        repeat (100) @(posedge clk);
        change_enable(4'h1, 4'h0);

        fork
            repeat (300) @(posedge clk);
            begin
                repeat (20) @(posedge clk);
                apb_expect(ADDRESS_RUNNING, 32'h0);
                apb_expect(channel_address(0, OFFSET_DUMPS), 32'(seg_word(0, 2, FIELD_DUMPS)));
                apb_read(channel_address(0, OFFSET_EVENTS), events);
                if (events !== 32'(saturated(refused[0])))
                    fail($sformatf("EVENTS of channel 0 read %08h after six dumps, %0d refused",
                                   events, refused[0]));
            end
        join

        // profile 0 with beats 4 to 6 dropped, then mode report 0 up to its
        // last beat
        taken = beats_taken;
        ready_beats = 6;
        ready_low = 1'b0;
        while (beats_taken < taken + 6)
            @(negedge clk);
        repeat (2) @(negedge clk);
        if (list_pointer[0][0] != 1 || beats_got[0][0] != 5 || last_whole[0][0])
            fail($sformatf("profile 0 of channel 0: %0d beats, expected beats 0 to 3 and the last",
                           beats_got[0][0]));
        if (!report_open[0][2] || beats_got[0][2] != 1)
            fail("mode report 0 of channel 0 not open after its first beat");
        if (axis_tvalid !== 1'b1 || axis_tid !== 2'd0 || axis_tdest !== 2'd2
            || axis_tuser !== 32'h0000_0004 || axis_tlast !== 1'b1)
            fail($sformatf("port shows tvalid %b tid %0d tdest %0d tuser %08h tlast %b, expected the last beat of mode report 0",
                           axis_tvalid, axis_tid, axis_tdest, axis_tuser, axis_tlast));

        // enable while that beat waits
        repeat (50) @(posedge clk);
        capture_edge = -1.0;
        first_beat_edge = -1.0;
        last_beat_edge = -1.0;
        change_enable(4'h0, 4'h1);
        enable_edge = $realtime - DRIVE_NS;
        fork
            watch_capture(400);
            begin
                repeat (200) @(posedge clk);
                apb_read(ADDRESS_RUNNING, running);
                if (running[0] !== 1'b0)
                    fail("RUNNING bit 0 reads 1 while the last beat of mode report 0 waits at the port");
            end
        join
        if (capture_edge >= 0.0)
            fail($sformatf("smp0_ready rose %0.1f ns after the pclk edge that ended the ENABLE write, while the last beat of mode report 0 waited at the port",
                           capture_edge - enable_edge));

        // capture once the beat has left, and nothing of the earlier run after it
        ready_low = 1'b0;
        watch_capture(200);
        if (first_beat_edge < 0.0) begin
            fail("the last beat of mode report 0 was never taken");
        end else if (capture_edge < 0.0) begin
            fail("channel 0 did not capture after the last beat of mode report 0 left");
        end else if (capture_edge > first_beat_edge) begin
            delay = int'((capture_edge - first_beat_edge) / period_ns);
            if (delay > 8)
                fail($sformatf("smp0_ready rose %0d clk cycles after the last beat of mode report 0 was taken, limit 8",
                               delay));
            note($sformatf("channel 0 captured %0d clk cycles after the last beat of mode report 0 and %0d after the last beat of its earlier run were taken",
                           delay, int'((capture_edge - last_beat_edge) / period_ns)));
        end
        apb_expect(ADDRESS_RUNNING, 32'h1);
        finish_segment(0, 2, 1'b0);
        expect_drops(missing_beats + missing_unstarted);

        change_enable(4'h1, 4'h0);
        repeat (50) @(posedge clk);
        apb_expect(ADDRESS_RUNNING, 32'h0);
        drops_allowed = 1'b0;
    endtask

    // Peaks at the ends of each channel's search range, with the stream
    // always ready, so that every mode report and map reaches the checks
    task automatic run_mode_ends();
        for (int channel = 0; channel < CHANNELS; channel++)
            configure(channel, 0);
        start_segments(4'hF, 0, SWITCH_NOW);
        change_enable(4'h0, 4'hF);
        wait_segments(4'hF, 100000);
        wait_quiet(200);
        for (int channel = 0; channel < CHANNELS; channel++)
            finish_segment(channel, 0);
        expect_drops(0);
    endtask

    // Register values after an APB reset, apart from ENABLE
    task automatic expect_reset_configuration();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            apb_expect(channel_address(channel, OFFSET_TAPS), 32'd1024);
            apb_expect(channel_address(channel, OFFSET_PERIODS), 32'd1);
            apb_expect(channel_address(channel, OFFSET_CODE), 32'h7001003);
            apb_expect(channel_address(channel, OFFSET_SCALE), 32'h0);
            apb_expect(channel_address(channel, OFFSET_THRESHOLD), 32'h0);
        end
    endtask

    // One whole segment on every channel, as a check that nothing of an
    // earlier reset is left behind
    task automatic clean_segment();
        for (int channel = 0; channel < CHANNELS; channel++)
            configure(channel, 0);
        start_segments(4'hF, 0, SWITCH_NOW);
        change_enable(4'h0, 4'hF);
        end_segments(4'hF, 20000);
    endtask

    // APB reset in each clk cycle from the setup phase of the ENABLE write
    // to past the capture. A write that has not completed when the reset
    // falls waits through it and is carried out after, with the reset
    // configuration.
    task automatic run_presetn_sweep();
        real         fall_time;
        real         done_time;
        logic [31:0] expected;

        for (int offset = 0; offset < 16; offset++) begin
            for (int channel = 0; channel < CHANNELS; channel++)
                configure(channel, 0);
            fork
                begin
                    apb_write(ADDRESS_ENABLE, 32'hF);
                    done_time = $realtime - DRIVE_NS;
                end
                begin
                    @(posedge apb_psel);
                    repeat (offset) @(posedge clk);
                    #(period_ns * 0.3);
                    presetn = 1'b0;
                    fall_time = $realtime;
                    #40.0;
                    presetn = 1'b1;
                end
            join
            expected = done_time < fall_time ? 32'h0 : 32'hF;
            enable_mask = expected[3:0];

            if (expected == 32'h0) begin
                expect_disabled(60, $sformatf("after the APB reset at offset %0d", offset));
            end else begin
                repeat (30) @(posedge clk);
                apb_expect(ADDRESS_RUNNING, 32'hF);
            end
            apb_expect(ADDRESS_ENABLE, expected);
            expect_reset_configuration();
            change_enable(4'hF, 4'h0);
            repeat (50) @(posedge clk);
            apb_expect(ADDRESS_RUNNING, 32'h0);
            note($sformatf("APB reset at offset %0d: ENABLE %0h after it", offset, expected));

            clean_segment();
        end
    endtask

    // Reads of the refused count of channel 0 while a reset crosses it
    bit  sweep_reading = 1'b0;
    int  sweep_reads = 0;
    int  sweep_highest = 0;
    int  sweep_settled = 0;
    real sweep_settle_time = -1.0;

    task automatic read_refused_sweep();
        logic [31:0] data;
        real         start;
        while (sweep_reading) begin
            start = $realtime;
            apb_read(channel_address(0, OFFSET_EVENTS), data);
            sweep_reads++;
            if (int'(data[7:0]) > sweep_highest)
                fail($sformatf("EVENTS of channel 0 read %0d refused samples, never more than %0d were counted",
                               data[7:0], sweep_highest));
            else if (sweep_settle_time > 0.0 && start >= sweep_settle_time
                     && int'(data[7:0]) != sweep_settled)
                fail($sformatf("EVENTS of channel 0 read %0d refused samples, settled at %0d",
                               data[7:0], sweep_settled));
        end
    endtask

    // APB reset of two pclk cycles, returning at edge 0, the first pclk
    // edge at which presetn is sampled high
    task automatic apb_reset_pulse();
        @(posedge pclk);
        #6.0;
        presetn = 1'b0;
        #40.0;
        presetn = 1'b1;
        @(posedge pclk);
    endtask

    // Read whose setup phase ends at pclk edge number, called at edge 0
    task automatic read_at_edge(int number, logic [11:0] address, output logic [31:0] data);
        bit error;
        repeat (number - 1) @(posedge pclk);
        #(DRIVE_NS);
        apb_transfer(1'b0, address, 32'h0, data, error, 1'b0, 1'b1);
        if (error)
            fail($sformatf("APB read of %03h at edge %0d ended with pslverr", address, number));
    endtask

    // EVENTS of each channel read at the last edge that must return 0 after
    // an APB reset, then after a second reset at the first edge that must
    // return the count. The count is one refused sample, Gray code 01, since
    // a first synchronizer stage that kept its bit through the reset would
    // then agree with the cleared stage behind it and pass the count an edge
    // early.
    task automatic check_copies_after_apb_reset();
        logic [31:0] data;
        logic [3:0]  mask;

        for (int channel = 0; channel < CHANNELS; channel++) begin
            mask = 4'(1 << channel);
            configure(channel, 0);
            freeze_after[channel] = 1;
            freeze_time[channel] = -1.0;
            start_segments(mask, 0, SWITCH_NOW);
            change_enable(4'h0, mask);
            while (freeze_time[channel] < 0.0)
                @(negedge clk);
            #(COUNT_LAG_NS);
            apb_expect(channel_address(channel, OFFSET_EVENTS), 32'h1);

            apb_reset_pulse();
            enable_mask = '0;
            read_at_edge(5, channel_address(channel, OFFSET_EVENTS), data);
            if (data !== 32'h0)
                fail($sformatf("EVENTS of channel %0d read %08h at pclk edge 5 after the APB reset",
                               channel, data));

            apb_reset_pulse();
            read_at_edge(6, channel_address(channel, OFFSET_EVENTS), data);
            if (data !== 32'h1)
                fail($sformatf("EVENTS of channel %0d read %08h at pclk edge 6 after the APB reset, count 1",
                               channel, data));
            note($sformatf("channel %0d: EVENTS %08h at edge 6 after the APB reset", channel, data));
        end
    endtask

    // Refused samples of a channel counted at clk edges up to a time, from
    // the start of its source
    function automatic int refused_by(int channel, real limit);
        int value;
        value = 0;
        for (int entry = 0; entry < timeline_count[channel]; entry++)
            if (timeline_time[channel][entry] <= limit)
                value = timeline_value[channel][entry];
        return value;
    endfunction

    // With 1024 taps a full block of channel 0 waits about 990 cycles for
    // its sweep, and the refused count steps in every clk cycle meanwhile.
    // Eight back-to-back reads of EVENTS must each return a value that the
    // count held within COPY_AGE_NS of the pclk edge that ends the read.
    // The lower bound allows one clk cycle more than the two that a refusal
    // takes to reach the count.
    task automatic read_stepping_count();
        logic [31:0] data;
        bit          error;
        real         finish;
        int          low;
        int          high;
        string       reads;

        apb_write(channel_address(0, OFFSET_TAPS), 32'd1024);
        apb_write(channel_address(0, OFFSET_PERIODS), 32'd1);
        apb_write(channel_address(0, OFFSET_CODE), 32'h0700_1003);
        apb_write(channel_address(0, OFFSET_SCALE), 32'h0000_0C04);
        apb_write(channel_address(0, OFFSET_THRESHOLD), 32'd0);
        timeline_count[0] = 0;
        start_segments(4'h1, 0, SWITCH_NOW);
        change_enable(4'h0, 4'h1);
        while (refused[0] < 20)
            @(negedge clk);

        reads = "";
        for (int read = 0; read < 8; read++) begin
            apb_transfer(1'b0, channel_address(0, OFFSET_EVENTS), 32'h0, data, error, read > 0,
                         1'b0, read < 7);
            finish = $realtime - (read < 7 ? 0.0 : DRIVE_NS);
            low = refused_by(0, finish - COPY_AGE_NS - 3.0 * period_ns);
            high = refused_by(0, finish);
            if (error)
                fail("APB read of EVENTS ended with pslverr");
            else if (int'(data[7:0]) < low || int'(data[7:0]) > high)
                fail($sformatf("EVENTS of channel 0 read %0d refused samples at the pclk edge of %0.3f ns, where %0d to %0d were refused at the ports in the %0.3f ns before it",
                               data[7:0], finish, low, high, COPY_AGE_NS + 3.0 * period_ns));
            reads = {reads, $sformatf(" %0d (%0d-%0d)", data[7:0], low, high)};
        end
        note({"EVENTS of channel 0 while its refused count steps:", reads});

        change_enable(4'h1, 4'h0);
        stop_sources(4'h1);
        repeat (50) @(posedge clk);
        apb_expect(ADDRESS_RUNNING, 32'h0);
        if (beats_taken != 0)
            fail($sformatf("%0d beats sent, where no dump was due", beats_taken));
    endtask

    // A core or APB reset in each clk cycle after the last step of the
    // refused count of channel 0, through its Gray crossing to pclk. The
    // count steps at the second edge after the refused sample, and 21 is
    // a Gray code of five ones, so a clear moves five bits at once.
    task automatic run_count_sweep();
        int  expected_refused;
        real release_time;

        for (int kind = 0; kind < 2; kind++)
            for (int offset = 0; offset < 16; offset++) begin
                configure(0, 0);
                freeze_after[0] = 21;
                freeze_time[0] = -1.0;
                start_segments(4'h1, 0, SWITCH_NOW);
                change_enable(4'h0, 4'h1);
                while (freeze_time[0] < 0.0)
                    @(negedge clk);
                expected_refused = refused[0];
                sweep_highest = expected_refused;
                sweep_settle_time = -1.0;
                sweep_reading = 1'b1;

                fork
                    read_refused_sweep();
                    begin
                        repeat (offset) @(posedge clk);
                        #(period_ns * 0.3);
                        if (kind == 0) begin
                            rst_n = 1'b0;
                            core_reset_time = $realtime;
                            #(period_ns * 2.0);
                            rst_n = 1'b1;
                        end else begin
                            presetn = 1'b0;
                            #40.0;
                            presetn = 1'b1;
                        end
                        release_time = $realtime;
                        sweep_settled = kind == 0 ? 0 : expected_refused;
                        sweep_settle_time = release_time + COUNT_LAG_NS;
                        if (kind == 1) begin
                            repeat (4) @(posedge clk);
                            expect_disabled(40, "after the APB reset");
                        end
                        while ($realtime < sweep_settle_time + 400.0)
                            @(posedge clk);
                        sweep_reading = 1'b0;
                    end
                join

                if (kind == 0) begin
                    expect_ready(4'h1, 8);
                    apb_expect(ADDRESS_ENABLE, 32'h1);
                    apb_expect(channel_address(0, OFFSET_TAPS), seg_word(0, 0, 0));
                    apb_expect(ADDRESS_RUNNING, 32'h1);
                    change_enable(4'h1, 4'h0);
                end else begin
                    enable_mask = '0;
                    apb_expect(ADDRESS_ENABLE, 32'h0);
                    apb_expect(channel_address(0, OFFSET_TAPS), 32'd1024);
                end
                repeat (50) @(posedge clk);
                apb_expect(ADDRESS_RUNNING, 32'h0);
                if (kind == 0)
                    note($sformatf("core reset %0d cycles after refused sample %0d", offset,
                                   expected_refused));
                else
                    note($sformatf("APB reset %0d cycles after refused sample %0d", offset,
                                   expected_refused));
            end
        if (beats_taken != 0)
            fail($sformatf("%0d beats sent, where no dump was due", beats_taken));
        if (sweep_reads < 200)
            fail($sformatf("only %0d count reads", sweep_reads));

        read_stepping_count();
        check_copies_after_apb_reset();
        clean_segment();
    endtask

    // ------------------------------------------------------------------------
    // Each reset alone from a random state
    // ------------------------------------------------------------------------

    // Two xorshift streams seeded from the run name, one for the sequence
    // and one for the APB reader, so that the sequence does not depend on
    // how a simulator orders the two processes.
    logic [31:0] random_state [2];

    function automatic int random_below(int stream, int limit);
        logic [31:0] value;
        value = random_state[stream];
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        random_state[stream] = value;
        return int'(value % 32'(limit));
    endfunction

    function automatic int random_between(int stream, int low, int high);
        return low + random_below(stream, high - low + 1);
    endfunction

    function automatic int random_channel(logic [3:0] mask);
        int channel;
        do channel = random_below(0, CHANNELS);
        while (!mask[channel]);
        return channel;
    endfunction

    // random reads of every register while the traffic runs
    bit random_reader_stop = 1'b0;
    int random_reads = 0;
    int apb_resets = 0;

    task automatic read_random_loop();
        logic [31:0] data;
        logic [11:0] address;
        bit          error;
        int          channel;
        while (!random_reader_stop) begin
            case (random_below(1, 6))
                0:       address = ADDRESS_ID;
                1:       address = ADDRESS_ENABLE;
                2:       address = ADDRESS_RUNNING;
                3:       address = ADDRESS_DROPS;
                default: begin
                    channel = random_below(1, CHANNELS);
                    address = channel_address(channel, 4 * random_below(1, 7));
                end
            endcase
            apb_transfer(1'b0, address, 32'h0, data, error);
            random_reads++;
            if (error)
                fail($sformatf("APB read of %03h ended with pslverr", address));
            if (address == ADDRESS_ID && data !== ID_VALUE)
                fail($sformatf("APB read of ID: %08h", data));
            repeat (random_below(1, 4)) @(posedge pclk);
        end
    endtask

    // Drops while the result stream is held low. The strict checks return
    // once every channel has sent two more profiles and the mode report of
    // its latest profile, which moves each list past the reports dropped
    // whole, and no report is open.
    task automatic random_burst(logic [3:0] mask);
        int  mark [CHANNELS];
        int  start;
        int  channel;
        bit  settled;

        // Arguments are drawn one at a time, since simulators evaluate
        // them in different orders.
        channel = random_channel(mask);
        wait_profile(channel, random_between(0, 1, 3));
        drops_allowed = 1'b1;
        ready_low = 1'b1;
        repeat (random_between(0, 600, 1500)) @(posedge clk);
        ready_low = 1'b0;

        for (int other = 0; other < CHANNELS; other++)
            mark[other] = profile_latest[other];
        start = cycle;
        do begin
            @(negedge clk);
            settled = 1'b1;
            for (channel = 0; channel < CHANNELS; channel++)
                if (mask[channel] && (profile_latest[channel] < mark[channel] + 2
                                      || list_pointer[channel][2] <= profile_latest[channel]
                                      || report_open[channel][0] || report_open[channel][1]
                                      || report_open[channel][2]))
                    settled = 1'b0;
        end while (!settled && cycle - start < 8000);
        if (!settled)
            fail("the result stream did not settle after the back-pressure burst");
        drops_allowed = 1'b0;
    endtask

    // The reset falls early (captures and opening blocks), after a random
    // profile, while maps leave, or while the last dumps drain. Each run
    // deals the four phases to its episodes in a random order.
    task automatic random_trigger(logic [3:0] mask, int choice, output string phase);
        int maps_before;
        int channel;
        maps_before = map_beats_seen;
        case (choice)
            0: begin
                phase = "early";
                repeat (random_between(0, 0, 2000)) @(posedge clk);
            end
            1: begin
                phase = "after a profile";
                random_burst(mask);
                channel = random_channel(mask);
                wait_profile(channel, random_between(0, 6, 28));
                repeat (random_below(0, 400)) @(posedge clk);
            end
            2: begin
                phase = "during a map";
                random_burst(mask);
                while (map_beats_seen == maps_before)
                    @(negedge clk);
                repeat (random_below(0, 1200)) @(posedge clk);
            end
            default: begin
                phase = "while dumps drain";
                random_burst(mask);
                while (!sources_done(mask))
                    @(negedge clk);
                repeat (random_below(0, 1500)) @(posedge clk);
            end
        endcase
    endtask

    function automatic bit sources_done(logic [3:0] mask);
        for (int channel = 0; channel < CHANNELS; channel++)
            if (mask[channel] && !source_done[channel])
                return 1'b0;
        return 1'b1;
    endfunction

    // Core reset alone. The registers keep the configuration, so the
    // recovery segment, offered through the reset and in the first cycle
    // after it, runs with the same one.
    task automatic random_core_reset(logic [3:0] mask, int recovery, logic [31:0] drops_before);
        logic [31:0] data;

        @(posedge clk);
        #(period_ns * real'(random_between(0, 2, 8)) / 10.0);
        rst_n = 1'b0;
        core_reset_time = $realtime;
        note($sformatf("core reset, channels %b enabled, DROPS %0d", mask, drops_before));
        fork
            begin
                #(period_ns * 2.0);
                rst_n = 1'b1;
            end
            start_sources(mask, recovery, 1'b1);
        join
        random_reader_stop = 1'b1;
        expect_segments(mask, recovery, SWITCH_NOW, 1'b1);
        repeat (8) @(posedge clk);
        expect_ready(mask, 8);

        // counts cleared, read before the first dump of the recovery
        #(COUNT_LAG_NS);
        apb_expect(ADDRESS_DROPS, 32'h0);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            apb_expect(channel_address(channel, OFFSET_DUMPS), 32'h0);
            apb_read(channel_address(channel, OFFSET_EVENTS), data);
            if (!mask[channel] && data !== 32'h0)
                fail($sformatf("EVENTS of disabled channel %0d read %08h after the core reset",
                               channel, data));
            if (mask[channel] && (data[31:8] !== 24'h0 || int'(data[7:0]) > saturated(refused[channel])))
                fail($sformatf("EVENTS of channel %0d read %08h after the core reset, %0d refused",
                               channel, data, refused[channel]));
        end

        // registers kept
        apb_expect(ADDRESS_ENABLE, 32'(mask));
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (mask[channel])
                expect_configuration(channel, recovery);
            else if (ready_rise[channel] >= 0)
                fail($sformatf("smp%0d_ready rose after the core reset, channel disabled", channel));
        end

        end_segments(mask, 40000);
    endtask

    // APB reset alone. The channels are disabled, the core finishes what
    // it holds and keeps its counts, and the registers return to their
    // reset values. A transfer held through the reset, or else a write
    // started at the release, is the access in the first cycle after it.
    task automatic random_apb_reset(logic [3:0] mask, int traffic, int recovery,
                                    logic [31:0] drops_before);
        int          refused_fall [CHANNELS];
        int          refused_stop [CHANNELS];
        int          dumps_sent;
        bit          held;
        logic [3:0]  next_mask;
        logic [31:0] data;

        // every second reset meets an idle bus
        apb_resets++;
        if (apb_resets % 2 == 0) begin
            random_reader_stop = 1'b1;
            while (apb_serving != apb_ticket)
                @(posedge pclk);
        end

        @(posedge pclk);
        #(real'(random_between(0, 2, 17)) + 0.5);
        presetn = 1'b0;
        enable_mask = '0;
        for (int channel = 0; channel < CHANNELS; channel++)
            refused_fall[channel] = refused[channel];
        note($sformatf("APB reset, channels %b enabled, DROPS %0d", mask, drops_before));
        fork
            begin
                #40.0;
                presetn = 1'b1;
                random_reader_stop = 1'b1;
                held = apb_serving != apb_ticket;
                if (!held)
                    apb_write(channel_address(0, OFFSET_TAPS), seg_word(0, recovery, 0), 1'b0, 1'b1);
                note(held ? "read held through the APB reset" : "write at the APB reset release");
            end
            begin
                repeat (4) @(posedge clk);
                expect_disabled(100, "after the APB reset");
            end
        join
        stop_sources(mask);
        for (int channel = 0; channel < CHANNELS; channel++)
            refused_stop[channel] = refused[channel];
        wait_quiet(3000);

        // reports under way ended whole, counts kept
        apb_expect(ADDRESS_RUNNING, 32'h0);
        apb_expect(ADDRESS_DROPS, drops_before);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (!mask[channel])
                continue;
            dumps_sent = profile_latest[channel] + 1;
            if (list_seg[channel][0] != traffic || list_seg[channel][2] != traffic
                || list_pointer[channel][0] != dumps_sent || list_pointer[channel][2] != dumps_sent)
                fail($sformatf("channel %0d: %0d profiles and %0d mode reports after the APB reset, %0d dumps",
                               channel, list_pointer[channel][0], list_pointer[channel][2], dumps_sent));
            if (list_pointer[channel][1] != (dumps_sent == 32 ? 1 : 0))
                fail($sformatf("channel %0d: %0d maps after %0d dumps", channel,
                               list_pointer[channel][1], dumps_sent));
            apb_expect(channel_address(channel, OFFSET_DUMPS), 32'(dumps_sent));
            apb_read(channel_address(channel, OFFSET_EVENTS), data);
            if (int'(data[7:0]) < saturated(refused_fall[channel])
                || int'(data[7:0]) > saturated(refused_stop[channel]))
                fail($sformatf("EVENTS of channel %0d: %0d refused, counted %0d to %0d", channel,
                               data[7:0], refused_fall[channel], refused_stop[channel]));
            if (int'(data[15:8]) > seg_word(channel, traffic, FIELD_IGNORED) || data[31:16] !== 16'h0)
                fail($sformatf("EVENTS of channel %0d read %08h after the APB reset", channel, data));
        end
        expect_segments(mask, recovery, CLOSE_ENDED);

        // registers at reset values
        apb_expect(ADDRESS_ID, ID_VALUE);
        apb_expect(ADDRESS_ENABLE, 32'h0);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            apb_expect(channel_address(channel, OFFSET_TAPS),
                       (channel == 0 && !held) ? seg_word(0, recovery, 0) : 32'd1024);
            apb_expect(channel_address(channel, OFFSET_PERIODS), 32'd1);
            apb_expect(channel_address(channel, OFFSET_CODE), 32'h7001003);
            apb_expect(channel_address(channel, OFFSET_SCALE), 32'h0);
            apb_expect(channel_address(channel, OFFSET_THRESHOLD), 32'h0);
        end

        // recovery on a new set of channels
        next_mask = 4'(random_between(0, 1, 15));
        for (int channel = 0; channel < CHANNELS; channel++)
            if (next_mask[channel])
                configure(channel, recovery);
        start_segments(next_mask, recovery, SWITCH_NOW);
        change_enable(4'h0, next_mask);
        end_segments(next_mask, 40000);
    endtask

    // Episode e runs segment 2e as traffic on a random set of channels and
    // segment 2e+1 after the reset. The case gives the kind of reset: the
    // recovery of a core reset has the traffic's configuration.
    task automatic play_reset_alone(int seed);
        int          traffic;
        int          recovery;
        bit          core_kind;
        logic [3:0]  mask;
        logic [31:0] drops_before;
        string       phase;
        string       kind;
        int          phases [4];
        int          other;

        random_reads = 0;
        apb_resets = 0;
        random_state[0] = (32'(seed) * 32'h9E3779B9) | 32'h1;
        random_state[1] = (32'(seed) * 32'h85EBCA6B) ^ 32'h6A09E667;
        for (int choice = 0; choice < 4; choice++)
            phases[choice] = choice;
        for (int choice = 3; choice > 0; choice--) begin
            other = random_below(0, choice + 1);
            {phases[choice], phases[other]} = {phases[other], phases[choice]};
        end

        for (int episode = 0; episode < segment_count[0] / 2; episode++) begin
            traffic = 2 * episode;
            recovery = traffic + 1;
            core_kind = 1'b1;
            for (int channel = 0; channel < CHANNELS; channel++)
                for (int field = 0; field < 5; field++)
                    if (seg_word(channel, traffic, field) != seg_word(channel, recovery, field))
                        core_kind = 1'b0;

            mask = 4'(random_between(0, 1, 15));
            for (int channel = 0; channel < CHANNELS; channel++)
                if (mask[channel])
                    configure(channel, traffic);
            start_segments(mask, traffic, SWITCH_NOW);
            change_enable(4'h0, mask);

            random_reader_stop = 1'b0;
            fork
                read_random_loop();
                begin
                    random_trigger(mask, phases[episode % 4], phase);
                    apb_read(ADDRESS_DROPS, drops_before);
                    if (core_kind)
                        kind = "core";
                    else
                        kind = "APB";
                    note($sformatf("seed %0d, episode %0d: %s reset %s", seed, episode, kind, phase));
                    if (core_kind)
                        random_core_reset(mask, recovery, drops_before);
                    else
                        random_apb_reset(mask, traffic, recovery, drops_before);
                end
            join
        end
        if (random_reads < 100)
            fail($sformatf("seed %0d: only %0d random APB reads", seed, random_reads));
        note($sformatf("seed %0d: %0d random APB reads", seed, random_reads));
    endtask

    // Seeds of the reset_alone run, one case file each
    localparam int RESET_ALONE_SEEDS [2] = '{5, 23};

    function automatic string seed_case(int seed);
        return $sformatf("reset_alone_seed%0d", seed);
    endfunction

    // The seeds' cases are played one after the other in one run. Every
    // episode ends with its channels idle, disabled and checked, so the
    // next case is loaded only then and starts as a new episode would.
    task automatic run_reset_alone();
        foreach (RESET_ALONE_SEEDS[number]) begin
            if (number > 0)
                load_case(seed_case(RESET_ALONE_SEEDS[number]));
            if (!case_ok) begin
                fail({"no case file for ", seed_case(RESET_ALONE_SEEDS[number])});
                return;
            end
            play_reset_alone(RESET_ALONE_SEEDS[number]);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int max_cycles = 0;
    bit watchdog = 1'b0;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        load_case(test_name == "reset_alone" ? seed_case(RESET_ALONE_SEEDS[0]) : test_name);

        case (test_name)
            "workload":     max_cycles = 400000;
            "backpressure": max_cycles = 250000;
            "reset_alone":  max_cycles = 250000;
            default:        max_cycles = 120000;
        endcase

        // Power-up reset in two pulses. The first falls before the first clock
        // edge. A register behind a reset synchronizer that starts at zero sees
        // no falling edge there, so each synchronized reset is released and
        // asserted again half a nanosecond after the edge at which it rises
        // (three clk edges, two pclk edges), before any register can run on
        // a random start.
        rst_n = 1'b1;
        presetn = 1'b1;
        #1.0;
        rst_n = 1'b0;
        presetn = 1'b0;
        #40.0;
        fork
            begin
                rst_n = 1'b1;
                repeat (3) @(posedge clk);
                #0.5;
                rst_n = 1'b0;
            end
            begin
                presetn = 1'b1;
                repeat (2) @(posedge pclk);
                #0.5;
                presetn = 1'b0;
            end
        join

        // Outputs are judged from the second clock edge of the second pulse on
        fork
            begin
                repeat (2) @(posedge clk);
                reset_seen = 1'b1;
            end
        join_none
        #(220.0 - $realtime);
        presetn = 1'b1;
        #13.0;
        rst_n = 1'b1;
        repeat (10) @(posedge pclk);

        if (case_ok) begin
            apb_expect(ADDRESS_ID, ID_VALUE);
            case (test_name)
                "workload":      run_workload();
                "backpressure":  run_backpressure();
                "apb":           run_apb();
                "core_reset":    run_core_reset();
                "apb_reset":     run_apb_reset();
                "both_resets":   run_both_resets();
                "enable_sweep":  run_enable_sweep();
                "reenable":      run_reenable();
                "mode_ends":     run_mode_ends();
                "presetn_sweep": run_presetn_sweep();
                "count_sweep":   run_count_sweep();
                "reset_alone":   run_reset_alone();
                default:         fail({"unknown test ", test_name});
            endcase
        end else begin
            fail("no case file");
        end

        repeat (20) @(posedge clk);
        finish_run();
    end

    task automatic show_state();
        for (int channel = 0; channel < CHANNELS; channel++)
            $display("channel %0d: segment %0d, source %s, %0d samples taken, period %0d, reports %0d/%0d %0d/%0d %0d/%0d",
                     channel, newest_seg[channel], source_done[channel] ? "done" : "busy",
                     accepted[channel], source_period[channel],
                     list_pointer[channel][0], report_total[channel][list_seg[channel][0]][0],
                     list_pointer[channel][1], report_total[channel][list_seg[channel][1]][1],
                     list_pointer[channel][2], report_total[channel][list_seg[channel][2]][2]);
    endtask

    task automatic finish_run();
        int total;
        total = errors_main + errors_source + errors_sink + errors_apb + int'(watchdog);
        $display("test %s: %0d cycles, %0d beats, %0d errors", test_name, cycle, beats_taken, total);
        if (total == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "%0d errors", total);
        end
    endtask

    always @(posedge clk)
        if (max_cycles > 0 && cycle > max_cycles && !watchdog) begin
            watchdog = 1'b1;
            $display("ERROR: watchdog after %0d cycles", cycle);
            show_state();
            finish_run();
        end

endmodule
