--- a/model/vce_model.py
+++ b/model/vce_model.py
@@ -202,20 +202,29 @@
 
 
 class DropCount:
-    """DROP_COUNT of one lane. A read returns the count held before its edge
+    """DROP_COUNT of one lane. A read returns the word held before its edge
     and clears it, and a drop on the same edge is added to the cleared
-    count. The count saturates at 0xFFFF."""
+    count. The count saturates at 0xFFFF, and a drop that it cannot count
+    sets DROP_LOST (bit 16) until the next read."""
 
     LIMIT = 0xFFFF
+    LOST  = 1 << 16
 
     def __init__(self):
         self.count = 0
+        self.lost = False
+
+    def word(self):
+        return (self.LOST if self.lost else 0) | self.count
 
     def edge(self, drop=False, read=False):
-        value = self.count
+        value = self.word()
         if read:
             self.count = 1 if drop else 0
+            self.lost = False
         elif drop:
+            if self.count == self.LIMIT:
+                self.lost = True
             self.count = min(self.count + 1, self.LIMIT)
         return value
 
@@ -353,9 +362,18 @@
     counter.edge(drop=True)
     assert counter.edge(drop=True, read=True) == 1 and counter.count == 1
     counter.count = DropCount.LIMIT
+    counter.edge(drop=True, read=True)
+    assert counter.word() == 1
+    counter.count = DropCount.LIMIT - 1
+    counter.edge(drop=True)
+    assert counter.word() == DropCount.LIMIT
+    counter.edge(drop=True)
+    assert counter.word() == DropCount.LOST | DropCount.LIMIT
+    counter.edge(drop=True)
+    assert counter.edge(read=True) == DropCount.LOST | DropCount.LIMIT and counter.word() == 0
+    counter.count = DropCount.LIMIT
     counter.edge(drop=True)
-    assert counter.count == DropCount.LIMIT
-    assert counter.edge(read=True) == DropCount.LIMIT and counter.count == 0
+    assert counter.edge(drop=True, read=True) == DropCount.LOST | DropCount.LIMIT and counter.word() == 1
 
     # A stream that never takes its first set: the fourth estimate drops
     flow = LaneFlow()
