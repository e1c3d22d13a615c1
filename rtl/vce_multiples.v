// ============================================================================
// vce_multiples.v : sample multiples for the select cells
// ============================================================================

module vce_multiples (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         accept,
    input  wire [127:0] sample,

    output reg  [127:0] times1,
    output reg  [127:0] times3,
    output reg  [127:0] times9
);

    wire multiples_clk;

    wire [127:0] times3_next;
    wire [127:0] times9_next;

    // ------------------------------------------------------------------------
    // 3x and 9x
    // ------------------------------------------------------------------------

    // Only the bits that differ from x are kept: 3x bits 8:1 and 9x bits
    // 10:3. The lower bits equal those of x and the upper bits its sign.
    genvar p;
    generate
        for (p = 0; p < 16; p = p + 1) begin : lane_sample
            wire [7:0] x = sample[8*p +: 8];

            assign times3_next[8*p +: 8] = {x[7], x[7:1]} + x;
            assign times9_next[8*p +: 8] = {{3{x[7]}}, x[7:3]} + x;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Broadcast registers
    // ------------------------------------------------------------------------

    // These registers drive every term column directly, with no logic after
    // them, because the broadcast wires set the correlate stage timing.
    vce_clock_gate u_cg_multiples (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (multiples_clk)
    );

    always @(posedge multiples_clk) begin
        times1 <= sample;
        times3 <= times3_next;
        times9 <= times9_next;
    end

endmodule
