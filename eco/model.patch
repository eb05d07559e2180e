--- a/model/pdr_model.py
+++ b/model/pdr_model.py
@@ -639,6 +639,42 @@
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
@@ -661,6 +697,7 @@
         problems.append("lanes.hex has %d words, meta says %d" % (len(lanes[0]), meta[0]))
     attempts = meta[13] & 0xFF
     lock_first = bool(meta[13] & LOCK_FIRST)
+    frame_first = bool(meta[13] & FRAME_FIRST)
     if lock_first:
         lag, outcomes = lock_first_patterns(meta[9], attempts)[0]
         core = run_model(lanes, template, registers, eb_depth=meta[9], outcomes=outcomes, lag=lag)
@@ -695,8 +732,9 @@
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
@@ -704,6 +742,8 @@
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
@@ -221,6 +221,30 @@
     except ValueError:
         pass
 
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
