DR-16 failing test
==================

This record gives the failing test of design review row DR-16, a second
line-marker event from one marker row, the fault DR-17 that the test found
next, and release 1.3's change, which fixes both. The figures come from
commit 9f1d3d3 (release 1.2's sources with ``eco/rtl.patch``,
``eco/tb.patch``, ``eco/model.patch`` and ``eco/cases.patch``, EB_DEPTH 8),
run in the simulator with ``make eco-bench-signoff THREADS=4`` (the
sign-off command's lock, design and bench checks with the ECO's
configuration), ``make eco-bench-deskew THREADS=2`` and ``make
eco-bench-unfixed``. The run of ``test=skew_over`` on release 1.2's RTL
quoted below is that of commit a652c97, whose testbench, model and case
patches are those of 9f1d3d3.

Cause
-----

The deskew raises the line-marker event at the lock edge, before the marker
row pops. In release 1.2 an overflow event in the first locked cycle, or while
the marker row waited for a busy row slot, sent the deskew to search with the
row still at every head, so the search locked on it again in the next cycle
and raised a second event. The slot timer's line count then ran one line
ahead, and on a frame-marker row the frame count in CORE_STATUS advanced twice
and the loop took a frame event at a period of zero lines.

The change
----------

``eco/rtl.patch`` adds one branch to the deskew's pop logic. An overflow in
the locked state, with no lane in reset, pops each lane's head word that
carries the line marker, as the wait state's overflow pops its held markers::

    end else if (locked && any_overflow) begin
        lane_pop = present & head_line;
    end else if (locked) begin

The search that follows starts past that line and locks on the next line
marker. The lock's event stays the row's one event, and the row and the rest
of its line are dropped, which is the model's outcome of an overflow after the
event and before the first row. An overflow in the cycle in which a new
marker row reaches the heads stops that cycle's event, as in release 1.2, and
the line is then dropped with no event, as at an overflow before a lock. No
register and no part of the marker_seen logic changes (specification, sections Deskew and
Skew absorbed by the elastic buffers).

The deskew bench
----------------

``tb/deskew_tb.sv`` (added by ``eco/tb.patch``) drives the deskew alone from
four abstract buffers whose words carry their row number, and forces lane 0's
overflow event. It holds every marker row to at most one event, and every
popped marker row to exactly one event before its pop, and checks that popped
rows do not mix rows, that rows outside the line that met the overflow are all
popped, and the search count. Of its 12 scenarios, release 1.2's deskew fails
five, each with two or three events for one row (``make eco-bench-unfixed``)::

    BENCH FAIL marker_overflow: overflow in the first locked cycle: 2 line-marker events for row 0 (at 3516.710 ns)
    marker_overflow: overflow in the first locked cycle: search count 1, 36 rows popped and 0 dropped, 3 marker rows popped (2 frame), 4 line-marker events (3 frame)
    BENCH FAIL marker_overflow: overflow in the first locked cycle of two locks in turn: 3 line-marker events for row 0 (at 10363.702 ns)
    BENCH FAIL marker_overflow: busy slot: overflow one cycle after the marker row reached the heads: 2 line-marker events for row 12 (at 20837.566 ns)
    BENCH FAIL marker_overflow: busy slot: overflow in the slot's last cycle, the marker row's pop cycle: 2 line-marker events for row 12 (at 24261.062 ns)
    BENCH FAIL marker_overflow: 5 scenarios failed

On the patched deskew all 12 pass (``make eco-bench-deskew``). The first line
below drops the frame row's line after its one event, and the second drops a
frame row that met the overflow as it reached the heads, with no event::

    marker_overflow: overflow in the first locked cycle: search count 1, 24 rows popped and 12 dropped, 2 marker rows popped (1 frame), 3 line-marker events (2 frame)
    marker_overflow: busy slot: overflow as the marker row reaches the heads: search count 1, 24 rows popped and 12 dropped, 2 marker rows popped (0 frame), 2 line-marker events (0 frame)
    BENCH PASS

The marker passes from the ports
--------------------------------

The bench may hold twelve runs, and ``eco/design.json`` has twelve, so the
port-level sweep is a third part of ``test=skew_over``, after its spread sweep
and the window passes. Case ``marker_overflow`` (written by the patched
generator) has five lines. The first carries the first frame marker and is
the only one at the spread under test, so its event starts the slot loop. The
specification (section Skew absorbed by the elastic buffers) puts the
overflow in the first locked cycle, at zero delay, for S - a from 205.27 to
213.74 ns at depth 8, a being the time from a core edge to the latest
marker's write edge. The 81 passes take S - a from 196.79 to 222.79 ns in
1 ns steps at a = 1.412, 4.236 and 7.060 ns, the latest lane in turn. Each
pass must flag the overflow, count one search (or one for each lane that
overflowed where the first overflow came before the lock), count the frame at
most once, flag no alignment error, and then give the model's strobe, window
and packet, or none where the frame was lost before the lock.

On release 1.2's RTL the first pass in the range fails on the frame count
(0x0002 in CORE_STATUS bits 31:16)::

    BENCH FAIL skew_over: marker_overflow at a spread of 7.460 words (S - a 205.794 ns), lane 1 latest: EVENTS 00d and CORE_STATUS 000201f2 after the line, expected an overflow, one new search (one for each lane that overflowed where the first overflow came before the lock) and at most one frame

On the patched RTL all 81 pass, and so do the spread sweep and the window
passes::

    skew_over: 156 passes from 3.000 to 7.250 words (certain overflow from 5.222), 64 aligned, 92 with overflow and new search, 156 packets and 156 strobes as the model
    window_cut: 4 passes from the certain-overflow spread on, each with its first window cut and not sent (DR-15)
    marker_overflow: 81 passes, 51 with the frame counted once and 30 with the frame lost before the lock; at zero delay 27 passes pop rows first, 24 take the overflow in the first locked cycle and 30 before the lock (DR-16)
    BENCH PASS

The 30 passes that lost the frame are exactly those that the specification
puts before the lock, and each counted two searches, as another lane
overflowed in the next wait (R2-1). The 24 passes in the range and the 27
below it counted the frame once and one search.

DR-17, found by the first change tried
--------------------------------------

The first change for DR-16 (``eco/rtl.patch`` of commit a652c97) kept
marker_seen set across the overflow and gated the lock's event with it, so
the search still locked again on the marker row but raised no second event.
On it the first pass in the range counted the frame once and then failed on
the alignment error (bit 8 of EVENTS)::

    +test=skew_over          FAIL    7.32 s  BENCH FAIL skew_over: marker_overflow at a spread of 7.460 words (S - a 205.794 ns), lane 1 latest: register 050 reads 0000010d, expected 0000000d under mask 000001ff

The overflow came from a drop: the earliest lane lost the words from EB_DEPTH
rows past the marker on, and its run of drops sends one event only, so the
relock popped rows that mixed two sampling instants from the first dropped
word to the end of the line. Release 1.2 does the same after its second
event. A probe in an uncommitted copy of the bench, which follows the
deskew's rows by the stream's samples, sent the ``skew_over`` stream at a
spread of 210 ns with the latest write edge 0.5 ns after a core edge. On
release 1.2's RTL and on the first change alike the earliest lanes dropped
four words, and the relock popped rows 0 to 7 whole and then 52 rows in which
lane 3 was four words behind lanes 0 to 2. The same probe swept S from 196 to
226 ns in 1 ns steps at a = 0.5, 2.5, 4.5 and 6.5 ns, with the stream's two
plain lines at the spread. Both gave the alignment error at the same 48 of
124 passes (S - a from 203.5 to 219.5 ns, wider than the range above since
the second line's attempt starts from other buffer levels), and the present
change at none. Because the present change pops the marker words, there is
no relock, and it fixes DR-16 and DR-17 together.

Results
-------

======================================  =====================  ============================
run                                     release 1.2's RTL      release 1.3, patched
======================================  =====================  ============================
deskew bench, 12 scenarios              5 fail                 12 pass
``test=skew_over`` marker passes        fail at the first      81 pass (frame counted in
                                        pass in the range      51, lost before the lock
                                        (frame count 2)        in 30)
``test=skew_over`` spread, window cut   not recorded           156 and 4 passes pass
other eleven runs                       not run                pass
sign-off, lock, design and bench        not run                PASS: 2 of 2, 14 of 14 and
                                                               20 of 20 items, 87 s
======================================  =====================  ============================

The patched sign-off run gave bench_marker_strobe_ns = 88.232 and
bench_capacity_rows_per_us = 39.2.

Not covered
-----------

* From the ports, only the first lock of a line meets the overflow: at zero
  delay a lock that holds keeps holding, so a marker row that waits for a busy
  slot, or reaches the heads in the locked state, never meets an overflow
  there. The deskew bench alone covers those cases.
* The deskew bench's buffers drop no words, so its mixed-row check cannot see
  DR-17. Only the marker passes, through the alignment error, and the
  uncommitted probe see it.
* An overflow in the locked state while one lane's marker word has not yet
  reached its head pops the other lanes' marker words only. By reading the
  RTL, that lane then holds its marker in the next wait, and its own overflow
  there adds one search and drops the line with no event, as in R2-1. Neither
  bench drives this case.
* The marker passes run at zero delay. They were not run with annotated
  delays. The sign-off's gate simulations of the release run R1.3 repeated
  them on the patched synthesis and the ECO's routed netlist, from four start
  states each, and all passed with the same counts (run record "Release
  1.3").
* The deskew bench runs outside the sign-off command, since the sign-off's
  bench may not reach inside the design. ``make ci`` runs it with ``make
  eco-bench-deskew``, and ``make signoff`` runs that and ``make
  eco-bench-unfixed``.
* No mutant of the change was made. The mutant that undoes it is release
  1.2's deskew itself, which both benches kill with ``make
  eco-bench-unfixed``: the deskew bench at 9f1d3d3, the marker passes at
  a652c97 (above).
  Coverage and mutants of the patched bench are measured by the release
  run's sign-off, not here.
