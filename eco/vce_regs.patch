--- a/rtl/vce_regs.v
+++ b/rtl/vce_regs.v
@@ -21,7 +21,7 @@
     input  wire [3:0]  est_dropped
 );
 
-    localparam [31:0] VCE_ID = 32'h5643_4501;
+    localparam [31:0] VCE_ID = 32'h5643_4502;
 
     wire        request_seen;
     reg         request_armed;
@@ -29,12 +29,14 @@
     reg  [3:0]  dropped_seen;
     reg  [15:0] set_count [0:3];
     reg  [15:0] drop_count [0:3];
+    reg  [3:0]  drop_read;
     reg  [31:0] read_value;
     reg         mapped;
     reg         writable;
     wire        error;
 
     integer lane;
+    integer read_lane;
 
     // ------------------------------------------------------------------------
     // Handshake
@@ -111,6 +113,14 @@
     // Status counters
     // ------------------------------------------------------------------------
 
+    // A performed read of DROP_COUNT clears it. A drop counted at the same
+    // edge is added to the cleared count, so that it is returned by the next
+    // read and not lost.
+    always @(*) begin
+        for (read_lane = 0; read_lane < 4; read_lane = read_lane + 1)
+            drop_read[read_lane] = perform & ~ring_write & (ring_address == {6'b000101, read_lane[1:0]});
+    end
+
     always @(posedge clk) begin
         if (!rst_n) begin
             dropped_seen <= 4'd0;
@@ -123,7 +133,9 @@
             for (lane = 0; lane < 4; lane = lane + 1) begin
                 if (set_closed[lane])
                     set_count[lane] <= set_count[lane] + 16'd1;
-                if (dropped_seen[lane])
+                if (drop_read[lane])
+                    drop_count[lane] <= {15'd0, dropped_seen[lane]};
+                else if (dropped_seen[lane] && drop_count[lane] != 16'hFFFF)
                     drop_count[lane] <= drop_count[lane] + 16'd1;
             end
         end
