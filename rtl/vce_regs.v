// ============================================================================
// vce_regs.v : control and status registers on the core clock
// ============================================================================

module vce_regs (
    input  wire        clk,
    input  wire        rst_n,

    // ring node handshake
    input  wire        ring_request,
    input  wire        ring_write,
    input  wire [7:0]  ring_address,
    input  wire [3:0]  ring_write_data,
    output reg         ring_acknowledge,
    output reg         ring_error,
    output reg  [31:0] ring_read_data,

    // core
    output reg  [3:0]  lane_enable,
    input  wire [3:0]  set_closed,
    input  wire [3:0]  est_dropped
);

    // The low byte is the revision: base in the upper nibble, metal
    // revision from u_revision in the lower one
    localparam [31:0] VCE_ID = 32'h5643_4530;

    wire        request_seen;
    reg         request_armed;
    wire        perform;
    reg  [3:0]  dropped_seen;
    reg  [15:0] set_count [0:3];
    reg  [15:0] drop_count [0:3];
    reg  [3:0]  drop_lost;
    wire        drop_count_read;
    wire [3:0]  drop_read;
    wire [3:0]  revision;
    reg  [31:0] read_value;
    reg         mapped;
    reg         writable;
    wire        error;

    integer lane;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // The address, write bit and write data are held by the ring node while
    // its request is high. They are used here without a synchronizer.
    vce_sync u_sync_request (
        .clk      (clk),
        .data_in  (ring_request),
        .data_out (request_seen)
    );

    // A request raised before or during a core reset is never performed.
    assign perform = request_seen & request_armed & ~ring_acknowledge;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_armed    <= 1'b0;
            ring_acknowledge <= 1'b0;
        end else begin
            if (!request_seen)
                request_armed <= 1'b1;
            if (perform)
                ring_acknowledge <= 1'b1;
            else if (!request_seen)
                ring_acknowledge <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    vce_revision u_revision (
        .revision (revision)
    );

    always @(*) begin
        read_value = 32'd0;
        mapped     = 1'b1;
        writable   = 1'b0;
        case (ring_address)
            8'h00: read_value = {VCE_ID[31:4], revision};
            8'h01: begin
                read_value = {28'd0, lane_enable};
                writable   = 1'b1;
            end
            8'h10, 8'h11, 8'h12, 8'h13: read_value = {16'd0, set_count[ring_address[1:0]]};
            8'h14, 8'h15, 8'h16, 8'h17: read_value = {15'd0, drop_lost[ring_address[1:0]], drop_count[ring_address[1:0]]};
            default: mapped = 1'b0;
        endcase
    end

    assign error = ~mapped | (ring_write & ~writable);

    // ------------------------------------------------------------------------
    // Access
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            ring_error     <= 1'b0;
            ring_read_data <= 32'd0;
            lane_enable    <= 4'd0;
        end else if (perform) begin
            ring_error <= error;
            if (ring_write || error)
                ring_read_data <= 32'd0;
            else
                ring_read_data <= read_value;
            if (ring_write && !error)
                lane_enable <= ring_write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Status counters
    // ------------------------------------------------------------------------

    // A performed read of DROP_COUNT clears it. A drop counted at the same
    // edge is added to the cleared count, so that the next read returns it.
    // A drop that meets a saturated count is not counted and sets DROP_LOST
    // instead, unless the lane is read at that edge.
    assign drop_count_read = perform & ~ring_write & ({ring_address[7:2], 2'b00} == 8'h14);
    assign drop_read       = drop_count_read ? 4'b0001 << ring_address[1:0] : 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            dropped_seen <= 4'd0;
            drop_lost    <= 4'd0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                set_count[lane]  <= 16'd0;
                drop_count[lane] <= 16'd0;
            end
        end else begin
            dropped_seen <= est_dropped;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (set_closed[lane])
                    set_count[lane] <= set_count[lane] + 16'd1;
                if (drop_read[lane])
                    drop_count[lane] <= {15'd0, dropped_seen[lane]};
                else if (dropped_seen[lane] && drop_count[lane] != 16'hFFFF)
                    drop_count[lane] <= drop_count[lane] + 16'd1;
                if (drop_read[lane])
                    drop_lost[lane] <= 1'b0;
                else if (dropped_seen[lane] && drop_count[lane] == 16'hFFFF)
                    drop_lost[lane] <= 1'b1;
            end
        end
    end

endmodule
