// ============================================================================
// report_source.sv : staging slots and drop rule of one report source
// ============================================================================

module report_source #(
    parameter int WIDTH = 143
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,
    input  logic                  in_valid,
    input  logic                  in_first,
    input  logic                  in_last,
    input  logic [WIDTH-1:0]      in_payload,
    input  logic                  pop,
    output logic                  head_valid,
    output logic                  head_last,
    output logic                  head_loss,
    output logic [WIDTH-1:0]      head_payload,
    output logic [2:0]            held_valid,
    output logic [2:0][WIDTH-1:0] held_payload,
    output logic                  drop
);

    // Three entries in arrival order. Ordinary beats may fill two. The
    // third takes only a last beat, and while it holds one every new report
    // is dropped whole.
    logic [1:0]  count;
    logic [1:0]  read_slot;
    logic [1:0]  write_slot;
    logic [2:0]  entry_last;
    logic [2:0]  entry_loss;
    logic        third_taken;
    logic        dropping;
    logic        lossy;
    logic [1:0]  count_left;
    logic        room;
    logic        third_free;
    logic        accept;
    logic        to_third;
    logic [2:0]  write_entry;
    logic [2:0]  entry_clk;

    assign count_left = count - {1'b0, pop};
    assign room       = (count_left < 2'd2);
    assign third_free = !third_taken || (pop && (count == 2'd1));

    always_comb begin
        accept   = 1'b0;
        to_third = 1'b0;
        drop     = 1'b0;
        if (in_valid) begin
            if (in_first && !third_free) begin
                drop = 1'b1;
            end else if (!in_first && dropping) begin
                drop = 1'b1;
            end else if (room) begin
                accept = 1'b1;
            end else if (in_last) begin
                accept   = 1'b1;
                to_third = 1'b1;
            end else begin
                drop = 1'b1;
            end
        end
    end

    // Report state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropping <= 1'b0;
            lossy    <= 1'b0;
        end else if (in_valid) begin
            if (in_first) begin
                dropping <= !third_free && !in_last;
                lossy    <= !accept;
            end else begin
                dropping <= dropping && !in_last;
                lossy    <= lossy || drop;
            end
        end
    end

    // Slot count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count       <= 2'd0;
            third_taken <= 1'b0;
        end else begin
            count <= count_left + {1'b0, accept};
            if (to_third) begin
                third_taken <= 1'b1;
            end else if (pop && (count == 2'd1)) begin
                third_taken <= 1'b0;
            end
        end
    end

    // Slot pointers and entry flags, which change only with a write or a read
    logic slot_clk;

    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (accept || pop),
        .test_enable (test_enable),
        .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot  <= 2'd0;
            write_slot <= 2'd0;
            held_valid <= 3'b0;
            entry_last <= 3'b0;
            entry_loss <= 3'b0;
        end else begin
            if (pop) begin
                read_slot <= (read_slot == 2'd2) ? 2'd0 : (read_slot + 2'd1);
            end
            if (accept) begin
                write_slot <= (write_slot == 2'd2) ? 2'd0 : (write_slot + 2'd1);
            end
            for (int e = 0; e < 3; e++) begin
                if (write_entry[e]) begin
                    held_valid[e] <= 1'b1;
                    entry_last[e] <= in_last;
                    entry_loss[e] <= in_last && !in_first && lossy;
                end else if (pop && (read_slot == 2'(e))) begin
                    held_valid[e] <= 1'b0;
                end
            end
        end
    end

    // Entry payloads, written once per beat
    for (genvar e = 0; e < 3; e++) begin : g_entry
        logic [WIDTH-1:0] stored;

        assign write_entry[e] = accept && (write_slot == 2'(e));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write_entry[e]),
            .test_enable (test_enable),
            .gclk        (entry_clk[e])
        );

        // No reset: read only where held_valid is set
        always_ff @(posedge entry_clk[e]) begin
            stored <= in_payload;
        end

        assign held_payload[e] = stored;
    end

    // Slot 3 of the two-bit pointer never occurs
    always_comb begin
        case (read_slot)
            2'd1: begin
                head_payload = held_payload[1];
                head_last    = entry_last[1];
                head_loss    = entry_loss[1];
            end
            2'd2: begin
                head_payload = held_payload[2];
                head_last    = entry_last[2];
                head_loss    = entry_loss[2];
            end
            default: begin
                head_payload = held_payload[0];
                head_last    = entry_last[0];
                head_loss    = entry_loss[0];
            end
        endcase
    end

    assign head_valid = (count != 2'd0);

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    a_slots_bound : assert property (
        @(posedge clk) disable iff (!rst_n)
        (count == 2'd3) |-> third_taken
    );

    a_pop_valid : assert property (
        @(posedge clk) disable iff (!rst_n)
        pop |-> head_valid
    );

    a_third_last : assert property (
        @(posedge clk) disable iff (!rst_n)
        to_third |-> in_last
    );

endmodule
