// ============================================================================
// vce_revision_tb.sv : VCE_ID read over the ring from a netlist
// ============================================================================

`timescale 1ns/1ps

module vce_revision_tb;

    localparam real        RING_PERIOD = 4.0;
    localparam real        RING_PHASE  = 1.2371;
    localparam int         RING_LIMIT  = 400;
    localparam logic [7:0] ADDR_ID     = 8'h00;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b0;
    logic ring_rst_n = 1'b0;

    always #0.4545 clk = ~clk;

    initial begin
        #(RING_PHASE);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic [47:0] ring_in_data  = '0;
    logic        ring_in_valid = 1'b0;
    logic [47:0] ring_out_data;
    logic        ring_out_valid;
    logic [7:0]  scan_out;
    logic [63:0] coef_data  [4];
    logic        coef_valid [4];
    logic        coef_first [4];
    logic        coef_last  [4];

    coquimbo_vce dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx0_valid      (1'b0),
        .rx0_sample     (128'd0),
        .rx0_symbol     (130'd0),
        .rx1_valid      (1'b0),
        .rx1_sample     (128'd0),
        .rx1_symbol     (130'd0),
        .rx2_valid      (1'b0),
        .rx2_sample     (128'd0),
        .rx2_symbol     (130'd0),
        .rx3_valid      (1'b0),
        .rx3_sample     (128'd0),
        .rx3_symbol     (130'd0),
        .coef0_valid    (coef_valid[0]),
        .coef0_first    (coef_first[0]),
        .coef0_last     (coef_last[0]),
        .coef0_data     (coef_data[0]),
        .coef0_ready    (1'b1),
        .coef1_valid    (coef_valid[1]),
        .coef1_first    (coef_first[1]),
        .coef1_last     (coef_last[1]),
        .coef1_data     (coef_data[1]),
        .coef1_ready    (1'b1),
        .coef2_valid    (coef_valid[2]),
        .coef2_first    (coef_first[2]),
        .coef2_last     (coef_last[2]),
        .coef2_data     (coef_data[2]),
        .coef2_ready    (1'b1),
        .coef3_valid    (coef_valid[3]),
        .coef3_first    (coef_first[3]),
        .coef3_last     (coef_last[3]),
        .coef3_data     (coef_data[3]),
        .coef3_ready    (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Read of VCE_ID
    // ------------------------------------------------------------------------

    logic [31:0] expected;
    logic [47:0] request;
    logic [47:0] response;
    int          edges;
    bit          answered;

    initial begin
        if (!$value$plusargs("expect=%h", expected)) begin
            $display("REVISION SIM FAIL: no +expect given");
            $finish;
        end

        // core reset first, the ring after, as the top-level bench does
        repeat (8) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        repeat (6) @(posedge ring_clk);
        #(RING_PERIOD / 3.0);
        ring_rst_n = 1'b1;

        // the core leaves its reset stretch and the node sees it running
        repeat (64) @(posedge clk);
        repeat (8) @(posedge ring_clk);

        // Slots are driven at the falling edge of ring_clk, as the top-level
        // bench does. Hop count 0 addresses this node.
        request = {1'b0, 1'b0, 2'd0, 4'd0, ADDR_ID, 32'd0};
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = request;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;

        answered = 1'b0;
        for (edges = 0; edges < RING_LIMIT && !answered; edges++) begin
            @(negedge ring_clk);
            if (ring_out_valid !== 1'b0) begin
                response = ring_out_data;
                answered = 1'b1;
            end
        end

        if (!answered) begin
            $display("REVISION SIM FAIL: no response to the read of VCE_ID in %0d ring cycles", RING_LIMIT);
        end else if (ring_out_valid !== 1'b1 || response[47:32] !== 16'h8000) begin
            $display("REVISION SIM FAIL: response slot %012h (valid %b), expected an OK read response from 0x%02h",
                     response, ring_out_valid, ADDR_ID);
        end else begin
            $display("REVISION READ VCE_ID %08h, expected %08h", response[31:0], expected);
            if (response[31:0] === expected)
                $display("REVISION SIM PASS");
            else
                $display("REVISION SIM FAIL: VCE_ID %08h, expected %08h", response[31:0], expected);
        end
        $finish;
    end

endmodule
