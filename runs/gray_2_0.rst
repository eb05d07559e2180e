Gray bus delay against release 1.x
==================================

The worst Gray bit fell from 1.750 ns in release 1.x to 1.330 ns in release
2.0 (slow corner, ``make report-gray``). The routes do not explain the change.
Both worst bits are short routes on Metal2 and Metal3 whose wires add a few
ps, and release 2.0's is the longer one. Nearly all of each bit's delay is in
two hold delay cells that the hold repair of the shift mode put on the bit
after routing, and release 2.0's second cell is a smaller one.

Sources
-------

================  ==========================================================================
release           figures and files
================  ==========================================================================
1.x               1.750 ns in runs R1.2 and R1.3 (``runs/reports/gray_buses_1_2.rpt`` and
                  ``gray_buses_1_3.rpt``, sign-off parasitics). Release 1.3 is a metal-only
                  ECO on release 1.2's routed database, and the three nets of the worst bit
                  are the same in the base and ECO DEFs of release 1.3's build (tag v1.3,
                  commit 2151cc6). That build's own facts files (the flow's extraction)
                  give 1.744 ns for the same bit.
2.0               1.330 ns in run R2.0 (``runs/reports/gray_buses_2_0.rpt``, commit a46a996)
                  and in the facts files of layout L1 with the parasitics of the sign-off
                  run on L1. L1's DEF is R2.0's byte for byte.
================  ==========================================================================

The lengths, layers and places below were read from the final DEF of each
layout, and the stage delays from a timer run on the final netlist with the
parasitics named above, propagated clocks and the functional constraints. The
timer's sums equal the report's figures (1.330 ns and 1.744 ns).

Worst bits
----------

==================================  ===============================  ===============================
                                    release 1.x (R1.2, R1.3)         release 2.0 (R2.0)
==================================  ===============================  ===============================
bit                                 lane 2 write pointer, bit 1      lane 0 write pointer, bit 0
source register                     u_lane2.wr_gray[1] at            u_lane0.wr_gray[0] at
                                    (1023.84, 98.28)                 (282.72, 113.40)
first stage                         u_ebr2.u_wsync.stage1[1] at      u_ebr0.u_wsync.stage1[0] at
                                    (1021.92, 128.52)                (298.56, 158.76)
source to first stage (x + y)       32.2 um                          61.2 um
cells on the bit                    hold12417, hold12418, both       hold13643 (dlygate4sd3_1),
                                    dlygate4sd3_1                    hold13644 (dlygate4sd1_1)
route, three nets                   84.7 um, 19 vias                 104.9 um, 14 vias
Metal2 / Metal3                     60.6 / 24.0 um                   76.3 / 28.6 um
source clock to output              0.417 ns (4 loads, 21 fF)        0.391 ns (3 loads, 17 fF)
first delay cell                    0.683 ns                         0.675 ns
second delay cell                   0.645 ns                         0.263 ns
wires                               below 1 ps                       about 3 ps
total, slow corner                  1.744 ns (1.750 ns in R1.3)      1.330 ns
==================================  ===============================  ===============================

Coordinates are cell origins in um. In release 2.0 the first delay cell is
placed 11.3 um north of the first stage, so the route runs past the stage and
back, which makes it the longer of the two.

Cause
-----

The second delay cell accounts for 0.382 ns of the 0.414 ns between the two
timer runs, and the source register's lighter load for 0.026 ns. The delay
cells of both bits come from the hold repair of the shift mode on the routed
database (the ECO stage), not from the clock tree stage: their numbers lie
above those of the 426 (release 2.0) and 312 (release 1.3) hold cells that
the clock tree stage inserted. Release 2.0's ECO report gave::

  shift fast setup_ns  21.377 hold_ns  -0.222 hold_failing  338
  cells_added 431

The shift mode runs every domain on the test clock, so each write pointer bit
is held against the core tree's later clock at its first stage. The gap
between the first stage's early clock arrival and the source register's late
one shrank from release 1.x to release 2.0 (facts files of the two bits).

=======  ===================  ===================
corner   release 1.x          release 2.0
=======  ===================  ===================
slow     0.722 ns             0.589 ns
fast     0.321 ns             0.288 ns
=======  ===================  ===================

The lane trees of release 2.0 are deeper (271 and 254 sinks against 155 and
146) and its core tree is shorter (1.466 ns against 1.609 ns of insertion),
and a smaller gap needs less delay to meet hold. That is consistent with the
smaller second cell, but the repair's choice of cell was not traced step by
step.

Not checked
-----------

* Release 1.3's sign-off parasitics are not kept in its build, so its stage
  delays are those of the flow's extraction (1.744 ns, 6 ps under R1.3's
  figure).
* The fast corner (0.728 ns in R1.3, 0.545 ns in R2.0) was not broken down by
  stage.
* Only the worst bit of each release was traced. Release 1.x's lane 1 write bus
  (1.699 ns in R1.3) and release 2.0's lane 1 write bus (1.309 ns) were not,
  nor the 1.661 ns of releases 1.0 and 1.1 (run R1.1,
  ``runs/reports/gray_buses_1_1.rpt``), whose layout is another one.
