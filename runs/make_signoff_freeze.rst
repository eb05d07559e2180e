make signoff at RTL freeze
==========================

Run E2 is ``make signoff`` in a fresh clone of commit 7dec713 (the RTL frozen
since 968eb61), with an empty build folder and the block's own sign-off
configuration, the kit's extra DRC rules included: synthesis, the layout flow
to GDS with the ECO stage, the bench, the sign-off command in full, the
project's own checks, and coverage and mutants on the runs that pass. The
clone had no lock beside it, so the lock check did not apply. The run took
3 hours 18 minutes, three of them in the DRC extra rules, and ended with
SIGNOFF OPEN.

The layout's DEF is byte for byte the one that the same flow built from the
same inputs in the working checkout, and its figures are E1's: 34,253 routed cells,
setup +1.387 ns and hold +0.126 / +0.055 ns (slow / fast) in the flow's own
report.

The sign-off command ended::

  PASS  slack        36 of 36 items passed, 394 s
  PASS  power        8 of 8 items passed, 818 s
  PASS  rtl          7 of 7 items passed, 852 s
  OPEN  mutants      0 of 1 items passed, 861 s
  PASS  ir           2 of 2 items passed, 1048 s
  PASS  lvs          11 of 11 items passed, 1147 s
  OPEN  gatesim      22 of 24 items passed, 1179 s
          fail synth/test=skew_over: fails from seed1, seed2, seed3, ones: BENCH FAIL
          skew_over: skew of EB_DEPTH - 5 words raised no overflow (EVENTS 000)
  PASS  drc          3 of 3 items passed, 10906 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... synth_cells=27138 ... cell_area_um2=6.8092e+05 ... power_mw=21.323
  period_ns=8.474 setup_slack_ns=1.3882 hold_slack_ns=0.036339 ...
  SIGNOFF OPEN pdr (not signed off): 25 passed; open: bench, coverage, mutants,
  gatesim; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed but the four that stand open on their pending rows, all
from the listed miss of test=skew_over; the gate simulations passed all eleven
other runs on the synthesized and the final netlist from every start. Power
reads 21.323 mW against E1's 21.345 mW because the workload run's APB reads
now carry random PWDATA (commit 28c0e61).

The project's own checks in the same run:

===========================  ====================================================
check                        result
===========================  ====================================================
equiv-final                  routed netlist equivalent to the RTL, scan held off
check-floorplan              floorplan and scan targets met; 51.86% at the
                             floorplan, 8 chains of 1801, 1801, 1801, 155, 146,
                             146, 146 and 599 flops
check-clock-trees            core_clk 0.342 / 1.500 ns skew / insertion slow
                             (0.180 / 0.696 fast); lanes at most 0.042 /
                             0.708 ns
report-gray                  worst 1.361 ns datapath and 0.285 ns bit skew
                             (lane 1 write pointer, slow)
report-marker-strobe         91.763 ns (bench 88.375 + static 3.388), worst
                             phase with a metastable first stage 101.312 ns,
                             against 123.35 ns
scan-shift                   8 chains, 6,595 flops, 3,730 shift cycles; the cut
                             chain fails (chain 3)
reset-x, reset-x-routed      no control output unknown after reset; both bad
                             runs show unknown outputs, as they should
check-sram-pins              8 macros, 504 pins, no fault
views                        10 views, 214 ports, 344 of 344 delay arcs shorter
                             at the fast corner
coverage-passing             98.93% of lines, 98.59% of branches (the bench of
                             7dec713; 99.36% and 99.06% from af7c943 on)
mutants-passing              29 of 30 and 19 of 20 caught; survivors 22 and 102
===========================  ====================================================

The bench of commit af7c943 (presetn pulses in test=resets) came after this
run; its gate simulations ran on the same layout in the working checkout
(``signoff run --only bench,gatesim``): 22 of 24 items passed, the two
failures being test=skew_over on each netlist.
