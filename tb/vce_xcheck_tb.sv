// ============================================================================
// vce_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module vce_xcheck_tb;

    localparam int CYCLES      = 1200;
    localparam int RESET_EDGES = 40;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg clk        = 1'b0;
    reg ring_clk   = 1'b0;
    reg rst_n;
    reg ring_rst_n;

    always #0.4545 clk = ~clk;

    initial begin
        #1.237;
        forever #2.0 ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg          rx_valid  [0:3];
    reg  [127:0] rx_sample [0:3];
    reg  [129:0] rx_symbol [0:3];
    reg          coef_ready [0:3];
    wire         coef_valid [0:3];
    wire         coef_first [0:3];
    wire         coef_last  [0:3];
    wire [63:0]  coef_data  [0:3];

    reg          ring_in_valid = 1'b0;
    reg  [47:0]  ring_in_data  = 48'd0;
    wire         ring_out_valid;
    wire [47:0]  ring_out_data;
    wire [7:0]   scan_out;

    coquimbo_vce dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx0_valid      (rx_valid[0]),
        .rx0_sample     (rx_sample[0]),
        .rx0_symbol     (rx_symbol[0]),
        .rx1_valid      (rx_valid[1]),
        .rx1_sample     (rx_sample[1]),
        .rx1_symbol     (rx_symbol[1]),
        .rx2_valid      (rx_valid[2]),
        .rx2_sample     (rx_sample[2]),
        .rx2_symbol     (rx_symbol[2]),
        .rx3_valid      (rx_valid[3]),
        .rx3_sample     (rx_sample[3]),
        .rx3_symbol     (rx_symbol[3]),
        .coef0_valid    (coef_valid[0]),
        .coef0_first    (coef_first[0]),
        .coef0_last     (coef_last[0]),
        .coef0_data     (coef_data[0]),
        .coef0_ready    (coef_ready[0]),
        .coef1_valid    (coef_valid[1]),
        .coef1_first    (coef_first[1]),
        .coef1_last     (coef_last[1]),
        .coef1_data     (coef_data[1]),
        .coef1_ready    (coef_ready[1]),
        .coef2_valid    (coef_valid[2]),
        .coef2_first    (coef_first[2]),
        .coef2_last     (coef_last[2]),
        .coef2_data     (coef_data[2]),
        .coef2_ready    (coef_ready[2]),
        .coef3_valid    (coef_valid[3]),
        .coef3_first    (coef_first[3]),
        .coef3_last     (coef_last[3]),
        .coef3_data     (coef_data[3]),
        .coef3_ready    (coef_ready[3]),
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
    // Stimulus
    // ------------------------------------------------------------------------

    integer seed = 7;

    always @(negedge clk) begin : drive_lanes
        integer lane;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            rx_valid[lane]   = $random(seed);
            rx_sample[lane]  = {$random(seed), $random(seed), $random(seed), $random(seed)};
            rx_symbol[lane]  = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
            coef_ready[lane] = $random(seed);
        end
    end

    // Register traffic: enable every lane, then read the map
    integer ring_count = 0;

    always @(negedge ring_clk) begin
        ring_count    = ring_count + 1;
        ring_in_valid = 1'b0;
        ring_in_data  = 48'd0;
        if (ring_count % 24 == 0) begin
            ring_in_valid = 1'b1;
            case ((ring_count / 24) % 4)
                0: ring_in_data = {1'b0, 1'b1, 2'd0, 4'd0, 8'h01, 32'h0000000F};
                1: ring_in_data = {1'b0, 1'b0, 2'd0, 4'd0, 8'h00, 32'd0};
                2: ring_in_data = {1'b0, 1'b0, 2'd0, 4'd0, 8'h10, 32'd0};
                default: ring_in_data = {1'b0, 1'b0, 2'd0, 4'd2, 8'h07, 32'h12345678};
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // The core outputs are judged from the eighth edge with rst_n low, the
    // ring outputs from the fifth ring edge with ring_rst_n low.

    integer core_edges = 0;
    integer ring_edges = 0;
    integer failures   = 0;

    task report(input [8*24-1:0] name, input integer lane);
        begin
            failures = failures + 1;
            if (failures <= 20)
                $display("XCHECK FAIL %0s lane %0d unknown at %0t", name, lane, $time);
        end
    endtask

    task check_outputs;
        integer lane;
        begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (^coef_valid[lane] === 1'bx)
                    report("coef_valid", lane);
                if (^coef_first[lane] === 1'bx)
                    report("coef_first", lane);
                if (^coef_last[lane] === 1'bx)
                    report("coef_last", lane);
            end
            if (^ring_out_valid === 1'bx)
                report("ring_out_valid", 0);
            if (^scan_out === 1'bx)
                report("scan_out", 0);
        end
    endtask

    always @(posedge clk) begin
        core_edges = core_edges + 1;
        if (core_edges > 8 && ring_edges > 5)
            check_outputs;
    end

    always @(posedge ring_clk) begin
        ring_edges = ring_edges + 1;
        if (core_edges > 8 && ring_edges > 5)
            check_outputs;
    end

    initial begin
`ifndef XCHECK_NO_RESET
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (RESET_EDGES) @(posedge clk);
        #0.3;
`endif
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        repeat (CYCLES) @(posedge clk);
        if (failures == 0)
            $display("XCHECK PASS %0d core and %0d ring edges", core_edges, ring_edges);
        else
            $display("XCHECK FAIL %0d unknown control outputs", failures);
        $finish;
    end

endmodule
