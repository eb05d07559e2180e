diff --git a/tb/deskew_tb.sv b/tb/deskew_tb.sv
index 37b255d..25aafd0 100644
--- a/tb/deskew_tb.sv
+++ b/tb/deskew_tb.sv
@@ -15,7 +15,7 @@ module deskew_tb;
   logic        clk;
   logic        rst_n;
   logic [3:0]  lane_empty;
-  logic [63:0] lane_head;
+  logic [67:0] lane_head;
   logic [3:0]  lane_in_reset;
   logic [3:0]  overflow_event;
   logic [3:0]  lane_pop;
@@ -74,6 +74,7 @@ module deskew_tb;
   // elastic buffer heads: a word's sample holds its row number and lane, so
   // that every popped row shows whether its four words belong together
   logic [15:0] words [LANES][MAX_WORDS];
+  bit eligible [LANES][MAX_WORDS];
   int stored;
   int visible [LANES];
   int read_index [LANES];
@@ -83,7 +84,8 @@ module deskew_tb;
 
   for (genvar n = 0; n < LANES; n++) begin : g_lane
     assign lane_empty[n] = read_index[n] >= visible[n];
-    assign lane_head[16*n+:16] = words[n][read_index[n] < MAX_WORDS ? read_index[n] : 0];
+    assign lane_head[17*n+:17] = {eligible[n][read_index[n] < MAX_WORDS ? read_index[n] : 0],
+                                  words[n][read_index[n] < MAX_WORDS ? read_index[n] : 0]};
   end
 
   always @(posedge clk) begin
@@ -92,10 +94,11 @@ module deskew_tb;
     end
   end
 
-  function automatic void add_line(input bit frame, input int rows = LINE_ROWS);
+  function automatic void add_line(input bit frame, input int rows = LINE_ROWS, input bit long = 1'b1);
     for (int k = 0; k < rows; k++) begin
       for (int n = 0; n < LANES; n++) begin
         words[n][stored] = {frame && k == 0, k == 0, 2'(k), 10'(stored), 2'(n)};
+        eligible[n][stored] = long && k == 0;
       end
       line_row[stored] = k == 0;
       frame_row[stored] = frame && k == 0;
@@ -115,6 +118,8 @@ module deskew_tb;
   int frame_pops;
   int rows_popped;
   int last_row;
+  int alignment_errors;
+  bit alignment_expected;
 
   always @(negedge clk) begin
     int row;
@@ -155,7 +160,10 @@ module deskew_tb;
           end
         end
       end
-      if (alignment_error) fail("alignment error");
+      if (alignment_error) begin
+        alignment_errors++;
+        if (!alignment_expected) fail("alignment error");
+      end
     end
   end
 
@@ -180,6 +188,8 @@ module deskew_tb;
     frame_pops = 0;
     rows_popped = 0;
     last_row = -1;
+    alignment_errors = 0;
+    alignment_expected = 1'b0;
     head_row = -1;
     repeat (2) @(negedge clk);
     for (int n = 0; n < LANES; n++) read_index[n] = 0;
@@ -322,6 +332,58 @@ module deskew_tb;
     finish(LINE_ROWS, 2 * LINE_ROWS - 1, 2);
   endtask
 
+  // release 2.1: a search holds a marker only if it is eligible or carries
+  // the frame marker, and held markers agree on the frame bit. A plain line
+  // whose marker is ineligible ('long' 0) or eligible comes first, then a
+  // frame line; lanes 0 and 1 show their words from cycle 'show_early',
+  // lanes 2 and 3 from 'show_late', after skipping the plain line if 'skip'
+  // is set, and lanes 0 and 1 lose its marker if 'lost' is set. No row or
+  // event of the plain line may come, and the lock takes the frame line with
+  // no new search.
+  task automatic eligible_trial(input string name, input bit long, input bit skip, input bit lost, input int show_early,
+                                input int show_late);
+    start(name);
+    add_line(1'b0, LINE_ROWS, long);
+    add_line(1'b1);
+    add_line(1'b0);
+    for (int n = 0; n < 2; n++) words[n][0][14] = !lost;
+    for (int n = 2; n < LANES; n++) read_index[n] = skip ? LINE_ROWS : 0;
+    for (int c = 0; c < SCENARIO_CYCLES; c++) begin
+      if (c == show_early) for (int n = 0; n < 2; n++) visible[n] = stored;
+      if (c == show_late) for (int n = 2; n < LANES; n++) visible[n] = stored;
+      @(negedge clk);
+    end
+    if (events.exists(0)) fail("line-marker event for the plain line's marker");
+    finish(0, LINE_ROWS - 1, 0);
+  endtask
+
+  // release 2.1: in the locked state lane 2's marker of the second line
+  // carries the frame marker and the others' do not. The row stays with an
+  // alignment error, the search pops the other lanes' markers, lane 2 holds
+  // its own until it overflows (R2-1), and the third line locks. The others
+  // show the third line only after that overflow, as frames of at least
+  // L_long words make them.
+  task automatic frame_mismatch_trial(input string name);
+    start(name);
+    add_line(1'b1);
+    add_line(1'b0);
+    add_line(1'b1);
+    add_line(1'b0);
+    words[2][LINE_ROWS][15] = 1'b1;
+    alignment_expected = 1'b1;
+    for (int n = 0; n < LANES; n++) visible[n] = n == 2 ? stored : 2 * LINE_ROWS;
+    for (int c = 0; c < SCENARIO_CYCLES; c++) begin
+      if (c == 130) for (int n = 0; n < LANES; n++) visible[n] = stored;
+      overflow_event[2] = c == 120;
+      if (c == 110 && (state != WAIT || read_index[2] != LINE_ROWS)) fail($sformatf("state %0d with lane 2 at word %0d, expected lane 2 held alone", state, read_index[2]));
+      @(negedge clk);
+    end
+    overflow_event = '0;
+    if (alignment_errors != 1) fail($sformatf("%0d alignment errors, expected one", alignment_errors));
+    if (events.exists(LINE_ROWS)) fail("line-marker event for the misaligned marker row");
+    finish(LINE_ROWS, 2 * LINE_ROWS - 1, 2);
+  endtask
+
   initial begin : main
     rst_n = 1'b0;
     overflow_event = '0;
@@ -349,6 +411,13 @@ module deskew_tb;
     // a marker row that one lane has not shown yet
     late_marker_trial("overflow while lane 3's marker is not yet at its head");
 
+    // eligible markers and the frame bit
+    eligible_trial("ineligible markers passed over", 1'b0, 1'b0, 1'b0, 0, 0);
+    eligible_trial("held markers popped when a frame marker is found", 1'b1, 1'b1, 1'b0, 0, 20);
+    eligible_trial("eligible markers discarded while frame markers are held", 1'b1, 1'b1, 1'b0, 20, 0);
+    eligible_trial("held markers popped when lanes that lost them find the frame marker (DR-24)", 1'b1, 1'b0, 1'b1, 20, 0);
+    frame_mismatch_trial("frame bits that differ on a locked marker row");
+
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
diff --git a/tb/pdr_tb.sv b/tb/pdr_tb.sv
index cb8ac12..7a44eca 100644
--- a/tb/pdr_tb.sv
+++ b/tb/pdr_tb.sv
@@ -2468,6 +2468,8 @@ module pdr_tb;
   // a line marker, so that the search restarts between lines
   task automatic lane_reset_trial(input int lane, input longint hold_ps, input longint phase_ps, inout int search_count);
     logic [31:0] status;
+    logic [31:0] events;
+    int counted;
     longint start_ps;
     longint end_ps;
     int row;
@@ -2486,10 +2488,26 @@ module pdr_tb;
     wait_locked(5_000_000, $sformatf("after the reset of lane %0d", lane));
     read_core_status(status);
     check_lane_levels(status, 4'b0000, $sformatf("after the reset of lane %0d", lane));
-    search_count++;
+
+    // the lane accepts words from the second edge after its reset ends, and
+    // its next marker is eligible only after L_long of them; otherwise the
+    // other lanes hold theirs until they overflow, and the lock comes a line
+    // later after one more search (DR-25)
+    counted = int'((launch_ps(lane, marker_index[lane] + next_marker_row(lane, end_ps)) - end_ps - 3000) / lane_period_ps) - 1;
+    search_count += counted < line_long() ? 2 : 1;
     if (int'(status[15:8]) != search_count) begin
       fail($sformatf("search count %0d after the reset of lane %0d, expected %0d", status[15:8], lane, search_count));
     end
+    if (counted < line_long()) begin
+      apb_read(EVENTS, events);
+      if ((events & 32'h1f0) != 0 || events[3:0] == 4'h0 || events[lane]) begin
+        fail($sformatf("lane %0d reset ending %0d words before its marker: EVENTS %03x, expected overflows of other lanes alone",
+                       lane, counted, events & 32'h1ff));
+      end
+      pclk_write(EVENTS, 32'h1ff, "write one to clear");
+      $display("resets: lane %0d reset ended %0d counted words before its marker: locked a line later with EVENTS %03x, search count %0d",
+               lane, counted, events & 32'h1ff, search_count);
+    end
     pclk_read(EVENTS, 32'h1ff, 32'h0, $sformatf("flags after lane %0d was held in reset for %0.0f ns", lane, ns(hold_ps)));
   endtask
 
@@ -3253,6 +3271,396 @@ module pdr_tb;
     wait_results(2_000_000);
   endtask
 
+  // test=short_lines: eligible line markers (release 2.1, design review rows
+  // DR-23 to DR-26). Every lane sends the same stream, whose samples hold the
+  // line number in bits 11:4 and the word in bits 3:0, and the template learns
+  // with a leak shift of 1 outside any window. The four lanes' words of one
+  // address then stay equal while the rows are aligned, and move about 256
+  // apart for each line that a row mixes. Each pass ends with its stream,
+  // since the lanes send it again only once it is over.
+  localparam int SHORT_ADDRESSES [2] = '{3 << 5, 12 << 5};
+  localparam int SHORT_FRAME_ROW = 128;
+
+  int short_lock_least;
+  int short_lock_most;
+  int short_lock_count;
+
+  function automatic int line_long();
+    return 2 * eb_depth - 5;
+  endfunction
+
+  task automatic short_case(input string name);
+    case_name = name;
+    load_case();
+    find_marker_rows();
+  endtask
+
+  // learning stops, so that the words of all four lanes come from one row
+  task automatic short_rows_aligned(input string what);
+    logic [15:0] word [LANES];
+    pclk_write(CTRL, config_shadow[0] & ~32'h1, "learning off");
+    #500;
+    foreach (SHORT_ADDRESSES[i]) begin
+      for (int n = 0; n < LANES; n++) window_read(n, SHORT_ADDRESSES[i], word[n]);
+      for (int n = 1; n < LANES; n++) begin
+        if (word[n] !== word[0]) begin
+          fail($sformatf("%s: rows mixed two lines, lane %0d's template word of channel %0d reads %04x and lane 0's %04x, %0.2f lines apart",
+                         what, n, SHORT_ADDRESSES[i] >> 5, word[n], word[0],
+                         real'(int'(word[n]) - int'(word[0])) / 256.0));
+        end
+      end
+    end
+    pclk_write(CTRL, config_shadow[0], "learning on");
+  endtask
+
+  // the counts are taken before the stream ends, since the idle words after
+  // it raise tag errors, and judged after the rows, so that a mixed row is
+  // the first fault reported
+  logic [31:0] short_core;
+  logic [31:0] short_events;
+
+  task automatic short_counts();
+    core_read_retry(CORE_STATUS, short_core);
+    apb_read(EVENTS, short_events);
+  endtask
+
+  task automatic short_status(input int searches, input logic [31:0] mask, input logic [31:0] events, input string what);
+    if (short_core[1:0] != 2'd2 || int'(short_core[15:8]) != searches || (short_events & mask) != events) begin
+      fail($sformatf("%s: CORE_STATUS %08x and EVENTS %03x, expected locked after %0d searches and EVENTS %03x under %03x",
+                     what, short_core, short_events & 32'h1ff, searches, events, mask));
+    end
+  endtask
+
+  // polled at the read rate, about a dozen core cycles
+  task automatic short_lock_time(input longint start_ps, output longint lock_ps);
+    logic [31:0] status;
+    forever begin
+      core_read_retry(CORE_STATUS, status);
+      if (status[1:0] == 2'd2) break;
+      if (now_ps() > start_ps + 20_000_000) fail($sformatf("no lock 20 us after the search began (CORE_STATUS %08x)", status));
+    end
+    lock_ps = now_ps();
+  endtask
+
+  function automatic string short_lanes(input int pair [2]);
+    return $sformatf("lanes %0d and %0d", pair[0], pair[1]);
+  endfunction
+
+  // 16-word lines in frames of four. The search starts between the markers of
+  // row 80, after a core reset that ends there or after an overflow of the
+  // early lanes, whose marker words that overflow pops while the late lanes'
+  // clocks stop just before they write theirs. The late lanes then slip back
+  // to the spread once they have written their marker. Only the frame marker
+  // of row 128 can be held.
+  task automatic short_pass(input longint spread_ps, input int pair [2], input bit overflow);
+    longint offset_ps [LANES];
+    longint search_ps;
+    longint lock_ps;
+    longint write_edge;
+    longint stop_ps;
+    logic [31:0] status;
+    int early;
+    int row;
+    int stop_words;
+    int cycles;
+    string what;
+    string cause;
+    for (int n = 0; n < LANES; n++) offset_ps[n] = n == pair[0] || n == pair[1] ? spread_ps : 0;
+    early = 0;
+    while (early == pair[0] || early == pair[1]) early++;
+    row = marker_rows[5];
+    cause = "a core reset";
+    if (overflow) cause = "an overflow";
+    what = $sformatf("16-word lines, spread %0.3f words, %s latest, search after %s", real'(spread_ps) / real'(lane_period_ps),
+                     short_lanes(pair), cause);
+    skew_over_start(offset_ps, pair[1], 300 + longint'($urandom_range(0, 32'(core_period_ps - 600))));
+    if (overflow) begin
+      wait_until(row_launch_ps(0) + 2 * lane_period_ps + 400_000);
+      short_counts();
+      short_status(0, 32'h1ff, 32'h0, {what, ", first lock"});
+      stop_words = eb_depth + 2 - int'(spread_ps / lane_period_ps);
+      stop_ps = longint'(stop_words) * lane_period_ps;
+      write_edge = launch_ps(pair[0], marker_index[pair[0]] + row) + 2 * lane_period_ps;
+      wait_until(write_edge - lane_period_ps / 4);
+      foreach (pair[i]) begin
+        lane_stretch_ps[pair[i]] = stop_ps;
+        lane_phase_ps[pair[i]] = write_edge + stop_ps;
+        lane_start_ps[pair[i]] += stop_ps;
+      end
+      do core_read_retry(CORE_STATUS, status); while (status[1:0] == 2'd2 && now_ps() < write_edge + stop_ps);
+      search_ps = now_ps();
+      wait_until(write_edge + stop_ps + 2 * lane_period_ps - lane_period_ps / 4);
+      foreach (pair[i]) begin
+        lane_slip[pair[i]] = 2 * stop_words;
+        lane_advance[pair[i]] += stop_words;
+      end
+    end else begin
+      core_rst_n = 1'b0;
+      search_ps = launch_ps(early, marker_index[early] + row) - 5000;
+      wait_until(search_ps);
+      core_rst_n = 1'b1;
+      #300;
+      pclk_write(CTRL, config_shadow[0], "configuration");
+    end
+    short_lock_time(search_ps, lock_ps);
+    cycles = int'((lock_ps - search_ps) / core_period_ps);
+    wait_until(row_launch_ps(marker_rows[marker_rows.size() - 2]));
+    short_counts();
+    short_rows_aligned(what);
+    short_status(int'(overflow), overflow ? 32'h1f0 | 32'(1 << pair[0] | 1 << pair[1]) : 32'h1ff, 32'h0, what);
+    if (overflow && short_events[3:0] == 4'h0) fail($sformatf("%s: no overflow flagged", what));
+    if (lock_ps < row_launch_ps(SHORT_FRAME_ROW)) fail($sformatf("%s: locked before the frame marker of row %0d", what, SHORT_FRAME_ROW));
+    if (cycles < short_lock_least) short_lock_least = cycles;
+    if (cycles > short_lock_most) short_lock_most = cycles;
+    short_lock_count++;
+    $display("short_lines: %s between the markers of row %0d: locked on row %0d after %0d core cycles, rows aligned",
+             what, row, SHORT_FRAME_ROW, cycles);
+    wait_stream_end();
+    foreach (pair[i]) lane_advance[pair[i]] = 0;
+  endtask
+
+  // DR-24: a 512-word line, a 16-word line with marker E and a 16-word frame
+  // line F. Lanes 0 and 1 launch E at t, lanes 2 and 3 at t + 6 words, and a
+  // lane 0 reset ends at t + 3 words, so that lane 1's E goes while the reset
+  // holds the search. Lanes 2 and 3 hold E, lanes 0 and 1 then find F.
+  task automatic short_frame_pass();
+    longint offset_ps [LANES];
+    longint start_ps;
+    longint lock_ps;
+    logic [31:0] status;
+    int frame_row;
+    short_case("short_frame");
+    offset_ps = '{0, 0, 6 * lane_period_ps, 6 * lane_period_ps};
+    frame_row = marker_rows[2];
+    skew_over_start(offset_ps, 3, 300 + longint'($urandom_range(0, 32'(core_period_ps - 600))));
+    wait_until(row_launch_ps(0) + 2 * lane_period_ps + 400_000);
+    short_counts();
+    short_status(0, 32'h1ff, 32'h0, "DR-24, first lock on the long line");
+    start_ps = launch_ps(0, marker_index[0] + marker_rows[1]);
+    wait_until(start_ps - 20 * lane_period_ps);
+    lane_rst_n[0] = 1'b0;
+    wait_until(start_ps + 3 * lane_period_ps - 3000);
+    lane_rst_n[0] = 1'b1;
+    short_lock_time(now_ps(), lock_ps);
+
+    // F is the first frame marker, and the rows at the heads when lanes 0 and
+    // 1 show it are all line markers while lanes 2 and 3 hold E, which must
+    // raise no event before the lock
+    core_read_retry(CORE_STATUS, status);
+    if (status[31:16] != 16'd1) fail($sformatf("DR-24: frame count %0d at the lock on F, expected 1", status[31:16]));
+    wait_until(row_launch_ps(marker_rows[marker_rows.size() - 2]));
+    short_counts();
+    short_rows_aligned("DR-24, lane 0 reset between E and F");
+    short_status(1, 32'h1ff, 32'h0, "DR-24, lane 0 reset between E and F");
+    if (lock_ps < row_launch_ps(frame_row)) fail($sformatf("DR-24: locked before the frame marker of row %0d", frame_row));
+    $display("short_lines: DR-24, E at row %0d, lanes 2 and 3 6 words late, lane 0 reset ending 3 words after lanes 0 and 1 sent E: locked on F, row %0d, rows aligned",
+             marker_rows[1], frame_row);
+    wait_stream_end();
+  endtask
+
+  // DR-26: lines of L_long - 1 and L_long words in frames of two, lanes 1 and
+  // 2 late by the certain-overflow spread less 2 ns, a search from a core
+  // reset that ends between the markers of line 3. The late lanes' marker of
+  // line 4 is eligible on the longer lines, a lock one line off would lead by
+  // more than the certain-overflow spread, and any row popped must be aligned.
+  // The lanes then come together under a core reset, since a stretched cycle
+  // can see more pops than the pointer synchronizer allows while the deskew
+  // discards, and must lock aligned.
+  task automatic short_long_pass(input string name);
+    longint offset_ps [LANES];
+    longint release_ps;
+    logic [31:0] status;
+    logic [31:0] events;
+    string outcome;
+    short_case(name);
+    offset_ps = '{0, longint'(meta[15]) - 2000, longint'(meta[15]) - 2000, 0};
+    skew_over_start(offset_ps, 2, 300 + longint'($urandom_range(0, 32'(core_period_ps - 600))));
+    core_rst_n = 1'b0;
+    release_ps = launch_ps(0, marker_index[0] + marker_rows[3]) - 5000;
+    wait_until(release_ps);
+    core_rst_n = 1'b1;
+    #300;
+    pclk_write(CTRL, config_shadow[0], "configuration");
+    wait_until(row_launch_ps(marker_rows[8]));
+    short_counts();
+    short_rows_aligned($sformatf("%0d-word lines at %0.3f words", marker_rows[1], real'(offset_ps[1]) / real'(lane_period_ps)));
+    status = short_core;
+    events = short_events;
+    if (events[8:4] != 5'h0 || (events[3:0] != 4'h0) != (status[15:8] != 8'h0)) begin
+      fail($sformatf("%0d-word lines beyond the skew rule: CORE_STATUS %08x and EVENTS %03x", marker_rows[1], status, events & 32'h1ff));
+    end
+    outcome = events[3:0] == 4'h0 ? "aligned lock" : $sformatf("overflow flagged (EVENTS %03x), search count %0d", events & 32'h1ff, status[15:8]);
+    core_rst_n = 1'b0;
+    skew_over_together(offset_ps, 2);
+    core_rst_n = 1'b1;
+    #300;
+    pclk_write(CTRL, config_shadow[0], "configuration");
+    wait_until(row_launch_ps(marker_rows[marker_rows.size() - 2]));
+    short_counts();
+    short_rows_aligned($sformatf("%0d-word lines after the lanes came together", marker_rows[1]));
+    short_status(0, 32'h1f0, 32'h0, $sformatf("%0d-word lines after the lanes came together", marker_rows[1]));
+    $display("short_lines: DR-26, %0d-word lines, lanes 1 and 2 late by %0.3f words, core reset ending between the markers of row %0d: %s, no mixed row; aligned lock once together and reset",
+             marker_rows[1], real'(offset_ps[1]) / real'(lane_period_ps), marker_rows[3], outcome);
+    wait_stream_end();
+  endtask
+
+  // DR-25: 512-word lines, no spread. A lane accepts words from the second
+  // edge after its reset pin rises, so a pin that rises just before edge e
+  // leaves the lane L_long words before a marker launched at e + L_long + 1:
+  // eligible, with release 2.0's outcome. One word less and the others hold
+  // their marker until they overflow, and the lock comes one line later.
+  task automatic short_reset_pass();
+    longint offset_ps [LANES];
+    longint edge_ps;
+    logic [31:0] events;
+    int counted [2];
+    int lanes [2];
+    int searches;
+    short_case("long_reset");
+    offset_ps = '{0, 0, 0, 0};
+    lanes = '{2, 0};
+    counted[0] = line_long();
+    counted[1] = line_long() - 1;
+    skew_over_start(offset_ps, 0, 300 + longint'($urandom_range(0, 32'(core_period_ps - 600))));
+
+    // the flags after the second reset are read later than a pass's usual
+    // tail of words after its last marker, so the whole case is sent
+    stream_words = word_count;
+    wait_until(row_launch_ps(0) + 2 * lane_period_ps + 400_000);
+    short_counts();
+    short_status(0, 32'h1ff, 32'h0, "DR-25, first lock");
+    searches = 0;
+    for (int k = 0; k < 2; k++) begin
+      edge_ps = launch_ps(lanes[k], marker_index[lanes[k]] + marker_rows[k + 1]) - longint'(counted[k] + 1) * lane_period_ps;
+      wait_until(edge_ps - 40 * lane_period_ps);
+      lane_rst_n[lanes[k]] = 1'b0;
+      wait_until(edge_ps - 3000);
+      lane_rst_n[lanes[k]] = 1'b1;
+      searches += k == 0 ? 1 : 2;
+      wait_until(row_launch_ps(marker_rows[k + 1 + k]) + 2 * lane_period_ps + 400_000);
+      short_counts();
+      if (k == 1) short_rows_aligned("DR-25");
+      short_status(searches, 32'h1f0, 32'h0, $sformatf("DR-25, lane %0d reset ending %0d words before a marker", lanes[k], counted[k]));
+      events = short_events;
+      if (k == 0 ? events[3:0] != 4'h0 : events[3:0] == 4'h0 || events[lanes[k]]) begin
+        fail($sformatf("DR-25, lane %0d reset ending %0d words before a marker: EVENTS %03x", lanes[k], counted[k], events & 32'h1ff));
+      end
+      $display("short_lines: DR-25, lane %0d reset ending %0d counted words before the marker of row %0d: locked on row %0d, search count %0d, EVENTS %03x",
+               lanes[k], counted[k], marker_rows[k + 1], marker_rows[k + 1 + k], searches, events & 32'h1ff);
+    end
+    wait_stream_end();
+  endtask
+
+  // the slot loop rule of the specification, over the line counts of the
+  // frame events that it takes with slot_en set
+  function automatic int short_loop_period(input int counts [3]);
+    int period;
+    int prediction;
+    int error;
+    period = int'(config_shadow[2][11:0]) << 8;
+    prediction = (counts[0] << 8) + period;
+    for (int k = 1; k < 3; k++) begin
+      error = int'($signed(24'((counts[k] << 8) - prediction)));
+      period += error >>> config_shadow[4][6:4];
+      if (period < 0) period = 0;
+      if (period > 20'hf_ffff) period = 20'hf_ffff;
+      prediction = int'(24'(prediction + (error >>> config_shadow[4][2:0]) + period));
+    end
+    return period;
+  endfunction
+
+  // The lanes run together, so every marker row of a search reaches the four
+  // heads in one cycle. A lane 2 reset after the frame event of row 64 starts
+  // a search that must raise no event for rows 80 to 112, and the lock on the
+  // frame marker of row 128 then updates the slot loop with one line counted
+  // since row 64. Strobes are not compared, and no window opens.
+  task automatic short_loop_pass();
+    longint offset_ps [LANES];
+    longint start_ps;
+    logic [31:0] saved [2];
+    logic [31:0] period;
+    int strobes_saved;
+    int expected;
+    string what;
+    short_case("short_lines");
+    offset_ps = '{0, 0, 0, 0};
+    saved = '{config_shadow[0], config_shadow[3]};
+    strobes_saved = strobe_mode;
+    config_shadow[0] |= 32'h2;
+    config_shadow[3] &= 32'hff;
+    pclk_write(SLOT, config_shadow[3], "no slot window");
+    strobe_mode = FORM_ONLY;
+    what = "slot loop across a search on 16-word lines, lanes together, lane 2 reset after the frame event of row 64";
+    skew_over_start(offset_ps, 0, 300 + longint'($urandom_range(0, 32'(core_period_ps - 600))));
+    start_ps = launch_ps(2, marker_index[2] + marker_rows[4]);
+    wait_until(start_ps + 5 * lane_period_ps);
+    lane_rst_n[2] = 1'b0;
+    wait_until(start_ps + 11 * lane_period_ps - 3000);
+    lane_rst_n[2] = 1'b1;
+
+    // read well before the frame event of row 192
+    wait_until(row_launch_ps(SHORT_FRAME_ROW) + 2 * lane_period_ps + 400_000);
+    core_read_retry(LOOP_STATUS, period);
+    short_counts();
+    expected = short_loop_period('{1, 5, 6});
+    short_status(1, 32'h1ff, 32'h0, what);
+    if (short_core[31:16] != 16'd3) fail($sformatf("%s: frame count %0d at the lock on row %0d, expected 3", what, short_core[31:16], SHORT_FRAME_ROW));
+    if (int'(period[19:0]) != expected) begin
+      fail($sformatf("%s: LOOP_STATUS reads %05x after the lock on row %0d, the loop rule gives %05x for frame events at line counts 1, 5 and 6",
+                     what, period[19:0], SHORT_FRAME_ROW, expected));
+    end
+    $display("short_lines: %s: locked on row %0d, frame count 3, LOOP_STATUS %05x as the loop rule gives for line counts 1, 5 and 6",
+             what, SHORT_FRAME_ROW, period[19:0]);
+    wait_stream_end();
+    config_shadow[0] = saved[0];
+    config_shadow[3] = saved[1];
+    pclk_write(SLOT, config_shadow[3], "slot configuration");
+    strobe_mode = strobes_saved;
+  endtask
+
+  // +short_pass=N runs pass N alone, for a record of each pass on other RTL.
+  // The sign-off takes twelve runs at most, so the realign run goes on into
+  // this test, which then keeps the clock phases that it was given.
+  task automatic run_short_lines(input bit chained);
+    int pairs [3][2] = '{'{2, 3}, '{0, 2}, '{1, 3}};
+    longint spreads [3];
+    int only;
+    spreads = '{6 * lane_period_ps, 3 * lane_period_ps, longint'(eb_depth - 5) * lane_period_ps - 2000};
+    if (chained) begin
+      short_case("short_lines");
+      packet_mode = IN_ORDER;
+      strobe_mode = IN_ORDER;
+    end else begin
+      random_phases();
+      power_on_reset();
+    end
+    apply_register_writes();
+    foreach (SHORT_ADDRESSES[i]) begin
+      for (int n = 0; n < LANES; n++) window_write_retry(n, SHORT_ADDRESSES[i], 16'h0000);
+    end
+    find_marker_rows();
+    if (marker_rows.size() != 16 || marker_rows[8] != SHORT_FRAME_ROW || !lane_word(0, marker_index[0] + SHORT_FRAME_ROW)[15]
+        || lane_word(0, marker_index[0] + marker_rows[5])[15]) begin
+      fail("the short_lines case does not have 16-word lines with a frame marker on row 128 alone of rows 80 to 128");
+    end
+    short_lock_least = 1 << 30;
+    short_lock_most = 0;
+    short_lock_count = 0;
+    if (!$value$plusargs("short_pass=%d", only)) only = -1;
+    for (int step = 0; step < 6; step++) begin
+      if (only < 0 || only == step) short_pass(spreads[step / 2], pairs[step / 2], step % 2 == 1);
+    end
+    if (only < 0 || only == 6) short_frame_pass();
+    if (only < 0 || only == 7) short_long_pass("lines_26");
+    if (only < 0 || only == 8) short_long_pass("lines_27");
+    if (only < 0 || only == 9) short_reset_pass();
+    if (only < 0 || only == 10) short_loop_pass();
+    if (short_lock_count > 0) begin
+      $display("short_lines: lock time on 16-word lines in frames of 64 words, from the search's start to the first locked read: %0d to %0d core cycles over %0d searches",
+               short_lock_least, short_lock_most, short_lock_count);
+    end
+  endtask
+
   initial begin : main
     configure();
     build_register_map();
@@ -3271,10 +3679,12 @@ module pdr_tb;
       "apb": run_apb();
       "resets": run_resets();
       "errors": run_errors();
+      "short_lines": run_short_lines(1'b0);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (test_name == "skew_over" || test_name == "window_end") run_windows();
     if (test_name == "skew_over") run_marker_overflow();
+    if (test_name == "realign") run_short_lines(1'b1);
     if (!failed) begin
       $display("%s: %0d packets, %0d strobes, finished at %0.1f us", test_name, packets_seen, strobes_seen,
                $realtime / 1000.0);
