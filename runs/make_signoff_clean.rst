make signoff from a clean checkout
==================================

``make signoff`` ran once in a fresh clone of commit 05b8407 (with the fix of
the following commit, which lets it go on past the failing bench run), with an
empty build folder: synthesis, the layout flow to GDS with the ECO stage, the
bench, the sign-off command in full, and the project's own checks. The
sign-off configuration was a copy of ``signoff/pdr.toml`` with
``[decks] extra_rules = false``, kept under ``build/`` and not committed,
because the kit's extra DRC rules run for over two hours on one core each
(run record "Sign-off of the routed layout"). The run took about 20 minutes.

The layout came out identical in its figures to run E1: setup slack +1.3882 ns
and hold slack +0.036339 ns, power 21.345 mW, cell area 680,915 um2.

::

  PASS  slack        36 of 36 items passed, 220 s
  PASS  lvs          11 of 11 items passed, 768 s
  PASS  drc          3 of 3 items passed, 900 s
  OPEN  gatesim      20 of 22 items passed, 706 s
  FAIL  record       12 of 13 items passed, 0 s
          fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
          excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
  SIGNOFF FAIL pdr (not signed off): 24 passed; failed: record; open: bench,
  coverage, mutants, gatesim

Every other check passed or was open on its pending row (bench, coverage,
mutants and gate simulation, all held by the listed miss of test=skew_over).
The record check failed because the recording run had left out the
constraint checks; their four figures were recorded afterwards. The project's
checks all passed, and their bad inputs all failed as they should:

===========================  ====================================================
check                        result
===========================  ====================================================
equiv-final                  routed netlist equivalent to the RTL, scan held off
check-floorplan              floorplan and scan targets met
check-clock-trees            every tree within its skew and insertion limits
report-gray                  every Gray bus within 6.0 ns and 2.0 ns
report-marker-strobe         within 123.35 ns, margin 22.03 ns
scan-shift                   8 chains, 6,595 flops, 3,730 shift cycles
reset-x, reset-x-routed      no control output unknown after reset
check-sram-pins              8 macros, 504 pins, no fault
views                        10 views, 214 ports, 344 of 344 fast arcs shorter
===========================  ====================================================

Not run: the DRC extra rules, and the lock check, since the clone had no lock
beside it.
