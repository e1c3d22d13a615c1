// ============================================================================
// vce_srt_divider.v : radix-4 SRT divider, correlation over energy
// ============================================================================

module vce_srt_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [26:0] correlation,
    input  wire [21:0] energy,
    output wire        ready,
    output reg         result_valid,
    output reg  [15:0] coefficient
);

    // Nine iterations in steps 2 to 10
    localparam [3:0]  STEP_IDLE      = 4'd0;
    localparam [3:0]  STEP_NORMALIZE = 4'd1;
    localparam [3:0]  STEP_FINISH    = 4'd11;
    localparam [21:0] ENERGY_MIN     = 22'd32768;

    // ========================================================================
    // Control
    // ========================================================================
    reg [3:0] step;

    wire busy = step != STEP_IDLE;

    assign ready = rst_n && !busy;

    wire accept    = start && ready;
    wire normalize = step == STEP_NORMALIZE;
    wire finish    = step == STEP_FINISH;

    always @(posedge clk) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
        end else if (accept) begin
            step <= STEP_NORMALIZE;
        end else if (finish) begin
            step <= STEP_IDLE;
        end else if (busy) begin
            step <= step + 4'd1;
        end
    end

    // Operand range at every accepted start
    wire signed [29:0] correlation_wide  = {{3{correlation[26]}}, correlation};
    wire signed [29:0] correlation_bound = {1'b0, energy, 7'd0};

    always @(posedge clk) begin
        if (accept) begin
            assert (energy >= ENERGY_MIN);
            assert ((correlation_wide <= correlation_bound) && (correlation_wide >= -correlation_bound));
        end
    end

    // ========================================================================
    // Datapath registers
    // ========================================================================
    // The partial remainder w is kept in carry-save form in units of 2^-31,
    // with the divisor at bits 30:9. The carry word is zero below bit
    // 9, so only bits 31:9 of it are stored.
    reg [31:0] remainder_sum;
    reg [22:0] remainder_carry;
    reg [21:0] divisor;
    reg [17:0] quotient;
    reg [15:0] quotient_minus;

    // ------------------------------------------------------------------------
    // Leading-zero count of the divisor
    // ------------------------------------------------------------------------
    // The energy is at least 2^15, so the count stops at six.
    reg [2:0] normalize_shift;

    always @(*) begin
        casez (divisor[21:16])
            6'b1?????: normalize_shift = 3'd0;
            6'b01????: normalize_shift = 3'd1;
            6'b001???: normalize_shift = 3'd2;
            6'b0001??: normalize_shift = 3'd3;
            6'b00001?: normalize_shift = 3'd4;
            6'b000001: normalize_shift = 3'd5;
            default:   normalize_shift = 3'd6;
        endcase
    end

    // ------------------------------------------------------------------------
    // Digit selection
    // ------------------------------------------------------------------------
    wire [6:0] estimate = remainder_sum[31:25] + remainder_carry[22:16];

    wire digit_negative;
    wire digit_two;
    wire digit_one;

    vce_srt_select u_select (
        .estimate       (estimate),
        .divisor_bits   (divisor[20:18]),
        .digit_negative (digit_negative),
        .digit_two      (digit_two),
        .digit_one      (digit_one)
    );

    // ------------------------------------------------------------------------
    // Digit multiple and carry-save update
    // ------------------------------------------------------------------------
    // A zero digit also takes the subtract path and adds ~0 + 1, so that the
    // inversion comes straight from the sign comparison. The + 1 enters at the
    // free bit 9 of the new carry word.
    wire        subtract = !digit_negative;
    wire [22:0] multiple = digit_two ? {divisor, 1'b0} : (digit_one ? {1'b0, divisor} : 23'd0);
    wire [22:0] addend   = multiple ^ {23{subtract}};

    wire [22:0] shifted_sum   = remainder_sum[29:7];
    wire [22:0] shifted_carry = {remainder_carry[20:0], 2'b00};

    wire [22:0] sum_next   = shifted_sum ^ shifted_carry ^ addend;
    wire [21:0] carry_next = (shifted_sum[21:0] & shifted_carry[21:0])
                           | (shifted_sum[21:0] & addend[21:0])
                           | (shifted_carry[21:0] & addend[21:0]);

    // ------------------------------------------------------------------------
    // On-the-fly quotient conversion
    // ------------------------------------------------------------------------
    wire       digit_positive = (digit_two || digit_one) && !digit_negative;
    wire [1:0] digit_low      = {digit_two || digit_negative, digit_one};
    wire [1:0] digit_low_less = digit_positive ? {1'b0, digit_two} : {!digit_two, !digit_one};

    wire [17:0] quotient_next       = digit_negative ? {quotient_minus[15:0], digit_low} : {quotient[15:0], digit_low};
    wire [15:0] quotient_minus_next = digit_positive ? {quotient[13:0], digit_low_less} : {quotient_minus[13:0], digit_low_less};

    // ------------------------------------------------------------------------
    // Load, normalize and iterate
    // ------------------------------------------------------------------------
    // The registers also step in the finish cycle, and the quotient in the
    // normalize cycle. Both updates are harmless, because the finish step
    // reads the registers before its edge and the quotient start value is
    // shifted out.
    always @(posedge clk) begin
        if (accept) begin
            remainder_sum <= {{5{correlation[26]}}, correlation};
            divisor       <= energy;
        end else if (normalize) begin
            remainder_sum <= remainder_sum << normalize_shift;
            divisor       <= divisor << normalize_shift;
        end else if (busy) begin
            remainder_sum <= {sum_next, remainder_sum[6:0], 2'b00};
        end
    end

    always @(posedge clk) begin
        if (normalize) begin
            remainder_carry <= 23'd0;
        end else if (busy) begin
            remainder_carry <= {carry_next, subtract};
        end
    end

    // The quotient needs no start value, because the nine iterations shift
    // it out of the 18 bits that are kept.
    always @(posedge clk) begin
        if (busy) begin
            quotient       <= quotient_next;
            quotient_minus <= quotient_minus_next;
        end
    end

    // ========================================================================
    // Correction, rounding and saturation
    // ========================================================================
    // A negative final remainder means Q - 1 whatever the sign of the
    // correlation, which gives the floor rather than truncation towards zero
    // (digit-recurrence division notes, non-restoring divider). After
    // rounding, a negative remainder gives floor(Q / 2) and any other gives
    // floor((Q + 1) / 2), so Q - 1 is never formed.
    wire signed [22:0] remainder_final    = remainder_sum[31:9] + remainder_carry;
    wire               remainder_negative = remainder_final < 0;

    wire [16:0] quotient_half    = quotient[17:1];
    wire [16:0] quotient_half_up = quotient[17:1] + 17'd1;
    wire        round_up         = quotient[0] && !remainder_negative;
    wire [16:0] rounded          = round_up ? quotient_half_up : quotient_half;
    wire        saturate         = !rounded[16] && rounded[15];

    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= finish;
        end
    end

    // A reset in the last step drops the result, so the output holds
    always @(posedge clk) begin
        if (finish && rst_n) begin
            coefficient <= saturate ? 16'h7fff : rounded[15:0];
        end
    end

endmodule
