--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -45,6 +45,7 @@
   input  logic [15:0]  frame_count,
   input  logic [7:0]   window_count,
   input  logic [15:0]  overrun_count,
+  input  logic [4:0]   cut_count,
   input  logic [19:0]  period_estimate,
 
   input  logic [3:0]   overflow_event,
@@ -112,7 +113,7 @@
   always_comb begin
     case (op)
       OP_CORE_STATUS: status_value = {frame_count, search_count, lane_reset_level, 2'b00, deskew_state};
-      OP_RESULT_STATUS: status_value = {5'b0, hop_sel, window_count, overrun_count};
+      OP_RESULT_STATUS: status_value = {cut_count, hop_sel, window_count, overrun_count};
       OP_LOOP_STATUS: status_value = {12'b0, period_estimate};
       default: status_value = '0;
     endcase
--- a/rtl/pdr.sv
+++ b/rtl/pdr.sv
@@ -618,6 +618,10 @@
   logic [2:0]  noise_scan_a;
   logic [2:0]  noise_scan_b;
   logic [15:0] overrun_count;
+  logic [4:0]  cut_count;
+  logic        deskew_searching;
+
+  assign deskew_searching = deskew_state == 2'd0;
 
   slot_timer u_slot (
     .clk             (core_clk),
@@ -668,6 +672,8 @@
     .rst_n         (core_reset_n),
     .scan_en       (scan_en),
     .drained       (drained),
+    .window_active (window_active),
+    .searching     (deskew_searching),
     .burst         (win_burst),
     .win_hop_sel   (win_hop_sel),
     .win_scan_a    (win_scan_a),
@@ -686,7 +692,8 @@
     .result_valid  (result_valid),
     .result_last   (result_last),
     .result_ready  (result_ready),
-    .overrun_count (overrun_count)
+    .overrun_count (overrun_count),
+    .cut_count     (cut_count)
   );
 
   // registers and their crossings
@@ -744,6 +751,7 @@
     .frame_count      (frame_count),
     .window_count     (window_count),
     .overrun_count    (overrun_count),
+    .cut_count        (cut_count),
     .period_estimate  (period_estimate),
     .overflow_event   (overflow_event),
     .tag_error_event  (tag_error_event),
--- a/rtl/result_unit.sv
+++ b/rtl/result_unit.sv
@@ -3,6 +3,8 @@
   input  logic         rst_n,
   input  logic         scan_en,
   input  logic         drained,
+  input  logic         window_active,
+  input  logic         searching,
   input  logic [7:0]   burst,
   input  logic [2:0]   win_hop_sel,
   input  logic [2:0]   win_scan_a,
@@ -21,11 +23,14 @@
   output logic         result_valid,
   output logic         result_last,
   input  logic         result_ready,
-  output logic [15:0]  overrun_count
+  output logic [15:0]  overrun_count,
+  output logic [4:0]   cut_count
 );
 
   localparam int READ_LATENCY = 3;
 
+  logic        window_cut;
+  logic        drained_whole;
   logic        idle;
   logic        accept;
   logic        building;
@@ -64,14 +69,37 @@
   logic [31:0] fifo_head;
   logic [6:0]  fifo_count;
 
+  // windows cut by a deskew search
+  // the channels that such a window's lines did not reach still hold an
+  // earlier burst's sums, so its packet is dropped at the end of the drain count
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_cut <= 1'b0;
+    end else if (drained) begin
+      window_cut <= 1'b0;
+    end else if (window_active && searching) begin
+      window_cut <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cut_count <= '0;
+    end else if (drained && window_cut) begin
+      cut_count <= cut_count + 5'd1;
+    end
+  end
+
+  assign drained_whole = drained & !window_cut;
+
   // packet start or drop at the end of the drain count
   assign idle = !building & !packet_ready & !result_valid;
-  assign accept = drained & idle;
+  assign accept = drained_whole & idle;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       overrun_count <= '0;
-    end else if (drained && !idle) begin
+    end else if (drained_whole && !idle) begin
       overrun_count <= overrun_count + 16'd1;
     end
   end
