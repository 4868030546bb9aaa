// ============================================================================
// scan_capture.sv : one capture edge per clock through the gates
// ============================================================================

module scan_capture #(
    parameter int CHAINS = 4,
    parameter int CLOCKS = 1
) (
    output logic [CLOCKS-1:0] clocks,
    output logic              scan_en,
    output logic [CHAINS-1:0] scan_in
);

    // Chain lengths, gates, their flops and probes traced from the netlist
    `include "chains.svh"
    `include "gates.svh"

    if (CHAIN_COUNT != CHAINS) begin : g_chains
        $error("scan_capture: %0d chains traced, %0d ports", CHAIN_COUNT, CHAINS);
    end
    if (CLOCK_COUNT != CLOCKS) begin : g_clocks
        $error("scan_capture: %0d clocks traced, %0d driven", CLOCK_COUNT, CLOCKS);
    end

    localparam time PERIOD   = 40ns;
    localparam int  TRIES    = 8;
    localparam int  REPORTED = 10;

    int unsigned state;

    function automatic logic random_bit();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state[31];
    endfunction

    function automatic int longest();
        int length = 0;
        foreach (CHAIN_LENGTH[chain]) length = CHAIN_LENGTH[chain] > length ? CHAIN_LENGTH[chain] : length;
        return length;
    endfunction

    // Every clock shifts, so the flops of all clocks hold the new pattern.
    task automatic load(int seed);
        state = 32'h9e37_79b9 ^ seed;
        repeat (16) void'(random_bit());
        scan_en = 1'b1;
        repeat (longest()) begin
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = random_bit();
            #(PERIOD / 2) clocks = '1;
            #(PERIOD / 2) clocks = '0;
        end

        // scan_en falls with the clocks low, so each latch takes its condition
        scan_en = 1'b0;
        #(PERIOD / 2);
    endtask

    logic [GATE_COUNT-1:0] condition;
    logic [FLOP_COUNT-1:0] d_before;
    logic [FLOP_COUNT-1:0] q_before;
    logic [FLOP_COUNT-1:0] q_after;

    // A flop shows holding only where its D differs from its Q.
    function automatic bit differs(int flop);
        return !$isunknown({d_before[flop], q_before[flop]}) && d_before[flop] != q_before[flop];
    endfunction

    function automatic bit observable(int clock, logic value);
        for (int flop = 0; flop < FLOP_COUNT; flop++) begin
            int gate = FLOP_GATE[flop];
            if (GATE_CLOCK[gate] == clock && condition[gate] === value && differs(flop)) return 1'b1;
        end
        return 1'b0;
    endfunction

    int failures = 0;

    task automatic capture(int clock, int seed);
        int kept = -1;
        int gates_at [2] = '{0, 0};
        int gates_shown [2] = '{0, 0};
        int unknown_gates = 0;
        int unknown_flops = 0;
        int unknown_d = 0;
        int moved [2] = '{0, 0};
        int differing [2] = '{0, 0};
        int mismatches = 0;
        int gate_flops [GATE_COUNT];
        int gate_differing [GATE_COUNT];

        // Load until a closed and an open gate each have a flop whose D differs
        for (int attempt = 0; attempt < TRIES && kept < 0; attempt++) begin
            load(seed + attempt);
            condition = gate_condition;
            d_before  = flop_d;
            q_before  = flop_q;
            if (observable(clock, 1'b0) && observable(clock, 1'b1)) kept = seed + attempt;
        end
        if (kept < 0) begin
            $display("CAPTURE %s %s: FAIL: no load of seeds %0d to %0d gives a flop whose D differs from its Q behind both a closed and an open gate",
                     DESIGN, CLOCK_NAME[clock], seed, seed + TRIES - 1);
            failures++;
            kept = seed + TRIES - 1;
        end

        // Exactly one edge of this clock
        clocks[clock] = 1'b1;
        #(PERIOD / 2) clocks[clock] = 1'b0;
        #(PERIOD / 2);
        q_after = flop_q;

        // Flops against their gate's condition
        foreach (gate_flops[gate]) begin
            gate_flops[gate]     = 0;
            gate_differing[gate] = 0;
        end
        for (int flop = 0; flop < FLOP_COUNT; flop++) begin
            int gate = FLOP_GATE[flop];
            logic expected;
            if (GATE_CLOCK[gate] != clock) continue;
            gate_flops[gate]++;
            if ($isunknown(q_before[flop])) unknown_flops++;
            if ($isunknown(condition[gate])) continue;
            expected = condition[gate] ? d_before[flop] : q_before[flop];
            moved[condition[gate]]++;
            if (condition[gate] && $isunknown(d_before[flop])) unknown_d++;
            if (differs(flop)) begin
                differing[condition[gate]]++;
                gate_differing[gate]++;
            end
            if (q_after[flop] !== expected) begin
                mismatches++;
                if (mismatches <= REPORTED) begin
                    $display("CAPTURE %s: condition %b, D %b, Q %b before and %b after the edge (%s)",
                             FLOP_NAME[flop], condition[gate], d_before[flop], q_before[flop], q_after[flop],
                             GATE_NAME[gate]);
                end
            end
        end

        // Gates, one line each in the log
        for (int gate = 0; gate < GATE_COUNT; gate++) begin
            if (GATE_CLOCK[gate] != clock) continue;
            $display("gate %s %s: condition %b, %0d flops, %0d with D differing from Q",
                     CLOCK_NAME[clock], GATE_NAME[gate], condition[gate], gate_flops[gate], gate_differing[gate]);
            if ($isunknown(condition[gate])) begin
                unknown_gates++;
                if (unknown_gates <= REPORTED) $display("CAPTURE %s: condition unknown at the capture edge", GATE_NAME[gate]);
                continue;
            end
            gates_at[condition[gate]]++;
            if (gate_differing[gate] != 0) gates_shown[condition[gate]]++;
        end

        $display("CAPTURE %s %s: seed %0d, gates %0d at 0, %0d at 1, %0d unknown, flops %0d held, %0d captured, %0d mismatches",
                 DESIGN, CLOCK_NAME[clock], kept, gates_at[0], gates_at[1], unknown_gates, moved[0], moved[1], mismatches);
        $display("CAPTURE %s %s: D differs from Q at %0d held flops behind %0d gates and %0d captured flops behind %0d gates, %0d captured flops took an unknown D",
                 DESIGN, CLOCK_NAME[clock], differing[0], gates_shown[0], differing[1], gates_shown[1], unknown_d);
        if (unknown_gates != 0) begin
            $display("CAPTURE %s %s: FAIL: %0d gates with an unknown condition after the load", DESIGN, CLOCK_NAME[clock], unknown_gates);
            failures++;
        end
        if (unknown_flops != 0) begin
            $display("CAPTURE %s %s: FAIL: %0d gated flops unknown after the load", DESIGN, CLOCK_NAME[clock], unknown_flops);
            failures++;
        end
        if (mismatches != 0) begin
            $display("CAPTURE %s %s: FAIL: %0d gated flops neither held nor took D as their gate's condition asks",
                     DESIGN, CLOCK_NAME[clock], mismatches);
            failures++;
        end
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("capture_seed=%d", seed)) seed = 1;
        clocks  = '0;
        scan_en = 1'b1;
        scan_in = '0;
        #(PERIOD);

        for (int clock = 0; clock < CLOCKS; clock++) capture(clock, seed);

        if (failures != 0) $error("CAPTURE FAIL: %s, %0d findings", DESIGN, failures);
        else $display("CAPTURE PASS: %s, %0d gates, %0d gated flops", DESIGN, GATE_COUNT, FLOP_COUNT);
        $finish;
    end

endmodule
