// ============================================================================
// vce_rx_retime.v : lane bus retiming register
// ============================================================================

module vce_rx_retime (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         rx_valid,
    input  wire [127:0] rx_sample,
    input  wire [129:0] rx_symbol,
    output reg          lane_valid,
    output reg  [127:0] lane_sample,
    output reg  [129:0] lane_symbol
);

    wire word_clk;

    // valid
    always @(posedge clk) begin
        if (!rst_n)
            lane_valid <= 1'b0;
        else
            lane_valid <= rx_valid;
    end

    // The data register is clocked only for valid words and has no reset,
    // because words with valid low are never used downstream.
    vce_clock_gate u_cg_word (
        .clk         (clk),
        .enable      (rx_valid),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        lane_sample <= rx_sample;
        lane_symbol <= rx_symbol;
    end

endmodule
