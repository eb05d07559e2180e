DR-16 failing test
==================

This record gives the failing test of design review row DR-16, a second
line-marker event from one marker row, and what the test found beyond it. The
figures come from commit a652c97 (release 1.2's sources with ``eco/rtl.patch``,
``eco/tb.patch``, ``eco/model.patch`` and ``eco/cases.patch``, EB_DEPTH 8), run
with ``make eco-bench``, ``make eco-bench-deskew`` and ``make
eco-bench-unfixed`` at THREADS=2 in the simulator.

Cause
-----

The deskew raises the line-marker event at the lock edge, before the marker
row pops, and sets marker_seen. In release 1.2 an overflow event in the first
locked cycle, or while the marker row waits for a busy row slot, sent the
deskew to search and cleared marker_seen. The row was still at every head, so
the search locked on it again in the next cycle and raised a second event.
The slot timer's line count then ran one line ahead, and on a frame-marker
row the frame count in CORE_STATUS advanced twice and the loop took a frame
event at a period of zero lines.

The change of ``eco/rtl.patch`` keeps marker_seen when the locked state leaves
for search on an overflow and gates the lock's event with it, so the relock
raises no event. The model gains the outcome of an overflow between the
lock's event and its first row, with the one event and no row of the attempt
(specification, section Skew absorbed by the elastic buffers).

The deskew bench
----------------

``tb/deskew_tb.sv`` (added by ``eco/tb.patch``) drives the deskew alone from
four abstract buffers whose words carry their row number, and forces lane 0's
overflow event. It holds every marker row to at most one event, and every
popped marker row to exactly one event before its pop, and checks that popped
rows do not mix rows, that rows outside the line that met the overflow are all
popped, and the search count. The sign-off's bench may not reach inside the
design, so this bench runs from ``make eco-bench-deskew``, outside the
sign-off. Of its 12 scenarios, release 1.2's deskew fails five, each with two
or three events for one row (``make eco-bench-unfixed``)::

    BENCH FAIL marker_overflow: overflow in the first locked cycle: 2 line-marker events for row 0 (at 3516.710 ns)
    marker_overflow: overflow in the first locked cycle: search count 1, 36 rows popped and 0 dropped, 3 marker rows popped (2 frame), 4 line-marker events (3 frame)
    BENCH FAIL marker_overflow: overflow in the first locked cycle of two locks in turn: 3 line-marker events for row 0 (at 10363.702 ns)
    BENCH FAIL marker_overflow: busy slot: overflow one cycle after the marker row reached the heads: 2 line-marker events for row 12 (at 20837.566 ns)
    BENCH FAIL marker_overflow: busy slot: overflow in the slot's last cycle, the marker row's pop cycle: 2 line-marker events for row 12 (at 24261.062 ns)
    BENCH FAIL marker_overflow: 5 scenarios failed

On the patched deskew all 12 pass (``make eco-bench-deskew``)::

    marker_overflow: overflow in the first locked cycle: search count 1, 36 rows popped and 0 dropped, 3 marker rows popped (2 frame), 3 line-marker events (2 frame)
    marker_overflow: busy slot: overflow in the slot's last cycle, the marker row's pop cycle: search count 1, 36 rows popped and 0 dropped, 3 marker rows popped (1 frame), 3 line-marker events (1 frame)
    BENCH PASS

Two copies of the patched deskew, each with one part of the change undone,
fail it too: with the lock's event no longer gated by marker_seen, the same
five scenarios; with marker_seen also kept on a lane reset in the overflow's
cycle, the scenario of a one-row line whose reset ends before the next
line's lock (``marker row 1 popped after 0 line-marker events``).

The marker passes from the ports
--------------------------------

The bench may hold twelve runs, and ``eco/design.json`` has twelve, so the
port-level sweep is a third part of ``test=skew_over``, after its spread sweep
and the window passes, as its window passes are. Case ``marker_overflow``
(written by the patched generator) has five lines; the first carries the
first frame marker and is the only one at the spread under test, so its event
starts the slot loop. The specification (section Skew absorbed by the elastic
buffers) puts the overflow in the first locked cycle, at zero delay, for S - a
from 205.27 to 213.74 ns at depth 8, a being the time from a core edge to the
latest marker's write edge. The 81 passes take S - a from 196.79 to 222.79 ns
in 1 ns steps at a = 1.412, 4.236 and 7.060 ns, the latest lane in turn. Each
pass must flag the overflow, count one search (or one for each lane that
overflowed where the first overflow came before the lock), count the frame at
most once, flag no alignment error, and then give the model's strobe, window
and packet, or none where the frame was lost before the lock.

On release 1.2's RTL the first pass in the range fails on the frame count
(0x0002 in CORE_STATUS bits 31:16)::

    BENCH FAIL skew_over: marker_overflow at a spread of 7.460 words (S - a 205.794 ns), lane 1 latest: EVENTS 00d and CORE_STATUS 000201f2 after the line, expected an overflow, one new search (one for each lane that overflowed where the first overflow came before the lock) and at most one frame

On the patched RTL (``make eco-bench``) the eleven other runs pass, the spread
sweep and the window passes of ``test=skew_over`` pass as before, and so do
the nine marker passes below the range. The first pass in the range counts the
frame once, and then fails on the alignment error::

    marker_overflow at a spread of 7.424 words (S - a 204.794 ns), lane 0 latest, write edge 1412 ps after a core edge: EVENTS 006, search count 1, frame count 1 after the line; then 1 packet and 1 strobe as the model
    +test=skew_over          FAIL    7.32 s  BENCH FAIL skew_over: marker_overflow at a spread of 7.460 words (S - a 205.794 ns), lane 1 latest: register 050 reads 0000010d, expected 0000000d under mask 000001ff

DR-17: the relock pops mixed rows
---------------------------------

The search that follows the overflow locks again on the marker row, as the
patch intends, but the overflow came from a drop: the earliest lane lost the
words from EB_DEPTH rows past the marker on, and its run of drops sends one
event only. The rows from the first dropped word to the end of the line mix
two sampling instants until the next line marker raises the alignment error.
A probe in an uncommitted copy of the bench, which follows the deskew's rows
by the stream's samples, sent the ``skew_over`` stream at a spread of 210 ns
with the latest write edge 0.5 ns after a core edge. On release 1.2's and on
the patched RTL alike the earliest lanes dropped four words, the relock popped
rows 0 to 7 whole and then 52 rows in which lane 3 was four words behind lanes
0 to 2, and the next line marker raised the alignment error. The same probe
swept S from 196 to 226 ns in 1 ns steps at a = 0.5, 2.5, 4.5 and 6.5 ns, with
the stream's two plain lines at the spread: release 1.2's and the patched RTL
gave the alignment error at the same 48 of 124 passes (S - a from 203.5 to
219.5 ns, wider than the range above since the second line's attempt starts
from other buffer levels), and the change below at none. Release 1.3 as patched therefore still pops mixed rows, which the
specification never allows, and the run fails; design review row DR-17 holds
it, open.

A change tried on release 1.2's deskew outside the repository pops the marker
words at the heads on an overflow in the locked state, as the wait state pops
its held markers, so that the search starts past the line::

    end else if (locked && any_overflow) begin
        lane_pop = present & head_line;
    end else if (locked) begin

With it the marker row's event is raised once without marker_seen being kept,
and the row is dropped, which is the model's new outcome. Built with the
patched bench of commit a652c97 (the 12 runs by hand, one after the other, in
33.5 s together on a loaded machine), it passed the deskew bench and all
twelve runs, ``test=skew_over`` in 12.5 s::

    skew_over: 156 passes from 3.000 to 7.250 words (certain overflow from 5.222), 64 aligned, 92 with overflow and new search, 156 packets and 156 strobes as the model
    marker_overflow: 81 passes, 51 with the frame counted once and 30 with the frame lost before the lock; at zero delay 27 passes pop rows first, 24 take the overflow in the first locked cycle and 30 before the lock (DR-16)
    BENCH PASS

The 30 passes that lost the frame are exactly those that the specification
puts before the lock, and each of them counted two searches, as another lane
overflowed in the next wait (R2-1). The 24 passes in the range counted the
frame once and one search, as did the 27 below it. The change was not synthesized, and
``eco/rtl.patch`` is unchanged.

Results
-------

==============================  ====================  ======================  =======================
run                             release 1.2's RTL     release 1.3, patched    change tried (DR-17)
==============================  ====================  ======================  =======================
deskew bench, 12 scenarios      5 fail                pass                    pass
``test=skew_over`` marker       fails at the first    fails at the first      81 pass (frame
passes                          pass in the range     pass in the range       counted in 51,
                                (frame count 2)       (alignment error)       lost in 30)
other eleven runs               not run               pass                    pass
==============================  ====================  ======================  =======================

Not covered
-----------

* From the ports, only the first lock of a line meets the overflow: at zero
  delay a lock that holds keeps holding, so a marker row that waits for a busy
  slot never meets an overflow there. The deskew bench alone covers that case.
* The marker passes run at zero delay. They were not run with annotated
  delays, and the sign-off's gate simulations, which repeat every run on the
  netlists, were not run here; the release run R1.3 is to run them.
* The check that CI runs, ``signoff run signoff/pdr_eco.toml -j 4 --only
  lock,design,bench``, fails at commit a652c97 on ``test=skew_over`` alone,
  as above, and will fail until DR-17 is mended or listed as open (81 s for
  the bench check, its build included)::

      PASS  design       14 of 14 items passed, 2 s
      FAIL  bench        19 of 20 items passed, 81 s
              fail run/test=skew_over,cases=cases: BENCH FAIL skew_over: marker_overflow at a spread of 7.460 words (S - a 205.794 ns), lane 1 latest: register 050 reads 0000010d, expected 0000000d under mask 000001ff
* Coverage and mutants of the patched bench were not measured.
