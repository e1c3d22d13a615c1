// ============================================================================
// vce_ring_node.v : register ring node on the ring clock
// ============================================================================

module vce_ring_node (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_running,

    // ring
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [47:0] ring_out_data,

    // register handshake
    output reg         core_request,
    output reg         core_write,
    output reg  [7:0]  core_address,
    output wire [3:0]  core_write_data,
    input  wire        core_acknowledge,
    input  wire        core_error,
    input  wire [31:0] core_read_data
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] WAIT    = 3'd1;
    localparam [2:0] CLOSE   = 3'd2;
    localparam [2:0] RESPOND = 3'd3;
    localparam [2:0] DRAIN   = 3'd4;

    localparam [1:0] STATUS_OK    = 2'd0;
    localparam [1:0] STATUS_ERROR = 2'd1;
    localparam [1:0] STATUS_BUSY  = 2'd2;

    wire        core_seen_running;
    wire        acknowledge_seen;
    reg  [2:0]  state;
    reg  [1:0]  response_status;
    reg  [31:0] held_data;

    // slot fields
    wire        in_response;
    wire        in_write;
    wire [3:0]  in_hop;
    wire [7:0]  in_address;
    wire [31:0] in_data;
    wire        in_request_here;
    wire        idle;
    wire        busy;
    wire        absorb;
    wire        reject;
    wire [1:0]  reject_status;
    wire        send_response;
    wire [1:0]  send_status;
    wire [31:0] send_data;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    vce_sync u_sync_core_state (
        .clk      (clk),
        .data_in  (core_running),
        .data_out (core_seen_running)
    );

    // Read data and status are held by the core while its acknowledge is
    // high. They are captured here without a synchronizer.
    vce_sync u_sync_acknowledge (
        .clk      (clk),
        .data_in  (core_acknowledge),
        .data_out (acknowledge_seen)
    );

    // ------------------------------------------------------------------------
    // Slot decode
    // ------------------------------------------------------------------------

    assign in_response     = ring_in_data[47];
    assign in_write        = ring_in_data[46];
    assign in_hop          = ring_in_data[43:40];
    assign in_address      = ring_in_data[39:32];
    assign in_data         = ring_in_data[31:0];
    assign in_request_here = ring_in_valid & ~in_response & (in_hop == 4'd0);

    // After a ring reset the node is free again as soon as it sees the
    // acknowledge low.
    assign idle          = (state == IDLE) | ((state == DRAIN) & ~acknowledge_seen);
    assign busy          = ~idle;
    assign absorb        = in_request_here & ~busy & core_seen_running;
    assign reject        = in_request_here & (busy | ~core_seen_running);
    assign reject_status = busy ? STATUS_BUSY : STATUS_ERROR;
    assign send_response = ~ring_in_valid & (state == RESPOND);
    assign send_status   = core_seen_running ? response_status : STATUS_ERROR;
    assign send_data     = core_seen_running ? held_data : 32'd0;

    assign core_write_data = held_data[3:0];

    // ------------------------------------------------------------------------
    // Slot out
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 48'd0;
        end else if (ring_in_valid && in_response) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= ring_in_data;
        end else if (ring_in_valid && in_hop != 4'd0) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= {ring_in_data[47:44], in_hop - 4'd1, ring_in_data[39:0]};
        end else if (reject) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= {1'b1, in_write, reject_status, 4'd0, in_address, 32'd0};
        end else if (send_response) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= {1'b1, core_write, send_status, 4'd0, core_address, send_data};
        end else begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 48'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Request state
    // ------------------------------------------------------------------------

    // The response waits until the acknowledge has fallen again. A core reset
    // that wiped a write just performed is then always seen first, because the
    // reset clears the acknowledge and the running flag at the same core edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            state           <= DRAIN;
            core_request    <= 1'b0;
            core_write      <= 1'b0;
            core_address    <= 8'd0;
            held_data       <= 32'd0;
            response_status <= STATUS_OK;
        end else begin
            case (state)
                IDLE, DRAIN: begin
                    if (absorb) begin
                        state        <= WAIT;
                        core_request <= 1'b1;
                        core_write   <= in_write;
                        core_address <= in_address;
                        held_data    <= in_data;
                    end else if (idle) begin
                        state <= IDLE;
                    end
                end
                WAIT: begin
                    if (!core_seen_running) begin
                        state           <= CLOSE;
                        core_request    <= 1'b0;
                        held_data       <= 32'd0;
                        response_status <= STATUS_ERROR;
                    end else if (acknowledge_seen) begin
                        state           <= CLOSE;
                        core_request    <= 1'b0;
                        held_data       <= core_read_data;
                        response_status <= core_error ? STATUS_ERROR : STATUS_OK;
                    end
                end
                default: begin
                    if (!core_seen_running) begin
                        held_data       <= 32'd0;
                        response_status <= STATUS_ERROR;
                    end
                    if (state == CLOSE && !acknowledge_seen)
                        state <= RESPOND;
                    if (send_response)
                        state <= IDLE;
                end
            endcase
        end
    end

endmodule
