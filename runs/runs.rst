Runs
====

Every run of the layout flow that decided something. Timing is the flow's own
(its extraction, 5% derates and the clock uncertainties of the constraints);
the sign-off command's figures are in the records that name it. Hold before the
clock tree is with ideal clocks. Area is standard cells plus macros, and the
cell count leaves out fill and the eight macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - EB_DEPTH
     - stage reached
     - setup WNS slow, ns
     - TNS, ns
     - hold WNS slow / fast, ns
     - overflow
     - DRC
     - area, um2
     - cells
   * - S1
     - 4f8cc01
     - 16
     - synthesis
     - +0.21 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 1,112,903
     - 28,371
   * - P1
     - be154b1
     - 16
     - placement, scan swapped, not stitched
     - +1.307
     - 0
     - -0.636 / -0.258
     - n/a
     - n/a
     - 1,253,595
     - 34,184
   * - P8
     - 023890c
     - 8
     - placement, chains stitched
     - +1.198
     - 0
     - -0.653 / -0.265
     - n/a
     - n/a
     - 1,213,874
     - 32,478
   * - P16
     - 023890c
     - 16
     - placement, chains stitched
     - +1.307
     - 0
     - -0.537 / -0.216
     - n/a
     - n/a
     - 1,248,222
     - 33,413
   * - P32
     - 023890c
     - 32
     - placement, chains stitched
     - +1.301
     - 0
     - -0.541 / -0.217
     - n/a
     - n/a
     - 1,319,488
     - 35,883
   * - R1
     - b1d7d9e
     - 8
     - GDS
     - +1.415
     - 0
     - +0.118 / +0.052
     - 0
     - 0
     - 1,213,874 placed
     - 33,794
   * - E1
     - e3209aa
     - 8
     - GDS, shift hold repaired on the routed database
     - +1.387
     - 0
     - +0.126 / +0.055
     - 0
     - 0
     - 1,247,219
     - 34,253
   * - E2
     - 7dec713
     - 8
     - GDS from a clean checkout (``make signoff``), RTL frozen; the same DEF
       as E1
     - +1.387
     - 0
     - +0.126 / +0.055
     - 0
     - 0
     - 1,247,219
     - 34,253
   * - R1.0
     - 9a2b26d
     - 8
     - GDS from a clean checkout (``make signoff``), release 1.0: the R2-6
       change, the outline of RTL freeze held fixed, slew repair in the ECO
     - +1.355
     - 0
     - +0.115 / +0.046
     - 0
     - 0
     - 1,247,339
     - 34,068
   * - RE1
     - 09b1426
     - 8
     - functional ECO of release 1.1 on R1.0's routed database (28 cells
       added, none moved), GDS
     - +1.355
     - 0
     - +0.115 / +0.046
     - 0
     - 0
     - not kept
     - 34,096
   * - RE2
     - a532904
     - 8
     - the ECO with a clock leaf of its own for the new registers, new cells
       spread between their pins (29 cells added), GDS
     - +1.355
     - 0
     - +0.115 / +0.046
     - 0
     - 0
     - 1,247,972
     - 34,097
   * - RE3, R1.1
     - 7e4c8d7, a9bf0d2
     - 8
     - RE2 with escaped names; R1.1 is ``make signoff`` from a clean checkout,
       release 1.1
     - +1.355
     - 0
     - +0.115 / +0.046
     - 0
     - 0
     - 1,247,972
     - 34,097
   * - L1
     - 49a0f96
     - 8
     - GDS; release 1.2's first layout: sg13g2_buf_4 at the pins, 52 spare
       groups, 764 shared ties; the sign-off's netlist and parasitics checks
       stopped on tie nets that had their cells' names
     - +1.424
     - 0
     - +0.090 / +0.034
     - 0
     - 0
     - 1,249,837
     - 33,595
   * - L2
     - 878a022
     - 8
     - GDS; sg13g2_buf_1 at the pins, 43 spare groups, tie nets named apart;
       cell area 684,236 um2, over release 1.1's, the repair after global
       routing having added 497 buffers on paths that met
     - +1.322
     - 0
     - +0.129 / +0.050
     - 0
     - 0
     - 1,250,539
     - 33,905
   * - L3
     - 0207897
     - 8
     - GDS; the repair after global routing mends failing paths alone; cell
       area 680,300 um2; two tied pins 72.4 and 76.0 um from their ties
     - +1.308
     - 0
     - +0.113 / +0.048
     - 0
     - 0
     - 1,246,604
     - 33,406
   * - L4
     - eeb8147
     - 8
     - GDS; ties gathered 15 um within their reach: every tied pin within
       62.9 um, but 26 ties more and a cell area of 683,445 um2 (reverted)
     - +1.449
     - 0
     - +0.137 / +0.050
     - 0
     - 0
     - 1,249,748
     - 33,679
   * - L5, R1.2
     - 518a675, 2c24290
     - 8
     - L3 with the ECO stage tying the two far pins again (two new ties);
       R1.2 is ``make signoff`` from a clean checkout, release 1.2
     - +1.308
     - 0
     - +0.113 / +0.048
     - 0
     - 0
     - 1,246,618
     - 33,408
   * - ECO13, R1.3
     - 2151cc6
     - 8
     - metal-only ECO on L5: eleven spare cells wired for DR-16 and DR-17,
       37 nets routed again, no cell added, moved, removed or resized; R1.3
       is ``make signoff`` from a clean checkout, release 1.3
     - +1.234
     - 0
     - +0.113 / +0.048
     - 0
     - 0
     - 1,246,618
     - 33,408
   * - S2
     - 9a2f8f2
     - 16
     - synthesis of release 2.0's sources (release 1.3's change folded in);
       28,281 cells with the macros
     - +0.07 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,113,094
     - 28,273
   * - L1 (2.0)
     - 6b6db1d
     - 16
     - GDS; release 2.0's first layout, no fixed core, the outline from the
       synthesized area (die 1934.4 x 1300.32 um), 61 spare groups with two
       beside each read side, the deskew, the slot timer and the APB
       registers; 32,860 cells placed (29,345 without buffers), 35,144 routed
     - +1.315
     - 0
     - +0.177 / +0.088
     - 0
     - 0
     - 1,288,854
     - 35,144
   * - L2 (2.0)
     - 70318af
     - 16
     - GDS; RTL freeze, the core fixed at L1's outline; the DEF is L1's byte
       for byte (SHA-256 f441e796...)
     - +1.315
     - 0
     - +0.177 / +0.088
     - 0
     - 0
     - 1,288,854
     - 35,144
   * - L1 sign-off
     - 6b6db1d
     - 16
     - sign-off run without ``--release`` on L1, every check but bench,
       coverage, mutants, gatesim and record: 22 checks pass; the run was
       stopped without a report while two parts of the extra DRC rules ran,
       which a separate run covers (timing from the sign-off's reports)
     - +1.286
     - 0
     - +0.185 / +0.049
     - n/a
     - main rules 0, not judged
     - 1,288,854
     - 35,144

   * - R2.0a
     - dda8e71
     - 16
     - release run, ``make signoff`` in a clean clone: SIGNOFF PASS pdr16, every
       own check but the cell report, which refused ``wire14072``
     - +1.286
     - 0
     - +0.185 / +0.049
     - n/a
     - main rules 0
     - 1,288,854
     - 35,144
   * - R2.0
     - a46a996
     - 16
     - release run of release 2.0, ``make signoff`` in a clean clone: SIGNOFF
       PASS pdr16 and every own check; DEF L1's byte for byte
     - +1.286
     - 0
     - +0.185 / +0.049
     - n/a
     - main rules 0; extra rules 0 on L1
     - 1,288,854
     - 35,144
   * - RE21-1
     - e074c5b
     - 16
     - release 2.1's first ECO layout on release 2.0's (DEF f441e796...):
       equivalence not proved, the plan's rare false matches in the row
       register
     - +0.786 (sign-off)
     - 0
     - +0.185 / +0.039 (sign-off)
     - n/a
     - router 0
     - n/a
     - 907 added, 335 removed
   * - RE21-2
     - e263cc0
     - 16
     - ECO layout: plan checked on biased patterns, pin buffer names, ties
       made again; equivalent
     - +0.827 (sign-off)
     - 0
     - +0.185 / +0.046 (sign-off)
     - n/a
     - router 0
     - n/a
     - 932 added, 355 removed
   * - RE21-3
     - a3cf0ae
     - 16
     - ECO layout of the corrected RTL (no event for a frame-bit mismatch);
       DEF 23f07e69..., the release layout
     - +0.956 (sign-off)
     - 0
     - +0.185 / +0.053 (sign-off)
     - n/a
     - router 0; extra rules 0
     - 1,301,138
     - 909 added, 340 removed
   * - R2.1a
     - 02f9800
     - 16
     - release run, ``make signoff`` in a clean clone: SIGNOFF FAIL
       pdr16-eco on the structure check alone (release 2.0's allowance for
       three unread inputs); every own check passed
     - +0.956
     - 0
     - +0.185 / +0.053
     - n/a
     - main rules 0
     - 1,301,138
     - 35,713
   * - R2.1
     - a1a05fd
     - 16
     - release run of release 2.1, ``make signoff`` in a clean clone:
       SIGNOFF PASS pdr16-eco and every own check; release 2.0's DEF and
       RE21-3's byte for byte
     - +0.956
     - 0
     - +0.185 / +0.053
     - n/a
     - main rules 0; extra rules 0 on RE21-3
     - 1,301,138
     - 35,713
   * - RE22-1
     - e9c1667
     - 16
     - release 2.2's first ECO layout on release 2.0's (DEF f441e796...):
       clock slew of one new register's leaf 158.4 ps at the typical corner
     - n/a (slack check passed)
     - 0
     - n/a
     - n/a
     - router 0; main rules 0
     - n/a
     - 1,312 added, 595 removed
   * - RE22-2
     - b1ceb60
     - 16
     - ECO layout with clock leaves chosen by place; equivalent; own checks
       later failed the chain balance and the core skew (R2.2a)
     - +0.784 (sign-off)
     - 0
     - +0.185 / +0.070 (sign-off)
     - n/a
     - main rules 0; extra rules 0
     - 1,303,162
     - 1,294 added, 595 removed
   * - R2.2a
     - b1ceb60
     - 16
     - release run, ``make signoff`` in a clean clone: SIGNOFF PASS
       pdr16-eco; own checks failed: core chains 1812/1808/1822, core skew
       0.623 ns against 0.6
     - +0.784
     - 0
     - +0.185 / +0.070
     - n/a
     - main rules 0
     - 1,303,162
     - 35,843
   * - RE22-3
     - 427d8d9
     - 16
     - ECO layout with leaves of flip-flops alone and balanced chains: clock
       slew 175.5 ps at one drain counter's leaf
     - +0.369 (sign-off)
     - 0
     - +0.046 (sign-off)
     - n/a
     - router 0
     - n/a
     - 1,294 added, 595 removed
   * - RE22-4
     - 960d7c3
     - 16
     - ECO layout with far registers moved beside their leaf; DEF
       81e1da7b..., the release layout
     - +0.605 (sign-off)
     - 0
     - +0.185 / +0.046 (sign-off)
     - n/a
     - router 0
     - 1,302,948
     - 1,265 added, 595 removed
   * - R2.2
     - 623998a
     - 16
     - release run of release 2.2, ``make signoff`` in a clean clone:
       SIGNOFF PASS pdr16-eco and every own check; DEF RE22-4's byte for byte
     - +0.605
     - 0
     - +0.185 / +0.046
     - n/a
     - main rules 0; extra rules 0
     - 1,302,948
     - 35,814
   * - RE23-1
     - working tree
     - 16
     - release 2.3's first ECO layout: the search target as head plus offset; flow's timing missed
     - -1.163 (flow)
     - -6.145 (flow)
     - +0.177 / +0.090 (flow)
     - n/a
     - n/a
     - n/a
     - 2,137 planned, 620 removed
   * - RE23-2
     - working tree
     - 16
     - ECO layout with masked line bits and 40 new pointer flip-flops: clock slew 163.19 ps at the typical corner on a far leaf
     - +0.607 (flow)
     - 0
     - +0.177 / +0.076 (flow)
     - n/a
     - n/a
     - n/a
     - 2,068 planned, 649 removed
   * - RE23-3
     - working tree
     - 16
     - the same search with no new register
     - -0.179 (sign-off)
     - -0.349 (sign-off)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,957 planned, 648 removed
   * - RE23-4
     - 5b6179d
     - 16
     - first line bit found over every word, write pointer checked after
     - -0.058 (sign-off)
     - -0.106 (sign-off)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,866 planned, 631 removed
   * - RE23-5
     - ceaa4be
     - 16
     - RE23-4 with the ECO's repair margin 0.8 ns: every sign-off check passed; routed-netlist runs and the four-state reset run failed on unwritten words
     - +0.289 (sign-off)
     - 0
     - +0.185 / +0.043 (sign-off)
     - n/a
     - router 0
     - 1,311,254
     - 2,206 added, 631 removed
   * - RE23-6
     - 248b066
     - 16
     - RE23-3's RTL at the repair margin 0.8 ns; DEF f7b24790..., the release layout
     - +0.126 (sign-off)
     - 0
     - +0.185 / +0.044 (sign-off)
     - n/a
     - router 0
     - 1,311,703
     - 2,296 added, 648 removed
   * - R2.3
     - b3ba19c
     - 16
     - release run of release 2.3, ``make signoff`` in a clean clone: SIGNOFF PASS pdr16-eco and every own check; DEF RE23-6's byte for byte
     - +0.126
     - 0
     - +0.185 / +0.044
     - n/a
     - main rules 0; extra rules 0 (82 min)
     - 1,311,703
     - 36,792

Records
-------

* First placement (P1): the run record "First placement".
* EB_DEPTH (S1, P8, P16, P32): the run record "Elastic buffer depth".
* Routed layout and its own reports (R1): the run record "Routed layout".
* Hold of the shift mode (E1): the run record "Hold repair of the shift mode".
* Sign-off of E1, and what the first sign-off of R1 found: the run records
  "Sign-off of the routed layout" and "Routed layout".
* The bench's skew deliverable: the run record "Skew sweep", and on the
  routed netlist with the slow corner's delays annotated, the run record
  "Skew runs with the slow corner's delays".
* Spreads beyond the skew rule (``test=skew_over``, DR-14), on the RTL and
  the gate-level netlists: the run record "Skew beyond the rule".
* ``make signoff`` from a clean checkout: the run record "make signoff from a
  clean checkout" (without the DRC extra rules), and for E2, with them, the
  run record "make signoff at RTL freeze".
* Release 1.0 (R1.0, and the first attempt R1.0a): the run record "Release
  1.0".
* Release 1.1, its ECO layouts (RE1 to RE3) and its release run R1.1: the run
  record "Release 1.1"; the kit's extra DRC rules on release 1.0's layout and
  on the ECO layout: the run record "The kit's extra DRC rules".
* Release 1.2, its layouts (L1 to L5) and its release run R1.2: the run
  record "Release 1.2"; the kit's extra DRC rules with doubled time-outs on
  release 1.1's and release 1.2's layouts: the run record "The kit's extra
  DRC rules".
* Release 1.3's deskew change for DR-16 and DR-17, its failing tests on
  release 1.2's RTL (the deskew bench and the marker passes of
  ``test=skew_over``) and its runs on the patched RTL: the run record "DR-16
  failing test".
* Release 1.3, its ECO layout and its release run R1.3: the run record
  "Release 1.3"; the kit's extra DRC rules with doubled time-outs on its
  layout: the run record "The kit's extra DRC rules".
* Release 2.0 at EB_DEPTH 16, its synthesis (S2), its layouts L1 and L2 and
  the sign-off run on L1 and the release runs R2.0a and R2.0: the run record
  "Release 2.0" (verdict lines in ``runs/reports/signoff_2_0.txt``); the bench at that
  depth: the run record "Bench at EB_DEPTH 16"; the synthesis against the
  depth study: the run record "Elastic buffer depth".
* Coverage and mutants on the runs that pass: the run record "Coverage and
  mutants".
* The worst Gray bit of release 2.0 (R2.0) against release 1.x's (R1.2 and
  R1.3), traced to its cells and routes: the run record "Gray bus delay
  against release 1.x".
* The bench's time before release 2.1's new test, each run before and after
  in the sign-off's bench check: the run record "Bench at EB_DEPTH 16",
  section "Bench time for release 2.1".
* Release 2.1's new test, model and deskew bench, failing on release 2.0's
  RTL: the run record "Bench of release 2.1".
* Release 2.1, its ECO plan and stage, its development layouts RE21-1 to
  RE21-3 and its release runs R2.1a and R2.1, with the kit's extra DRC rules
  on its layout: the run record "Release 2.1" (verdict lines in
  ``runs/reports/signoff_2_1.txt``, the new cells in
  ``runs/reports/eco_cells_2_1.rpt``).
* Release 2.2, its ECO plan and stage, its development layouts RE22-1 to
  RE22-4, its release runs R2.2a and R2.2, the three new tests failing on
  release 2.1 and the kit's extra DRC rules: the run record "Release 2.2"
  (verdict lines in ``runs/reports/signoff_2_2.txt``, the core reset runs on
  release 2.1's routed netlist in ``runs/reports/reset_crossing_2_1.txt``).
* Release 2.3, its development layouts RE23-1 to RE23-6, its release run
  R2.3, the new tests failing on release 2.2 and the kit's extra DRC rules:
  the run record "Release 2.3" (verdict lines in
  ``runs/reports/signoff_2_3.txt``, the views against release 2.0's and
  release 2.2's in ``runs/reports/views_change_2_3.rpt`` and
  ``runs/reports/views_change_2_2_to_2_3.rpt``, the extra DRC rules in
  ``runs/reports/drc_extra_2_3.txt``).
* Hand-off reports of E1: ``runs/reports/gray_buses.rpt`` (``make report-gray``)
  and ``runs/reports/marker_strobe.rpt`` (``make report-marker-strobe``).
  Release 1.1 (run R1.1): ``runs/reports/gray_buses_1_1.rpt``,
  ``runs/reports/marker_strobe_1_1.rpt``, and release 1.1's views against
  release 1.0's, ``runs/reports/views_change_1_1.rpt`` (``make
  report-views-change``).
* Release 2.0's views against release 1.3's (layout L1):
  ``runs/reports/views_change_2_0.rpt`` (``make report-views-change``).
* Antenna values at the pins: ``runs/reports/pin_antennas.rpt`` (``make
  report-pin-antennas``, on the abstract that ``make views`` wrote from the
  release 1.2 layout, commit fce172d, run R1.2).
* Release 1.2 (run R1.2): ``runs/reports/signoff_1_2.txt`` (the sign-off
  command's verdict lines), ``runs/reports/gray_buses_1_2.rpt``,
  ``runs/reports/marker_strobe_1_2.rpt``, ``runs/reports/cells_1_2.rpt``
  (``make report-cells``), and release 1.2's views against release 1.1's,
  ``runs/reports/views_change_1_2.rpt``.
* Pictures: ``runs/place_E1.png``, the placement density of E1 (``make
  picture``), and ``runs/layout_routed.png``, the release 1.2 layout (commit
  fce172d, run R1.2) routed (``make picture-routed``).
