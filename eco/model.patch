diff --git a/model/gen_cases.py b/model/gen_cases.py
index af0b804..af8510d 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -20,7 +20,9 @@ PACKET_BUILD_ROWS = 48
 HOP_FREQ = [((3 + 5 * i) << 20) // 80 + 0x0123 * (i + 1) for i in range(8)]
 
 CASES = ("workload", "capacity", "skew", "skew_over", "window_end", "backpressure", "apb", "errors", "resets",
-         "realign", "skew_sweep", "test_mode", "window_cut", "window_edges", "marker_overflow")
+         "realign", "skew_sweep", "test_mode", "window_cut", "window_edges", "marker_overflow", "short_lines",
+         "short_frame", "lines_26", "lines_27", "long_reset", "window_cut_early", "short_lane_reset",
+         "marker_backlog", "marker_skip")
 
 
 def configuration(learn=False, slot=False, hop=False, leak_shift=4, frame_lines=FRAME_LINES,
@@ -58,7 +60,7 @@ def clamp12(value):
     return max(0, min(4095, int(round(value))))
 
 
-def lane_streams(rng, lines, offsets, sample, prefix_markers=()):
+def lane_streams(rng, lines, offsets, sample, eb_depth, prefix_markers=()):
     positions = row_positions(lines)
     content = [[] for _ in range(model.LANES)]
     for row, (index, frame) in enumerate(positions):
@@ -79,7 +81,21 @@ def lane_streams(rng, lines, offsets, sample, prefix_markers=()):
                 prefix[index] |= model.LINE_MARKER
         stream = prefix + content[lane]
         streams.append(stream + [0] * (total - len(stream)))
-    return streams
+    return lead_in(streams, eb_depth)
+
+
+# a stream starts at the end of the core reset, so its first line marker is
+# eligible only after model.line_long words; the lead-in words continue the
+# channel tags of the earlier line and carry no random draw, so the rest of
+# the case stays as it was
+def lead_in(streams, eb_depth):
+    first = min(next(i for i, word in enumerate(stream) if word & model.LINE_MARKER) for stream in streams)
+    words = max(0, model.line_long(eb_depth) - first)
+    led = []
+    for stream in streams:
+        tag = (stream[0] >> 12) & 3
+        led.append([model.lane_word(0, (tag - words + j) % model.CHANNELS) for j in range(words)] + stream)
+    return led
 
 
 def display_pattern(rng, base=1600, spread=250):
@@ -138,7 +154,7 @@ def settle_pen(rng_state, lines, offsets, scene, template, registers, eb_depth,
     rng = random.Random()
     for _ in range(64):
         rng.setstate(rng_state)
-        lanes = lane_streams(rng, lines, offsets, scene.sample, prefix_markers)
+        lanes = lane_streams(rng, lines, offsets, scene.sample, eb_depth, prefix_markers)
         core = model.run_model(lanes, template, registers, eb_depth=eb_depth, trace=True)
         hop_by_burst = {window["burst"]: window["hop_sel"] for window in core.windows}
         if scene.trace is not None and hop_by_burst == scene.hop_by_burst:
@@ -206,7 +222,7 @@ def write_hex(path, values, digits):
 
 
 def write_case(root, name, lanes, registers, template, lines, eb_depth, period_ps=NOMINAL_PERIOD_PS, read_back=False,
-               short_lines=False, skew_attempts=0, cut_attempts=0, frame_first=False):
+               short_lines=False, skew_attempts=0, cut_attempts=0, frame_first=False, limits=False):
     # a case cut at certain overflow is written for its lock-first outcomes
     outcomes = ()
     lag = None
@@ -222,9 +238,10 @@ def write_case(root, name, lanes, registers, template, lines, eb_depth, period_p
                         short_lines)
 
     # the bench sends idle words after the stream, which must change nothing
+    # that it compares; the template only counts where it is read back
     tail = model.run_model(lanes, template, registers, eb_depth=eb_depth, idle_words=IDLE_CHECK_WORDS,
                            outcomes=outcomes, lag=lag)
-    if (tail.template, tail.packets, tail.strobes) != (core.template, core.packets, core.strobes):
+    if (tail.packets, tail.strobes) != (core.packets, core.strobes) or (read_back and tail.template != core.template):
         raise RuntimeError("%s: idle words after the stream change the expected results" % name)
 
     locks = list(core.deskew.locks[0] if core.deskew.locks else core.deskew.first_markers)
@@ -247,6 +264,8 @@ def write_case(root, name, lanes, registers, template, lines, eb_depth, period_p
             raise RuntimeError("%s: the lock-first outcomes at certain overflow differ" % name)
         meta += [model.LOCK_FIRST | cut_attempts, round(1000 * model.skew_limit_ns(eb_depth)),
                  round(1000 * model.certain_overflow_ns(eb_depth))]
+    elif limits:
+        meta += [0, round(1000 * model.skew_limit_ns(eb_depth)), round(1000 * model.certain_overflow_ns(eb_depth))]
     else:
         meta += [0, 0, 0]
 
@@ -280,7 +299,7 @@ def case_capacity(root, eb_depth):
     def sample(lane, row, channel, phase_bin):
         return clamp12(pattern[lane][channel][phase_bin] + rng.gauss(0, 4))
 
-    lanes = lane_streams(rng, lines, [0, 1, 2, 1], sample)
+    lanes = lane_streams(rng, lines, [0, 1, 2, 1], sample, eb_depth)
     return write_case(root, "capacity", lanes, registers, template, lines, eb_depth, period_ps=FAST_PERIOD_PS)
 
 
@@ -344,7 +363,7 @@ def case_window_end(root, eb_depth):
         value = pattern[lane][channel][phase_bin] + rng.gauss(0, 6) + tone(90, hop_freq[3], row)
         return clamp12(value)
 
-    lanes = lane_streams(rng, lines, [0, 2, 1, 1], sample)
+    lanes = lane_streams(rng, lines, [0, 2, 1, 1], sample, eb_depth)
     core = write_case(root, "window_end", lanes, registers, template, lines, eb_depth)
     last_channels = sorted(core.trace[window["last_row"]][0] for window in core.windows)
     if last_channels != list(range(model.CHANNELS)):
@@ -380,7 +399,7 @@ def case_apb(root, eb_depth):
             return APB_SAMPLE
         return rng.randrange(4096)
 
-    lanes = lane_streams(rng, lines, [0, 1, 0, 1], sample)
+    lanes = lane_streams(rng, lines, [0, 1, 0, 1], sample, eb_depth)
     core = write_case(root, "apb", lanes, registers, template, lines, eb_depth, read_back=True)
     for lane in range(model.LANES):
         for phase_bin in range(USED_BINS):
@@ -402,7 +421,8 @@ def case_realign(root, eb_depth):
     lanes, template, lines = scene_case(112, 4, offsets, registers, eb_depth, post_lines=22,
                                         prefix_markers=[(3, lag - 1)])
     core = write_case(root, "realign", lanes, registers, template, lines, eb_depth)
-    if core.deskew.search_count != 1 or core.deskew.locks != [tuple(offsets)]:
+    locks = core.deskew.locks
+    if core.deskew.search_count != 1 or len(locks) != 1 or [m - locks[0][0] for m in locks[0]] != [o - tail for o in offsets]:
         raise RuntimeError("realign: search count %d, locks %s" % (core.deskew.search_count, core.deskew.locks))
     return core
 
@@ -458,6 +478,40 @@ def case_window_cut(root, eb_depth):
     return core
 
 
+# windows of one line, two lines ahead of the frame marker (FRAME_LINES 4,
+# SLOT_LEAD 2, SLOT_LINES 1) in frames of four, on lines 3 and 7, with
+# learning and hops off and every lane sending the same samples. The first
+# five lines, the first window's line and the line that closes it among them,
+# meet a spread beyond the certain-overflow spread, where each lock attempt
+# raises its line event and overflows before its second row, so the first
+# window is cut with no row or with its marker row alone. The testbench then
+# brings the lanes together, and the second window is whole.
+CUT_EARLY_ATTEMPTS = 5
+
+
+def case_window_cut_early(root, eb_depth):
+    rng = random.Random(118)
+    registers = configuration(slot=True, frame_lines=4, slot_lead=2, slot_lines=1)
+    lines = layout(2, pre_lines=1, post_lines=0, frame_lines=4)
+    rows = sum(length for length, _ in lines)
+    pattern = display_pattern(rng)[0]
+    template = template_from([pattern] * model.LANES, rng, 20)
+    noise = [rng.gauss(0, 4) for _ in range(rows)]
+
+    def sample(lane, row, channel, phase_bin):
+        return clamp12(pattern[channel][phase_bin] + noise[row] + tone(200, HOP_FREQ[0], row, 0.4))
+
+    lanes = lane_streams(rng, lines, [2, 2, 2, 2], sample, eb_depth)
+    core = write_case(root, "window_cut_early", lanes, registers, template, lines, eb_depth,
+                      cut_attempts=CUT_EARLY_ATTEMPTS)
+    cut = [window["cut"] for window in core.windows]
+    if (cut != [True, False] or [packet[0] >> 20 & 0xFF for packet in core.packets] != [1]
+            or [row for _, row in core.strobes] != [192, 448] or core.deskew.search_count != CUT_EARLY_ATTEMPTS):
+        raise RuntimeError("window_cut_early: windows cut %s, %d packets, strobes %s, search count %d" % (
+            cut, len(core.packets), core.strobes, core.deskew.search_count))
+    return core
+
+
 # windows of two lines in frames of two, so that the line that closes a
 # window also gives a strobe, which opens nothing. Every line carries the same
 # samples, and learning is off with a fixed hop, so a whole window gives the
@@ -475,7 +529,7 @@ def case_window_edges(root, eb_depth):
         index = model.CHANNELS * phase_bin + channel
         return clamp12(pattern[lane][channel][phase_bin] + tone(120 + 40 * lane, HOP_FREQ[3], index))
 
-    lanes = lane_streams(rng, lines, [1, 1, 1, 1], sample)
+    lanes = lane_streams(rng, lines, [1, 1, 1, 1], sample, eb_depth)
     core = write_case(root, "window_edges", lanes, registers, template, lines, eb_depth)
     if len(core.packets) != 3 or len(core.strobes) != 6 or any(packet[1:65] != core.packets[0][1:65] for packet in core.packets):
         raise RuntimeError("window_edges: %d packets, %d strobes, or pen magnitudes that differ between packets" % (
@@ -500,6 +554,124 @@ def case_marker_overflow(root, eb_depth):
     return core
 
 
+# release 2.1 (design review rows DR-23 to DR-26): every lane carries the
+# same stream, whose samples hold the line number in bits 11:4 and the word
+# in bits 3:0. Learning with a leak shift of 1 and no slot windows then gives
+# four equal templates while the rows are aligned, and a row that mixes two
+# lines leaves them some 16 codes per line apart.
+def encoded_case(root, name, lines, eb_depth):
+    registers = configuration(learn=True, leak_shift=1)
+    content = []
+    for number, (length, frame) in enumerate(lines):
+        for index in range(length):
+            sample = ((number & 0xFF) << 4) | (index & 0xF)
+            content.append(model.lane_word(sample, index % model.CHANNELS, line=index == 0, frame=frame and index == 0))
+    lanes = lead_in([list(content) for _ in range(model.LANES)], eb_depth)
+    template = [[0] * model.TEMPLATE_WORDS for _ in range(model.LANES)]
+    core = write_case(root, name, lanes, registers, template, lines, eb_depth, short_lines=True, limits=True)
+    if core.deskew.search_count or core.windows or any(word != core.template[0] for word in core.template):
+        raise RuntimeError("%s: search count %d, %d windows, or templates that differ" % (
+            name, core.deskew.search_count, len(core.windows)))
+    return core
+
+
+SHORT_WORDS = 16
+
+
+# 16-word lines in frames of four; the testbench starts searches between the
+# lanes' markers of line 5, so that the lock waits for the frame of line 8
+def case_short_lines(root, eb_depth):
+    lines = [(SHORT_WORDS, number % 4 == 0) for number in range(16)]
+    return encoded_case(root, "short_lines", lines, eb_depth)
+
+
+# DR-24: a long line, a short line with marker E and a short frame-marker
+# line F, then short lines in frames of two
+def case_short_frame(root, eb_depth):
+    lines = [(512, False), (SHORT_WORDS, False), (SHORT_WORDS, True)]
+    lines += [(SHORT_WORDS, number % 2 == 1) for number in range(6)]
+    return encoded_case(root, "short_frame", lines, eb_depth)
+
+
+# DR-26: lines one word either side of model.line_long in frames of two, at
+# a spread just under the certain-overflow spread
+def case_lines_26(root, eb_depth):
+    length = model.line_long(eb_depth) - 1
+    return encoded_case(root, "lines_26", [(length, number % 2 == 0) for number in range(18)], eb_depth)
+
+
+def case_lines_27(root, eb_depth):
+    length = model.line_long(eb_depth)
+    return encoded_case(root, "lines_27", [(length, number % 2 == 0) for number in range(18)], eb_depth)
+
+
+# DR-25: lane resets on 512-word lines that end just far enough from the next
+# marker for it to be eligible, and one word closer
+def case_long_reset(root, eb_depth):
+    return encoded_case(root, "long_reset", [(512, False)] * 3 + [(32, True)], eb_depth)
+
+
+# lane resets shorter than a lane's lead, while its frame marker waits in
+# its buffer: 64-word lines in frames of two
+def case_short_lane_reset(root, eb_depth):
+    return encoded_case(root, "short_lane_reset", [(LINE_WORDS, number % 2 == 0) for number in range(40)], eb_depth)
+
+
+# DR-31: lines of 64, 64 and 16 words in frames of three, each lane carrying
+# the samples of encoded_case, with the slot loop set to frames of three lines
+# and a window of one line one line ahead. The strobe of a frame is then due
+# at the 16-word line's marker event, or at the frame marker's where that line
+# raised none. The testbench sets the lanes' spread and the lane reset.
+BACKLOG_FRAMES = 8
+
+
+def case_marker_backlog(root, eb_depth):
+    registers = configuration(slot=True, frame_lines=3, slot_lead=1, slot_lines=1)
+    lines = [(LINE_WORDS, False)]
+    for _ in range(BACKLOG_FRAMES):
+        lines += [(LINE_WORDS, True), (LINE_WORDS, False), (SHORT_WORDS, False)]
+    lines += [(LINE_WORDS, True), (LINE_WORDS, False)]
+    content = []
+    for number, (length, frame) in enumerate(lines):
+        for index in range(length):
+            sample = ((number & 0xFF) << 4) | (index & 0xF)
+            content.append(model.lane_word(sample, index % model.CHANNELS, line=index == 0, frame=frame and index == 0))
+    lanes = lead_in([list(content) for _ in range(model.LANES)], eb_depth)
+    template = [[0] * model.TEMPLATE_WORDS for _ in range(model.LANES)]
+    core = write_case(root, "marker_backlog", lanes, registers, template, lines, eb_depth, short_lines=True, limits=True)
+    rows = [row for _, row in core.strobes]
+    if core.deskew.search_count or len(rows) < BACKLOG_FRAMES - 1 or rows[1] - rows[0] != 144:
+        raise RuntimeError("marker_backlog: search count %d, strobes at rows %s" % (core.deskew.search_count, rows))
+    return core
+
+
+# DR-31: frames of a 64-word frame-marker line, a 64-word line and a 9-word
+# line, 137 words, so that a lane's markers take each of the 16 buffer places
+# in turn, frame by frame. CTRL is 0: the testbench reads the
+# deskew's state, since lane resets in every frame would move the slot loop.
+SKIP_FRAMES = 18
+
+
+def case_marker_skip(root, eb_depth):
+    registers = configuration(frame_lines=3, slot_lead=1, slot_lines=0)
+    lines = [(LINE_WORDS, False)]
+    for _ in range(SKIP_FRAMES):
+        lines += [(LINE_WORDS, True), (LINE_WORDS, False), (9, False)]
+    lines += [(LINE_WORDS, True), (LINE_WORDS, False)]
+    content = []
+    for number, (length, frame) in enumerate(lines):
+        for index in range(length):
+            sample = ((number & 0xFF) << 4) | (index & 0xF)
+            content.append(model.lane_word(sample, index % model.CHANNELS, line=index == 0, frame=frame and index == 0))
+    lanes = lead_in([list(content) for _ in range(model.LANES)], eb_depth)
+    template = [[0] * model.TEMPLATE_WORDS for _ in range(model.LANES)]
+    core = write_case(root, "marker_skip", lanes, registers, template, lines, eb_depth, short_lines=True, limits=True)
+    if core.deskew.search_count or core.windows or core.strobes:
+        raise RuntimeError("marker_skip: search count %d, %d windows, %d strobes" % (
+            core.deskew.search_count, len(core.windows), len(core.strobes)))
+    return core
+
+
 def steady_case(root, name, seed, eb_depth):
     rng = random.Random(seed)
     registers = configuration()
@@ -510,7 +682,7 @@ def steady_case(root, name, seed, eb_depth):
     def sample(lane, row, channel, phase_bin):
         return clamp12(pattern[lane][channel][phase_bin] + rng.gauss(0, 4))
 
-    lanes = lane_streams(rng, lines, [1, 0, 1, 2], sample)
+    lanes = lane_streams(rng, lines, [1, 0, 1, 2], sample, eb_depth)
     return write_case(root, name, lanes, registers, template, lines, eb_depth)
 
 
@@ -538,6 +710,15 @@ def main():
         "window_cut": case_window_cut,
         "window_edges": case_window_edges,
         "marker_overflow": case_marker_overflow,
+        "short_lines": case_short_lines,
+        "short_frame": case_short_frame,
+        "lines_26": case_lines_26,
+        "lines_27": case_lines_27,
+        "long_reset": case_long_reset,
+        "window_cut_early": case_window_cut_early,
+        "short_lane_reset": case_short_lane_reset,
+        "marker_backlog": case_marker_backlog,
+        "marker_skip": case_marker_skip,
     }
     for name in arguments.cases:
         if name not in builders:
diff --git a/model/pdr_model.py b/model/pdr_model.py
index 239aa99..78d6cb6 100644
--- a/model/pdr_model.py
+++ b/model/pdr_model.py
@@ -204,6 +204,24 @@ def certain_overflow_ns(eb_depth):
     return (eb_depth - 2) * LANE_PERIOD_NS - 3 * CORE_PERIOD_NS + CLOCK_ALLOWANCE_NS
 
 
+# eligible line markers (specification, section Deskew): a lane holds a
+# marker only if it carries the frame marker or comes at least line_long
+# words after the lane's last marker, or after the end of its last reset
+def line_long(eb_depth):
+    return 2 * eb_depth - 5
+
+
+def candidates(stream, eb_depth):
+    longest = line_long(eb_depth)
+    count = 0
+    marks = []
+    for word in stream:
+        marker = bool(word & LINE_MARKER)
+        marks.append(marker and (bool(word & FRAME_MARKER) or count >= longest))
+        count = 1 if marker else min(count + 1, longest)
+    return marks
+
+
 def skew_outcome(spread_ns, eb_depth):
     if spread_ns < skew_limit_ns(eb_depth):
         return "aligned"
@@ -241,11 +259,14 @@ class Deskew:
     stand for a spread of s to s + 1 lane cycles, since the clock phases are
     not known. lag, where given, is the spread in lane cycles that the
     testbench sets by clock timing for the attempts listed in outcomes, on
-    top of the marker positions, and fixes their spread exactly."""
+    top of the marker positions, and fixes their spread exactly. A stream
+    starts at the end of a reset, and a search takes only eligible markers,
+    those of a frame if any lane's next one carries the frame marker."""
 
     def __init__(self, lanes, eb_depth=16, outcomes=(), lag=None):
         self.lanes = lanes
         self.eb_depth = eb_depth
+        self.eligible = [candidates(stream, eb_depth) for stream in lanes]
         self.outcomes = list(outcomes)
         self.lag = lag
         self.first_markers = None
@@ -255,14 +276,21 @@ class Deskew:
         self.overflows = 0
         self.alignment_errors = 0
 
+    def next_candidate(self, lane, position, frame_only=False):
+        stream = self.lanes[lane]
+        while position < len(stream):
+            if self.eligible[lane][position] and (stream[position] & FRAME_MARKER or not frame_only):
+                break
+            position += 1
+        return position
+
     def next_markers(self, positions):
-        markers = []
-        for n in range(LANES):
-            stream = self.lanes[n]
-            position = positions[n]
-            while position < len(stream) and not stream[position] & LINE_MARKER:
-                position += 1
-            markers.append(position)
+        markers = [self.next_candidate(n, positions[n]) for n in range(LANES)]
+        frames = [markers[n] < len(self.lanes[n]) and bool(self.lanes[n][markers[n]] & FRAME_MARKER)
+                  for n in range(LANES)]
+        if any(frames):
+            markers = [markers[n] if frames[n] else self.next_candidate(n, markers[n], frame_only=True)
+                       for n in range(LANES)]
         return markers
 
     def attempt_outcome(self, markers):
@@ -347,9 +375,9 @@ class Deskew:
                 current = tuple(positions)
                 positions = [p + 1 for p in positions]
 
-                # a row whose markers differ stays in the buffers and the
-                # search restarts from it
-                if len({bool(word & LINE_MARKER) for word in words}) > 1:
+                # a row whose line or frame markers differ stays in the
+                # buffers and the search restarts from it
+                if len({word & (LINE_MARKER | FRAME_MARKER) for word in words}) > 1:
                     self.alignment_errors += 1
                     self.search_count += 1
                     positions = list(current)
diff --git a/model/test_model.py b/model/test_model.py
index b4b9f59..849e4b5 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,14 +9,20 @@ import pdr_model as model
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 CASE_NAMES = ("workload", "capacity", "skew", "skew_over", "window_end", "backpressure", "apb", "errors", "resets",
-              "realign", "skew_sweep", "window_cut", "window_edges", "marker_overflow")
+              "realign", "skew_sweep", "window_cut", "window_edges", "marker_overflow", "short_lines", "short_frame",
+              "lines_26", "lines_27", "long_reset", "window_cut_early", "short_lane_reset")
 
 # quarter-wave table as the specification lists it
 LISTED_TABLE = (13, 38, 63, 87, 112, 136, 160, 184, 207, 230, 252, 273, 294, 314, 334, 352,
                 370, 387, 403, 418, 432, 445, 456, 467, 477, 485, 492, 499, 503, 507, 510, 511)
 
 
-def steady_lanes(lines, offsets=(0, 0, 0, 0), sample=lambda lane, row, channel: 1000):
+# words from the reset's end to the stream, so that a first marker is
+# eligible at every depth
+LEAD = model.line_long(32)
+
+
+def steady_lanes(lines, offsets=(0, 0, 0, 0), sample=lambda lane, row, channel: 1000, lead=LEAD):
     content = [[] for _ in range(model.LANES)]
     row = 0
     for length, frame in lines:
@@ -27,11 +33,15 @@ def steady_lanes(lines, offsets=(0, 0, 0, 0), sample=lambda lane, row, channel:
             row += 1
     lanes = []
     for lane in range(model.LANES):
-        prefix = [model.lane_word(7, (16 - offsets[lane] + j) % 16) for j in range(offsets[lane])]
+        prefix = [model.lane_word(7, (16 - lead - offsets[lane] + j) % 16) for j in range(lead + offsets[lane])]
         lanes.append(prefix + content[lane])
     return lanes
 
 
+def shifted(*positions):
+    return tuple(LEAD + position for position in positions)
+
+
 def frames_of(count, frame_lines=6, line_words=64, pre_lines=0):
     lines = [(line_words, False)] * pre_lines
     for _ in range(count):
@@ -151,10 +161,10 @@ def test_deskew_discards_words_before_first_marker():
     lanes = steady_lanes(frames_of(1), offsets, sample=lambda lane, row, channel: (row * 7 + lane) % 4096)
     deskew = model.Deskew(lanes)
     rows = list(deskew.rows())
-    assert deskew.locks == [offsets]
+    assert deskew.locks == [tuple(LEAD + offset for offset in offsets)]
     assert len(rows) == 6 * 64
     for r, row in enumerate(rows):
-        assert row.positions == tuple(offset + r for offset in offsets)
+        assert row.positions == tuple(LEAD + offset + r for offset in offsets)
         assert row.samples == [(r * 7 + lane) % 4096 for lane in range(4)]
 
 
@@ -180,7 +190,7 @@ def test_skew_rule_limits_lock():
             rows = list(cut.rows())
             assert cut.overflows == 1 and cut.search_count == 1 and len(rows) == 3 + 11 * 64
             assert [row.index for row in rows[:4]] == [0, 1, 2, 64]
-            assert cut.locks == [(0, 0, 0, lag), (64, 64, 64, 64 + lag)]
+            assert cut.locks == [shifted(0, 0, 0, lag), shifted(64, 64, 64, 64 + lag)]
 
         # from certain overflow on, every lock attempt overflows, and a lock
         # that holds is refused
@@ -230,7 +240,7 @@ def test_event_only_outcome_counts_its_line_once():
     items = list(deskew.rows())
     assert isinstance(items[0], model.MarkerEvent) and items[0].frame and items[0].index == 0
     assert [item.index for item in items[1:3]] == [64, 65] and len(items) == 1 + 3 * 64
-    assert deskew.locks == [(0, 0, 0, 5), (64, 64, 64, 69)]
+    assert deskew.locks == [shifted(0, 0, 0, 5), shifted(64, 64, 64, 69)]
     assert deskew.overflows == 1 and deskew.search_count == 1
 
     registers = slot_registers(frame_lines=2, lead=1, lines=1)
@@ -266,6 +276,32 @@ def test_search_after_attempt_event_cuts_its_window():
         assert [packet[0] >> 20 & 0xFF for packet in core.packets] == [window["burst"] for window in core.windows[1:]]
 
 
+# a window opened by the event of a lock attempt whose overflow pops no row,
+# or its marker row alone, is cut and counted when the closing line's event
+# closes it, before any later row; the next whole window sends its own burst
+def test_window_cut_before_first_row_counts_at_close():
+    registers = slot_registers(frame_lines=4, lead=2, lines=1)
+    sample = lambda lane, row, channel: 900 + 30 * channel
+    lanes = steady_lanes([(64, False)] + frames_of(2, frame_lines=4), sample=sample)
+    lag = model.certain_overflow_ns(8) / model.LANE_PERIOD_NS
+    for outcomes in ((model.EVENT_ONLY,) * 5, (1,) * 5, (1, 1, 1, model.EVENT_ONLY, model.EVENT_ONLY),
+                     (model.EVENT_ONLY, model.EVENT_ONLY, model.EVENT_ONLY, 1, model.EVENT_ONLY)):
+        core = model.run_model(lanes, zero_template(), registers, eb_depth=8, outcomes=outcomes, lag=lag)
+        assert core.windows[0]["cut"] and core.windows[0]["rows"] == (outcomes[3] != model.EVENT_ONLY)
+        assert [packet[0] >> 20 & 0xFF for packet in core.packets] == [1] and core.cut_count == 1
+
+        # step the rows: the count advances at the closing line's event
+        step = model.Core(model.Config(dict(registers)), zero_template())
+        step.deskew = model.Deskew(lanes, 8, outcomes, lag)
+        for item in step.deskew.rows():
+            step.row(item)
+            if item.index == 256:
+                assert item.line and step.cut_count == 1 and step.window_count == 1
+                break
+        else:
+            raise AssertionError("no closing line event")
+
+
 # a frame marker on the first attempt: every outcome that raises its event
 # gives the same results, and one that loses it gives no strobe and packet
 def test_frame_first_outcomes():
@@ -292,12 +328,55 @@ def test_frame_first_outcomes():
 
 def test_alignment_error_restarts_search():
     lanes = steady_lanes(frames_of(2))
-    del lanes[2][100]
+    del lanes[2][LEAD + 100]
     deskew = model.Deskew(lanes)
     rows = list(deskew.rows())
     assert deskew.alignment_errors == 1 and deskew.overflows == 0 and deskew.search_count == 1
     assert None not in rows and len(rows) == 127 + 12 * 64 - 128
-    assert deskew.locks == [(0, 0, 0, 0), (128, 128, 127, 128)]
+    assert deskew.locks == [shifted(0, 0, 0, 0), shifted(128, 128, 127, 128)]
+
+
+# eligible line markers (release 2.1)
+def test_line_long_follows_depth():
+    assert [model.line_long(depth) for depth in (8, 16, 32)] == [11, 27, 59]
+
+
+def test_first_marker_needs_long_lead():
+    for depth in (8, 16, 32):
+        longest = model.line_long(depth)
+        for lead, lock in ((longest, longest), (longest - 1, longest - 1 + 64)):
+            deskew = model.Deskew(steady_lanes([(64, False)] * 3, lead=lead), depth)
+            rows = list(deskew.rows())
+            assert deskew.locks == [(lock,) * 4] and len(rows) == 3 * 64 + lead - lock
+
+
+def test_short_lines_lock_on_frame_marker():
+    lines = [(16, False)] * 3 + frames_of(2, frame_lines=4, line_words=16)
+    deskew = model.Deskew(steady_lanes(lines, (0, 0, 3, 3), lead=0), 16)
+    rows = list(deskew.rows())
+    assert deskew.locks == [(48, 48, 51, 51)] and len(rows) == 8 * 16 and rows[0].frame
+    longer = [(27, False)] * 3 + frames_of(1, frame_lines=2, line_words=27)
+    deskew = model.Deskew(steady_lanes(longer, (0, 0, 3, 3), lead=0), 16)
+    assert len(list(deskew.rows())) == 4 * 27 and deskew.locks == [(27, 27, 30, 30)]
+
+
+def test_held_markers_agree_on_frame_bit():
+    lines = [(512, False), (16, False), (16, True), (16, False)]
+    lanes = steady_lanes(lines, (0, 0, 6, 6), lead=0)
+    for lane in (0, 1):
+        lanes[lane][512] &= ~model.LINE_MARKER
+    deskew = model.Deskew(lanes, 16)
+    rows = list(deskew.rows())
+    assert deskew.locks == [(528, 528, 534, 534)] and rows[0].frame and len(rows) == 32
+
+
+def test_frame_bit_mismatch_is_alignment_error():
+    lanes = steady_lanes(frames_of(2, frame_lines=2))
+    lanes[2][LEAD + 64] |= model.FRAME_MARKER
+    deskew = model.Deskew(lanes)
+    rows = list(deskew.rows())
+    assert deskew.alignment_errors == 1 and deskew.overflows == 1 and deskew.search_count == 2
+    assert len(rows) == 64 + 2 * 64 and deskew.locks == [shifted(0, 0, 0, 0), shifted(128, 128, 128, 128)]
 
 
 # slot timer and windows
@@ -435,7 +514,7 @@ def cut_stream(lost_row=None):
     sample = lambda lane, row, channel: 500 + 40 * channel + 100 * lane
     lanes = steady_lanes(frames_of(4) + [(64, True)], sample=sample)
     if lost_row is not None:
-        del lanes[2][lost_row]
+        del lanes[2][LEAD + lost_row]
     return model.run_model(lanes, zero_template(), slot_registers(lines=2))
 
 
