// ============================================================================
// vce_read_latency.sv : read latency monitor of the readout, per lane
// ============================================================================

`timescale 1ns/1ps

module vce_read_latency (
    input wire       clk,
    input wire       rst_n,
    input wire [3:0] rd_req,
    input wire [3:0] rd_valid
);

    localparam int LANES = 4;
    localparam int LIMIT = 7;

    longint clk_edge = 0;
    longint launch_edge [$];
    int     launch_lane [$];
    int     reads   [LANES] = '{default: 0};
    int     fastest [LANES] = '{default: 0};
    int     slowest [LANES] = '{default: 0};

    // Edges are counted as the specification counts them. A request sampled
    // high at edge n was launched at edge n-1, and the operand register
    // captures a response at the edge that samples its valid.
    always @(posedge clk) begin
        longint now;
        int     latency;
        clk_edge = clk_edge + 1;
        now      = clk_edge;

        // reset empties the read path
        if (!rst_n) begin
            launch_edge.delete();
            launch_lane.delete();
        end else begin

            // captures
            for (int lane = 0; lane < LANES; lane++) begin
                if (rd_valid[lane] !== 1'b1)
                    continue;
                if (launch_edge.size() == 0) begin
                    coquimbo_vce_tb.fail($sformatf("read latency: lane %0d response with no request", lane));
                    continue;
                end
                if (launch_lane[0] != lane)
                    coquimbo_vce_tb.fail($sformatf("read latency: lane %0d response to a request to lane %0d",
                                                   lane, launch_lane[0]));
                latency = int'(now - launch_edge.pop_front());
                void'(launch_lane.pop_front());
                if (reads[lane] == 0 || latency < fastest[lane])
                    fastest[lane] = latency;
                if (latency > slowest[lane])
                    slowest[lane] = latency;
                reads[lane] = reads[lane] + 1;
                if (latency > LIMIT)
                    coquimbo_vce_tb.fail($sformatf("read latency: lane %0d read took %0d cycles, limit %0d",
                                                   lane, latency, LIMIT));
            end

            // requests
            for (int lane = 0; lane < LANES; lane++) begin
                if (rd_req[lane] === 1'b1) begin
                    launch_edge.push_back(now - 1);
                    launch_lane.push_back(lane);
                end
            end

            // a request that no response answers
            if (launch_edge.size() > 0 && now - launch_edge[0] > LIMIT) begin
                coquimbo_vce_tb.fail($sformatf("read latency: lane %0d request of edge %0d unanswered after %0d cycles",
                                               launch_lane[0], launch_edge[0], LIMIT));
                void'(launch_edge.pop_front());
                void'(launch_lane.pop_front());
            end
        end
    end

    // figures, only for lanes with measured reads
    always @(coquimbo_vce_tb.run_end) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (reads[lane] == 0) begin
                $display("read latency lane %0d: no read in this run", lane);
                continue;
            end
            $display("read latency lane %0d: %0d reads, %0d to %0d cycles", lane, reads[lane], fastest[lane], slowest[lane]);
            $display("FIGURE read_latency_lane%0d %0d", lane, slowest[lane]);
        end
    end

endmodule

// The sign-off bench may not reach inside the design, so the read path is
// watched from here, bound into the readout in a build of the RTL alone.
bind vce_readout vce_read_latency u_read_latency (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_req   (rd_req),
    .rd_valid (rd_valid)
);
