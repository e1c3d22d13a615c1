// ============================================================================
// vce_reset.v : reset synchronizers and partition reset pipeline
// ============================================================================

module vce_reset (
    input  wire clk,
    input  wire rst_n,
    input  wire ring_clk,
    input  wire ring_rst_n,
    output wire core_rst_n,
    output reg  core_running,
    output reg  lane_rst_n,
    output wire ring_reset_n
);

    wire       core_sync_n;
    reg  [4:0] stretch_count;
    reg        stretch_done;
    reg        lane_rst_stage;

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    vce_sync u_sync_core_reset (
        .clk      (clk),
        .data_in  (rst_n),
        .data_out (core_sync_n)
    );

    // release stretch
    always @(posedge clk) begin
        if (!core_sync_n) begin
            stretch_count <= 5'd0;
            stretch_done  <= 1'b0;
        end else if (!stretch_done) begin
            if (stretch_count == 5'd31)
                stretch_done <= 1'b1;
            else
                stretch_count <= stretch_count + 5'd1;
        end
    end

    // The core enters reset straight from the synchronizer output. The stretch
    // delays only the release.
    assign core_rst_n = core_sync_n & stretch_done;

    // copy for the ring node crossing
    always @(posedge clk) begin
        if (!core_rst_n)
            core_running <= 1'b0;
        else
            core_running <= 1'b1;
    end

    // partition pipeline
    always @(posedge clk) begin
        if (!core_rst_n) begin
            lane_rst_stage <= 1'b0;
            lane_rst_n     <= 1'b0;
        end else begin
            lane_rst_stage <= 1'b1;
            lane_rst_n     <= lane_rst_stage;
        end
    end

    // ------------------------------------------------------------------------
    // Ring reset
    // ------------------------------------------------------------------------

    vce_sync u_sync_ring_reset (
        .clk      (ring_clk),
        .data_in  (ring_rst_n),
        .data_out (ring_reset_n)
    );

endmodule
