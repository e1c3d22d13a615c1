// ============================================================================
// vce_regs_drop.sv : DROP_COUNT clear-on-read and saturation rules
// ============================================================================

module vce_regs_drop (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        perform,
    input  wire        ring_write,
    input  wire [7:0]  ring_address,
    input  wire        ring_error,
    input  wire [31:0] ring_read_data,
    input  wire [3:0]  dropped_seen,
    input  wire [15:0] count0,
    input  wire [15:0] count1,
    input  wire [15:0] count2,
    input  wire [15:0] count3
);

    localparam [31:0] VCE_ID = 32'h5643_4520;

    // Only the flags of this module have initial values. Every register of
    // vce_regs, the counts included, starts from any value, so that a count
    // near 0xFFFF is reached in one step and not after 65,535 drops.
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    wire [15:0] count [0:3];

    assign count[0] = count0;
    assign count[1] = count1;
    assign count[2] = count2;
    assign count[3] = count3;

    // ------------------------------------------------------------------------
    // Core reset and identifier
    // ------------------------------------------------------------------------

    // An access is performed where vce_regs raises perform. The handshake
    // behind it is not proved here.

    reg was_reset;
    reg was_id_read;
    reg reset_done = 1'b0;

    always @(posedge clk) begin
        was_reset   <= !rst_n;
        if (!rst_n)
            reset_done <= 1'b1;
        was_id_read <= perform && !ring_write && ring_address == 8'h00;
    end

    always @(*)
        if (started && !was_reset && was_id_read)
            assert (ring_read_data == VCE_ID && !ring_error);

    // ------------------------------------------------------------------------
    // Each lane
    // ------------------------------------------------------------------------

    // The assertions compare the count after edge r with what was sampled
    // at edge r, and are not clocked, so a fault of edge r fails at the
    // state right after it.
    genvar lane;

    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        reg        was_read;
        reg        was_write;
        reg        was_drop;
        reg [15:0] held;
        wire       live = started && !was_reset;

        always @(posedge clk) begin
            was_read  <= perform && !ring_write && ring_address == 8'h14 + lane;
            was_write <= perform && ring_write && ring_address == 8'h14 + lane;
            was_drop  <= dropped_seen[lane];
            held      <= count[lane];
        end

        always @(*) begin
            // core reset
            if (started && was_reset)
                assert (count[lane] == 16'd0);

            // read at r: the count before r, then the drop of r
            if (live && was_read) begin
                assert (ring_read_data == {16'd0, held} && !ring_error);
                assert (count[lane] == {15'd0, was_drop});
            end

            // write: ERROR, and counted as idle below
            if (live && was_write)
                assert (ring_error && ring_read_data == 32'd0);

            // saturation
            if (live && !was_read && was_drop && held == 16'hFFFF)
                assert (count[lane] == 16'hFFFF);

            // one drop, one count
            if (live && !was_read && was_drop && held != 16'hFFFF)
                assert (count[lane] == held + 16'd1);

            // no drop, no change
            if (live && !was_read && !was_drop)
                assert (count[lane] == held);
        end

        // reach, the first from a core reset through the handshake
        always @(*) begin
            if (live) begin
                cover (reset_done && was_read && was_drop);
                cover (was_read && was_drop && held != 16'd0);
                cover (was_read && held == 16'hFFFF);
                cover (!was_read && was_drop && held == 16'hFFFF);
                cover (was_write && was_drop && held != 16'd0);
            end
        end
    end

endmodule

bind vce_regs vce_regs_drop u_drop (
    .clk            (clk),
    .rst_n          (rst_n),
    .perform        (perform),
    .ring_write     (ring_write),
    .ring_address   (ring_address),
    .ring_error     (ring_error),
    .ring_read_data (ring_read_data),
    .dropped_seen   (dropped_seen),
    .count0         (drop_count[0]),
    .count1         (drop_count[1]),
    .count2         (drop_count[2]),
    .count3         (drop_count[3])
);
