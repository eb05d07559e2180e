--- a/rtl/deskew.sv
+++ b/rtl/deskew.sv
@@ -82,6 +82,12 @@
     always_comb begin
         if (any_reset) begin
             lane_pop = present;
+        end else if (locked && any_overflow) begin
+            // the lanes' marker words go, so that the search finds the next
+            // line marker: a lane that overflowed has lost a word of this
+            // line, and a lock on the same row would raise its event again
+            // and pop mixed rows (DR-16, DR-17)
+            lane_pop = present & head_line;
         end else if (locked) begin
             lane_pop = {4{row_pop}};
         end else if (wait_restart) begin
