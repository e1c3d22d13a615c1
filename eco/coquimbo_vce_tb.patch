--- a/tb/coquimbo_vce_tb.sv
+++ b/tb/coquimbo_vce_tb.sv
@@ -53,7 +53,7 @@
     localparam logic [7:0]  ADDR_ENABLE     = 8'h01;
     localparam logic [7:0]  ADDR_SET_COUNT  = 8'h10;
     localparam logic [7:0]  ADDR_DROP_COUNT = 8'h14;
-    localparam logic [31:0] VCE_ID          = 32'h56434501;
+    localparam logic [31:0] VCE_ID          = 32'h56434502;
 
     // Ring response status, and outcomes only the bench uses
     localparam int ST_OK    = 0;
@@ -102,6 +102,26 @@
 
     always @(posedge clk) cycle <= cycle + 1;
 
+    // Time and number of the last edge of each clock, in ps. An edge is
+    // numbered by the value of cycle that the logic sampling at it sees.
+    longint clk_edge_ps    = 0;
+    longint clk_edge_count = 0;
+    longint ring_edge_ps   = 0;
+
+    function automatic longint now_ps();
+        real now;
+        now = $realtime;
+        return longint'(now * 1000.0);
+    endfunction
+
+    always @(posedge clk) begin
+        clk_edge_ps    = now_ps();
+        clk_edge_count = cycle;
+    end
+
+    always @(posedge ring_clk)
+        ring_edge_ps = now_ps();
+
     // ------------------------------------------------------------------------
     // Device under test
     // ------------------------------------------------------------------------
@@ -323,6 +343,12 @@
     longint round_end_cycle [MAX_SETS];
     int     round_ends  = 0;
 
+    // Pause of an armed lane before one of its words, and the cycle in
+    // which that word was then driven
+    longint pause_word  [LANES];
+    int     pause_left  [LANES];
+    longint pause_cycle [LANES];
+
     // Equalizer ready
     int     ready_mode  [LANES];
     int     ready_param [LANES];
@@ -358,6 +384,10 @@
             if (edge_gaps[lane] && ((valid_words[lane] - arm_lane_words[lane] + 2) % 2048) <= TERMS_PER_PASS + 2)
                 gaps = 50;
             valid = lane_run[lane] && (gaps == 0 || ($urandom % 100) >= gaps);
+            if (valid && pause_left[lane] > 0 && valid_words[lane] - arm_lane_words[lane] == pause_word[lane]) begin
+                valid = 1'b0;
+                pause_left[lane] = pause_left[lane] - 1;
+            end
             rx_valid[lane] = valid;
             if (valid && schedule_on[lane] && switch_next[lane] < 4
                 && valid_words[lane] - arm_lane_words[lane] == switch_word[lane][switch_next[lane]]) begin
@@ -365,6 +395,8 @@
                 switch_next[lane] = switch_next[lane] + 1;
             end
             if (valid) begin
+                if (valid_words[lane] - arm_lane_words[lane] == pause_word[lane])
+                    pause_cycle[lane] = cycle;
                 {rx_symbol[lane], rx_sample[lane]} = lane_words[lane_case[lane] * PERIOD + word_index[lane]];
                 word_index[lane]  = (word_index[lane] + 1) % PERIOD;
                 valid_words[lane] = valid_words[lane] + 1;
@@ -1075,6 +1107,9 @@
                 switch_word[lane][k] = -1;
             arm_lane_words[lane] = 0;
             arm_sets[lane]       = 0;
+            pause_word[lane]     = -1;
+            pause_left[lane]     = 0;
+            pause_cycle[lane]    = -1;
             rx_valid[lane]    = 1'b0;
             rx_sample[lane]   = '0;
             rx_symbol[lane]   = '0;
@@ -1553,10 +1588,11 @@
         ready_mode[3] = READY_ALWAYS;
         wait_sets(3, 3, 12000);
 
-        // every lane works after its changes
+        // every lane works after its changes, and the read above cleared
+        // the drop of lane 3
         wait_sets(2, 1, 24000);
         for (int lane = 0; lane < LANES; lane++)
-            check_counters(lane, lane == 3 ? 1 : 0, lane == 3 ? 1 : 0);
+            check_counters(lane, 0, 0);
         for (int lane = 0; lane < LANES; lane++)
             interval_end(lane);
     endtask
@@ -1834,6 +1870,261 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Drop counts
+    // ------------------------------------------------------------------------
+    // A lane held with its first set on the port drops every estimate from
+    // its fourth on, so the bench knows each drop and its edge m, at which
+    // the partition samples the last word, one edge after the top does.
+
+    localparam int LANE_STAGGER = 1200;
+
+    // The request crosses a two-flop synchronizer, so the core performs it
+    // at the third core edge after the ring edge that absorbs it, or up to
+    // two edges later. Aimed at m+7 or earlier a read never sees the drop,
+    // and aimed at m+10 or later it always does.
+    localparam int DROP_EARLY = 7;
+    localparam int DROP_LATE  = 10;
+
+    int drops_made   [LANES];
+    int drops_read   [LANES];
+    int drops_lost   [LANES];
+    int offset_reads [14];
+
+    function automatic int drops_owed(input int lane);
+        return drops_made[lane] - drops_read[lane] - drops_lost[lane];
+    endfunction
+
+    task automatic drop_value(input int lane, input logic [31:0] data, input int low, input int high);
+        if (data[31:16] != 16'd0)
+            fail($sformatf("DROP_COUNT%0d upper bits %04h", lane, data[31:16]));
+        drops_read[lane] = drops_read[lane] + data[15:0];
+        if (data[15:0] < low || data[15:0] > high)
+            fail($sformatf("DROP_COUNT%0d = %0d, expected %0d to %0d", lane, data[15:0], low, high));
+    endtask
+
+    task automatic drop_read(input int lane, input int low, input int high);
+        logic [31:0] data;
+        ring_access(1'b0, ADDR_DROP_COUNT + lane, 32'd0, ST_OK, data);
+        drop_value(lane, data, low, high);
+    endtask
+
+    // Read DROP_COUNT so that the core performs the read at edge m+offset
+    // of the drop of the given estimate. The ring edges fall on a grid of
+    // 4.4 core cycles, so the last word of the estimate is held back by up
+    // to eight cycles to bring m to the chosen ring edge. Ring edges within
+    // 100 ps of a core edge are skipped, so that the first sample of the
+    // synchronizer is never in doubt.
+    task automatic aimed_drop_read(input int lane, input int estimate, input int offset);
+        longint clk_period_ps;
+        longint ring_period_ps;
+        longint last_word;
+        longint words;
+        longint end_cycle;
+        longint target;
+        longint ring_ps;
+        longint since_edge;
+        longint perform;
+        int     pause;
+        int     owed;
+        int     id;
+
+        clk_period_ps  = longint'(period_ns * 1000.0);
+        ring_period_ps = longint'(RING_PERIOD * 1000.0);
+        last_word      = longint'(ESTIMATE_WORDS) * estimate + OVERLAP - 1;
+        while (valid_words[lane] - arm_lane_words[lane] < last_word - 64)
+            @(posedge clk);
+        #(period_ns / 4.0);
+        words = valid_words[lane] - arm_lane_words[lane];
+        if (last_word - words < 32) begin
+            fail($sformatf("lane %0d: estimate %0d ends too soon to aim a read", lane, estimate));
+            return;
+        end
+
+        // edge m without a pause, and the perform edge
+        end_cycle = cycle + last_word - words;
+        target    = end_cycle + 1 + offset;
+
+        // first usable ring edge whose read lands at or after the target
+        ring_ps = ring_edge_ps + ring_period_ps;
+        while (ring_ps - ring_period_ps <= now_ps())
+            ring_ps = ring_ps + ring_period_ps;
+        forever begin
+            since_edge = (ring_ps - clk_edge_ps) % clk_period_ps;
+            perform    = clk_edge_count + (ring_ps - clk_edge_ps) / clk_period_ps + 3;
+            if (since_edge >= 100 && since_edge <= clk_period_ps - 100 && perform >= target)
+                break;
+            ring_ps = ring_ps + ring_period_ps;
+        end
+        pause = int'(perform - target);
+        pause_word[lane] = last_word;
+        pause_left[lane] = pause;
+
+        // the slot is driven at the falling edge before the chosen ring edge
+        while (now_ps() < ring_ps - ring_period_ps)
+            @(posedge ring_clk);
+        owed = drops_owed(lane);
+        ring_post(1'b0, ADDR_DROP_COUNT + lane, 32'd0, 2'b01, id);
+        ring_wait(id);
+        drops_made[lane]     = drops_made[lane] + 1;
+        offset_reads[offset] = offset_reads[offset] + 1;
+
+        if (pause_cycle[lane] != end_cycle + pause)
+            fail($sformatf("lane %0d: last word of estimate %0d driven in cycle %0d, planned %0d",
+                           lane, estimate, pause_cycle[lane], end_cycle + pause));
+        if (longint'(req_time[id] * 1000.0) != ring_ps)
+            fail($sformatf("lane %0d: read taken at %0.3f ns, planned %0.3f ns", lane, req_time[id], ring_ps / 1000.0));
+        if (req_status[id] != ST_OK) begin
+            fail($sformatf("lane %0d: aimed read of DROP_COUNT, status %0d", lane, req_status[id]));
+            return;
+        end
+        $display("lane %0d estimate %0d: DROP_COUNT read at edge m+%0d (m = %0d, pause %0d) gave %0d",
+                 lane, estimate, offset, end_cycle + pause + 1, pause, req_rdata[id][15:0]);
+        drop_value(lane, req_rdata[id], offset >= DROP_LATE ? owed + 1 : owed, offset <= DROP_EARLY ? owed : owed + 1);
+    endtask
+
+    // A read that the core performs as the ring resets clears the count,
+    // and its value is lost with the response.
+    task automatic ring_reset_read(input int lane);
+        int id;
+        int first;
+
+        ring_post(1'b0, ADDR_DROP_COUNT + lane, 32'd0, 2'b01, id);
+        wait (req_state[id] >= 2);
+        ring_reset(4);
+
+        // a read at the first ring edge that the node takes
+        repeat (2) @(posedge ring_clk);
+        ring_post(1'b0, ADDR_DROP_COUNT + lane, 32'd0, 2'b01, first);
+        ring_wait(first);
+        if (req_status[id] != ST_LOST)
+            fail($sformatf("read of DROP_COUNT%0d across a ring reset: status %0d", lane, req_status[id]));
+        drops_lost[lane] = drops_lost[lane] + drops_owed(lane);
+        $display("lane %0d: read at the first ring edge after the ring reset, status %0d", lane, req_status[first]);
+        if (req_status[first] == ST_OK)
+            drop_value(lane, req_rdata[first], 0, 0);
+        else if (req_status[first] == ST_BUSY)
+            drop_read(lane, 0, 0);
+        else
+            fail($sformatf("read after the ring reset: status %0d", req_status[first]));
+    endtask
+
+    // Clear on read of DROP_COUNT. All four lanes are held, armed 1,200
+    // cycles apart, and every drop of their fourth to sixth estimates is
+    // read by a request aimed at an edge from m+5 to m+13. The first drops
+    // and the second of lane 2 are read at m+7 at the latest, so that they
+    // stay counted for the writes and the ring reset that follow.
+    task automatic run_drop_clear();
+        int offsets [3][LANES];
+        logic [31:0] data;
+        int id;
+
+        max_cycles = 160000;
+        bg_pct = 30;
+        offsets = '{'{5, 6, 7, 5}, '{8, 9, 6, 10}, '{11, 12, 9, 13}};
+        for (int lane = 0; lane < LANES; lane++) begin
+            lane_setup(lane, CHAN0 + lane, 0, READY_LOW, 0);
+            interval_check[lane] = 1'b0;
+            spacing_check[lane]  = 1'b0;
+            drops_made[lane]     = 0;
+            drops_read[lane]     = 0;
+            drops_lost[lane]     = 0;
+        end
+        for (int offset = 0; offset < 14; offset++)
+            offset_reads[offset] = 0;
+
+        ring_read_expect(ADDR_ID, VCE_ID);
+        set_lanes(4'hF);
+        for (int lane = 0; lane < LANES; lane++) begin
+            if (lane > 0)
+                wait_clk(LANE_STAGGER);
+            arm_lanes(1 << lane);
+        end
+
+        // first drop, left counted on every lane
+        for (int lane = 0; lane < LANES; lane++) begin
+            aimed_drop_read(lane, 4, offsets[0][lane]);
+            if (!coef_valid[lane] || !coef_first[lane])
+                fail($sformatf("lane %0d: beat 0 of the held set is not on the port", lane));
+        end
+
+        // a write is refused and clears nothing, and a read clears its own lane alone
+        for (int lane = 0; lane < LANES; lane++) begin
+            ring_access(1'b1, ADDR_DROP_COUNT + lane, 32'h0000FFFF, ST_ERROR, data);
+            drop_read(lane, 1, 1);
+            drop_read(lane, 0, 0);
+        end
+
+        // second drop, with a ring reset on lane 2
+        for (int lane = 0; lane < LANES; lane++) begin
+            aimed_drop_read(lane, 5, offsets[1][lane]);
+            if (lane == 2)
+                ring_reset_read(lane);
+            else
+                drop_read(lane, drops_owed(lane), drops_owed(lane));
+        end
+
+        // third drop
+        for (int lane = 0; lane < LANES; lane++) begin
+            aimed_drop_read(lane, 6, offsets[2][lane]);
+            drop_read(lane, drops_owed(lane), drops_owed(lane));
+        end
+        for (int offset = 5; offset <= 13; offset++)
+            if (offset_reads[offset] == 0)
+                fail($sformatf("no DROP_COUNT read aimed at edge m+%0d", offset));
+
+        // released, each lane sends the sets of its first three estimates
+        @(negedge clk);
+        for (int lane = 0; lane < LANES; lane++)
+            ready_mode[lane] = READY_ALWAYS;
+        for (int lane = 0; lane < LANES; lane++)
+            wait_sets(lane, 3, 12000);
+        wait_clk(2000);
+        for (int lane = 0; lane < LANES; lane++) begin
+            if (sets[lane] != 3)
+                fail($sformatf("lane %0d: %0d sets for six estimates with three dropped", lane, sets[lane]));
+            ring_read_expect(ADDR_SET_COUNT + lane, 32'd3);
+            drop_read(lane, drops_owed(lane), drops_owed(lane));
+        end
+
+        // every drop is returned by exactly one read or lost in the ring reset
+        for (int lane = 0; lane < LANES; lane++) begin
+            $display("lane %0d: %0d drops, reads add up to %0d, %0d lost in the ring reset",
+                     lane, drops_made[lane], drops_read[lane], drops_lost[lane]);
+            if (drops_read[lane] + drops_lost[lane] != drops_made[lane])
+                fail($sformatf("lane %0d: DROP_COUNT reads add up to %0d with %0d lost, for %0d drops",
+                               lane, drops_read[lane], drops_lost[lane], drops_made[lane]));
+        end
+
+        // core reset with a read in flight
+        ring_post(1'b0, ADDR_DROP_COUNT + 1, 32'd0, 2'b10, id);
+        wait (req_state[id] >= 2);
+        #(RING_PERIOD - 0.3);
+        fork
+            core_reset(200, 1'b1);
+        join_none
+        ring_wait(id);
+        if (req_status[id] != ST_ERROR)
+            fail($sformatf("read of DROP_COUNT1 in flight at the core reset: status %0d, expected ERROR", req_status[id]));
+
+        // a read in the first ring cycle after the core leaves reset
+        wait (rst_n == 1'b1);
+        while ($realtime < rst_rise_time + 34.0 * period_ns - RING_PERIOD)
+            @(posedge ring_clk);
+        #(RING_PERIOD / 10.0);
+        ring_post(1'b0, ADDR_DROP_COUNT + 3, 32'd0, 2'b11, id);
+        ring_wait(id);
+        $display("read at the end of the core reset: status %0d", req_status[id]);
+        if (req_status[id] == ST_OK && req_rdata[id] !== 32'd0)
+            fail($sformatf("DROP_COUNT3 read %08h after the core reset", req_rdata[id]));
+        else if (req_status[id] != ST_OK && req_status[id] != ST_ERROR)
+            fail($sformatf("read at the end of the core reset: status %0d", req_status[id]));
+        wait_core_up();
+        note_reset_counts();
+        for (int lane = 0; lane < LANES; lane++)
+            check_counters(lane, 0, 0);
+    endtask
+
+    // ------------------------------------------------------------------------
     // Main
     // ------------------------------------------------------------------------
 
@@ -1857,8 +2148,10 @@
             "ring":        run_ring();
             "windows":     run_windows();
             "rotation":    run_rotation();
+            "drop_clear":  run_drop_clear();
             default:       fail($sformatf("unknown test %s", test_name));
         endcase
+        ring_read_expect(ADDR_ID, VCE_ID);
 
         // end of run, for monitors bound into the design
         -> run_end;
