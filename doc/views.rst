Keta-PDR hand-off views
=======================

``make views`` writes the hand-off views of the routed block into
``build/views/`` from the final database of the layout flow (``6_final`` of
the ``base`` variant) and then checks them against the block. The layout is
taken from ``VIEWS_LAYOUT``, by default ``build/pnr/results/ihp-sg13g2/pdr/base``
of the checkout that runs the target. How a top level uses the views is
described in the integration notes (Keta-PDR integration).

The figures below come from release 1.0's layout (commit 9a2b26d, run R1.0),
except where a section names the layout built from commit 3f05239 or release
2.0's layout L1 (commit 6b6db1d, run record "Release 2.0").

Views
-----

==========================  ================================================  ===============================================
file                        content                                           written by
==========================  ================================================  ===============================================
``pdr.gds``                 layout, SRAMs and standard cells merged           copy of the flow's final GDS
``pdr.lef``                 abstract: outline, pins with antenna values,      ``write_abstract_lef -bloat_occupied_layers``
                            supply pins, obstructions                         on the final database
``pdr_pins.txt``            every signal pin with edge, layer and centre      the same session as the abstract
``pdr.v``                   final netlist, flat                               copy of the flow's final netlist
``pdr_slow.spef``           parasitics for the slow corner                    one extraction, capacitance scaled by 1.12
``pdr_typ.spef``            parasitics for the typical corner                 the same extraction, unscaled
``pdr_fast.spef``           parasitics for the fast corner                    the same extraction, capacitance scaled by 0.88
``pdr_slow.lib``            timing model, slow corner                         ``write_timing_model``, one session a corner
``pdr_typ.lib``             timing model, typical corner                      as above
``pdr_fast.lib``            timing model, fast corner                         as above
``sdc/pdr_func.sdc``        functional mode constraints                       ``write_sdc`` after the project's constraints
                                                                              are read on the final layout
``sdc/pdr_shift.sdc``       scan shift mode constraints                       as above
==========================  ================================================  ===============================================

The committed pin table of the integration notes (section Pin placement) is
generated from the DEF of the routed layout by ``make pin-table``, and the
check below compares the abstract with it.

Corners
-------

==========  ===================================  ===============================  ======================
corner      standard cells                       SRAMs                            capacitance of the SPEF
==========  ===================================  ===============================  ======================
slow        ``sg13g2_stdcell_slow_1p08V_125C``   ``*_slow_1p08V_125C``            1.12 x extracted
typ         ``sg13g2_stdcell_typ_1p20V_25C``     ``*_typ_1p20V_25C``              1.00 x extracted
fast        ``sg13g2_stdcell_fast_1p32V_m40C``   ``*_fast_1p32V_m55C``            0.88 x extracted
==========  ===================================  ===============================  ======================

Parasitics
~~~~~~~~~~

Only one set of calibrated extraction rules exists for IHP SG13G2 here. The
layout flow's platform holds one rules file, which is the same file that the
kit gives its own flow configuration, and the router's extractor reads one
rules file per run. The kit also holds minimum, nominal and maximum rules made
with open-source tools, but its own configuration leaves them switched off,
and their nominal set does not match the calibrated rules (one Metal2
coefficient is four times as large), so they are not used.

The three SPEF files therefore share one extraction with the calibrated rules.
They have the same resistance and the same capacitance network. The slow and
fast files differ from the typical one only in their capacitance unit
(``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``), which are the factors of the
maximum and minimum RC corners of the sign-off command. No corner has RC
extracted with rules of its own.

Timing models
-------------

Each model is written in a session of its own, with only its corner's
libraries and its corner's SPEF loaded. The session reads the final database,
marks the clock tree as built, reads the functional constraints without their
``set_driving_cell`` lines, propagates every clock and sets the source latency
to zero. Port budgets then count from the mean clock arrival of the registers,
as in the flow after the clock tree and in sign-off.

Both traps that the sign-off command's closing notes describe were tried with
the router's model writer:

* A fast model written in a session with the slow and fast corners loaded
  (``write_timing_model -corner fast``) kept the fast corner's port arcs. It
  took the slow corner's minimum period for every clock pin instead
  (7.490 ns for 3.215 ns at ``core_clk`` on release 1.0's layout, ``make
  views-bad``). Without ``-corner`` the writer refuses a session with two
  corners (layout built from commit 3f05239).
* A slow model written from the constraints with ``set_driving_cell`` equals
  the one written without it, apart from its library name (layout built from
  commit 3f05239; not repeated on release 1.0's layout). The lines are removed
  all the same.

The delay arcs of the models (clock to output and the clock tree paths) carry
no on-chip variation derate, and the top applies its own derate to them. The
setup and hold arcs carry the block's 5% derate inside them, since the
constraints set no derate on timing checks.

The check
---------

``flow/scripts/check_views.py`` ends ``make views`` and fails the target on
any fault. A view that is missing, empty or not read in full is a fault.

Pins
  The abstract's outline, signal pin names, directions, edges, layers, centres
  (to 5 nm) and order along each edge must equal those of the routed DEF and
  those of the committed pin table. The abstract's pins and each model's pins
  must equal the netlist's ports and directions.

Timing
  For each corner, ``flow/scripts/flat_ports.tcl`` times the routed database
  flat in a session of its own, with that corner's libraries and SPEF and the
  functional constraints without their drivers. Every input gets a transition
  of 0.0966 ns, which is a point of every table of the models, and every
  output keeps the constraints' load of 20 fF. In one pass for each clock,
  every port delay is set to zero against that clock, and the script records
  for each port and clock edge the worst setup and hold figure of each input
  (data arrival, capture clock latency and the register's own setup or hold
  time), the latest and earliest clock-to-output time of each output, and the
  earliest and latest arrival of the tree at the registers' clock pins. A
  path delay from a reset pin, which ignores clock latency in the
  constraints, counts as a setup check against its register's clock, as in
  the models.

  The check reads each model's table at the same point (a total output load of
  20 fF plus the model pin's own capacitance), applies the constraints' cell
  derates to the delay arcs, and compares. An arc that one side has and the
  other lacks is a fault, as is a difference above the tolerance.

Corner order
  Every delay arc and every minimum period of the fast model must be below the
  slow model's.

Not compared: the minimum period and minimum pulse width of the clock pins
(the check does not reproduce how the model writer derives them), the models'
tables away from the point above, and the shift mode, which the models do not
cover.

Tolerance
~~~~~~~~~

The tolerance is 15 ps on every compared figure. On release 1.0's layout the
models agree with flat timing to 9.6 ps at most (a setup arc, ``paddr[7]``),
to 2.2 ps on clock to output, 0.3 ps on hold and within 0.1 ps on the clock
tree. The faults that the check exists for are far larger. The slow model
offered as the fast one is off by up to 2.2 ns on release 1.0's layout, and a
slow model written with the fast corner's SPEF was off by up to 331 ps
(553 faults) on the layout built from commit 3f05239. 15 ps is also under a
third of the 50 ps hold uncertainty that the constraints give every clock.

Results
~~~~~~~

``make views THREADS=3`` on release 1.0's layout (commit 9a2b26d, run R1.0)
passed with no fault. Largest difference between model and flat timing, in
ps, over 780 compared arcs a corner (222 setup, 214 hold, 160 of each
clock-to-output kind, 24 clock tree):

======  ======  ======  ==================  ====================  ===========
corner  setup   hold    clock to output,    clock to output,      clock tree
                        latest              earliest
======  ======  ======  ==================  ====================  ===========
slow    9.6     0.3     2.2                 1.0                   0.0
typ     8.9     0.3     1.8                 0.9                   0.0
fast    6.4     0.3     1.4                 0.8                   0.0
======  ======  ======  ==================  ====================  ===========

The setup arcs of the APB inputs differ from the flat figure by up to 9.6 ps
at the slow corner of release 1.0's layout: above it at ``paddr[7]`` and
``paddr[9]``, which is pessimistic for the top, and up to 5.9 ps below it at
``paddr[5]``, which is that much optimistic. The cause was not found.

Fifteen ports have no arc in any model and no path in flat timing on the
layouts of releases 1.0 to 2.0: the unread inputs ``lane1_data[15]`` to
``lane3_data[15]``, ``paddr[1:0]`` and
``pwdata[31:24]``, and ``test_mode`` and ``scan_en``, which the functional mode
holds by case analysis. No output's worst path starts at an input, and a
separate query of the database at the slow corner found no path from an input
to an output that passes no register (layout built from commit 3f05239; not
repeated on release 1.0's layout), so the models need no combinational arc.

``make views`` on release 2.0's layout L1 passed with no fault: 214 signal
pins and the outline of 1934.4 x 1300.32 um against the DEF and the pin
table, and 780 compared arcs a corner within 7.5 ps (slow), 8.0 ps (typ) and
6.2 ps (fast) of flat timing, each the setup arc of ``paddr[6]`` against
pclk. The same fifteen ports have no arc and no flat path. The first
run on L1 failed with 214 faults, one for each pin, because the committed pin
table was still release 1.x's; ``make pin-table`` wrote it again from L1's
DEF, and the check then passed.

Bad views
~~~~~~~~~

``make views-bad`` runs the check on four bad views and fails unless each one
fails on its own fault. Results on release 1.0's layout:

=========================  ==================================================  =========================================
case                       bad view                                            first fault
=========================  ==================================================  =========================================
``missing_pin``            abstract without ``lane2_data[7]``                  pin missing against the DEF (3 faults)
``swapped_pins``           pin table with ``lane1_data[3]`` and ``[4]``        order along the south edge (3 faults)
                           swapped
``two_corners``            fast model from a session with both corners         minimum period of ``core_clk`` not below
                                                                               the slow one (4 faults)
``slow_arcs_as_fast``      the slow model given as the fast one                ``hop_sel[0]`` clock to output 2.667 ns
                                                                               against 1.098 ns flat (740 faults)
=========================  ==================================================  =========================================

In ``two_corners`` the bad model has the slow corner's minimum period at all
six clock pins, but the check reports four of them (``core_clk``,
``lane1_clk``, ``lane3_clk`` and ``pclk``). At ``lane0_clk`` and ``lane2_clk``
the bad model's figure lies 0.01 ps below the slow model's, and the corner
order check, which asks only that the fast figure be below the slow one,
lets them pass. The case still fails on the other four, but a model from a
two-corner session whose minimum periods all came out a rounding step below
the slow ones would pass the check.

``make views`` on release 2.1's layout (run R2.1) passed with no fault: the
same 214 signal pins and outline, and 792 compared arcs a corner within
7.5 ps (slow), 8.0 ps (typ) and 6.2 ps (fast) of flat timing. Twelve ports
have no arc and no flat path, since release 2.1 reads ``lane1_data[15]`` to
``lane3_data[15]``: ``paddr[1:0]``, ``pwdata[31:24]``, ``test_mode`` and
``scan_en``.

``make views`` on release 2.2's layout (run R2.2) passed with no fault: the
same 214 signal pins and outline, and 793 compared arcs a corner within
3.1 ps (slow), 3.2 ps (typ) and 4.9 ps (fast) of flat timing. The arc added
beside release 2.1's is the setup of ``core_rst_n`` against ``pclk``, which
the pclk domain now samples in its synchronizer.

``make views`` on release 2.3's layout (run R2.3) passed with no fault: the
same 214 signal pins and outline, and 793 compared arcs a corner within
3.1 ps (slow), 3.3 ps (typ) and 4.9 ps (fast) of flat timing. Its models
keep release 2.2's 817 arcs a corner; the largest change against release
2.2's views is the setup of ``psel`` against ``pclk``, +0.72 ns at the slow
corner.

On release 2.0's layout L1 every bad view was refused as well:

=========================  ===========================================================
case                       first fault
=========================  ===========================================================
``missing_pin``            ``lane2_data[7]`` missing against the DEF (3 faults)
``swapped_pins``           order along the south edge (3 faults)
``two_corners``            minimum period of ``core_clk``, fast 7.582 ns not below the
                           slow 7.582 ns (5 faults)
``slow_arcs_as_fast``      ``hop_sel[0]`` clock to output 2.578 ns against 1.047 ns
                           flat (747 faults)
=========================  ===========================================================

In ``two_corners`` on L1 the check reports five of the six clock pins, every
one but ``lane0_clk``, so the weakness above stands.

Runtime
~~~~~~~

With three threads, ``make views`` took 4 min 26 s on release 1.0's layout,
writing every view anew. ``make views-bad`` then took 46 s.

Estimates
---------

The kit has slow, typical and fast views of both SRAMs, so no figure rests on
a typical-only SRAM model. The fast SRAM views are characterised at -55 C,
while the fast cells are at -40 C, and every figure of the fast model that
involves an SRAM pin is an estimate for that reason. No compared port arc
passes through an SRAM. Among the compared figures only the earliest clock
tree arrival of ``core_clk`` ends at an SRAM clock pin (``B_CLK`` of
``u_corr3.u_sram.u_macro``), and at the fast corner it is an estimate.

The flat figures and the models come from the same database and the same SPEF,
so an error of the extraction itself is common to both and not seen by the
check.
