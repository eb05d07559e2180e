Release 2.1
===========

Release 2.1 is release 2.0 with eligible line markers (design review rows
DR-23 to DR-27), made as a functional ECO on release 2.0's routed layout. The
RTL, model, testbench and case changes stand as patches in ``eco/`` that make
applies to a copy under ``build/eco/src``; release 2.0's sources stay in
``rtl/``, ``tb/``, ``model/`` and ``tests/`` and keep passing as they are.
``make signoff`` rebuilds release 2.0's layout, stops unless its DEF equals
run R2.0's (SHA-256 f441e796...), and runs the ECO stage on it. The sign-off
configuration is ``pdr16-eco``: release 2.0's locked limits, a ``[frozen]``
table with release 2.0's DEF as its start, and goals on the frozen figures.

The release run
---------------

Run R2.1 is ``make signoff`` in a clean clone of commit a1a05fd, with the
lock beside it; it took 84 minutes (5,047 s) and ended with every own check
passing. Release 2.0's DEF came out byte for byte again
(``6_final.def: OK``) and the ECO's DEF is 23f07e69..., the layout of the
third development run RE21-3 below. The sign-off command's verdict::

  PASS  lock         1 of 1 items passed, 1 s
  PASS  structure    7 of 7 items passed, 47 s
  PASS  equiv        6 of 6 items passed, 258 s
  PASS  frozen       7 of 7 items passed, 274 s
  PASS  slack        36 of 36 items passed, 347 s
  PASS  bench        20 of 20 items passed, 464 s
  PASS  drc          3 of 3 items passed, 1022 s
  PASS  lvs          11 of 11 items passed, 1117 s
  PASS  gatesim      24 of 24 items passed, 1211 s
  PASS  mutants      2 of 2 items passed, 1359 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pdr16-eco: 31 passed; not applicable: rebuilt, levels, faults

(an excerpt; every line is in ``runs/reports/signoff_2_1.txt``)

The first attempt, R2.1a (clean clone of 02f9800, in a folder without the
lock beside it), failed on one item of the structure check: release 2.0's
allowance for lane1_data[15] to lane3_data[15] as unread inputs, which sat in
the common settings, matched no finding once release 2.1 reads them::

  FAIL  structure    6 of 7 items passed, 57 s
          fail listed: 3 [[allow]] names that match no finding: unread_input lane1_data[15], unread_input lane2_data[15], unread_input lane3_data[15]
  SIGNOFF FAIL pdr16-eco (not signed off): 29 passed; failed: structure; not applicable: lock, rebuilt, levels, faults

Commit a1a05fd moved the allowance into release 2.0's configuration. Every
other check of R2.1a passed, and so did every own check of the project, on
the same layout.

Frozen figures against their goals (R2.1, sign-off's count):

================  ======  =====  ==========================================
figure            R2.1    goal   note
================  ======  =====  ==========================================
cells_added       909     1000   717 of the plan, 192 of repair and ties
cells_removed     340     340    release 2.0 gates left without loads
cells_moved       0       0
cells_resized     0       0
nets_rerouted     2,094   2,400
================  ======  =====  ==========================================

The frozen check kept ports, pins, pin order, outline, placement and clock
tree, with the 340 removed gates and the 135 new flip-flops named as its
exceptions (``scripts/eco_frozen_except.py`` writes them from the plan)::

  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 340 changes
          note: clock_tree: frozen.except allows 135 changes

The plan
--------

``scripts/eco_patch.py`` simulates release 2.0's routed netlist and the
patched synthesis (28,598 cells against 28,273) side by side with the same
16,384 random values on every register output, macro output and input port.
Of 15,960 register data and reset pins, macro inputs and clock gate inputs,
117 change: the deskew's state, held flags, search count, marker flags, row
register and row counter, and the read pointers of the four read sides. The
135 registers that the patched synthesis adds are the eligible marks (16 a
lane), the line counters (5 a lane), and in lanes 1 to 3 the stored frame
bits (16 a lane) and input bit 15. The plan copies a gate of the patched
synthesis only where it reads a new register, or where no release 2.0 net
carries its function with room for one more load; the 340 release 2.0 gates
that then drive nothing are removed.

The edited netlist is simulated again against the patched synthesis on 8
further sets of uniform patterns and 32 biased sets, in which each source is
the AND or OR of up to three random vectors. In the first plan 48 pins
differed there, all in the deskew's row register and row counter: six
release 2.0 nets had matched patched nets on the uniform patterns but differ
from them where a locked deskew with every lane present and no event meets a
row (the rows' enable), which uniform patterns seldom make. The plan struck
them and was made again, and then matched everywhere::

  plan 1: 48 pins differ from the patched synthesis (...), 6 frozen nets struck from the matches: ...
  after the edits every register, macro and clock gate input matches the patched synthesis on 8 further sets of 16384 random patterns and 32 biased sets
  cells added: 717
  cells removed: 340

Equivalence then proved the ECO's routed netlist equal to the patched RTL
(``make eco-equiv``, scan held off)::

  Verdict: EQUIVALENT (exit 0)

An earlier plan without the biased sets had passed its own check and left
rows whose samples differed from the patched RTL where that enable was set;
equivalence found them as points that differ in the row register
(development run RE21-1). ``make eco-patch-bad`` leaves the deskew's state
register out of the plan and must see the plan refuse itself::

  FAIL no matched frozen net explains the difference
  eco_patch rejects the plan without u_deskew.state[0]

The ECO stage
-------------

``flow/scripts/functional_eco.tcl`` reads release 2.0's routed database and
applies the plan: the removed gates go, the new gates come at the mean of the
cells that they connect to, and every release 2.0 cell is locked in its place
for the whole stage. Each new flip-flop is a scan flip-flop on the clock leaf
of its word (storage bits) or of its lane (line counter, input bit), the leaf
with room nearest to it, and joins its lane's chain right behind a release
2.0 register of the same clock and reset. The three newly read inputs get a
buffer at their pins (``pinbuf_lane1_data_15`` and the like). Repair runs on
the new cells and the nets that reach them in two rounds, before routing on
placement estimates and after a first routing on the global routes' estimates,
and the new cells' ties are made again from ties within reach before the
last routing. The stage's own report::

  cells_added 909
  cells_removed 340
  cells_moved 0
  cells_resized 0
  nets_rerouted 1562
  router_violations 0
  antenna_violations 0

(The stage counts the nets that it routed again; the sign-off's count, 2,094,
compares wiring.) The stage takes about 3 minutes on 8 threads, and release
2.0's layout about 4.

Where the new cells sit (``runs/reports/eco_cells_2_1.rpt`` lists each new
cell with its place, the mean distance to the release 2.0 cells that it
connects to and the distance to the nearest of them, x plus y):

===================================  =====  ===========================
new cells                            count  nearest release 2.0 cell, um
===================================  =====  ===========================
eligible marks and frame bits        112    mean 20.4, at most 58.9 (a flip-flop of its word)
line counters                        20     mean 13.5, at most 32.2
input bit 15 of lanes 1 to 3         3      mean 20.1, at most 21.4
gates of the plan                    550    mean 39.9, at most 450.6
repair buffers, delay cells, ties    224    see the report
pin buffers                          3      within 50 um of their pins (floorplan check)
===================================  =====  ===========================

The plan's gates that lie far from any release 2.0 cell are the middle of
chains of new gates between a lane's words and the deskew, 400 to 500 um
apart in the floorplan; their mean distance to the cells that they connect
to is 49.0 um. The picture ``runs/eco_cells.png`` shows the added cells over
the lane storage and the deskew (``make picture-eco``).

Timing after the ECO
--------------------

Sign-off slack of R2.1, all three corners and both modes, 5% OCV and the
constraints' uncertainties, no margin changed:

=========================  ===========  ===========
figure                     R2.0         R2.1
=========================  ===========  ===========
setup, func, slow          +1.286 ns    +0.956 ns
setup, func, typ           +3.067 ns    +2.945 ns
setup, func, fast          +3.546 ns    +3.547 ns
setup, shift, slow         +18.03 ns    +18.03 ns
hold, func, fast           +0.074 ns    +0.074 ns
hold, shift, fast          +0.049 ns    +0.053 ns
=========================  ===========  ===========

The worst setup path is now a crossing under the 6.0 ns bound: lane 2's
line-marker bit of word 8 through release 2.0's head multiplexer and the new
eligible and frame logic of the deskew into its search count, 4.657 ns
(slack 0.956 ns against the bound less the setup time). The worst path that
reads a new stored bit, lane 1's frame bit through the new head multiplexer
into the read pointer of lane 3, had 0.786 ns on the first ECO layout. The
core's own worst path stays release 2.0's, NCO cosine into correlator 0,
+1.286 ns. Hold at the fast corner is set by release 2.0's paths: pready in
the shift mode (+0.053 ns) and correlator 0's SRAM write data in the
functional mode (+0.074 ns).

Before and after
----------------

==============================  =====================  =====================
figure                          R2.0                   R2.1
==============================  =====================  =====================
synthesized cells               28,273                 28,598
routed cells                    35,144                 35,713
standard cell area              722,550 um2            734,834 um2
utilization, routed             53.18%                 53.20% (sign-off)
registers                       7,061                  7,196
lane chains / lane tree sinks   271, 254, 254, 254     292 each
core tree skew / insertion      0.293 / 1.466 ns       0.293 / 1.467 ns
lane trees skew / insertion     0.052 / 0.817 ns       0.048 / 0.824 ns
Gray buses, worst / skew        1.330 / 0.279 ns       1.344 / 0.272 ns
marker-to-strobe                93.00 ns               92.63 ns
power, workload, slow           21.48 mW               21.64 mW
IR drop, VDD                    0.096%                 0.097%
bench time, sign-off's check    39.5 s                 22.7 s
lock time, 16-word lines        no lock guaranteed     113 to 229 core cycles
==============================  =====================  =====================

At release 2.0's outline the patched synthesis gives a utilization of 52.4%
(target 52%); its area alone would give a core of 1922.88 x 1285.20 um, 0.45%
wider and 0.59% taller than release 2.0's (``make eco-outline``). The outline
is the frozen item, so the floorplan check's outline rule stays judged on
release 2.0's floorplan.

Bench, coverage and mutants
---------------------------

The sign-off's bench check ran the twelve runs of the patched bench, the new
test inside ``test=realign``, in 22.7 s of simulation (rtl_simulation_s
22.664), against the 34 s that design review row DR-27 sets and the 40 s
that the bench may take; release 2.0's run R2.0 measured 39.5 s. Coverage
reached 99.38% of lines and 99.10% of branches. The mutant check caught 29
of 30 mutants and 18 of 20 of the control logic (two set aside by the
command's rule)::

  survived 23 (all): correlator.sv:274: u_corr0.read_age[2] stuck at 1 in 'read_age >= DRAIN - 3'd1', in the logic of u_corr0.drain_done
  survived 103 (control): noise_template.sv:63: '!row_stage[1]' stuck at 1, in the logic of u_tmpl2.idle_edge
  survived 111 (control): deskew.sv:94: u_deskew.locked stuck at 1 in 'locked && !any_reset', in the logic of u_deskew.marker_now

Survivors 23 and 103 are release 1.x's (run record "Coverage and
mutants"). Survivor 111 is new. With the first patch, pass 6 of the new test
caught it (run record "Bench of release 2.1"); since the corrected RTL also
requires a marker row's frame bits to agree for the event, the mutant's
event no longer comes in that pass. With ``locked`` stuck at 1, the search
raises a line-marker event for every row of four ineligible markers that
stand at the heads together, which the patched RTL discards without an
event: on lines shorter than 27 words with the lanes less than a word apart.
No pass of the release run's bench had such lines. Commit 15ae9aa, after the
release run, adds pass 10 of ``test=short_lines``: 16-word lines with the
lanes together and a search between two frame markers, after which
LOOP_STATUS must equal the loop rule's value without the passing lines. The
sign-off's bench, coverage and mutant checks on that commit caught 111, with
29 of 30 mutants and 19 of 20 of the control logic, and the bench took
21.0 s (run record "Bench of release 2.1", section Mutant 111). Pass 10 also passed on the release layout's routed netlist
with the slow corner's delays (``make skew-sdf`` with the ECO's check
variables at commit ad86a1a)::

  short_lines: slot loop across a search on 16-word lines, lanes together, lane 2 reset after the frame event of row 64: locked on row 128, frame count 3, LOOP_STATUS 0057a as the loop rule gives for line counts 1, 5 and 6
  test=short_lines,cases=build/eco/src/tests/cases: pass, simulation 27.7 s, exit 0

The release run itself stands with the survivor; the layout does not change
with the bench.

The project's own checks on the ECO's layout
--------------------------------------------

``make signoff`` ran these after the sign-off command (R2.1 unless marked):

* equivalence of the routed netlist with the patched RTL: equivalent;
* floorplan and scan check on the routed DEF: pins, scan, pin buffer, tie
  and spare rules met (``check-floorplan-eco``), and release 2.0's floorplan
  and placement against every rule;
* clock trees at both corners, sinks counted from the chains: every tree met,
  each lane 292 sinks;
* Gray buses at both corners: 40 bits met, worst 1.344 ns and skew 0.272 ns
  (lane 0's write pointer, slow corner);
* marker-to-strobe: 92.63 ns (bench 88.82 ns, static 3.81 ns), 101.73 ns in the worst phase with a metastable first stage, against 123.35 ns;
* scan shift through all eight chains (1808, 1808, 1809, 292, 292, 292, 292
  and 603 flip-flops): every chain passes, and the cut chain fails as it
  must;
* the four-state reset runs, the SRAM pin check, the pin antenna report and
  the cell report;
* views and their check, and release 2.1's views against release 2.0's:
  outline, all 214 signal pins and the model pins equal; 816 arcs a corner
  against 804, the 12 new ones those of lane1_data[15] to lane3_data[15];
  361, 354 and 341 arcs changed at the slow, typical and fast corners, the
  largest lane2_clk's minimum period, +224.3 ps at the slow corner
  (excerpt in ``runs/reports/views_change_2_1.rpt``);
* the skew runs with the slow corner's delays on the routed netlist:
  ``test=skew_sweep``, ``test=skew`` and the new ``test=short_lines`` pass;
* the deskew bench on the patched deskew, and ``make eco-bench-unfixed``:
  ``test=short_lines`` fails on release 2.0's RTL with mixed rows, and the
  deskew bench fails on the patched deskew without the frame-bit agreement.

Each own check has its bad input, as in release 2.0.

The kit's extra DRC rules
-------------------------

``signoff run signoff/pdr16_eco_latchup.toml --only drc`` with a patience of
2 ran on a copy of the ECO's layout with the DEF that R2.1 rebuilt
(23f07e69...), beside the release runs. Every part of the kit's deck with its
extra rules ended clean, the latch-up part included, in 9,285 s (155
minutes)::

  PASS  drc          3 of 3 items passed, 9285 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked
  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0

Development runs
----------------

* RE21-1 (commit e074c5b): the first ECO layout. 907 cells added and 335
  removed, sign-off slack +0.786 ns setup and +0.039 ns hold. Equivalence was
  not proved: the row register's samples differed from the patched RTL where
  the rows' enable was set, from the false matches described above.
* RE21-2 (commit e263cc0): the plan checked on biased patterns, the new
  input buffers named as pin buffers, ties made again after the last
  legalization. 932 cells added and 355 removed; equivalent; floorplan and
  scan check met; setup +0.827 ns, hold +0.046 ns.
* RE21-3 (commit a3cf0ae): the corrected RTL, in which a locked marker row
  whose frame bits differ raises no line-marker event (run record "Bench of
  release 2.1", section After this record). 909 cells added and 340
  removed; setup +0.956 ns, hold +0.053 ns; DEF 23f07e69..., which the release
  run rebuilt byte for byte.

What was not run
----------------

* The new test ran on the routed netlist with the slow corner's delays only,
  with timing checks off, as the other skew runs do.
* The sign-off's gate simulations ran every bench run on the ECO's netlists,
  but the sign-off's bench check sees the RTL only for coverage and mutants.
* The ECO's spare cells were not used: every new gate is a new cell, and
  the 61 spare groups stand as in release 2.0.
