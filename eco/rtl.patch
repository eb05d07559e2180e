diff --git a/rtl/deskew.sv b/rtl/deskew.sv
index 663a7ed..3ae9c21 100644
--- a/rtl/deskew.sv
+++ b/rtl/deskew.sv
@@ -2,9 +2,9 @@ module deskew (
     input  logic        clk,
     input  logic        rst_n,
     input  logic [3:0]  lane_empty,
-    // the tags and the frame bits of lanes 1 to 3 are not used here
+    // the tags are not used here
     /* verilator lint_off UNUSEDSIGNAL */
-    input  logic [63:0] lane_head,
+    input  logic [67:0] lane_head,
     /* verilator lint_on UNUSEDSIGNAL */
     input  logic [3:0]  lane_in_reset,
     input  logic [3:0]  overflow_event,
@@ -29,15 +29,19 @@ module deskew (
     // head words
     logic [3:0]  present;
     logic [3:0]  head_line;
+    logic [3:0]  head_frames;
+    logic [3:0]  head_eligible;
     logic [47:0] head_sample;
     logic        head_frame;
 
     assign present = ~lane_empty;
-    assign head_frame = lane_head[15];
+    assign head_frame = head_frames[0];
 
     for (genvar n = 0; n < 4; n++) begin : g_head
-        assign head_line[n] = lane_head[16*n+14];
-        assign head_sample[12*n+:12] = lane_head[16*n+:12];
+        assign head_line[n] = lane_head[17*n+14];
+        assign head_frames[n] = lane_head[17*n+15];
+        assign head_eligible[n] = lane_head[17*n+16];
+        assign head_sample[12*n+:12] = lane_head[17*n+:12];
     end
 
     // conditions
@@ -47,7 +51,10 @@ module deskew (
     logic       slot_free;
     logic [1:0] slot_wait;
     logic [3:0] held;
+    logic [3:0] candidate;
     logic [3:0] held_search;
+    logic       frame_held;
+    logic [3:0] held_agree;
     logic [3:0] discard;
     logic       wait_restart;
     logic       lock_found;
@@ -62,12 +69,19 @@ module deskew (
     assign locked = state == LOCKED;
     assign slot_free = slot_wait == 2'd0;
 
-    assign held_search = held | (present & head_line);
-    assign discard = present & ~head_line & ~held;
+    // a lane holds only a marker that follows a long line or starts a frame.
+    // Held markers must agree on the frame bit: once one of them carries it,
+    // the others are popped and search on (DR-23, DR-24).
+    assign candidate = present & head_line & (head_eligible | head_frames);
+    assign held_search = held | candidate;
+    assign frame_held = |(held_search & head_frames);
+    assign held_agree = frame_held ? held_search & head_frames : held_search;
+    assign discard = present & ~held_agree;
     assign wait_restart = state == WAIT && any_overflow;
-    assign lock_found = !locked && !any_reset && !wait_restart && &held_search;
+    assign lock_found = !locked && !any_reset && !wait_restart && &held_agree;
 
-    assign row_aligned = head_line == 4'b0000 || head_line == 4'b1111;
+    assign row_aligned = (head_line == 4'b0000 || head_line == 4'b1111)
+        && (head_frames == 4'b0000 || head_frames == 4'b1111);
     assign row_pop = locked && !any_reset && !any_overflow && &present && slot_free && row_aligned;
 
     // a misaligned row stays in the buffers, so the search that follows holds
@@ -75,8 +89,10 @@ module deskew (
     assign misaligned = locked && !any_reset && !any_overflow && &present && !row_aligned;
 
     // the lock row raises its event at the lock edge, so that locking on the
-    // last lane's marker adds no cycle to the marker-to-strobe path
-    assign marker_now = lock_found || (locked && !any_reset && !any_overflow && &present && &head_line && !marker_seen);
+    // last lane's marker adds no cycle to the marker-to-strobe path. A marker
+    // row whose frame bits differ is misaligned and raises no event.
+    assign marker_now = lock_found || (locked && !any_reset && !any_overflow && &present && &head_line && row_aligned
+        && !marker_seen);
 
     // pops
     always_comb begin
@@ -111,12 +127,12 @@ module deskew (
             if (any_overflow || misaligned) begin
                 state_next = SEARCH;
             end
-        end else if (&held_search) begin
+        end else if (&held_agree) begin
             state_next = LOCKED;
             held_next = '0;
-        end else if (|held_search) begin
+        end else if (|held_agree) begin
             state_next = WAIT;
-            held_next = held_search;
+            held_next = held_agree;
         end
     end
 
diff --git a/rtl/eb_read.sv b/rtl/eb_read.sv
index 2f4febd..ffe9fcf 100644
--- a/rtl/eb_read.sv
+++ b/rtl/eb_read.sv
@@ -4,11 +4,11 @@ module eb_read #(
     input  logic                      clk,
     input  logic                      rst_n,
     input  logic [$clog2(EB_DEPTH):0] wr_gray,
-    input  logic [EB_DEPTH*16-1:0]    storage,
+    input  logic [EB_DEPTH*17-1:0]    storage,
     input  logic                      pop,
     output logic [$clog2(EB_DEPTH):0] rd_gray,
     output logic                      empty,
-    output logic [15:0]               head
+    output logic [16:0]               head
 );
 
     localparam int AW = $clog2(EB_DEPTH);
@@ -48,7 +48,7 @@ module eb_read #(
 
     // empty and head word
     assign empty = rd_gray == wr_gray_sync;
-    assign head = storage[16*rd_bin[AW-1:0]+:16];
+    assign head = storage[17*rd_bin[AW-1:0]+:17];
 
     /* verilator lint_off SYNCASYNCNET */
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && empty))
diff --git a/rtl/lane_rx.sv b/rtl/lane_rx.sv
index 53bcfa9..947eaa0 100644
--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -8,7 +8,7 @@ module lane_rx #(
     input  logic [15:0]               lane_data,
     input  logic [$clog2(EB_DEPTH):0] rd_gray,
     output logic [$clog2(EB_DEPTH):0] wr_gray,
-    output logic [EB_DEPTH*16-1:0]    storage,
+    output logic [EB_DEPTH*17-1:0]    storage,
     output logic                      overflow_toggle,
     output logic                      tag_error_toggle
 );
@@ -66,6 +66,32 @@ module lane_rx #(
         end
     end
 
+    // words since the last line marker, dropped words included. The count
+    // starts again at the end of a lane or core reset, so at the first marker
+    // after a reset it is a lower bound on the line before it. LINE_LONG is
+    // twice the certain-overflow spread of EB_DEPTH - 2.78 words, rounded up.
+    localparam int LINE_LONG = 2 * EB_DEPTH - 5;
+    localparam int CW = $clog2(LINE_LONG + 1);
+
+    logic [CW-1:0] line_count;
+    logic          line_long;
+    logic          eligible;
+
+    assign line_long = line_count == CW'(LINE_LONG);
+    assign eligible = line_marker && line_long;
+
+    always_ff @(posedge lane_clk or negedge ptr_rst_n) begin
+        if (!ptr_rst_n) begin
+            line_count <= '0;
+        end else if (!input_valid) begin
+            line_count <= '0;
+        end else if (line_marker) begin
+            line_count <= CW'(1);
+        end else if (!line_long) begin
+            line_count <= line_count + 1'b1;
+        end
+    end
+
     // read pointer from the core. The core can pop at every one of its edges,
     // and four core edges fit in one lane cycle, so the synchronized pointer
     // can move by up to four positions here.
@@ -126,7 +152,7 @@ module lane_rx #(
     for (genvar k = 0; k < EB_DEPTH; k++) begin : g_word
         logic        word_clk;
         logic        word_write;
-        logic [15:0] word;
+        logic [16:0] word;
 
         assign word_write = write && wr_bin[AW-1:0] == AW'(k);
 
@@ -138,10 +164,10 @@ module lane_rx #(
         );
 
         always_ff @(posedge word_clk) begin
-            word <= input_word;
+            word <= {eligible, input_word};
         end
 
-        assign storage[16*k+:16] = word;
+        assign storage[17*k+:17] = word;
     end
 
 endmodule
diff --git a/rtl/pdr.sv b/rtl/pdr.sv
index 0414fd1..ddb1821 100644
--- a/rtl/pdr.sv
+++ b/rtl/pdr.sv
@@ -83,11 +83,11 @@ module pdr #(
   logic [3:0]                   pointer_reset_n;
   logic [3:0][AW:0]             wr_gray;
   logic [3:0][AW:0]             rd_gray;
-  logic [3:0][EB_DEPTH*16-1:0]  storage;
+  logic [3:0][EB_DEPTH*17-1:0]  storage;
   logic [3:0]                   overflow_toggle;
   logic [3:0]                   tag_error_toggle;
   logic [3:0]                   lane_empty;
-  logic [3:0][15:0]             lane_head;
+  logic [3:0][16:0]             lane_head;
   logic [3:0]                   lane_pop;
   logic [3:0]                   overflow_event;
   logic [3:0]                   tag_error_event;
