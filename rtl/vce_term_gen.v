// ============================================================================
// vce_term_gen.v : term values of one column
// ============================================================================

module vce_term_gen #(
    parameter TERMS_PER_PASS = 16,
    parameter COLUMN         = 0,
    parameter GROUPS         = (128 + TERMS_PER_PASS - 1) / TERMS_PER_PASS,
    parameter GROUP_BITS     = $clog2(GROUPS)
) (
    input  wire                  clk,
    input  wire [129:0]          decision,
    input  wire [GROUP_BITS-1:0] group,

    output reg  [31:0]           select,
    output reg  [15:0]           negate,
    output reg                   square
);

    // ------------------------------------------------------------------------
    // Kernel term table
    // ------------------------------------------------------------------------

    // An idle term (128 and above) takes the lags of the term one group
    // earlier, so that its window merges with an existing mux input.
    function automatic integer column_term(input integer group_index);
        integer term;
        begin
            term = group_index * TERMS_PER_PASS + COLUMN;
            if (term > 127)
                term = term - TERMS_PER_PASS;
            column_term = term;
        end
    endfunction

    function automatic integer first_lag(input integer term);
        integer i;
        integer j;
        integer index;
        begin
            first_lag = term;
            index     = 50;
            for (i = 0; i < 12; i = i + 1) begin
                for (j = i; j < 12; j = j + 1) begin
                    if (index == term)
                        first_lag = i;
                    index = index + 1;
                end
            end
        end
    endfunction

    function automatic integer second_lag(input integer term);
        integer i;
        integer j;
        integer index;
        begin
            second_lag = 0;
            index      = 50;
            for (i = 0; i < 12; i = i + 1) begin
                for (j = i; j < 12; j = j + 1) begin
                    if (index == term)
                        second_lag = j;
                    index = index + 1;
                end
            end
        end
    endfunction

    // Lags of the column in each group. A linear term has no second lag, so
    // it takes the second lag of the last group to share that window.
    function automatic integer group_first(input integer group_index);
        group_first = first_lag(column_term(group_index));
    endfunction

    function automatic integer group_second(input integer group_index);
        integer term;
        begin
            term = column_term(group_index);
            if (term < 50)
                term = column_term(GROUPS - 1);
            group_second = second_lag(term);
        end
    endfunction

    // Groups that read the same window as a given group
    function automatic [GROUPS-1:0] same_first(input integer group_index);
        integer other;
        begin
            same_first = {GROUPS{1'b0}};
            for (other = 0; other < GROUPS; other = other + 1)
                same_first[other] = (group_first(other) == group_first(group_index));
        end
    endfunction

    function automatic [GROUPS-1:0] same_second(input integer group_index);
        integer other;
        begin
            same_second = {GROUPS{1'b0}};
            for (other = 0; other < GROUPS; other = other + 1)
                same_second[other] = (group_second(other) == group_second(group_index));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Decision windows
    // ------------------------------------------------------------------------

    // The lags of a column are fixed by its group, so every window is plain
    // wiring. Each distinct window is enabled by the groups that use it, and
    // the enabled windows are ORed, which keeps the select path to one
    // AND-OR level per window.
    wire [GROUPS-1:0] group_select;
    wire [GROUPS-1:0] linear_groups;
    wire [GROUPS-1:0] square_groups;

    wire [31:0] first_terms  [0:GROUPS-1];
    wire [31:0] second_terms [0:GROUPS-1];

    genvar g;
    genvar p;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group_window
            localparam integer TERM   = column_term(g);
            localparam integer FIRST  = group_first(g);
            localparam integer SECOND = group_second(g);

            localparam [GROUPS-1:0] FIRST_USERS  = same_first(g);
            localparam [GROUPS-1:0] SECOND_USERS = same_second(g);

            localparam FIRST_OWNER  = (FIRST_USERS & ((1 << g) - 1)) == 0;
            localparam SECOND_OWNER = (SECOND_USERS & ((1 << g) - 1)) == 0;

            assign group_select[g]  = (group == g);
            assign linear_groups[g] = (TERM < 50);
            assign square_groups[g] = (TERM >= 50) && (FIRST == SECOND);

            wire first_enable  = FIRST_OWNER && ((group_select & FIRST_USERS) != 0);
            wire second_enable = SECOND_OWNER && ((group_select & SECOND_USERS) != 0);

            for (p = 0; p < 16; p = p + 1) begin : sample_decision
                assign first_terms[g][2*p +: 2]  = {2{first_enable}} & decision[2*(49 + p - FIRST) +: 2];
                assign second_terms[g][2*p +: 2] = {2{second_enable}} & decision[2*(49 + p - SECOND) +: 2];
            end
        end
    endgenerate

    reg [31:0] first_code;
    reg [31:0] second_code;

    integer index;
    always @(*) begin
        first_code  = 32'd0;
        second_code = 32'd0;
        for (index = 0; index < GROUPS; index = index + 1) begin
            first_code  = first_code | first_terms[index];
            second_code = second_code | second_terms[index];
        end
    end

    wire is_linear = |(group_select & linear_groups);
    wire is_square = |(group_select & square_groups);

    // ------------------------------------------------------------------------
    // Select and sign
    // ------------------------------------------------------------------------

    // Select codes: 00 for x, 01 for 3x and 11 for 9x. A square term is
    // selected as x and scaled by four when its column is written. Each
    // decision arrives as {positive, magnitude three}.
    reg [31:0] select_next;
    reg [15:0] negate_next;

    reg first_three;
    reg second_three;

    integer s;
    always @(*) begin
        for (s = 0; s < 16; s = s + 1) begin
            first_three        = first_code[2*s] & ~is_square;
            second_three       = second_code[2*s] & ~is_square & ~is_linear;
            select_next[2*s+1] = first_three & second_three;
            select_next[2*s]   = first_three | second_three;
            negate_next[s]     = is_square
                               ? ~first_code[2*s]
                               : (~first_code[2*s+1] ^ (~second_code[2*s+1] & ~is_linear));
        end
    end

    always @(posedge clk) begin
        select <= select_next;
        negate <= negate_next;
        square <= is_square;
    end

endmodule
