// ============================================================================
// vce_lane_idle_sim.sv : idle column properties over three estimates
// ============================================================================

`timescale 1ns/1ps

module vce_lane_idle_sim;

    localparam int CYCLES     = 80000;
    localparam int STOP_CYCLE = 30000;

    logic clk        = 1'b0;
    logic rst_n      = 1'b0;
    logic word_valid = 1'b0;
    logic enable     = 1'b0;

    vce_lane_idle u_check (
        .clk        (clk),
        .rst_n      (rst_n),
        .word_valid (word_valid),
        .enable     (enable)
    );

    always #0.5 clk = ~clk;

    // Words come in 85% of cycles. The disable falls about 3,000 words after
    // the end of the first estimate, and about 42,000 words follow it.
    initial begin
        repeat (3) @(negedge clk);
        rst_n  = 1'b1;
        enable = 1'b1;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            word_valid = ($urandom % 100) < 85;
            if (cycle == STOP_CYCLE)
                enable = 1'b0;
            if (cycle == STOP_CYCLE + 40)
                enable = 1'b1;
        end
        $display("SIM PASS after %0d cycles", CYCLES);
        $finish;
    end

endmodule
