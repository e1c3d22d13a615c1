// ============================================================================
// vce_correlate.v : select cells and first tree levels
// ============================================================================

module vce_correlate (
    input  wire         clk,
    input  wire [127:0] times1,
    input  wire [127:0] times3,
    input  wire [127:0] times9,
    input  wire [31:0]  select,
    input  wire [15:0]  negate,
    input  wire         square,

    output reg  [63:0]  rows,
    output reg  [4:0]   negative_count,
    output reg  [7:0]   energy_word
);

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic [15:0] csa_sum(input [15:0] a, input [15:0] b, input [15:0] c);
        csa_sum = a ^ b ^ c;
    endfunction

    // Carries out of bit 15 are dropped, because the operand sum stays below
    // 2^16.
    function automatic [15:0] csa_carry(input [14:0] a, input [14:0] b, input [14:0] c);
        csa_carry = {(a & b) | (a & c) | (b & c), 1'b0};
    endfunction

    function automatic [4:0] count_ones(input [15:0] bits);
        reg [1:0] pair  [0:7];
        reg [2:0] quad  [0:3];
        reg [3:0] octet [0:1];
        integer   i;
        begin
            for (i = 0; i < 8; i = i + 1)
                pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
            for (i = 0; i < 4; i = i + 1)
                quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
            for (i = 0; i < 2; i = i + 1)
                octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
            count_ones = {1'b0, octet[0]} + {1'b0, octet[1]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Select cells
    // ------------------------------------------------------------------------

    // Each product is the selected multiple, inverted when negative, with
    // bit 11 inverted as well. That makes every operand a 12-bit unsigned
    // number equal to the product plus 2048 less its sign, so the tree needs
    // no sign extension. The count of negative products is added in the
    // accumulator stage, and the 2048 offsets are removed once per dwell at
    // the bank write.
    wire [15:0] operand [0:15];

    genvar p;
    generate
        for (p = 0; p < 16; p = p + 1) begin : select_cell
            wire [7:0]  x    = times1[8*p +: 8];
            wire        sign = x[7];

            wire [11:0] x1 = {{4{sign}}, x};
            wire [11:0] x3 = {{3{sign}}, times3[8*p +: 8], x[0]};
            wire [11:0] x9 = {sign, times9[8*p +: 8], x[2:0]};

            wire use1 = ~select[2*p];
            wire use3 = select[2*p] & ~select[2*p+1];
            wire use9 = select[2*p+1];

            wire [11:0] multiple = ({12{use1}} & x1) | ({12{use3}} & x3) | ({12{use9}} & x9);

            assign operand[p] = {4'b0000, multiple ^ {~negate[p], {11{negate[p]}}}};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Carry-save levels 1 to 4
    // ------------------------------------------------------------------------

    // Level 1: 16 to 11
    wire [15:0] sum1   [0:4];
    wire [15:0] carry1 [0:4];

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : level1
            assign sum1[i]   = csa_sum(operand[3*i], operand[3*i+1], operand[3*i+2]);
            assign carry1[i] = csa_carry(operand[3*i][14:0], operand[3*i+1][14:0], operand[3*i+2][14:0]);
        end
    endgenerate

    // Level 2: 11 to 8
    wire [15:0] sum2   [0:2];
    wire [15:0] carry2 [0:2];

    assign sum2[0]   = csa_sum(sum1[0], carry1[0], sum1[1]);
    assign carry2[0] = csa_carry(sum1[0][14:0], carry1[0][14:0], sum1[1][14:0]);
    assign sum2[1]   = csa_sum(carry1[1], sum1[2], carry1[2]);
    assign carry2[1] = csa_carry(carry1[1][14:0], sum1[2][14:0], carry1[2][14:0]);
    assign sum2[2]   = csa_sum(sum1[3], carry1[3], sum1[4]);
    assign carry2[2] = csa_carry(sum1[3][14:0], carry1[3][14:0], sum1[4][14:0]);

    // Level 3: 8 to 6
    wire [15:0] sum3   [0:1];
    wire [15:0] carry3 [0:1];

    assign sum3[0]   = csa_sum(sum2[0], carry2[0], sum2[1]);
    assign carry3[0] = csa_carry(sum2[0][14:0], carry2[0][14:0], sum2[1][14:0]);
    assign sum3[1]   = csa_sum(carry2[1], sum2[2], carry2[2]);
    assign carry3[1] = csa_carry(carry2[1][14:0], sum2[2][14:0], carry2[2][14:0]);

    // Level 4: 6 to 4
    wire [15:0] sum4   [0:1];
    wire [15:0] carry4 [0:1];

    assign sum4[0]   = csa_sum(sum3[0], carry3[0], sum3[1]);
    assign carry4[0] = csa_carry(sum3[0][14:0], carry3[0][14:0], sum3[1][14:0]);
    assign sum4[1]   = csa_sum(carry3[1], carry1[4], operand[15]);
    assign carry4[1] = csa_carry(carry3[1][14:0], carry1[4][14:0], operand[15][14:0]);

    // ------------------------------------------------------------------------
    // Word energy
    // ------------------------------------------------------------------------

    // The squared term values 1, 9 and 81 are 1 + 8 a + 72 b, with a and b
    // the two select bits, so the word energy over eight is 2 + A + 9 B for
    // the select bit counts A and B. A square term always gives 16 x 16.
    wire [15:0] low_select;
    wire [15:0] high_select;

    generate
        for (p = 0; p < 16; p = p + 1) begin : select_bits
            assign low_select[p]  = select[2*p];
            assign high_select[p] = select[2*p+1];
        end
    endgenerate

    wire [4:0] low_count  = count_ones(low_select);
    wire [4:0] high_count = count_ones(high_select);

    wire [7:0] energy_next = square
                           ? 8'd32
                           : 8'd2 + {3'b000, low_count} + {3'b000, high_count} + {high_count, 3'b000};

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        rows           <= {carry4[1], sum4[1], carry4[0], sum4[0]};
        negative_count <= count_ones(negate);
        energy_word    <= energy_next;
    end

endmodule
