// ============================================================================
// report_tx.sv : report arbitration and AXI4-Stream output
// ============================================================================

// Drop-free argument with axis_tready held high
//
// The output queue then takes a beat in every cycle, so a beat is granted in
// every cycle in which a source holds one. The map is served first, then the
// profiles round-robin, then the mode reports round-robin.
//
// Map: a tap pair ends two beats on consecutive cycles, at most once in 8
// cycles. Each leaves in the cycle after it arrives.
//
// Profiles: beats of a dump are 8 cycles apart, except a short last beat,
// which may follow one cycle after its predecessor, and the next dump's first
// beat comes at least 8 cycles after a last beat (T' >= T). A waiting beat
// sees each other profile source served at most once and the map at most
// twice, so it leaves within 6 cycles, before its source's next beat.
//
// Mode reports: two beats per dump, and a channel's dumps are at least T'
// cycles apart. In the densest case (T = 65, a dump in every block of every
// channel, the FFT busy) profiles and map take 52.5 of every 66 grants, which
// leaves 13.5 for the 8 mode beats, so a mode report normally finds its
// source empty. This part is a rate argument, not a cycle-exact bound, and
// a_no_drop_when_ready watches it.

module report_tx (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_enable,
    input  logic [3:0]          profile_valid,
    input  logic [3:0]          profile_first,
    input  logic [3:0]          profile_last,
    input  logic [3:0][142:0]   profile_payload,
    input  logic [3:0]          mode_valid,
    input  logic [3:0]          mode_first,
    input  logic [3:0]          mode_last,
    input  logic [3:0][111:0]   mode_payload,
    input  logic                map_valid,
    input  logic                map_first,
    input  logic                map_last,
    input  logic [155:0]        map_payload,
    output logic                axis_tvalid,
    input  logic                axis_tready,
    output logic [127:0]        axis_tdata,
    output logic                axis_tlast,
    output logic [1:0]          axis_tid,
    output logic [1:0]          axis_tdest,
    output logic [31:0]         axis_tuser,
    output logic [8:0]          drop,
    output logic [3:0]          busy
);

    localparam logic [1:0] DEST_PROFILE = 2'd0;
    localparam logic [1:0] DEST_MAP     = 2'd1;
    localparam logic [1:0] DEST_MODES   = 2'd2;

    // ------------------------------------------------------------------------
    // Sources
    // ------------------------------------------------------------------------

    logic [3:0]                 profile_pop;
    logic [3:0]                 profile_ready;
    logic [3:0]                 profile_head_last;
    logic [3:0]                 profile_head_loss;
    logic [3:0][142:0]          profile_head;
    logic [3:0][2:0]            profile_held;
    logic [3:0]                 mode_pop;
    logic [3:0]                 mode_ready;
    logic [3:0]                 mode_head_last;
    logic [3:0]                 mode_head_loss;
    logic [3:0][111:0]          mode_head;
    logic [3:0][2:0]            mode_held;
    logic                       map_pop;
    logic                       map_ready;
    logic                       map_head_last;
    logic                       map_head_loss;
    logic [155:0]               map_head;
    logic [2:0]                 map_held;
    logic [2:0][155:0]          map_held_payload;
    logic [3:0][2:0][142:0]     unused_profile_payload;
    logic [3:0][2:0][111:0]     unused_mode_payload;

    for (genvar c = 0; c < 4; c++) begin : g_channel
        report_source #(
            .WIDTH (143)
        ) u_profile (
            .clk          (clk),
            .rst_n        (rst_n),
            .test_enable  (test_enable),
            .in_valid     (profile_valid[c]),
            .in_first     (profile_first[c]),
            .in_last      (profile_last[c]),
            .in_payload   (profile_payload[c]),
            .pop          (profile_pop[c]),
            .head_valid   (profile_ready[c]),
            .head_last    (profile_head_last[c]),
            .head_loss    (profile_head_loss[c]),
            .head_payload (profile_head[c]),
            .held_valid   (profile_held[c]),
            .held_payload (unused_profile_payload[c]),
            .drop         (drop[c])
        );

        report_source #(
            .WIDTH (112)
        ) u_modes (
            .clk          (clk),
            .rst_n        (rst_n),
            .test_enable  (test_enable),
            .in_valid     (mode_valid[c]),
            .in_first     (mode_first[c]),
            .in_last      (mode_last[c]),
            .in_payload   (mode_payload[c]),
            .pop          (mode_pop[c]),
            .head_valid   (mode_ready[c]),
            .head_last    (mode_head_last[c]),
            .head_loss    (mode_head_loss[c]),
            .head_payload (mode_head[c]),
            .held_valid   (mode_held[c]),
            .held_payload (unused_mode_payload[c]),
            .drop         (drop[4 + c])
        );
    end

    report_source #(
        .WIDTH (156)
    ) u_map (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .in_valid     (map_valid),
        .in_first     (map_first),
        .in_last      (map_last),
        .in_payload   (map_payload),
        .pop          (map_pop),
        .head_valid   (map_ready),
        .head_last    (map_head_last),
        .head_loss    (map_head_loss),
        .head_payload (map_head),
        .held_valid   (map_held),
        .held_payload (map_held_payload),
        .drop         (drop[8])
    );


    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    logic       queue_room;
    logic [1:0] profile_pointer;
    logic [1:0] mode_pointer;
    logic       profile_found;
    logic [1:0] profile_pick;
    logic       mode_found;
    logic [1:0] mode_pick;
    logic       grant_map;
    logic       grant_profile;
    logic       grant_mode;
    logic       push;

    // Round-robin within a class, starting after the last grant
    always_comb begin
        profile_found = 1'b0;
        profile_pick  = 2'd0;
        for (int step = 4; step >= 1; step--) begin
            if (profile_ready[2'(profile_pointer + 2'(step))]) begin
                profile_found = 1'b1;
                profile_pick  = 2'(profile_pointer + 2'(step));
            end
        end
    end

    always_comb begin
        mode_found = 1'b0;
        mode_pick  = 2'd0;
        for (int step = 4; step >= 1; step--) begin
            if (mode_ready[2'(mode_pointer + 2'(step))]) begin
                mode_found = 1'b1;
                mode_pick  = 2'(mode_pointer + 2'(step));
            end
        end
    end

    assign grant_map     = queue_room && map_ready;
    assign grant_profile = queue_room && !map_ready && profile_found;
    assign grant_mode    = queue_room && !map_ready && !profile_found && mode_found;
    assign push          = grant_map || grant_profile || grant_mode;

    assign map_pop     = grant_map;
    assign profile_pop = grant_profile ? (4'd1 << profile_pick) : 4'd0;
    assign mode_pop    = grant_mode ? (4'd1 << mode_pick) : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            profile_pointer <= 2'd3;
            mode_pointer    <= 2'd3;
        end else begin
            if (grant_profile) begin
                profile_pointer <= profile_pick;
            end
            if (grant_mode) begin
                mode_pointer <= mode_pick;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat formatting
    // ------------------------------------------------------------------------

    logic [142:0]     profile_beat;
    logic [111:0]     mode_beat;
    logic [3:0][31:0] mode_words;
    logic [127:0]     beat_data;
    logic [1:0]       beat_id;
    logic [1:0]       beat_dest;
    logic [31:0]      beat_user;
    logic             beat_last;
    logic             beat_loss;
    logic [10:0]      beat_index;
    logic [9:0]       beat_window;
    logic [7:0]       beat_number;

    assign profile_beat = profile_head[profile_pick];
    assign mode_beat    = mode_head[mode_pick];

    // Mode word: power, valid, tap. A mode is valid where its power is not
    // zero, and the second beat of a report is its last.
    for (genvar j = 0; j < 4; j++) begin : g_mode_word
        logic [15:0] power;
        logic [9:0]  tap;

        assign power         = mode_beat[26*j+25 -: 16];
        assign tap           = mode_beat[26*j+9 -: 10];
        assign mode_words[j] = {power, (power != 16'd0), 5'd0, tap};
    end

    always_comb begin
        if (map_ready) begin
            beat_data   = map_head[127:0];
            beat_id     = map_head[155:154];
            beat_dest   = DEST_MAP;
            beat_window = map_head[153:144];
            beat_number = map_head[143:136];
            beat_index  = {map_head[135:128], 3'd0};
            beat_last   = map_head_last;
            beat_loss   = map_head_loss;
        end else if (profile_found) begin
            beat_data   = profile_beat[127:0];
            beat_id     = profile_pick;
            beat_dest   = DEST_PROFILE;
            beat_window = 10'd0;
            beat_number = profile_beat[142:135];
            beat_index  = {1'b0, profile_beat[134:128], 3'd0};
            beat_last   = profile_head_last[profile_pick];
            beat_loss   = profile_head_loss[profile_pick];
        end else begin
            beat_data   = mode_words;
            beat_id     = mode_pick;
            beat_dest   = DEST_MODES;
            beat_window = 10'd0;
            beat_number = mode_beat[111:104];
            beat_index  = {8'd0, mode_head_last[mode_pick], 2'd0};
            beat_last   = mode_head_last[mode_pick];
            beat_loss   = mode_head_loss[mode_pick];
        end
    end

    assign beat_user = {1'b0, beat_loss && beat_last, (beat_index == 11'd0), beat_number, beat_window, beat_index};

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------

    // Two entries, the first of which drives the ports. axis_tready only
    // selects what the registers load, and the arbiter sees only whether the
    // second entry is free.
    logic [164:0] beat;
    logic [163:0] head;
    logic         head_last;
    logic [164:0] second;
    logic         second_valid;
    logic         head_free;
    logic         head_load;
    logic         second_load;
    logic         head_clk;
    logic         second_clk;

    assign beat       = {beat_last, beat_id, beat_dest, beat_user, beat_data};
    assign queue_room = !second_valid;
    assign head_free  = !axis_tvalid || axis_tready;
    assign head_load  = head_free && (second_valid || push);
    assign second_load = push && !head_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            axis_tvalid  <= 1'b0;
            second_valid <= 1'b0;
        end else if (head_free) begin
            axis_tvalid  <= second_valid || push;
            second_valid <= 1'b0;
        end else if (push) begin
            second_valid <= 1'b1;
        end
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (test_enable),
        .gclk        (head_clk)
    );

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_load),
        .test_enable (test_enable),
        .gclk        (second_clk)
    );

    // Last flag reset, so that no control output is unknown after reset
    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_last <= 1'b0;
        end else begin
            head_last <= second_valid ? second[164] : beat[164];
        end
    end

    // No reset: shown only with axis_tvalid and second_valid
    always_ff @(posedge head_clk) begin
        head <= second_valid ? second[163:0] : beat[163:0];
    end

    always_ff @(posedge second_clk) begin
        second <= beat;
    end

    assign axis_tlast = head_last;
    assign {axis_tid, axis_tdest, axis_tuser, axis_tdata} = head;

    // ------------------------------------------------------------------------
    // Channel work
    // ------------------------------------------------------------------------

    // A channel's beats in the staging slots and in the output queue count
    // as its work, so that it cannot capture before they have left.
    for (genvar c = 0; c < 4; c++) begin : g_busy
        logic [2:0] map_of_channel;
        logic       head_of_channel;
        logic       second_of_channel;

        for (genvar e = 0; e < 3; e++) begin : g_entry
            assign map_of_channel[e] = map_held[e] && (map_held_payload[e][155:154] == c);
        end

        assign head_of_channel   = axis_tvalid && (axis_tid == c);
        assign second_of_channel = second_valid && (second[163:162] == c);

        assign busy[c] = (|profile_held[c])
                      || (|mode_held[c])
                      || (|map_of_channel)
                      || head_of_channel
                      || second_of_channel;
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    a_axis_hold : assert property (
        @(posedge clk) disable iff (!rst_n)
        (axis_tvalid && !axis_tready) |=> (axis_tvalid && $stable(head))
    );

    // Ready at every edge since reset
    logic ready_throughout;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_throughout <= 1'b1;
        end else if (!axis_tready) begin
            ready_throughout <= 1'b0;
        end
    end

    a_no_drop_when_ready : assert property (
        @(posedge clk) disable iff (!rst_n)
        (ready_throughout && axis_tready) |-> (drop == 9'd0)
    );

    a_single_grant : assert property (
        @(posedge clk) disable iff (!rst_n)
        $onehot0({grant_map, grant_profile, grant_mode})
    );

endmodule
