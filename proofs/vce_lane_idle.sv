// ============================================================================
// vce_lane_idle.sv : column clock enables against the dwell schedule
// ============================================================================

module vce_lane_idle (
    input  wire clk,
    input  wire rst_n,
    input  wire word_valid,
    input  wire enable
);

    localparam TERMS      = 12;
    localparam GROUPS     = 11;
    localparam GROUP_BITS = 4;
    localparam PERIOD     = 2048 * GROUPS;

    wire                          accept;
    wire [GROUP_BITS*TERMS-1:0]   column_group;
    wire [TERMS-1:0]              column_live;
    wire [TERMS-1:0]              column_live_2;
    wire [TERMS-1:0]              column_live_3;
    wire [TERMS-1:0]              column_load;
    wire                          write_request;
    wire [4:0]                    write_column;
    wire [6:0]                    write_term;

    vce_lane_control #(
        .TERMS_PER_PASS (TERMS)
    ) u_control (
        .clk           (clk),
        .rst_n         (rst_n),
        .word_valid    (word_valid),
        .enable        (enable),
        .accept        (accept),
        .column_group  (column_group),
        .column_live   (column_live),
        .column_live_2 (column_live_2),
        .column_live_3 (column_live_3),
        .column_load   (column_load),
        .write_request (write_request),
        .write_column  (write_column),
        .write_term    (write_term)
    );

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

    // ------------------------------------------------------------------------
    // Word numbering
    // ------------------------------------------------------------------------

    // Word numbers count valid words from 0 at the start of an estimate,
    // modulo the estimate period, and a disable starts them again. After the
    // first period the first words of an estimate still belong to the last
    // dwell of the one before.
    reg [14:0] word;
    reg        wrapped;

    always @(posedge clk) begin
        if (!rst_n || !enable) begin
            word    <= 15'd0;
            wrapped <= 1'b0;
        end else if (word_valid) begin
            if (word == PERIOD - 1) begin
                word    <= 15'd0;
                wrapped <= 1'b1;
            end else begin
                word <= word + 15'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Expected column state
    // ------------------------------------------------------------------------

    // Column k holds group g from word 2048 g + k (Coquimbo-VCE
    // specification, section 3.3), so it keeps its previous group, or group
    // 0 in the first estimate, for the first k words. Its registers take
    // every valid word, except in a group where it has no term (gT + k of
    // 128 or more), which section 5.5 holds off.
    reg [GROUP_BITS-1:0] group    [0:TERMS-1];
    reg [TERMS-1:0]      live;
    reg [TERMS-1:0]      live_2;
    reg [TERMS-1:0]      live_3;
    integer              column;

    always @(*) begin
        for (column = 0; column < TERMS; column = column + 1) begin
            if (word >= column)
                group[column] = (word - column) >> 11;
            else
                group[column] = wrapped ? GROUPS - 1 : 0;
            live[column] = word_valid && enable && (group[column] * TERMS + column < 128);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            live_2 <= {TERMS{1'b0}};
            live_3 <= {TERMS{1'b0}};
        end else begin
            live_2 <= live;
            live_3 <= live_2;
        end
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    // column_live gates the term and tree registers, column_live_3 the
    // correlation and energy accumulators.
    always @(posedge clk) begin
        if (started) begin
            assert (accept == (word_valid && enable));
            for (column = 0; column < TERMS; column = column + 1)
                assert (column_group[GROUP_BITS*column +: GROUP_BITS] == group[column]);
            assert (column_live == live);
            assert (column_live_2 == live_2);
            assert (column_live_3 == live_3);
        end
    end

endmodule
