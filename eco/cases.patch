--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -11,9 +11,10 @@
 The generator is seeded per case, so a second run writes the same files. The
 cases are made for EB_DEPTH = 8, the generator's default. For another depth,
 ``--eb-depth 16`` or ``--eb-depth 32`` writes the same cases for that depth,
-and only ``skew``, ``skew_over`` and ``realign`` change apart from the depth
-field of ``meta.hex`` (``skew_over`` only in its spreads, meta[14] and
-meta[15]). The model compares the case folders with its own results with::
+and only ``skew``, ``skew_over``, ``marker_overflow`` and ``realign`` change
+apart from the depth field of ``meta.hex`` (``skew_over`` and
+``marker_overflow`` only in their spreads, meta[14] and meta[15]). The model
+compares the case folders with its own results with::
 
     python3 model/pdr_model.py tests/cases
 
@@ -60,14 +61,17 @@
        the end (0 or 2048)
 12     number of windows (bursts) that the model closes
 13     lock attempts that the testbench makes at a spread beyond the skew
-       rule before it brings the lanes together, in bits 7:0 (``skew_over``
-       and ``window_cut``; else zero); bit 8 set means that the attempts are
-       made from the certain-overflow spread on, each locking before its
-       overflow (``window_cut``)
+       rule before it brings the lanes together, in bits 7:0 (``skew_over``,
+       ``window_cut`` and ``marker_overflow``; else zero); bit 8 set means
+       that the attempts are made from the certain-overflow spread on, each
+       locking before its overflow (``window_cut``); bit 9 set means that the
+       first attempt is made on the stream's first frame-marker row, and that
+       an outcome which loses its event gives no strobe and no packet
+       (``marker_overflow``)
 14     spread in ps from which the skew rule no longer promises aligned rows,
-       (EB_DEPTH - 5) lane cycles (``skew_over`` and ``window_cut``; else zero)
+       (EB_DEPTH - 5) lane cycles (the cases that set meta[13]; else zero)
 15     spread in ps from which the skew rule requires an overflow at every
-       lock attempt (``skew_over`` and ``window_cut``; else zero)
+       lock attempt (the cases that set meta[13]; else zero)
 =====  ====================================================================
 
 Streams
@@ -103,88 +107,103 @@
 Cases
 -----
 
-================  ==============================================================================
-case              stream, configuration and checks
-================  ==============================================================================
-``workload``      Nine frames at 27.777 ns, lane offsets 1, 0, 2 and 1 words. Learning on
-                  (LEAK_SHIFT 4), slot_en and hop_en on, SLOT_LEAD 2, SLOT_LINES 1, and
-                  FRAME_LINES 7 against frames of six lines, so the loop pulls in during the
-                  run. The samples carry a fixed display pattern per lane, channel and phase bin,
-                  small random noise, interferers at the frequencies of hop entries 1 and 6, and a
-                  pen tone at the selected hop frequency on lane 1 channels 4 to 7 and lane 2
-                  channels 5 and 6 inside the windows. Packets, strobes and the read-back template
-                  are checked. This is also the run for the marker-to-strobe figure.
-``capacity``      Lanes at 39.2 MHz (25510 ps), 4,352 rows after lock, CTRL = 0. No strobe and
-                  no packet is expected. The run shows that no word is dropped.
-``skew``          Lane 3 lags lanes 0 to 2 by exactly EB_DEPTH - 6 words. Learning, slot_en and
-                  hop_en on, SLOT_LINES 6, so every second strobe falls on the line that closes a
-                  window and opens nothing (two windows, four strobes). The packets show that the
-                  rows are aligned, since every lane carries its own random noise.
-``skew_over``     The ``skew_sweep`` kind of stream (FRAME_LINES 4, SLOT_LEAD 1, SLOT_LINES 2,
-                  learning off, every lane's first marker at one index) with two plain lines
-                  before the frame: one window, one packet and one strobe. The testbench sends
-                  it once for each spread, lane and phase of its sweep beyond the skew rule,
-                  and brings the lanes together after the two lines. The generator runs the
-                  model with every outcome that the skew rule allows for those two lock attempts
-                  (a lock that holds, or an overflow after 0 to EB_DEPTH - 1 rows and a new
-                  search) and stops unless all give the same packet, strobe and template; the
-                  model compares them again when it checks the case. meta[13] to meta[15]
-                  carry the attempts and the rule's two spreads.
-``window_end``    Sixteen frames whose windows of two lines end on each of the 16 channel
-                  positions once (the second window line is 49 to 64 words long). Hop entry 0 is a
-                  zero frequency, and lanes 2 and 3 carry channels whose template is far from the
-                  sample, so pen and scan sums saturate in both directions in some bursts. Packets
-                  are checked, with the SRAM wrapper's same-address check fatal.
-``backpressure``  Eight frames, learning and slot_en on, FRAME_LINES 5 against frames of six
-                  lines, SLOT_LINES 7, so every second strobe falls inside an open window (four
-                  windows, eight strobes). hop_en is 0 with HOP.fixed = 5, because a dropped packet
-                  updates no noise record and the hop decisions would then depend on the stall.
-                  The testbench holds result_ready low across two bursts and compares each packet
-                  that arrives with the expected packet of the same burst number.
-``apb``           Learning on (LEAK_SHIFT 8), no windows, twenty frames. Every sample of
-                  channel 5 of every lane is 0x321, and every other sample is random. Template
-                  read-back is checked, with the exceptions given below.
-``errors``        Eight frames of steady lines, CTRL = 0. The testbench corrupts tags and stalls
-                  lanes itself. No packet is expected.
-``resets``        The same kind of stream, for resets of each clock domain in mid-traffic. No
-                  packet is expected.
-``realign``       Lanes 0 to 2 start one word past a line marker, and lane 3, EB_DEPTH - 6 words
-                  behind them, still sends that marker. The first search therefore holds lane 3
-                  alone, and the model expects one overflow and a lock on the next line, which is
-                  row 0. Configuration as in ``skew``, four frames, then 22 lines of which the
-                  last 11 have no window, strobe or packet. There the testbench releases a
-                  lane 0 reset between the lanes' markers. Packets and strobes are checked.
-``skew_sweep``    One short frame (FRAME_LINES 4, SLOT_LEAD 1, SLOT_LINES 2) with every lane's
-                  first marker at the same index and learning off, giving one window, one
-                  packet and one strobe. The testbench sends it once for each lane offset of
-                  its sweep, with a core reset between passes, and sets the offsets by
-                  stretching lane clock cycles, so every pass expects the same results.
-``test_mode``     Run with test_mode = 1 and scan_en = 0 throughout. Learning (LEAK_SHIFT 2),
-                  slot_en and hop_en on, SLOT_LINES 6, four frames, lane offsets 1, 0, 1 and 2.
-                  After the first line come lines of 1, 1, 2, 17, 1 and 3 words, so that rows
-                  read the template word that the row before them updates (at least three such
-                  rows, which the generator counts). Packets, strobes and the read-back template
-                  are checked.
-``window_cut``    Design review row DR-15. The ``skew_over`` kind of stream in frames of two lines
-                  (FRAME_LINES 2, SLOT_LEAD 1, SLOT_LINES 2, hop_en on, learning off): two
-                  windows, of which the first takes lines 2 and 3. The testbench sends it from
-                  the certain-overflow spread on for the first four lines, so every lock attempt
-                  there overflows and the first window is cut by new searches, and then brings
-                  the lanes together. The expected files hold the model's run in which each of
-                  the four attempts locks and overflows after one row: no packet for burst 0, the
-                  packet of burst 1, four strobes and a cut count of one. The generator and the
-                  model check that every attempt locking before its overflow, after 1 to
-                  EB_DEPTH - 1 rows, gives the same results. An overflow before the lock would
-                  lose a line event and move the strobes; zero-delay simulation locks first at
-                  these spreads (specification, section Skew absorbed by the elastic buffers).
-``window_edges``  Frames of two lines, FRAME_LINES 2, SLOT_LEAD 1, SLOT_LINES 2, hop_en off
-                  with HOP.fixed = 3, learning off: windows on lines 2 and 3, 6 and 7, and 10
-                  and 11, each closed by a line that also gives a strobe (three packets, six
-                  strobes). Every line carries the same samples, so a whole window gives the
-                  packet of its burst number wherever it lies. The testbench sends it once for
-                  each lane reset or core reset that it places at a swept core cycle around a
-                  window's edges.
-================  ==============================================================================
+===================  ==============================================================================
+case                 stream, configuration and checks
+===================  ==============================================================================
+``workload``         Nine frames at 27.777 ns, lane offsets 1, 0, 2 and 1 words. Learning on
+                     (LEAK_SHIFT 4), slot_en and hop_en on, SLOT_LEAD 2, SLOT_LINES 1, and
+                     FRAME_LINES 7 against frames of six lines, so the loop pulls in during the
+                     run. The samples carry a fixed display pattern per lane, channel and phase bin,
+                     small random noise, interferers at the frequencies of hop entries 1 and 6, and a
+                     pen tone at the selected hop frequency on lane 1 channels 4 to 7 and lane 2
+                     channels 5 and 6 inside the windows. Packets, strobes and the read-back template
+                     are checked. This is also the run for the marker-to-strobe figure.
+``capacity``         Lanes at 39.2 MHz (25510 ps), 4,352 rows after lock, CTRL = 0. No strobe and
+                     no packet is expected. The run shows that no word is dropped.
+``skew``             Lane 3 lags lanes 0 to 2 by exactly EB_DEPTH - 6 words. Learning, slot_en and
+                     hop_en on, SLOT_LINES 6, so every second strobe falls on the line that closes a
+                     window and opens nothing (two windows, four strobes). The packets show that the
+                     rows are aligned, since every lane carries its own random noise.
+``skew_over``        The ``skew_sweep`` kind of stream (FRAME_LINES 4, SLOT_LEAD 1, SLOT_LINES 2,
+                     learning off, every lane's first marker at one index) with two plain lines
+                     before the frame: one window, one packet and one strobe. The testbench sends
+                     it once for each spread, lane and phase of its sweep beyond the skew rule,
+                     and brings the lanes together after the two lines. The generator runs the
+                     model with every outcome that the skew rule allows for those two lock attempts
+                     (a lock that holds, or an overflow after the lock's line event alone or after
+                     0 to EB_DEPTH - 1 rows, and a new search) and stops unless all give the same
+                     packet, strobe and template; the model compares them again when it checks the
+                     case. meta[13] to meta[15]
+                     carry the attempts and the rule's two spreads.
+``window_end``       Sixteen frames whose windows of two lines end on each of the 16 channel
+                     positions once (the second window line is 49 to 64 words long). Hop entry 0 is a
+                     zero frequency, and lanes 2 and 3 carry channels whose template is far from the
+                     sample, so pen and scan sums saturate in both directions in some bursts. Packets
+                     are checked, with the SRAM wrapper's same-address check fatal.
+``backpressure``     Eight frames, learning and slot_en on, FRAME_LINES 5 against frames of six
+                     lines, SLOT_LINES 7, so every second strobe falls inside an open window (four
+                     windows, eight strobes). hop_en is 0 with HOP.fixed = 5, because a dropped packet
+                     updates no noise record and the hop decisions would then depend on the stall.
+                     The testbench holds result_ready low across two bursts and compares each packet
+                     that arrives with the expected packet of the same burst number.
+``apb``              Learning on (LEAK_SHIFT 8), no windows, twenty frames. Every sample of
+                     channel 5 of every lane is 0x321, and every other sample is random. Template
+                     read-back is checked, with the exceptions given below.
+``errors``           Eight frames of steady lines, CTRL = 0. The testbench corrupts tags and stalls
+                     lanes itself. No packet is expected.
+``resets``           The same kind of stream, for resets of each clock domain in mid-traffic. No
+                     packet is expected.
+``realign``          Lanes 0 to 2 start one word past a line marker, and lane 3, EB_DEPTH - 6 words
+                     behind them, still sends that marker. The first search therefore holds lane 3
+                     alone, and the model expects one overflow and a lock on the next line, which is
+                     row 0. Configuration as in ``skew``, four frames, then 22 lines of which the
+                     last 11 have no window, strobe or packet. There the testbench releases a
+                     lane 0 reset between the lanes' markers. Packets and strobes are checked.
+``skew_sweep``       One short frame (FRAME_LINES 4, SLOT_LEAD 1, SLOT_LINES 2) with every lane's
+                     first marker at the same index and learning off, giving one window, one
+                     packet and one strobe. The testbench sends it once for each lane offset of
+                     its sweep, with a core reset between passes, and sets the offsets by
+                     stretching lane clock cycles, so every pass expects the same results.
+``test_mode``        Run with test_mode = 1 and scan_en = 0 throughout. Learning (LEAK_SHIFT 2),
+                     slot_en and hop_en on, SLOT_LINES 6, four frames, lane offsets 1, 0, 1 and 2.
+                     After the first line come lines of 1, 1, 2, 17, 1 and 3 words, so that rows
+                     read the template word that the row before them updates (at least three such
+                     rows, which the generator counts). Packets, strobes and the read-back template
+                     are checked.
+``window_cut``       Design review row DR-15. The ``skew_over`` kind of stream in frames of two lines
+                     (FRAME_LINES 2, SLOT_LEAD 1, SLOT_LINES 2, hop_en on, learning off): two
+                     windows, of which the first takes lines 2 and 3. The testbench sends it from
+                     the certain-overflow spread on for the first four lines, so every lock attempt
+                     there overflows and the first window is cut by new searches, and then brings
+                     the lanes together. The expected files hold the model's run in which each of
+                     the four attempts locks and overflows after one row: no packet for burst 0, the
+                     packet of burst 1, four strobes and a cut count of one. The generator and the
+                     model check that every attempt locking before its overflow, with the
+                     overflow after the line event alone or after 1 to EB_DEPTH - 1 rows, gives
+                     the same results. An overflow before the lock would
+                     lose a line event and move the strobes; zero-delay simulation locks first at
+                     these spreads (specification, section Skew absorbed by the elastic buffers).
+``marker_overflow``  Design review row DR-16. The ``skew_over`` kind of stream (SLOT_LEAD 1,
+                     SLOT_LINES 2, hop_en on, learning off) in five lines, of which the first
+                     and the fourth carry the frame marker (FRAME_LINES 3): one window on lines
+                     2 and 3, one packet and one strobe. The testbench sends it with the first
+                     line at a spread beyond EB_DEPTH lane cycles less three core cycles, so
+                     that its lock attempt overflows, and then brings the lanes together. The
+                     slot loop starts on the first line's frame event, so a second event of
+                     that row moves the strobe and the window. The generator and the model check
+                     that every allowed outcome that raises that event (a lock that holds, an
+                     overflow after the event alone, or after 1 to EB_DEPTH - 1 rows) gives
+                     the same results, and that an overflow before the lock, which loses the
+                     frame event and starts the loop a frame later, gives no strobe and no
+                     packet, the stream ending before that strobe.
+``window_edges``     Frames of two lines, FRAME_LINES 2, SLOT_LEAD 1, SLOT_LINES 2, hop_en off
+                     with HOP.fixed = 3, learning off: windows on lines 2 and 3, 6 and 7, and 10
+                     and 11, each closed by a line that also gives a strobe (three packets, six
+                     strobes). Every line carries the same samples, so a whole window gives the
+                     packet of its burst number wherever it lies. The testbench sends it once for
+                     each lane reset or core reset that it places at a swept core cycle around a
+                     window's edges.
+===================  ==============================================================================
 
 Template collision case
 -----------------------
