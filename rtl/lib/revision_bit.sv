// ============================================================================
// revision_bit.sv : metal-programmable constant bit
// ============================================================================

module revision_bit #(
    parameter bit VALUE = 1'b0
) (
    output logic value
);

    logic high;
    logic low;
    logic source;

    // Both tie cells stand whatever VALUE is, so that the bit flips in metal
    // alone by moving the input of u_drive to the other tie cell.
    sg13g2_tiehi u_high (
        .L_HI (high)
    );

    sg13g2_tielo u_low (
        .L_LO (low)
    );

    if (VALUE) begin : g_source
        assign source = high;
    end else begin : g_source
        assign source = low;
    end

    sg13g2_buf_1 u_drive (
        .A (source),
        .X (value)
    );

endmodule
