// ============================================================================
// vce_enable_reset.sv : partition enables through a core reset
// ============================================================================

module vce_enable_reset (
    input  wire clk,
    input  wire rst_n
);

    wire [3:0] cfg_enable;
    wire       core_rst_n;
    wire [3:0] lane_enable;

    // The ports below the lane enables are exposed by the proof script. Every
    // other input of the top is left open and is free.
    coquimbo_vce u_top (
        .clk         (clk),
        .rst_n       (rst_n),
        .cfg_enable  (cfg_enable),
        .core_rst_n  (core_rst_n),
        .lane_enable (lane_enable)
    );

    // ------------------------------------------------------------------------
    // Previous cycle
    // ------------------------------------------------------------------------

    // No reset is assumed: the properties hold from any state of the
    // synchronizers and the release stretch.
    reg       past_valid = 1'b0;
    reg       past_core_rst_n;
    reg [3:0] past_lane_enable;

    always @(posedge clk) begin
        past_valid       <= 1'b1;
        past_core_rst_n  <= core_rst_n;
        past_lane_enable <= lane_enable;
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    // Every flop of the core domain takes its reset value while the core is
    // in reset (Coquimbo-VCE specification, section 5.2), so every partition
    // sees its lane disabled from the first edge in reset. Out of reset
    // LANE_ENABLE reaches cfg_enable through a fixed pipeline of one register
    // (Coquimbo-VCE ports and registers, section 6).
    always @(posedge clk) begin
        if (past_valid) begin
            if (!past_core_rst_n)
                assert (cfg_enable == 4'd0);
            else
                assert (cfg_enable == past_lane_enable);
        end
    end

    // reach
    always @(posedge clk) begin
        if (past_valid) begin
            cover (!past_core_rst_n && past_lane_enable != 4'd0);
            cover (past_core_rst_n && cfg_enable == 4'hf);
        end
    end

endmodule
