// ============================================================================
// vce_lane.v : lane partition of the channel estimator
// ============================================================================

module vce_lane #(
    parameter TERMS_PER_PASS = 12
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         rx_valid,
    input  wire [127:0] rx_sample,
    input  wire [129:0] rx_symbol,

    input  wire         cfg_enable,

    input  wire         rd_req,
    input  wire [6:0]   rd_addr,
    output wire         rd_valid,
    output wire [63:0]  rd_data,

    output wire         est_done,
    input  wire         est_release,
    output wire         est_dropped,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    localparam GROUPS     = (128 + TERMS_PER_PASS - 1) / TERMS_PER_PASS;
    localparam GROUP_BITS = $clog2(GROUPS);

    // Scan chains are stitched in layout
    assign scan_out = 8'h00;

    // ------------------------------------------------------------------------
    // Stage 1: port registers
    // ------------------------------------------------------------------------

    wire         core_rst_n;
    wire         word_valid;
    wire [127:0] sample;
    wire [129:0] decision;
    wire         enable;
    wire         read_request;
    wire [6:0]   read_address;
    wire         release_request;

    vce_lane_input u_input (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .rx_valid        (rx_valid),
        .rx_sample       (rx_sample),
        .rx_symbol       (rx_symbol),
        .cfg_enable      (cfg_enable),
        .rd_req          (rd_req),
        .rd_addr         (rd_addr),
        .est_release     (est_release),
        .core_rst_n      (core_rst_n),
        .word_valid      (word_valid),
        .sample          (sample),
        .decision        (decision),
        .enable          (enable),
        .read_request    (read_request),
        .read_address    (read_address),
        .release_request (release_request)
    );

    // ------------------------------------------------------------------------
    // Dwell control
    // ------------------------------------------------------------------------

    wire                                 accept;
    wire [GROUP_BITS*TERMS_PER_PASS-1:0] column_group;
    wire [TERMS_PER_PASS-1:0]            column_live;
    wire [TERMS_PER_PASS-1:0]            column_live_2;
    wire [TERMS_PER_PASS-1:0]            column_live_3;
    wire [TERMS_PER_PASS-1:0]            column_load;
    wire                                 write_request;
    wire [4:0]                           write_column;
    wire [6:0]                           write_term;

    vce_lane_control #(
        .TERMS_PER_PASS (TERMS_PER_PASS),
        .GROUPS         (GROUPS),
        .GROUP_BITS     (GROUP_BITS)
    ) u_control (
        .clk           (clk),
        .rst_n         (core_rst_n),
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
    // Stage 2: sample multiples
    // ------------------------------------------------------------------------

    wire [127:0] times1;
    wire [127:0] times3;
    wire [127:0] times9;

    vce_multiples u_multiples (
        .clk     (clk),
        .scan_en (scan_en),
        .accept  (accept),
        .sample  (sample),
        .times1  (times1),
        .times3  (times3),
        .times9  (times9)
    );

    // ------------------------------------------------------------------------
    // Stages 2 to 4: term columns
    // ------------------------------------------------------------------------

    wire [27*TERMS_PER_PASS-1:0] correlation;
    wire [3*TERMS_PER_PASS-1:0]  correlation_carry;
    wire [19*TERMS_PER_PASS-1:0] energy;

    genvar k;
    generate
        for (k = 0; k < TERMS_PER_PASS; k = k + 1) begin : column
            wire        column_clk;
            wire        accumulate_clk;
            wire [31:0] select;
            wire [15:0] negate;
            wire        square;
            wire [63:0] rows;
            wire [4:0]  negative_count;
            wire [7:0]  energy_word;

            // Term and tree registers
            vce_clock_gate u_cg_column (
                .clk         (clk),
                .enable      (column_live[k] | column_live_2[k]),
                .test_enable (scan_en),
                .gated_clk   (column_clk)
            );

            // Accumulators, which hold between valid words
            vce_clock_gate u_cg_accumulate (
                .clk         (clk),
                .enable      (column_live_3[k]),
                .test_enable (scan_en),
                .gated_clk   (accumulate_clk)
            );

            vce_term_gen #(
                .TERMS_PER_PASS (TERMS_PER_PASS),
                .COLUMN         (k),
                .GROUPS         (GROUPS),
                .GROUP_BITS     (GROUP_BITS)
            ) u_term_gen (
                .clk      (column_clk),
                .decision (decision),
                .group    (column_group[GROUP_BITS*k +: GROUP_BITS]),
                .select   (select),
                .negate   (negate),
                .square   (square)
            );

            vce_correlate u_correlate (
                .clk            (column_clk),
                .times1         (times1),
                .times3         (times3),
                .times9         (times9),
                .select         (select),
                .negate         (negate),
                .square         (square),
                .rows           (rows),
                .negative_count (negative_count),
                .energy_word    (energy_word)
            );

            vce_accumulate u_accumulate (
                .clk               (accumulate_clk),
                .load              (column_load[k]),
                .rows              (rows),
                .negative_count    (negative_count),
                .energy_word       (energy_word),
                .correlation       (correlation[27*k +: 27]),
                .correlation_carry (correlation_carry[3*k +: 3]),
                .energy            (energy[19*k +: 19])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 5: banks and readout
    // ------------------------------------------------------------------------

    vce_bank_ctrl #(
        .TERMS_PER_PASS (TERMS_PER_PASS)
    ) u_bank_ctrl (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .enable            (enable),
        .write_request     (write_request),
        .write_column      (write_column),
        .write_term        (write_term),
        .correlation       (correlation),
        .correlation_carry (correlation_carry),
        .energy            (energy),
        .read_request      (read_request),
        .read_address      (read_address),
        .release_request   (release_request),
        .rd_valid          (rd_valid),
        .rd_data           (rd_data),
        .est_done          (est_done),
        .est_dropped       (est_dropped)
    );

endmodule
