// ============================================================================
// vce_readout.v : estimate readout, normalizer feed and packing
// ============================================================================

module vce_readout (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   enable,

    // partitions
    input  wire [3:0]   est_done,
    output reg  [3:0]   est_release,
    output reg  [3:0]   rd_req,
    output reg  [6:0]   rd_addr,
    input  wire [3:0]   rd_valid,
    input  wire [107:0] rd_correlation,
    input  wire [87:0]  rd_energy,

    // normalizer
    output wire         divider_start,
    output wire [26:0]  divider_correlation,
    output wire [21:0]  divider_energy,
    input  wire         divider_ready,
    input  wire         divider_result_valid,
    input  wire [15:0]  divider_coefficient,

    // coefficient banks
    output reg          write_valid,
    output reg  [1:0]   write_lane,
    output reg  [4:0]   write_beat,
    output reg  [63:0]  write_data,
    output reg  [3:0]   set_complete,
    input  wire [3:0]   set_waiting
);

    // lane state
    reg  [3:0]  done_seen;
    reg  [3:0]  pending;
    reg  [3:0]  job_busy;
    reg  [3:0]  job_discard;
    reg  [1:0]  round_robin;

    // pick
    wire [3:0]  discard_now;
    wire [3:0]  candidates;
    reg  [3:0]  pick;
    reg  [1:0]  pick_lane;
    reg  [1:0]  offset;
    reg  [1:0]  candidate;

    // reads
    reg         reading;
    reg  [1:0]  job_lane;
    reg  [6:0]  read_index;
    reg  [1:0]  read_credits;
    wire        issue;

    // responses
    reg  [26:0] response_correlation;
    reg  [21:0] response_energy;
    reg  [1:0]  response_lane;
    wire        response_valid;
    reg  [6:0]  response_term;
    reg  [3:0]  response_release;

    // operand buffer
    reg  [26:0] buffer_correlation [0:1];
    reg  [21:0] buffer_energy [0:1];
    reg  [1:0]  buffer_lane [0:1];
    reg  [6:0]  buffer_term [0:1];
    reg  [1:0]  buffer_count;
    reg         buffer_write_pointer;
    reg         buffer_read_pointer;
    wire        buffer_pop;

    // results
    reg  [1:0]  division_lane;
    reg  [6:0]  division_term;
    reg  [47:0] pack;

    integer lane;

    // ------------------------------------------------------------------------
    // Pending estimates
    // ------------------------------------------------------------------------

    // A disabled lane gets its bank back at once, also for a late est_done.
    assign discard_now = (pending | done_seen) & ~enable;

    // A lane's free coefficient region is taken from its pick until its set
    // goes live: job_busy up to the edge of the last division, set_complete
    // in the cycle after it, and set_waiting from the next edge on.
    assign candidates  = pending & enable & ~job_busy & ~set_complete & ~set_waiting;

    always @(*) begin
        pick      = 4'd0;
        pick_lane = 2'd0;
        candidate = 2'd0;
        for (lane = 3; lane >= 0; lane = lane - 1) begin
            offset    = lane[1:0];
            candidate = round_robin + offset + 2'd1;
            if (!reading && candidates[candidate]) begin
                pick      = 4'd0;
                pick[candidate] = 1'b1;
                pick_lane = candidate;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            done_seen   <= 4'd0;
            pending     <= 4'd0;
            job_busy    <= 4'd0;
            job_discard <= 4'd0;
            round_robin <= 2'd3;
        end else begin
            done_seen <= est_done;
            pending   <= (pending | done_seen) & enable & ~pick;
            if (|pick)
                round_robin <= pick_lane;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (pick[lane]) begin
                    job_busy[lane]    <= 1'b1;
                    job_discard[lane] <= 1'b0;
                end else begin
                    if (divider_result_valid && division_lane == lane[1:0] && division_term == 7'd127)
                        job_busy[lane] <= 1'b0;
                    if (job_busy[lane] && !enable[lane])
                        job_discard[lane] <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    // Two credits cover the read latency and keep the normalizer busy.
    assign issue = reading & (read_credits != 2'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            reading      <= 1'b0;
            job_lane     <= 2'd0;
            read_index   <= 7'd0;
            read_credits <= 2'd2;
            rd_req       <= 4'd0;
            rd_addr      <= 7'd0;
        end else begin
            read_credits <= read_credits - {1'b0, issue} + {1'b0, buffer_pop};
            for (lane = 0; lane < 4; lane = lane + 1)
                rd_req[lane] <= issue & (job_lane == lane[1:0]);
            if (issue) begin
                rd_addr    <= read_index;
                read_index <= read_index + 7'd1;
                if (read_index == 7'd127)
                    reading <= 1'b0;
            end else if (|pick) begin
                reading    <= 1'b1;
                job_lane   <= pick_lane;
                read_index <= 7'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    // At most one lane answers in a cycle, since reads are issued in order.
    assign response_valid = |rd_valid;

    always @(*) begin
        response_correlation = 27'd0;
        response_energy      = 22'd0;
        response_lane        = 2'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (rd_valid[lane]) begin
                response_correlation = response_correlation | rd_correlation[27*lane +: 27];
                response_energy      = response_energy | rd_energy[22*lane +: 22];
                response_lane        = response_lane | lane[1:0];
            end
        end
    end

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1)
            response_release[lane] = response_valid & (response_term == 7'd127) & (response_lane == lane[1:0]);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            response_term <= 7'd0;
            est_release   <= 4'd0;
        end else begin
            if (response_valid)
                response_term <= response_term + 7'd1;
            est_release <= response_release | discard_now;
        end
    end

    // ------------------------------------------------------------------------
    // Operand buffer
    // ------------------------------------------------------------------------

    assign buffer_pop          = divider_ready & (buffer_count != 2'd0);
    assign divider_start       = buffer_count != 2'd0;
    assign divider_correlation = buffer_correlation[buffer_read_pointer];
    assign divider_energy      = buffer_energy[buffer_read_pointer];

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_count         <= 2'd0;
            buffer_write_pointer <= 1'b0;
            buffer_read_pointer  <= 1'b0;
        end else begin
            buffer_count <= buffer_count + {1'b0, response_valid} - {1'b0, buffer_pop};
            if (response_valid)
                buffer_write_pointer <= ~buffer_write_pointer;
            if (buffer_pop)
                buffer_read_pointer <= ~buffer_read_pointer;
        end
    end

    always @(posedge clk) begin
        if (response_valid) begin
            buffer_correlation[buffer_write_pointer] <= response_correlation;
            buffer_energy[buffer_write_pointer]      <= response_energy;
            buffer_lane[buffer_write_pointer]        <= response_lane;
            buffer_term[buffer_write_pointer]        <= response_term;
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (buffer_pop) begin
            division_lane <= buffer_lane[buffer_read_pointer];
            division_term <= buffer_term[buffer_read_pointer];
        end
    end

    // four coefficients a word, term 4b+i in bits 16i+15:16i
    always @(posedge clk) begin
        if (divider_result_valid) begin
            case (division_term[1:0])
                2'd0:    pack[15:0]  <= divider_coefficient;
                2'd1:    pack[31:16] <= divider_coefficient;
                2'd2:    pack[47:32] <= divider_coefficient;
                default: write_data  <= {divider_coefficient, pack};
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid  <= 1'b0;
            write_lane   <= 2'd0;
            write_beat   <= 5'd0;
            set_complete <= 4'd0;
        end else begin
            write_valid <= divider_result_valid & (division_term[1:0] == 2'd3);
            if (divider_result_valid) begin
                write_lane <= division_lane;
                write_beat <= division_term[6:2];
            end
            for (lane = 0; lane < 4; lane = lane + 1) begin
                set_complete[lane] <= divider_result_valid
                                    & (division_term == 7'd127)
                                    & (division_lane == lane[1:0])
                                    & ~job_discard[lane]
                                    & enable[lane];
            end
        end
    end

endmodule
