// ============================================================================
// vce_regs_drop.sv : DROP_COUNT clear-on-read, saturation and DROP_LOST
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
    input  wire [15:0] count3,
    input  wire [3:0]  lost
);

    localparam [31:0] VCE_ID = 32'h5643_4530;

    // Only the flags of this module have initial values. Every register of
    // vce_regs, the counts and DROP_LOST included, starts from any value, so
    // that a count near 0xFFFF is reached in one step and not after 65,535
    // drops.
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
        reg        was_lost;
        reg        lost_done = 1'b0;
        wire       live = started && !was_reset;
        wire       lost_drop = live && !was_read && was_drop && held == 16'hFFFF;

        always @(posedge clk) begin
            was_read  <= perform && !ring_write && ring_address == 8'h14 + lane;
            was_write <= perform && ring_write && ring_address == 8'h14 + lane;
            was_drop  <= dropped_seen[lane];
            held      <= count[lane];
            was_lost  <= lost[lane];
            if (lost_drop && !was_lost)
                lost_done <= 1'b1;
        end

        always @(*) begin
            // core reset
            if (started && was_reset) begin
                assert (count[lane] == 16'd0);
                lost_reset: assert (!lost[lane]);
            end

            // read at r: the flag and count before r, then the drop of r,
            // which is counted and sets no flag even at 0xFFFF
            if (live && was_read) begin
                read_word: assert (ring_read_data == {15'd0, was_lost, held} && !ring_error);
                assert (count[lane] == {15'd0, was_drop});
                lost_read: assert (!lost[lane]);
            end

            // write: ERROR, and counted as idle below
            if (live && was_write)
                assert (ring_error && ring_read_data == 32'd0);

            // saturation, where the drop is lost
            if (lost_drop) begin
                assert (count[lane] == 16'hFFFF);
                lost_set: assert (lost[lane]);
            end

            // DROP_LOST otherwise held, through writes and other addresses
            if (live && !was_read && !lost_drop)
                lost_hold: assert (lost[lane] == was_lost);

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
                cover (lost_drop && !was_lost);
                cover (lost_done && was_read && was_lost);
                cover (was_read && was_lost && was_drop && held == 16'hFFFF);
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
    .count3         (drop_count[3]),
    .lost           (drop_lost)
);
