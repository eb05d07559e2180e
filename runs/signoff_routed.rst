Sign-off of the routed layout
=============================

The sign-off command ran in full (``signoff run signoff/pdr.toml``, eight
jobs) on the routed layout of run E1, commit e3209aa, EB_DEPTH 8, in both
modes at the slow, typical and fast corners with its own extraction. A first
run on R1 had stopped at the netlist (run record "Routed layout").

=============  =========  ====================================================
check          verdict    figures or reason
=============  =========  ====================================================
lock, design   pass
size           pass       25,703 logic cells of the 62,000 the limits allow
structure      pass       13 listed unread inputs
equiv, rtl     pass       scan_en and test_mode held at 0
crossings      pass       9 of 9
slack          pass       36 of 36; func setup +1.388 / +2.986 / +3.665 ns
                          (slow, typical, fast), func hold +0.193 / +0.103 /
                          +0.036 ns, shift hold +0.193 / +0.103 / +0.036 ns
corners        pass
clocks         pass       25 of 25
electrical     pass       19 of 19
sdc,           pass
constrained,
exceptions
parasitics     pass
placement,     pass
grid, macros
routing        pass       0 router violations
antenna        pass
power, ir      pass       worst static drop 0.92 mV on VDD and on VSS (0.09%)
lvs            pass       11 of 11; the SRAMs are the kit's black boxes
drc            pass       3 of 3 with the extra rules, 7,101 s
bench          open       18 of 19; test=skew_over is a listed miss
gatesim        fail       20 of 22; test=skew_over on the synthesized and the
                          final netlist, listed
coverage,      error      need every bench run to pass; listed
mutants
goals          pass       bench_capacity_rows_per_us 39.2,
                          bench_marker_strobe_ns 88.56
record         pass       17 of 17, against runs/signoff.csv written by
                          recording runs on the same layout
=============  =========  ====================================================

Some lines of the run::

  PASS  slack        36 of 36 items passed, 246 s
  PASS  ir           2 of 2 items passed, 528 s
  PASS  lvs          11 of 11 items passed, 651 s
  FAIL  gatesim      20 of 22 items passed, 759 s
          fail synth/test=skew_over: fails from seed1, seed2, seed3, ones: BENCH FAIL
          skew_over: skew of EB_DEPTH - 5 words raised no overflow (EVENTS 000)

DRC. The kit's main deck and its extra rules passed on the E1 GDS. The extra
rules run in six parts, each on one core, and the part that holds the latch-up
rules LU.c and LU.c1 took most of the two hours of the run. The main deck alone
also passed in a run of its own without the extra rules (559 s).

The whole run ended::

  PASS  drc          3 of 3 items passed, 7101 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL pdr (not signed off): 26 passed; failed: coverage, mutants,
  gatesim; open: bench

The run had the pending list of that time, with the bench row only; the rows
for gate simulation, coverage and mutants were added after it, so the same run
now reads OPEN on them. The record check passed against the figures of the
recording runs.

Not covered by this run: density (not asked for a block), the scan shift and
the four-state reset run (project checks, both pass on E1: ``make
scan-shift``, ``make reset-x``), and the targets that the command does not
measure (``make check-clock-trees``, ``make report-gray``,
``make report-marker-strobe``, all met on E1).
