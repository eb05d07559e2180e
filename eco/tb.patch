--- a/tb/pdr_tb.sv
+++ b/tb/pdr_tb.sv
@@ -131,6 +131,7 @@
   // case files
 
   string case_root;
+  string case_name;
   string case_dir;
   logic [31:0] meta [16];
   logic [63:0] lane_words [MAX_WORDS];
@@ -175,7 +176,7 @@
   endtask
 
   task automatic load_case();
-    case_dir = {case_root, "/", test_name};
+    case_dir = {case_root, "/", case_name};
     load_case_file("meta.hex", 16);
     $readmemh({case_dir, "/meta.hex"}, meta);
     word_count = int'(meta[0]);
@@ -212,11 +213,11 @@
     end
     for (int n = 0; n < LANES; n++) begin
       if (marker_index[n] >= word_count || !lane_word(n, marker_index[n])[14]) begin
-        fail($sformatf("case %s: lane %0d word %0d is not a line marker", test_name, n, marker_index[n]));
+        fail($sformatf("case %s: lane %0d word %0d is not a line marker", case_name, n, marker_index[n]));
       end
     end
     $display("case %s: %0d words a lane, %0d packets, %0d strobes, %0d windows, markers at %0d %0d %0d %0d",
-             test_name, word_count, packet_count, strobe_count, window_count,
+             case_name, word_count, packet_count, strobe_count, window_count,
              marker_index[0], marker_index[1], marker_index[2], marker_index[3]);
   endtask
 
@@ -627,6 +628,9 @@
   int marker_next;
   longint marker_strobe_worst_ps;
   longint last_strobe_ps;
+  longint strobe_edge_ps [$];
+  longint packet_start_ps [$];
+  bit burst_seen [int];
 
   function automatic void check_packet();
     int burst;
@@ -634,6 +638,7 @@
     burst = int'(packet_buffer[0][27:20]);
     packets_seen++;
     last_burst = burst;
+    burst_seen[burst] = 1'b1;
     if (packet_mode == FORM_ONLY) return;
     index = -1;
     if (packet_mode == IN_ORDER) begin
@@ -665,6 +670,7 @@
     if (packet_fill == 0 && data[31:28] != 4'ha) begin
       fail($sformatf("packet header %08x does not start with 0xA", data));
     end
+    if (packet_fill == 0) packet_start_ps.push_back(now_ps());
     if (last !== (packet_fill == PACKET_WORDS - 1)) begin
       fail($sformatf("result_last is %b on word %0d of a packet", last, packet_fill));
     end
@@ -679,6 +685,7 @@
   function automatic void check_strobe(input longint edge_ps);
     int row;
     logic [31:0] seen;
+    strobe_edge_ps.push_back(edge_ps);
     while (marker_next < marker_rows.size() && marker_launch_ps[marker_next] <= edge_ps) marker_next++;
     if (marker_next == 0) begin
       if (strobe_mode != FORM_ONLY) fail("slot_strobe before the first line-marker row was sent");
@@ -1410,6 +1417,365 @@
     strobes_seen = sweep_strobes;
   endtask
 
+  // release 1.1, design review row DR-15: a window that a deskew search
+  // reaches while it is open sends no packet, and RESULT_STATUS bits 31:27
+  // count it
+  task automatic check_result_status(input int cut, input int overrun, input int windows, input string what);
+    logic [31:0] status;
+    apb_read(RESULT_STATUS, status);
+    if (int'(status[31:27]) != cut || int'(status[15:0]) != overrun || int'(status[23:16]) != windows) begin
+      fail($sformatf("%s: RESULT_STATUS %08x gives cut count %0d, overrun count %0d and window count %0d, expected %0d, %0d and %0d",
+                     what, status, status[31:27], status[15:0], status[23:16], cut, overrun, windows));
+    end
+  endtask
+
+  // a second case folder within one run, with its template and registers
+  task automatic switch_case(input string name);
+    deadline_ps = now_ps() + 2_000_000_000;
+    case_name = name;
+    load_case();
+    find_marker_rows();
+    standard_setup(1'b0);
+  endtask
+
+  // window passes, after the stream of test=skew_over (case window_cut) and
+  // of test=window_end (case window_edges). Each pass resets the core and
+  // sends the case's stream as skew_over_start does, every lane's first
+  // marker at one time unless a spread is set, and the latest marker's write
+  // edge a fixed time after a core edge, so passes of one kind meet the same
+  // core cycles. The simulator inlines a task at each of its calls and unrolls
+  // loops of a constant count, so window_pass has one call, in a loop to a
+  // variable count.
+  //
+  // window_cut (DR-15): from the certain-overflow spread on for the case's
+  // first lines, the first window's two lines among them, each lane latest in
+  // turn. Every lock attempt there overflows, so that window is cut by new
+  // searches: it sends no packet and the cut count reads one. Once the lanes
+  // have come together, the next window gives the model's packet and the
+  // strobes are the model's.
+  //
+  // window_edges: a first pass with no event gives the core edges at which
+  // slot_strobe rises, from the launch of the first marker. A window's first
+  // cycle is the cycle of its strobe, and its last cycle the one before the
+  // strobe of the line that closes it. A lane reset that falls in the middle
+  // of core cycle c reaches the deskew through the two-flop synchronizer at
+  // the start of cycle c + 2, which then decides the return to search, so
+  // its state reads search from cycle c + 3. The lane resets sweep these
+  // cycles across the first window's opening and closing edges; then the
+  // next window is cut by a lane reset, or closes whole, while the first
+  // one's packet waits in the FIFO; then a core reset falls at each place of
+  // the first window and its packet. A whole window gives the packet of its
+  // burst number wherever it lies, so the packets are compared by burst.
+  localparam int PASS_CALIBRATE = 0;
+  localparam int PASS_LANE_RESET = 1;
+  localparam int PASS_FIFO = 2;
+  localparam int PASS_CORE_RESET = 3;
+  localparam int PASS_SPREAD = 4;
+  localparam longint EDGE_AFTER_CORE_PS = 3_000;
+  localparam longint EDGE_LANE_RESET_PS = 100_000;
+  localparam longint EDGE_CORE_RESET_PS = 200_000;
+  localparam int EDGE_OPEN_FIRST = -4;
+  localparam int EDGE_OPEN_PASSES = 5;
+  localparam int EDGE_CLOSE_FIRST = -4;
+  localparam int EDGE_CLOSE_PASSES = 15;
+  localparam int EDGE_CORE_RESET_PASSES = 6;
+
+  int pass_limit;
+  longint certain_spread_ps;
+  longint edge_strobe_ps [$];
+  int pass_classes [string];
+
+  function automatic longint edge_origin_ps();
+    return launch_ps(0, marker_index[0]);
+  endfunction
+
+  function automatic bit strobe_at(input longint relative_ps);
+    foreach (strobe_edge_ps[i]) begin
+      if (strobe_edge_ps[i] - edge_origin_ps() == relative_ps) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic string core_reset_place(input int place);
+    case (place)
+      0: return "in the window's first cycle";
+      1: return "inside the window";
+      2: return "in the window's last cycle";
+      3: return "in the drain count";
+      4: return "while the packet is read from its bank";
+      default: return "while the packet waits in the FIFO";
+    endcase
+  endfunction
+
+  function automatic longint core_reset_at_ps(input int place);
+    case (place)
+      0: return edge_strobe_ps[0] + core_period_ps / 2;
+      1: return edge_strobe_ps[0] + 100 * core_period_ps;
+      2: return edge_strobe_ps[1] - core_period_ps / 2;
+      3: return edge_strobe_ps[1] + 6 * core_period_ps + core_period_ps / 2;
+      4: return edge_strobe_ps[1] + 120 * core_period_ps;
+      default: return edge_strobe_ps[1] + 400 * core_period_ps;
+    endcase
+  endfunction
+
+  task automatic window_pass(input int pass);
+    longint offset_ps [LANES];
+    longint after_core;
+    longint event_ps;
+    longint middle_ps;
+    longint release_ps;
+    logic [31:0] events;
+    logic [31:0] core_status;
+    logic [31:0] result_status;
+    logic [31:0] first_events;
+    int kind;
+    int k;
+    int lane;
+    int latest;
+    int searches;
+    int cut;
+    int overrun;
+    int first_packets;
+    int strobes_before;
+    bit closing;
+    bit dropped;
+    bit hold;
+    bit lane_reset;
+    string class_name;
+    string what;
+
+    // the pass
+    for (int n = 0; n < LANES; n++) offset_ps[n] = 0;
+    latest = 0;
+    after_core = EDGE_AFTER_CORE_PS;
+    k = 0;
+    closing = 1'b0;
+    dropped = 1'b0;
+    hold = 1'b0;
+    lane_reset = 1'b0;
+    searches = 0;
+    event_ps = 0;
+    class_name = "";
+    if (case_name == "window_cut") begin
+      kind = PASS_SPREAD;
+      latest = pass;
+      offset_ps[latest] = certain_spread_ps + longint'(pass + 1) * lane_period_ps / 4;
+      after_core = longint'(pass % SKEW_OVER_PHASES) * (core_period_ps / SKEW_OVER_PHASES) + 1500;
+      searches = int'(meta[13][7:0]);
+      dropped = 1'b1;
+      what = $sformatf("window_cut at a spread of %0.3f words, lane %0d latest", real'(offset_ps[latest]) / real'(lane_period_ps), latest);
+    end else if (pass == 0) begin
+      kind = PASS_CALIBRATE;
+      what = "window edges, no event";
+    end else if (pass <= EDGE_OPEN_PASSES + EDGE_CLOSE_PASSES) begin
+      kind = PASS_LANE_RESET;
+      lane_reset = 1'b1;
+      closing = pass > EDGE_OPEN_PASSES;
+      k = closing ? EDGE_CLOSE_FIRST + pass - 1 - EDGE_OPEN_PASSES : EDGE_OPEN_FIRST + pass - 1;
+      lane = (k + 2 * LANES) % LANES;
+      searches = 1;
+      event_ps = (closing ? edge_strobe_ps[1] : edge_strobe_ps[0]) + longint'(k) * core_period_ps - core_period_ps / 2;
+      if (!closing) begin
+        if (k <= -3) class_name = "open, before the window's line event";
+        else if (k == -2) class_name = "open, search from the window's first cycle";
+        else if (k == -1) class_name = "open, search decided in the window's first cycle";
+        else class_name = "open, search inside the window";
+        dropped = k >= -2;
+      end else begin
+        if (k <= -3) class_name = "close, search inside the window";
+        else if (k == -2) class_name = "close, search decided in the window's last cycle";
+        else class_name = "close, search after the window closed";
+        dropped = k <= -3;
+      end
+      what = $sformatf("lane %0d reset %0d cycles from the %s strobe (%s)", lane, k, closing ? "closing" : "opening", class_name);
+    end else if (pass <= EDGE_OPEN_PASSES + EDGE_CLOSE_PASSES + 2) begin
+      kind = PASS_FIFO;
+      hold = 1'b1;
+      lane_reset = pass == EDGE_OPEN_PASSES + EDGE_CLOSE_PASSES + 1;
+      lane = 1;
+      searches = int'(lane_reset);
+      event_ps = edge_strobe_ps[2] + 100 * core_period_ps + core_period_ps / 2;
+      if (lane_reset) what = "next window cut by a lane reset while the first one's packet waits in the FIFO";
+      else what = "next window whole while the first one's packet waits in the FIFO";
+    end else begin
+      kind = PASS_CORE_RESET;
+      k = pass - 1 - EDGE_OPEN_PASSES - EDGE_CLOSE_PASSES - 2;
+      hold = k == EDGE_CORE_RESET_PASSES - 1;
+      event_ps = core_reset_at_ps(k);
+      what = $sformatf("core reset %s", core_reset_place(k));
+    end
+    cut = int'(dropped) + int'(kind == PASS_FIFO && lane_reset);
+    overrun = int'(kind == PASS_FIFO && !lane_reset);
+
+    // start, with the core reset and the case's configuration
+    packet_mode = kind == PASS_CALIBRATE || kind == PASS_SPREAD ? IN_ORDER : BY_BURST;
+    strobe_mode = kind == PASS_CALIBRATE || kind == PASS_SPREAD ? IN_ORDER : FORM_ONLY;
+    ready_hold = 1'b0;
+    burst_seen.delete();
+    first_packets = packets_seen;
+    skew_over_start(offset_ps, latest, after_core);
+    strobe_edge_ps.delete();
+    packet_start_ps.delete();
+    release_ps = 0;
+    strobes_before = 0;
+
+    // the event
+    if (hold) begin
+      @(posedge result_valid);
+      ready_hold = 1'b1;
+    end
+    if (kind == PASS_SPREAD) begin
+      middle_ps = row_launch_ps(marker_rows[searches - 1] + 2 * eb_depth) + 2 * lane_period_ps;
+    end else begin
+      middle_ps = marker_launch_ps[marker_launch_ps.size() - 1] + 2 * lane_period_ps + 100_000;
+    end
+    if (lane_reset) begin
+      wait_until(edge_origin_ps() + event_ps);
+      if (hold && result_valid !== 1'b1) fail($sformatf("%s: result_valid is low", what));
+      lane_rst_n[lane] = 1'b0;
+      #(ns(EDGE_LANE_RESET_PS));
+      lane_rst_n[lane] = 1'b1;
+    end
+    if (kind == PASS_FIFO) begin
+      wait_until(edge_origin_ps() + edge_strobe_ps[3] + 2_000_000);
+      if (result_valid !== 1'b1 || burst_seen.exists(0)) fail($sformatf("%s: the packet left the FIFO while result_ready was low", what));
+      ready_hold = 1'b0;
+    end
+    if (kind == PASS_CORE_RESET) begin
+      wait_until(edge_origin_ps() + event_ps);
+      if (hold && result_valid !== 1'b1) fail($sformatf("%s: result_valid is low", what));
+      core_rst_n = 1'b0;
+      #(ns(EDGE_CORE_RESET_PS));
+      core_rst_n = 1'b1;
+      release_ps = now_ps();
+      ready_hold = 1'b0;
+      next_packet = 0;
+      strobes_before = strobe_edge_ps.size();
+      burst_seen.delete();
+      middle_ps = now_ps();
+    end
+
+    // counts in the middle: after the lines at the spread, after a core
+    // reset, or else before the idle words' tag errors
+    wait_until(middle_ps);
+    apb_read(EVENTS, first_events);
+    core_read_retry(CORE_STATUS, core_status);
+    core_read_retry(RESULT_STATUS, result_status);
+    if (kind == PASS_SPREAD) begin
+      if (first_events[8:4] != 5'd0 || first_events[3:0] == 4'h0 || int'(core_status[15:8]) != searches) begin
+        fail($sformatf("%s: EVENTS %03x and search count %0d after %0d lines, where every lock attempt must overflow",
+                       what, first_events & 32'h1ff, core_status[15:8], searches));
+      end
+      skew_over_together(offset_ps, latest);
+    end else if (kind == PASS_CORE_RESET) begin
+      if (result_status != 32'h0 || core_status[15:8] != 8'd0) begin
+        fail($sformatf("%s: RESULT_STATUS %08x and CORE_STATUS %08x after the reset, every count zero expected", what,
+                       result_status, core_status));
+      end
+    end else if ((first_events & 32'h1ff) != 32'h0 || core_status[1:0] != 2'd2 || int'(core_status[15:8]) != searches) begin
+      fail($sformatf("%s: EVENTS %03x and CORE_STATUS %08x, expected no flag and locked after %0d searches", what,
+                     first_events & 32'h1ff, core_status, searches));
+    end
+
+    // after the stream
+    wait_results(3_000_000);
+    apb_read(EVENTS, events);
+    report_events(events, 32'h0f0 | (kind == PASS_SPREAD ? first_events : 32'h0), what);
+    core_read_retry(CORE_STATUS, core_status);
+    core_read_retry(RESULT_STATUS, result_status);
+    if (core_status[1:0] != 2'd2 || int'(core_status[15:8]) != searches) begin
+      fail($sformatf("%s: CORE_STATUS %08x after the stream, expected locked after %0d searches", what, core_status, searches));
+    end
+    if (int'(result_status[31:27]) != cut || int'(result_status[15:0]) != overrun
+        || int'(result_status[23:16]) != burst_seen.num() + cut + overrun) begin
+      fail($sformatf("%s: RESULT_STATUS %08x (cut count %0d, overrun count %0d, window count %0d) with %0d packets sent, expected cut count %0d and overrun count %0d",
+                     what, result_status, result_status[31:27], result_status[15:0], result_status[23:16], burst_seen.num(),
+                     cut, overrun));
+    end
+
+    // the packets and strobes of each kind
+    case (kind)
+      PASS_CALIBRATE: begin
+        if (strobe_edge_ps.size() != strobe_count || strobe_count < 4 || burst_seen.num() != packet_count) begin
+          fail($sformatf("%s: %0d strobes and %0d packets, the model has %0d and %0d", what, strobe_edge_ps.size(),
+                         burst_seen.num(), strobe_count, packet_count));
+        end
+        edge_strobe_ps.delete();
+        foreach (strobe_edge_ps[i]) edge_strobe_ps.push_back(strobe_edge_ps[i] - edge_origin_ps());
+        $display("window edges: with no event, strobes at %0.3f, %0.3f, %0.3f and %0.3f us after the first marker; the first window's cycles from %0.3f to %0.3f us",
+                 ns(edge_strobe_ps[0]) / 1000.0, ns(edge_strobe_ps[1]) / 1000.0, ns(edge_strobe_ps[2]) / 1000.0,
+                 ns(edge_strobe_ps[3]) / 1000.0, ns(edge_strobe_ps[0]) / 1000.0, ns(edge_strobe_ps[1] - core_period_ps) / 1000.0);
+      end
+      PASS_SPREAD: begin
+        if (packets_seen - first_packets != packet_count || burst_seen.exists(0)) begin
+          fail($sformatf("%s: %0d packets, where the model has %0d and none of burst 0", what, packets_seen - first_packets,
+                         packet_count));
+        end
+        $display("%s, write edge %0d ps after a core edge: EVENTS %03x and %0d searches in %0d lines; burst 0 cut and not sent, cut count 1, overrun count 0; burst %0d and %0d strobes as the model",
+                 what, after_core, first_events & 32'h1ff, searches, searches, last_burst, strobes_seen);
+      end
+      PASS_LANE_RESET: begin
+        if (!closing && strobe_at(edge_strobe_ps[0]) != (k >= -2)) begin
+          if (k >= -2) fail($sformatf("%s: the window's strobe is missing", what));
+          else fail($sformatf("%s: the window opened although the search came before its line event", what));
+        end
+        if (closing && k >= -2 && !strobe_at(edge_strobe_ps[1])) fail($sformatf("%s: no strobe on the closing line", what));
+        if (burst_seen.exists(0) == dropped) begin
+          if (dropped) fail($sformatf("%s: burst 0 was sent from a cut window", what));
+          else fail($sformatf("%s: burst 0 was not sent", what));
+        end
+        if (!burst_seen.exists(1)) fail($sformatf("%s: the next whole window, burst 1, sent no packet", what));
+        pass_classes[class_name] = pass_classes.exists(class_name) ? pass_classes[class_name] + 1 : 1;
+        if (dropped) $display("window edges: %s: burst 0 dropped, cut count 1, burst 1 as the model", what);
+        else $display("window edges: %s: burst 0 sent whole, cut count 0, burst 1 as the model", what);
+      end
+      PASS_FIFO: begin
+        if (!burst_seen.exists(0) || burst_seen.exists(1) || !burst_seen.exists(2)) begin
+          fail($sformatf("%s: bursts 0, 1 and 2 sent %0d %0d %0d, expected 1 0 1", what, burst_seen.exists(0),
+                         burst_seen.exists(1), burst_seen.exists(2)));
+        end
+        if (lane_reset) $display("window edges: %s: burst 0 sent whole once result_ready rose, burst 1 dropped with cut count 1 and overrun count 0, burst 2 as the model", what);
+        else $display("window edges: %s: burst 0 sent whole once result_ready rose, burst 1 dropped with overrun count 1 and cut count 0, burst 2 as the model", what);
+      end
+      default: begin
+        if (strobe_edge_ps.size() < strobes_before + 2 || !burst_seen.exists(0)) begin
+          fail($sformatf("%s: no whole window after the reset", what));
+        end
+        foreach (packet_start_ps[i]) begin
+          if (packet_start_ps[i] > release_ps - EDGE_CORE_RESET_PS && packet_start_ps[i] < strobe_edge_ps[strobes_before + 1]) begin
+            fail($sformatf("%s: a packet started at %0.3f us, before the first window after the reset closed", what,
+                           ns(packet_start_ps[i]) / 1000.0));
+          end
+        end
+        $display("window edges: %s: every count zero after it, no packet until the next window closed, burst 0 as the model", what);
+      end
+    endcase
+  endtask
+
+  task automatic run_windows();
+    string name;
+    name = test_name == "skew_over" ? "window_cut" : "window_edges";
+    certain_spread_ps = longint'(meta[15]);
+    switch_case(name);
+    pass_classes.delete();
+    if (name == "window_cut") begin
+      if (!meta[13][8] || meta[13][7:0] == 8'd0 || longint'(meta[15]) != certain_spread_ps || packet_count != 1) begin
+        fail($sformatf("the window_cut case gives meta[13] %03x, meta[15] %0d and %0d packets", meta[13], meta[15], packet_count));
+      end
+      pass_limit = LANES;
+    end else begin
+      pass_limit = 1 + EDGE_OPEN_PASSES + EDGE_CLOSE_PASSES + 2 + EDGE_CORE_RESET_PASSES;
+    end
+    for (int pass = 0; pass < pass_limit; pass++) window_pass(pass);
+    if (name == "window_cut") begin
+      $display("window_cut: %0d passes from the certain-overflow spread on, each with its first window cut and not sent (DR-15)",
+               pass_limit);
+    end else begin
+      foreach (pass_classes[class_name]) $display("window edges: %0d passes %s", pass_classes[class_name], class_name);
+      if (pass_classes.size() != 7) fail($sformatf("window edges: the lane resets reached %0d of 7 classes", pass_classes.size()));
+    end
+  endtask
+
   task automatic run_window_end();
     random_phases();
     power_on_reset();
@@ -1417,6 +1783,7 @@
     plan_lanes(now_ps() + 500_000);
     start_lanes(400_000_000);
     wait_results(5_000_000);
+    check_result_status(0, 0, window_count, "window_end");
   endtask
 
   // scan capture set-up, test_mode = 1 with scan_en = 0, for a whole stream:
@@ -1508,6 +1875,7 @@
     if (int'(status[15:0]) != missing) begin
       fail($sformatf("RESULT_STATUS.overrun is %0d, %0d bursts are missing", status[15:0], missing));
     end
+    if (status[31:27] != 5'd0) fail($sformatf("RESULT_STATUS cut count %0d with no deskew search", status[31:27]));
   endtask
 
   // a register that lives in the pclk domain answers in its first access cycle
@@ -1558,7 +1926,7 @@
     read_core_status(status);
     check_lane_levels(status, 4'b0000, what);
     if (status[1:0] != 2'd0 || status[31:8] != 24'h0) fail($sformatf("%s: CORE_STATUS reads %08x", what, status));
-    apb_expect(RESULT_STATUS, 32'h07ff_ffff, 32'h0, what);
+    apb_expect(RESULT_STATUS, 32'hffff_ffff, 32'h0, what);
     apb_expect(LOOP_STATUS, 32'h000f_ffff, 32'h100 << 8, what);
   endtask
 
@@ -2494,6 +2862,7 @@
   initial begin : main
     configure();
     build_register_map();
+    case_name = test_name;
     load_case();
     case (test_name)
       "workload": run_workload();
@@ -2510,6 +2879,7 @@
       "errors": run_errors();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if (test_name == "skew_over" || test_name == "window_end") run_windows();
     if (!failed) begin
       $display("%s: %0d packets, %0d strobes, finished at %0.1f us", test_name, packets_seen, strobes_seen,
                $realtime / 1000.0);
