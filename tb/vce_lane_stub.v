// ============================================================================
// vce_lane_stub.v : idle partition for top netlist simulations
// ============================================================================

module vce_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rx_valid,
    input  wire [127:0] rx_sample,
    input  wire [129:0] rx_symbol,
    input  wire         cfg_enable,
    input  wire         rd_req,
    input  wire [6:0]   rd_addr,
    output wire         rd_valid,
    output wire [63:0]  rd_data,
    output wire         est_done,
    input  wire         est_release,
    output wire         est_dropped,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    assign rd_valid    = 1'b0;
    assign rd_data     = 64'd0;
    assign est_done    = 1'b0;
    assign est_dropped = 1'b0;
    assign scan_out    = 8'h00;

endmodule
