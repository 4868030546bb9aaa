// ============================================================================
// scan_shifter.sv : shifts patterns through every scan chain
// ============================================================================

module scan_shifter #(
    parameter int CHAINS = 4
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    // Chain count, lengths and polarity traced from the netlist
    `include "chains.svh"

    if (CHAIN_COUNT != CHAINS) begin : g_count
        $error("scan_shifter: %0d chains traced, %0d ports", CHAIN_COUNT, CHAINS);
    end

    localparam int ALTERNATING = 16;
    localparam int WALKING     = 32;
    localparam int PATTERN     = ALTERNATING + WALKING;

    // Alternating bits, then a single one whose place depends on the chain so
    // that crossed chains show, then alternating bits of the other phase.
    function automatic logic stimulus(int chain, int cycle);
        if (cycle < ALTERNATING) return logic'((cycle + chain) % 2);
        if (cycle < PATTERN)     return logic'(cycle == ALTERNATING + chain % WALKING);
        return logic'((cycle + chain + 1) % 2);
    endfunction

    function automatic int longest();
        int length = 0;
        foreach (CHAIN_LENGTH[chain]) length = CHAIN_LENGTH[chain] > length ? CHAIN_LENGTH[chain] : length;
        return length;
    endfunction

    int compared   [CHAIN_COUNT];
    int mismatches [CHAIN_COUNT];
    int first_bad  [CHAIN_COUNT];
    int failed_chains;

    initial begin
        scan_in = '0;
        foreach (first_bad[chain]) begin
            compared[chain]   = 0;
            mismatches[chain] = 0;
            first_bad[chain]  = -1;
        end
        @(negedge clk);

        // Drive at the falling edge, read after the rising one
        for (int cycle = 0; cycle < longest() + PATTERN; cycle++) begin
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                scan_in[chain] = stimulus(chain, cycle);
            end
            @(negedge clk);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                int sent;
                logic expected;
                sent = cycle - CHAIN_LENGTH[chain] + 1;
                if (sent < 0) continue;
                expected = stimulus(chain, sent) ^ CHAIN_INVERTED[chain];
                compared[chain]++;
                if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                    if (first_bad[chain] < 0) first_bad[chain] = cycle;
                end
            end
        end

        // Report
        failed_chains = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            if (mismatches[chain] != 0 || compared[chain] < PATTERN) begin
                failed_chains++;
                $display("SCAN chain %0d: length %0d, %0d bits compared, %0d wrong, first at shift %0d",
                         chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain], first_bad[chain]);
            end else begin
                $display("SCAN chain %0d: length %0d, %0d bits compared, all as sent",
                         chain, CHAIN_LENGTH[chain], compared[chain]);
            end
        end
        if (failed_chains != 0) begin
            $error("SCAN FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
        end else begin
            $display("SCAN PASS: %0d chains, %0d shifts", CHAIN_COUNT, longest() + PATTERN);
        end
        $finish;
    end

endmodule
