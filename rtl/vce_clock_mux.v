// ============================================================================
// vce_clock_mux.v : ring clock select for scan shift
// ============================================================================

module vce_clock_mux (
    input  wire functional_clk,
    input  wire test_clk,
    input  wire test_mode,
    output wire clk_out
);

    assign clk_out = test_mode ? test_clk : functional_clk;

endmodule
