// ============================================================================
// vce_stream_credit.sv : stream queue against its credit rule
// ============================================================================

module vce_stream_credit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        push_valid,
    input  wire        push_first,
    input  wire        push_last,
    input  wire [63:0] push_data,
    input  wire        coef_ready
);

    wire        coef_valid;
    wire        coef_first;
    wire        coef_last;
    wire [63:0] coef_data;
    wire [2:0]  credit_return;
    wire        set_closed;

    vce_stream u_stream (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (enable),
        .push_valid    (push_valid),
        .push_first    (push_first),
        .push_last     (push_last),
        .push_data     (push_data),
        .coef_ready    (coef_ready),
        .coef_valid    (coef_valid),
        .coef_first    (coef_first),
        .coef_last     (coef_last),
        .coef_data     (coef_data),
        .credit_return (credit_return),
        .set_closed    (set_closed)
    );

    // ------------------------------------------------------------------------
    // Reset and sender credits
    // ------------------------------------------------------------------------

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

    // Credit rule of the Coquimbo-VCE specification, section 4.4: a word is
    // read for a free place of the queue only. The sender holds four credits
    // after a core reset, spends one for each word and takes back
    // credit_return. The coefficient logic spends its credit at the bank
    // read, three cycles before the word arrives, so it keeps to this rule.
    reg [2:0] credits;

    always @(posedge clk) begin
        if (!rst_n)
            credits <= 3'd4;
        else
            credits <= credits - {2'b00, push_valid} + credit_return;
    end

`ifndef NO_CREDIT_RULE
    always @(*)
        if (rst_n && push_valid)
            assume (credits != 3'd0);
`endif

    // ------------------------------------------------------------------------
    // Reference queue
    // ------------------------------------------------------------------------

    // Word 0 is the beat on the port. A fifth place holds a word that
    // arrives at a full queue, so that an overflow shows in the count.
    reg [65:0] expected [0:4];
    reg [2:0]  expected_count;
    reg        expected_dropping;
    reg [2:0]  expected_return;
    reg        expected_closed;

    wire       take   = (expected_count != 3'd0) && coef_ready;
    wire       accept = push_valid && enable && (!expected_dropping || push_first);

    reg [65:0] next_word [0:4];
    reg [2:0]  next_count;
    integer    place;

    always @(*) begin
        for (place = 0; place < 5; place = place + 1)
            next_word[place] = expected[place];
        next_count = expected_count;

        // transfer
        if (take) begin
            for (place = 0; place < 4; place = place + 1)
                next_word[place] = expected[place + 1];
            next_count = next_count - 3'd1;
        end

        // A disabled lane keeps at most the beat on the port.
        if (!enable)
            next_count = take ? 3'd0 : ((expected_count != 3'd0) ? 3'd1 : 3'd0);

        // arrival
        if (accept) begin
            if (next_count < 3'd5)
                next_word[next_count] = {push_first, push_last, push_data};
            next_count = next_count + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            expected_count    <= 3'd0;
            expected_dropping <= 1'b0;
            expected_return   <= 3'd0;
            expected_closed   <= 1'b0;
        end else begin
            for (place = 0; place < 5; place = place + 1)
                expected[place] <= next_word[place];
            expected_count  <= next_count;
            expected_return <= expected_count + {2'b00, push_valid} - next_count;
            expected_closed <= take && expected[0][64];
            // after a cut, words wait for the next beat 0
            if (!enable)
                expected_dropping <= 1'b1;
            else if (push_valid && push_first)
                expected_dropping <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (started) begin
            assert (expected_count <= 3'd4);
            assert (credits <= 3'd4);
            assert (coef_valid == (expected_count != 3'd0));
            if (coef_valid)
                assert ({coef_first, coef_last, coef_data} == expected[0]);
            else
                assert ({coef_first, coef_last, coef_data} == 66'd0);
            assert (credit_return == expected_return);
            assert (set_closed == expected_closed);
        end
    end

    // reach
    always @(posedge clk) begin
        if (started && rst_n) begin
            cover (expected_count == 3'd4 && take);
            cover (!enable && expected_count >= 3'd3);
            cover (expected_dropping && push_valid && !push_first && enable);
            cover (set_closed);
        end
    end

endmodule
