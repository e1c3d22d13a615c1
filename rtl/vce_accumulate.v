// ============================================================================
// vce_accumulate.v : tree completion and dwell accumulators
// ============================================================================

module vce_accumulate (
    input  wire        clk,
    input  wire        load,
    input  wire [63:0] rows,
    input  wire [4:0]  negative_count,
    input  wire [7:0]  energy_word,

    output reg  [26:0] correlation,
    output reg  [2:0]  correlation_carry,
    output reg  [18:0] energy
);

    // The correlation adder is cut into segments of 7, 7, 7 and 6 bits. The
    // carry out of a segment is held and added into the next segment with
    // the next word, so the running sum is the register plus the held
    // carries at bits 7, 14 and 21. They are added in once per dwell, at the
    // bank write.

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    wire [15:0] row0  = rows[15:0];
    wire [15:0] row1  = rows[31:16];
    wire [15:0] row2  = rows[47:32];
    wire [26:0] row3  = {11'd0, rows[63:48]};
    wire [26:0] count = {22'd0, negative_count};

    // The first word of a dwell starts from zero.
    wire [26:0] base       = load ? 27'd0 : correlation;
    wire [2:0]  base_carry = load ? 3'd0 : correlation_carry;

    // ------------------------------------------------------------------------
    // Last compression
    // ------------------------------------------------------------------------

    // The three rows sum to less than 2^16, so that group needs no carry out
    // of bit 15. Groups with the running sum keep 27 bits, which wrap like
    // the accumulator itself.
    wire [15:0] sum5a   = row0 ^ row1 ^ row2;
    wire [15:0] carry5a = {(row0[14:0] & row1[14:0]) | (row0[14:0] & row2[14:0]) | (row1[14:0] & row2[14:0]), 1'b0};
    wire [26:0] sum5b   = row3 ^ count ^ base;
    wire [26:0] carry5b = {(row3[25:0] & count[25:0]) | (row3[25:0] & base[25:0]) | (count[25:0] & base[25:0]), 1'b0};

    wire [26:0] sum5a_wide   = {11'd0, sum5a};
    wire [26:0] carry5a_wide = {11'd0, carry5a};

    wire [26:0] sum6   = sum5a_wide ^ carry5a_wide ^ sum5b;
    wire [26:0] carry6 = {(sum5a_wide[25:0] & carry5a_wide[25:0]) | (sum5a_wide[25:0] & sum5b[25:0])
                          | (carry5a_wide[25:0] & sum5b[25:0]), 1'b0};

    wire [26:0] sum7   = sum6 ^ carry6 ^ carry5b;
    wire [26:0] carry7 = {(sum6[25:0] & carry6[25:0]) | (sum6[25:0] & carry5b[25:0]) | (carry6[25:0] & carry5b[25:0]), 1'b0};

    // ------------------------------------------------------------------------
    // Segment adders
    // ------------------------------------------------------------------------

    wire [7:0] segment0 = {1'b0, sum7[6:0]} + {1'b0, carry7[6:0]};
    wire [7:0] segment1 = {1'b0, sum7[13:7]} + {1'b0, carry7[13:7]} + {7'd0, base_carry[0]};
    wire [7:0] segment2 = {1'b0, sum7[20:14]} + {1'b0, carry7[20:14]} + {7'd0, base_carry[1]};
    wire [5:0] segment3 = sum7[26:21] + carry7[26:21] + {5'd0, base_carry[2]};

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    wire [18:0] energy_base = load ? 19'd0 : energy;

    always @(posedge clk) begin
        correlation       <= {segment3, segment2[6:0], segment1[6:0], segment0[6:0]};
        correlation_carry <= {segment2[7], segment1[7], segment0[7]};
        energy            <= energy_base + {11'd0, energy_word};
    end

endmodule
