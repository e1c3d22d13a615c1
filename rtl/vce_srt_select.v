// ============================================================================
// vce_srt_select.v : radix-4 quotient digit selection table
// ============================================================================

// The estimate is 4w in sixteenths, summed from the truncated sum and carry
// words, so it lies up to 1/8 below the true value. The divisor field holds
// the three bits below the leading one. Each threshold lies in the overlap
// of adjacent digit ranges (k - 2/3) d to (k + 2/3) d over its divisor
// interval of 1/16, less that error (digit set {-2..2}, see the radix-4 SRT
// complex division paper, section 3.2).
module vce_srt_select (
    input  wire [6:0] estimate,
    input  wire [2:0] divisor_bits,
    output wire       digit_negative,
    output wire       digit_two,
    output wire       digit_one
);

    // ------------------------------------------------------------------------
    // Lower bounds of digits 2, 1, 0 and -1, in sixteenths
    // ------------------------------------------------------------------------
    reg [27:0] thresholds;

    always @(*) begin
        case (divisor_bits)
            3'd0:    thresholds = {7'd12, 7'd4, -7'd4, -7'd13};
            3'd1:    thresholds = {7'd14, 7'd4, -7'd6, -7'd15};
            3'd2:    thresholds = {7'd15, 7'd4, -7'd6, -7'd16};
            3'd3:    thresholds = {7'd16, 7'd4, -7'd6, -7'd18};
            3'd4:    thresholds = {7'd18, 7'd6, -7'd8, -7'd20};
            3'd5:    thresholds = {7'd20, 7'd6, -7'd8, -7'd20};
            3'd6:    thresholds = {7'd20, 7'd8, -7'd8, -7'd22};
            default: thresholds = {7'd24, 7'd8, -7'd8, -7'd24};
        endcase
    end

    // ------------------------------------------------------------------------
    // Comparisons
    // ------------------------------------------------------------------------
    wire signed [6:0] value           = estimate;
    wire signed [6:0] bound_two       = thresholds[27:21];
    wire signed [6:0] bound_one       = thresholds[20:14];
    wire signed [6:0] bound_zero      = thresholds[13:7];
    wire signed [6:0] bound_minus_one = thresholds[6:0];

    wire at_least_two       = value >= bound_two;
    wire at_least_one       = value >= bound_one;
    wire at_least_zero      = value >= bound_zero;
    wire at_least_minus_one = value >= bound_minus_one;

    // ------------------------------------------------------------------------
    // Digit as sign and magnitude
    // ------------------------------------------------------------------------
    assign digit_negative = !at_least_zero;
    assign digit_two      = at_least_two || !at_least_minus_one;
    assign digit_one      = (at_least_one && !at_least_two) || (at_least_minus_one && !at_least_zero);

endmodule
