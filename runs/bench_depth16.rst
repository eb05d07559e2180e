Bench at EB_DEPTH 16
====================

Release 2.0 builds the block at EB_DEPTH = 16, where the skew rule absorbs
EB_DEPTH - 6 = 10 words (plus or minus 5) and zero delay overflows every lock
attempt from EB_DEPTH - 2 = 14 words. The cases were written again by the
generator at that depth, and at commit 9a2f8f2 every run of the bench passed,
but in 57 s on a loaded machine against the 40 s that all runs may take
together (``test=skew_over`` 18.8 s, ``test=skew_sweep`` 14.6 s). This record gives the bench as it now
stands: the skew runs cut to the steps that decide something at depth 16, the
marker-to-strobe bound measured under skew, and two deskew cases that release
1.3 had left to reasoning. The figures come from commit d9d3b82, run in the
simulator with ``make bench THREADS=4``, ``make bench-deskew`` and ``make
bench-unfixed``.

Run times
---------

Each run's time as ``make bench`` prints it. Before is the bench of commit
9a2f8f2, with the same RTL, built the same way. The 57 s of the release's
first run came with synthesis running beside it. The machine was shared with other jobs in both
measurements: a load average of about 5 on its 15 cores before, and 9 to 12
after. Run on their own right after the second measurement, the twelve runs
took 31.9 s of processor time together (``/usr/bin/time``, same load).

==================  ==========  ==========  ======================================
run                 before, s   after, s    change
==================  ==========  ==========  ======================================
``workload``        4.03        4.62
``capacity``        0.84        1.01
``skew``            0.48        0.60
``skew_over``       17.08       7.49        68 spread, 4 window and 36 marker
                                            passes against 156, 4 and 81
``resets``          1.63        1.89
``apb``             4.15        4.45
``backpressure``    0.71        0.71
``window_end``      3.50        3.56
``errors``          0.64        0.70        late marker added
``realign``         0.55        0.59
``skew_sweep``      11.28       3.58        61 passes against 177
``test_mode``       4.00        3.82
all twelve          48.89       33.02       load about 5 before, 9 to 12 after
==================  ==========  ==========  ======================================

The runs that were not changed took 1.07 times as long in the second
measurement as in the first, so at the first measurement's load the bench
would take about 31 s, within the 32 s that the runs may take on an idle
machine. The sign-off's own bench check measured its time too (section
Coverage and mutants).

Every pass of the skew runs now starts 1.6 us after it is planned, against
3 us, which still covers the stretched lane cycles, the resets and the
configuration write, and waits 0.6 us after the stream against 1 us, which
still covers the 67 words of a packet that would start late.

Skew sweep
----------

``test=skew_sweep`` sends the ``skew_sweep`` stream once for each pass, as in
release 1.x (run record "Skew sweep"), in these steps:

* whole words from no spread to EB_DEPTH - 6 = 10 words;
* quarter words within the last word, 10.25, 10.5 and 10.75 words;
* the decisive step, (EB_DEPTH - 5) x 27.777 - 2 ns = 303.55 ns (10.928 words),
  with the other lanes both together and spread evenly.

Each lane is the latest in turn, and the latest lane's marker write edge comes
50 to 600 ps after a core edge, so that its word just misses that edge. The
specification's edge count gives no overflow below (EB_DEPTH - 2) x 27.777 -
66.64 ns = 322.24 ns: the rule's end, (EB_DEPTH - 5) x 27.777 = 305.55 ns,
lies 16.7 ns inside that bound at every depth, and the decisive step 18.7 ns. All 61 passes locked on row 0 with no search and no flag and
gave the model's packet and strobe::

    skew_sweep: spread 10.928 words, lane 2 latest, lanes at 0.000 0.000 10.928 0.000 words, write edge 76 ps after a core edge: locked on row 0, search count 0, EVENTS 000, 1 packet and 1 strobe as the model, marker to strobe 88.148 ns
    skew_sweep: spread 10.928 words, lane 3 latest, lanes at 0.000 3.643 7.285 10.928 words, write edge 498 ps after a core edge: locked on row 0, search count 0, EVENTS 000, 1 packet and 1 strobe as the model, marker to strobe 87.726 ns
    skew_sweep: 61 passes (full), 61 packets and 61 strobes as the model
    skew_sweep: marker to strobe 87.673 ns at no spread, 88.035 ns at EB_DEPTH - 6 words, at most 88.172 ns over the sweep, bound 123.346 ns
    BENCH PASS

Marker to strobe. Every pass measures the time from the lane clock edge that
launches the last lane's line marker to the rise of slot_strobe at its pin,
and fails above 2 x 27.777 + 8 x 8.474 = 123.35 ns. The rise is taken at the
pin, so that a run with annotated delays measures the output path too. At
zero delay the pin rises at the core edge.

=================  ==========  ==============
spread             passes      longest, ns
=================  ==========  ==============
none               1           87.673
10 words           4           88.035
whole sweep        61          88.172
=================  ==========  ==============

The latency does not grow with the skew, since at the lock the last lane's
buffer holds only its marker word. The FIGURE marker_strobe_ns of
``test=workload`` is measured as before, from the core edge, and reads
89.208 ns.

``+sweep=decisive`` keeps no spread, 10 words and the decisive step, 13
passes, for the runs with annotated delays (section Runs with the slow
corner's delays).

Skew beyond the rule
--------------------

``test=skew_over`` sends the ``skew_over`` stream from EB_DEPTH - 5 = 11 words
(meta[14]) to 14.5 words, past the specification's certain-overflow spread of
13.22 words (meta[15]) and the zero-delay one of 14 words. It steps in whole
words to 12, then half words, and quarter words from 12.75 to 13.5 words, where
zero delay turns from a lock that holds to an overflow at every phase. In the
quarter-word steps the latest marker's write edge falls once in each third of
the core cycle, elsewhere once anywhere in it, and each lane is the latest in
turn: 68 passes. The checks are those of release 1.x (run record "Skew beyond
the rule"), against the outcomes that the model allows.

=================  ==================  ======  =======  ===================================
spread, words      range               passes  aligned  overflow and new search
=================  ==================  ======  =======  ===================================
11, 12, 12.5       free                12      12       0
12.75              free                12      12       0
13.0               free                12      4        8 (write edge 1.3 to 5.2 ns after a
                                                        core edge, aligned at 7.9 to 8.3 ns)
13.25, 13.5        certain overflow    24      0        24
14, 14.5           certain overflow    8       0        8
=================  ==================  ======  =======  ===================================

At 13 words the passes overflowed where the specification's zero-delay
condition puts it, with the write edge at most 6.12 ns after a core edge, as
at depth 8. Every packet and strobe was the model's and no alignment or tag
error was flagged. The four window passes (DR-15) cut and dropped the first
window at 13.47 to 14.22 words, as before.

Marker passes (DR-16, DR-17). At zero delay the earliest lane's overflow
reaches the deskew in a core cycle set by S - a, a being the time from a core
edge to the latest marker's write edge. The passes now run over four core
cycles below EB_DEPTH lane cycles, one more than before, in thirds of a core
cycle at a = 1.412, 4.236 and 7.060 ns, 36 passes:

====================  ========================================  ======  ========================
S - a, ns             where the overflow meets the deskew       passes  outcome
====================  ========================================  ======  ========================
410.54 to 419.01      while row 1 waits for the busy slot (a    6       frame once, one search
                      at most 6.12 ns)
410.54 to 419.01      before the latest lane shows row 1        3       frame once, one search
419.01 to 427.48      the cycle after the marker row's pop      9       frame once, one search
427.48 to 435.96      first locked cycle                        9       frame once, one search
435.96 to 444.43      wait state, before the lock               9       frame lost, two searches
====================  ========================================  ======  ========================

Each pass now also holds its zero-delay outcome: the frame counted once with
one search where the lock comes first, and lost where the overflow does.
Where the cycles of the overflow give the same outcome at the ports, a probe
placed them: a copy of the bench, not committed, that printed the deskew's
state, slot count and heads at each overflow event. It showed the lowest
cycle with the slot still busy and all four heads holding row 1 at a = 1.412
and 4.236 ns, and with the latest lane empty at 7.060 ns, the next cycle with
the slot just taken, the third with the marker row at every head, and the
fourth in the wait state.

Overflow while a lane's marker is not yet at its head
-----------------------------------------------------

Release 1.3's record ("DR-16 failing test", Not covered) left this case to
reading the RTL. The specification (sections Deskew and Skew absorbed by the
elastic buffers) decides it. An overflow in the locked state pops every head
word that carries the line marker, so the lanes that show the marker lose it
and the search holds no lane. The late lane then holds its own marker in the
wait state, overflows once its buffer fills (R2-1), and the held marker is
popped. The line's event is due only at a lock or when all four heads carry
the marker, neither of which happens, so it is not raised, and the next line
locks.

``test=errors`` drives it from the ports. Once the deskew is locked, the
latest lane's clock stops for 2 x EB_DEPTH lane cycles at the edge that would
write its marker word of a frame-marker row. The other lanes fill, and the
first of them overflows with the three marker words at the heads. While the
lane is stopped the bench expects search with one more search and no flag of
that lane, and at the next line a lock with two more searches, the late lane's
overflow flag, no tag or alignment flag and no frame counted for the line.
The frame after it must be counted. The other lanes then stop for as long, so the
skew stays as it was. The run passed::

    errors: lane 3 stopped for 32 lane cycles before its marker of frame-marker row 1216; EVENTS 00f, search count 5, locked again on row 1280, frame counted at the next frame only

The probe above showed lane 1's overflow reaching the deskew in the locked
state with lanes 0 to 2 present, each with its marker at the head, and lane 3
empty, lanes 2 and 0 following in search, and lane 3's overflow in the wait
state with lane 3 alone held. The deskew bench adds the same case with exact
cycles (lanes 0 to 2 show the marker row after the line before it has popped,
lane 3 shows it after the overflow), which must raise no event for the row,
pop none of its line and count two searches. It passed.

Overflow in a busy row slot
---------------------------

A row popped at edge P holds its slot through P + 2, so a row waits for a busy
slot only when the last of its four words shows in the core within two core
cycles after the previous pop. In the locked state a row pops in the cycle in
which its last word shows, unless it waits. Each lane writes one word per lane
cycle, so at zero delay successive words of one lane show at least three core
cycles apart (27.777 ns against 3 x 8.474 = 25.42 ns). The lock adds one
cycle: it is decided in the cycle in which the last marker shows and pops the
marker row in the next. Row 1 can therefore show two cycles after the marker
row's pop and wait one cycle, and that cycle carries on while the last lane's
words keep showing three cycles apart. It ends at the first gap of four
cycles, which comes within any four rows (4 x 27.777 = 111.1 ns against 13 x
8.474 = 110.2 ns). So only rows 1 to 3 after a lock can wait for a busy slot.

From the ports the marker passes reach that case: at S - a from 410.54 to
419.01 ns, with a at most 4 x 8.474 - 27.777 = 6.12 ns, the overflow comes in
the cycle in which row 1 waits (six passes, seen in the probe). A marker row,
however, is among rows 1 to 3 only on a line of one to three words, and the
specification allows no line shorter than 16 words, so no port timing at zero
delay makes a marker row wait for a busy slot. The deskew bench keeps that
case, an overflow in each cycle of a busy slot while the marker row waits
(four scenarios, unchanged). In silicon the spacing of three cycles is not
certain: a metastable first stage that resolves a cycle late for one word and
not the next, or the 2.0 ns bit skew at the capacity run's 25.51 ns lane
cycle, can bring two words of a lane two cycles apart.

The deskew bench
----------------

The deskew has no depth parameter and the bench's buffers hold any number of
words, so nothing in it changes with EB_DEPTH. Its new scenario is the late
marker above. ``make bench-deskew`` passed all 13 scenarios. ``make
bench-unfixed``, on release 1.2's deskew from ``tests/cases/deskew_unfixed.patch``,
now also runs ``test=errors`` and requires it to fail at the late marker. All
three failed as they must::

    BENCH FAIL marker_overflow: overflow while lane 3's marker is not yet at its head: line-marker event for row 12, which never stood at every head (at 44395.286 ns)
    BENCH FAIL marker_overflow: 6 scenarios failed
    BENCH FAIL skew_over: marker_overflow at a spread of 15.492 words (S - a 428.896 ns), lane 2 latest: EVENTS 001 and CORE_STATUS 000201f2 after the line, expected an overflow, one new search (one for each lane that overflowed where the first overflow came before the lock) and at most one frame (at 1634400.323 ns)
    BENCH FAIL errors: lane 3 stopped before its marker of row 1216: CORE_STATUS 000305f0 and EVENTS 007 while it stops, expected search after one more search and the overflow of an earlier lane (at 110280.323 ns)
    the unfixed deskew fails the deskew bench, the marker passes of test=skew_over and the late marker of test=errors, as it must

On release 1.2's deskew the three lanes that showed the marker kept it, and
the search held them and counted a second search at the next overflow.

Figures
-------

``FIGURE capacity_rows_per_us 39.200`` (at least 39.0) and ``FIGURE
marker_strobe_ns 89.208``. Neither depends on the depth. Of the other runs'
expected figures, those that depend on the depth come from the cases
(meta[9], meta[14] and meta[15]) or from EB_DEPTH in the bench: the skew of
``test=skew`` and ``test=realign`` (EB_DEPTH - 6 words), the slip of
``test=errors`` (EB_DEPTH words), the spreads of the skew runs and the stop of
the late marker.

Coverage and mutants
--------------------

The sign-off command's coverage and mutant checks ran on the RTL of commit
70318af with the bench of d9d3b82, each in its own output folder::

    signoff run signoff/pdr16.toml -j 4 --only lock,design,bench,coverage --out FOLDER
    signoff run signoff/pdr16.toml -j 4 --only mutants --out FOLDER

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  bench        20 of 20 items passed, 168 s
    figures: bench_marker_strobe_ns=88.232 bench_capacity_rows_per_us=39.2
    PASS  mutants      2 of 2 items passed, 474 s
            note: survivor 23 (all): rtl/correlator.sv:274: u_corr0.read_age[2] stuck at 1 in 'read_age >= DRAIN - 3'd1', in the logic of u_corr0.drain_done (Yosys's $ge, pin A, bit 2 of 3)
            note: control: set aside by rule, without proof, and redrawn: 93, 96. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 103 (control): rtl/noise_template.sv:63: '!row_stage[1]' stuck at 1, in the logic of u_tmpl2.idle_edge

======================  ======================  ==================
check                   result                  bar
======================  ======================  ==================
lines                   99.374 %, 953 of 959    90 %
branches                99.083 %, 432 of 436    90 %
mutants, all            29 of 30 caught         26 of 30 (85 %)
mutants, control logic  19 of 20 caught (1      14 of 20 (70 %)
                        proved equivalent, 2
                        set aside)
======================  ======================  ==================

The four branches that no run reaches are those of release 1.x: the default
of the access decode in ``core_regs``, the accumulator bypass of the
correlator (two rows of one channel fewer than three rows apart in a window)
and the two period clamps of the slot timer. The two survivors are release
1.x's survivors 22 and 102 under new numbers, in the correlator's drain count
and the template's window slot, which the depth does not touch. The run record
"Coverage and mutants" works both through from the RTL: the drain count is
margin that no port sequence shows, and the window access in slot cycle 2 of
a row that writes nothing moves only the cycle of the answer, whose wait
states the interface leaves free. No new test was written for them.

The bench check's own figure of simulation time, rtl_simulation_s, read
39.5 s for the twelve runs, taken at -j 4 with the coverage runs beside it
on the loaded machine, under its bar of 40 s.

Runs with the slow corner's delays
----------------------------------

``make skew-sdf`` (``SKEW_SDF_RUNS = test=skew_sweep test=skew``) repeats the
skew sweep on the routed netlist with the slow corner's delays annotated
(run record "Skew runs with the slow corner's delays"). It ran on a copy of
release 2.0's layout L1 (DEF SHA-256 f441e796..., netlist ded639aa...), with
``THREADS=4``: 624 drivers without parasitics in the SDF session, worst slack
+1.029 ns for setup and +0.166 ns for hold there, and every cell, path and
timing check row annotated, 97,591 of 97,671 wires (the 80 others are the
output ports' wires that round to zero, each named in the check's list).

The full sweep is usable there: its 61 passes took 260 to 265 s of
simulation (4.3 s a pass) and ``test=skew`` 28 to 32 s, against the check's
time-out of 1,800 s a run, so the gate run takes the full sweep, the decisive
step included. All 61 passes locked on row 0 with no search and no flag, with
the model's packet and strobe, and the marker-to-strobe time with the output
path's delays was 90.581 ns at no spread, at most 90.448 ns at 10 words and
at most 90.584 ns over the sweep (at the decisive step, lane 1 latest, write
edge 59 ps after a core edge). The first run's check stopped on the sweep's
summary line, whose form had changed. With the check reading the new lines
(commit d346ab1) the same make target passed::

    test=skew_sweep: pass, simulation 265.2 s, exit 0, log .../test_skew_sweep.log
      spread 10.928 words, lane 3 latest, lanes at 0.000 3.643 7.285 10.928, write edge 423 ps after a core edge: row 0, search 0, EVENTS 000, aligned
      annotation: 34320/34320 cells, 142802/142802 paths, 97591/97671 wires, 128128/128128 timing checks (off in the run), 8 instances in part with 12 path rows at the model's value, 0 negative delays clamped
    test=skew: pass, simulation 28.1 s, exit 0, log .../test_skew.log
    skew sdf: PASS, 2 runs

``SKEW_SDF_RUNS="test=skew_sweep,sweep=decisive"`` takes the 13 passes of no
spread, 10 words and the decisive step instead. On the same layout they
passed in 58.9 s, marker to strobe at most 90.581 ns.

Not covered
-----------

* ``test=skew_over``, its marker passes and the late marker run at zero delay
  only. The sweeps' steps are points of the zero-delay edge count, and spreads
  between them are not run. The sign-off's gate simulations, which repeat
  every run on the synthesized and the final netlist, were not run here.
* The marker passes place the overflow in a core cycle by the zero-delay edge
  count, which the probe confirmed, but the bench itself sees only the
  outcome at the ports. Where four of the cycles give the same outcome, a
  change that moved the overflow between them would not show.
* A marker row that waits for a busy slot meets the overflow only in the
  deskew bench, whose buffers are abstract and drop no word.
* The late marker stops a lane clock for 32 lane cycles, a lane fault rather
  than a skew that the AFE gives. It covers one timing, the overflow long
  after the other lanes' markers reached their heads.
* The run times were measured on a shared machine, and no idle measurement
  was made. The sign-off's bench check read 39.5 s against its bar of 40 s
  under that load, with the coverage runs beside it, so a loaded machine
  leaves the bench little room.
* The two mutant survivors stay without a test (section Coverage and
  mutants).

Bench time for release 2.1
--------------------------

Release 2.0's sign-off run read 39.5 s of simulation for the twelve runs,
against the 40 s that the bench check allows, and release 2.1 adds a test of
about twelve passes. The time of a run is its simulated time times the cost of
each time step of the simulator. At every step the simulator evaluates the
triggers of the whole design, whatever changed, so a step costs nearly as much
as a core clock edge, about 18,000 instructions in the sign-off's build of
``test=workload``. The clocks give some 620 steps a microsecond, and the bench
added steps of its own: result_ready driven 1 ns after every core edge (118 a
microsecond), each lane word 5 ns after its lane edge (144 while the lanes
send) and the lane clocks' falls (144). A ``wait`` statement on a bench
variable is also evaluated again at every step while it waits, as the four
lane drivers did for most of each run (about 900,000 resumptions each in
``test=workload``). Of the 8.64 ms simulated in all runs, about 2.7 ms were
template loads and read-backs through WIN_DATA in ``test=workload``,
``test=apb`` and ``test=test_mode`` (about eleven pclk cycles a word), and
about 4 ms the 198 passes of ``test=skew_over``, ``test=skew_sweep`` and
``test=window_end``.

The fix is in the bench alone (commit 338527c):

* result_ready is driven each cycle only while a run holds it low or
  randomizes it;
* a lane word changes at the first core edge, rising or falling, 5 ns or more
  after its lane edge (5 to 9.3 ns, inside the port's 2.5 to 12 ns), and a lane
  clock falls at the first core edge from a quarter core period before the
  middle of its cycle (high for 11.8 to 16.0 ns of 27.777 ns), so neither
  needs a step of its own;
* long waits are event controls, and the stretches that bring the lanes
  together in ``test=skew_over`` follow the lane edges instead of polling
  every nanosecond;
* template loads and read-backs run their APB transfers back to back, one idle
  pclk cycle fewer a word (about 10% of those three runs);
* a pass holds the core reset for 200 ns instead of 500 ns (the specification
  asks for four core cycles), writes CTRL 300 ns after the reset ends instead
  of 1 us (the set that the reset sends reaches the core within about 250 ns),
  and starts its lanes 0.9 us after it is planned instead of 1.6 us. That
  leaves two lane cycles for the stretches, four pclk cycles for the write and
  250 ns for its set to reach the core, and a pass in which the write ends
  later fails;
* a pass sends its stream up to 16 words past the last line-marker row, which
  closes its last window, instead of to the end of the case, 48 words later.
  The pass reads the last line's flags about 6 words after that marker, before
  the idle words' tag errors can reach EVENTS.

Each run's time as the sign-off's bench check measured it (``signoff run
signoff/pdr16.toml -j 3 --only lock,design,bench``, three runs at a time),
release 2.0's bench (commit 5292f59) and the new one back to back, twice, on
release 2.0's RTL, with the load average of the machine before and after each
check:

==================  =========  =========  =========  =========  =================
run                 before 1   after 1    before 2   after 2    simulated, us
==================  =========  =========  =========  =========  =================
``workload``        4.25       2.99       5.24       2.00       1002.7 to 901.3
``capacity``        1.16       0.59       1.00       0.47       193.1 to 183.6
``skew``            0.35       0.29       0.55       0.38       132.3 to 122.6
``skew_over``       5.67       4.68       7.73       3.63       2029.0 to 1853.4
``resets``          1.57       1.85       2.37       1.61       461.7 to 452.1
``apb``             3.86       3.49       4.92       2.13       1125.2 to 1014.4
``backpressure``    1.03       0.61       0.79       0.47       176.3 to 166.7
``window_end``      5.69       3.19       4.00       2.16       1151.0 to 1069.9
``errors``          0.70       0.50       0.69       0.66       167.6 to 158.0
``realign``         0.62       0.32       0.66       0.27       166.1 to 156.6
``skew_sweep``      2.91       2.69       4.60       2.20       1083.3 to 993.0
``test_mode``       3.74       2.72       5.69       3.30       954.4 to 853.2
rtl_simulation_s    31.50      23.79      37.41      19.15      8643 to 7925
load average        11.3/11.0  10.8/11.3  14.7/12.9  11.0/14.7
==================  =========  =========  =========  =========  =================

The check's lines (before 1, after 1, before 2, after 2), whose times
include the build, and the figure rtl_simulation_s of each report::

    PASS  bench        20 of 20 items passed, 74 s
    PASS  bench        20 of 20 items passed, 88 s
    PASS  bench        20 of 20 items passed, 87 s
    PASS  bench        20 of 20 items passed, 77 s
    rtl_simulation_s=31.501, 23.787, 37.406, 19.145

The load moved during the checks, and the times of one run moved by up to a
factor of two between rounds, so the two rounds saved 7.7 s and 18.3 s.
Processor time depends on the load here too. ``make bench``'s own
executables, before and after back to back, twice, each run under
``/usr/bin/time`` at a load average of 8.4 to 9.5, took 27.35 s and 32.09 s
of user time before and 22.63 s and 21.53 s after. Instructions do not depend
on the load: counted by ``valgrind --tool=callgrind`` in the sign-off's
build, ``test=skew`` fell from 1,535 to 1,066 million (31%) and
``test=realign`` from 1,934 to 1,363 million (30%), while their simulated
time fell by 7% and 6%; the rest comes from fewer and cheaper steps.

==================  ============  ============  ============  ============
user time, s        before 1      after 1       before 2      after 2
==================  ============  ============  ============  ============
``workload``        3.07          2.67          3.86          2.57
``capacity``        0.59          0.53          0.78          0.51
``skew``            0.61          0.32          0.42          0.43
``skew_over``       7.71          4.61          6.80          4.48
``resets``          1.14          0.97          2.26          1.78
``apb``             3.57          3.65          4.46          2.70
``backpressure``    0.56          0.71          0.61          0.62
``window_end``      2.92          3.37          3.56          2.55
``errors``          0.56          0.47          0.68          0.63
``realign``         0.56          0.39          0.55          0.40
``skew_sweep``      2.78          2.57          3.59          2.48
``test_mode``       3.28          2.37          4.52          2.38
all twelve          27.35         22.63         32.09         21.53
==================  ============  ============  ============  ============

Every run passed. The passes printed the same outcomes as before, line for
line, since every pass draws the same random numbers. Only the start of the
single-stream runs moved against the core clock, after the shorter template
load, and with it ``FIGURE marker_strobe_ns`` in the sign-off's build, from
88.232 to 88.431 ns (bound 123.346 ns), and the write edge of the late lane's
marker in ``test=skew`` and ``test=realign`` (598 and 195 ps after a core
edge, inside the 50 to 600 ps that the runs choose). The sign-off's coverage
and mutant checks on the new bench (``--only
lock,design,bench,coverage,mutants``, ``-j 3``) gave the figures of section
Coverage and mutants again: lines 99.374 %, branches 99.083 %, 29 of 30
mutants and 19 of 20 in control logic caught, with the same survivors 23 and
103. With the coverage runs beside it that check read rtl_simulation_s =
22.946.

``make bench THREADS=3`` passed every run (17.7 s in all, printed per
run, at a load of about 9), as did ``make bench-deskew``, and ``make
bench-unfixed`` failed the deskew bench, the marker passes of
``test=skew_over`` and the late marker of ``test=errors`` on release 1.2's
deskew, as it must::

    BENCH FAIL skew_over: marker_overflow at a spread of 15.492 words (S - a 428.896 ns), lane 2 latest: EVENTS 001 and CORE_STATUS 000201f2 after the line, expected an overflow, one new search (one for each lane that overflowed where the first overflow came before the lock) and at most one frame (at 1506260.323 ns)
    BENCH FAIL errors: lane 3 stopped before its marker of row 1216: CORE_STATUS 000305f0 and EVENTS 007 while it stops, expected search after one more search and the overflow of an earlier lane (at 100620.323 ns)
    the unfixed deskew fails the deskew bench, the marker passes of test=skew_over and the late marker of test=errors, as it must

Not changed: the RTL, the cases and their generator, the number of passes
(61 in the sweep, 68, 4 and 36 in ``test=skew_over``, 29 window passes), every
check and expected outcome, the pclk waveform and the APB drive times outside
template loads (the presetn trials of ``test=resets`` are timed from them),
the waits of ``test=resets`` and the 5 us after the stream in the
single-stream runs. ``make bench`` keeps its build options, since the
sign-off builds the bench itself. Not run: the bench in the four-state
simulator (``make bench-sim``) and the sign-off's gate-level runs. The lane
clock's high time now varies around the middle of the cycle, where the
constraints take 50%; only the clock gates' latches use the low phase, which
stays 11.8 ns or longer.
