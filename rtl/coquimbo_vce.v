// ============================================================================
// coquimbo_vce.v : four-lane Volterra channel estimator top level
// ============================================================================

module coquimbo_vce (
    input  wire         clk,
    input  wire         rst_n,

    // lane 0
    input  wire         rx0_valid,
    input  wire [127:0] rx0_sample,
    input  wire [129:0] rx0_symbol,
    output wire         coef0_valid,
    output wire         coef0_first,
    output wire         coef0_last,
    output wire [63:0]  coef0_data,
    input  wire         coef0_ready,

    // lane 1
    input  wire         rx1_valid,
    input  wire [127:0] rx1_sample,
    input  wire [129:0] rx1_symbol,
    output wire         coef1_valid,
    output wire         coef1_first,
    output wire         coef1_last,
    output wire [63:0]  coef1_data,
    input  wire         coef1_ready,

    // lane 2
    input  wire         rx2_valid,
    input  wire [127:0] rx2_sample,
    input  wire [129:0] rx2_symbol,
    output wire         coef2_valid,
    output wire         coef2_first,
    output wire         coef2_last,
    output wire [63:0]  coef2_data,
    input  wire         coef2_ready,

    // lane 3
    input  wire         rx3_valid,
    input  wire [127:0] rx3_sample,
    input  wire [129:0] rx3_symbol,
    output wire         coef3_valid,
    output wire         coef3_first,
    output wire         coef3_last,
    output wire [63:0]  coef3_data,
    input  wire         coef3_ready,

    // ring
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data,

    // test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // resets
    wire         core_rst_n;
    wire         core_running;
    wire         lane_rst_n;
    wire         ring_domain_clk;
    wire         ring_reset_n;

    // retimed lane buses
    wire         lane0_valid;
    wire [127:0] lane0_sample;
    wire [129:0] lane0_symbol;
    wire         lane1_valid;
    wire [127:0] lane1_sample;
    wire [129:0] lane1_symbol;
    wire         lane2_valid;
    wire [127:0] lane2_sample;
    wire [129:0] lane2_symbol;
    wire         lane3_valid;
    wire [127:0] lane3_sample;
    wire [129:0] lane3_symbol;

    // partition ports
    reg  [3:0]   cfg_enable;
    wire [3:0]   rd_req;
    wire [6:0]   rd_addr;
    wire [3:0]   rd_valid;
    wire [107:0] rd_correlation;
    wire [87:0]  rd_energy;
    wire [3:0]   est_done;
    wire [3:0]   est_release;
    wire [3:0]   est_dropped;
    wire [7:0]   scan_link0;
    wire [7:0]   scan_link1;
    wire [7:0]   scan_link2;

    // response repeaters
    wire [3:0]   repeat_valid;
    wire [107:0] repeat_correlation;
    wire [87:0]  repeat_energy;
    wire [3:0]   repeat_done;
    wire [3:0]   repeat_dropped;

    // Correlation bits 63:51 repeat the sign and energy bits 23:22 are zero.
    wire [12:0]  unused_sign0;
    wire [12:0]  unused_sign1;
    wire [12:0]  unused_sign2;
    wire [12:0]  unused_sign3;
    wire [1:0]   unused_pad0;
    wire [1:0]   unused_pad1;
    wire [1:0]   unused_pad2;
    wire [1:0]   unused_pad3;

    // normalizer
    wire         divider_start;
    wire [26:0]  divider_correlation;
    wire [21:0]  divider_energy;
    wire         divider_ready;
    wire         divider_result_valid;
    wire [15:0]  divider_coefficient;

    // coefficient banks and streams
    wire         write_valid;
    wire [1:0]   write_lane;
    wire [4:0]   write_beat;
    wire [63:0]  write_data;
    wire [3:0]   set_complete;
    wire [3:0]   set_waiting;
    wire [11:0]  credit_return;
    wire [3:0]   push_valid;
    wire         push_first;
    wire         push_last;
    wire [63:0]  push_data;
    wire [3:0]   set_closed;

    // registers
    wire [3:0]   lane_enable;
    wire         node_request;
    wire         node_write;
    wire [7:0]   node_address;
    wire [3:0]   node_write_data;
    wire         regs_acknowledge;
    wire         regs_error;
    wire [31:0]  regs_read_data;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    vce_clock_mux u_ring_clock_mux (
        .functional_clk (ring_clk),
        .test_clk       (clk),
        .test_mode      (test_mode),
        .clk_out        (ring_domain_clk)
    );

    vce_reset u_reset (
        .clk          (clk),
        .rst_n        (rst_n),
        .ring_clk     (ring_domain_clk),
        .ring_rst_n   (ring_rst_n),
        .core_rst_n   (core_rst_n),
        .core_running (core_running),
        .lane_rst_n   (lane_rst_n),
        .ring_reset_n (ring_reset_n)
    );

    // ========================================================================
    // Lane input retiming
    // ========================================================================

    vce_rx_retime u_rx_retime0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rx_valid    (rx0_valid),
        .rx_sample   (rx0_sample),
        .rx_symbol   (rx0_symbol),
        .lane_valid  (lane0_valid),
        .lane_sample (lane0_sample),
        .lane_symbol (lane0_symbol)
    );

    vce_rx_retime u_rx_retime1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rx_valid    (rx1_valid),
        .rx_sample   (rx1_sample),
        .rx_symbol   (rx1_symbol),
        .lane_valid  (lane1_valid),
        .lane_sample (lane1_sample),
        .lane_symbol (lane1_symbol)
    );

    vce_rx_retime u_rx_retime2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rx_valid    (rx2_valid),
        .rx_sample   (rx2_sample),
        .rx_symbol   (rx2_symbol),
        .lane_valid  (lane2_valid),
        .lane_sample (lane2_sample),
        .lane_symbol (lane2_symbol)
    );

    vce_rx_retime u_rx_retime3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rx_valid    (rx3_valid),
        .rx_sample   (rx3_sample),
        .rx_symbol   (rx3_symbol),
        .lane_valid  (lane3_valid),
        .lane_sample (lane3_sample),
        .lane_symbol (lane3_symbol)
    );

    // ========================================================================
    // Lane partitions
    // ========================================================================

    // lane enable pipeline
    always @(posedge clk) begin
        if (!core_rst_n)
            cfg_enable <= 4'd0;
        else
            cfg_enable <= lane_enable;
    end

    vce_lane u_lane0 (
        .clk         (clk),
        .rst_n       (lane_rst_n),
        .rx_valid    (lane0_valid),
        .rx_sample   (lane0_sample),
        .rx_symbol   (lane0_symbol),
        .cfg_enable  (cfg_enable[0]),
        .rd_req      (rd_req[0]),
        .rd_addr     (rd_addr),
        .rd_valid    (rd_valid[0]),
        .rd_data     ({unused_sign0, rd_correlation[26:0], unused_pad0, rd_energy[21:0]}),
        .est_done    (est_done[0]),
        .est_release (est_release[0]),
        .est_dropped (est_dropped[0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_link0)
    );

    vce_lane u_lane1 (
        .clk         (clk),
        .rst_n       (lane_rst_n),
        .rx_valid    (lane1_valid),
        .rx_sample   (lane1_sample),
        .rx_symbol   (lane1_symbol),
        .cfg_enable  (cfg_enable[1]),
        .rd_req      (rd_req[1]),
        .rd_addr     (rd_addr),
        .rd_valid    (rd_valid[1]),
        .rd_data     ({unused_sign1, rd_correlation[53:27], unused_pad1, rd_energy[43:22]}),
        .est_done    (est_done[1]),
        .est_release (est_release[1]),
        .est_dropped (est_dropped[1]),
        .scan_en     (scan_en),
        .scan_in     (scan_link0),
        .scan_out    (scan_link1)
    );

    vce_lane u_lane2 (
        .clk         (clk),
        .rst_n       (lane_rst_n),
        .rx_valid    (lane2_valid),
        .rx_sample   (lane2_sample),
        .rx_symbol   (lane2_symbol),
        .cfg_enable  (cfg_enable[2]),
        .rd_req      (rd_req[2]),
        .rd_addr     (rd_addr),
        .rd_valid    (rd_valid[2]),
        .rd_data     ({unused_sign2, rd_correlation[80:54], unused_pad2, rd_energy[65:44]}),
        .est_done    (est_done[2]),
        .est_release (est_release[2]),
        .est_dropped (est_dropped[2]),
        .scan_en     (scan_en),
        .scan_in     (scan_link1),
        .scan_out    (scan_link2)
    );

    vce_lane u_lane3 (
        .clk         (clk),
        .rst_n       (lane_rst_n),
        .rx_valid    (lane3_valid),
        .rx_sample   (lane3_sample),
        .rx_symbol   (lane3_symbol),
        .cfg_enable  (cfg_enable[3]),
        .rd_req      (rd_req[3]),
        .rd_addr     (rd_addr),
        .rd_valid    (rd_valid[3]),
        .rd_data     ({unused_sign3, rd_correlation[107:81], unused_pad3, rd_energy[87:66]}),
        .est_done    (est_done[3]),
        .est_release (est_release[3]),
        .est_dropped (est_dropped[3]),
        .scan_en     (scan_en),
        .scan_in     (scan_link2),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Response repeaters
    // ========================================================================

    // One register on every lane, the near lanes too, so that all four reads
    // take the same number of cycles and their responses stay in order.
    vce_read_repeater u_read_repeat0 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .rd_valid           (rd_valid[0]),
        .rd_correlation     (rd_correlation[26:0]),
        .rd_energy          (rd_energy[21:0]),
        .est_done           (est_done[0]),
        .est_dropped        (est_dropped[0]),
        .repeat_valid       (repeat_valid[0]),
        .repeat_correlation (repeat_correlation[26:0]),
        .repeat_energy      (repeat_energy[21:0]),
        .repeat_done        (repeat_done[0]),
        .repeat_dropped     (repeat_dropped[0])
    );

    vce_read_repeater u_read_repeat1 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .rd_valid           (rd_valid[1]),
        .rd_correlation     (rd_correlation[53:27]),
        .rd_energy          (rd_energy[43:22]),
        .est_done           (est_done[1]),
        .est_dropped        (est_dropped[1]),
        .repeat_valid       (repeat_valid[1]),
        .repeat_correlation (repeat_correlation[53:27]),
        .repeat_energy      (repeat_energy[43:22]),
        .repeat_done        (repeat_done[1]),
        .repeat_dropped     (repeat_dropped[1])
    );

    vce_read_repeater u_read_repeat2 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .rd_valid           (rd_valid[2]),
        .rd_correlation     (rd_correlation[80:54]),
        .rd_energy          (rd_energy[65:44]),
        .est_done           (est_done[2]),
        .est_dropped        (est_dropped[2]),
        .repeat_valid       (repeat_valid[2]),
        .repeat_correlation (repeat_correlation[80:54]),
        .repeat_energy      (repeat_energy[65:44]),
        .repeat_done        (repeat_done[2]),
        .repeat_dropped     (repeat_dropped[2])
    );

    vce_read_repeater u_read_repeat3 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .rd_valid           (rd_valid[3]),
        .rd_correlation     (rd_correlation[107:81]),
        .rd_energy          (rd_energy[87:66]),
        .est_done           (est_done[3]),
        .est_dropped        (est_dropped[3]),
        .repeat_valid       (repeat_valid[3]),
        .repeat_correlation (repeat_correlation[107:81]),
        .repeat_energy      (repeat_energy[87:66]),
        .repeat_done        (repeat_done[3]),
        .repeat_dropped     (repeat_dropped[3])
    );

    // ========================================================================
    // Readout and normalizer
    // ========================================================================

    vce_readout u_readout (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .enable               (lane_enable),
        .est_done             (repeat_done),
        .est_release          (est_release),
        .rd_req               (rd_req),
        .rd_addr              (rd_addr),
        .rd_valid             (repeat_valid),
        .rd_correlation       (repeat_correlation),
        .rd_energy            (repeat_energy),
        .divider_start        (divider_start),
        .divider_correlation  (divider_correlation),
        .divider_energy       (divider_energy),
        .divider_ready        (divider_ready),
        .divider_result_valid (divider_result_valid),
        .divider_coefficient  (divider_coefficient),
        .write_valid          (write_valid),
        .write_lane           (write_lane),
        .write_beat           (write_beat),
        .write_data           (write_data),
        .set_complete         (set_complete),
        .set_waiting          (set_waiting)
    );

    vce_srt_divider u_divider (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .start        (divider_start),
        .correlation  (divider_correlation),
        .energy       (divider_energy),
        .ready        (divider_ready),
        .result_valid (divider_result_valid),
        .coefficient  (divider_coefficient)
    );

    // ========================================================================
    // Coefficient sets and streams
    // ========================================================================

    vce_coef_bank u_coef_bank (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .enable        (lane_enable),
        .write_valid   (write_valid),
        .write_lane    (write_lane),
        .write_beat    (write_beat),
        .write_data    (write_data),
        .set_complete  (set_complete),
        .set_waiting   (set_waiting),
        .credit_return (credit_return),
        .push_valid    (push_valid),
        .push_first    (push_first),
        .push_last     (push_last),
        .push_data     (push_data)
    );

    vce_stream u_stream0 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .enable        (lane_enable[0]),
        .push_valid    (push_valid[0]),
        .push_first    (push_first),
        .push_last     (push_last),
        .push_data     (push_data),
        .coef_ready    (coef0_ready),
        .coef_valid    (coef0_valid),
        .coef_first    (coef0_first),
        .coef_last     (coef0_last),
        .coef_data     (coef0_data),
        .credit_return (credit_return[2:0]),
        .set_closed    (set_closed[0])
    );

    vce_stream u_stream1 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .enable        (lane_enable[1]),
        .push_valid    (push_valid[1]),
        .push_first    (push_first),
        .push_last     (push_last),
        .push_data     (push_data),
        .coef_ready    (coef1_ready),
        .coef_valid    (coef1_valid),
        .coef_first    (coef1_first),
        .coef_last     (coef1_last),
        .coef_data     (coef1_data),
        .credit_return (credit_return[5:3]),
        .set_closed    (set_closed[1])
    );

    vce_stream u_stream2 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .enable        (lane_enable[2]),
        .push_valid    (push_valid[2]),
        .push_first    (push_first),
        .push_last     (push_last),
        .push_data     (push_data),
        .coef_ready    (coef2_ready),
        .coef_valid    (coef2_valid),
        .coef_first    (coef2_first),
        .coef_last     (coef2_last),
        .coef_data     (coef2_data),
        .credit_return (credit_return[8:6]),
        .set_closed    (set_closed[2])
    );

    vce_stream u_stream3 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .enable        (lane_enable[3]),
        .push_valid    (push_valid[3]),
        .push_first    (push_first),
        .push_last     (push_last),
        .push_data     (push_data),
        .coef_ready    (coef3_ready),
        .coef_valid    (coef3_valid),
        .coef_first    (coef3_first),
        .coef_last     (coef3_last),
        .coef_data     (coef3_data),
        .credit_return (credit_return[11:9]),
        .set_closed    (set_closed[3])
    );

    // ========================================================================
    // Register ring
    // ========================================================================

    vce_ring_node u_ring_node (
        .clk              (ring_domain_clk),
        .rst_n            (ring_reset_n),
        .core_running     (core_running),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .core_request     (node_request),
        .core_write       (node_write),
        .core_address     (node_address),
        .core_write_data  (node_write_data),
        .core_acknowledge (regs_acknowledge),
        .core_error       (regs_error),
        .core_read_data   (regs_read_data)
    );

    vce_regs u_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .ring_request     (node_request),
        .ring_write       (node_write),
        .ring_address     (node_address),
        .ring_write_data  (node_write_data),
        .ring_acknowledge (regs_acknowledge),
        .ring_error       (regs_error),
        .ring_read_data   (regs_read_data),
        .lane_enable      (lane_enable),
        .set_closed       (set_closed),
        .est_dropped      (repeat_dropped)
    );

endmodule
