// ============================================================================
// vce_tie_cells.v : tie cells for the project's own simulations
// ============================================================================

// Stand in for the two kit masters that vce_revision instantiates, in the
// four-state check, the read latency runs and the proofs. Sign-off takes
// the kit's own cells.
module TIEHIx1_ASAP7_75t_R (
    output wire H
);

    assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_R (
    output wire L
);

    assign L = 1'b0;

endmodule
