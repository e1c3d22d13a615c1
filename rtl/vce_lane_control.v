// ============================================================================
// vce_lane_control.v : dwell sequencing of the term columns
// ============================================================================

module vce_lane_control #(
    parameter TERMS_PER_PASS = 16,
    parameter GROUPS         = (128 + TERMS_PER_PASS - 1) / TERMS_PER_PASS,
    parameter GROUP_BITS     = $clog2(GROUPS)
) (
    input  wire                                 clk,
    input  wire                                 rst_n,
    input  wire                                 word_valid,
    input  wire                                 enable,

    output wire                                 accept,
    output wire [GROUP_BITS*TERMS_PER_PASS-1:0] column_group,
    output wire [TERMS_PER_PASS-1:0]            column_live,
    output reg  [TERMS_PER_PASS-1:0]            column_live_2,
    output reg  [TERMS_PER_PASS-1:0]            column_live_3,
    output reg  [TERMS_PER_PASS-1:0]            column_load,

    output wire                                 write_request,
    output reg  [4:0]                           write_column,
    output reg  [6:0]                           write_term
);

    localparam LAST_GROUP = GROUPS - 1;
    localparam SLOTS      = GROUPS * TERMS_PER_PASS;
    localparam SLOT_BITS  = (SLOTS > 128) ? 8 : 7;

    // First column whose term in the last group is 128 or above
    localparam FIRST_IDLE = 128 - LAST_GROUP * TERMS_PER_PASS;

    localparam LAST_COLUMN = TERMS_PER_PASS - 1;

    // ------------------------------------------------------------------------
    // Word position
    // ------------------------------------------------------------------------

    // The state describes the word now in the input registers. Column k
    // starts a dwell at the word whose position modulo 2,048 is k.
    reg [10:0]           position;
    reg [GROUP_BITS-1:0] group;
    reg                  filled;
    reg [SLOT_BITS-1:0]  slot;

    wire position_last = (position == 11'd2047);
    wire position_low  = (position[10:5] == 6'd0);

    assign accept = word_valid & enable;

    always @(posedge clk) begin
        if (!rst_n || !enable) begin
            position <= 11'd0;
            group    <= {GROUP_BITS{1'b0}};
            filled   <= 1'b0;
        end else if (word_valid) begin
            position <= position + 11'd1;
            if (position_last) begin
                group  <= (group == LAST_GROUP[GROUP_BITS-1:0]) ? {GROUP_BITS{1'b0}} : group + 1'b1;
                filled <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Column groups
    // ------------------------------------------------------------------------

    // Column k takes the group of column 0 after k words.
    reg [GROUP_BITS-1:0] delayed_group [1:TERMS_PER_PASS-1];

    assign column_group[GROUP_BITS-1:0] = group;

    genvar k;
    generate
        for (k = 1; k < TERMS_PER_PASS; k = k + 1) begin : column_state
            always @(posedge clk) begin
                if (!rst_n || !enable)
                    delayed_group[k] <= {GROUP_BITS{1'b0}};
                else if (word_valid && position_low && (position[4:0] == k - 1))
                    delayed_group[k] <= group;
            end

            assign column_group[GROUP_BITS*k +: GROUP_BITS] = delayed_group[k];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Column activity
    // ------------------------------------------------------------------------

    // A column with no term in the last group stays off for that dwell.
    generate
        for (k = 0; k < TERMS_PER_PASS; k = k + 1) begin : column_activity
            if (k >= FIRST_IDLE) begin : idle_capable
                wire idle = (column_group[GROUP_BITS*k +: GROUP_BITS] == LAST_GROUP[GROUP_BITS-1:0]);
                assign column_live[k] = accept & ~idle;
            end else begin : always_live
                assign column_live[k] = accept;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            column_live_2 <= {TERMS_PER_PASS{1'b0}};
            column_live_3 <= {TERMS_PER_PASS{1'b0}};
        end else begin
            column_live_2 <= column_live;
            column_live_3 <= column_live_2;
        end
    end

    // ------------------------------------------------------------------------
    // Dwell starts
    // ------------------------------------------------------------------------

    // The position travels with the word to the accumulators, where it marks
    // the first word of each column's dwell. The start flag is decoded one
    // stage early and registered for each column, because it fans out to
    // every accumulator bit.
    reg       position_low_2;
    reg [4:0] position_column_2;

    always @(posedge clk) begin
        position_low_2    <= position_low;
        position_column_2 <= position[4:0];
    end

    generate
        for (k = 0; k < TERMS_PER_PASS; k = k + 1) begin : column_start
            always @(posedge clk) begin
                column_load[k] <= position_low_2 && (position_column_2 == k);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bank writes
    // ------------------------------------------------------------------------

    // The last word of column k's dwell is the word before its next start.
    // Writes come in term order, so a slot counter gives the term index, and
    // the slots of idle columns are counted but not written.
    wire dwell_end = accept && (position_last || (filled && position_low && (position[4:0] < LAST_COLUMN[4:0])));
    wire [4:0] end_column = position_last ? 5'd0 : position[4:0] + 5'd1;

    wire slot_term = (SLOTS > 128) ? ~slot[SLOT_BITS-1] : 1'b1;

    always @(posedge clk) begin
        if (!rst_n || !enable)
            slot <= {SLOT_BITS{1'b0}};
        else if (dwell_end)
            slot <= (slot == SLOTS[SLOT_BITS-1:0] - 1'b1) ? {SLOT_BITS{1'b0}} : slot + 1'b1;
    end

    reg       write_2;
    reg       write_3;
    reg       write_4;
    reg [4:0] write_column_2;
    reg [4:0] write_column_3;
    reg [6:0] write_term_2;
    reg [6:0] write_term_3;

    // A word in flight is dropped in any cycle with the lane disabled, so an
    // aborted estimate never writes or ends.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_2 <= 1'b0;
            write_3 <= 1'b0;
            write_4 <= 1'b0;
        end else begin
            write_2 <= dwell_end & slot_term;
            write_3 <= write_2 & enable;
            write_4 <= write_3 & enable;
        end
    end

    always @(posedge clk) begin
        write_column_2 <= end_column;
        write_column_3 <= write_column_2;
        write_column   <= write_column_3;
        write_term_2   <= slot[6:0];
        write_term_3   <= write_term_2;
        write_term     <= write_term_3;
    end

    assign write_request = write_4 & enable;

endmodule
