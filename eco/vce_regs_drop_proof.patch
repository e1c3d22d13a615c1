--- a/proofs/vce_regs_drop.sv
+++ b/proofs/vce_regs_drop.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// vce_regs_drop.sv : DROP_COUNT clear-on-read and saturation rules
+// vce_regs_drop.sv : DROP_COUNT clear-on-read, saturation and DROP_LOST
 // ============================================================================
 
 module vce_regs_drop (
@@ -14,14 +14,16 @@
     input  wire [15:0] count0,
     input  wire [15:0] count1,
     input  wire [15:0] count2,
-    input  wire [15:0] count3
+    input  wire [15:0] count3,
+    input  wire [3:0]  lost
 );
 
-    localparam [31:0] VCE_ID = 32'h5643_4520;
+    localparam [31:0] VCE_ID = 32'h5643_4521;
 
     // Only the flags of this module have initial values. Every register of
-    // vce_regs, the counts included, starts from any value, so that a count
-    // near 0xFFFF is reached in one step and not after 65,535 drops.
+    // vce_regs, the counts and DROP_LOST included, starts from any value, so
+    // that a count near 0xFFFF is reached in one step and not after 65,535
+    // drops.
     reg started = 1'b0;
 
     always @(posedge clk)
@@ -70,33 +72,49 @@
         reg        was_write;
         reg        was_drop;
         reg [15:0] held;
+        reg        was_lost;
+        reg        lost_done = 1'b0;
         wire       live = started && !was_reset;
+        wire       lost_drop = live && !was_read && was_drop && held == 16'hFFFF;
 
         always @(posedge clk) begin
             was_read  <= perform && !ring_write && ring_address == 8'h14 + lane;
             was_write <= perform && ring_write && ring_address == 8'h14 + lane;
             was_drop  <= dropped_seen[lane];
             held      <= count[lane];
+            was_lost  <= lost[lane];
+            if (lost_drop && !was_lost)
+                lost_done <= 1'b1;
         end
 
         always @(*) begin
             // core reset
-            if (started && was_reset)
+            if (started && was_reset) begin
                 assert (count[lane] == 16'd0);
+                lost_reset: assert (!lost[lane]);
+            end
 
-            // read at r: the count before r, then the drop of r
+            // read at r: the flag and count before r, then the drop of r,
+            // which is counted and sets no flag even at 0xFFFF
             if (live && was_read) begin
-                assert (ring_read_data == {16'd0, held} && !ring_error);
+                read_word: assert (ring_read_data == {15'd0, was_lost, held} && !ring_error);
                 assert (count[lane] == {15'd0, was_drop});
+                lost_read: assert (!lost[lane]);
             end
 
             // write: ERROR, and counted as idle below
             if (live && was_write)
                 assert (ring_error && ring_read_data == 32'd0);
 
-            // saturation
-            if (live && !was_read && was_drop && held == 16'hFFFF)
+            // saturation, where the drop is lost
+            if (lost_drop) begin
                 assert (count[lane] == 16'hFFFF);
+                lost_set: assert (lost[lane]);
+            end
+
+            // DROP_LOST otherwise held, through writes and other addresses
+            if (live && !was_read && !lost_drop)
+                lost_hold: assert (lost[lane] == was_lost);
 
             // one drop, one count
             if (live && !was_read && was_drop && held != 16'hFFFF)
@@ -115,6 +133,9 @@
                 cover (was_read && held == 16'hFFFF);
                 cover (!was_read && was_drop && held == 16'hFFFF);
                 cover (was_write && was_drop && held != 16'd0);
+                cover (lost_drop && !was_lost);
+                cover (lost_done && was_read && was_lost);
+                cover (was_read && was_lost && was_drop && held == 16'hFFFF);
             end
         end
     end
@@ -133,5 +154,6 @@
     .count0         (drop_count[0]),
     .count1         (drop_count[1]),
     .count2         (drop_count[2]),
-    .count3         (drop_count[3])
+    .count3         (drop_count[3]),
+    .lost           (drop_lost)
 );
