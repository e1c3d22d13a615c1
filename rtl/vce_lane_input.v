// ============================================================================
// vce_lane_input.v : lane partition port registers
// ============================================================================

module vce_lane_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         rx_valid,
    input  wire [127:0] rx_sample,
    input  wire [129:0] rx_symbol,
    input  wire         cfg_enable,
    input  wire         rd_req,
    input  wire [6:0]   rd_addr,
    input  wire         est_release,

    output reg          core_rst_n,
    output reg          word_valid,
    output reg  [127:0] sample,
    output wire [129:0] decision,
    output reg          enable,
    output reg          read_request,
    output reg  [6:0]   read_address,
    output reg          release_request
);

    wire input_clk;

    reg [129:0] symbol;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // The port reset is registered here and resets the partition one edge
    // later, including the port registers below.
    always @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Control ports
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!core_rst_n) begin
            word_valid      <= 1'b0;
            enable          <= 1'b0;
            read_request    <= 1'b0;
            release_request <= 1'b0;
        end else begin
            word_valid      <= rx_valid;
            enable          <= cfg_enable;
            read_request    <= rd_req;
            release_request <= est_release;
        end
    end

    always @(posedge clk) begin
        read_address <= rd_addr;
    end

    // ------------------------------------------------------------------------
    // Lane word
    // ------------------------------------------------------------------------

    // Words of a disabled lane are never used, so they are not clocked in.
    vce_clock_gate u_cg_input (
        .clk         (clk),
        .enable      (rx_valid & cfg_enable),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        sample <= rx_sample;
        symbol <= rx_symbol;
    end

    // ------------------------------------------------------------------------
    // Decision decode
    // ------------------------------------------------------------------------

    // Each decision is recoded once for all columns as {positive, magnitude
    // three}. A code c has level 2c-3, so bit 1 gives the sign and equal
    // bits give a magnitude of 3.
    genvar s;
    generate
        for (s = 0; s < 65; s = s + 1) begin : decision_decode
            assign decision[2*s+1] = symbol[2*s+1];
            assign decision[2*s]   = ~(symbol[2*s+1] ^ symbol[2*s]);
        end
    endgenerate

endmodule
