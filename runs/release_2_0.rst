Release 2.0
===========

Release 2.0 builds the block at EB_DEPTH = 16, where the deskew absorbs a
spread of 10 words (plus or minus 5), and lays it out anew in its own outline.
Its function is release 1.3's: commit 95bd7a1 folded release 1.3's deskew
change into the sources, and commit 9a2f8f2 set the depth and the sign-off
configuration ``pdr16``, whose locked limits are release 1.x's with a die-area
ceiling of 2,540,000 um2 and no cell-area goal (design review rows DR-18 and
DR-22). The layout flow of commit 6b6db1d has no fixed core, so the outline
comes from the synthesized area. The first routed layout, L1, fixed that
outline, and the RTL froze with it at commit 70318af (layout L2). The names L1
and L2 here are release 2.0's layouts, not those of the run record "Release
1.2".

Synthesis
---------

The synthesis of commit 9a2f8f2 (the RTL is unchanged up to 70318af) reported::

  eb_depth 16
  total 28281
  registers 7061
  buffers 1407
  inverters 3658
  ties 2
  macros 8
  clock_gates 131
  without_buffers 26872

The total counts the eight macros, 26,872 is the count without buffers and tie
cells, and the area is 1,113,094 um2 with the macros. The synthesis estimated
the core clock met with 0.07 ns to spare on the layout it expects. Against run
P16 of the depth study (run record "Elastic buffer depth") the count is 90
cells lower.

Floorplan
---------

With no fixed core, the floorplan script sizes the core from the synthesized
area at 52% with an aspect of 1.5, the keep-out left out::

  floorplan: 28273 cells (7061 flops), cells 692103 um2 with scan, macros 566304 um2
  floorplan: core 1914.24 x 1277.64 um, die 1934.4 x 1300.32 um, utilization 51.93% (target 52%)
  floorplan: lane band 215.46 um, middle band 343.98 um, channel 212.92 um

These are the figures of the specification's table (section Floorplan), and
the die, 2,515,340 um2, stays under the lock's ceiling of 2,540,000 um2. The
floorplan check computes its own outline from the cells and macros of the
floorplan, 1920.14 x 1280.09 um, and the core lies 0.31% narrower and 0.19%
lower than that, inside the 0.5% it allows. Release 1.x's fixed core of
1883.52 x 1258.74 um gives this netlist 53.93% after the rows are cut round
the macros, inside the utilization tolerance, and fails the outline rule alone
(``make check-floorplan-outline-bad``, DR-22).

Layout L1
---------

Commit 6b6db1d, synthesis to GDS on 8 layout threads in about 6 minutes. The
flow's final report::

  cells 35144
  utilization_pct 53.18
  setup_wns_slow_ns 1.315
  hold_wns_slow_ns 0.177
  setup_wns_fast_ns 3.488
  hold_wns_fast_ns 0.088

The global router's overflow of the first routes (3,800 tracks on 3,232 gcell
edges) was gone after four extra iterations, and the detailed router ended
with no violation. The ECO stage repaired the shift mode's hold, which had
failed at 338 endpoints at the fast corner (-0.222 ns), with 431 cells and 845
rerouted nets, and left no router or antenna violation::

  after the repair, routed
  shift slow setup_ns  18.427 hold_ns   0.181 hold_failing    0
  shift fast setup_ns  21.377 hold_ns   0.052 hold_failing    0
  func  slow setup_ns   1.319 hold_ns   0.181 hold_failing    0
  func  fast setup_ns   3.477 hold_ns   0.092 hold_failing    0

The area is 1,288,854 um2 with the macros, so the standard cells take 722,550
um2, about 42,000 um2 more than release 1.x's 681,668 um2 goal, which pdr16
does not carry (DR-18).

Cells at the boundary and spares, from the flow's reports and ``make
check-floorplan-final``:

* 195 pin buffers (115 read inputs, 80 outputs), the farthest 13.4 um from its
  pin;
* 833 tie cells (315 low, 518 high), largest fanout 8, farthest load 65.0 um;
  the ECO stage found one tied pin beyond 70 um and gave it a tie of its own;
* 61 spare groups of eight cells, 488 cells: 47 over the rows and two beside
  each of u_ebr0 to u_ebr3, u_deskew, u_slot and u_apb, placed after global
  placement at the centre of the unit's named cells (``3_3_spare_units.rpt``).
  Every cell lies within 194.5 um of a group centre (200 allowed), and every
  one of those seven units has two free cells of each of the eight kinds
  within 150 um that no other unit counts, the farthest counted 20.9 um off
  (u_apb). With the spares beside u_ebr1 removed, ``make
  check-floorplan-spares-bad`` fails on the spare rules alone.

Layout L2 (RTL freeze)
----------------------

Commit 70318af fixes the core at L1's outline (1914.24 x 1277.64 um) in the
flow settings. Rebuilt with the fixed core, L2's DEF is L1's byte for byte
(SHA-256 f441e79601053b48...), so every figure of L1 is L2's. From this commit
on, CI and ``make signoff`` also run the floorplan check's new bad inputs: one
read side's spares removed, release 1.x's core on this netlist, and two read
sides that share their spares.

Sign-off run on L1
------------------

``signoff run signoff/pdr16.toml`` without ``--release`` ran on L1 with every
check but bench, coverage, mutants, gatesim and record, which the release run
R2.0 makes. Without ``--release`` the drc check runs the kit's extra rules as
well as the main ones. The verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 10 s
          note: the design has 26864 of the 62000 cells planned
  PASS  structure    7 of 7 items passed, 38 s
  PASS  crossings    9 of 9 items passed, 148 s
  PASS  antenna      1 of 1 items passed, 151 s
  PASS  equiv        6 of 6 items passed, 152 s
  PASS  placement    3 of 3 items passed, 166 s
  PASS  grid         7 of 7 items passed, 193 s
  PASS  parasitics   3 of 3 items passed, 200 s
  PASS  electrical   19 of 19 items passed, 201 s
  PASS  slack        36 of 36 items passed, 208 s
  PASS  corners      12 of 12 items passed, 216 s
  PASS  macros       11 of 11 items passed, 218 s
  PASS  constrained  19 of 19 items passed, 424 s
  PASS  exceptions   3 of 3 items passed, 424 s
  PASS  clocks       25 of 25 items passed, 424 s
  PASS  sdc          27 of 27 items passed, 426 s
  PASS  routing      6 of 6 items passed, 579 s
  PASS  power        8 of 8 items passed, 611 s
  PASS  rtl          7 of 7 items passed, 723 s
          note: not a full proof: 112 of 22855 compare points rest on 20000 random cycles (u_corr0.sum_product_i[0], u_corr0.sum_product_i[10], u_corr0.sum_product_i[11] and 109 more)
  PASS  ir           2 of 2 items passed, 810 s
  PASS  lvs          11 of 11 items passed, 1486 s

The run was stopped in its drc check, about 85 minutes after it started,
without a drc line and without its report (``report.json``), so it gives no
verdict on DRC. A run without ``--release`` takes the kit's extra rules too,
and the latch-up parts of those were already running in the separate run
below on a copy of the same layout. The drc check's part reports show how far
it came: the main rules (the parts front, back and wells) and four of the six
parts of the extra rules had finished with no marker; the two others, one of
them with the latch-up rules LU.c and LU.c1, had not. The release runs judge
the main rules, and the separate run the extra ones.

The same check with doubled time-outs (``signoff run
signoff/pdr16_latchup.toml --only drc``) ran on a copy of L1 and finished
every part in 12,814 s::

  PASS  drc          3 of 3 items passed, 12814 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked

It ran 862 of the kit's rules and found no marker. The latch-up part alone
took 12,441 s (207 minutes)::

  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0

The figures of the sign-off run on L1 were read from its own timing reports
and IR logs. The power is the recorded figure of pdr16 (``runs/signoff.csv``,
from a sign-off run with ``--record`` on the same layout):

===============================  ===========================================================
figure                           L1
===============================  ===========================================================
setup, func, slow                +1.286 ns, ``u_nco.cos_value[3]`` to
                                 ``u_corr0.sum_product_i[13]``
setup, func, typ / fast          +3.067 ns (result_ready into the result unit) /
                                 +3.546 ns (the output hop_sel[1])
hold, func, slow / typ / fast    +0.185 / +0.147 / +0.074 ns, all into SRAM data pins
hold, shift, fast                +0.049 ns, ``u_lane3.g_word[2].word[3]`` to
                                 ``u_deskew.row_sample[39]``, the worst hold of both modes
setup, shift, slow               +18.03 ns
static IR drop, slow             0.10% on VDD (1.04 mV), 0.09% on VSS (0.94 mV)
power, slow, workload            21.48 mW
===============================  ===========================================================

The worst setup path is release 1.2's kind, the NCO's value into a
correlator's multiplier product, synthesized logic alone. The paths through
the 16-word head multiplexer, which the plan watched, follow it: from lane 3's
buffer words into the deskew's search count at +1.659 ns and into lane 3's
read pointers at +1.837 ns, under the crossings' 6.0 ns bound.

Own checks on L1
----------------

The project's checks of ``make signoff`` ran on L1 one by one, with the
sign-off run's parasitics where they need them:

==============================  ==========================================================
check                           result on L1
==============================  ==========================================================
``make equiv-final``            routed netlist EQUIVALENT to the RTL, scan held off
``make check-clock-trees``      every tree within its limits at both corners; core_clk
                                5,437 sinks (12 SRAM clock pins), skew 0.293 ns and
                                insertion 1.466 ns at the slow corner (fast 0.124 and
                                0.641 ns); lane trees of 271, 254, 254 and 254 sinks,
                                worst skew 0.052 ns (lane 0) and insertion 0.817 ns
                                (lane 3); pclk 603 sinks, 0.025 and 0.737 ns
``make report-gray``            40 Gray bits over 8 buses, worst 1.330 ns and bit skew
                                0.279 ns (lane 0 write pointer, slow corner); fast
                                corner 0.545 and 0.105 ns; limits 6.0 and 2.0 ns
``make report-marker-strobe``   93.004 ns (bench 89.208 + static 3.796), worst phase
                                93.246 ns, 101.720 ns with a metastable first stage,
                                21.63 ns inside 123.35 ns
``make scan-shift``             SCAN SHIFT PASS: 8 chains of 1,808, 1,808, 1,809, 271,
                                254, 254, 254 and 603 flip-flops, 7,061 in all, 3,746
                                shift cycles; ``make scan-shift-bad`` with chain 3 cut
                                fails on that chain alone
``make reset-x-routed``         RESET X PASS on the routed netlist
``make check-sram-pins``        8 macros, 504 pins, 0 faults
``make check-floorplan-final``  pin buffers, tie cells and spare cells within their
                                rules (figures in section Layout L1)
``make check-floorplan-*-bad``  the spares of u_ebr1 removed, and release 1.x's core,
                                each refused on its own rule alone
``make views``                  214 signal pins, outline 1934.4 x 1300.32 um; 780 arcs
                                a corner within 7.5 ps (slow), 8.0 ps (typ) and 6.2 ps
                                (fast) of flat timing, 15 ps allowed; 0 faults, once
                                the pin table was written again (below)
``make views-bad``              all four bad views refused
``make report-pin-antennas``    largest ratio at an input without a diode 57.8
                                (lane1_clk, a clock pin), 17.9 at a signal input
                                (lane3_data[13]); no diode
``make skew-sdf``               on a copy of L1 with the slow corner's delays, 61 passes
                                of ``test=skew_sweep`` and ``test=skew`` pass, marker to
                                strobe at most 90.584 ns, 80 port wires at zero (run
                                record "Bench at EB_DEPTH 16")
``make report-views-change``    against release 1.3's views
                                (``runs/reports/views_change_2_0.rpt``)
==============================  ==========================================================

The first ``make views`` on L1 failed with 214 faults, one for each signal
pin, because the committed pin table was still release 1.x's::

  FAIL pins build/views/pdr.lef against doc/pins.rst: core_clk at (1934.040, 164.640), reference (1903.320, 164.640)

The check did what it is there for. ``make pin-table`` wrote the table again
from L1's DEF (commit d08d239), and ``make views`` then passed. Every pin
keeps its edge and its order along it. The lane pins move east by 3.8 to 26.9
um, slot_strobe and hop_sel by 30.7 um, the core pins with the east edge, the
result and APB pins with the north edge and along it, and the scan and test
pins 30.2 um north (integration notes, section Changes in release 2.0).

Against release 1.3
-------------------

R1.3 is release 1.3's release run (commit 2151cc6, run record "Release 1.3").
Release 2.0's figures are those of L1: timing, power and IR drop from the
sign-off run above, the rest from the flow's reports and the project's checks.

=====================================  ================================  ================================
figure                                 release 2.0, L1                   R1.3
=====================================  ================================  ================================
EB_DEPTH, skew absorbed                16, 10 words                      8, 2 words
skew sweep, RTL and routed netlist     61 passes, 0 to 10.928 words      49 passes, 0 to 2.93 words
cells, synthesized / routed            28,281 / 35,144                   27,235 / 33,408
registers, scan shift cycles           7,061, 3,746                      6,605, 3,734
standard cell area                     722,550 um2                       680,315 um2
die                                    1934.4 x 1300.32 um,              1903.68 x 1281.42 um,
                                       2,515,340 um2                     2,439,413 um2
utilization, routed                    53.18%                            53.08%
setup slack, slow / typ / fast         +1.286 / +3.067 / +3.546 ns       +1.160 / +3.042 / +3.568 ns
hold slack, both modes, worst          +0.049 ns (shift, fast)           +0.034 ns (fast)
worst setup into the deskew, slow      +1.659 ns (lane 3)                +1.160 ns (lane 2)
worst setup into the read pointers     +1.837 ns (lane 3)                +1.196 ns (lane 1)
shift mode setup, slow                 +18.03 ns                         +18.17 ns
flow's final report, setup slow /      +1.315 / +3.488 ns,               +1.234 ns slow,
fast, hold slow / fast                 +0.177 / +0.088 ns                +0.113 / +0.048 ns
core tree skew / insertion, slow       0.293 / 1.466 ns                  0.378 / 1.609 ns
core tree, fast                        0.124 / 0.641 ns                  0.180 / 0.721 ns
lane trees, worst, slow                0.052 / 0.817 ns                  0.036 / 0.775 ns
Gray buses, bits                       40                                32
Gray buses, worst delay / skew, slow   1.330 / 0.279 ns                  1.750 / 0.505 ns
marker-to-strobe                       93.00 ns (89.21 + 3.80), 101.72   93.25 ns (89.21 + 4.04), 101.97
                                       with a metastable first stage     with a metastable first stage
power, slow corner, workload           21.48 mW                          21.61 mW
static IR drop, VDD / VSS              0.10% / 0.09%                     0.091% / 0.132%
spare cells                            61 groups, 488 cells, all free    43 groups, 344 cells, 11 in use
tie cells                              833, farthest load 65.0 um        738, farthest pin 66.3 um
largest pin antenna ratio, no diode    57.8 (lane1_clk)                  31.2 (lane0_clk)
bench, all twelve runs                 33.0 s at a load of 9 to 12       32.5 s, the same bench at depth 8
                                       (31.9 s of processor time); the   (commit 95bd7a1, release 1.3's
                                       sign-off's bench check 39.5 s     function)
                                       with coverage beside it
=====================================  ================================  ================================

The deeper buffers make the lane trees larger (254 to 271 sinks against 146 to
155) and their skew and insertion a little longer, and the Gray buses grow to
five bits. The worst bus delay is still lower than release 1.x's (1.330
against 1.750 ns), which was not traced to the routes, and the static part of
the marker-to-strobe latency falls by 0.24 ns with it. The bench measures the
same 89.208 ns as before, since at the lock the last lane's buffer holds only
its marker word whatever the depth.

Release run R2.0
----------------

Two release runs were made, each ``make signoff`` in a clean clone of main
with ``build/`` linked to an empty cache folder.

* R2.0a, commit dda8e71 (4,255 s). The layout's DEF was L1's byte for byte
  (f441e796...). The sign-off command with ``--release`` ended with
  ``SIGNOFF PASS pdr16: 30 passed; not applicable: frozen, rebuilt, levels,
  faults``, and every own check passed but the cell report, which refused
  ``wire14072``, a ``sg13g2_buf_2`` that the design repair puts on a long
  wire, as outside every category. The report now counts ``wire<n>`` as a
  repair cell (commit a46a996); the run on L1 had not run the cell report.
* R2.0, commit a46a996, tag ``v2.0`` (3,588 s, 60 minutes). The DEF was again L1's byte for
  byte. The sign-off command ended with::

    SIGNOFF PASS pdr16: 30 passed; not applicable: frozen, rebuilt, levels, faults

  and every own check passed: equivalence of the routed netlist with the RTL;
  the floorplan and scan check on the placed layout (outline, macros, pins,
  scan, layers, pin buffers, spares) and the pin buffer, tie and spare rules
  on the routed one; clock trees and Gray buses (40 bits) at both corners;
  marker-to-strobe, 93.004 ns, margin 21.63 ns; the scan shift through all
  eight chains (7,061 flops, 3,746 shift cycles) and the four-state reset
  runs on the RTL and the routed netlist; the SRAM pin check (8 macros, 504
  pins, 0 faults); the views and their check (0 faults); the pin antenna
  report (57.8 at lane1_clk); the skew sweep's 61 passes and the skew case
  on the routed netlist with the slow corner's delays; the cell report; the
  deskew bench, and the benches on the unfixed deskew, which fail as they
  must. Each check's bad input was refused. The verdict lines are in
  ``runs/reports/signoff_2_0.txt``.

The sign-off's figures of R2.0 equal those of the record run on L1: setup
+1.286 ns and hold +0.049 ns, 21.48 mW, static drop 0.096% on VDD and
0.087% on VSS, coverage 99.374% of lines and 99.083% of branches, mutants
29 of 30 and 19 of 20, the bench and both netlists' gate simulations from
three random starts and from all ones (24 of 24).

The kit's extra DRC rules ran on a copy of L1 (section Sign-off run on L1);
the release runs rebuilt L1's DEF byte for byte, so that run stands for the
release layout. The GDS of each build differs in its time stamps.

Not run or not covered
----------------------

* The sign-off run on L1 left out bench, coverage, mutants and gate
  simulation, which the release run makes. The bench at depth 16, with the
  sign-off's coverage and mutant checks on the RTL of commit 70318af, is in
  the run record "Bench at EB_DEPTH 16". The bench on L1's netlists, the
  sign-off's gate simulation, is not in this record.
* The skew runs with the slow corner's delays (``make skew-sdf``) ran on a
  copy of L1 and passed, the full sweep of 61 passes included (run record
  "Bench at EB_DEPTH 16"). ``test=skew_over`` runs at zero delay only.
* The sign-off's rtl check rests 112 of its 22,855 compare points, the first
  of them in correlator 0's product, on 20,000 random cycles instead of a
  proof. The project's own equivalence check of the routed netlist with the
  RTL is a full proof.
* The drc check did not judge density, and the SRAMs are black boxes to it.
  The latch-up rules need 207 minutes on this layout, more than the 180
  minutes that a deck gets without doubled time-outs, so only
  ``signoff/pdr16_latchup.toml`` finishes them.
* The spare rule by kind was checked on L1 and on its bad inputs only. No
  change has used the spares of release 2.0 yet.