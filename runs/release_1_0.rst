Release 1.0
===========

Run R1.0 is ``make signoff`` in a fresh clone of commit 9a2b26d (tag
``v1.0``), with an empty build folder: synthesis, the layout flow to GDS with
the ECO stage, the bench, the sign-off command with ``--release`` (nothing may
be open), then the project's own checks. The clone stood beside the locked
limits, so the lock check compared them. The run took 48 minutes (2,901 s) and ended with
SIGNOFF PASS from the sign-off command and every own check passing
(``make signoff`` exit 0).

What changed since run E2
-------------------------

* RTL, for review rows R2-6 and DR-8: a core access and a configuration set
  load their held words one pclk edge before their request moves, from a flag
  that presetn clears, and a flag that neither reset clears keeps that edge
  free of another launch (four flip-flops more).
* Bench: ``test=skew_over`` is a sweep of the rule beyond the skew rule
  (review row DR-14, run record "Skew beyond the rule"), and ``test=resets``
  sweeps presetn edges across the launch and request edges of window writes.
  With every run passing, the pending list is empty and the coverage and
  mutant checks of the block report.
* Layout flow: the outline is held at the one of RTL freeze (the floorplan
  had sized the core from the cell area, and the R2-6 change made it 0.48 um
  wider, over the die area goal); the floorplan's unit vote is counted in
  name order, so that it repeats exactly; the ECO repairs slew after the
  shift mode's hold repair, with a 15% margin, and guards nets under 3.5 ns
  of functional setup slack (flow settings, with the trials that chose 3.5 ns).
* ``make signoff`` runs the sign-off command with ``--release`` and passes only
  on SIGNOFF PASS, and adds the views with their check and bad views, and the
  skew runs on the routed netlist with the slow corner's delays.

A first attempt (R1.0a)
-----------------------

The same ``make signoff`` from a clean clone of commit b042311 gave SIGNOFF
PASS from the sign-off command, with every own check passing but one: the
four-state reset run of the routed netlist saw ``scan_out[0]`` unknown from
0.6 to 5.0 us after reset. On this layout scan chain 0 ends on
``u_tmpl0.computed_base[7]``, which holds template SRAM read data that no
reset defines and that simulation starts unknown until the template is
learned; in run E2 the chain ended on a register that the reset defines. A
scan output has no defined value in the functional mode, so the run's check
of ``scan_out`` was taken out (commit 9a2b26d) and the interface description
says so; the runs without a core reset and without presetn still fail on the
functional outputs. Commit 9a2b26d changes only that test bench, documents and
run records, and its layout is byte for byte that of R1.0a (DEF SHA-256
3981bc6b...).

The sign-off command
--------------------

The sign-off command ended (``build/signoff.log``)::

  signoff 1.6d: pdr (block, ihp-sg13g2); logs in /var/cache/keta-pdr/release/build/signoff/pdr
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 11 s
          note: the design has 25742 of the 62000 cells planned
  PASS  structure    7 of 7 items passed, 32 s
          note: unread inputs that are listed: 13
  PASS  equiv        6 of 6 items passed, 94 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  crossings    9 of 9 items passed, 182 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  grid         7 of 7 items passed, 282 s
  PASS  bench        20 of 20 items passed, 282 s
  PASS  placement    3 of 3 items passed, 286 s
  PASS  antenna      1 of 1 items passed, 333 s
  PASS  parasitics   3 of 3 items passed, 501 s
  PASS  electrical   19 of 19 items passed, 502 s
  PASS  slack        36 of 36 items passed, 504 s
  PASS  corners      12 of 12 items passed, 504 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  rtl          7 of 7 items passed, 686 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
          note: not a full proof: 112 of 21469 compare points rest on 20000 random cycles (u_corr0.sum_product_i[0], u_corr0.sum_product_i[10], u_corr0.sum_product_i[11] and 109 more)
  PASS  coverage     3 of 3 items passed, 690 s
  PASS  lvs          11 of 11 items passed, 955 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
  PASS  drc          3 of 3 items passed, 1174 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  constrained  19 of 19 items passed, 1178 s
          note: timed by set_max_delay alone, with no port budget: core_rst_n, lane0_rst_n, lane1_rst_n, lane2_rst_n, lane3_rst_n and 1 more
  PASS  clocks       25 of 25 items passed, 1178 s
  PASS  exceptions   3 of 3 items passed, 1178 s
  PASS  sdc          27 of 27 items passed, 1178 s
  PASS  power        8 of 8 items passed, 1238 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  routing      6 of 6 items passed, 1257 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  macros       11 of 11 items passed, 1263 s
  PASS  gatesim      24 of 24 items passed, 1353 s
  PASS  ir           2 of 2 items passed, 1367 s
          note: static, with ideal supplies: VDD over its 48 pin shapes on TopMetal2; VSS over its 51 pin shapes on TopMetal2
  PASS  mutants      2 of 2 items passed, 1482 s
          note: survivor 22 (all): rtl/correlator.sv:274: u_corr0.read_age[2] stuck at 1 in 'read_age >= DRAIN - 3'd1', in the logic of u_corr0.drain_done (Yosys's $ge, pin A, bit 2 of 3)
          note: control: set aside by rule, without proof, and redrawn: 92, 95. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 102 (control): rtl/noise_template.sv:63: '!row_stage[1]' stuck at 1, in the logic of u_tmpl2.idle_edge
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_marker_strobe_ns=88.232 bench_capacity_rows_per_us=39.2 synth_cells=27142 die_area_um2=2.4394e+06 core_area_um2=2.3709e+06 cell_area_um2=6.8104e+05 wire_length_um=2.0254e+06 power_mw=21.406 period_ns=8.474 setup_slack_ns=1.3583 hold_slack_ns=0.032177 timed_endpoints=30544 exceptions=29 excepted_endpoints=1646 max_delays_ns=6
  SIGNOFF PASS pdr: 30 passed; not applicable: frozen, rebuilt, levels, faults


The extra rules of the kit's DRC deck were not run: the command leaves them
out of a release of over 10,000 cells. They passed on the layout of RTL freeze
(run E2), not on this one.

The project's own checks
------------------------

``make signoff`` then ran the project's own checks (``make -k`` over all of
them; each passed):

===========================  ====================================================
check                        result
===========================  ====================================================
equiv-final                  routed netlist equivalent to the RTL, scan held off
check-floorplan              floorplan and scan targets met; 51.89% at the
                             floorplan, 8 chains of 1801, 1801, 1801, 155, 146,
                             146, 146 and 603 flops
check-clock-trees            core_clk 0.428 / 1.554 ns skew / insertion slow
                             (0.171 / 0.680 fast); lanes at most 0.041 /
                             0.826 ns; every tree within its limits
report-gray                  worst 1.661 ns datapath and 0.466 ns bit skew
                             (lane 0 write pointer, slow), against 6.0 and
                             2.0 ns (``runs/reports/gray_buses.rpt``)
report-marker-strobe         93.445 ns (bench 89.208 + static 4.237), worst
                             phase with a metastable first stage 102.161 ns,
                             against 123.35 ns (``runs/reports/marker_strobe.rpt``)
scan-shift, scan-shift-bad   8 chains, 6,599 flops, 3,730 shift cycles; the cut
                             chain fails (chain 3), as it should
reset-x, reset-x-bad,        no control output unknown after reset on the RTL and
reset-x-routed               on the routed netlist; both bad runs show unknown
                             outputs, as they should
check-sram-pins              8 macros, 504 pins, no fault
views, views-bad             0 faults; 780 arcs a corner within 9.6 ps (slow),
                             8.9 ps (typ) and 6.4 ps (fast) of flat timing,
                             against 15 ps; the four bad views rejected (3, 3,
                             4 and 740 faults)
skew-sdf, skew-sdf-bad       test=skew_sweep (49 passes, all aligned on row 0,
                             search count 0) and test=skew pass on the routed
                             netlist with the slow corner's SDF; a damaged SDF
                             (7 annotation faults) and a wrong case (3 bench
                             faults) rejected
===========================  ====================================================


Before and after
----------------

============================  ======================  ======================
figure                        E2 (commit 7dec713)     R1.0 (commit 9a2b26d)
============================  ======================  ======================
setup slack, slow (sign-off)  +1.3882 ns              +1.3583 ns
hold slack (sign-off)         +0.036339 ns            +0.032177 ns
synthesized cells             27,138                  27,142
routed cells (flow)           34,253                  34,068
cell area (sign-off)          680,915 um2             6.8104e+05 um2
die area                      2,439,413 um2           2,439,413 um2
wire length (sign-off)        2,059,540 um            2,025,368 um
power, workload (sign-off)    21.323 mW               21.406 mW
IR drop, worst rail           0.09%                   0.129% (VSS)
core tree skew / insertion    0.342 / 1.500 ns        0.428 / 1.554 ns
Gray bus worst / bit skew     1.361 / 0.285 ns        1.661 / 0.466 ns
marker-to-strobe              91.763 ns               93.445 ns
coverage, lines / branches    not reported (open)     99.37% / 99.07%
mutants, all / control        not reported (open)     29 of 30 / 19 of 20
verdict                       SIGNOFF OPEN            SIGNOFF PASS (``--release``)
DRC extra rules               run, clean              not run (release mode)
run time                      3 h 18 min              48 min
============================  ======================  ======================
