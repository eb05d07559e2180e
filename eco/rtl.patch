--- a/rtl/deskew.sv
+++ b/rtl/deskew.sv
@@ -56,6 +56,7 @@
     logic       misaligned;
     logic       marker_seen;
     logic       marker_now;
+    logic       marker_kept;
 
     assign any_reset = |lane_in_reset;
     assign any_overflow = |overflow_event;
@@ -76,7 +77,12 @@
 
     // the lock row raises its event at the lock edge, so that locking on the
     // last lane's marker adds no cycle to the marker-to-strobe path
-    assign marker_now = lock_found || (locked && !any_reset && !any_overflow && &present && &head_line && !marker_seen);
+    assign marker_now = !marker_seen && (lock_found || (locked && !any_reset && !any_overflow && &present && &head_line));
+
+    // an overflow while locked leaves the marker row in the buffers, and the
+    // search that follows locks on that same row again, so its event stands
+    // until the row is popped (DR-16)
+    assign marker_kept = locked && any_overflow && !any_reset;
 
     // pops
     always_comb begin
@@ -129,7 +135,7 @@
             if (state != SEARCH && state_next == SEARCH) begin
                 search_count <= search_count + 8'd1;
             end
-            if (state_next != LOCKED || row_pop) begin
+            if ((state_next != LOCKED && !marker_kept) || row_pop) begin
                 marker_seen <= 1'b0;
             end else if (marker_now) begin
                 marker_seen <= 1'b1;
