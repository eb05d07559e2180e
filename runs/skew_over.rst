Skew beyond the rule
====================

This record settles what the bench expects when the lanes' line markers are
further apart than the skew rule of the specification (section Skew absorbed
by the elastic buffers), review finding DR-14.

The earlier expectation
-----------------------

The plan said that a spread beyond EB_DEPTH - 6 words overflows the earliest
lane. ``test=skew_over`` (task run_skew_over) put lane 3 EB_DEPTH - 5 words
behind lanes 0 to 2, plus all but 2 ns of a lane cycle (3.928 lane cycles at
EB_DEPTH = 8), with lane 3's marker write edge 50 to 600 ps after a core edge,
and expected an overflow bit in EVENTS and a new search. The model expected
an overflow at every search and no row at all.

The runs that showed it failing:

* ``make signoff`` at RTL freeze (run E2, record "make signoff at RTL
  freeze") and the sign-off of E1 (record "Sign-off of the routed layout"):
  the bench item and the gate simulations of the synthesized and the final
  netlist from every start failed with ``BENCH FAIL skew_over: skew of
  EB_DEPTH - 5 words raised no overflow (EVENTS 000)``.
* ``make bench THREADS=4`` at commit 3f05239 in this worktree, the same line:
  ``+test=skew_over FAIL 0.27 s BENCH FAIL skew_over: skew of EB_DEPTH - 5
  words raised no overflow (EVENTS 000)``; the other eleven runs passed.
* An exploratory sweep on the RTL of that commit, in a copy of the bench that
  was not committed (the sign-off's bench may not reach inside the design):
  it sent the ``skew_sweep`` stream, with no bringing together of the lanes,
  at spreads from 3 to 7 lane cycles in eighths, each lane latest in turn, at
  8 phases of the latest marker's write edge, 32 passes a spread, 1,056 in
  all, and followed every word through the four buffers by the stream index
  that the bench sent. No spread up to 4.75 lane cycles overflowed. At 4.875
  lane cycles 11 of 32 passes overflowed, at 5.0 (EB_DEPTH - 3 words) 24 of 32,
  and from 5.125 on all 32, at 6.0 (EB_DEPTH - 2) too. Over all 1,056 passes no
  locked row popped words of different stream indices (0 mixed rows, 0
  tracking errors), and every strobe was the model's. Where every line
  overflowed (5.125 lane cycles and up) the packet differed from the model's,
  since the window's lines were cut short (see the last section).

So zero-delay simulation overflows only from 4.78 lane cycles on, for all
phases from 5.08, while the rule is derived at worst-case crossing delays and
slot waits, which zero delay does not have. No design can promise an overflow
at EB_DEPTH - 5 words without giving up the rule at worst-case delays.

The decision
------------

The requirements fix only the skew that is absorbed, plus or minus
(EB_DEPTH / 2 - 3) words. The plan's sentence "a larger spread overflows the
earliest lane" is replaced, in the specification, by:

* within EB_DEPTH - 6 words of spread (below (EB_DEPTH - 5) lane cycles):
  aligned rows at every phase and delay, unchanged;
* beyond it the outcome depends on delays and phases: either the rows are
  aligned as within the rule, or the earliest lane overflows, the overflow is
  flagged in EVENTS and the deskew searches again. A lock on rows that mix two
  sampling instants, and a packet or strobe built from such rows, are never
  allowed;
* from the certain-overflow spread, (EB_DEPTH - 2) x 27.777 ns - 3 x 8.474 ns
  + 3.8 ns of clock allowance = 145.04 ns (5.22 lane cycles) at EB_DEPTH = 8,
  the flag and a new search are required at every lock attempt, at every
  phase, and no packet or strobe may come from mixed rows. The free range is
  3 to 5.22 lane cycles at depth 8.

The specification derives that spread edge by edge. Delays, a metastable
stage and slot waits only lengthen the pop loop and move the first overflow
to smaller spreads; zero delay is the shortest loop and therefore the latest
case. Its zero-delay figures, 132.77 ns (4.78 lane cycles) for the first
overflow and 141.24 ns (5.08) for every phase, match the runs above and
below. The same count puts the rule's worst-case margin at 16.7 ns (with a
metastable stage and the clock allowance), where the first count, which added
the lane's wait for its synchronizer as one more lane cycle, gave 1.2 ns.

The model (``model/pdr_model.py``) takes the same rule: below the rule it
aligns, from certain overflow it overflows at every attempt and refuses a
lock that holds, and in between it wants the outcome given (a lock that holds,
or an overflow after 0 to EB_DEPTH - 1 rows and a new search). The
``skew_over`` case is a ``skew_sweep`` kind of stream with two plain lines
before the frame; the generator runs the model with all 137 outcomes that the
rule allows for those two lock attempts and writes the case only if they give
the same packet, strobe and template, and ``make model-check`` checks that
again. Bad inputs fail these checks: a model that takes a lock where overflow
is certain fails ``test_skew_rule_limits_lock`` ("a lock that holds at 6 words
was taken"), a ``skew_over`` case with a changed packet word fails ("result
stream differs from the model"), and the ``skew_sweep`` stream checked as a
two-attempt case fails ("outcomes (0, 0) at a lag of 3.000 words change the
packets and strobes"), since its second line is the frame's.

The new run on the RTL
----------------------

``test=skew_over`` now sends the ``skew_over`` case once for each spread from
EB_DEPTH - 5 words (meta[14] of the case, 3 lane cycles) to two words past the
certain-overflow spread (meta[15], 5.22 lane cycles), in quarter words within
one word of that spread and in half words elsewhere (3, 3.5, 4, 4.5, 4.75, 5,
5.25, 5.5, 5.75, 6, 6.25, 6.75 and 7.25 lane cycles), each lane latest in
turn, with the latest marker's write edge in each third of the core cycle
(chosen at random within it): 156 passes. The other lanes share the earliest
time on odd steps and are spread evenly below the latest on even ones. The
case's two plain lines meet the spread; then the other lanes are held back to
the latest lane's timing, in cycles stretched by at most half a lane cycle,
and the frame gives one strobe and one packet after a lock that holds. A pass
fails on an alignment error (a lock that mixed sampling instants), a tag
error, an overflow of a lane that lags the latest by less than the rule, an
overflow flag without a new search or the reverse, more searches than lines,
a packet or strobe other than the model's, a search count or EVENTS that
changes after the lanes come together, and, from the certain-overflow spread
on, any lock attempt that does not overflow (search count below 2 after the
two lines).

Run with ``make bench THREADS=4`` at commit 00c2016: all twelve runs pass,
``test=skew_over`` in 9.3 s (3.19 ms of simulated time). Per spread, of 12
passes:

=================  ==================  =======  ==============================
spread, lane       range               aligned  overflow and new search
cycles
=================  ==================  =======  ==============================
3.0 to 4.75        free                12       0
5.0                free                4        8 (search count 1 or 2)
5.25 to 7.25       certain overflow    0        12 (search count 2 every time)
=================  ==================  =======  ==============================

In all 156 passes the packet and the strobe were the model's, no alignment or
tag error was flagged, and only lanes at least 3 lane cycles behind the latest
overflowed (at 7.25 lane cycles with the lanes spread evenly, the lane 4.83
lane cycles behind overflowed in one pass besides the earliest). At 5.0 lane
cycles the passes overflowed exactly where the zero-delay condition of the
specification puts it, with the write edge at most 6.12 ns after a core edge,
and held where it came later. Some lines of the output::

    skew_over: spread 3.000 words (free), lane 3 latest, lanes at 0.000 1.000 2.000 3.000 words, write edge 1249 ps after a core edge: aligned, locked on row 0 with no overflow; then 1 packet and 1 strobe as the model
    skew_over: spread 5.000 words (free), lane 1 latest, lanes at 0.000 5.000 0.000 0.000 words, write edge 525 ps after a core edge: overflow of lane 0 2 3, search count 1 after 2 lines; then 1 packet and 1 strobe as the model
    skew_over: spread 5.000 words (free), lane 3 latest, lanes at 0.000 0.000 0.000 5.000 words, write edge 7813 ps after a core edge: aligned, locked on row 0 with no overflow; then 1 packet and 1 strobe as the model
    skew_over: spread 7.250 words (certain overflow), lane 2 latest, lanes at 0.000 2.417 7.250 4.833 words, write edge 2646 ps after a core edge: overflow of lane 0 1, search count 2 after 2 lines; then 1 packet and 1 strobe as the model
    skew_over: 156 passes from 3.000 to 7.250 words (certain overflow from 5.222), 64 aligned, 92 with overflow and new search, 156 packets and 156 strobes as the model
    BENCH PASS

The first version of the run (commit 8f89ccc) stepped in quarter words
throughout, 18 spreads and 216 passes, with the same outcome per spread (3 of
12 aligned at 5.0 lane cycles there) in 8.8 to 11.6 s. The sign-off command
(``signoff run signoff/pdr.toml --only lock,design,bench,coverage -j 4 --out
build/so_bench``) measured 36.3 s for all twelve runs together with it, on a
loaded machine, against the 40 s that the bench may take; the half-word steps
away from the certain-overflow spread leave room. Release 1.0 carries the
156-pass version.

The run at commit 00c2016 was seen to fail on bad inputs, each built outside
the repository, and to pass without them: a deskew that ignores overflow
events in the locked state (``alignment error at a spread of 5.000 words, so
a lock mixed two sampling instants (EVENTS 10e)``), a lane that raises no
overflow event (the same at 5.000 words, EVENTS 100), and a case whose
certain-overflow spread was set to 4 lane cycles (``a spread of 4.250 words,
where overflow is certain, gave EVENTS 000 and 0 new searches in 2 lines``;
the step that prints as 4.000 falls 1 ps short of it). The 216-pass version
failed on the same three at 5.000, 5.000 and 4.000 words.

The run, and a sweep without bringing the lanes together, were repeated in an
uncommitted copy of the bench at commit 8f89ccc that follows every word
through the four buffers by the stream index that the bench sent, and counts
the locked rows whose four words have different indices:

* ``test=skew_over`` in its 216-pass version: BENCH PASS, 112,985 rows popped
  in the locked state, 0 mixed, 0 tracking errors.
* The ``skew_over`` stream sent without bringing the lanes together, so that
  all eight lines meet the spread, from 3 to 7.25 lane cycles in eighths, each
  lane latest in turn at four phases (560 passes): 172,843 locked rows, 0
  mixed, 0 tracking errors. No pass overflowed up to 4.75 lane cycles, 4 of 16
  did at 4.875 and 12 of 16 at 5.0, and from 5.125 on every pass overflowed at
  each of its eight lines (search count 8). Up to 5.0 every packet was the
  model's. From 5.125 on, where every line was cut a few rows after its lock,
  each pass still sent its packet: 53 of its 67 words equal to the model's
  (the words of channels that no row of the window reached, left in the bank
  by the previous pass's burst) and 14 different (the sums of the few rows
  that each cut line gave, and the two noise totals).

Gate-level netlists
-------------------

The sign-off command's gate simulations ran on the synthesized and the final
netlist of a layout rebuilt in this worktree from the unchanged RTL, with
``make gds THREADS=4 PNR_THREADS=4`` (7 minutes; the synthesized netlist has
27,146 cells and the final netlist 34,249 standard-cell instances, against
27,138 and 34,253 in run E2, so it is not E2's layout byte for byte), and
then ``signoff run signoff/pdr.toml --only gatesim -j 4 --out
build/so_gatesim2`` at commit 00c2016 (15 minutes)::

    PASS  gatesim      24 of 24 items passed, 883 s
    SIGNOFF PARTIAL pdr (not signed off): 1 passed; not run: lock, design, bench, ...

Every run passed on both netlists from the three random starts and from all
ones, ``test=skew_over`` included:

* synthesized netlist: 156 passes from each start, every packet and strobe
  the model's, 64 aligned and 92 with overflow and new search from all ones
  and seed 1, 63 and 93 from seeds 2 and 3 (the starts reseed the random
  phases), 36 to 43 s a start;
* final netlist: the same 156 passes with the same outcome in every pass as
  the synthesized netlist from the same start, 215 to 221 s a start.

Per spread the netlists gave what the RTL gave: 12 aligned passes at every
spread from 3 to 4.75 lane cycles, 3 or 4 aligned and the rest with overflow
at 5.0, and overflow with a search count of 2 in every pass from 5.25 on.
Over the RTL run and the eight netlist runs, 1,404 passes, the first line of
every pass overflowed exactly when the zero-delay condition of the
specification, S + phi + 3 x 8.474 ns >= 6 x 27.777 ns with phi the time from
the latest marker's write edge to the next core edge, says it does. The
216-pass version of commit 8f89ccc had also passed all 24 items on the same
netlists (``--out build/so_gatesim``, 1,092 s). These are zero-delay
simulations of the netlists (cells from Liberty, no delay), so they check the
netlists' function, not the delays of the derivation.

Not checked
-----------

This is zero-delay simulation. It shows that the design flags and searches
where the rule requires it and never mixes rows, but not the position of the
first overflow at real delays, which the specification derives. Not run:
spreads between the steps, lanes whose
clocks drift against each other, any depth other than 8, and the overflow
arriving before the lock (spreads of about EB_DEPTH lane cycles and more at
zero delay). The bench brings the lanes together after two lines by stretching
lane cycles, which a recovered clock does only in a phase step.

A window whose lines are cut short by such searches still closes on its line
count and sends a packet (specification, the same section): the packet is
built from whole rows, but holds, for channels that no row of the window
reached, the accumulator words of an earlier burst. The interface (section
Where requests meet, Result overrun) says that every packet in the stream is
complete and never a mix of two bursts; that holds for the overrun it
describes, not for a window cut by overflows, and the overflow bit in EVENTS is
what marks such a burst.
