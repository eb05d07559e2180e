Release 2.3
===========

Release 2.3 is release 2.2 with one defect of its RTL mended (design review
row DR-31), made in the same functional ECO on release 2.0's routed layout.
Release 2.0's sources stay as they are. The RTL, model and testbench changes
of releases 2.1 to 2.3 stand together in the patches of ``eco/``, and ``make
signoff`` rebuilds release 2.0's layout byte for byte before the ECO stage.
The sign-off configuration is still ``pdr16-eco``.

The release run
---------------

Run R2.3 is ``make signoff`` in a clean clone of commit b3ba19c (local tag
``v2.3``), with the kit's extra DRC rules and a CI run beside it. It took
102 minutes (6,098 s) and ended with every own check passing. Release 2.0's
DEF came out byte for byte again (``6_final.def: OK``), and the ECO's DEF is
f7b24790..., the layout of the development run RE23-6 below. The sign-off
command's verdict::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  structure    7 of 7 items passed, 21 s
  PASS  crossings    9 of 9 items passed, 58 s
  PASS  slack        36 of 36 items passed, 87 s
  PASS  frozen       7 of 7 items passed, 129 s
  PASS  equiv        6 of 6 items passed, 179 s
  PASS  clocks       25 of 25 items passed, 198 s
  PASS  drc          3 of 3 items passed, 503 s
  PASS  bench        20 of 20 items passed, 592 s
  PASS  gatesim      24 of 24 items passed, 788 s
  PASS  mutants      2 of 2 items passed, 843 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pdr16-eco: 31 passed; not applicable: rebuilt, levels, faults

(an excerpt; every line is in ``runs/reports/signoff_2_3.txt``)

Frozen figures against their goals (R2.3, sign-off's count):

================  ======  =====  ============================================
figure            R2.3    goal   note
================  ======  =====  ============================================
cells_added       2,296   2400   1,957 of the plan, 339 of repair and ties
cells_removed     648     648    644 gates and four flip-flops
cells_moved       0       0
cells_resized     0       0
nets_rerouted     4,473   4800
================  ======  =====  ============================================

Timing (sign-off, all three corners and both modes, 5% OCV):

=========================  ===========  ===========
figure                     R2.2         R2.3
=========================  ===========  ===========
setup, func, slow          +0.605 ns    +0.126 ns
setup, func, typ           +2.813 ns    +2.732 ns
setup, func, fast          +3.547 ns    +3.548 ns
setup, shift, slow         +16.54 ns    +16.36 ns
hold, func, fast           +0.073 ns    +0.069 ns
hold, shift, fast          +0.046 ns    +0.044 ns
=========================  ===========  ===========

The worst setup path runs from the wrap bit of lane 1's synchronized write
pointer through the masks and the search into lane 1's head pointer. The
worst crossing under the 6.0 ns bound is lane 3's line bit of word 1 into
its head pointer, +0.409 ns.

Before and after:

==============================  =====================  =====================
figure                          R2.2                   R2.3
==============================  =====================  =====================
synthesized cells               28,632                 29,555
placed cells                    35,814                 36,792
standard cell area              736,645 um2            745,399 um2
utilization, routed             53.27%                 53.63%
registers                       7,214                  7,214
power, workload, slow           21.75 mW               21.82 mW
IR drop, VDD                    0.097%                 0.097%
bench time, sign-off's check    14.2 s                 12.3 s
coverage, lines / branches      99.38% / 99.11%        99.40% / 99.12%
mutants, all / control          30 of 30 / 19 of 20    30 of 30 / 19 of 20
core tree skew / insertion      0.293 / 1.468 ns       0.293 / 1.469 ns
lane trees skew / insertion     0.048 / 0.825 ns       0.059 / 0.824 ns
core scan chains                1814 each              1814 each
Gray buses, worst / skew        1.337 / 0.256 ns       1.364 / 0.269 ns
marker-to-strobe                92.62 ns               92.64 ns
==============================  =====================  =====================

The project's own checks of R2.3 all passed: equivalence of the routed
netlist with the patched RTL; the floorplan and scan check on the routed DEF
and on release 2.0's floorplan; clock trees; Gray buses; marker-to-strobe
(bench 88.82 ns, static 3.82 ns, 92.64 ns; 101.75 ns in the worst phase with
a metastable first stage); the scan shift through all eight chains; the
four-state reset runs, the routed netlist's included; the SRAM pin check;
views and their check (793 arcs a corner compared within 4.9 ps of flat
timing), against release 2.0's (``runs/reports/views_change_2_3.rpt``) and,
outside ``make signoff``, against release 2.2's
(``runs/reports/views_change_2_2_to_2_3.rpt``: the same 817 arcs a corner,
psel's setup against pclk +0.72 ns at the slow corner); the pin antenna and
cell reports; ``skew sdf: PASS, 9 runs`` on the routed netlist with the slow
corner's delays, test=marker_backlog among them; the deskew bench; ``make
eco-bench-unfixed``, ``make eco-bench-2-1`` and ``make eco-bench-2-2``. Each
own check has its bad input.

The kit's extra DRC rules
-------------------------

``signoff run signoff/pdr16_eco_latchup.toml --only drc`` with a patience of
2 ran in a clean clone of b3ba19c on the release run's layout (DEF
f7b24790..., GDS 2ba69805..., as the report's inputs name them), on its own
after the release run, started at 05:12 on 2026-12-23. Every part of the
kit's deck with its extra rules ended clean, the latch-up part included, in
4,948 s (82 minutes)::

  PASS  drc          3 of 3 items passed, 4948 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked
  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)

The latch-up rules LU.c and LU.c1 took 4,809 s on one core; the times of
every part are in ``runs/reports/drc_extra_2_3.txt``. A first run of the same
command, started beside the release run, had run for at least 2 h 25 min
when its session ended, and left no result.

CI: ``.ci/run`` passed from a clean clone of b3ba19c in 613 s, beside the
release run.


The defect and its tests
------------------------

A lane that holds a line marker keeps writing behind it. When the search let
the marker go, because another lane's head carried the frame marker or
because a lane overflowed in the wait state, release 2.2 discarded the words
behind it one a core cycle, and the lock on the next marker waited for the
longest such backlog. In the finding's input (lines of 64, 64 and 16 words in
frames of three, lanes 1 to 3 about three words behind lane 0, a lane 0
reset that ends eight words before its marker of the 16-word line, which is
then not eligible) the strobe came 139.04 ns after the last lane's frame
marker, and 227 to 287 ns at EB_DEPTH 32 with lane 0 the latest lane,
against the bound of 123.35 ns.

Release 2.3's read side discards, in the search, the popped word with every
word behind it up to the next line marker below the synchronized write
pointer, or up to that pointer. The Gray read pointer that crosses to the
lane counts the words given back and follows the head by one position a core
cycle, so it still changes one bit at a core edge. No register is added.

Tests, each failing on release 2.2's RTL (``make eco-bench-2-2``, which
rebuilds it from ``tests/cases/release_2_2/rtl.patch``):

* ``test=marker_backlog``, the finding's input, chained into
  ``test=workload``: the strobe after the lock on the frame marker must reach
  its pin within 123.35 ns of the last lane's frame marker. On release 2.2's
  RTL it came 132.3 to 139.2 ns after it in seven runs of different clock
  phases::

    BENCH FAIL marker_backlog: marker_backlog: slot_strobe 135.803 ns after the last lane's frame marker of row 784, whose lock let go the markers held on the 16-word line; the bound is 123.346 ns

  On release 2.3's RTL it comes 81.4 to 88.4 ns after it in the same runs.
* ``test=marker_skip``, chained into ``test=workload`` after it: frames of
  64, 64 and 9 words, lane 0 two words behind the others, and sixteen lane 0
  resets, one a frame, each ending eight words before lane 0's marker of the
  9-word line. Lanes 1 to 3 hold their marker of that line with their frame
  marker already behind it, so each pop must land on that frame marker, and
  the deskew must be locked again, one search later, twice the
  marker-to-strobe bound after the last lane's frame marker. The 137-word
  frames move the frame markers through all 16 buffer places. It passes on
  release 2.3's RTL in six runs of different clock phases, and on release
  2.2's RTL as well, whose 9-word backlogs drain within the time it allows:
  it is there for the places where the pop lands, and it killed the mutant
  check's survivor in the first marker search (below). Its first form, with
  12-word lines, lane 0 three and then two words late and the strobe as the
  measure, failed on both RTLs: the held lanes overflowed, since a lane sees
  discarded words as given back only through its read pointer synchronizer,
  and a line event missing in every frame moved the slot loop's strobes.
* The deskew bench models the search pop and adds three trials: lanes 1 to 3
  three words late on a 16-word line, lanes 1 to 3 eight words early at
  EB_DEPTH 32 with their frame markers behind the held ones, and held lanes
  that overflow on a 20-word line. The lock's event must come at most one
  core cycle after the last frame marker reaches the core; on release 2.2's
  deskew it came 6, 20 and 5 cycles after it.

Mutants
-------

The sign-off's mutant check draws many of its mutants from the new search.
On release 2.3's RTL before ``test=marker_skip`` (sign-off run without
``--release``, bench, coverage and mutants only) one of them survived::

  25,all,survived,,"eb_read.sv:95: 'bits[k] && !below[k]' stuck at 0, in the logic of u_ebr2.high_index"

A pop in the search had landed on a marker behind a popped word only at the
few buffer places that 64- and 16-word lines give, since every line of the
other tests is a multiple of 16 words long. With ``test=marker_skip`` the
check caught 30 of 30, and 19 of 20 of the control logic; the survivor is
release 1.x's (``'!row_stage[1]' stuck at 1`` in a template memory's
idle-edge term), without effect at the ports.

The development layouts
-----------------------

The development layouts were built in main's working tree (RE23-1 to RE23-3
from patches that were not committed; RE23-4 from commit 5b6179d, RE23-5 from
ceaa4be and RE23-6 from 248b066), each from the
RTL named; sign-off figures are from runs without ``--release`` and without
the drc check.

* RE23-1: the search target as the head plus an offset from a rotated view
  of the line bits, and a binary pointer of the words given back (20 new
  flip-flops). The plan added 2,137 cells; the flow's timing missed by
  1.163 ns from the synchronized write pointer through the offset's adder
  into the head pointer, and by 0.888 ns on a buffer word's line bit under
  the 6.0 ns bound.
* RE23-2: line bits masked to the written words and a priority search in the
  two ranges above and below the head (no adder), with head and freed
  pointers of their own (40 new flip-flops). Flow slack +0.607 ns, but the
  sign-off's clock check failed: the plan's leaves near the read sides were
  full, and the new registers took a leaf 200 to 300 um away::

    fail slew/func/typ_1p20V_25C: 163.19 ps (at most 150), u_ebr3.head_gray[4]$_DFFE_PP0P_/CLK; 8 of 7254 pins over

* RE23-3: the same search with no new register: the head's Gray code is
  formed from the binary head, and the Gray read pointer steps itself. The
  sign-off measured -0.179 ns from the write pointer's synchronizer through
  the masks into the head pointer (4 endpoints).
* RE23-4: the first line bit in each range found over every word and checked
  against the write pointer afterwards, which takes the write pointer off
  the front of the path. The sign-off measured -0.058 ns (2 endpoints); at
  the ECO's repair margin of 0.8 ns instead of 0.3 ns (RE23-5) +0.289 ns,
  with every sign-off check passing. Its routed netlist failed the four-state
  reset run and every routed-netlist run of ``make skew-sdf``: words not yet
  written are unknown after power-up, and a search over every word carries
  them into the head pointer at gate level, though no value of them changes
  the result. The mutant check of that RTL also left two survivors in the new
  search. RE23-4 and RE23-5 were given up.
* RE23-6: RE23-3's RTL, whose masks keep unwritten words out of the search,
  at the repair margin of 0.8 ns: sign-off setup +0.126 ns, hold +0.044 ns,
  2,296 cells added, 648 removed, 4,473 nets rerouted, core skew 0.293 ns,
  core chains of 1,814 flip-flops each; the four-state reset run on its
  routed netlist passes. Its sign-off run with ``--record`` wrote the
  figures of ``runs/signoff.csv``.

What was not run
----------------

* The routed-netlist runs use the slow corner's delays only, with timing
  checks off, so metastability is not modelled.
* The deskew bench models the read side's search pop in its own buffers; the
  read side itself is exercised by the top-level bench alone.
* ``test=marker_backlog`` and ``test=marker_skip`` run at EB_DEPTH 16;
  depth 32 is covered by the deskew bench only.
