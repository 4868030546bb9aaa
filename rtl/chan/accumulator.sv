// ============================================================================
// accumulator.sv : two accumulator banks with their own adders
// ============================================================================

module accumulator #(
    parameter int SUM_WIDTH = 18
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,
    input  logic                 odd_edge,
    input  logic [1:0]           read_request,
    input  logic [8:0]           read_row,
    input  logic [1:0]           write_request,
    input  logic [8:0]           write_row,
    input  logic [1:0]           read_load,
    input  logic [1:0]           write_load,
    input  logic                 write_fresh,
    input  logic [SUM_WIDTH-1:0] addend_i,
    input  logic [SUM_WIDTH-1:0] addend_q,
    input  logic [SUM_WIDTH-1:0] post_i,
    input  logic [SUM_WIDTH-1:0] post_q,
    output logic [1:0][63:0]     bank_sum
);

    logic [1:0]      access;
    logic [1:0]      write;
    logic [1:0][8:0] row;
    logic [31:0]     wide_addend_i;
    logic [31:0]     wide_addend_q;
    logic [63:0]     fresh;

    assign wide_addend_i = {{(32 - SUM_WIDTH){addend_i[SUM_WIDTH-1]}}, addend_i};
    assign wide_addend_q = {{(32 - SUM_WIDTH){addend_q[SUM_WIDTH-1]}}, addend_q};
    assign fresh         = {{(32 - SUM_WIDTH){post_i[SUM_WIDTH-1]}}, post_i,
                            {(32 - SUM_WIDTH){post_q[SUM_WIDTH-1]}}, post_q};

    // ------------------------------------------------------------------------
    // Address registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access <= '0;
            write  <= '0;
            row    <= '0;
        end else begin
            access <= read_request | write_request;
            write  <= write_request;
            for (int b = 0; b < 2; b++) begin
                if (read_request[b]) begin
                    row[b] <= read_row;
                end else if (write_request[b]) begin
                    row[b] <= write_row;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic [63:0] macro_data;
        logic        read_clk;
        logic [63:0] read_data;
        logic [31:0] sum_i;
        logic [31:0] sum_q;
        logic        write_clk;
        logic [63:0] write_data;

        sram_sp_512x64 u_bank (
            .clk   (clk),
            .en    (access[b]),
            .we    (write[b]),
            .addr  (row[b]),
            .wdata (write_data),
            .rdata (macro_data)
        );

        // Loaded two edges after the read edge. The macro output holds over
        // the edge between, which has the write parity, so the SDC can give
        // this path two cycles.
        clock_gate u_read_gate (
            .clk         (clk),
            .enable      (read_load[b]),
            .test_enable (test_enable),
            .gclk        (read_clk)
        );

        always_ff @(posedge read_clk) begin
            read_data <= macro_data;
        end

        assign sum_i       = read_data[63:32] + wide_addend_i;
        assign sum_q       = read_data[31:0] + wide_addend_q;
        assign bank_sum[b] = {sum_i, sum_q};

        // The next load of this bank comes with the write edge, so the data
        // holds for the macro without a second register
        clock_gate u_write_gate (
            .clk         (clk),
            .enable      (write_load[b]),
            .test_enable (test_enable),
            .gclk        (write_clk)
        );

        always_ff @(posedge write_clk) begin
            write_data <= write_fresh ? fresh : {sum_i, sum_q};
        end
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    // In the temporal logic of the lecture "Finite Automata and Temporal
    // Logic" (Introduction to Temporal Logic, Sample Property for the Main
    // State Machine). A read of bank b at an edge is access & ~write in the
    // cycle before it, and odd_edge gives that edge's parity. They are stated
    // outside the bank loop because Verilator evaluates $past and |=> wrongly
    // inside a generate loop.

    // B1: G ~(read_request[b] & write_request[b])
    property one_access(bit b);
        @(posedge clk) disable iff (!rst_n)
        !(read_request[b] && write_request[b]);
    endproperty

    // B2: G((access & ~write) -> (odd_edge = b))
    property read_parity(bit b);
        @(posedge clk) disable iff (!rst_n)
        (access[b] && !write[b]) |-> (odd_edge == b);
    endproperty

    // B3: G((access & write) -> (odd_edge = ~b))
    property write_parity(bit b);
        @(posedge clk) disable iff (!rst_n)
        (access[b] && write[b]) |-> (odd_edge != b);
    endproperty

    // B4: G((access & ~write) -> X ~(access & ~write))
    property read_held(bit b);
        @(posedge clk) disable iff (!rst_n)
        (access[b] && !write[b]) |=> !(access[b] && !write[b]);
    endproperty

    // B5: G(read_load -> YY(access & ~write))
    property read_load_after_read(bit b);
        @(posedge clk) disable iff (!rst_n)
        read_load[b] |-> $past(access[b] && !write[b], 2);
    endproperty

    bank0_one_access           : assert property (one_access(0));
    bank1_one_access           : assert property (one_access(1));
    bank0_read_parity          : assert property (read_parity(0));
    bank1_read_parity          : assert property (read_parity(1));
    bank0_write_parity         : assert property (write_parity(0));
    bank1_write_parity         : assert property (write_parity(1));
    bank0_read_held            : assert property (read_held(0));
    bank1_read_held            : assert property (read_held(1));
    bank0_read_load_after_read : assert property (read_load_after_read(0));
    bank1_read_load_after_read : assert property (read_load_after_read(1));

endmodule
