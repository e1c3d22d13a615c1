--- a/tb/coquimbo_vce_tb.sv
+++ b/tb/coquimbo_vce_tb.sv
@@ -53,7 +53,7 @@
     localparam logic [7:0]  ADDR_ENABLE     = 8'h01;
     localparam logic [7:0]  ADDR_SET_COUNT  = 8'h10;
     localparam logic [7:0]  ADDR_DROP_COUNT = 8'h14;
-    localparam logic [31:0] VCE_ID          = 32'h56434520;
+    localparam logic [31:0] VCE_ID          = 32'h56434521;
 
     // Ring response status, and outcomes only the bench uses
     localparam int ST_OK    = 0;
@@ -774,6 +774,18 @@
         endcase
     endtask
 
+    // Every DROP_COUNT word that a response carries. No run comes near
+    // 65,535 drops, so DROP_LOST must read 0 in all of them.
+    int drop_words [LANES];
+
+    task automatic check_drop_word(input int lane, input logic [31:0] data);
+        drop_words[lane] = drop_words[lane] + 1;
+        if (data[16] !== 1'b0)
+            fail($sformatf("DROP_COUNT%0d: DROP_LOST reads %b with no drop lost", lane, data[16]));
+        if (data[31:17] !== 15'd0)
+            fail($sformatf("DROP_COUNT%0d: bits 31:17 read %04h", lane, data[31:17]));
+    endtask
+
     task automatic check_own_response(input logic [47:0] d);
         logic [47:0] request;
         int status;
@@ -786,6 +798,8 @@
                            outstanding, status, req_allow[outstanding]));
         else if (status == ST_OK && request[46] && d[31:0] != '0)
             fail($sformatf("request %0d: write response with data %08h", outstanding, d[31:0]));
+        else if (status == ST_OK && !request[46] && request[39:34] == ADDR_DROP_COUNT[7:2])
+            check_drop_word(request[33:32], d[31:0]);
         finish_request(outstanding, status, d[31:0]);
         outstanding = -1;
         busy_linger = 8;
@@ -1044,8 +1058,6 @@
             fail($sformatf("SET_COUNT%0d upper bits %04h", lane, data[31:16]));
         set_count = data[15:0];
         ring_access(1'b0, ADDR_DROP_COUNT + lane, 32'd0, ST_OK, data);
-        if (data[31:16] != 16'd0)
-            fail($sformatf("DROP_COUNT%0d upper bits %04h", lane, data[31:16]));
         drop_count = data[15:0];
     endtask
 
@@ -1100,6 +1112,7 @@
             interval_open[lane]  = 1'b0;
             interval_check[lane] = 1'b1;
             sets_at_reset[lane]  = 0;
+            drop_words[lane]     = 0;
             schedule_on[lane]    = 1'b0;
             edge_gaps[lane]      = 1'b0;
             switch_next[lane]    = 0;
@@ -1784,6 +1797,10 @@
         end
         note_reset_counts();
 
+        // every counter after the resets
+        for (int lane = 0; lane < LANES; lane++)
+            check_counters(lane, 0, 0);
+
         ring_on_core_clock();
         ring_read_expect(ADDR_ID, VCE_ID);
         ring_write(ADDR_ENABLE, 32'h00000006);
@@ -1895,8 +1912,6 @@
     endfunction
 
     task automatic drop_value(input int lane, input logic [31:0] data, input int low, input int high);
-        if (data[31:16] != 16'd0)
-            fail($sformatf("DROP_COUNT%0d upper bits %04h", lane, data[31:16]));
         drops_read[lane] = drops_read[lane] + data[15:0];
         if (data[15:0] < low || data[15:0] > high)
             fail($sformatf("DROP_COUNT%0d = %0d, expected %0d to %0d", lane, data[15:0], low, high));
@@ -2153,6 +2168,13 @@
         endcase
         ring_read_expect(ADDR_ID, VCE_ID);
 
+        // DROP_LOST and bits 31:17 seen on all four addresses
+        $display("DROP_COUNT words checked, lanes 0 to 3: %0d %0d %0d %0d",
+                 drop_words[0], drop_words[1], drop_words[2], drop_words[3]);
+        for (int lane = 0; lane < LANES; lane++)
+            if (drop_words[lane] == 0)
+                fail($sformatf("DROP_COUNT%0d was not read in this run", lane));
+
         // end of run, for monitors bound into the design
         -> run_end;
         wait_clk(20);
