Bench of release 2.1
====================

Release 2.1 makes the deskew hold only eligible line markers: a marker that
follows at least L_long = 2 x EB_DEPTH - 5 = 27 words of its lane (counted
from the lane's last marker, or from the end of its last reset) or that
carries the frame marker. Held markers must agree on the frame bit, and the
locked state compares the four frame bits as well as the line-marker bits
(plan, section "Release 2.1"; design review rows DR-23 to DR-27). This record
gives the test that shows the fault on release 2.0's RTL, the runs on the
patched RTL, and what moved in the existing runs. The figures come from the
patches of this commit applied by ``make eco-src``, run with ``make eco-bench
THREADS=4``, ``make eco-bench-deskew``, ``make eco-bench-unfixed`` and the
sign-off command's bench, coverage and mutant checks with the ECO's
configuration::

    signoff run signoff/pdr16_eco.toml -j 4 --only lock,design,bench,coverage,mutants --out build/so_eco_bench

The machine was shared with other jobs throughout, at a load average of 7 to
11 on its 15 cores.

The test
--------

``test=short_lines`` (added by ``eco/tb.patch``) sends streams in which every
lane carries the same words and each sample holds its line number in bits
11:4 and its word in bits 3:0. The template learns with a leak shift of 1
and no slot window, so the four lanes' template words of one address stay
equal while the rows are aligned and move about 256 apart for each line that
a row mixes. After each lock the test stops learning and reads the words of
channels 3 and 12 (bin 0) of every lane through the window registers, so a
mixed row is seen at the ports. The streams come from the patched generator
(cases ``short_lines``, ``short_frame``, ``lines_26``, ``lines_27`` and
``long_reset``). Each of the ten passes starts from a core reset, as the
skew passes do:

====  ==============================================================  =========================================
pass  stream and event                                                 expected on the patched RTL
====  ==============================================================  =========================================
0, 1  16-word lines in frames of four, spread 6 words (lanes 2 and 3  lock on the frame marker of row 128,
      latest); search from a core reset that ends between the        rows aligned; after the overflow one
      markers of row 80, or from an overflow of the early lanes       search and overflow flags of the early
      while the late lanes stop just before writing theirs            lanes only
2, 3  the same at 3 words (lanes 0 and 2 latest)                      the same
4, 5  the same at 303.55 ns, 10.93 words (lanes 1 and 3 latest)       the same
6     DR-24: lines of 512, 16 (E) and 16 words (F, frame); lanes 0    lock on F with one search, frame count 1
      and 1 send E at t, lanes 2 and 3 at t + 6 words, and a lane 0   at the lock, no flag, rows aligned
      reset ends at t + 3 words
7, 8  DR-26: lines of 26 and 27 words in frames of two, lanes 1 and   no mixed row; a lock that holds or a
      2 late by the certain-overflow spread less 2 ns (13.15          flagged overflow with a new search; an
      words), search from a core reset between the markers of line   aligned lock once the lanes come
      3                                                               together
9     DR-25: 512-word lines, no spread; a lane 2 reset after which    lock on that marker with one search and
      the lane counts 27 words before the next marker, then a lane   no flag; then a lock one line later after
      0 reset after which it counts 26                                the other lanes' overflow, two searches
====  ==============================================================  =========================================

A lane accepts words from the second lane edge after its reset pin rises
(the reset synchronizer), so the test releases the pin 3 ns before the edge
28 or 27 words ahead of the marker. The bench may hold twelve runs and
``eco/design.json`` has twelve, so ``test=realign`` goes on into this test, as
``test=skew_over`` goes on into the window and marker passes;
``+test=short_lines`` runs it alone, and ``+short_pass=N`` one pass.

Release 2.0's RTL
-----------------

``make eco-bench-unfixed`` builds the patched bench on ``rtl/`` and requires
``test=short_lines`` to fail with mixed rows. It fails at its first pass::

    BENCH FAIL short_lines: 16-word lines, spread 6.000 words, lanes 2 and 3 latest, search after a core reset: rows mixed two lines, lane 2's template word of channel 3 reads 0c2f and lane 0's 0d2e, -1.00 lines apart (at 15360.323 ns)
    release 2.0's RTL fails test=short_lines with mixed rows, and the deskew without the frame-bit agreement fails the deskew bench, as they must

Each pass run alone on release 2.0's RTL gave:

====  ========================================================================
pass  release 2.0
====  ========================================================================
0     rows mixed two lines, lane 2 one line behind lane 0, no flag (DR-23)
1     rows aligned, but every lane overflowed and two searches were counted
2     rows aligned, but the late lanes overflowed (EVENTS 005), one search
3     as pass 1
4     rows mixed two lines, lane 1 one line behind lane 0, no flag (DR-23)
5     as pass 1
6     rows mixed two lines, lanes 2 and 3 one line behind (DR-24)
7     rows mixed two lines on 26-word lines at 13.15 words, no flag (DR-26)
8     passes: overflow flagged, search count 5, no mixed row
9     the 26-word reset locks on the next marker with one search (DR-25)
====  ========================================================================

In the overflow passes the early lanes overflow with their marker word at the
head, and since the buffer holds exactly one 16-word line, the word they drop
is their next marker. Release 2.0's late lanes then hold their marker until
they overflow too, so these passes show an extra overflow rather than mixed
rows there. Pass 2's late lanes held the older marker 13 words ahead, just
under the certain-overflow spread, and overflowed at this run's phases.

The patched RTL
---------------

Every run passes. Run times as ``make eco-bench THREADS=4`` printed them, at a
load average of about 7.5, beside release 2.0's from the record "Bench at
EB_DEPTH 16" (load 9 to 12):

==================  ===============  ===============  ==============================================
run                 release 2.0, s   release 2.1, s   change
==================  ===============  ===============  ==============================================
``workload``        4.62             3.10
``capacity``        1.01             0.83
``skew``            0.60             0.46
``skew_over``       7.49             6.63
``resets``          1.89             1.17             six lane resets now lock a line later
``apb``             4.45             3.07
``backpressure``    0.71             0.58
``window_end``      3.56             3.27
``errors``          0.70             0.69
``realign``         0.59             0.77             goes on into ``test=short_lines``
``skew_sweep``      3.58             2.63
``test_mode``       3.82             4.20
all twelve          33.02            27.40
==================  ===============  ===============  ==============================================

``test=short_lines`` alone took 0.59 s of processor time, and ``test=realign``
with it 1.04 s. The sign-off command's bench check passed all twelve runs in
both of its runs, and read its own simulation time, rtl_simulation_s, as
31.252 s (before the frame count of pass 6 was added) and 37.478 s, with the
coverage runs beside it at ``-j 4``. The second figure is over the 34 s that
design review row DR-27 sets for the release run's bench check. The saving in
the existing runs that DR-27 asks for has not reached this branch yet, and the
two runs of the same bench differ by 6 s with the load alone::

    PASS  bench        20 of 20 items passed, 283 s
    PASS  coverage     3 of 3 items passed, 290 s
    PASS  mutants      2 of 2 items passed, 604 s
    figures: bench_marker_strobe_ns=88.761 bench_capacity_rows_per_us=39.2

The passes of ``test=short_lines`` on the patched RTL::

    short_lines: 16-word lines, spread 6.000 words, lanes 2 and 3 latest, search after a core reset between the markers of row 80: locked on row 128 after 212 core cycles, rows aligned
    short_lines: 16-word lines, spread 6.000 words, lanes 2 and 3 latest, search after an overflow between the markers of row 80: locked on row 128 after 113 core cycles, rows aligned
    short_lines: DR-24, E at row 512, lanes 2 and 3 6 words late, lane 0 reset ending 3 words after lanes 0 and 1 sent E: locked on F, row 528, rows aligned
    short_lines: DR-26, 26-word lines, lanes 1 and 2 late by 13.150 words, core reset ending between the markers of row 78: overflow flagged (EVENTS 009), search count 2, no mixed row; aligned lock once together and reset
    short_lines: DR-26, 27-word lines, lanes 1 and 2 late by 13.150 words, core reset ending between the markers of row 81: overflow flagged (EVENTS 009), search count 4, no mixed row; aligned lock once together and reset
    short_lines: DR-25, lane 2 reset ending 27 counted words before the marker of row 512: locked on row 512, search count 1, EVENTS 000
    short_lines: DR-25, lane 0 reset ending 26 counted words before the marker of row 1024: locked on row 1536, search count 3, EVENTS 00e

The same test passed on the patched RTL's synthesized netlist (``make
eco-synth``, 28,536 cells), built in the simulator with cell models read from
the slow-corner Liberty and no delays, with the same lines and lock times.

Lock time on 16-word lines
--------------------------

On 16-word lines in frames of four (64 words) a search waits for the next
frame marker. The test polls CORE_STATUS from the search's start to the first
read that shows the lock, so the figures carry the time of one status read::

    short_lines: lock time on 16-word lines in frames of 64 words, from the search's start to the first locked read: 113 to 229 core cycles over 6 searches

After a core reset that ends at row 80, the lock comes with the frame marker
of row 128, 48 words later, in 191 to 229 core cycles (1.62 to 1.94 us). After
an overflow the search's start is the first read that shows it, and the lock
came 113 to 151 cycles later. One frame of 64 words is 210 core cycles, so a
lock can take a frame plus the spread.

Moved expectations
------------------

* ``test=resets``: a lane reset whose lane counts fewer than L_long words
  before its next marker now locks a line later. The other lanes hold their
  eligible marker until they overflow (R2-1), so the trial expects two more
  searches and overflow flags of other lanes only, and clears them. Six of the
  eight trials end 16 to 26 counted words before the marker; lane 1's two
  resets of 2 us end further away and keep release 2.0's expectation. Cause:
  the reset rule (DR-25)::

      resets: lane 0 reset ended 26 counted words before its marker: locked a line later with EVENTS 00e, search count 2
      resets: lane 3 reset ended 16 counted words before its marker: locked a line later with EVENTS 007, search count 14

* The cases: the generator writes every case again with a lead-in of words
  before its first marker, so that the model, whose stream starts at the end
  of the core reset, finds that marker eligible as the RTL does after the
  bench's idle words. The lead-in is 25 to 27 words (18 in ``realign``, whose
  lane 3 has a marker in its prefix), carries no random draw, and leaves every
  expected packet, strobe and final template equal to release 2.0's, which was
  compared file by file; only the first-marker indices in meta.hex move.
  ``skew_over``'s first lock attempt stays at the spread under test. The
  generator's idle-word check now compares the template only for cases that
  read it back, since the new cases end on learned words that idle rows
  overwrite. Cause: the eligible rule.
* The model's own tests give their streams a lead-in of 59 words (L_long at
  depth 32), which moves the lock positions that they compare by as much.

``test=realign`` keeps release 2.0's expectations: its lane 0 reset ends more
than 50 counted words before lane 0's next marker. No other run moved.

The model and the deskew bench
------------------------------

``eco/model.patch`` makes the model's deskew take only eligible markers,
move the lanes whose next marker lacks the frame bit to their next frame
marker when another lane's has it, and end a lock at a row whose line or
frame bits differ. ``make eco-model-check`` passes its 45 checks (five new:
L_long at each depth, the first marker after a reset, the lock on a frame
marker on short lines, the frame-bit agreement and the frame-bit mismatch)
and every case folder.

``tb/deskew_tb.sv`` carries the eligible bit and adds five scenarios, all
passing on the patched deskew (``make eco-bench-deskew``): ineligible markers
passed over, held markers popped when a frame marker is found, eligible
markers discarded while frame markers are held, DR-24's order, and a locked
marker row whose frame bits differ::

    marker_overflow: held markers popped when lanes that lost them find the frame marker (DR-24): search count 0, 24 rows popped and 12 dropped, 2 marker rows popped (1 frame), 2 line-marker events (1 frame)
    marker_overflow: frame bits that differ on a locked marker row: search count 2, 36 rows popped and 12 dropped, 3 marker rows popped (2 frame), 4 line-marker events (2 frame)
    BENCH PASS

Release 2.0's deskew has a narrower head port, so ``make eco-bench-unfixed``
runs the deskew bench on the patched deskew with the frame-bit agreement
taken out instead, where it fails (190 events for one row in the first such
scenario).

Coverage and mutants
--------------------

======================  ======================  ==================
check                   result                  bar
======================  ======================  ==================
lines                   99.381 %, 963 of 969    90 %
branches                99.097 %, 439 of 443    90 %
mutants, all            29 of 30 caught         26 of 30
mutants, control logic  19 of 20 caught (2 set  14 of 20
                        aside)
======================  ======================  ==================

Every new line and branch is reached; the uncovered ones are release 2.0's.
The first run of the mutant check left survivor 111, ``locked`` stuck at 1 in
the deskew's locked-row event term, which raises an event whenever every head
holds a line marker. Pass 6 now reads the frame count at the lock on F: with
the mutant, lanes 0 and 1 showing F while lanes 2 and 3 hold E count a frame
before the lock, and the pass reads 2 against 1. The second run caught it
with ``test=realign``. Survivors 23 and 103 are release 1.x's survivors 22
and 102, worked through in the record "Coverage and mutants" as margin that
no port shows; no new test was written for them.

Mutant 111
----------

The mutant check of the release run R2.1 left one control mutant alive::

    deskew.sv:94: u_deskew.locked stuck at 1 in 'locked && !any_reset', in the logic of u_deskew.marker_now

With ``locked`` stuck at 1, the locked-row term of the line-marker event also
fires in the search and wait states, in any cycle in which the four heads
hold line markers with equal frame bits. A marker that is neither eligible
nor a frame marker is discarded by the search, so on lines shorter than 27
words the mutant raises one event, with frame bit 0, for every such row that
reaches the four heads in one cycle. That needs lanes less than a word apart.
Every search of ``test=short_lines`` ran at a spread of 3 words or more,
where each lane's marker is popped before the others arrive. Where the term
can fire in other runs, as when the ineligible marker of a lane after its
reset meets the held markers of the other lanes on 512-word lines, it adds a
line that no check of those runs reads. The extra events carry no frame bit,
so the frame count does not move. The frame count of pass 6 caught the
mutant on the first RTL patch only. Since the locked-row term requires equal
frame bits, the row in which lanes 0 and 1 show F while lanes 2 and 3 hold E
raises no event with the mutant either.

The interface description (section Lines and frames) says that the lines
of such a search raise no line-marker event, so the slot loop takes the frame
event of the lock with those lines missing from its line count. Pass 10 of
``test=short_lines`` checks that through LOOP_STATUS. It sends the
``short_lines`` case with the four lanes together, with CTRL.slot_en set and
SLOT.slot_lines 0, so that no window opens (strobes are not compared). The
loop starts at the lock on the frame marker of row 0 (line count 1) and is
updated at row 64 (line count 5). A lane 2 reset from 5 to 11 words after the
launch of row 64 starts a search, rows 80, 96 and 112 pass during it, and the
lock on the frame marker of row 128 gives line count 6. With the case's FRAME
of 6 lines and LOOP of 0x42, the loop rule of the specification (section Slot
timer) gives P = 0x0057a. The pass reads LOOP_STATUS 0.46 us after row 128,
before the frame event of row 192, and also requires the locked state, one
search, a frame count of 3 and no EVENTS bit. Each row that is counted during
the search raises P by 0x10 (one line shifted by KI = 4).

==================  ================  =============================================
RTL                 LOOP_STATUS       pass 10
==================  ================  =============================================
patched             0x0057a           passes
mutant 111          0x005aa           fails, three lines counted during the search
==================  ================  =============================================

The mutant was also built by hand (line 94 with ``1'b1`` for ``locked``) and
run in the simulator with pass 10 alone at twelve seeds, where every run
failed, while the patched RTL passed all twelve. In ``test=realign``, which
goes on into this test, the mutant fails with::

    BENCH FAIL realign: slot loop across a search on 16-word lines, lanes together, lane 2 reset after the frame event of row 64: LOOP_STATUS reads 005aa after the lock on row 128, the loop rule gives 0057a for frame events at line counts 1, 5 and 6 (at 340100.323 ns)

The sign-off command's bench, coverage and mutant checks with the ECO's
configuration then ran on this commit's patches::

    signoff run signoff/pdr16_eco.toml -j 6 --only lock,design,bench,coverage,mutants --out build/so_mut

It passed every check and caught mutant 111 with ``test=realign``, whose log
reads the same LOOP_STATUS of 005aa. Its mutant lines::

    PASS  bench        20 of 20 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  mutants      2 of 2 items passed, 360 s
            note: survivor 23 (all): correlator.sv:274: u_corr0.read_age[2] stuck at 1 in 'read_age >= DRAIN - 3'd1', in the logic of u_corr0.drain_done (Yosys's $ge, pin A, bit 2 of 3)
            note: survivor 103 (control): noise_template.sv:63: '!row_stage[1]' stuck at 1, in the logic of u_tmpl2.idle_edge

    111,control,caught,"test=realign,cases=cases","deskew.sv:94: u_deskew.locked stuck at 1 in 'locked && !any_reset', in the logic of u_deskew.marker_now"

All mutants: 29 of 30 caught. Control mutants: 19 of 20 caught, with 94 and
97 set aside by rule. Survivors 23 and 103 are those of release 1.x (section
Coverage and mutants). The bench check read rtl_simulation_s = 21.027 s
against the 34 s of design review row DR-27 (22.7 s in the release run).
Pass 10 run alone took 0.04 s. The run used 6 threads on a machine shared
with other jobs, at a load average of about 5 to 6. The ECO's netlists did
not run pass 10.

Not run, and weaknesses
-----------------------

* The ECO's routed netlist is not in this work tree, so neither the new test
  nor the sign-off's gate simulations ran on it. The synthesized netlist ran
  ``test=short_lines`` alone, in the simulator with zero delay, not by the
  sign-off's gatesim check.
* Release 2.0's RTL fails the overflow passes on the counts, not on mixed
  rows (section Release 2.0's RTL). The mixed rows after a search that an
  overflow starts are shown only by the model's reasoning, not by a failing
  pass.
* With the first patch, a locked marker row whose line bits agree and whose
  frame bits differ raised the line-marker event, with lane 0's frame bit, in
  the cycle of its alignment error, which release 2.0 never did for a
  misaligned row. The RTL was changed for it (section After this record).
* Both DR-26 passes ended in a flagged overflow at this run's phases, so no
  lock that held at 13.15 words was seen. The test requires that no mixed
  row was popped, but checks two template addresses of each lane, bin 0 of
  channels 3 and 12; every mixed row changes both.
* The DR-25 boundary rests on the two-edge lane reset synchronizer: the test
  counts words from the second lane edge after the pin rises.
* Lock times are read at the rate of CORE_STATUS reads.
* Only EB_DEPTH = 16 ran; L_long at depths 8 and 32 is checked in the model
  alone.
* The run times were measured on a shared machine, and the sign-off's bench
  time read 37.478 s, over the 34 s of DR-27, in its second run.

After this record
-----------------

The record above was made on release 2.0's testbench before the bench-time
change of commit 338527c reached it, and on the first RTL patch. Three
changes followed on main:

* The RTL (commit 62ff150): a locked marker row raises its line-marker event
  only when its four frame bits agree as well, so a frame-bit mismatch gives
  the alignment error and no event. The deskew bench's frame-bit mismatch
  scenario now requires that, and fails on the first patch::

      BENCH FAIL marker_overflow: frame bits that differ on a locked marker row: line-marker event for the misaligned marker row (at 61470.396 ns)

  and passes on the corrected deskew::

      marker_overflow: frame bits that differ on a locked marker row: search count 2, 36 rows popped and 12 dropped, 3 marker rows popped (2 frame), 3 line-marker events (2 frame)

* The testbench patch was made again on the bench of commit 338527c, whose
  passes send their stream only 16 words past their last line marker. The
  DR-25 pass reads its flags after the second lane reset later than that,
  and failed on the tail's idle words (tag errors in EVENTS 0fe); it now
  sends its whole case (commit 5fa1241).
* At commit 5fa1241 every run of ``make eco-bench`` passed on the patched
  RTL (in seconds, on a shared machine): workload 2.39, capacity 0.56, skew
  0.31, skew_over 4.92, resets 1.19, apb 2.63, backpressure 0.46,
  window_end 2.69, errors 0.45, realign with short_lines 0.80, skew_sweep
  2.97, test_mode 2.80, 22.2 s in all. ``test=short_lines`` also passed on
  the ECO's routed netlist of the development layout (DEF 23f07e69...) with
  the slow corner's delays, in the project's skew runs with delays
  (``make eco-checks``, 19.7 s of simulation), beside ``test=skew_sweep``
  and ``test=skew``. The release run's own figures are in the run record
  "Release 2.1".

