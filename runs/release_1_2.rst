Release 1.2
===========

Release 1.2 is a new full layout of release 1.1's function. The sources are
release 1.1's: the RTL and the testbench as release 1.1's patches left them
(now locked), the reference model with the cut-window rule, and the case
folders written again by the case generator (two new folders, window_cut and
window_edges; the twelve earlier ones unchanged). The outline, pin positions
and order, macro placement and orientation, clock structure and constraints
are those of release 1.1. The layout adds buffers at the pins, shares the tie
cells and adds spare cells (specification, section Boundary cells, tie cells
and spare cells). No constraint line was added, and the flow's repair margins
are those of release 1.1 (hold margin 0.1 ns, setup margin 0, the ECO stage's
0.05 ns hold margin and 15% slew margin).

How the layout does it
----------------------

* With the rows (the tap cell stage, after the macros), each signal port but
  the six clocks gets an sg13g2_buf_1 at the free sites nearest its pin. The
  buffer is fixed and held, and so is the port's own net. The flow's port
  buffering is off. The 13 inputs that no logic reads get none.
* In the same stage, 43 spare groups are placed and fixed at the centres that
  a cover of the rows gives (``flow/scripts/spare_points.py``: a staggered
  grid of diamonds, every shift of it tried, greedy cover of what is left).
  Their inputs hang on tie cells of the group, 8 inputs each.
* After global placement and the scan stitching, every tie cell goes and the
  tied pins are gathered again: at most 8 pins of a kind, within 65 um of the
  tie. The tie is fixed at the free sites nearest the middle of its pins, and
  held with its net.
* The post-route ECO stage (the shift mode's hold repair) ties again each pin
  beyond 70 um of its tie: two flops of the result FIFO that legalization had
  moved (72.4 and 76.0 um) got a new tie each.

Layouts
-------

==========  ========  ============================================================
layout      commit    what changed and what it showed
==========  ========  ============================================================
L1          49a0f96   the first layout: sg13g2_buf_4 at the pins, 52 spare groups,
                      764 ties. The sign-off's netlist checks stopped at a tie net
                      that had its tie cell's name (a netlist cannot hold both),
                      and its parasitics check missed those nets: nets are now
                      named ``tie_lo_N_net``. Cell area 683,533 um2
L2          878a022   sg13g2_buf_1 at the pins (the flow's own port buffers were
                      that cell), spare centres on 5 um bins (43 groups), merged
                      small tie groups. Cell area 684,236 um2: the timing repair
                      after global routing, with no failing path, rebuilt met
                      paths with 497 buffers
L3          0207897   that repair mends failing paths alone (the layout tool's
                      option, in ``tools/pnr.mk``). Cell area 680,300 um2; two
                      tied pins lay 72.4 and 76.0 um from their ties
L4          eeb8147   ties gathered 15 um within reach instead of 5: every pin
                      within 62.9 um, but 26 ties more and a cell area of
                      683,445 um2. Reverted
L5          518a675   L3 with the ECO stage tying the two far pins again. DEF
                      SHA-256 08cd71bf...; the release run rebuilt it byte for
                      byte
==========  ========  ============================================================

Between L1 and L4 the cell area moved by up to 4,000 um2 from one layout to
the next with no change of the limits or margins, mostly in repair and clock
tree buffers. The goal of 681,668 um2 was therefore met by L3 and L5 with
1,353 um2 to spare, and not by design margin.

Release runs
------------

Each is ``make signoff REPORT_VIEWS_OLD=FOLDER`` in a clean clone of the
commit, with ``build`` linked to an empty cache folder; FOLDER held the views
of release 1.1, written by ``make views`` in a clean clone of commit a9bf0d2
(equal file for file to those of run R1.1).

R1.2a, commit 2c24290, 71 minutes (4,283 s). The flow rebuilt layout L5 byte
for byte (DEF SHA-256 08cd71bf...). The sign-off command ended with::

  SIGNOFF PASS pdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed but one, the skew runs with the slow corner's delays
(``make skew-sdf``). The bench passed on the routed netlist, but the
annotation check counted 92,847 of 92,927 wires applied, where it expected
92,919: the simulator had left all 80 wires into the output ports
unapplied. Each is 0.2 ps, from the pin buffer beside the port, and rounds
to zero at the run's 1 ps precision. With those 80 wires set to 10 ps, in a
copy of the SDF, every wire was applied, scan_out's too. So the check's old
reason for its 8 exceptions (scan_out, which the bench leaves unread) was
wrong: those wires had been 0.4 ps in release 1.1. The check now lets a wire
into an output port whose every value rounds to zero stay unapplied, and
holds every other wire to be applied (commit fce172d). On R1.2a's build it
then passed, and still rejected both bad inputs.

R1.2, commit fce172d, 61 minutes (3,676 s). The flow rebuilt layout L5 byte
for byte again (DEF SHA-256 08cd71bf...). The sign-off command ended with::

  SIGNOFF PASS pdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every own check passed (``runs/reports/signoff_1_2.txt`` holds the
verdict lines):

* equivalence of the routed netlist with the RTL (EQUIVALENT);
* the floorplan and scan check on the placed layout, and the pin buffer, tie
  and spare rules on the routed one (``make check-floorplan-final``: 195
  buffers, farthest 13.4 um; 738 ties, largest fanout 8, farthest pin
  66.3 um; 43 spare groups, farthest cell 194.1 um);
* clock trees at both corners, Gray buses at both corners and
  marker-to-strobe (``runs/reports/gray_buses_1_2.rpt``,
  ``runs/reports/marker_strobe_1_2.rpt``);
* the scan shift through all eight chains (6,605 flip-flops, 3,734 shift
  cycles) and the four-state reset runs, on the RTL and the routed netlist;
* the SRAM pin check (504 pins, 0 faults) and the views with their check
  (0 faults, within 7.1 ps of flat timing);
* the pin antenna report (``runs/reports/pin_antennas.rpt``) and the cell
  report (``runs/reports/cells_1_2.rpt``);
* the skew runs with the slow corner's delays (both runs pass, 80 port wires
  at zero);
* every bad-input partner, each rejected as expected.

The views against release 1.1's are ``runs/reports/views_change_1_2.rpt``.

Against release 1.1
-------------------

R1.1 is release 1.1's run (commit a9bf0d2); its figures are those of its
record, "Release 1.1".

=================================  ===============================  ===============================
figure                             R1.2                             R1.1
=================================  ===============================  ===============================
setup slack, slow / typ / fast     +1.276 / +3.042 / +3.568 ns      +1.358 / +2.897 / +3.370 ns
hold slack (fast)                  +0.034 ns                        +0.032 ns
shift mode setup, slow             +18.17 ns                        +18.76 ns
standard cell area                 680,315 um2                      681,668 um2
power, slow corner, workload       21.60 mW                         21.44 mW
static IR drop, VDD / VSS          0.091% / 0.132%                  0.094% / 0.129%
tie cells                          738, 5,356 um2                   1,767, 12,824 um2
spare cells                        344 in 43 groups, 5,227 um2      none
worst pin buffer distance          13.4 um                          678 um (result_valid)
largest input antenna ratio,       17.9 (lane1_data[0]); 31.2 at    197.3 (lane3_data[0])
no diode                           lane0_clk
core tree skew / insertion, slow   0.378 / 1.609 ns                 0.428 / 1.554 ns
lane trees, worst, slow            0.036 / 0.775 ns                 0.041 / 0.826 ns
Gray buses, worst delay / skew     1.750 / 0.504 ns                 1.661 / 0.466 ns
marker-to-strobe                   93.2 ns (102.0 ns metastable)    93.4 ns (102.2 ns metastable)
cells, synthesized / routed        27,153 / 33,408                  27,153 / 34,097
=================================  ===============================  ===============================

Cell composition
~~~~~~~~~~~~~~~~

``make report-cells`` on each routed DEF (``scripts/report_cells.py``, with
its category rules; fill and macros apart). Release 1.1's figures are from
its ECO layout, whose scan port buffers count as scan and whose own port
buffers as port buffers.

======================  ================  ================
category                R1.2, um2         R1.1, um2
                        (cells)           (cells)
======================  ================  ================
synthesized logic       596,994 (25,179)  596,794 (25,162)
ECO logic               0                 238 (22)
scan                    0                 145 (16)
clock tree buffers      25,491 (1,162)    24,226 (1,146)
hold buffers            10,700 (754)      10,912 (761)
repair buffers          35,132 (5,036)    35,223 (5,043)
port buffers            1,415 (195)       1,285 (176)
tie cells               5,356 (738)       12,824 (1,767)
antenna diodes          0                 22 (4)
spare cells             5,227 (344)       0
total                   680,315 (33,408)  681,668 (34,097)
======================  ================  ================

The setup slack
~~~~~~~~~~~~~~~

The worst setup path of R1.2 at the slow corner runs from
``u_nco.sin_value[5]`` to ``u_corr2.sum_product_q[13]``: the launch clock
arrives at 1.598 ns, the data path takes 6.546 ns through the flop and 35
cells of the multiplier (arrival 8.144 ns), and the capture needs 9.420 ns,
so +1.276 ns. The next two are of the same kind, into correlators 3 and 1
(+1.331 and +1.336 ns). The worst template SRAM read, which was R1.1's worst
path (+1.358 ns), now has +1.391 ns. The path is synthesized logic with no
new cell on it; its slack follows where placement puts the multiplier, and
the fixed pin buffers, spare groups and ties changed the whole placement.
R1.1's sign-off report listed no path from the NCO among its worst. Nothing
was done to win the 0.082 ns back: every limit is met with a margin of
+1.276 ns, and the repair margins stay as in release 1.1.

Clock pins
~~~~~~~~~~

The clock pins keep their tree roots. Distance from each clock pin's centre
to its nearest and farthest root (x plus y, ``make check-floorplan-final``):
core_clk 27.4 um (the trunk's first buffer), pclk 35.9 um, lane0_clk 295.5 um,
lane1_clk 90.4 and 99.5 um, lane2_clk 118.4 and 155.0 um, lane3_clk 339.0 and
375.7 um. The largest antenna ratio at a clock pin is 31.2 (lane0_clk).

Spare flip-flops and the sign-off checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check of the sign-off command took the spare cells, flip-flops
included: structure, equiv, rtl, crossings, gatesim, clocks, constrained,
power and lvs passed with them. So the set goes on with its flip-flops.

The structure check raises no finding for them either (tied inputs, open
outputs), so the configuration's allow list cannot name them. An entry for
``spare_g*``, tried with each of the kinds constant_output, unread_input and
undriven on release 1.2's layout, failed the check with::

  fail listed: 1 [[allow]] names that match no finding: constant_output spare_g*

The spare cells are therefore not in the allow list. Their reason stands in
the specification (section Boundary cells, tie cells and spare cells).

