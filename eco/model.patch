--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -20,7 +20,7 @@
 HOP_FREQ = [((3 + 5 * i) << 20) // 80 + 0x0123 * (i + 1) for i in range(8)]
 
 CASES = ("workload", "capacity", "skew", "skew_over", "window_end", "backpressure", "apb", "errors", "resets",
-         "realign", "skew_sweep", "test_mode")
+         "realign", "skew_sweep", "test_mode", "window_cut", "window_edges")
 
 
 def configuration(learn=False, slot=False, hop=False, leak_shift=4, frame_lines=FRAME_LINES,
@@ -160,16 +160,16 @@
     return lanes, template, lines
 
 
-def check_structure(name, core, lines, short_lines=False):
+def check_structure(name, core, lines, short_lines=False, rows=True):
     problems = []
     if core.window is not None:
         problems.append("a window is still open at the end of the stream")
     for window in core.windows:
-        if not window["complete"]:
+        if not window["complete"] and not window["cut"]:
             problems.append("burst %d misses a channel" % window["burst"])
 
     # accumulators and template words are read back after their last update
-    trace = core.trace
+    trace = core.trace if rows else []
     last_seen = {}
     for row, (channel, phase_bin, burst, _) in enumerate(trace):
         if row and trace[row - 1][:2] == (channel, phase_bin) and not (short_lines and burst is None):
@@ -187,6 +187,8 @@
         starts.append(position)
         position += length
     for window in core.windows:
+        if window["cut"]:
+            continue
         close = window["last_row"] + 1
         if close in starts:
             index = starts.index(close)
@@ -204,12 +206,24 @@
 
 
 def write_case(root, name, lanes, registers, template, lines, eb_depth, period_ps=NOMINAL_PERIOD_PS, read_back=False,
-               short_lines=False, skew_attempts=0):
-    core = model.run_model(lanes, template, registers, eb_depth=eb_depth, trace=True)
-    check_structure(name, core, lines, short_lines)
+               short_lines=False, skew_attempts=0, cut_attempts=0):
+    # a case cut at certain overflow is written for its lock-first outcomes
+    outcomes = ()
+    lag = None
+    if cut_attempts:
+        lag, outcomes = model.lock_first_patterns(eb_depth, cut_attempts)[0]
+    core = model.run_model(lanes, template, registers, eb_depth=eb_depth, trace=True, outcomes=outcomes, lag=lag)
+    check_structure(name, core, lines, short_lines, rows=not cut_attempts)
+
+    # rows on either side of a search are a line apart in time, so the row
+    # rules hold the aligned stream
+    if cut_attempts:
+        check_structure(name, model.run_model(lanes, template, registers, eb_depth=eb_depth, trace=True), lines,
+                        short_lines)
 
     # the bench sends idle words after the stream, which must change nothing
-    tail = model.run_model(lanes, template, registers, eb_depth=eb_depth, idle_words=IDLE_CHECK_WORDS)
+    tail = model.run_model(lanes, template, registers, eb_depth=eb_depth, idle_words=IDLE_CHECK_WORDS,
+                           outcomes=outcomes, lag=lag)
     if (tail.template, tail.packets, tail.strobes) != (core.template, core.packets, core.strobes):
         raise RuntimeError("%s: idle words after the stream change the expected results" % name)
 
@@ -223,6 +237,12 @@
         if outcomes != (core.packets, core.strobes, core.template):
             raise RuntimeError("%s: the outcomes beyond the skew rule differ from the aligned run" % name)
         meta += [skew_attempts, round(1000 * model.skew_limit_ns(eb_depth)), round(1000 * model.certain_overflow_ns(eb_depth))]
+    elif cut_attempts:
+        outcomes = model.check_lock_first(lanes, template, registers, eb_depth, cut_attempts)
+        if outcomes != (core.packets, core.strobes, core.template):
+            raise RuntimeError("%s: the lock-first outcomes at certain overflow differ" % name)
+        meta += [model.LOCK_FIRST | cut_attempts, round(1000 * model.skew_limit_ns(eb_depth)),
+                 round(1000 * model.certain_overflow_ns(eb_depth))]
     else:
         meta += [0, 0, 0]
 
@@ -414,6 +434,51 @@
     return core
 
 
+# design review row DR-15: the skew_over kind of stream in frames of two
+# lines, whose first four lines, the second window line included, meet a
+# spread from the certain-overflow spread on. Every lock attempt there
+# overflows, so the first window is cut by new searches and dropped; the
+# testbench then brings the lanes together, and the next window is whole.
+CUT_ATTEMPTS = 4
+
+
+def case_window_cut(root, eb_depth):
+    registers = configuration(slot=True, hop=True, frame_lines=2, slot_lead=1, slot_lines=2)
+    lanes, template, lines = scene_case(115, 4, [2, 2, 2, 2], registers, eb_depth, pre_lines=1, post_lines=0,
+                                        frame_lines=2)
+    core = write_case(root, "window_cut", lanes, registers, template, lines, eb_depth, cut_attempts=CUT_ATTEMPTS)
+    cut = [window["cut"] for window in core.windows]
+    if cut != [True, False] or len(core.packets) != 1 or core.deskew.search_count != CUT_ATTEMPTS:
+        raise RuntimeError("window_cut: windows cut %s, %d packets, search count %d" % (
+            cut, len(core.packets), core.deskew.search_count))
+    return core
+
+
+# windows of two lines in frames of two, so that the line that closes a
+# window also gives a strobe, which opens nothing. Every line carries the same
+# samples, and learning is off with a fixed hop, so a whole window gives the
+# packet of its burst number wherever it lies: the testbench cuts windows
+# with lane resets and core resets at swept cycles, which can move later
+# windows by a line.
+def case_window_edges(root, eb_depth):
+    rng = random.Random(116)
+    registers = configuration(slot=True, hop=False, hop_fixed=3, frame_lines=2, slot_lead=1, slot_lines=2)
+    lines = layout(6, pre_lines=1, post_lines=0, frame_lines=2)
+    pattern = display_pattern(rng)
+    template = template_from(pattern, rng, 20)
+
+    def sample(lane, row, channel, phase_bin):
+        index = model.CHANNELS * phase_bin + channel
+        return clamp12(pattern[lane][channel][phase_bin] + tone(120 + 40 * lane, HOP_FREQ[3], index))
+
+    lanes = lane_streams(rng, lines, [1, 1, 1, 1], sample)
+    core = write_case(root, "window_edges", lanes, registers, template, lines, eb_depth)
+    if len(core.packets) != 3 or len(core.strobes) != 6 or any(packet[1:65] != core.packets[0][1:65] for packet in core.packets):
+        raise RuntimeError("window_edges: %d packets, %d strobes, or pen magnitudes that differ between packets" % (
+            len(core.packets), len(core.strobes)))
+    return core
+
+
 def steady_case(root, name, seed, eb_depth):
     rng = random.Random(seed)
     registers = configuration()
@@ -449,6 +514,8 @@
         "realign": case_realign,
         "skew_sweep": case_skew_sweep,
         "test_mode": case_test_mode,
+        "window_cut": case_window_cut,
+        "window_edges": case_window_edges,
     }
     for name in arguments.cases:
         if name not in builders:
--- a/model/pdr_model.py
+++ b/model/pdr_model.py
@@ -346,6 +346,8 @@
 
         self.window = None
         self.window_count = 0
+        self.cut_count = 0
+        self.searches_seen = 0
         self.bank = 0
         self.banks = [[[[None] * CHANNELS for _ in range(FREQUENCIES)] for _ in range(LANES)] for _ in range(2)]
         self.hop_sel = 0
@@ -417,11 +419,30 @@
                 "rows": 0,
                 "first_row": self.row_index,
                 "touched": set(),
+                "cut": False,
             }
 
     def close_window(self):
         window = self.window
         self.window = None
+        record = {
+            "burst": window["burst"],
+            "hop_sel": window["hop_sel"],
+            "first_row": window["first_row"],
+            "last_row": self.row_index - 1,
+            "rows": window["rows"],
+            "complete": len(window["touched"]) == CHANNELS,
+            "cut": window["cut"],
+        }
+        self.windows.append(record)
+        self.window_count = (self.window_count + 1) & 0xFF
+
+        # a window cut by a deskew search is dropped whole at the end of its
+        # drain count: no packet, no bank swap and no noise records
+        if window["cut"]:
+            self.cut_count = (self.cut_count + 1) & 0x1F
+            return
+
         bank = self.banks[self.bank]
         self.bank ^= 1
 
@@ -445,15 +466,6 @@
 
         self.packets.append(words)
         self.pending_records = [(window["scan"][0], totals[0]), (window["scan"][1], totals[1])]
-        self.windows.append({
-            "burst": window["burst"],
-            "hop_sel": window["hop_sel"],
-            "first_row": window["first_row"],
-            "last_row": self.row_index - 1,
-            "rows": window["rows"],
-            "complete": len(window["touched"]) == CHANNELS,
-        })
-        self.window_count = (self.window_count + 1) & 0xFF
 
     # row pipeline
     def row(self, row):
@@ -468,6 +480,13 @@
         # first line marker of lane 0, also where searches skipped rows
         self.stream_row = row.index
 
+        # a search entered since the last row, while a window is open, cuts
+        # it; one entered after the row that closed a window does not
+        if self.deskew is not None:
+            if self.deskew.search_count != self.searches_seen and self.window is not None:
+                self.window["cut"] = True
+            self.searches_seen = self.deskew.search_count
+
         if row.line:
             self.word_index = 0
             self.line_event(row.frame)
@@ -527,7 +546,7 @@
         return state | ((self.deskew.search_count & 0xFF) << 8) | (self.frame_count << 16)
 
     def result_status(self):
-        return (self.window_count << 16) | (self.hop_sel << 24)
+        return (self.window_count << 16) | (self.hop_sel << 24) | (self.cut_count << 27)
 
 
 def run_model(lanes, template, registers, eb_depth=16, trace=False, idle_words=0, outcomes=(), lag=None):
@@ -586,6 +605,40 @@
     return reference
 
 
+# meta[13] bit 8: the case's lock attempts beyond the skew rule are made from
+# the certain-overflow spread on, each locking before its overflow, as
+# zero-delay simulation gives below about EB_DEPTH lane cycles
+LOCK_FIRST = 0x100
+
+
+def lock_first_patterns(eb_depth, attempts):
+    """Outcomes of the first attempts lock attempts at the certain-overflow
+    spread in which every attempt locks and overflows after 1 to EB_DEPTH - 1
+    rows: every count alike, and the counts staggered."""
+    lag = certain_overflow_ns(eb_depth) / LANE_PERIOD_NS
+    patterns = [(lag, (k,) * attempts) for k in range(1, eb_depth)]
+    patterns += [(lag, tuple((k + j) % (eb_depth - 1) + 1 for j in range(attempts))) for k in range(eb_depth - 1)]
+    return patterns
+
+
+def check_lock_first(lanes, template, registers, eb_depth, attempts):
+    """Runs the model for every lock-first outcome of the first attempts lock
+    attempts and returns the packets, strobes and final template, which must
+    be the same for all of them; raises ValueError where they differ."""
+    reference = None
+    for lag, outcomes in lock_first_patterns(eb_depth, attempts):
+        core = run_model(lanes, template, registers, eb_depth=eb_depth, outcomes=outcomes, lag=lag)
+        if core.deskew.attempts < len(outcomes):
+            raise ValueError("the stream ends before lock attempt %d" % len(outcomes))
+        results = (core.packets, core.strobes, core.template)
+        if reference is None:
+            reference = results
+        elif results != reference:
+            what = [name for name, a, b in zip(("packets", "strobes", "template"), results, reference) if a != b]
+            raise ValueError("outcomes %s change the %s" % (outcomes, " and ".join(what)))
+    return reference
+
+
 def read_hex(path):
     with open(path) as handle:
         return [int(line, 16) for line in handle.read().split()]
@@ -606,7 +659,13 @@
     problems = []
     if len(lanes[0]) != meta[0]:
         problems.append("lanes.hex has %d words, meta says %d" % (len(lanes[0]), meta[0]))
-    core = run_model(lanes, template, registers, eb_depth=meta[9])
+    attempts = meta[13] & 0xFF
+    lock_first = bool(meta[13] & LOCK_FIRST)
+    if lock_first:
+        lag, outcomes = lock_first_patterns(meta[9], attempts)[0]
+        core = run_model(lanes, template, registers, eb_depth=meta[9], outcomes=outcomes, lag=lag)
+    else:
+        core = run_model(lanes, template, registers, eb_depth=meta[9])
     locks = list(core.deskew.locks[0] if core.deskew.locks else core.deskew.first_markers or ())
     summary = {
         "rows": core.row_index,
@@ -615,6 +674,7 @@
         "packets": len(core.packets),
         "strobes": len(core.strobes),
         "frames": core.frame_count,
+        "cut": core.cut_count,
         "period": core.period,
         "hop_sel": core.hop_sel,
     }
@@ -635,13 +695,17 @@
         problems.append("final template differs from the model")
 
     # a case run beyond the skew rule for its first meta[13] lock attempts
-    # expects the same results from every outcome that the rule allows
-    if meta[13]:
+    # expects the same results from every outcome that the rule allows, or
+    # from every lock-first outcome at certain overflow
+    if attempts:
         if meta[14:16] != [round(1000 * skew_limit_ns(meta[9])), round(1000 * certain_overflow_ns(meta[9]))]:
             problems.append("skew limits %s ps, the rule gives %d and %d" % (
                 meta[14:16], round(1000 * skew_limit_ns(meta[9])), round(1000 * certain_overflow_ns(meta[9]))))
         try:
-            results = check_outcomes(lanes, template, registers, meta[9], meta[13])
+            if lock_first:
+                results = check_lock_first(lanes, template, registers, meta[9], attempts)
+            else:
+                results = check_outcomes(lanes, template, registers, meta[9], attempts)
             if results != (core.packets, core.strobes, core.template):
                 problems.append("the outcomes beyond the skew rule differ from the aligned run")
         except ValueError as error:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,7 +9,7 @@
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 CASE_NAMES = ("workload", "capacity", "skew", "skew_over", "window_end", "backpressure", "apb", "errors", "resets",
-              "realign", "skew_sweep")
+              "realign", "skew_sweep", "window_cut", "window_edges")
 
 # quarter-wave table as the specification lists it
 LISTED_TABLE = (13, 38, 63, 87, 112, 136, 160, 184, 207, 230, 252, 273, 294, 314, 334, 352,
@@ -362,6 +362,66 @@
     assert model.magnitude(0, 0) == 0
 
 
+# windows cut by a deskew search (design review row DR-15)
+def cut_stream(lost_row=None):
+    sample = lambda lane, row, channel: 500 + 40 * channel + 100 * lane
+    lanes = steady_lanes(frames_of(4) + [(64, True)], sample=sample)
+    if lost_row is not None:
+        del lanes[2][lost_row]
+    return model.run_model(lanes, zero_template(), slot_registers(lines=2))
+
+
+def test_search_inside_window_drops_its_packet():
+    whole = cut_stream()
+    assert [window["first_row"] for window in whole.windows] == [256, 640, 1024, 1408]
+    assert [packet[0] >> 20 & 0xFF for packet in whole.packets] == [0, 1, 2, 3] and whole.cut_count == 0
+
+    # a word lost in the first window line shows at the second line's marker,
+    # and one lost in the last line at the closing marker, before its event
+    for lost_row in (640 + 20, 704 + 20):
+        core = cut_stream(lost_row)
+        assert core.deskew.alignment_errors == 1 and core.deskew.search_count == 1
+        assert [window["cut"] for window in core.windows] == [False, True, False, False]
+        assert [packet[0] >> 20 & 0xFF for packet in core.packets] == [0, 2, 3]
+        assert core.packets == [whole.packets[0], whole.packets[2], whole.packets[3]]
+        assert core.cut_count == 1 and core.window_count == 4
+        assert core.result_status() == (1 << 27) | (4 << 16)
+        assert core.strobes == whole.strobes
+
+
+def test_search_after_window_close_keeps_its_packet():
+    whole = cut_stream()
+    core = cut_stream(768 + 20)
+    assert core.deskew.alignment_errors == 1 and core.cut_count == 0
+    assert core.packets == whole.packets and core.result_status() == 4 << 16
+
+
+def test_cut_window_keeps_bank_and_records():
+    core = model.Core(model.Config({model.ADDRESS_CTRL: 6}), zero_template())
+    core.records = [9, 5, 7, 5, 5, 8, 9, 9]
+    for _ in range(33):
+        core.strobe(False)
+        core.window["cut"] = True
+        core.close_window()
+    assert core.packets == [] and core.pending_records == [] and core.bank == 0
+    assert core.cut_count == 1 and core.window_count == 33 and len(core.windows) == 33
+    assert core.result_status() >> 27 == 1
+
+
+# a window cut at certain overflow gives the same results for every
+# lock-first outcome; an outcome that loses a line event is not one of them
+def test_lock_first_outcomes_at_certain_overflow():
+    registers = slot_registers(frame_lines=2, lead=1, lines=2, hop=True)
+    sample = lambda lane, row, channel: (row * 37 + lane * 101) % 4096
+    lanes = steady_lanes([(64, False)] + frames_of(4, frame_lines=2), sample=sample)
+    packets, strobes, _ = model.check_lock_first(lanes, zero_template(), registers, 8, 4)
+    assert [packet[0] >> 20 & 0xFF for packet in packets] == [1] and len(strobes) == 4
+    assert all(0 not in outcomes for _, outcomes in model.lock_first_patterns(8, 4))
+    lost = model.run_model(lanes, zero_template(), registers, eb_depth=8, outcomes=(1, 0, 1, 1),
+                           lag=model.certain_overflow_ns(8) / model.LANE_PERIOD_NS)
+    assert lost.strobes != strobes
+
+
 # hop control
 def test_hop_choice_takes_lowest_record_and_index():
     core = model.Core(model.Config({model.ADDRESS_CTRL: 6}), zero_template())
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -60,11 +60,14 @@
        the end (0 or 2048)
 12     number of windows (bursts) that the model closes
 13     lock attempts that the testbench makes at a spread beyond the skew
-       rule before it brings the lanes together (``skew_over``; else zero)
+       rule before it brings the lanes together, in bits 7:0 (``skew_over``
+       and ``window_cut``; else zero); bit 8 set means that the attempts are
+       made from the certain-overflow spread on, each locking before its
+       overflow (``window_cut``)
 14     spread in ps from which the skew rule no longer promises aligned rows,
-       (EB_DEPTH - 5) lane cycles (``skew_over``; else zero)
+       (EB_DEPTH - 5) lane cycles (``skew_over`` and ``window_cut``; else zero)
 15     spread in ps from which the skew rule requires an overflow at every
-       lock attempt (``skew_over``; else zero)
+       lock attempt (``skew_over`` and ``window_cut``; else zero)
 =====  ====================================================================
 
 Streams
@@ -162,6 +165,25 @@
                   read the template word that the row before them updates (at least three such
                   rows, which the generator counts). Packets, strobes and the read-back template
                   are checked.
+``window_cut``    Design review row DR-15. The ``skew_over`` kind of stream in frames of two lines
+                  (FRAME_LINES 2, SLOT_LEAD 1, SLOT_LINES 2, hop_en on, learning off): two
+                  windows, of which the first takes lines 2 and 3. The testbench sends it from
+                  the certain-overflow spread on for the first four lines, so every lock attempt
+                  there overflows and the first window is cut by new searches, and then brings
+                  the lanes together. The expected files hold the model's run in which each of
+                  the four attempts locks and overflows after one row: no packet for burst 0, the
+                  packet of burst 1, four strobes and a cut count of one. The generator and the
+                  model check that every attempt locking before its overflow, after 1 to
+                  EB_DEPTH - 1 rows, gives the same results. An overflow before the lock would
+                  lose a line event and move the strobes; zero-delay simulation locks first at
+                  these spreads (specification, section Skew absorbed by the elastic buffers).
+``window_edges``  Frames of two lines, FRAME_LINES 2, SLOT_LEAD 1, SLOT_LINES 2, hop_en off
+                  with HOP.fixed = 3, learning off: windows on lines 2 and 3, 6 and 7, and 10
+                  and 11, each closed by a line that also gives a strobe (three packets, six
+                  strobes). Every line carries the same samples, so a whole window gives the
+                  packet of its burst number wherever it lies. The testbench sends it once for
+                  each lane reset or core reset that it places at a swept core cycle around a
+                  window's edges.
 ================  ==============================================================================
 
 Template collision case
