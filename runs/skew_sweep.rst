Skew sweep
==========

The requirements ask for a testbench run at lane offsets up to the full skew
that the chosen depth absorbs, showing aligned rows. At EB_DEPTH = 8 the
specification (section Skew absorbed by the elastic buffers) absorbs a spread
of EB_DEPTH - 6 = 2 words plus a fraction of a word below one lane cycle,
which is plus or minus 1 word about the mean. The run is ``+test=skew_sweep``
of the testbench, on the RTL at commit 915d2be, in the simulator built with
``make bench`` (Verilator, zero delay), with the testbench and the
``skew_sweep`` case as they were added with this record.

The run sends one short stream (case ``skew_sweep``: one frame, one window,
one packet and one strobe) once for each offset, with a core reset and all
four lane resets between passes. Before each pass every lane clock gets one
stretched cycle, so that lane n launches its first line marker at the planned
offset from the earliest lane. The spread steps in quarter words from 0 to 2.75
words and ends at 2 words plus all but 2 ns of a lane cycle (2.928 words).
Each lane is the latest lane in turn. On odd steps the other three lanes share
the earliest time, and on even steps they are spread evenly below the latest.
In every pass the write edge of the latest lane's marker word comes 50 to
600 ps after a core clock edge, so that word just misses that edge.

A pass counts as aligned when the deskew is locked on the first line with a
search count of 0, EVENTS reads 0 on the last line of the stream (no
overflow, tag or alignment error), and the packet and the strobe equal the
model's. The packet holds the correlator sums of every lane and channel over
two lines, and every lane carries its own noise, so a row that mixed two
sampling instants would change it. Some lines of the output::

    skew_sweep: spread 0.000 words, lane 0 latest, lanes at 0.000 0.000 0.000 0.000 words, write edge 551 ps after a core edge: locked on row 0, search count 0, EVENTS 000, 1 packet and 1 strobe as the model
    skew_sweep: spread 1.500 words, lane 3 latest, lanes at 0.000 0.500 1.000 1.500 words, write edge 99 ps after a core edge: locked on row 0, search count 0, EVENTS 000, 1 packet and 1 strobe as the model
    skew_sweep: spread 2.928 words, lane 3 latest, lanes at 0.000 0.976 1.952 2.928 words, write edge 541 ps after a core edge: locked on row 0, search count 0, EVENTS 000, 1 packet and 1 strobe as the model
    skew_sweep: 49 passes, 49 packets and 49 strobes as the model
    BENCH PASS

Every one of the 49 passes was aligned. The table gives the spread, the
placement of the other lanes, and for each latest lane the time from the core
edge to the latest marker's write edge.

==============  ========  ==========  ==========  ==========  ==========  =======
spread, words   others    lane 0, ps  lane 1, ps  lane 2, ps  lane 3, ps  result
==============  ========  ==========  ==========  ==========  ==========  =======
0.000           together  551                                             aligned
0.250           together  452         582         92          326         aligned
0.500           spread    178         589         425         386         aligned
0.750           together  244         420         505         257         aligned
1.000           spread    580         79          553         212         aligned
1.250           together  134         209         474         192         aligned
1.500           spread    466         206         141         99          aligned
1.750           together  359         593         294         310         aligned
2.000           spread    231         502         380         147         aligned
2.250           together  340         279         125         516         aligned
2.500           spread    333         363         265         284         aligned
2.750           together  275         319         131         189         aligned
2.928           spread    140         169         488         541         aligned
==============  ========  ==========  ==========  ==========  ==========  =======

The run took 2.6 s. The same run in the four-state simulator (``make
bench-sim``, other clock phases) also passed all 49 passes.

This is a zero-delay RTL run. It has none of the crossing delays, clock
insertion or worst-case slot waits of the specification's derivation, so it
shows that the deskew aligns rows at every offset up to the absorbed skew but
not the timing margin of that skew, which rests on the placed Gray-bus delays.
In zero-delay simulation the first overflow comes only at EB_DEPTH - 3 words of
spread, which is why ``+test=skew_over`` (EB_DEPTH - 5 words) fails and is
listed as pending. Not checked here: spreads between the steps, lane clocks
that drift against each other, gate-level netlists, and any depth other
than 8.
