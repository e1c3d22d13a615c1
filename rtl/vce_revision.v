// ============================================================================
// vce_revision.v : metal revision field of VCE_ID
// ============================================================================

// Each bit has a tie-low and a tie-high cell side by side. The bit's net is
// on one of them and the other output is left open, so that a metal-only
// change can set the bit by moving the net. The _R masters keep the flow's
// tie-fanout repair, which takes the _L masters, away from these cells, and
// keep holds the open cell through synthesis.
module vce_revision (
    output wire [3:0] revision
);

    // bit 0
    (* keep *)
    TIELOx1_ASAP7_75t_R bit0_low (
        .L (revision[0])
    );

    (* keep *)
    TIEHIx1_ASAP7_75t_R bit0_high (
        .H ()
    );

    // bit 1
    (* keep *)
    TIELOx1_ASAP7_75t_R bit1_low (
        .L (revision[1])
    );

    (* keep *)
    TIEHIx1_ASAP7_75t_R bit1_high (
        .H ()
    );

    // bit 2
    (* keep *)
    TIELOx1_ASAP7_75t_R bit2_low (
        .L (revision[2])
    );

    (* keep *)
    TIEHIx1_ASAP7_75t_R bit2_high (
        .H ()
    );

    // bit 3
    (* keep *)
    TIELOx1_ASAP7_75t_R bit3_low (
        .L (revision[3])
    );

    (* keep *)
    TIEHIx1_ASAP7_75t_R bit3_high (
        .H ()
    );

endmodule
