--- a/rtl/vce_regs.v
+++ b/rtl/vce_regs.v
@@ -23,7 +23,7 @@
 
     // The low byte is the revision: base in the upper nibble, metal
     // revision from u_revision in the lower one
-    localparam [31:0] VCE_ID = 32'h5643_4520;
+    localparam [31:0] VCE_ID = 32'h5643_4521;
 
     wire        request_seen;
     reg         request_armed;
@@ -31,6 +31,7 @@
     reg  [3:0]  dropped_seen;
     reg  [15:0] set_count [0:3];
     reg  [15:0] drop_count [0:3];
+    reg  [3:0]  drop_lost;
     wire        drop_count_read;
     wire [3:0]  drop_read;
     wire [3:0]  revision;
@@ -89,7 +90,7 @@
                 writable   = 1'b1;
             end
             8'h10, 8'h11, 8'h12, 8'h13: read_value = {16'd0, set_count[ring_address[1:0]]};
-            8'h14, 8'h15, 8'h16, 8'h17: read_value = {16'd0, drop_count[ring_address[1:0]]};
+            8'h14, 8'h15, 8'h16, 8'h17: read_value = {15'd0, drop_lost[ring_address[1:0]], drop_count[ring_address[1:0]]};
             default: mapped = 1'b0;
         endcase
     end
@@ -122,12 +123,15 @@
 
     // A performed read of DROP_COUNT clears it. A drop counted at the same
     // edge is added to the cleared count, so that the next read returns it.
+    // A drop that meets a saturated count is not counted and sets DROP_LOST
+    // instead, unless the lane is read at that edge.
     assign drop_count_read = perform & ~ring_write & ({ring_address[7:2], 2'b00} == 8'h14);
     assign drop_read       = drop_count_read ? 4'b0001 << ring_address[1:0] : 4'd0;
 
     always @(posedge clk) begin
         if (!rst_n) begin
             dropped_seen <= 4'd0;
+            drop_lost    <= 4'd0;
             for (lane = 0; lane < 4; lane = lane + 1) begin
                 set_count[lane]  <= 16'd0;
                 drop_count[lane] <= 16'd0;
@@ -141,6 +145,10 @@
                     drop_count[lane] <= {15'd0, dropped_seen[lane]};
                 else if (dropped_seen[lane] && drop_count[lane] != 16'hFFFF)
                     drop_count[lane] <= drop_count[lane] + 16'd1;
+                if (drop_read[lane])
+                    drop_lost[lane] <= 1'b0;
+                else if (dropped_seen[lane] && drop_count[lane] == 16'hFFFF)
+                    drop_lost[lane] <= 1'b1;
             end
         end
     end
--- a/rtl/vce_revision.v
+++ b/rtl/vce_revision.v
@@ -11,15 +11,15 @@
     output wire [3:0] revision
 );
 
-    // bit 0
+    // bit 0, set in metal revision 1
     (* keep *)
     TIELOx1_ASAP7_75t_R bit0_low (
-        .L (revision[0])
+        .L ()
     );
 
     (* keep *)
     TIEHIx1_ASAP7_75t_R bit0_high (
-        .H ()
+        .H (revision[0])
     );
 
     // bit 1
