// ============================================================================
// coquimbo_vce_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module coquimbo_vce_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int  LANES          = 4;
    localparam int  CASES          = 18;
    localparam int  SETS           = 22;
    localparam int  PERIOD         = 128;
    localparam int  BEATS          = 32;
    localparam int  TERMS_PER_PASS = 12;
    localparam int  GROUPS         = (128 + TERMS_PER_PASS - 1) / TERMS_PER_PASS;
    localparam int  ESTIMATE_WORDS = 2048 * GROUPS;
    localparam int  OVERLAP        = 127 - (GROUPS - 1) * TERMS_PER_PASS;
    localparam int  WORD_SLACK     = 128;
    localparam int  DRAIN_JITTER   = 8192;
    localparam int  SETTLE_CYCLES  = 32;
    localparam int  MAX_SETS       = 64;
    localparam int  MAX_REQUESTS   = 256;
    localparam real RING_PERIOD    = 4.0;
    localparam real RING_PHASE     = 1.2371;

    // Lane patterns, in the order of tests/cases
    localparam int CHAN0   = 0;
    localparam int CHAN1   = 1;
    localparam int CHAN2   = 2;
    localparam int CHAN3   = 3;
    localparam int NOISE0  = 4;
    localparam int NOISE1  = 5;
    localparam int TIES_A  = 6;
    localparam int TIES_B  = 7;
    localparam int SAT     = 8;
    localparam int SAT_LAG = 9;
    localparam int CHAN4   = 10;
    localparam int NOISE2  = 11;
    localparam int CHAN0_B = 12;
    localparam int CHAN1_B = 13;
    localparam int CHAN2_B = 14;
    localparam int CHAN3_B = 15;
    localparam int OUTER   = 16;
    localparam int SAT_POS = 17;
    localparam int WINDOW0 = 18;

    // Registers
    localparam logic [7:0]  ADDR_ID         = 8'h00;
    localparam logic [7:0]  ADDR_ENABLE     = 8'h01;
    localparam logic [7:0]  ADDR_SET_COUNT  = 8'h10;
    localparam logic [7:0]  ADDR_DROP_COUNT = 8'h14;
    localparam logic [31:0] VCE_ID          = 32'h56434530;

    // Ring response status, and outcomes only the bench uses
    localparam int ST_OK    = 0;
    localparam int ST_ERROR = 1;
    localparam int ST_BUSY  = 2;
    localparam int ST_LOST  = 4;
    localparam int ST_NONE  = 5;

    // Ready patterns of the equalizer model
    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_ONE_IN = 2;
    localparam int READY_LOW    = 3;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    real      period_ns = 0.909;
    logic     clk       = 1'b0;
    logic     ring_clk  = 1'b0;
    logic     rst_n     = 1'b0;
    logic     ring_rst_n = 1'b0;
    longint   cycle     = 0;
    longint   ring_edges = 0;

    initial begin
        real high_ns;
        real low_ns;
        void'($value$plusargs("period_ns=%f", period_ns));
        high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        low_ns  = period_ns - high_ns;
        forever begin
            #(high_ns) clk = 1'b1;
            #(low_ns)  clk = 1'b0;
        end
    end

    initial begin
        #(RING_PHASE);
        forever begin
            #(RING_PERIOD / 2.0) ring_clk = 1'b1;
            #(RING_PERIOD / 2.0) ring_clk = 1'b0;
        end
    end

    always @(posedge clk) cycle <= cycle + 1;

    // Time and number of the last edge of each clock, in ps. An edge is
    // numbered by the value of cycle that the logic sampling at it sees.
    longint clk_edge_ps    = 0;
    longint clk_edge_count = 0;
    longint ring_edge_ps   = 0;

    function automatic longint now_ps();
        real now;
        now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    always @(posedge clk) begin
        clk_edge_ps    = now_ps();
        clk_edge_count = cycle;
    end

    always @(posedge ring_clk)
        ring_edge_ps = now_ps();

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         rx_valid   [LANES];
    logic [127:0] rx_sample  [LANES];
    logic [129:0] rx_symbol  [LANES];
    logic         coef_valid [LANES];
    logic         coef_first [LANES];
    logic         coef_last  [LANES];
    logic [63:0]  coef_data  [LANES];
    logic         coef_ready [LANES];

    logic         ring_in_valid  = 1'b0;
    logic [47:0]  ring_in_data   = '0;
    logic         ring_out_valid;
    logic [47:0]  ring_out_data;
    logic         scan_en   = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in   = '0;
    logic [7:0]   scan_out;

    coquimbo_vce dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx0_valid      (rx_valid[0]),
        .rx0_sample     (rx_sample[0]),
        .rx0_symbol     (rx_symbol[0]),
        .rx1_valid      (rx_valid[1]),
        .rx1_sample     (rx_sample[1]),
        .rx1_symbol     (rx_symbol[1]),
        .rx2_valid      (rx_valid[2]),
        .rx2_sample     (rx_sample[2]),
        .rx2_symbol     (rx_symbol[2]),
        .rx3_valid      (rx_valid[3]),
        .rx3_sample     (rx_sample[3]),
        .rx3_symbol     (rx_symbol[3]),
        .coef0_valid    (coef_valid[0]),
        .coef0_first    (coef_first[0]),
        .coef0_last     (coef_last[0]),
        .coef0_data     (coef_data[0]),
        .coef0_ready    (coef_ready[0]),
        .coef1_valid    (coef_valid[1]),
        .coef1_first    (coef_first[1]),
        .coef1_last     (coef_last[1]),
        .coef1_data     (coef_data[1]),
        .coef1_ready    (coef_ready[1]),
        .coef2_valid    (coef_valid[2]),
        .coef2_first    (coef_first[2]),
        .coef2_last     (coef_last[2]),
        .coef2_data     (coef_data[2]),
        .coef2_ready    (coef_ready[2]),
        .coef3_valid    (coef_valid[3]),
        .coef3_first    (coef_first[3]),
        .coef3_last     (coef_last[3]),
        .coef3_data     (coef_data[3]),
        .coef3_ready    (coef_ready[3]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Reference data
    // ------------------------------------------------------------------------

    logic [257:0] lane_words [0:CASES*PERIOD-1];
    logic [63:0]  coef_sets  [0:SETS*BEATS-1];
    logic [31:0]  window_switch [0:LANES-1];

    // ------------------------------------------------------------------------
    // Failure reporting
    // ------------------------------------------------------------------------

    int    errors      = 0;
    string test_name   = "workload";
    longint max_cycles = 100000;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("BENCH FAIL %s: %s (cycle %0d, %0.3f ns)", test_name, message, cycle, $realtime);
        if (errors >= 5) begin
            $display("BENCH FAIL %s: too many errors", test_name);
            $finish;
        end
    endtask

    always @(posedge clk) begin
        if (cycle > max_cycles) begin
            fail($sformatf("watchdog after %0d cycles", max_cycles));
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Functional mode pins
    // ------------------------------------------------------------------------
    // Every run is functional, and the partition's scan_out is a false path
    // in func only because scan_en stays low there, so a change of either pin
    // fails the run. test_mode may rise inside the ring run's window of ring
    // logic clocked from clk, which test_clocking marks.

    bit test_clocking    = 1'b0;
    bit scan_en_raised   = 1'b0;
    bit test_mode_raised = 1'b0;

    task automatic check_mode_pins();
        if (scan_en !== 1'b0 && !scan_en_raised) begin
            scan_en_raised = 1'b1;
            fail($sformatf("scan_en is %b in a functional run", scan_en));
        end
        if (test_mode !== 1'b0 && !test_clocking && !test_mode_raised) begin
            test_mode_raised = 1'b1;
            fail($sformatf("test_mode is %b outside the ring clocking window", test_mode));
        end
    endtask

    always @(scan_en or test_mode)
        check_mode_pins();

    always @(posedge clk)
        check_mode_pins();

    // ------------------------------------------------------------------------
    // Core reset tracking
    // ------------------------------------------------------------------------
    // The core is in reset from the second edge that samples rst_n low and
    // leaves it 32 cycles after the second edge that samples it high. Its
    // outputs are judged low from the fourth low edge, one edge after the
    // reset has acted on the output flops.

    int     rst_low_edges  = 0;
    int     rst_high_edges = 0;
    bit     core_resetting = 1'b1;
    real    rst_fall_time  = 0.0;
    real    rst_rise_time  = -1.0;
    real    core_in_reset_time = 0.0;
    bit     stream_checks  = 1'b0;
    bit     ring_checks    = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            rst_low_edges  <= rst_low_edges + 1;
            rst_high_edges <= 0;
            if (rst_low_edges == 1)
                core_in_reset_time <= $realtime;
            if (rst_low_edges == 3)
                cut_all_sets();
        end else begin
            rst_high_edges <= rst_high_edges + 1;
            rst_low_edges  <= 0;
            if (rst_high_edges == 33)
                core_resetting <= 1'b0;
        end
    end

    function automatic bit stream_in_reset();
        return (rst_low_edges >= 3) || (core_resetting && rst_low_edges == 0 && rst_high_edges < 34);
    endfunction

    // Outcome of a ring request absorbed at time t against the core reset
    localparam int CORE_RUNNING = 0;
    localparam int CORE_EITHER  = 1;
    localparam int CORE_RESET   = 2;

    function automatic int core_state_at(input real t);
        real seen;
        real up;
        seen = core_in_reset_time + 3.0 * RING_PERIOD;
        if (rst_rise_time < rst_fall_time) begin
            if (t < rst_fall_time)
                return CORE_RUNNING;
            if (t >= seen && rst_low_edges >= 2)
                return CORE_RESET;
            return CORE_EITHER;
        end
        up = rst_rise_time + 34.0 * period_ns;
        if (t < rst_fall_time)
            return CORE_RUNNING;
        if (t < up)
            return (t >= seen) ? CORE_RESET : CORE_EITHER;
        if (t <= up + 4.0 * RING_PERIOD)
            return CORE_EITHER;
        return CORE_RUNNING;
    endfunction

    // ------------------------------------------------------------------------
    // Lane drivers
    // ------------------------------------------------------------------------

    int     lane_case   [LANES];
    bit     lane_run    [LANES];
    int     gap_pct     [LANES];
    bit     edge_gaps   [LANES];
    int     word_index  [LANES];
    longint valid_words [LANES];

    // Pattern changes of an armed lane, at valid words counted from word 0
    // of its first estimate, and the expected set of each estimate
    bit     schedule_on  [LANES];
    longint switch_word  [LANES][4];
    int     switch_case  [LANES][4];
    int     switch_next  [LANES];
    int     schedule     [LANES][4];
    longint arm_lane_words [LANES];
    int     arm_sets     [LANES];

    // Cycle of the edge that samples the last word of each estimate of lane 0
    // (word ESTIMATE_WORDS k + OVERLAP, counted from 1 after the arming)
    bit     arm_mark    = 1'b0;
    longint arm_words   = 0;
    longint round_end_cycle [MAX_SETS];
    int     round_ends  = 0;

    // Pause of an armed lane before one of its words, and the cycle in
    // which that word was then driven
    longint pause_word  [LANES];
    int     pause_left  [LANES];
    longint pause_cycle [LANES];

    // Equalizer ready
    int     ready_mode  [LANES];
    int     ready_param [LANES];
    int     ready_count [LANES];

    // Stream outputs seen at the falling edge
    logic        snap_valid [LANES];
    logic        snap_first [LANES];
    logic        snap_last  [LANES];
    logic [63:0] snap_data  [LANES];
    bit          snapped    = 1'b0;

    function automatic logic [31:0] random_word();
        return $urandom;
    endfunction

    always @(negedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            snap_valid[lane] = coef_valid[lane];
            snap_first[lane] = coef_first[lane];
            snap_last[lane]  = coef_last[lane];
            snap_data[lane]  = coef_data[lane];
        end
        snapped = 1'b1;

        for (int lane = 0; lane < LANES; lane++) begin
            bit valid;
            int gaps;
            // An armed lane with edge_gaps misses every other cycle from just
            // before the last word of a dwell until all columns have changed
            // group, where the position counters decide.
            gaps = gap_pct[lane];
            if (edge_gaps[lane] && ((valid_words[lane] - arm_lane_words[lane] + 2) % 2048) <= TERMS_PER_PASS + 2)
                gaps = 50;
            valid = lane_run[lane] && (gaps == 0 || ($urandom % 100) >= gaps);
            if (valid && pause_left[lane] > 0 && valid_words[lane] - arm_lane_words[lane] == pause_word[lane]) begin
                valid = 1'b0;
                pause_left[lane] = pause_left[lane] - 1;
            end
            rx_valid[lane] = valid;
            if (valid && schedule_on[lane] && switch_next[lane] < 4
                && valid_words[lane] - arm_lane_words[lane] == switch_word[lane][switch_next[lane]]) begin
                lane_case[lane]   = switch_case[lane][switch_next[lane]];
                switch_next[lane] = switch_next[lane] + 1;
            end
            if (valid) begin
                if (valid_words[lane] - arm_lane_words[lane] == pause_word[lane])
                    pause_cycle[lane] = cycle;
                {rx_symbol[lane], rx_sample[lane]} = lane_words[lane_case[lane] * PERIOD + word_index[lane]];
                word_index[lane]  = (word_index[lane] + 1) % PERIOD;
                valid_words[lane] = valid_words[lane] + 1;
                if (lane == 0 && arm_mark && round_ends < MAX_SETS
                    && valid_words[0] - arm_words == longint'(ESTIMATE_WORDS) * (round_ends + 1) + OVERLAP) begin
                    round_end_cycle[round_ends] = cycle;
                    round_ends = round_ends + 1;
                end
            end else begin
                rx_sample[lane] = {random_word(), random_word(), random_word(), random_word()};
                rx_symbol[lane] = {random_word(), random_word(), random_word(), random_word(), random_word()};
            end

            case (ready_mode[lane])
                READY_ALWAYS: coef_ready[lane] = 1'b1;
                READY_RANDOM: coef_ready[lane] = ($urandom % 100) < ready_param[lane];
                READY_ONE_IN: begin
                    ready_count[lane] = (ready_count[lane] + 1) % ready_param[lane];
                    coef_ready[lane]  = (ready_count[lane] == 0);
                end
                default:      coef_ready[lane] = 1'b0;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Equalizer model
    // ------------------------------------------------------------------------
    // Every complete set is compared beat by beat with the expected set of
    // the lane's pattern. A set that is cut (core reset, lane disable) is
    // discarded here at the cut, so a later beat without coef_first fails.

    int     exp_case     [LANES];
    bit     set_open     [LANES];
    int     set_case     [LANES];
    int     beat_index   [LANES];
    int     sets         [LANES];
    int     discards     [LANES];
    int     beats        [LANES];
    longint set_first_cycle [LANES][MAX_SETS];
    longint set_last_cycle  [LANES][MAX_SETS];
    longint last_first_words [LANES];
    bit     have_first   [LANES];
    bit     spacing_check [LANES];

    // Handshake state of the previous edge
    bit          held      [LANES];
    logic        held_first [LANES];
    logic        held_last  [LANES];
    logic [63:0] held_data  [LANES];

    // Lane disable: after it settles, at most the beat on the port may move
    bit     lane_stopped   [LANES];
    bit     stop_beat_left [LANES];

    task automatic cut_all_sets();
        for (int lane = 0; lane < LANES; lane++) begin
            if (set_open[lane]) begin
                set_open[lane] = 1'b0;
                discards[lane] = discards[lane] + 1;
            end
            held[lane] = 1'b0;
        end
    endtask

    task automatic take_beat(input int lane, input logic first, input logic last, input logic [63:0] data);
        logic [63:0] expect_data;
        beats[lane] = beats[lane] + 1;

        if (first) begin
            if (set_open[lane])
                fail($sformatf("lane %0d: coef_first at beat %0d of an open set without a cut", lane, beat_index[lane]));
            set_open[lane]   = 1'b1;
            set_case[lane]   = exp_case[lane];
            if (schedule_on[lane])
                set_case[lane] = schedule[lane][(sets[lane] - arm_sets[lane] < 3) ? sets[lane] - arm_sets[lane] : 3];
            beat_index[lane] = 0;
            if (sets[lane] < MAX_SETS)
                set_first_cycle[lane][sets[lane]] = cycle;
            if (spacing_check[lane] && have_first[lane]
                && valid_words[lane] - last_first_words[lane] < ESTIMATE_WORDS - DRAIN_JITTER)
                fail($sformatf("lane %0d: two sets %0d words apart, closer than one estimate",
                               lane, valid_words[lane] - last_first_words[lane]));
            have_first[lane]       = 1'b1;
            last_first_words[lane] = valid_words[lane];
        end else if (!set_open[lane]) begin
            fail($sformatf("lane %0d: beat without coef_first outside a set", lane));
            return;
        end

        if (beat_index[lane] >= BEATS) begin
            fail($sformatf("lane %0d: set longer than %0d beats", lane, BEATS));
            set_open[lane] = 1'b0;
            return;
        end

        expect_data = coef_sets[set_case[lane] * BEATS + beat_index[lane]];
        if (data !== expect_data)
            fail($sformatf("lane %0d set %0d beat %0d: data %016h, expected %016h (case %0d)",
                           lane, sets[lane], beat_index[lane], data, expect_data, set_case[lane]));
        if (last !== (beat_index[lane] == BEATS - 1))
            fail($sformatf("lane %0d: coef_last %0b on beat %0d", lane, last, beat_index[lane]));

        if (last) begin
            set_open[lane] = 1'b0;
            if (sets[lane] < MAX_SETS)
                set_last_cycle[lane][sets[lane]] = cycle;
            sets[lane] = sets[lane] + 1;
        end
        beat_index[lane] = beat_index[lane] + 1;
    endtask

    always @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic v;
            logic r;
            v = coef_valid[lane];
            r = coef_ready[lane];

            if (stream_checks) begin
                if (snapped && (v !== snap_valid[lane] || coef_first[lane] !== snap_first[lane]
                                || coef_last[lane] !== snap_last[lane] || coef_data[lane] !== snap_data[lane]))
                    fail($sformatf("lane %0d: stream output changed between clock edges", lane));

                if (v !== 1'b0 && v !== 1'b1)
                    fail($sformatf("lane %0d: coef_valid unknown", lane));

                if (stream_in_reset()) begin
                    if (v)
                        fail($sformatf("lane %0d: coef_valid high in core reset", lane));
                end else if (held[lane]) begin
                    if (!v)
                        fail($sformatf("lane %0d: coef_valid dropped before the transfer", lane));
                    else if (coef_first[lane] !== held_first[lane] || coef_last[lane] !== held_last[lane]
                             || coef_data[lane] !== held_data[lane])
                        fail($sformatf("lane %0d: beat changed while waiting for ready", lane));
                end

                if (!v && (coef_first[lane] || coef_last[lane] || coef_data[lane] != '0))
                    fail($sformatf("lane %0d: stream data not zero while coef_valid is low", lane));

                if (v && lane_stopped[lane]) begin
                    if (!stop_beat_left[lane])
                        fail($sformatf("lane %0d: coef_valid high while the lane is disabled", lane));
                    else if (r)
                        stop_beat_left[lane] = 1'b0;
                end

                if (v && r && !stream_in_reset())
                    take_beat(lane, coef_first[lane], coef_last[lane], coef_data[lane]);

                if (lane_stopped[lane] && !stop_beat_left[lane] && set_open[lane]) begin
                    set_open[lane] = 1'b0;
                    discards[lane] = discards[lane] + 1;
                end
            end

            held[lane]       = v && !r && !stream_in_reset();
            held_first[lane] = coef_first[lane];
            held_last[lane]  = coef_last[lane];
            held_data[lane]  = coef_data[lane];
        end
    end

    // ------------------------------------------------------------------------
    // Estimate accounting
    // ------------------------------------------------------------------------
    // A lane enabled for V valid words has finished floor(V / ESTIMATE_WORDS)
    // estimates (less the overlap), and gives that many sets or one fewer
    // while its last set drains. WORD_SLACK covers the enable and disable
    // latency of the ring and the register pipeline.

    bit     interval_open  [LANES];
    bit     interval_check [LANES];
    longint interval_words [LANES];
    int     interval_sets  [LANES];
    int     lane_enable_model = 0;

    task automatic interval_start(input int lane);
        interval_open[lane]  = 1'b1;
        interval_words[lane] = valid_words[lane];
        interval_sets[lane]  = sets[lane];
        have_first[lane]     = 1'b0;
    endtask

    task automatic interval_end(input int lane);
        longint words;
        int low;
        int high;
        int count;
        if (!interval_open[lane])
            return;
        interval_open[lane] = 1'b0;
        words = valid_words[lane] - interval_words[lane];
        count = sets[lane] - interval_sets[lane];
        low   = int'((words - WORD_SLACK - OVERLAP) / ESTIMATE_WORDS) - 1;
        high  = int'((words + WORD_SLACK) / ESTIMATE_WORDS);
        if (low < 0)
            low = 0;
        $display("lane %0d: %0d sets over %0d valid words (allowed %0d to %0d)", lane, count, words, low, high);
        if (interval_check[lane] && (count < low || count > high))
            fail($sformatf("lane %0d: %0d sets for %0d valid words, expected %0d to %0d",
                           lane, count, words, low, high));
    endtask

    // ------------------------------------------------------------------------
    // Ring master
    // ------------------------------------------------------------------------
    // Slots are driven at the falling edge of ring_clk and the node output is
    // checked at the rising edge against the slot the node took one edge
    // earlier (interface section 5.2). Background traffic fills free slots
    // with requests for other nodes and with their responses.

    logic [47:0] req_slot   [MAX_REQUESTS];
    int          req_state  [MAX_REQUESTS];    // 0 queued, 1 driven, 2 taken by the node, 3 done
    int          req_status [MAX_REQUESTS];
    logic [31:0] req_rdata  [MAX_REQUESTS];
    bit [1:0]    req_allow  [MAX_REQUESTS];    // response OK, ERROR
    real         req_time   [MAX_REQUESTS];
    int          req_count  = 0;
    int          send_queue [$];
    int          bg_pct     = 0;

    // Slot sampled at the last rising edge, and its expected result
    localparam int EXP_EXACT   = 0;    // the same slot, or the forwarded request
    localparam int EXP_EMPTY   = 1;    // empty, or this node's response
    localparam int EXP_DROP    = 2;    // empty
    localparam int EXP_ANY     = 3;    // ring reset edge: empty or the normal result
    localparam int EXP_IMMED   = 4;    // immediate response in the slot

    logic        drive_valid = 1'b0;
    logic [47:0] drive_data  = '0;
    int          drive_id    = -1;
    int          expect_kind = EXP_DROP;
    logic [47:0] expect_slot = '0;
    bit [2:0]    expect_immediate = '0;     // absorb, BUSY, ERROR
    int          expect_id   = -1;

    // Node state as the master sees it
    int          outstanding  = -1;
    int          busy_linger  = 0;
    int          ring_low_edges  = 0;
    int          ring_high_edges = 8;
    bit          ring_was_reset  = 1'b1;

    function automatic logic [47:0] response_slot(input logic [47:0] request, input int status);
        return {1'b1, request[46], status[1:0], 4'd0, request[39:32], 32'd0};
    endfunction

    function automatic logic [47:0] background_slot();
        logic [47:0] slot;
        slot[31:0]  = $urandom;
        slot[39:32] = $urandom;
        slot[46]    = $urandom;
        if ($urandom % 2) begin
            slot[47]    = 1'b0;
            slot[45:44] = 2'd0;
            slot[43:40] = 4'd1 + ($urandom % 15);
        end else begin
            slot[47]    = 1'b1;
            slot[45:44] = $urandom % 3;
            slot[43:40] = 4'd0;
        end
        return slot;
    endfunction

    // Ring outputs seen at the falling edge, before the next slot is driven
    logic        ring_snap_valid = 1'b0;
    logic [47:0] ring_snap_data  = '0;
    bit          ring_snapped    = 1'b0;

    bit          ring_driver_on  = 1'b1;

    always @(negedge ring_clk) begin
        ring_snap_valid = ring_out_valid;
        ring_snap_data  = ring_out_data;
        ring_snapped    = 1'b1;
        if (!ring_driver_on) begin
            drive_id    = -1;
            drive_valid = 1'b0;
        end else if (send_queue.size() > 0) begin
            drive_id = send_queue.pop_front();
            drive_valid = 1'b1;
            drive_data  = req_slot[drive_id];
            req_state[drive_id] = 1;
        end else if (bg_pct > 0 && ($urandom % 100) < bg_pct) begin
            drive_id    = -1;
            drive_valid = 1'b1;
            drive_data  = background_slot();
        end else begin
            drive_id    = -1;
            drive_valid = 1'b0;
            drive_data  = '0;
        end
        if (ring_driver_on) begin
            ring_in_valid = drive_valid;
            ring_in_data  = drive_data;
        end
    end

    task automatic finish_request(input int id, input int status, input logic [31:0] data);
        req_status[id] = status;
        req_rdata[id]  = data;
        req_state[id]  = 3;
    endtask

    task automatic check_ring_output();
        logic        v;
        logic [47:0] d;
        v = ring_out_valid;
        d = ring_out_data;

        if (v !== 1'b0 && v !== 1'b1) begin
            fail("ring_out_valid unknown");
            return;
        end
        if (ring_snapped && (v !== ring_snap_valid || d !== ring_snap_data))
            fail("ring output changed between ring clock edges");
        if (!v && d != '0)
            fail($sformatf("ring_out_data %012h while ring_out_valid is low", d));

        case (expect_kind)
            EXP_DROP: begin
                if (v)
                    fail($sformatf("ring slot %012h out of a node in reset", d));
            end

            EXP_EXACT, EXP_ANY: begin
                if (expect_kind == EXP_ANY && !v)
                    return;
                if (!v || d !== expect_slot)
                    fail($sformatf("ring slot out %0b/%012h, expected %012h forwarded", v, d, expect_slot));
            end

            EXP_EMPTY: begin
                if (v) begin
                    if (outstanding < 0)
                        fail($sformatf("ring response %012h with no request outstanding", d));
                    else
                        check_own_response(d);
                end
            end

            EXP_IMMED: begin
                int status;
                status = -1;
                if (!v) begin
                    if (!expect_immediate[0])
                        fail($sformatf("request %0d absorbed, expected an immediate response", expect_id));
                    else begin
                        // Taken near the end of a core reset the request may be served or
                        // refused. Taken after rst_n fell it is never served.
                        outstanding = expect_id;
                        if (rst_rise_time > rst_fall_time && req_time[expect_id] >= rst_rise_time) begin
                            if (core_state_at(req_time[expect_id]) != CORE_RUNNING)
                                req_allow[expect_id] = 2'b11;
                        end else if (req_time[expect_id] >= rst_fall_time)
                            req_allow[expect_id] = 2'b10;
                    end
                end else begin
                    if (d[47] && d[45:44] == 2'd2)
                        status = ST_BUSY;
                    else if (d[47] && d[45:44] == 2'd1)
                        status = ST_ERROR;
                    if (status < 0 || d !== response_slot(req_slot[expect_id], status))
                        fail($sformatf("request %0d: slot out %012h is no immediate response", expect_id, d));
                    else if ((status == ST_BUSY && !expect_immediate[1]) || (status == ST_ERROR && !expect_immediate[2]))
                        fail($sformatf("request %0d: unexpected immediate %s response (allowed absorb/BUSY/ERROR = %03b)",
                                       expect_id, status == ST_BUSY ? "BUSY" : "ERROR", expect_immediate));
                    finish_request(expect_id, status, 32'd0);
                end
            end

            default: ;
        endcase
    endtask

    // Every DROP_COUNT word that a response carries. No run comes near
    // 65,535 drops, so DROP_LOST must read 0 in all of them.
    int drop_words [LANES];

    task automatic check_drop_word(input int lane, input logic [31:0] data);
        drop_words[lane] = drop_words[lane] + 1;
        if (data[16] !== 1'b0)
            fail($sformatf("DROP_COUNT%0d: DROP_LOST reads %b with no drop lost", lane, data[16]));
        if (data[31:17] !== 15'd0)
            fail($sformatf("DROP_COUNT%0d: bits 31:17 read %04h", lane, data[31:17]));
    endtask

    task automatic check_own_response(input logic [47:0] d);
        logic [47:0] request;
        int status;
        request = req_slot[outstanding];
        status  = d[45:44];
        if (!d[47] || d[46] !== request[46] || d[43:40] != 4'd0 || d[39:32] !== request[39:32])
            fail($sformatf("request %0d: response %012h does not match request %012h", outstanding, d, request));
        else if (!((status == ST_OK && req_allow[outstanding][0]) || (status == ST_ERROR && req_allow[outstanding][1])))
            fail($sformatf("request %0d: response status %0d, allowed OK/ERROR = %02b",
                           outstanding, status, req_allow[outstanding]));
        else if (status == ST_OK && request[46] && d[31:0] != '0)
            fail($sformatf("request %0d: write response with data %08h", outstanding, d[31:0]));
        else if (status == ST_OK && !request[46] && request[39:34] == ADDR_DROP_COUNT[7:2])
            check_drop_word(request[33:32], d[31:0]);
        finish_request(outstanding, status, d[31:0]);
        outstanding = -1;
        busy_linger = 8;
    endtask

    always @(posedge ring_clk) begin
        int phase;
        ring_edges <= ring_edges + 1;

        if (!ring_rst_n) begin
            ring_low_edges  = ring_low_edges + 1;
            ring_high_edges = 0;
            ring_was_reset  = 1'b1;
        end else begin
            ring_high_edges = ring_high_edges + 1;
            ring_low_edges  = 0;
        end

        // Result of the slot taken at the previous edge
        if (ring_checks)
            check_ring_output();

        // Node phase at this edge
        if (ring_low_edges >= 3 || (ring_was_reset && ring_high_edges >= 1 && ring_high_edges <= 2))
            phase = EXP_DROP;
        else if (ring_low_edges == 2)
            phase = EXP_ANY;
        else
            phase = EXP_EXACT;

        if (phase == EXP_DROP && outstanding >= 0) begin
            finish_request(outstanding, ST_LOST, 32'd0);
            outstanding = -1;
        end
        if (ring_low_edges > 0 || (ring_high_edges > 0 && ring_high_edges <= 8 && ring_was_reset))
            busy_linger = 8;
        else if (busy_linger > 0)
            busy_linger = busy_linger - 1;

        // Expected result of the slot taken at this edge
        expect_id = -1;
        if (phase == EXP_DROP) begin
            expect_kind = EXP_DROP;
            if (drive_id >= 0 && drive_valid)
                finish_request(drive_id, ST_LOST, 32'd0);
        end else if (!drive_valid) begin
            expect_kind = EXP_EMPTY;
            expect_slot = '0;
        end else if (drive_data[47]) begin
            expect_kind = phase;
            expect_slot = drive_data;
        end else if (drive_data[43:40] != 4'd0) begin
            expect_kind = phase;
            expect_slot = drive_data;
            expect_slot[43:40] = drive_data[43:40] - 4'd1;
        end else begin
            int core;
            core = core_state_at($realtime);
            expect_kind = EXP_IMMED;
            expect_id   = drive_id;
            if (drive_id >= 0) begin
                req_state[drive_id] = 2;
                req_time[drive_id]  = $realtime;
            end
            if (outstanding >= 0)
                expect_immediate = 3'b010;
            else begin
                case (core)
                    CORE_RUNNING: expect_immediate = 3'b001;
                    CORE_EITHER:  expect_immediate = 3'b101;
                    default:      expect_immediate = 3'b100;
                endcase
                if (busy_linger > 0 || phase == EXP_ANY)
                    expect_immediate = expect_immediate | 3'b010;
            end
            if (drive_id < 0) begin
                fail("hop-zero request outside the request table");
                expect_kind = EXP_ANY;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring access tasks
    // ------------------------------------------------------------------------

    task automatic ring_post(input bit write, input logic [7:0] address, input logic [31:0] data,
                             input bit [1:0] allow, output int id);
        id = req_count;
        req_count = req_count + 1;
        if (id >= MAX_REQUESTS) begin
            fail("request table full");
            $finish;
        end
        req_slot[id]   = {1'b0, write, 2'd0, 4'd0, address, data};
        req_state[id]  = 0;
        req_status[id] = ST_NONE;
        req_rdata[id]  = '0;
        req_allow[id]  = allow;
        send_queue.push_back(id);
    endtask

    task automatic ring_post_slot(input logic [47:0] slot);
        int id;
        id = req_count;
        req_count = req_count + 1;
        req_slot[id]  = slot;
        req_state[id] = 0;
        send_queue.push_back(id);
    endtask

    task automatic ring_wait(input int id);
        longint start;
        start = ring_edges;
        while (req_state[id] != 3) begin
            @(posedge ring_clk);
            if (ring_edges - start > 400) begin
                fail($sformatf("request %0d (%012h) got no response", id, req_slot[id]));
                finish_request(id, ST_LOST, 32'd0);
            end
        end
        // keep the next request clear of the node's busy tail
        repeat (10) @(posedge ring_clk);
    endtask

    task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                               input int expect_status, output logic [31:0] read_data);
        int id;
        ring_post(write, address, data, expect_status == ST_ERROR ? 2'b10 : 2'b01, id);
        ring_wait(id);
        read_data = req_rdata[id];
        if (req_status[id] != expect_status)
            fail($sformatf("%s of 0x%02h: status %0d, expected %0d", write ? "write" : "read",
                           address, req_status[id], expect_status));
    endtask

    task automatic ring_read_expect(input logic [7:0] address, input logic [31:0] expect_data);
        logic [31:0] data;
        ring_access(1'b0, address, 32'd0, ST_OK, data);
        if (data !== expect_data)
            fail($sformatf("read of 0x%02h gave %08h, expected %08h", address, data, expect_data));
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] unused;
        ring_access(1'b1, address, data, ST_OK, unused);
    endtask

    // ------------------------------------------------------------------------
    // Sequence helpers
    // ------------------------------------------------------------------------

    task automatic wait_clk(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_sets(input int lane, input int count, input longint limit);
        longint start;
        start = cycle;
        while (sets[lane] < count) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("lane %0d: no set %0d within %0d cycles", lane, count, limit));
                return;
            end
        end
    endtask

    task automatic wait_first_beat(input int lane, input int beat, input longint limit);
        longint start;
        start = cycle;
        while (!(set_open[lane] && beat_index[lane] == beat)) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("lane %0d: beat %0d not reached within %0d cycles", lane, beat, limit));
                return;
            end
        end
    endtask

    // Write LANE_ENABLE and follow the lanes that change
    task automatic set_lanes(input int mask);
        int old;
        old = lane_enable_model;
        for (int lane = 0; lane < LANES; lane++)
            if (old[lane] && !mask[lane])
                interval_end(lane);
        ring_write(ADDR_ENABLE, mask);
        lane_enable_model = mask & 4'hF;
        wait_clk(SETTLE_CYCLES);
        for (int lane = 0; lane < LANES; lane++) begin
            if (!old[lane] && mask[lane]) begin
                lane_stopped[lane] = 1'b0;
                interval_start(lane);
            end
            if (old[lane] && !mask[lane]) begin
                lane_stopped[lane]   = 1'b1;
                stop_beat_left[lane] = coef_valid[lane];
                if (!coef_valid[lane] && set_open[lane]) begin
                    set_open[lane] = 1'b0;
                    discards[lane] = discards[lane] + 1;
                end
            end
        end
    endtask

    // Core reset for a number of cycles, asserted and released between edges
    task automatic core_reset(input int low_cycles, input bit at_once = 1'b0);
        if (!at_once) begin
            @(negedge clk);
            #(period_ns / 4.0);
        end
        for (int lane = 0; lane < LANES; lane++)
            interval_end(lane);
        rst_n = 1'b0;
        rst_fall_time  = $realtime;
        core_resetting = 1'b1;
        lane_enable_model = 0;
        wait_clk(low_cycles);
        #(period_ns / 3.0);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
        for (int lane = 0; lane < LANES; lane++)
            lane_stopped[lane] = 1'b1;
    endtask

    task automatic wait_core_up();
        while ($realtime < rst_rise_time + 34.0 * period_ns + 5.0 * RING_PERIOD)
            @(posedge ring_clk);
        for (int lane = 0; lane < LANES; lane++)
            stop_beat_left[lane] = 1'b0;
    endtask

    task automatic ring_reset(input int low_edges);
        @(negedge ring_clk);
        #(RING_PERIOD / 5.0);
        ring_rst_n = 1'b0;
        repeat (low_edges) @(posedge ring_clk);
        #(RING_PERIOD / 3.0);
        ring_rst_n = 1'b1;
    endtask

    task automatic lane_setup(input int lane, input int pattern, input int gaps,
                              input int mode, input int param);
        lane_case[lane]   = pattern;
        exp_case[lane]    = pattern;
        gap_pct[lane]     = gaps;
        ready_mode[lane]  = mode;
        ready_param[lane] = param;
    endtask

    task automatic read_counters(input int lane, output int set_count, output int drop_count);
        logic [31:0] data;
        ring_access(1'b0, ADDR_SET_COUNT + lane, 32'd0, ST_OK, data);
        if (data[31:16] != 16'd0)
            fail($sformatf("SET_COUNT%0d upper bits %04h", lane, data[31:16]));
        set_count = data[15:0];
        ring_access(1'b0, ADDR_DROP_COUNT + lane, 32'd0, ST_OK, data);
        drop_count = data[15:0];
    endtask

    // SET_COUNT counts closed sets since the last core reset
    int sets_at_reset [LANES];

    // A set may close while the read is on its way
    task automatic check_counters(input int lane, input int drops_low, input int drops_high);
        int set_count;
        int drop_count;
        int closed_before;
        int closed_after;
        closed_before = sets[lane] - sets_at_reset[lane];
        read_counters(lane, set_count, drop_count);
        closed_after = sets[lane] - sets_at_reset[lane];
        if (set_count < (closed_before & 16'hFFFF) || set_count > (closed_after & 16'hFFFF))
            fail($sformatf("SET_COUNT%0d = %0d, the equalizer closed %0d to %0d", lane, set_count, closed_before, closed_after));
        if (drop_count < drops_low || drop_count > drops_high)
            fail($sformatf("DROP_COUNT%0d = %0d, expected %0d to %0d", lane, drop_count, drops_low, drops_high));
    endtask

    task automatic note_reset_counts();
        for (int lane = 0; lane < LANES; lane++)
            sets_at_reset[lane] = sets[lane];
    endtask

    // ------------------------------------------------------------------------
    // Start-up
    // ------------------------------------------------------------------------

    task automatic startup();
        for (int lane = 0; lane < LANES; lane++) begin
            lane_case[lane]   = lane;
            exp_case[lane]    = lane;
            lane_run[lane]    = 1'b0;
            gap_pct[lane]     = 0;
            word_index[lane]  = 0;
            valid_words[lane] = 0;
            ready_mode[lane]  = READY_ALWAYS;
            ready_param[lane] = 1;
            ready_count[lane] = 0;
            set_open[lane]    = 1'b0;
            beat_index[lane]  = 0;
            sets[lane]        = 0;
            discards[lane]    = 0;
            beats[lane]       = 0;
            have_first[lane]  = 1'b0;
            spacing_check[lane] = 1'b1;
            held[lane]        = 1'b0;
            lane_stopped[lane]   = 1'b1;
            stop_beat_left[lane] = 1'b0;
            interval_open[lane]  = 1'b0;
            interval_check[lane] = 1'b1;
            sets_at_reset[lane]  = 0;
            drop_words[lane]     = 0;
            schedule_on[lane]    = 1'b0;
            edge_gaps[lane]      = 1'b0;
            switch_next[lane]    = 0;
            for (int k = 0; k < 4; k++)
                switch_word[lane][k] = -1;
            arm_lane_words[lane] = 0;
            arm_sets[lane]       = 0;
            pause_word[lane]     = -1;
            pause_left[lane]     = 0;
            pause_cycle[lane]    = -1;
            rx_valid[lane]    = 1'b0;
            rx_sample[lane]   = '0;
            rx_symbol[lane]   = '0;
            coef_ready[lane]  = 1'b0;
        end

        $readmemh("tests/cases/lane_words.hex", lane_words);
        $readmemh("tests/cases/coef_sets.hex", coef_sets);
        $readmemh("tests/cases/window_switch.hex", window_switch);
        // term 50 of ties_a is the tie 1024 / 524288, which rounds up to 1
        if (coef_sets[TIES_A * BEATS + 12][47:32] !== 16'h0001 || ^lane_words[CASES * PERIOD - 1] === 1'bx
            || ^coef_sets[SETS * BEATS - 1] === 1'bx || window_switch[0] != 32'd7144) begin
            fail("reference data in tests/cases not loaded");
            $finish;
        end

        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        rst_fall_time = 0.0;
        wait_clk(8);
        #(period_ns / 3.0);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
        repeat (6) @(posedge ring_clk);
        #(RING_PERIOD / 3.0);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        ring_checks = 1'b1;
        wait_core_up();
        stream_checks = 1'b1;
    endtask

    // Arm lanes so that word 0 of the first estimate is known
    task automatic arm_lanes(input int mask);
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++)
            if (mask[lane]) begin
                word_index[lane]     = 0;
                switch_next[lane]    = 0;
                arm_lane_words[lane] = valid_words[lane];
                arm_sets[lane]       = sets[lane];
                lane_run[lane]       = 1'b1;
            end
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    // Sustained workload: four lanes, two estimates each. Each lane moves
    // to the variant of its pattern for its second estimate, so a stale or
    // repeated set shows in the data. The variant keeps the first 16 words,
    // which two estimates share.
    task automatic run_workload();
        longint intervals [MAX_SETS];
        longint total;
        longint drain;
        longint worst;
        int     rounds;
        real    start_ns;
        real    end_ns;

        max_cycles = 60000;
        bg_pct = 30;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_setup(lane, CHAN0 + lane, 0, READY_ALWAYS, 1);
            switch_word[lane][0] = ESTIMATE_WORDS;
            switch_case[lane][0] = CHAN0_B + lane;
            switch_word[lane][1] = 2 * ESTIMATE_WORDS;
            switch_case[lane][1] = CHAN0 + lane;
            schedule[lane][0] = CHAN0 + lane;
            schedule[lane][1] = CHAN0_B + lane;
            schedule[lane][2] = CHAN0 + lane;
            schedule[lane][3] = CHAN0 + lane;
            schedule_on[lane] = 1'b1;
        end

        ring_read_expect(ADDR_ID, VCE_ID);
        set_lanes(4'hF);
        ring_read_expect(ADDR_ENABLE, 32'h0000000F);
        wait_clk(4);
        arm_words = valid_words[0];
        arm_mark  = 1'b1;
        arm_lanes(4'hF);
        start_ns = $realtime;

        rounds = 2;
        for (int lane = 0; lane < LANES; lane++)
            wait_sets(lane, rounds, longint'(ESTIMATE_WORDS) * rounds + 12000);
        end_ns = $realtime;

        // cycles between the first beats of consecutive sets of lane 0
        total = 0;
        for (int k = 1; k < rounds; k++) begin
            intervals[k] = set_first_cycle[0][k] - set_first_cycle[0][k - 1];
            total = total + intervals[k];
            $display("lane 0 set %0d starts %0d cycles after set %0d", k, intervals[k], k - 1);
        end

        // from the edge that takes the last word of an estimate to the
        // last coef_last of that round on any lane
        worst = 0;
        for (int k = 0; k < rounds; k++) begin
            drain = 0;
            for (int lane = 0; lane < LANES; lane++)
                if (set_last_cycle[lane][k] - round_end_cycle[k] > drain)
                    drain = set_last_cycle[lane][k] - round_end_cycle[k];
            $display("round %0d: estimate ends at cycle %0d, last coef_last %0d cycles later", k, round_end_cycle[k], drain);
            if (drain > worst)
                worst = drain;
        end

        for (int lane = 0; lane < LANES; lane++)
            check_counters(lane, 0, 0);
        for (int lane = 0; lane < LANES; lane++)
            interval_end(lane);

        // the window of full activity, for power
        $display("FIGURE estimate_cycles %0d", total / (rounds - 1));
        $display("FIGURE drain_cycles %0d", worst);
        $display("FIGURE sustained_start_ns %0d", longint'(start_ns));
        $display("FIGURE sustained_end_ns %0d", longint'(end_ns));
    endtask

    // Ties, saturation, rx_valid gaps, backpressure and the register map
    task automatic run_ties();
        logic [31:0] data;
        int first;
        int second;

        max_cycles = 62000;
        bg_pct = 40;
        lane_setup(0, TIES_A,  0,  READY_ALWAYS, 1);
        lane_setup(1, SAT,     0,  READY_RANDOM, 60);
        lane_setup(2, NOISE1,  8,  READY_ALWAYS, 1);
        lane_setup(3, SAT_LAG, 5,  READY_ONE_IN, 3);
        for (int lane = 0; lane < LANES; lane++) begin
            lane_run[lane]      = 1'b1;
            spacing_check[lane] = 1'b0;
        end

        // register map
        ring_read_expect(ADDR_ID, VCE_ID);
        ring_read_expect(ADDR_ENABLE, 32'd0);
        for (int lane = 0; lane < LANES; lane++) begin
            ring_read_expect(ADDR_SET_COUNT + lane, 32'd0);
            ring_read_expect(ADDR_DROP_COUNT + lane, 32'd0);
        end
        ring_access(1'b0, 8'h02, 32'd0, ST_ERROR, data);
        ring_access(1'b0, 8'h0F, 32'd0, ST_ERROR, data);
        ring_access(1'b0, 8'h18, 32'd0, ST_ERROR, data);
        ring_access(1'b0, 8'hFF, 32'd0, ST_ERROR, data);
        ring_access(1'b1, 8'h20, 32'h12345678, ST_ERROR, data);
        ring_access(1'b1, ADDR_ID, 32'hFFFFFFFF, ST_ERROR, data);
        ring_access(1'b1, ADDR_SET_COUNT + 2, 32'h1, ST_ERROR, data);
        ring_access(1'b1, ADDR_DROP_COUNT + 3, 32'h1, ST_ERROR, data);
        ring_read_expect(ADDR_ID, VCE_ID);
        ring_write(ADDR_ENABLE, 32'hFFFFFFF0);
        ring_read_expect(ADDR_ENABLE, 32'd0);

        // busy node: a second request while the first is outstanding
        ring_post(1'b0, ADDR_ID, 32'd0, 2'b01, first);
        ring_post(1'b0, ADDR_ENABLE, 32'd0, 2'b01, second);
        ring_wait(first);
        ring_wait(second);
        if (req_status[first] != ST_OK || req_rdata[first] !== VCE_ID)
            fail($sformatf("busy test: first request status %0d data %08h", req_status[first], req_rdata[first]));
        if (req_status[second] != ST_BUSY)
            fail($sformatf("busy test: second request status %0d, expected BUSY", req_status[second]));

        // hold every stream until its first set waits on the port and its
        // second is written behind it
        for (int lane = 0; lane < LANES; lane++)
            ready_mode[lane] = READY_LOW;
        set_lanes(4'hF);
        ring_read_expect(ADDR_ENABLE, 32'h0000000F);
        for (int lane = 0; lane < LANES; lane++) begin
            while (valid_words[lane] - interval_words[lane] < 2 * ESTIMATE_WORDS + OVERLAP + 3000)
                @(posedge clk);
            if (!coef_valid[lane] || !coef_first[lane])
                fail($sformatf("lane %0d: beat 0 of the held set is not on the port", lane));
        end

        // released together, the four sets share the bank reads round robin
        // and so end within a few cycles of each other
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++)
            ready_mode[lane] = READY_ALWAYS;
        for (int lane = 0; lane < LANES; lane++)
            wait_sets(lane, 1, 2000);
        begin
            longint first_end;
            longint last_end;
            first_end = set_last_cycle[0][0];
            last_end  = set_last_cycle[0][0];
            for (int lane = 1; lane < LANES; lane++) begin
                if (set_last_cycle[lane][0] < first_end)
                    first_end = set_last_cycle[lane][0];
                if (set_last_cycle[lane][0] > last_end)
                    last_end = set_last_cycle[lane][0];
            end
            $display("four sets released together end within %0d cycles", last_end - first_end);
            if (last_end - first_end > 16)
                fail($sformatf("sets released together end %0d cycles apart, not served round robin",
                               last_end - first_end));
        end
        ready_mode[1]  = READY_RANDOM;
        ready_param[1] = 60;
        ready_mode[3]  = READY_ONE_IN;
        ready_param[3] = 3;

        // the second sets follow, each after its first has ended
        for (int lane = 0; lane < LANES; lane++)
            wait_sets(lane, 2, 4000);
        for (int lane = 0; lane < LANES; lane++)
            check_counters(lane, 0, 0);
        for (int lane = 0; lane < LANES; lane++)
            interval_end(lane);
    endtask

    // Core reset alone in mid-traffic, at beat 10 of a set and while three
    // partitions hold finished estimates, and against ring requests
    task automatic run_core_reset();
        logic [31:0] data;
        int id;
        int early;
        int set_before;

        max_cycles = 68000;
        bg_pct = 30;
        lane_setup(0, OUTER,   0, READY_ALWAYS, 1);
        lane_setup(1, NOISE2,  0, READY_LOW,    0);
        lane_setup(2, SAT_LAG, 0, READY_ONE_IN, 3);
        lane_setup(3, CHAN4,   0, READY_RANDOM, 80);
        for (int lane = 0; lane < LANES; lane++)
            lane_run[lane] = 1'b1;

        // lane 1 ends first and holds its set until the other three have
        // ended, so their partitions hold readout banks at the reset
        set_lanes(4'h2);
        wait_clk(3000);
        set_lanes(4'hF);
        while (valid_words[2] - interval_words[2] < ESTIMATE_WORDS + OVERLAP + 300)
            @(posedge clk);
        ready_mode[1]  = READY_ONE_IN;
        ready_param[1] = 4;

        // core reset with beat 10 of lane 1 next on the port
        wait_first_beat(1, 10, 2000);
        set_before = sets[1];
        core_reset(40);
        if (discards[1] != 1)
            fail($sformatf("lane 1: %0d sets cut by the core reset, expected 1", discards[1]));

        // a request in the last cycles of the reset is refused
        #(15.0 * period_ns - 6.0);
        ring_post(1'b0, ADDR_ID, 32'd0, 2'b10, early);

        // a request in the first ring cycle after the core leaves reset
        while ($realtime < rst_rise_time + 34.0 * period_ns - RING_PERIOD)
            @(posedge ring_clk);
        #(RING_PERIOD / 10.0);
        ring_post(1'b1, ADDR_ENABLE, 32'h0000000F, 2'b11, id);
        ring_wait(early);
        $display("request %0.1f ns after rst_n rose: status %0d", req_time[early] - rst_rise_time, req_status[early]);
        if (req_status[early] != ST_ERROR)
            fail($sformatf("request during the core reset: status %0d, expected ERROR", req_status[early]));
        ring_wait(id);
        wait_core_up();
        note_reset_counts();
        $display("request at the end of the core reset: status %0d", req_status[id]);
        if (req_status[id] == ST_OK) begin
            ring_read_expect(ADDR_ENABLE, 32'h0000000F);
            lane_enable_model = 4'hF;
            wait_clk(SETTLE_CYCLES);
            for (int lane = 0; lane < LANES; lane++) begin
                lane_stopped[lane] = 1'b0;
                interval_start(lane);
            end
        end else if (req_status[id] == ST_ERROR) begin
            ring_read_expect(ADDR_ENABLE, 32'd0);
            set_lanes(4'hF);
        end else
            fail($sformatf("request at the end of the core reset: status %0d", req_status[id]));

        // the next set of lane 1 starts at beat 0 and is complete
        wait_sets(1, set_before + 1, 32000);
        for (int lane = 0; lane < LANES; lane++)
            if (lane != 1)
                wait_sets(lane, sets_at_reset[lane] + 1, 8000);
        for (int lane = 0; lane < LANES; lane++)
            check_counters(lane, 0, 0);
        if (discards[1] != 1)
            fail($sformatf("lane 1: %0d sets cut, expected 1", discards[1]));

        // R4: a write taken by the node one ring cycle before the core reset
        ring_post(1'b1, ADDR_ENABLE, 32'h00000005, 2'b10, id);
        wait (req_state[id] >= 2);
        #(RING_PERIOD - 0.3);
        fork
            core_reset(200, 1'b1);
        join_none
        ring_wait(id);
        if (req_status[id] != ST_ERROR)
            fail($sformatf("write taken one ring cycle before the core reset: status %0d, expected ERROR", req_status[id]));

        // a second request while the core is in reset
        ring_access(1'b0, ADDR_ID, 32'd0, ST_ERROR, data);
        if (rst_n !== 1'b0)
            fail("second request was not made during the core reset");
        wait (rst_n == 1'b1);
        wait_core_up();
        note_reset_counts();
        ring_read_expect(ADDR_ENABLE, 32'd0);

        // a write that reaches the node 3 ns after rst_n falls
        @(posedge ring_clk);
        #(RING_PERIOD / 10.0);
        ring_post(1'b1, ADDR_ENABLE, 32'h00000006, 2'b10, id);
        #(1.0 - RING_PERIOD / 10.0);
        fork
            core_reset(60, 1'b1);
        join_none
        ring_wait(id);
        $display("write 3 ns after the core reset: taken at %0.3f ns, reset at %0.3f ns, status %0d",
                 req_time[id], rst_fall_time, req_status[id]);
        if (req_status[id] != ST_ERROR)
            fail($sformatf("write after the core reset started: status %0d, expected ERROR", req_status[id]));
        wait (rst_n == 1'b1);
        wait_core_up();
        note_reset_counts();
        ring_read_expect(ADDR_ENABLE, 32'd0);
        for (int lane = 0; lane < LANES; lane++)
            check_counters(lane, 0, 0);
        wait_clk(200);
        for (int lane = 0; lane < LANES; lane++)
            if (coef_valid[lane])
                fail($sformatf("lane %0d streams after a reset without an enable", lane));
    endtask

    // Ring reset alone in mid-traffic, on a single enabled lane
    task automatic run_single_ring();
        logic [31:0] data;
        int id;
        int sets_before;

        max_cycles = 40000;
        bg_pct = 50;
        lane_setup(0, CHAN0,  0,  READY_ALWAYS, 1);
        lane_setup(1, CHAN1,  0,  READY_ALWAYS, 1);
        lane_setup(2, CHAN2,  0,  READY_ALWAYS, 1);
        lane_setup(3, NOISE2, 10, READY_ONE_IN, 6);
        for (int lane = 0; lane < LANES; lane++)
            lane_run[lane] = 1'b1;
        set_lanes(4'h8);

        // ring reset while lane 3 sends its first set and a read is outstanding
        wait_first_beat(3, 4, 32000);
        sets_before = sets[3];
        ring_post(1'b0, ADDR_SET_COUNT + 3, 32'd0, 2'b01, id);
        wait (req_state[id] >= 2);
        ring_reset(10);

        // slots at the first two edges after the release are dropped
        ring_post_slot({1'b0, 1'b1, 2'd0, 4'd3, 8'h42, 32'hA5A5A5A5});
        @(posedge ring_clk);
        #(RING_PERIOD / 10.0);
        ring_post_slot({1'b1, 1'b0, 2'd1, 4'd0, 8'h43, 32'h5A5A5A5A});
        @(posedge ring_clk);
        #(RING_PERIOD / 10.0);
        begin
            int first_access;
            ring_post(1'b0, ADDR_ID, 32'd0, 2'b01, first_access);
            ring_wait(first_access);
            $display("request at the first ring edge after the ring reset: status %0d", req_status[first_access]);
            if (req_status[first_access] == ST_OK) begin
                if (req_rdata[first_access] !== VCE_ID)
                    fail($sformatf("VCE_ID after the ring reset read %08h", req_rdata[first_access]));
            end else if (req_status[first_access] != ST_BUSY)
                fail($sformatf("request after the ring reset: status %0d", req_status[first_access]));
        end
        if (req_status[id] != ST_LOST)
            fail($sformatf("read outstanding across the ring reset got status %0d", req_status[id]));
        ring_read_expect(ADDR_ID, VCE_ID);
        ring_read_expect(ADDR_ENABLE, 32'h00000008);

        // the core did not notice, and the readout, now idle, gives no
        // second set of the same estimate
        wait_sets(3, sets_before + 1, 4000);
        if (discards[3] != 0)
            fail("lane 3: set cut by a ring reset");
        wait_clk(4000);
        for (int lane = 0; lane < LANES; lane++)
            check_counters(lane, 0, 0);
        for (int lane = 0; lane < 3; lane++)
            if (sets[lane] != 0)
                fail($sformatf("disabled lane %0d gave a set", lane));
        interval_end(3);
    endtask

    // Dropped estimates and lane enable changes. Lanes 2 and 3 hold their
    // first set on the port, so each partition keeps the next set waiting
    // and the third estimate in its readout bank. Lane 2 is disabled with
    // all of that queued, lane 3 drops its fourth estimate and is then
    // released. Lanes 0 and 1 go on meanwhile: lane 0 is disabled while its
    // estimate is read, lane 1 while its set is sent.
    task automatic run_drop_enable();
        int set_count;
        int drop_count;

        max_cycles = 106000;
        bg_pct = 20;
        lane_setup(0, CHAN0,  0,  READY_ALWAYS, 1);
        lane_setup(1, NOISE1, 10, READY_ONE_IN, 8);
        lane_setup(2, SAT,    0,  READY_LOW,    0);
        lane_setup(3, CHAN3,  0,  READY_LOW,    0);
        for (int lane = 0; lane < LANES; lane++)
            lane_run[lane] = 1'b1;
        for (int lane = 2; lane < LANES; lane++) begin
            interval_check[lane] = 1'b0;
            spacing_check[lane]  = 1'b0;
        end

        // lanes 2 and 3 first, then lane 0 and lane 1 once those are read
        set_lanes(4'hC);
        wait_clk(5000);
        set_lanes(4'hD);
        wait_clk(300);
        set_lanes(4'hF);

        // lane 0 is disabled while its first estimate is read
        while (valid_words[0] - interval_words[0] < ESTIMATE_WORDS + OVERLAP + 600)
            @(posedge clk);
        set_lanes(4'hE);
        if (sets[0] != 0)
            fail("lane 0: set of an estimate disabled during its readout");
        lane_case[0] = TIES_B;
        exp_case[0]  = TIES_B;
        set_lanes(4'hF);

        // lane 1, read after lane 0, is disabled while its first set is sent
        wait_first_beat(1, 2, 12000);
        set_lanes(4'hD);
        wait_clk(400);
        if (sets[1] != 0 || discards[1] != 1)
            fail($sformatf("lane 1: disable in mid-set left %0d sets and %0d cuts", sets[1], discards[1]));
        set_lanes(4'hF);

        // lane 2: disable with a set on the port, one written and one estimate waiting
        while (valid_words[2] - interval_words[2] < 3 * ESTIMATE_WORDS + OVERLAP + 3000)
            @(posedge clk);
        if (!coef_valid[2] || !coef_first[2])
            fail("lane 2: beat 0 of the held set is not on the port");
        set_lanes(4'hB);
        wait_clk(300);
        ready_mode[2] = READY_ALWAYS;
        wait_clk(300);
        if (sets[2] != 0 || discards[2] != 1)
            fail($sformatf("lane 2: disabled with sets queued, %0d sets and %0d cuts", sets[2], discards[2]));
        interval_check[2] = 1'b1;
        spacing_check[2]  = 1'b1;
        set_lanes(4'hF);

        // lane 3 drops its fourth estimate while lanes 0 and 1 continue
        while (valid_words[3] - interval_words[3] < 4 * ESTIMATE_WORDS + OVERLAP + 300)
            @(posedge clk);
        read_counters(3, set_count, drop_count);
        if (set_count != 0 || drop_count != 1)
            fail($sformatf("lane 3 held: SET_COUNT %0d DROP_COUNT %0d, expected 0 and 1", set_count, drop_count));
        if (!coef_valid[3] || !coef_first[3])
            fail("lane 3: beat 0 of the held set is not on the port");
        if (sets[0] < 2 || sets[1] < 1)
            fail($sformatf("lanes 0 and 1 gave %0d and %0d sets while lane 3 was held", sets[0], sets[1]));

        // released, lane 3 sends its two sets and then reads its held estimate
        ready_mode[3] = READY_ALWAYS;
        wait_sets(3, 3, 12000);

        // every lane works after its changes, and the read above cleared
        // the drop of lane 3
        wait_sets(2, 1, 24000);
        for (int lane = 0; lane < LANES; lane++)
            check_counters(lane, 0, 0);
        for (int lane = 0; lane < LANES; lane++)
            interval_end(lane);
    endtask

    // Exact dwell windows: each lane, with rx_valid gaps that crowd the
    // dwell edges, changes pattern in the middle of its first estimate, so
    // that set depends on the window of every column of one group.
    task automatic run_windows();
        int first [LANES];
        int second [LANES];

        max_cycles = 40000;
        bg_pct = 20;
        for (int lane = 0; lane < LANES; lane++) begin
            first[lane]  = (lane < 2) ? SAT : SAT_POS;
            second[lane] = (lane < 2) ? SAT_POS : SAT;
            lane_setup(lane, first[lane], 10, READY_RANDOM, 85);
            switch_word[lane][0] = window_switch[lane];
            switch_case[lane][0] = second[lane];
            schedule[lane][0] = WINDOW0 + lane;
            schedule[lane][1] = second[lane];
            schedule[lane][2] = second[lane];
            schedule[lane][3] = second[lane];
            schedule_on[lane] = 1'b1;
            edge_gaps[lane]   = 1'b1;
        end
        set_lanes(4'hF);
        arm_lanes(4'hF);

        for (int lane = 0; lane < LANES; lane++)
            wait_sets(lane, 1, 40000);
        for (int lane = 0; lane < LANES; lane++)
            check_counters(lane, 0, 0);
        for (int lane = 0; lane < LANES; lane++)
            interval_end(lane);
    endtask

    // Readout rotation. Lanes that wait together are read in a fixed
    // rotation, the first pending lane after the one last picked. Lane 2
    // ends first and is read alone, and lanes 3, 1 and 0 end in that order
    // while it is read, so the rotation must take 3, then 0, then 1.
    task automatic run_rotation();
        int start_order [LANES];
        int expect_order [LANES];
        int order [LANES];

        max_cycles = 34000;
        bg_pct = 20;
        start_order  = '{2, 3, 1, 0};
        expect_order = '{2, 3, 0, 1};
        for (int lane = 0; lane < LANES; lane++)
            lane_setup(lane, CHAN0 + lane, 0, READY_ALWAYS, 1);
        set_lanes(4'hF);

        for (int n = 0; n < LANES; n++) begin
            arm_lanes(1 << start_order[n]);
            wait_clk(200);
        end
        for (int lane = 0; lane < LANES; lane++)
            wait_sets(lane, 1, ESTIMATE_WORDS + 12000);

        // lanes ranked by the first beat of their set
        for (int lane = 0; lane < LANES; lane++) begin
            int rank;
            rank = 0;
            for (int other = 0; other < LANES; other++)
                if (set_first_cycle[other][0] < set_first_cycle[lane][0])
                    rank = rank + 1;
            order[rank] = lane;
        end
        $display("sets in the order of lanes %0d %0d %0d %0d", order[0], order[1], order[2], order[3]);
        for (int n = 0; n < LANES; n++)
            if (order[n] != expect_order[n]) begin
                fail($sformatf("set %0d of the round came from lane %0d, expected lane %0d of the rotation",
                               n, order[n], expect_order[n]));
                break;
            end

        for (int lane = 0; lane < LANES; lane++)
            check_counters(lane, 0, 0);
        for (int lane = 0; lane < LANES; lane++)
            interval_end(lane);
    endtask

    // A set that waits for its stream keeps its lane's coefficient region
    // (Coquimbo-VCE specification, 4.2). Lane 1 alone, with coef1_ready low:
    // the set of estimate 0 waits on the port, the set of estimate 1 waits
    // behind it and estimate 2 is held in the partition. The stream is then
    // opened for set 0 alone, at edge D3 - 1,575 (D_k samples the last word
    // of estimate k), so that estimate 2 is read while estimate 3 ends and
    // its last division comes a few cycles after D3, and it is opened for
    // good at D3 + 300. Estimate 3 must stay pending until set 2 goes live.
    // The estimates alternate between two variants of one pattern, so a set
    // that mixes two estimates or carries another one fails beat by beat,
    // and every estimate that ends must give one set or one drop.
    task automatic run_readout_wait();
        longint open_words;
        longint last_words;
        longint end_words;
        int     ended;
        int     set_count;
        int     drop_count;
        int     early;

        early = 1575;
        void'($value$plusargs("wait_open=%d", early));
        max_cycles = 125000;
        bg_pct = 20;
        lane_setup(1, CHAN1, 0, READY_LOW, 0);
        for (int k = 0; k < 3; k++) begin
            switch_word[1][k] = longint'(ESTIMATE_WORDS) * (k + 1);
            switch_case[1][k] = (k % 2 == 0) ? CHAN1_B : CHAN1;
        end
        schedule[1][0] = CHAN1;
        schedule[1][1] = CHAN1_B;
        schedule[1][2] = CHAN1;
        schedule[1][3] = CHAN1_B;
        schedule_on[1]    = 1'b1;
        spacing_check[1]  = 1'b0;
        interval_check[1] = 1'b0;

        set_lanes(4'h2);
        ring_read_expect(ADDR_ENABLE, 32'h00000002);
        wait_clk(4);
        arm_lanes(4'h2);

        // words counted at the falling edge before D3 and before D4
        last_words = longint'(ESTIMATE_WORDS) * 4 + OVERLAP;
        open_words = last_words - early;
        while (valid_words[1] - arm_lane_words[1] < open_words) begin
            @(posedge clk);
            #(period_ns / 4.0);
        end
        if (sets[1] != 0 || !coef_valid[1] || !coef_first[1])
            fail($sformatf("lane 1: %0d sets, beat 0 of set 0 not waiting on the port before D3", sets[1]));
        ready_mode[1] = READY_ALWAYS;
        while (sets[1] < 1) begin
            @(posedge clk);
            #(period_ns / 4.0);
            if (valid_words[1] - arm_lane_words[1] > last_words) begin
                fail("lane 1: set 0 not taken before D3");
                break;
            end
        end
        ready_mode[1] = READY_LOW;
        $display("lane 1: set 0 taken %0d words before D3", last_words - (valid_words[1] - arm_lane_words[1]));

        while (valid_words[1] - arm_lane_words[1] < last_words + 300) begin
            @(posedge clk);
            #(period_ns / 4.0);
        end
        ready_mode[1] = READY_ALWAYS;

        // sets 1 to 3 at once, set 4 after estimate 4, well before estimate 5 ends
        wait_sets(1, 4, 4000);
        end_words = longint'(ESTIMATE_WORDS) * 5 + OVERLAP;
        while (valid_words[1] - arm_lane_words[1] < end_words + 4000)
            @(posedge clk);
        ended = int'((valid_words[1] - arm_lane_words[1] - OVERLAP) / ESTIMATE_WORDS);
        read_counters(1, set_count, drop_count);
        $display("lane 1: %0d estimates ended, %0d sets, SET_COUNT %0d, DROP_COUNT %0d",
                 ended, sets[1], set_count, drop_count);
        if (ended != 5)
            fail($sformatf("lane 1: %0d estimates ended at the check, expected 5", ended));
        if (sets[1] + drop_count != ended || set_count != sets[1])
            fail($sformatf("lane 1: %0d estimates ended, %0d sets taken, SET_COUNT %0d, DROP_COUNT %0d",
                           ended, sets[1], set_count, drop_count));
        if (drop_count != 0)
            fail($sformatf("lane 1: DROP_COUNT %0d, no partition held its bank at the end of an estimate", drop_count));
        for (int lane = 0; lane < LANES; lane++)
            if (lane != 1)
                check_counters(lane, 0, 0);
    endtask

    // Register ring under heavy traffic, busy and lost requests, and the
    // core reset against requests at drifting clock phases
    task automatic run_ring();
        logic [31:0] data;
        int id;
        int second;
        int kind;
        logic [7:0] address;

        max_cycles = 30000;
        bg_pct = 85;

        // random accesses among slots that are mostly taken
        for (int n = 0; n < 48; n++) begin
            kind = $urandom % 8;
            case (kind)
                0: ring_read_expect(ADDR_ID, VCE_ID);
                1: begin
                    data = $urandom;
                    ring_write(ADDR_ENABLE, data);
                    lane_enable_model = data[3:0];
                end
                2: ring_read_expect(ADDR_ENABLE, lane_enable_model);
                3: ring_read_expect(ADDR_SET_COUNT + ($urandom % 4), 32'd0);
                4: ring_read_expect(ADDR_DROP_COUNT + ($urandom % 4), 32'd0);
                5: begin
                    address = $urandom;
                    if (address == ADDR_ID || address == ADDR_ENABLE || (address >= 8'h10 && address <= 8'h17))
                        address = 8'h80 | address;
                    ring_access($urandom % 2, address, $urandom, ST_ERROR, data);
                end
                6: begin
                    address = ($urandom % 2) ? ADDR_ID : 8'h10 + ($urandom % 8);
                    ring_access(1'b1, address, $urandom, ST_ERROR, data);
                end
                default: begin
                    ring_post(1'b0, ADDR_ENABLE, 32'd0, 2'b01, id);
                    ring_post(1'b1, ADDR_ENABLE, 32'h0000000F, 2'b01, second);
                    ring_wait(id);
                    ring_wait(second);
                    if (req_status[id] != ST_OK || req_rdata[id] !== lane_enable_model)
                        fail($sformatf("read before a busy request: status %0d data %08h", req_status[id], req_rdata[id]));
                    if (req_status[second] != ST_BUSY)
                        fail($sformatf("request at a busy node: status %0d, expected BUSY", req_status[second]));
                end
            endcase
        end
        ring_write(ADDR_ENABLE, 32'd0);
        lane_enable_model = 0;

        // a response that finds no empty slot is lost in a ring reset
        bg_pct = 100;
        ring_post(1'b0, ADDR_ID, 32'd0, 2'b01, id);
        repeat (30) @(posedge ring_clk);
        if (req_state[id] == 3)
            fail("response left without an empty slot");
        ring_reset(4);
        bg_pct = 85;
        repeat (12) @(posedge ring_clk);
        if (req_status[id] != ST_LOST)
            fail($sformatf("pending response across a ring reset: status %0d", req_status[id]));
        ring_read_expect(ADDR_ID, VCE_ID);

        // a write that the core performs while its response waits for a
        // slot completes in the core, and the response dies in a ring reset
        bg_pct = 100;
        ring_post(1'b1, ADDR_ENABLE, 32'h00000009, 2'b01, id);
        repeat (12) @(posedge ring_clk);
        ring_reset(2);
        bg_pct = 85;
        repeat (12) @(posedge ring_clk);
        if (req_status[id] != ST_LOST)
            fail($sformatf("write across a ring reset: status %0d", req_status[id]));
        ring_read_expect(ADDR_ENABLE, 32'h00000009);
        lane_enable_model = 9;

        // A ring reset of two edges while the core acknowledges a write. The
        // write completes in the core, its response is lost, and the node
        // answers BUSY until it sees the acknowledge low.
        ring_post(1'b1, ADDR_ENABLE, 32'h0000000A, 2'b01, id);
        wait (req_state[id] >= 2);
        ring_reset(2);
        repeat (12) @(posedge ring_clk);
        if (req_status[id] != ST_LOST)
            fail($sformatf("write acknowledged across a short ring reset: status %0d", req_status[id]));
        ring_read_expect(ADDR_ENABLE, 32'h0000000A);
        lane_enable_model = 'hA;

        // writes taken by the node up to one ring cycle before a core reset
        for (int n = 0; n < 8; n++) begin
            ring_post(1'b1, ADDR_ENABLE, 32'h00000003 + n, 2'b10, id);
            wait (req_state[id] >= 2);
            #(0.1 + 0.55 * n);
            fork
                core_reset(8 + 3 * n, 1'b1);
            join_none
            ring_wait(id);
            if (req_status[id] != ST_ERROR)
                fail($sformatf("write taken %0.2f ns before the core reset: status %0d, expected ERROR",
                               0.1 + 0.55 * n, req_status[id]));
            wait (rst_n == 1'b1);
            wait_core_up();
            ring_read_expect(ADDR_ENABLE, 32'd0);
            repeat ($urandom % 7) @(posedge clk);
        end
        note_reset_counts();

        // every counter after the resets
        for (int lane = 0; lane < LANES; lane++)
            check_counters(lane, 0, 0);

        ring_on_core_clock();
        ring_read_expect(ADDR_ID, VCE_ID);
        ring_write(ADDR_ENABLE, 32'h00000006);
        ring_read_expect(ADDR_ENABLE, 32'h00000006);
    endtask

    // With test_mode high the ring logic runs on clk (scan shift clocking).
    // scan_en stays low so that the flops capture as in functional mode.
    task automatic ring_on_core_clock();
        logic [47:0] slot;
        logic [47:0] expect_slot_clk;
        logic        expect_valid_clk;
        bit          response_seen;

        bg_pct = 0;
        wait (send_queue.size() == 0);
        repeat (4) @(posedge ring_clk);
        ring_checks = 1'b0;
        ring_driver_on = 1'b0;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
        ring_rst_n    = 1'b0;
        repeat (4) @(posedge ring_clk);
        @(negedge clk);
        test_clocking = 1'b1;
        test_mode     = 1'b1;
        repeat (6) @(posedge clk);
        @(negedge clk);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge clk);

        // forwarding, one clk edge per node stage
        expect_valid_clk = 1'b0;
        expect_slot_clk  = '0;
        for (int n = 0; n < 48; n++) begin
            @(negedge clk);
            if (n > 0 && (ring_out_valid !== expect_valid_clk || (expect_valid_clk && ring_out_data !== expect_slot_clk)))
                fail($sformatf("test_mode ring slot out %0b/%012h, expected %0b/%012h",
                               ring_out_valid, ring_out_data, expect_valid_clk, expect_slot_clk));
            slot = background_slot();
            ring_in_valid = (n % 3) != 2;
            ring_in_data  = ring_in_valid ? slot : '0;
            expect_valid_clk = ring_in_valid;
            expect_slot_clk  = slot;
            if (!slot[47])
                expect_slot_clk[43:40] = slot[43:40] - 4'd1;
        end

        // a register read answered on clk
        @(negedge clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {1'b0, 1'b0, 2'd0, 4'd0, ADDR_ID, 32'd0};
        @(negedge clk);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
        response_seen = 1'b0;
        for (int n = 0; n < 64 && !response_seen; n++) begin
            @(negedge clk);
            if (ring_out_valid) begin
                response_seen = 1'b1;
                if (ring_out_data !== {1'b1, 1'b0, 2'd0, 4'd0, ADDR_ID, VCE_ID})
                    fail($sformatf("test_mode read of VCE_ID: response %012h", ring_out_data));
            end
        end
        if (!response_seen)
            fail("test_mode read of VCE_ID: no response");

        // back to the ring clock
        @(negedge clk);
        ring_rst_n = 1'b0;
        repeat (6) @(posedge clk);
        @(negedge clk);
        test_mode     = 1'b0;
        test_clocking = 1'b0;
        repeat (4) @(posedge ring_clk);
        ring_driver_on = 1'b1;
        repeat (2) @(posedge ring_clk);
        #(RING_PERIOD / 3.0);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        ring_checks = 1'b1;
        bg_pct = 85;
    endtask

    // ------------------------------------------------------------------------
    // Drop counts
    // ------------------------------------------------------------------------
    // A lane held with its first set on the port drops every estimate from
    // its fourth on, so the bench knows each drop and its edge m, at which
    // the partition samples the last word, one edge after the top does.

    localparam int LANE_STAGGER = 1200;

    // The request crosses a two-flop synchronizer, so the core performs it
    // at the third core edge after the ring edge that absorbs it, or up to
    // two edges later. Aimed at m+7 or earlier a read never sees the drop,
    // and aimed at m+10 or later it always does.
    localparam int DROP_EARLY = 7;
    localparam int DROP_LATE  = 10;

    int drops_made   [LANES];
    int drops_read   [LANES];
    int drops_lost   [LANES];
    int offset_reads [14];

    function automatic int drops_owed(input int lane);
        return drops_made[lane] - drops_read[lane] - drops_lost[lane];
    endfunction

    task automatic drop_value(input int lane, input logic [31:0] data, input int low, input int high);
        drops_read[lane] = drops_read[lane] + data[15:0];
        if (data[15:0] < low || data[15:0] > high)
            fail($sformatf("DROP_COUNT%0d = %0d, expected %0d to %0d", lane, data[15:0], low, high));
    endtask

    task automatic drop_read(input int lane, input int low, input int high);
        logic [31:0] data;
        ring_access(1'b0, ADDR_DROP_COUNT + lane, 32'd0, ST_OK, data);
        drop_value(lane, data, low, high);
    endtask

    // Read DROP_COUNT so that the core performs the read at edge m+offset
    // of the drop of the given estimate. The ring edges fall on a grid of
    // 4.4 core cycles, so the last word of the estimate is held back by up
    // to eight cycles to bring m to the chosen ring edge. Ring edges within
    // 100 ps of a core edge are skipped, so that the first sample of the
    // synchronizer is never in doubt.
    task automatic aimed_drop_read(input int lane, input int estimate, input int offset);
        longint clk_period_ps;
        longint ring_period_ps;
        longint last_word;
        longint words;
        longint end_cycle;
        longint target;
        longint ring_ps;
        longint since_edge;
        longint perform;
        int     pause;
        int     owed;
        int     id;

        clk_period_ps  = longint'(period_ns * 1000.0);
        ring_period_ps = longint'(RING_PERIOD * 1000.0);
        last_word      = longint'(ESTIMATE_WORDS) * estimate + OVERLAP - 1;
        while (valid_words[lane] - arm_lane_words[lane] < last_word - 64)
            @(posedge clk);
        #(period_ns / 4.0);
        words = valid_words[lane] - arm_lane_words[lane];
        if (last_word - words < 32) begin
            fail($sformatf("lane %0d: estimate %0d ends too soon to aim a read", lane, estimate));
            return;
        end

        // edge m without a pause, and the perform edge
        end_cycle = cycle + last_word - words;
        target    = end_cycle + 1 + offset;

        // first usable ring edge whose read lands at or after the target
        ring_ps = ring_edge_ps + ring_period_ps;
        while (ring_ps - ring_period_ps <= now_ps())
            ring_ps = ring_ps + ring_period_ps;
        forever begin
            since_edge = (ring_ps - clk_edge_ps) % clk_period_ps;
            perform    = clk_edge_count + (ring_ps - clk_edge_ps) / clk_period_ps + 3;
            if (since_edge >= 100 && since_edge <= clk_period_ps - 100 && perform >= target)
                break;
            ring_ps = ring_ps + ring_period_ps;
        end
        pause = int'(perform - target);
        pause_word[lane] = last_word;
        pause_left[lane] = pause;

        // the slot is driven at the falling edge before the chosen ring edge
        while (now_ps() < ring_ps - ring_period_ps)
            @(posedge ring_clk);
        owed = drops_owed(lane);
        ring_post(1'b0, ADDR_DROP_COUNT + lane, 32'd0, 2'b01, id);
        ring_wait(id);
        drops_made[lane]     = drops_made[lane] + 1;
        offset_reads[offset] = offset_reads[offset] + 1;

        if (pause_cycle[lane] != end_cycle + pause)
            fail($sformatf("lane %0d: last word of estimate %0d driven in cycle %0d, planned %0d",
                           lane, estimate, pause_cycle[lane], end_cycle + pause));
        if (longint'(req_time[id] * 1000.0) != ring_ps)
            fail($sformatf("lane %0d: read taken at %0.3f ns, planned %0.3f ns", lane, req_time[id], ring_ps / 1000.0));
        if (req_status[id] != ST_OK) begin
            fail($sformatf("lane %0d: aimed read of DROP_COUNT, status %0d", lane, req_status[id]));
            return;
        end
        $display("lane %0d estimate %0d: DROP_COUNT read at edge m+%0d (m = %0d, pause %0d) gave %0d",
                 lane, estimate, offset, end_cycle + pause + 1, pause, req_rdata[id][15:0]);
        drop_value(lane, req_rdata[id], offset >= DROP_LATE ? owed + 1 : owed, offset <= DROP_EARLY ? owed : owed + 1);
    endtask

    // A read that the core performs as the ring resets clears the count,
    // and its value is lost with the response.
    task automatic ring_reset_read(input int lane);
        int id;
        int first;

        ring_post(1'b0, ADDR_DROP_COUNT + lane, 32'd0, 2'b01, id);
        wait (req_state[id] >= 2);
        ring_reset(4);

        // a read at the first ring edge that the node takes
        repeat (2) @(posedge ring_clk);
        ring_post(1'b0, ADDR_DROP_COUNT + lane, 32'd0, 2'b01, first);
        ring_wait(first);
        if (req_status[id] != ST_LOST)
            fail($sformatf("read of DROP_COUNT%0d across a ring reset: status %0d", lane, req_status[id]));
        drops_lost[lane] = drops_lost[lane] + drops_owed(lane);
        $display("lane %0d: read at the first ring edge after the ring reset, status %0d", lane, req_status[first]);
        if (req_status[first] == ST_OK)
            drop_value(lane, req_rdata[first], 0, 0);
        else if (req_status[first] == ST_BUSY)
            drop_read(lane, 0, 0);
        else
            fail($sformatf("read after the ring reset: status %0d", req_status[first]));
    endtask

    // Clear on read of DROP_COUNT. All four lanes are held, armed 1,200
    // cycles apart, and every drop of their fourth to sixth estimates is
    // read by a request aimed at an edge from m+5 to m+13. The first drops
    // and the second of lane 2 are read at m+7 at the latest, so that they
    // stay counted for the writes and the ring reset that follow.
    task automatic run_drop_clear();
        int offsets [3][LANES];
        logic [31:0] data;
        int id;

        max_cycles = 160000;
        bg_pct = 30;
        offsets = '{'{5, 6, 7, 5}, '{8, 9, 6, 10}, '{11, 12, 9, 13}};
        for (int lane = 0; lane < LANES; lane++) begin
            lane_setup(lane, CHAN0 + lane, 0, READY_LOW, 0);
            interval_check[lane] = 1'b0;
            spacing_check[lane]  = 1'b0;
            drops_made[lane]     = 0;
            drops_read[lane]     = 0;
            drops_lost[lane]     = 0;
        end
        for (int offset = 0; offset < 14; offset++)
            offset_reads[offset] = 0;

        ring_read_expect(ADDR_ID, VCE_ID);
        set_lanes(4'hF);
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane > 0)
                wait_clk(LANE_STAGGER);
            arm_lanes(1 << lane);
        end

        // first drop, left counted on every lane
        for (int lane = 0; lane < LANES; lane++) begin
            aimed_drop_read(lane, 4, offsets[0][lane]);
            if (!coef_valid[lane] || !coef_first[lane])
                fail($sformatf("lane %0d: beat 0 of the held set is not on the port", lane));
        end

        // a write is refused and clears nothing, and a read clears its own lane alone
        for (int lane = 0; lane < LANES; lane++) begin
            ring_access(1'b1, ADDR_DROP_COUNT + lane, 32'h0000FFFF, ST_ERROR, data);
            drop_read(lane, 1, 1);
            drop_read(lane, 0, 0);
        end

        // second drop, with a ring reset on lane 2
        for (int lane = 0; lane < LANES; lane++) begin
            aimed_drop_read(lane, 5, offsets[1][lane]);
            if (lane == 2)
                ring_reset_read(lane);
            else
                drop_read(lane, drops_owed(lane), drops_owed(lane));
        end

        // third drop
        for (int lane = 0; lane < LANES; lane++) begin
            aimed_drop_read(lane, 6, offsets[2][lane]);
            drop_read(lane, drops_owed(lane), drops_owed(lane));
        end
        for (int offset = 5; offset <= 13; offset++)
            if (offset_reads[offset] == 0)
                fail($sformatf("no DROP_COUNT read aimed at edge m+%0d", offset));

        // released, each lane sends the sets of its first three estimates
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++)
            ready_mode[lane] = READY_ALWAYS;
        for (int lane = 0; lane < LANES; lane++)
            wait_sets(lane, 3, 12000);
        wait_clk(2000);
        for (int lane = 0; lane < LANES; lane++) begin
            if (sets[lane] != 3)
                fail($sformatf("lane %0d: %0d sets for six estimates with three dropped", lane, sets[lane]));
            ring_read_expect(ADDR_SET_COUNT + lane, 32'd3);
            drop_read(lane, drops_owed(lane), drops_owed(lane));
        end

        // every drop is returned by exactly one read or lost in the ring reset
        for (int lane = 0; lane < LANES; lane++) begin
            $display("lane %0d: %0d drops, reads add up to %0d, %0d lost in the ring reset",
                     lane, drops_made[lane], drops_read[lane], drops_lost[lane]);
            if (drops_read[lane] + drops_lost[lane] != drops_made[lane])
                fail($sformatf("lane %0d: DROP_COUNT reads add up to %0d with %0d lost, for %0d drops",
                               lane, drops_read[lane], drops_lost[lane], drops_made[lane]));
        end

        // core reset with a read in flight
        ring_post(1'b0, ADDR_DROP_COUNT + 1, 32'd0, 2'b10, id);
        wait (req_state[id] >= 2);
        #(RING_PERIOD - 0.3);
        fork
            core_reset(200, 1'b1);
        join_none
        ring_wait(id);
        if (req_status[id] != ST_ERROR)
            fail($sformatf("read of DROP_COUNT1 in flight at the core reset: status %0d, expected ERROR", req_status[id]));

        // a read in the first ring cycle after the core leaves reset
        wait (rst_n == 1'b1);
        while ($realtime < rst_rise_time + 34.0 * period_ns - RING_PERIOD)
            @(posedge ring_clk);
        #(RING_PERIOD / 10.0);
        ring_post(1'b0, ADDR_DROP_COUNT + 3, 32'd0, 2'b11, id);
        ring_wait(id);
        $display("read at the end of the core reset: status %0d", req_status[id]);
        if (req_status[id] == ST_OK && req_rdata[id] !== 32'd0)
            fail($sformatf("DROP_COUNT3 read %08h after the core reset", req_rdata[id]));
        else if (req_status[id] != ST_OK && req_status[id] != ST_ERROR)
            fail($sformatf("read at the end of the core reset: status %0d", req_status[id]));
        wait_core_up();
        note_reset_counts();
        for (int lane = 0; lane < LANES; lane++)
            check_counters(lane, 0, 0);
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    event run_end;

    initial begin
        int seed;
        seed = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        startup();
        $display("run %s, clk period %0.3f ns", test_name, period_ns);

        case (test_name)
            "workload":    run_workload();
            "ties":        run_ties();
            "core_reset":  run_core_reset();
            "single_ring": run_single_ring();
            "drop_enable": run_drop_enable();
            "ring":        run_ring();
            "windows":     run_windows();
            "rotation":    run_rotation();
            "drop_clear":  run_drop_clear();
            "readout_wait": run_readout_wait();
            default:       fail($sformatf("unknown test %s", test_name));
        endcase
        ring_read_expect(ADDR_ID, VCE_ID);

        // DROP_LOST and bits 31:17 seen on all four addresses
        $display("DROP_COUNT words checked, lanes 0 to 3: %0d %0d %0d %0d",
                 drop_words[0], drop_words[1], drop_words[2], drop_words[3]);
        for (int lane = 0; lane < LANES; lane++)
            if (drop_words[lane] == 0)
                fail($sformatf("DROP_COUNT%0d was not read in this run", lane));

        // end of run, for monitors bound into the design
        -> run_end;
        wait_clk(20);
        for (int lane = 0; lane < LANES; lane++)
            $display("lane %0d: %0d sets, %0d cut, %0d beats, %0d valid words",
                     lane, sets[lane], discards[lane], beats[lane], valid_words[lane]);
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $finish;
    end

endmodule
