diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 31f4599..52e5146 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -2,6 +2,7 @@ module apb_regs (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         core_rst_n,
+  input  logic         core_level_n,
 
   input  logic [11:0]  paddr,
   input  logic         psel,
@@ -122,8 +123,16 @@ module apb_regs (
     endcase
   end
 
-  // core reset level, cleared together with the toggles
+  // core reset level. core_level_n is the core reset synchronized to pclk,
+  // and core_rst_n, which clears the handshake and event synchronizers,
+  // follows it one edge later. The transfer state, the event flags and the
+  // window address take the core reset from core_available, which falls with
+  // core_level_n, because an acknowledge or event toggle that the core reset
+  // clears can reach its synchronizer's output one edge before core_rst_n
+  // falls here. A launch at that edge is harmless: the request toggle is
+  // already held clear when it would move.
   logic core_ready;
+  logic core_available;
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -133,6 +142,8 @@ module apb_regs (
     end
   end
 
+  assign core_available = core_level_n && core_ready;
+
   // core access handshake
   logic access_ack_sync;
   logic access_ack_seen;
@@ -236,7 +247,7 @@ module apb_regs (
               state <= RESPOND;
               pready <= 1'b1;
               prdata <= pwrite ? '0 : read_value;
-            end else if (!core_ready) begin
+            end else if (!core_available) begin
               state <= RESPOND;
               pready <= 1'b1;
               pslverr <= 1'b1;
@@ -248,7 +259,7 @@ module apb_regs (
           end
         end
         QUEUED: begin
-          if (!core_ready) begin
+          if (!core_available) begin
             state <= RESPOND;
             pready <= 1'b1;
             pslverr <= 1'b1;
@@ -257,7 +268,7 @@ module apb_regs (
           end
         end
         WAITING: begin
-          if (!core_ready) begin
+          if (!core_available) begin
             state <= RESPOND;
             pready <= 1'b1;
             pslverr <= 1'b1;
@@ -319,7 +330,7 @@ module apb_regs (
       win_addr <= '0;
     end else if (local_write && select_win_addr) begin
       win_addr <= pwdata[10:0];
-    end else if (state == WAITING && core_ready && access_answered && access_op == OP_WINDOW) begin
+    end else if (state == WAITING && core_available && access_answered && access_op == OP_WINDOW) begin
       win_addr[8:0] <= win_addr[8:0] + 9'd1;
     end
   end
@@ -339,11 +350,14 @@ module apb_regs (
 
   assign event_clear = (local_write && select_events) ? pwdata[8:0] : 9'h000;
 
+  // the core reset clears the event toggles in the core two core edges or
+  // more after core_rst_n falls, so their synchronized change arrives no
+  // earlier than core_available falls, and is not taken as an event
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       events <= '0;
     end else begin
-      events <= (events & ~event_clear) | event_pulse;
+      events <= (events & ~event_clear) | (event_pulse & {9{core_available}});
     end
   end
 
diff --git a/rtl/core_regs.sv b/rtl/core_regs.sv
index 3afc044..105b77f 100644
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -129,7 +129,6 @@ module core_regs (
       win_addr <= '0;
       win_wdata <= '0;
       access_ack <= 1'b0;
-      access_rdata <= '0;
     end else begin
       win_req <= '0;
       case (state)
@@ -149,14 +148,12 @@ module core_regs (
             win_req <= 4'b0001 << lane;
           end else begin
             state <= IDLE;
-            access_rdata <= status_value;
             access_ack <= !access_ack;
           end
         end
         WINDOW: begin
           if (win_done[lane]) begin
             state <= IDLE;
-            access_rdata <= {16'b0, win_rdata[16 * lane +: 16]};
             access_ack <= !access_ack;
           end
         end
@@ -167,6 +164,17 @@ module core_regs (
     end
   end
 
+  // the answer's word has no reset: the pclk domain takes it after the
+  // acknowledge toggle, up to three pclk edges after the core reset begins,
+  // so the core reset must not change it in that time
+  always_ff @(posedge clk) begin
+    if (state == EXECUTE && op != OP_WINDOW) begin
+      access_rdata <= status_value;
+    end else if (state == WINDOW && win_done[lane]) begin
+      access_rdata <= {16'b0, win_rdata[16 * lane +: 16]};
+    end
+  end
+
   assign lane_in_reset = ~lane_reset_level;
 
   // events to pclk
diff --git a/rtl/correlator.sv b/rtl/correlator.sv
index 039a32b..53b192e 100644
--- a/rtl/correlator.sv
+++ b/rtl/correlator.sv
@@ -6,6 +6,7 @@ module correlator (
     input  logic signed [12:0] x,
     input  logic [3:0]         x_channel,
     input  logic               x_window,
+    input  logic               window_close,
     input  logic signed [9:0]  cos_value,
     input  logic signed [9:0]  sin_value,
     input  logic               acc_bank,
@@ -22,9 +23,15 @@ module correlator (
     output logic [1:0]         nco_select
 );
 
-    // port A read sampled to port B write sampled
-    localparam int LATENCY = 3;
-    localparam logic [2:0] DRAIN = 3'(LATENCY + 1);
+    // the slot timer closes a window one edge after its closing line-marker
+    // event (edge C), and the drain count runs from there whatever rows the
+    // window had. The last row of a window is popped at edge C - 2 at the
+    // latest and its last write-back lands at edge C + 10, so the drain ends
+    // in the cycle after edge C + 10. A row popped at edge C - 1 or later is
+    // outside the window and reaches the correlator in the cycle after edge
+    // C + 3 at the earliest, where the window state is cleared.
+    localparam logic [3:0] CLOSE_ROW = 4'd3;
+    localparam logic [3:0] DRAIN_END = 4'd10;
 
     function automatic logic [15:0] saturate(input logic [16:0] value);
         if (value[16] != value[15]) begin
@@ -37,14 +44,15 @@ module correlator (
     // row capture, one slot behind the template
     logic               in_window;
     logic               window_start;
-    logic               window_close;
+    logic [3:0]         drain_count;
+    logic               close_row;
     logic [15:0]        channel_seen;
     logic signed [12:0] row_x;
     logic [3:0]         row_channel;
     logic               row_first;
 
     assign window_start = x_valid && x_window && !in_window;
-    assign window_close = x_valid && !x_window && in_window;
+    assign close_row = drain_count == CLOSE_ROW;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -56,8 +64,12 @@ module correlator (
             nco_window_start <= 1'b0;
         end else begin
             nco_window_start <= window_start;
-            if (x_valid) begin
+            if (close_row) begin
+                in_window <= 1'b0;
+            end else if (x_valid) begin
                 in_window <= x_window;
+            end
+            if (x_valid) begin
                 row_x <= x;
                 row_channel <= x_channel;
             end
@@ -267,28 +279,22 @@ module correlator (
     );
 
     // drain count after a window closes
-    logic       close_pending;
-    logic [2:0] read_age;
-    logic       drain_done;
+    logic drain_done;
 
-    assign drain_done = close_pending && !issue_valid && !select_valid && !multiply_valid && read_age >= DRAIN - 3'd1;
+    assign drain_done = drain_count == DRAIN_END;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            close_pending <= 1'b0;
-            read_age <= DRAIN;
+            drain_count <= '0;
             drained <= 1'b0;
         end else begin
             drained <= drain_done;
             if (window_close) begin
-                close_pending <= 1'b1;
+                drain_count <= 4'd1;
             end else if (drain_done) begin
-                close_pending <= 1'b0;
-            end
-            if (multiply_valid) begin
-                read_age <= 3'd1;
-            end else if (read_age != DRAIN) begin
-                read_age <= read_age + 3'd1;
+                drain_count <= '0;
+            end else if (drain_count != 4'd0) begin
+                drain_count <= drain_count + 4'd1;
             end
         end
     end
@@ -299,8 +305,10 @@ module correlator (
     else $error("correlator: result read while port A is busy");
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(x_valid && issue_valid && issue_frequency != 2'd2))
     else $error("correlator: row arrived before the previous row's lookups ended");
-    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(x_valid && x_window && close_pending))
-    else $error("correlator: window opened before the previous one drained");
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(x_valid && x_window && drain_count >= CLOSE_ROW))
+    else $error("correlator: window row after the window closed, or window opened before the previous one drained");
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(drain_done && (issue_valid || select_valid || multiply_valid || sum_valid || write_enable)))
+    else $error("correlator: drain count ended before the last write-back");
     /* verilator lint_on SYNCASYNCNET */
 
 endmodule
diff --git a/rtl/deskew.sv b/rtl/deskew.sv
index 663a7ed..2c8cd4b 100644
--- a/rtl/deskew.sv
+++ b/rtl/deskew.sv
@@ -2,13 +2,14 @@ module deskew (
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
     output logic [3:0]  lane_pop,
+    output logic        lane_search,
     output logic        row_valid,
     output logic [47:0] row_sample,
     output logic [3:0]  row_channel,
@@ -29,25 +30,34 @@ module deskew (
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
+    logic [3:0] flushing;
+    logic [3:0] lane_clearing;
     logic       any_reset;
     logic       any_overflow;
     logic       locked;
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
@@ -57,17 +67,33 @@ module deskew (
     logic       marker_seen;
     logic       marker_now;
 
-    assign any_reset = |lane_in_reset;
+    // a lane reset stops writes but leaves the words written before it in the
+    // buffer. From the first cycle in which the core sees the reset until the
+    // lane's buffer is empty after it, the lane is clearing, and while any
+    // lane is clearing every lane's head word is discarded in each cycle. The
+    // reset level and the write pointer cross in synchronizers of the same
+    // length, and the lane's reset lasts a lane cycle or more, so every word
+    // written before the reset ended is counted in the pointer before the
+    // core sees the reset end, and the search holds none of them.
+    assign lane_clearing = lane_in_reset | flushing;
+    assign any_reset = |lane_clearing;
     assign any_overflow = |overflow_event;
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
@@ -75,10 +101,17 @@ module deskew (
     assign misaligned = locked && !any_reset && !any_overflow && &present && !row_aligned;
 
     // the lock row raises its event at the lock edge, so that locking on the
-    // last lane's marker adds no cycle to the marker-to-strobe path
-    assign marker_now = lock_found || (locked && !any_reset && !any_overflow && &present && &head_line && !marker_seen);
+    // last lane's marker adds no cycle to the marker-to-strobe path. A marker
+    // row whose frame bits differ is misaligned and raises no event.
+    assign marker_now = lock_found || (locked && !any_reset && !any_overflow && &present && &head_line && row_aligned
+        && !marker_seen);
+
+    // pops. In the search a lane's pop discards its head word together with
+    // every word behind it up to its next line marker (eb_read), so that a
+    // lane whose held marker is let go, by the frame-bit rule or by a restart,
+    // does not discard its backlog one word a cycle (DR-31).
+    assign lane_search = !any_reset && !locked && !wait_restart;
 
-    // pops
     always_comb begin
         if (any_reset) begin
             lane_pop = present;
@@ -111,12 +144,12 @@ module deskew (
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
 
@@ -125,6 +158,7 @@ module deskew (
         if (!rst_n) begin
             state <= SEARCH;
             held <= '0;
+            flushing <= '0;
             search_count <= '0;
             marker_seen <= 1'b0;
             marker_event <= 1'b0;
@@ -132,6 +166,7 @@ module deskew (
         end else begin
             state <= state_next;
             held <= held_next;
+            flushing <= lane_in_reset | (flushing & present);
             if (state != SEARCH && state_next == SEARCH) begin
                 search_count <= search_count + 8'd1;
             end
diff --git a/rtl/eb_read.sv b/rtl/eb_read.sv
index 2f4febd..4f596f5 100644
--- a/rtl/eb_read.sv
+++ b/rtl/eb_read.sv
@@ -4,11 +4,12 @@ module eb_read #(
     input  logic                      clk,
     input  logic                      rst_n,
     input  logic [$clog2(EB_DEPTH):0] wr_gray,
-    input  logic [EB_DEPTH*16-1:0]    storage,
+    input  logic [EB_DEPTH*17-1:0]    storage,
     input  logic                      pop,
+    input  logic                      search,
     output logic [$clog2(EB_DEPTH):0] rd_gray,
     output logic                      empty,
-    output logic [15:0]               head
+    output logic [16:0]               head
 );
 
     localparam int AW = $clog2(EB_DEPTH);
@@ -19,6 +20,7 @@ module eb_read #(
 
     // write pointer from the lane
     logic [AW:0] wr_gray_sync;
+    logic [AW:0] wr_bin_sync;
 
     sync_2ff #(
         .WIDTH(AW + 1),
@@ -30,29 +32,121 @@ module eb_read #(
         .q(wr_gray_sync)
     );
 
-    // read pointer
+    always_comb begin
+        wr_bin_sync[AW] = wr_gray_sync[AW];
+        for (int b = AW - 1; b >= 0; b--) begin
+            wr_bin_sync[b] = wr_bin_sync[b + 1] ^ wr_gray_sync[b];
+        end
+    end
+
+    // two read pointers. rd_bin is the head, the word that the core sees.
+    // rd_gray, the Gray pointer that crosses to the lane, counts the words
+    // given back to the lane: it follows the head by at most one position a
+    // core cycle, so that it changes one bit at a core edge.
     logic [AW:0] rd_bin;
     logic [AW:0] rd_bin_next;
+    logic [AW:0] head_gray;
+    logic [AW:0] free_bin;
+    logic [AW:0] free_bin_next;
+
+    // in the search, a popped head takes with it every word behind it up to
+    // the next line marker, or up to the write pointer where no marker
+    // follows, so that a lane's head in the search is always its oldest
+    // marker that the search has not yet judged. Only written words are
+    // read: every word below the synchronized write pointer was written two
+    // core edges or more before it. The written words behind the head lie
+    // above the head's index, and below it once they wrap. The line bits are
+    // masked to the written words before the search for the first one, so
+    // that a word not yet written, unknown after power-up, never reaches the
+    // head pointer.
+    logic [AW-1:0]       head_index;
+    logic [AW-1:0]       end_index;
+    logic                wraps;
+    logic [EB_DEPTH-1:0] line_word;
+    logic [EB_DEPTH-1:0] after_head;
+    logic [EB_DEPTH-1:0] before_head;
+    logic [EB_DEPTH-1:0] before_end;
+    logic [EB_DEPTH-1:0] marker_high;
+    logic [EB_DEPTH-1:0] marker_low;
+    logic [AW-1:0]       high_index;
+    logic [AW-1:0]       low_index;
+    logic [AW:0]         search_next;
+
+    assign head_index = rd_bin[AW-1:0];
+    assign end_index = wr_bin_sync[AW-1:0];
+    assign wraps = rd_bin[AW] != wr_bin_sync[AW];
+
+    for (genvar i = 0; i < EB_DEPTH; i++) begin : g_line
+        assign line_word[i] = storage[17*i+14];
+        assign after_head[i] = AW'(i) > head_index;
+        assign before_head[i] = AW'(i) < head_index;
+        assign before_end[i] = AW'(i) < end_index;
+    end
 
-    assign rd_bin_next = rd_bin + 1'b1;
+    assign marker_high = line_word & after_head & (wraps ? {EB_DEPTH{1'b1}} : before_end);
+    assign marker_low = line_word & before_head & before_end & {EB_DEPTH{wraps}};
+
+    // index of the lowest set bit
+    function automatic logic [AW-1:0] lowest(input logic [EB_DEPTH-1:0] bits);
+        logic [EB_DEPTH-1:0] below;
+        lowest = '0;
+        for (int k = 0; k < EB_DEPTH; k++) below[k] = |(bits & EB_DEPTH'((64'd1 << k) - 64'd1));
+        for (int k = 0; k < EB_DEPTH; k++) begin
+            if (bits[k] && !below[k]) lowest = lowest | AW'(k);
+        end
+    endfunction
+
+    assign high_index = lowest(marker_high);
+    assign low_index = lowest(marker_low);
+
+    always_comb begin
+        if (|marker_high) begin
+            search_next = {rd_bin[AW], high_index};
+        end else if (|marker_low) begin
+            search_next = {!rd_bin[AW], low_index};
+        end else begin
+            search_next = wr_bin_sync;
+        end
+    end
+
+    assign rd_bin_next = search ? search_next : rd_bin + 1'b1;
+    assign free_bin_next = free_bin + 1'b1;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             rd_bin <= '0;
-            rd_gray <= '0;
         end else if (pop) begin
             rd_bin <= rd_bin_next;
-            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
+        end
+    end
+
+    assign head_gray = rd_bin ^ (rd_bin >> 1);
+
+    always_comb begin
+        free_bin[AW] = rd_gray[AW];
+        for (int b = AW - 1; b >= 0; b--) begin
+            free_bin[b] = free_bin[b + 1] ^ rd_gray[b];
+        end
+    end
+
+    // at a pop level with the head, the Gray pointer moves at the pop edge
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            rd_gray <= '0;
+        end else if (pop || head_gray != rd_gray) begin
+            rd_gray <= free_bin_next ^ (free_bin_next >> 1);
         end
     end
 
     // empty and head word
-    assign empty = rd_gray == wr_gray_sync;
-    assign head = storage[16*rd_bin[AW-1:0]+:16];
+    assign empty = head_gray == wr_gray_sync;
+    assign head = storage[17*rd_bin[AW-1:0]+:17];
 
     /* verilator lint_off SYNCASYNCNET */
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && empty))
     else $error("elastic buffer popped while empty");
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) int'((AW + 1)'(rd_bin - free_bin)) <= EB_DEPTH)
+    else $error("elastic buffer head more than EB_DEPTH words ahead of the words given back");
     /* verilator lint_on SYNCASYNCNET */
 
 endmodule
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
index 0414fd1..3c3c4f9 100644
--- a/rtl/pdr.sv
+++ b/rtl/pdr.sv
@@ -54,6 +54,7 @@ module pdr #(
   logic core_reset_n;
   logic sram_clear_n;
   logic apb_reset_n;
+  logic apb_core_level_n;
   logic apb_core_reset_n;
 
   core_reset u_core_reset (
@@ -71,11 +72,16 @@ module pdr #(
     .rst_n_out (apb_reset_n)
   );
 
-  reset_sync u_apb_core_reset (
-    .clk       (pclk),
-    .rst_n_in  (core_rst_n),
-    .test_mode (test_mode),
-    .rst_n_out (apb_core_reset_n)
+  // the core reset in the pclk domain, synchronized as in the core: the
+  // registers of the presetn domain see it as a level at a pclk edge
+  // (apb_core_level_n), and the flops that it clears are cleared one edge
+  // later (apb_core_reset_n), never between two edges
+  core_reset u_apb_core_reset (
+    .clk          (pclk),
+    .rst_n_in     (core_rst_n),
+    .test_mode    (test_mode),
+    .sram_clear_n (apb_core_level_n),
+    .rst_n_out    (apb_core_reset_n)
   );
 
   // lane side
@@ -83,12 +89,13 @@ module pdr #(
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
+  logic                         lane_search;
   logic [3:0]                   overflow_event;
   logic [3:0]                   tag_error_event;
 
@@ -128,6 +135,7 @@ module pdr #(
     .wr_gray (wr_gray[0]),
     .storage (storage[0]),
     .pop     (lane_pop[0]),
+    .search  (lane_search),
     .rd_gray (rd_gray[0]),
     .empty   (lane_empty[0]),
     .head    (lane_head[0])
@@ -181,6 +189,7 @@ module pdr #(
     .wr_gray (wr_gray[1]),
     .storage (storage[1]),
     .pop     (lane_pop[1]),
+    .search  (lane_search),
     .rd_gray (rd_gray[1]),
     .empty   (lane_empty[1]),
     .head    (lane_head[1])
@@ -234,6 +243,7 @@ module pdr #(
     .wr_gray (wr_gray[2]),
     .storage (storage[2]),
     .pop     (lane_pop[2]),
+    .search  (lane_search),
     .rd_gray (rd_gray[2]),
     .empty   (lane_empty[2]),
     .head    (lane_head[2])
@@ -287,6 +297,7 @@ module pdr #(
     .wr_gray (wr_gray[3]),
     .storage (storage[3]),
     .pop     (lane_pop[3]),
+    .search  (lane_search),
     .rd_gray (rd_gray[3]),
     .empty   (lane_empty[3]),
     .head    (lane_head[3])
@@ -337,6 +348,7 @@ module pdr #(
     .lane_in_reset   (lane_in_reset),
     .overflow_event  (overflow_event),
     .lane_pop        (lane_pop),
+    .lane_search     (lane_search),
     .row_valid       (row_valid),
     .row_sample      (row_sample),
     .row_channel     (row_channel),
@@ -498,6 +510,7 @@ module pdr #(
   logic signed [9:0] sin_value;
   logic              acc_bank;
   logic              drained;
+  logic              window_close;
   logic [3:0]                        port_a_free;
   logic [3:0]                        res_rd_en;
   logic [7:0]        res_rd_addr;
@@ -524,6 +537,7 @@ module pdr #(
     .x                (x[0]),
     .x_channel        (x_channel[0]),
     .x_window         (x_window[0]),
+    .window_close     (window_close),
     .cos_value        (cos_value),
     .sin_value        (sin_value),
     .acc_bank         (acc_bank),
@@ -545,6 +559,7 @@ module pdr #(
     .x                (x[1]),
     .x_channel        (x_channel[1]),
     .x_window         (x_window[1]),
+    .window_close     (window_close),
     .cos_value        (cos_value),
     .sin_value        (sin_value),
     .acc_bank         (acc_bank),
@@ -566,6 +581,7 @@ module pdr #(
     .x                (x[2]),
     .x_channel        (x_channel[2]),
     .x_window         (x_window[2]),
+    .window_close     (window_close),
     .cos_value        (cos_value),
     .sin_value        (sin_value),
     .acc_bank         (acc_bank),
@@ -587,6 +603,7 @@ module pdr #(
     .x                (x[3]),
     .x_channel        (x_channel[3]),
     .x_window         (x_window[3]),
+    .window_close     (window_close),
     .cos_value        (cos_value),
     .sin_value        (sin_value),
     .acc_bank         (acc_bank),
@@ -638,7 +655,7 @@ module pdr #(
     .strobe_set      (strobe_set),
     .window_active   (window_active),
     .window_start    (window_start),
-    .window_close    (),
+    .window_close    (window_close),
     .window_count    (window_count),
     .frame_count     (frame_count),
     .period_estimate (period_estimate)
@@ -763,6 +780,7 @@ module pdr #(
     .clk          (pclk),
     .rst_n        (apb_reset_n),
     .core_rst_n   (apb_core_reset_n),
+    .core_level_n (apb_core_level_n),
     .paddr        (paddr),
     .psel         (psel),
     .penable      (penable),
