Skew runs with the slow corner's delays
=======================================

The requirements ask for the skew run at lane offsets up to the full skew that
EB_DEPTH absorbs, on the RTL and on the routed netlist. The rule's margin
(specification, section Skew absorbed by the elastic buffers: EB_DEPTH - 6
words, about 1.2 ns of margin in the worst combination of phases) is a timing
one, so the bench's skew runs were also made on the routed netlist with the
slow corner's delays annotated. The zero-delay run on the RTL is the run
record "Skew sweep".

What was run
------------

The layout is the layout built from commit c937987 (its ``6_final.v``,
``6_final.odb``, ``6_final.spef`` and ``6_final.def``; netlist SHA-256
986661b4c44883a6...). A copy of it stood in the layout's results folder
(``build/pnr/results/ihp-sg13g2/pdr/base``), which is the default of
``SDF_LAYOUT``. The scripts are those of commit 9d3e652, with
``flow/sdfsim.mk`` read after the Makefile (``make -f Makefile -f
flow/sdfsim.mk``, the same as the line ``-include flow/sdfsim.mk`` at the end
of the Makefile) and ``THREADS=3``::

    make sdf                 # 19.4 s
    make skew-sdf            # 265.9 s: test=skew_sweep 219.6 s, test=skew 28.8 s of simulation
    make skew-sdf-bad        # 67.9 s, two bad inputs, both rejected

The SDF
-------

``flow/scripts/write_sdf.tcl`` runs in one session of the layout tool with the
slow corner alone loaded: the cell Liberty ``sg13g2_stdcell_slow_1p08V_125C``,
the slow views of both SRAM macros, the routed database, the SPEF of the
layout folder, the functional constraints (``constraints/func.sdc``, as the
Makefile passes them to synthesis and the layout flow) read after
``::clock_tree_built``, and the clocks propagated. The file's header gives
1.08 V and 125 C. It has 32,458 cell entries (one for the top's wires and
one for every instance but the 1,800 tie cells, which have no arcs; the eight
SRAMs among them), 136,099 path (IOPATH) rows, 92,220 wire (INTERCONNECT) rows
and 119,333 timing checks. All arcs are written, those that the timer leaves
out included (the reset-to-output arcs of the 6,595 flip-flops and 1,163 arcs
from constant inputs), so none of them holds zero in the simulation.

* Each row holds a minimum and a maximum. The maximum carries the
  constraints' late derate of 5% and the minimum the early one.
* The SPEF is the layout flow's one extraction with the platform's rules,
  not the sign-off command's own extraction with the slow corner's maximum
  RC.
* The session found 128 drivers without parasitics: the B_DOUT pins of the
  four two-port SRAMs, whose nets have no load.
* The session's own worst slack at the slow corner is +1.104 ns for setup
  (``u_slot.prediction[23]``) and +0.105 ns for hold. The layout flow's final
  report of the same layout gives +1.387 and +0.126 ns, and the sign-off run
  E2 +1.388 ns for setup. A session with both corners loaded, and one with
  the flow's own written constraints, gave +1.104 ns too; where the 0.28 ns
  lies (the flow's extraction held in memory against the SPEF file read back,
  or the sign-off command's own extraction) was not traced. On that path the
  SDF is the slower of the two.

What was annotated
------------------

The bench (``tb/pdr_tb.sv``) runs on the routed netlist with the kit's cell
models (``sg13g2_stdcell.v`` with their specify blocks, the kit's own model of
the clock gate ``sg13g2_slgcp_1`` included) and the kit's SRAM models without
``FUNCTIONAL``, so the SRAMs are timed at their pins. The SDF is annotated on
the bench's instance ``pdr_tb.dut`` with the maximum of each row. The
simulator's report for each run, checked by ``tests/skew_sdf/skew_sdf.py``:

* every cell entry found with its cell type (32,458 of 32,458), every path row
  applied (136,099), every timing check row applied (119,333), no row that it
  could not read, no negative delay;
* 92,208 of the 92,220 wires. The four others end on antenna diodes
  (``ANTENNA_1`` to ``ANTENNA_4``, ``sg13g2_antennanp`` in the DEF), which the
  netlist leaves out, and the simulator reports them unresolved; eight end
  on the ``scan_out`` ports, which the bench never reads, and the simulator
  did not apply them;
* the SRAMs' clock-to-output rows from Liberty: about 6.29 ns for the 512x16
  and 5.30 ns for the 256x32 macro. Each SRAM model has clock-to-output rows for
  its BIST ports that the Liberty views lack (one on the single-port, two on
  the two-port macro), which keep the model's 1.0 ns; the wrappers tie BIST
  off. The simulator counts these 8 instances as annotated in part, with 12
  rows at the model's value, and the check requires exactly that.

Timing checks are off: every setup, hold, recovery, removal and width check
of the cell and SRAM models (the simulator counted no violation). The lanes,
the core and the APB side are asynchronous, and a check at a synchronizer's
first stage would make that stage unknown whenever a lane edge falls in its
window. With the checks off each first stage takes the value that its input
has at its clock edge, after the annotated delays, so the run measures the
rule through the real delays of the loop and not metastability.

Outcome
-------

Both runs passed, and every one of the 49 passes of the sweep was aligned:
locked on row 0 with a search count of 0, EVENTS 000 on the last line of the
stream (no overflow, tag or alignment error), and the packet and strobe equal
to the model's. "Edge" is the bench's planned time from a core clock edge to
the latest lane's marker write edge, at the ports; at the registers the trees'
insertion (core 1.16 to 1.50 ns, lanes 0.61 to 0.71 ns at the slow corner)
moves it later by about 0.45 to 0.9 ns. The other lanes share the earliest
time on odd steps and are spread evenly below the latest on even ones.

=============  ======  =======================  ========  ===  ======  ======  =======
spread, words  latest  lanes at, words          edge, ps  row  search  EVENTS  result
=============  ======  =======================  ========  ===  ======  ======  =======
0.000          0       0.000 0.000 0.000 0.000  389       0    0       000     aligned
0.250          0       0.250 0.000 0.000 0.000  600       0    0       000     aligned
0.250          1       0.000 0.250 0.000 0.000  476       0    0       000     aligned
0.250          2       0.000 0.000 0.250 0.000  117       0    0       000     aligned
0.250          3       0.000 0.000 0.000 0.250  331       0    0       000     aligned
0.500          0       0.500 0.000 0.167 0.333  78        0    0       000     aligned
0.500          1       0.000 0.500 0.167 0.333  388       0    0       000     aligned
0.500          2       0.000 0.167 0.500 0.333  530       0    0       000     aligned
0.500          3       0.000 0.167 0.333 0.500  224       0    0       000     aligned
0.750          0       0.750 0.000 0.000 0.000  571       0    0       000     aligned
0.750          1       0.000 0.750 0.000 0.000  446       0    0       000     aligned
0.750          2       0.000 0.000 0.750 0.000  534       0    0       000     aligned
0.750          3       0.000 0.000 0.000 0.750  70        0    0       000     aligned
1.000          0       1.000 0.000 0.333 0.667  459       0    0       000     aligned
1.000          1       0.000 1.000 0.333 0.667  355       0    0       000     aligned
1.000          2       0.000 0.333 1.000 0.667  118       0    0       000     aligned
1.000          3       0.000 0.333 0.667 1.000  196       0    0       000     aligned
1.250          0       1.250 0.000 0.000 0.000  553       0    0       000     aligned
1.250          1       0.000 1.250 0.000 0.000  208       0    0       000     aligned
1.250          2       0.000 0.000 1.250 0.000  201       0    0       000     aligned
1.250          3       0.000 0.000 0.000 1.250  598       0    0       000     aligned
1.500          0       1.500 0.000 0.500 1.000  363       0    0       000     aligned
1.500          1       0.000 1.500 0.500 1.000  51        0    0       000     aligned
1.500          2       0.000 0.500 1.500 1.000  317       0    0       000     aligned
1.500          3       0.000 0.500 1.000 1.500  554       0    0       000     aligned
1.750          0       1.750 0.000 0.000 0.000  549       0    0       000     aligned
1.750          1       0.000 1.750 0.000 0.000  326       0    0       000     aligned
1.750          2       0.000 0.000 1.750 0.000  323       0    0       000     aligned
1.750          3       0.000 0.000 0.000 1.750  105       0    0       000     aligned
2.000          0       2.000 0.000 0.667 1.333  447       0    0       000     aligned
2.000          1       0.000 2.000 0.667 1.333  538       0    0       000     aligned
2.000          2       0.000 0.667 2.000 1.333  534       0    0       000     aligned
2.000          3       0.000 0.667 1.333 2.000  110       0    0       000     aligned
2.250          0       2.250 0.000 0.000 0.000  223       0    0       000     aligned
2.250          1       0.000 2.250 0.000 0.000  350       0    0       000     aligned
2.250          2       0.000 0.000 2.250 0.000  96        0    0       000     aligned
2.250          3       0.000 0.000 0.000 2.250  577       0    0       000     aligned
2.500          0       2.500 0.000 0.833 1.667  439       0    0       000     aligned
2.500          1       0.000 2.500 0.833 1.667  234       0    0       000     aligned
2.500          2       0.000 0.833 2.500 1.667  144       0    0       000     aligned
2.500          3       0.000 0.833 1.667 2.500  259       0    0       000     aligned
2.750          0       2.750 0.000 0.000 0.000  165       0    0       000     aligned
2.750          1       0.000 2.750 0.000 0.000  371       0    0       000     aligned
2.750          2       0.000 0.000 2.750 0.000  583       0    0       000     aligned
2.750          3       0.000 0.000 0.000 2.750  114       0    0       000     aligned
2.928          0       2.928 0.000 0.976 1.952  175       0    0       000     aligned
2.928          1       0.000 2.928 0.976 1.952  314       0    0       000     aligned
2.928          2       0.000 0.976 2.928 1.952  362       0    0       000     aligned
2.928          3       0.000 0.976 1.952 2.928  73        0    0       000     aligned
=============  ======  =======================  ========  ===  ======  ======  =======

The sweep ended at 955.7 us of simulated time. ``test=skew`` (lane 3 2.928
words behind lane 0, its write edge 145 ps after a core edge) sent 2 packets
and 4 strobes as the model and passed.

Against the zero-delay run on RTL
---------------------------------

The four-state run of the RTL in the same simulator with the same seed
(``make bench-sim``, on the same RTL and bench, beside these runs) draws the same
clock phases and the same write edges, and its 49 pass lines are the same as
above, character for character; only the end of the sweep moves, from 954.8 us
to 955.7 us. In ``test=skew`` the RTL run's write edge came 85 ps after a core
edge and both passed. The two-state run of the run record "Skew sweep" drew
other phases and was aligned in all 49 passes as well. So the annotated delays
of the slow corner change no verdict and no printed figure of the skew runs.

``test=skew_over`` (EB_DEPTH - 5 = 3.928 words, expecting an overflow) fails
with the delays as it fails on the RTL: no overflow (``make skew-sdf
SKEW_SDF_RUNS=test=skew_over``, 20.9 s, make exit 2). It stays a listed miss.

How far the run is from the margin
----------------------------------

The loop's slack at these phases was probed by delaying lane 3's Gray write
pointer at the input of its core synchronizer (the four wires into
``u_ebr3.u_wsync.stage1*/D``, ``SKEW_SDF_STRETCH``) in ``test=skew`` and
``test=skew_over``, which share their clock phases. A later view of the
latest lane's writes delays every pop, so the earliest lanes hold their words
longer, as with a larger skew. The simulator's wire delays are inertial, and
the write pointer's bits hold for at least two lane cycles (55.6 ns), so
stretches up to 50 ns delay the bits without swallowing them.

==========================  =========  ======================================
run                         added, ns  outcome
==========================  =========  ======================================
``test=skew``, 2.928 words  50         aligned, passed
``test=skew_over``          10, 20     no overflow
``test=skew_over``          30         overflow of lanes 0 to 2 (EVENTS 007),
                                       a new search, passed
``test=skew_over``          40, 50     overflow and a new search, then an
                                       unknown ``hop_sel`` (below)
==========================  =========  ======================================

The first overflow thus needs 3.928 words of skew and 20 to 30 ns more, so at
the rule's full skew of 2.928 words these runs hold 48 to 58 ns of slack,
against the derivation's 1.2 ns. The derivation counts each Gray bus at its
6.0 ns bound (the worst routed bus was 1.361 ns in runs E1 and E2, ``make
report-gray``), a full core and a full lane cycle of synchronizer phase, and a
slot still running for two core cycles, all at once; the bench's phases reach
none of them together. The run shows that the deskew aligns rows through the routed
block's delays at the slow corner at every spread up to the rule's, but not
that the margin of the worst combination holds: that still rests on the
specification's derivation and the Gray bus report.

Bad inputs
----------

``make skew-sdf-bad`` runs ``test=skew`` twice. With one cell entry of the
SDF renamed (``u_ebr0.u_wsync.stage1[0]$_DFF_PP0_``, the first stage of lane
0's write pointer synchronizer) the simulator itself passed the run with exit
0, and the check rejected it with seven annotation faults (one cell not found,
4 paths and 17 timing checks not applied, 25 entries not applied, one
instance not annotated, 19 rows at the model's value). With a copy of the
``skew`` case whose first expected result word has bit 0 inverted the bench
failed (``packet 0 (burst 0) word 0 is a0000800, the model's packet 0 has
a0000801``) and the check rejected it with three bench faults. ``make
skew-sdf`` itself ends with a non-zero exit on any fault, as the run of
``test=skew_over`` above shows.

Weaknesses and what is not covered
----------------------------------

* The slack that these runs reach is some 50 ns, not the 1.2 ns of the worst
  combination; a loss of that margin would not show here.
* In ``test=skew_over`` with 40 or 50 ns added (seven to eight times the
  6.0 ns bound that the constraints hold that bus to), after the overflow and
  the new search an unknown value came out of the read port of an
  accumulator SRAM. A monitor of every register group and SRAM read port,
  added to one run at 40 ns and not kept, saw ``u_corr0``'s accumulator read
  data unknown at 90.75 us, then ``u_result.noise_a``, the noise records of
  ``u_hop``, and ``hop_sel`` at the next slot strobe (101.31 us), where the
  bench stopped. No lane buffer word or deskew register turned unknown, so
  the SRAM word read was one that held no known value, never written or
  written while unknown. On silicon it is a stale word that steers one hop
  decision after a realignment. It was not traced further; a zero-delay run
  of the RTL with an overflow and a new search in mid-window would tell
  whether the delays play any part.
* Timing checks are off: metastability and its resolution time are not
  modelled.
* One corner and one side: the slow corner's maximum delays, with the
  flow's SPEF rather than the sign-off extraction; no run at the fast
  corner's minimum delays.
* One seed, so one set of lane, core and APB clock phases.
* The bench drives ``result_ready`` 1.0 ns after the core clock's port edge,
  inside the core tree's insertion at the slow corner, so with delays a
  change of it could be taken at that same edge. The skew runs hold it at 1;
  a run with backpressure on the annotated netlist would need its drive moved.

On the release layout
---------------------

``make signoff`` of run R1.0 (commit 9a2b26d, run record "Release 1.0") ran
``make skew-sdf`` and ``make skew-sdf-bad`` on the release layout with the
same scripts: the SDF session read worst slack +1.114 ns (setup) and +0.096 ns
(hold) and reported 128 drivers without parasitics; the target's own
annotation check of what the simulator applied passed;
test=skew_sweep passed with all 49 passes aligned on row 0, search count 0 and
EVENTS 000, 49 packets and 49 strobes as the model (193.2 s of simulation),
and test=skew passed (26.6 s). The damaged SDF was rejected with 7 annotation
faults and the wrong case with 3 bench faults.
