--- a/model/pdr_model.py
+++ b/model/pdr_model.py
@@ -212,17 +212,36 @@
     return "either"
 
 
+class MarkerEvent:
+    """The line-marker event of a lock attempt whose overflow came before
+    its first row was popped: the line counts, and no row follows."""
+    __slots__ = ("line", "frame", "index")
+
+    def __init__(self, frame, index):
+        self.line = True
+        self.frame = frame
+        self.index = index
+
+
+# outcome of a lock attempt whose overflow reaches the deskew after the lock,
+# before the marker row is popped (in the first locked cycle, or while the
+# row waits for its slot): the line-marker event stands, once, and the
+# search goes on past the markers
+EVENT_ONLY = "event only"
+
+
 class Deskew:
     """Row-level deskew. A lock attempt is each search that finds a line
     marker on all four lanes. Its outcome is the rule's where the rule fixes
     one, and otherwise is given in outcomes, one entry per attempt from the
-    first: None for a lock that holds, or k for an overflow of the earliest
+    first: None for a lock that holds, k for an overflow of the earliest
     lane after k rows of the attempt were popped (0: before the lock, so no
-    row and no line event). Marker positions s words apart stand for a
-    spread of s to s + 1 lane cycles, since the clock phases are not known.
-    lag, where given, is the spread in lane cycles that the testbench sets by
-    clock timing for the attempts listed in outcomes, on top of the marker
-    positions, and fixes their spread exactly."""
+    row and no line event), or EVENT_ONLY for an overflow after the lock's
+    line event and before its first row. Marker positions s words apart
+    stand for a spread of s to s + 1 lane cycles, since the clock phases are
+    not known. lag, where given, is the spread in lane cycles that the
+    testbench sets by clock timing for the attempts listed in outcomes, on
+    top of the marker positions, and fixes their spread exactly."""
 
     def __init__(self, lanes, eb_depth=16, outcomes=(), lag=None):
         self.lanes = lanes
@@ -273,7 +292,7 @@
         if outcome is not None and widest == "aligned":
             raise ValueError("lock attempt %d: an overflow at a spread of %.3f words, within the skew rule"
                              % (attempt, words))
-        if outcome is not None and not 0 <= outcome < self.eb_depth:
+        if outcome is not None and outcome != EVENT_ONLY and not 0 <= outcome < self.eb_depth:
             raise ValueError("lock attempt %d: %r rows before the overflow" % (attempt, outcome))
         return outcome
 
@@ -290,13 +309,23 @@
             # and the search starts again past the markers; a lane further
             # than EB_DEPTH - 6 words from the latest may hold an older marker
             cut = self.attempt_outcome(markers)
-            if cut is not None:
+
+            # the event comes at the lock edge, ahead of the search that the
+            # overflow starts, which a window sees after the event
+            if cut == EVENT_ONLY:
+                self.locks.append(tuple(markers))
+                yield MarkerEvent(bool(self.lanes[0][markers[0]] & FRAME_MARKER), markers[0] - self.first_markers[0])
+                self.overflows += 1
+                self.search_count += 1
+                positions = [marker + 1 for marker in markers]
+                continue
+            if cut == 0:
                 self.overflows += 1
                 self.search_count += 1
-                if cut == 0:
-                    limit = min(markers) + self.eb_depth - 6
-                    positions = [marker + 1 if marker <= limit else marker for marker in markers]
-                    continue
+                limit = min(markers) + self.eb_depth - 6
+                positions = [marker + 1 if marker <= limit else marker for marker in markers]
+                continue
+            if cut is not None:
                 self.locks.append(tuple(markers))
                 for r in range(cut):
                     current = tuple(marker + r for marker in markers)
@@ -306,6 +335,8 @@
                     if r > 0 and any(word & LINE_MARKER for word in words):
                         break
                     yield Row(words, current, current[0] - self.first_markers[0])
+                self.overflows += 1
+                self.search_count += 1
                 positions = [marker + 1 for marker in markers]
                 continue
 
@@ -487,6 +518,9 @@
                 self.window["cut"] = True
             self.searches_seen = self.deskew.search_count
 
+        if isinstance(row, MarkerEvent):
+            self.line_event(row.frame)
+            return
         if row.line:
             self.word_index = 0
             self.line_event(row.frame)
@@ -568,12 +602,12 @@
     """Every outcome of the first attempts lock attempts that the skew rule
     allows beyond EB_DEPTH - 6 words, each with the lag (lane cycles) at which
     it may happen: a lock that holds at the first attempt, or overflows
-    after 0 to EB_DEPTH - 1 rows at the first attempts and then a lock that
-    holds (free range), or overflows at every attempt (from certain overflow
-    on, and in the free range too)."""
+    after the lock's event alone or after 0 to EB_DEPTH - 1 rows at the
+    first attempts and then a lock that holds (free range), or overflows at
+    every attempt (from certain overflow on, and in the free range too)."""
     free = skew_limit_ns(eb_depth) / LANE_PERIOD_NS
     certain = certain_overflow_ns(eb_depth) / LANE_PERIOD_NS
-    cuts = range(eb_depth)
+    cuts = [EVENT_ONLY] + list(range(eb_depth))
     patterns = [(free, (None,))]
     prefixes = [()]
     for _ in range(attempts):
@@ -613,11 +647,14 @@
 
 def lock_first_patterns(eb_depth, attempts):
     """Outcomes of the first attempts lock attempts at the certain-overflow
-    spread in which every attempt locks and overflows after 1 to EB_DEPTH - 1
-    rows: every count alike, and the counts staggered."""
+    spread in which every attempt locks and overflows after its line event
+    alone or after 1 to EB_DEPTH - 1 rows: every count alike, the counts
+    staggered, and the event alone at every attempt or at every other one."""
     lag = certain_overflow_ns(eb_depth) / LANE_PERIOD_NS
     patterns = [(lag, (k,) * attempts) for k in range(1, eb_depth)]
     patterns += [(lag, tuple((k + j) % (eb_depth - 1) + 1 for j in range(attempts))) for k in range(eb_depth - 1)]
+    patterns.append((lag, (EVENT_ONLY,) * attempts))
+    patterns += [(lag, tuple(EVENT_ONLY if (j + k) % 2 == 0 else j + 1 for j in range(attempts))) for k in range(2)]
     return patterns
 
 
@@ -639,6 +676,42 @@
     return reference
 
 
+# meta[13] bit 9: the first lock attempt beyond the skew rule is made on the
+# stream's first frame-marker row, which starts the slot loop. Every outcome
+# that raises the event of that row gives the case's results. An overflow
+# before the lock loses the frame event, so the loop starts a frame later and
+# the stream, which ends before that frame's strobe, gives no strobe and no
+# packet.
+FRAME_FIRST = 0x200
+
+
+def check_frame_first(lanes, template, registers, eb_depth, attempts):
+    """Runs the model for every allowed outcome of the first attempts lock
+    attempts and returns the packets, strobes and final template of those
+    that raise the first attempt's line event, which must be the same for
+    all of them; raises ValueError where they differ, or where an outcome
+    that loses that event gives a strobe, a packet or another template."""
+    reference = None
+    missed = []
+    for lag, outcomes in outcome_patterns(eb_depth, attempts):
+        core = run_model(lanes, template, registers, eb_depth=eb_depth, outcomes=outcomes, lag=lag)
+        if core.deskew.attempts < len(outcomes):
+            raise ValueError("the stream ends before lock attempt %d" % len(outcomes))
+        results = (core.packets, core.strobes, core.template)
+        if outcomes[0] == 0:
+            missed.append((outcomes, lag, results))
+        elif reference is None:
+            reference = results
+        elif results != reference:
+            what = [name for name, a, b in zip(("packets", "strobes", "template"), results, reference) if a != b]
+            raise ValueError("outcomes %s at a lag of %.3f words change the %s" % (outcomes, lag, " and ".join(what)))
+    for outcomes, lag, (packets, strobes, final) in missed:
+        if packets or strobes or final != reference[2]:
+            raise ValueError("outcomes %s at a lag of %.3f words lose the first frame event and still give %d packets "
+                             "and %d strobes" % (outcomes, lag, len(packets), len(strobes)))
+    return reference
+
+
 def read_hex(path):
     with open(path) as handle:
         return [int(line, 16) for line in handle.read().split()]
@@ -661,6 +734,7 @@
         problems.append("lanes.hex has %d words, meta says %d" % (len(lanes[0]), meta[0]))
     attempts = meta[13] & 0xFF
     lock_first = bool(meta[13] & LOCK_FIRST)
+    frame_first = bool(meta[13] & FRAME_FIRST)
     if lock_first:
         lag, outcomes = lock_first_patterns(meta[9], attempts)[0]
         core = run_model(lanes, template, registers, eb_depth=meta[9], outcomes=outcomes, lag=lag)
@@ -695,8 +769,9 @@
         problems.append("final template differs from the model")
 
     # a case run beyond the skew rule for its first meta[13] lock attempts
-    # expects the same results from every outcome that the rule allows, or
-    # from every lock-first outcome at certain overflow
+    # expects the same results from every outcome that the rule allows, from
+    # every lock-first outcome at certain overflow, or from every outcome
+    # that raises the first frame event
     if attempts:
         if meta[14:16] != [round(1000 * skew_limit_ns(meta[9])), round(1000 * certain_overflow_ns(meta[9]))]:
             problems.append("skew limits %s ps, the rule gives %d and %d" % (
@@ -704,6 +779,8 @@
         try:
             if lock_first:
                 results = check_lock_first(lanes, template, registers, meta[9], attempts)
+            elif frame_first:
+                results = check_frame_first(lanes, template, registers, meta[9], attempts)
             else:
                 results = check_outcomes(lanes, template, registers, meta[9], attempts)
             if results != (core.packets, core.strobes, core.template):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -20,7 +20,7 @@
 HOP_FREQ = [((3 + 5 * i) << 20) // 80 + 0x0123 * (i + 1) for i in range(8)]
 
 CASES = ("workload", "capacity", "skew", "skew_over", "window_end", "backpressure", "apb", "errors", "resets",
-         "realign", "skew_sweep", "test_mode", "window_cut", "window_edges")
+         "realign", "skew_sweep", "test_mode", "window_cut", "window_edges", "marker_overflow")
 
 
 def configuration(learn=False, slot=False, hop=False, leak_shift=4, frame_lines=FRAME_LINES,
@@ -206,7 +206,7 @@
 
 
 def write_case(root, name, lanes, registers, template, lines, eb_depth, period_ps=NOMINAL_PERIOD_PS, read_back=False,
-               short_lines=False, skew_attempts=0, cut_attempts=0):
+               short_lines=False, skew_attempts=0, cut_attempts=0, frame_first=False):
     # a case cut at certain overflow is written for its lock-first outcomes
     outcomes = ()
     lag = None
@@ -233,10 +233,14 @@
     meta += [len(core.packets), eb_depth, period_ps, model.LANES * model.TEMPLATE_WORDS if read_back else 0,
              len(core.windows)]
     if skew_attempts:
-        outcomes = model.check_outcomes(lanes, template, registers, eb_depth, skew_attempts)
+        if frame_first:
+            outcomes = model.check_frame_first(lanes, template, registers, eb_depth, skew_attempts)
+        else:
+            outcomes = model.check_outcomes(lanes, template, registers, eb_depth, skew_attempts)
         if outcomes != (core.packets, core.strobes, core.template):
             raise RuntimeError("%s: the outcomes beyond the skew rule differ from the aligned run" % name)
-        meta += [skew_attempts, round(1000 * model.skew_limit_ns(eb_depth)), round(1000 * model.certain_overflow_ns(eb_depth))]
+        meta += [(model.FRAME_FIRST if frame_first else 0) | skew_attempts, round(1000 * model.skew_limit_ns(eb_depth)),
+                 round(1000 * model.certain_overflow_ns(eb_depth))]
     elif cut_attempts:
         outcomes = model.check_lock_first(lanes, template, registers, eb_depth, cut_attempts)
         if outcomes != (core.packets, core.strobes, core.template):
@@ -479,6 +483,23 @@
     return core
 
 
+# design review row DR-16: the skew_over kind of stream, whose first line,
+# the only one at the spread under test, carries the first frame marker. The
+# slot loop starts on its event, so the strobe and the window of the line
+# before the next frame marker follow from that event alone, and a second
+# event of the row moves them. An overflow before the lock loses the event,
+# and the stream then ends before the loop's first strobe.
+def case_marker_overflow(root, eb_depth):
+    registers = configuration(slot=True, hop=True, frame_lines=3, slot_lead=1, slot_lines=2)
+    lanes, template, lines = scene_case(117, 1, [2, 2, 2, 2], registers, eb_depth, pre_lines=0, frame_lines=3)
+    core = write_case(root, "marker_overflow", lanes, registers, template, lines, eb_depth, skew_attempts=1,
+                      frame_first=True)
+    if len(core.packets) != 1 or len(core.strobes) != 1 or core.frame_count != 2 or not lines[0][1]:
+        raise RuntimeError("marker_overflow: %d packets, %d strobes, %d frames" % (
+            len(core.packets), len(core.strobes), core.frame_count))
+    return core
+
+
 def steady_case(root, name, seed, eb_depth):
     rng = random.Random(seed)
     registers = configuration()
@@ -516,6 +537,7 @@
         "test_mode": case_test_mode,
         "window_cut": case_window_cut,
         "window_edges": case_window_edges,
+        "marker_overflow": case_marker_overflow,
     }
     for name in arguments.cases:
         if name not in builders:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,7 +9,7 @@
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 CASE_NAMES = ("workload", "capacity", "skew", "skew_over", "window_end", "backpressure", "apb", "errors", "resets",
-              "realign", "skew_sweep", "window_cut", "window_edges")
+              "realign", "skew_sweep", "window_cut", "window_edges", "marker_overflow")
 
 # quarter-wave table as the specification lists it
 LISTED_TABLE = (13, 38, 63, 87, 112, 136, 160, 184, 207, 230, 252, 273, 294, 314, 334, 352,
@@ -213,7 +213,7 @@
     good = steady_lanes([(64, False)] * 2 + frames_of(1, frame_lines=4) + [(64, True), (64, False)], sample=sample)
     packets, strobes, _ = model.check_outcomes(good, zero_template(), registers, 8, 2)
     assert len(packets) == 1 and len(strobes) == 1
-    assert len(model.outcome_patterns(8, 2)) == 1 + 8 + 2 * 64
+    assert len(model.outcome_patterns(8, 2)) == 1 + 9 + 2 * 81
     bad = steady_lanes(frames_of(2, frame_lines=4) + [(64, True), (64, False)], sample=sample)
     try:
         model.check_outcomes(bad, zero_template(), registers, 8, 2)
@@ -221,6 +221,74 @@
     except ValueError:
         pass
 
+
+# DR-16: an overflow between the lock and its first row keeps the lock's one
+# line event, pops no row of that attempt and searches on past the markers
+def test_event_only_outcome_counts_its_line_once():
+    lanes = steady_lanes(frames_of(2, frame_lines=2), (0, 0, 0, 5))
+    deskew = model.Deskew(lanes, 8, outcomes=(model.EVENT_ONLY, None))
+    items = list(deskew.rows())
+    assert isinstance(items[0], model.MarkerEvent) and items[0].frame and items[0].index == 0
+    assert [item.index for item in items[1:3]] == [64, 65] and len(items) == 1 + 3 * 64
+    assert deskew.locks == [(0, 0, 0, 5), (64, 64, 64, 69)]
+    assert deskew.overflows == 1 and deskew.search_count == 1
+
+    registers = slot_registers(frame_lines=2, lead=1, lines=1)
+    counts = {}
+    for outcome in (model.EVENT_ONLY, 0, 1):
+        core = model.run_model(steady_lanes(frames_of(2, frame_lines=2)), zero_template(), registers, eb_depth=8,
+                               outcomes=(outcome,), lag=5.0)
+        counts[outcome] = (core.line_count, core.frame_count, core.row_index, core.deskew.search_count)
+    assert counts[model.EVENT_ONLY] == (4, 2, 3 * 64, 1)
+    assert counts[0] == (3, 1, 3 * 64, 1)
+    assert counts[1] == (4, 2, 1 + 3 * 64, 1)
+
+    # the outcome is an overflow, so the rule refuses it within the skew rule
+    within = model.Deskew(steady_lanes(frames_of(2), (0, 0, 0, 2)), 8, outcomes=(model.EVENT_ONLY,))
+    try:
+        list(within.rows())
+        raise AssertionError("an overflow within the skew rule was taken")
+    except ValueError:
+        pass
+
+
+# the event of a lock attempt comes before the search that its overflow
+# starts, so a window that the event opens is cut, with or without rows of
+# the attempt in it
+def test_search_after_attempt_event_cuts_its_window():
+    registers = slot_registers(frame_lines=2, lead=1, lines=1)
+    lanes = steady_lanes(frames_of(3, frame_lines=2))
+    for outcome in (model.EVENT_ONLY, 3):
+        core = model.run_model(lanes, zero_template(), registers, eb_depth=8, outcomes=(model.EVENT_ONLY, outcome),
+                               lag=5.0)
+        assert core.strobes[0][1] == 64 and core.windows[0]["rows"] == (0 if outcome == model.EVENT_ONLY else 3)
+        assert core.windows[0]["cut"] and core.cut_count == 1
+        assert [packet[0] >> 20 & 0xFF for packet in core.packets] == [window["burst"] for window in core.windows[1:]]
+
+
+# a frame marker on the first attempt: every outcome that raises its event
+# gives the same results, and one that loses it gives no strobe and packet
+def test_frame_first_outcomes():
+    registers = slot_registers(frame_lines=3, lead=1, lines=2, hop=True)
+    sample = lambda lane, row, channel: (row * 37 + lane * 101) % 4096
+    lanes = steady_lanes(frames_of(1, frame_lines=3) + [(64, True), (64, False)], sample=sample)
+    packets, strobes, _ = model.check_frame_first(lanes, zero_template(), registers, 8, 1)
+    assert len(packets) == 1 and len(strobes) == 1
+    missed = model.run_model(lanes, zero_template(), registers, eb_depth=8, outcomes=(0,),
+                             lag=model.certain_overflow_ns(8) / model.LANE_PERIOD_NS)
+    assert missed.packets == [] and missed.strobes == [] and missed.frame_count == 1
+    try:
+        model.check_outcomes(lanes, zero_template(), registers, 8, 1)
+        raise AssertionError("outcomes that lose the first frame event were taken as equal")
+    except ValueError:
+        pass
+    longer = steady_lanes(frames_of(3, frame_lines=3) + [(64, True), (64, False)], sample=sample)
+    try:
+        model.check_frame_first(longer, zero_template(), registers, 8, 1)
+        raise AssertionError("a stream long enough for the strobes of a late loop start was taken")
+    except ValueError:
+        pass
+
 
 def test_alignment_error_restarts_search():
     lanes = steady_lanes(frames_of(2))
