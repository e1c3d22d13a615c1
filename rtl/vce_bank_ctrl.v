// ============================================================================
// vce_bank_ctrl.v : accumulation and readout banks
// ============================================================================

module vce_bank_ctrl #(
    parameter TERMS_PER_PASS = 16
) (
    input  wire                               clk,
    input  wire                               rst_n,
    input  wire                               enable,

    input  wire                               write_request,
    input  wire [4:0]                         write_column,
    input  wire [6:0]                         write_term,
    input  wire [27*TERMS_PER_PASS-1:0]       correlation,
    input  wire [3*TERMS_PER_PASS-1:0]        correlation_carry,
    input  wire [19*TERMS_PER_PASS-1:0]       energy,

    input  wire                               read_request,
    input  wire [6:0]                         read_address,
    input  wire                               release_request,

    output reg                                rd_valid,
    output wire [63:0]                        rd_data,
    output reg                                est_done,
    output reg                                est_dropped
);

    // ------------------------------------------------------------------------
    // Column select
    // ------------------------------------------------------------------------

    // The finished column is taken in one cycle and its held carries are
    // added in the next, so the long column select and the carry chain fall
    // in different cycles and the banks are driven from registers.
    reg [26:0] column_sum;
    reg [2:0]  column_carry;
    reg [18:0] column_energy;

    integer column;
    always @(*) begin
        column_sum    = 27'd0;
        column_carry  = 3'd0;
        column_energy = 19'd0;
        for (column = 0; column < TERMS_PER_PASS; column = column + 1) begin
            column_sum    = column_sum | ({27{write_column == column[4:0]}} & correlation[27*column +: 27]);
            column_carry  = column_carry | ({3{write_column == column[4:0]}} & correlation_carry[3*column +: 3]);
            column_energy = column_energy | ({19{write_column == column[4:0]}} & energy[19*column +: 19]);
        end
    end

    function automatic [127:0] square_terms(input integer first_product);
        integer i;
        integer index;
        begin
            square_terms = 128'd0;
            index        = first_product;
            for (i = 0; i < 12; i = i + 1) begin
                square_terms[index] = 1'b1;
                index               = index + 12 - i;
            end
        end
    endfunction

    localparam [127:0] SQUARE_TERMS = square_terms(50);

    reg        select_valid;
    reg [6:0]  select_address;
    reg [26:0] select_sum;
    reg [2:0]  select_carry;
    reg [18:0] select_energy;
    reg        select_square;

    always @(posedge clk) begin
        if (!rst_n)
            select_valid <= 1'b0;
        else
            select_valid <= write_request;
    end

    always @(posedge clk) begin
        select_address <= write_term;
        select_sum     <= column_sum;
        select_carry   <= column_carry;
        select_energy  <= column_energy;
        select_square  <= SQUARE_TERMS[write_term];
    end

    // ------------------------------------------------------------------------
    // Write register
    // ------------------------------------------------------------------------

    wire [26:0] dwell_sum = select_sum + {5'd0, select_carry[2], 6'd0, select_carry[1], 6'd0, select_carry[0], 7'd0};

    // Bit 26 is inverted to remove the operand offsets of one dwell (2,048
    // words of 16 times 2,048, which is 2^26). A square term was accumulated
    // with weights of one, so it is scaled by four.
    wire [26:0] dwell_correlation = {~dwell_sum[26], dwell_sum[25:0]};
    wire [26:0] term_correlation  = select_square ? {dwell_correlation[24:0], 2'b00} : dwell_correlation;

    reg        write_valid;
    reg [6:0]  write_address;
    reg [26:0] write_correlation;
    reg [18:0] write_energy;

    always @(posedge clk) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= select_valid & enable;
    end

    always @(posedge clk) begin
        write_address     <= select_address;
        write_correlation <= term_correlation;
        write_energy      <= select_energy;
    end

    wire [63:0] write_word = {{13{write_correlation[26]}}, write_correlation, 2'b00, write_energy, 3'b000};

    // ------------------------------------------------------------------------
    // Bank ownership
    // ------------------------------------------------------------------------

    // The write of term 127 ends an estimate. A release sampled with it
    // counts, so the finished bank is handed over.
    reg accumulate_bank;
    reg bank_held;

    wire estimate_end = write_valid & enable & (write_address == 7'd127);
    wire swap         = estimate_end & (~bank_held | release_request);
    wire drop         = estimate_end & bank_held & ~release_request;

    always @(posedge clk) begin
        if (!rst_n) begin
            accumulate_bank <= 1'b0;
            bank_held       <= 1'b0;
            est_done        <= 1'b0;
            est_dropped     <= 1'b0;
        end else begin
            accumulate_bank <= accumulate_bank ^ swap;
            bank_held       <= swap | (bank_held & ~release_request);
            est_done        <= swap;
            est_dropped     <= drop;
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    wire [63:0] bank0_data;
    wire [63:0] bank1_data;

    vce_sram_128x64 u_bank0 (
        .clk        (clk),
        .enable     (accumulate_bank ? read_request : write_valid),
        .write      (~accumulate_bank),
        .address    (accumulate_bank ? read_address : write_address),
        .write_data (write_word),
        .read_data  (bank0_data)
    );

    vce_sram_128x64 u_bank1 (
        .clk        (clk),
        .enable     (accumulate_bank ? write_valid : read_request),
        .write      (accumulate_bank),
        .address    (accumulate_bank ? write_address : read_address),
        .write_data (write_word),
        .read_data  (bank1_data)
    );

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------

    reg         read_pending;
    reg [26:0]  read_correlation;
    reg [18:0]  read_energy;

    wire [63:0] readout_data = accumulate_bank ? bank0_data : bank1_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending     <= 1'b0;
            rd_valid         <= 1'b0;
            read_correlation <= 27'd0;
            read_energy      <= 19'd0;
        end else begin
            read_pending     <= read_request;
            rd_valid         <= read_pending;
            read_correlation <= read_pending ? readout_data[50:24] : 27'd0;
            read_energy      <= read_pending ? readout_data[21:3] : 19'd0;
        end
    end

    assign rd_data = {{13{read_correlation[26]}}, read_correlation, 2'b00, read_energy, 3'b000};

endmodule
