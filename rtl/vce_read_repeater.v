// ============================================================================
// vce_read_repeater.v : response repeater register of one lane
// ============================================================================

module vce_read_repeater (
    input  wire        clk,
    input  wire        rst_n,

    // partition
    input  wire        rd_valid,
    input  wire [26:0] rd_correlation,
    input  wire [21:0] rd_energy,
    input  wire        est_done,
    input  wire        est_dropped,

    // readout and registers
    output reg         repeat_valid,
    output reg  [26:0] repeat_correlation,
    output reg  [21:0] repeat_energy,
    output reg         repeat_done,
    output reg         repeat_dropped
);

    // pulses
    always @(posedge clk) begin
        if (!rst_n) begin
            repeat_valid   <= 1'b0;
            repeat_done    <= 1'b0;
            repeat_dropped <= 1'b0;
        end else begin
            repeat_valid   <= rd_valid;
            repeat_done    <= est_done;
            repeat_dropped <= est_dropped;
        end
    end

    // The word has no reset, because the readout takes it only with its valid.
    always @(posedge clk) begin
        repeat_correlation <= rd_correlation;
        repeat_energy      <= rd_energy;
    end

endmodule
