Keta-PDR integration
====================

Keta-PDR is delivered to chip integration as one hard block, ``pdr``, in IHP
SG13G2. Its ports and their behaviour are given in the interface description
(Keta-PDR interface), and the behaviour behind them in the specification
(Keta-PDR specification). This document gives what the chip's top level needs
besides: the outline and pins, the clocks, resets and constraints, the supply,
what the top may route over the block, and the antenna values at the pins.

The block delivered is release 2.3, a functional ECO on the layout of release
2.0 that keeps its outline, pins and pin order (sections Changes in release
2.3, Changes in release 2.2 and Changes in release 2.1). Release 2.0 is release 1.3's function at EB_DEPTH = 16 in a new full
layout with an outline of its own (section Changes in release 2.0). Figures
name the layout that made them, and the section on release 2.1 gives the
figures that its ECO changes. Unless a figure names another run, it is from
layout L1 of release 2.0 (commit 6b6db1d, which the RTL freeze at commit
70318af rebuilt byte for byte, run record "Release 2.0"): its flow reports, the
sign-off command's run on it without ``--release``, and ``make views``, ``make
report-pin-antennas``, ``make check-clock-trees`` and ``make
check-floorplan-final`` on it. A section that gives figures of release 1.x,
where release 2.0 has none, says so. The sections on the changes in releases
1.1 to 1.3 describe release 1.x, which rebuilds from its tags.

Changes in release 2.3
----------------------

Release 2.3 mends one defect of release 2.2 (review row DR-31) in the same
functional ECO on release 2.0's routed layout, which ``make`` rebuilds byte
for byte. In the search the read side of each elastic buffer now discards the
head word with every word behind it up to the next line marker, so a lock
that lets go markers held by other lanes keeps the marker-to-strobe bound of
123.35 ns. The plan adds 1,957 cells and no flip-flop beyond release
2.2's 157, and removes 648 cells of release 2.0. No release 2.0 cell
moves or changes size. The outline, the 214 signal pins with their order, the
model pins, the supply pins and the 817 timing arcs a corner are release
2.2's. Arc values move with the ECO's new logic: the most is the setup of
psel against pclk, which grew by 0.72 ns at the slow corner to 5.27 ns of
the 20 ns period, 2.52 ns more than in release 2.0, within the port budgets
of the constraints (run R2.3, views against release 2.2's and 2.0's).

Changes in release 2.2
----------------------

Release 2.2 mends three defects of release 2.1 (review rows DR-28 to DR-30)
in the same functional ECO on release 2.0's routed layout, which ``make``
rebuilds byte for byte. Its plan adds 1,073 cells, 157 of them flip-flops,
and removes 595 cells of release 2.0, four of them flip-flops of the old drain
count, whose scan chain is closed over them. No release 2.0 cell moves or
changes size. The outline, the 214 signal pins with their order, the model
pins and the supply pins are release 2.0's.

What changes for the top level:

* core_rst_n must stay low for at least 60 ns, with core_clk and pclk
  running. The pclk domain samples it in a three-flop synchronizer, so the
  timing models give core_rst_n a setup arc against pclk (1.434 ns at the
  slow corner), the 13th new arc against release 2.0's 804.
* The APB inputs' setup against pclk grew with the new APB logic, by up to
  2.14 ns at the slow corner (paddr[3], 5.745 ns of the 20 ns period; run
  R2.2), within the port budgets of the constraints.
* A core access in flight when core_rst_n falls ends within four pclk cycles
  with PSLVERR, or with its answer if that came first, and the pclk side sees
  the core leave reset up to four pclk cycles after core_rst_n rises
  (Keta-PDR interface, section APB transfers).
* Every window's packet, or its drop as cut, follows the window's close by a
  fixed drain count of 11 core cycles (Keta-PDR interface, section Result
  stream).
* After a lane reset the deskew discards the words that the lane wrote before
  the reset ended, so the lock after a short reset can come one line later
  (Keta-PDR interface, section Lines and frames).

Changes in release 2.1
----------------------

Release 2.1 changes how the deskew searches on short lines (review rows DR-23
to DR-27; Keta-PDR interface, section Lines and frames). It is a functional ECO
on release 2.0's routed layout, which ``make`` rebuilds byte for byte (DEF
SHA-256 f441e796..., that of run R2.0). Its plan adds 717 cells beside their
logic, 135 of them flip-flops, 29 tie cells and 3 pin buffers, for the line
counters, the stored eligible marks and frame bits with their multiplexer
bits, three input register bits and a few gates in the deskew. It removes 340
release 2.0 gates that the change leaves without loads, and moves or resizes
no cell of release 2.0 (Keta-PDR specification, section Functional ECO of
release 2.1). The stage's repair adds buffers, delay cells and ties to these
(run R2.1: 909 cells added and 340 removed in the sign-off's count, 2,094
nets rerouted). The
sign-off's frozen check holds the ports, pins, pin order, outline, placement
and clock tree of release 2.0 (configuration pdr16-eco). Unless a figure names
release 2.1, the sections below give release 2.0's.

Pins and outline. The abstract keeps release 2.0's outline of 1934.4 x
1300.32 um and its 214 signal pins with their direction, layer, rectangle and
order, its model pins and its supply pins. The inputs lane1_data[15] to
lane3_data[15], the frame markers of lanes 1 to 3, are now read. Each drives
a pin buffer (pinbuf_lane1_data_15 to pinbuf_lane3_data_15) within 50 um of
the pin, so the abstract gives each of them the buffer's gate, 0.1807 um2 of
``ANTENNAGATEAREA``, where release 2.0 gave none (section Antennas), and its
cumulative antenna ratio from the ECO's routing. The unread inputs are now
paddr[1:0] and pwdata[31:24].

Timing models. Each model gains 12 arcs, the setup and hold arcs of
lane1_data[15] to lane3_data[15] against their lane clocks, under the same
port budget as the other lane data (valid 2.5 to 12.0 ns after the lane clock
at the pin). In run R2.1, 361, 354 and 341 arcs
changed at the slow, typical and fast corners, and the largest change was
lane2_clk's minimum period, +224.3 ps at the slow corner, +136.7 ps typical
and +84.2 ps fast. ``make eco-views-change`` writes the report of release
2.1's views against release 2.0's, which lists every arc that moved, with
its old and new value, and the 12 new arcs of each corner.

Scan chains and clock trees. The flip-flops that the ECO adds are scan
flip-flops, 21 in lane 0 (16 eligible marks and 5 line counter bits) and 38
in each of lanes 1 to 3 (with 16 frame bits and input register bit 15). Each
sits on its lane's clock tree and in its lane's chain, right behind a release
2.0 register of the same clock and reset. Chains 3 to 6 therefore hold 292
flip-flops each, against 271 and 254 in release 2.0, 7,196 flip-flops in
all, and each lane tree has 292 sinks. The longest chain is still chain 2
with 1,809 flip-flops. In run R2.1 the lane trees' worst skew and insertion
were 0.048 and 0.824 ns at the slow corner and 0.022 and 0.353 ns at the fast
corner.

The input stream. Each lane must send frames of at least L_long = 2 x
EB_DEPTH - 5 words, which is 27 words at EB_DEPTH = 16, from one frame marker
to the next. Lines keep their minimum of 16 words. A search of the deskew
locks only on a line marker that follows a line of at least 27 words, or on a
frame marker. On lines of 27 words or more the block behaves as release 2.0,
except that a lane or core reset that ends fewer than 27 words before a lane's
next line marker delays the lock by one line. On shorter lines a new lock
comes at the next frame marker, up to one frame after the search starts, also
after an alignment error.

What the top level does. The views of release 2.1 replace those of release
2.0 file for file. Placement, pin access and routing at the top need no
change. The top's antenna check must take the new values at lane1_data[15] to
lane3_data[15], and top timing must be run again with the new models, or the
new netlist and SPEF. Test patterns must be generated again, since the lane
chains are longer. The AFE side must keep frames of at least 27 words.
Software sees the new outcomes of the interface description, section Lines
and frames: a lock that can take up to a frame on short lines, and the
alignment error, with no line-marker event, on a locked marker row whose frame
markers differ.

Changes in release 2.0
----------------------

Release 2.0 holds release 1.3's function with elastic buffers of 16 words
(Keta-PDR release notes, section Release 2.0). Its ports, registers, clocks,
modes, constraints and port budgets are release 1.3's. Its views replace
those of release 1.x and are not interchangeable with them: the outline, the
position of every signal pin and the supply pins move, and nearly every
timing arc changes. The edge of every pin, the order of the pins along each
edge, the lane pin order and the port budgets stay.

``make report-views-change`` compared the views of layout L1 with release
1.3's, both written by ``make views`` of this checkout, release 1.3's from
its routed database (DEF SHA-256 d078001f..., that of run R1.3), report
``runs/reports/views_change_2_0.rpt``. That report compares outlines, signal
pins, model pins and arcs. The supply pins were read from the VDD and VSS
pins of the two abstracts (``pdr.lef`` of each). Output transition tables,
obstructions, the SPEF and the GDS were not compared.

Pins and outline. Every signal pin keeps its direction, layer and edge, and
the order along each edge is the same (76 pins on the south edge, 118 on the
north, 2 on the east and 18 on the west). The groups are spaced again along
the longer edges. Positions are pin centres in um:

============  =====  ==============================  ==============================  ==================
group         edge   release 1.3                     release 2.0                     move
============  =====  ==============================  ==============================  ==================
outline              1903.68 x 1281.42               1934.4 x 1300.32                30.72 x 18.90
PLL keep-out         x 1743.68 to 1903.68            x 1774.4 to 1934.4              30.72 east
lane 0        south  x 200.16 to 243.36              x 204.00 to 247.20              3.84 east
lane 1        south  x 623.52 to 666.72              x 635.04 to 678.24              11.52 east
lane 2        south  x 1046.88 to 1090.08            x 1066.08 to 1109.28            19.20 east
lane 3        south  x 1470.24 to 1513.44            x 1497.12 to 1540.32            26.88 east
AFE           south  x 1729.44 to 1739.04            x 1760.16 to 1769.76            30.72 east
core          east   x 1903.32, y 164.64 to 169.68   x 1934.04, y 164.64 to 169.68   with the east edge
APB           north  y 1281.06, x 725.28 to 935.52   y 1299.96, x 725.28 to 950.88   0 to 15.36 east
result        north  y 1281.06, x 937.92 to 1148.16  y 1299.96, x 953.28 to 1178.88  15.36 to 30.72 east
test          west   y 558.18 to 601.44              y 588.42 to 631.68              30.24 north
============  =====  ==============================  ==============================  ==================

Within each lane group the pins keep their pitch (43.2 um from laneN_rst_n
to laneN_data[15]); the APB and result groups each widen from 210.24 to
225.6 um.

Supply pins. The grid's layers, widths and pitches are unchanged (section
Supply and power grid). The stripes and straps follow the larger outline:

=======================  ====================================  ====================================
supply pins              release 1.3                           release 2.0
=======================  ====================================  ====================================
VDD, TopMetal2 stripes   16 at y = 62.74 + 75.6 k (k = 0 to    17, k = 0 to 16 (the new one at
                         15), x = 0 to 1903.68                 y = 1272.34), x = 0 to 1934.4
VSS, TopMetal2 stripes   17 at y = 24.94 + 75.6 k (k = 0 to    17 at the same y, x = 0 to 1934.4
                         16), x = 0 to 1903.68
VDD, TopMetal1 ends      25 at each of the north and south     25 at the same x, the north ends at
                         edges, x = 61.48 + 75.6 k             the new north edge
VSS, TopMetal1 ends      25 at each of the north and south     26, k = 0 to 25 (the new one at
                         edges, x = 23.68 + 75.6 k             x = 1913.68)
=======================  ====================================  ====================================

Timing models. Each model holds the same 804 arcs over the same 214 ports,
and no arc is in one model only. Arcs are read at the views check's point
(input slew 0.0966 ns, output load 20 fF), without derates. Changes from
release 1.3 to release 2.0, in ps, the 2.0 value less the 1.3 value:

======  ========  ==========================  ==========================  ==========================  ==========================
corner  changed   setup (222 arcs)            hold (214 arcs)             clock to output (320 arcs)  clock arcs (48)
======  ========  ==========================  ==========================  ==========================  ==========================
slow    804       -742 (``pwdata[23]`` to     -577 (``paddr[9]``) to      -672 (``scan_out[4]`` from  -139 (``core_clk`` tree,
                  ``pclk``) to +904           +698 (``pwdata[1]``)        ``lane1_clk``) to +248      latest) to +750 (minimum
                  (``core_rst_n`` to                                      (``scan_out[2]``)           period of ``lane2_clk``)
                  ``core_clk``)
typ     802       -434 to +552                -344 to +384                -379 to +122                -91 to +481
fast    803       -274 to +366                -190 to +213                -216 to +44                 -77 to +303
======  ========  ==========================  ==========================  ==========================  ==========================

By interface, at the slow corner:

* Lane data: setup and hold arcs move by up to 250 ps, the largest at
  lane3_data[13] (hold +250.1 ps, setup -247.6 ps).
* Result stream: clock to output falls by up to 594 ps (result_data[1]), and
  the setup of result_ready rises by 382 ps.
* slot_strobe and hop_sel: clock to output falls by 43 to 82 ps.
* APB and resets: the setup of core_rst_n rises by 904 ps against core_clk
  and 901 ps against pclk, and that of presetn by 762 ps. The APB data inputs
  move by up to 742 ps either way.
* Clock trees: the latest arrival of the core_clk tree falls by 139 ps, and
  that of lane3_clk rises by 140 ps.

The moves follow the new placement, routes and clock trees and were not
traced further. Every port meets its budget at every corner in the sign-off
run on L1.

What the top level does. The views of release 2.0 replace those of release
1.x. The top places the new abstract, reaches every pin at its new position
and joins the supply at the new stripes and strap ends (17 VDD and 17 VSS
stripes, 25 VDD and 26 VSS strap ends at each of the north and south edges).
The antenna check of the top must use the new abstract's values (section
Antennas). Top timing must be run again with the new models, or with the new
netlist and SPEF. The scan chains are longer (section Memories and test), so
test patterns of release 1.x do not fit. The netlist and the GDS hold 488
spare cells (``spare_g*``) with their inputs tied low and their outputs open,
and 833 tie cells. Software sees no change in the registers.

Changes in release 1.3
----------------------

Release 1.3 changes the deskew's behaviour after an overflow at a lock, beyond
the skew rule (review rows DR-16 and DR-17; Keta-PDR interface, section
Line-marker events after an overflow at a lock). It is a change in the metal
layers alone: eleven spare cells of release 1.2 take the new logic, 37 nets
are routed again, and no cell is added, moved, removed or resized. Figures in
this section are from run R1.3 (commit 2151cc6, run record "Release 1.3").

Masks. ``make report-mask-layers`` compares release 1.3's GDS with release
1.2's layer by layer. Every layer below Metal1 (NWell, Activ, GatPoly, pSD,
Cont and the rest), Metal1 and the layers from TopVia1 up are identical. Eight
masks change:

===========  ==================  ==========
layer        XOR area, um2       polygons
===========  ==================  ==========
Via1         1.6                 58
Metal2       60.5                152
Via2         5.3                 155
Metal3       211.1               121
Via3         3.3                 91
Metal4       576.8               90
Via4         3.2                 88
Metal5       1,042.5             42
===========  ==================  ==========

Pins and outline. The abstract file is identical to release 1.2's, and so are
the outline and the 214 signal pins (release 1.3's positions are in section
Changes in release 2.0). The antenna values at the pins are release 1.2's.

Timing models. Each model holds the same 804 arcs. At the views check's point
192 arcs changed at the slow corner, 151 at the typical and 128 at the fast
corner, the largest by 12.3 ps (``runs/reports/views_change_1_3.rpt``):

======  ===============================================  ==========================================
corner  largest changes, ps (1.3 value less 1.2 value)   clock arcs
======  ===============================================  ==========================================
slow    core_rst_n setup to core_clk +12.3;              minimum period of lane1_clk +2.0
        lane1_data[12] setup to lane1_clk +9.7, hold
        -9.0
typ     +6.9; +5.2, -4.8                                 +1.1
fast    +3.8; +2.8, -2.6                                 +0.6
======  ===============================================  ==========================================

Every other arc moved by 1.6 ps or less. None of the rerouted nets is a
port's net or a clock net, and the moves were not traced to their nets
further.

Scan chains. The chains, their order and their lengths are release 1.2's
(1,803, 1,803, 1,803, 155, 146, 146, 146 and 603 flip-flops). The spare
cells that release 1.3 uses are logic gates, not flip-flops, and no chain was
stitched again.

What the top level does. The views of release 1.3 replace those of release
1.2 file for file. Placement, pin access and the antenna check of the top
need no change, since the abstract is identical. Top timing must be run again
with the new models, or with the new netlist and SPEF, and hold at
lane1_data[12] and setup at core_rst_n are the ports to look at first. Test
patterns must be generated again on the new netlist: the chains are
unchanged, but the captured values of the elastic buffers' read pointers
follow the new logic. The netlist and the GDS now hold eleven spare cells in
use (``spare_g01_nand2_1_0`` and the others of the run record), whose
outputs drive logic, and 333 that are still free.

Changes in release 1.2
----------------------

Release 1.2 is a new full layout of release 1.1's function (RTL and
testbench unchanged). Every signal port but the six clocks now has one buffer
of its own, fixed within 50 um of its pin (13.4 um at most); tie cells are
shared; and 43 groups of spare cells are spread over the block (Keta-PDR
specification, section Boundary cells, tie cells and spare cells). ``make
report-views-change`` compared release 1.2's views with release 1.1's, both
written by ``make views``: release 1.1's from a clean checkout of commit
a9bf0d2, equal file for file to those of run R1.1, and release 1.2's in run
R1.2 (report ``runs/reports/views_change_1_2.rpt``).

Pins and outline. The outline (1903.68 x 1281.42 um) and the 214 signal pins,
with their direction, layer and rectangle, equal release 1.1's. The abstract
file differs in its antenna values and obstructions, which follow the new
layout.

Timing models. Each model holds the same 804 arcs as release 1.1's, and the
constraints of both modes are unchanged. Nearly every arc moved, since each
port's path now starts or ends at a buffer by its pin. Arcs are read at the
views check's point (input slew 0.0966 ns, output load 20 fF), without
derates. Changes from release 1.1 to release 1.2, in ps, the 1.2 value less
the 1.1 value:

======  ===========================  ============================  ===========================  ==========================
corner  setup (222 arcs)             hold (214 arcs)               clock-to-output (320 arcs)   clock arcs (48)
======  ===========================  ============================  ===========================  ==========================
slow    -1,435 (``core_rst_n`` to    -773 (``scan_in[5]`` to       -672 (``result_data[25]``    -375 to +123 (minimum
        ``core_clk``) to +1,043      ``lane2_clk``) to +116        from ``core_clk``) to +353   period of ``pclk``,
        (``pwdata[9]`` to ``pclk``)                                (``scan_out[6]``)            ``lane2_clk``)
typ     -882 to +600                 -438 to +63                   -386 to +199                 -227 to +84
fast    -571 to +358                 -242 to +45                   -215 to +100                 -107 to +50
======  ===========================  ============================  ===========================  ==========================

The largest moves, and why:

* The setup of the reset and data inputs. core_rst_n's setup against
  core_clk fell from 1.49 to 0.05 ns at the slow corner, since its buffer now
  sits by the pin.
* APB and scan inputs. These now carry the block's route after the pin
  buffer inside the model: paddr's setup against pclk rose by up to 0.96 ns
  (to 3.86 ns at the slow corner, within the 9.0 ns budget of the 20 ns
  period).
* Outputs of the result stream. Their clock-to-output fell by up to 0.67 ns,
  since the route to the pin no longer runs from a far buffer.

Every port still meets its budget at every corner in the sign-off run R1.2.

What the top level does. The views of release 1.2 replace those of release
1.1 file for file. Placement and pin access at the top need no change. Top
timing must be run again with the new models, or with the new netlist and
SPEF. The antenna check of the top must be run again with the new abstract
(section Antennas). The scan chains are stitched again and their lengths
change (section Memories and test), so test patterns of release 1.1 do not
fit. The netlist and the GDS hold 344 spare cells (``spare_g*``), inputs
tied low and outputs open, and 738 tie cells that drive up to eight pins
each; a top-level check of unloaded outputs sees the spare cells' outputs.
Software sees no change.

Changes in release 1.1
----------------------

Release 1.1 changes the result unit (review item DR-15; interface
description, section Where requests meet) by a functional ECO on the routed
layout of release 1.0. It adds 29 standard cells: six scan flip-flops with
their logic, the changed logic and a clock leaf buffer. No cell of release 1.0
is moved, removed or resized, and the sign-off command's frozen check found
ports, pins, pin order, outline and placement unchanged. ``make
report-views-change`` compared the views of release 1.0's layout with those of
release 1.1's, both written by ``make views`` in run R1.1 (commit a9bf0d2,
report ``runs/reports/views_change_1_1.rpt``).

Pins and outline. The abstract of release 1.1 equals that of release 1.0
byte for byte: the outline of 1903.68 x 1281.42 um, the 214 signal pins with
their direction, layer and rectangle, the supply pins, obstructions and
antenna values. Their pin positions are those of release 1.3 in section
Changes in release 2.0.

Timing models. Each model holds 804 arcs in both releases, and no arc is in
one model only; the constraints of both modes are unchanged. Arcs are read at
the views check's point (input slew 0.0966 ns, output load 20 fF), without
derates. Changes from release 1.0 to release 1.1, in ps:

======  ============  ==============================  ============================  ==========================
corner  arcs changed  largest clock-to-output change  largest setup or hold change  largest clock arc change
        (of 804)
======  ============  ==============================  ============================  ==========================
slow    258           +7.7 (``prdata[26]`` from       +1.8 (setup of                +0.1 (minimum pulse width
                      ``pclk``)                       ``core_rst_n`` to ``pclk``)   of ``core_clk``)
typ     252           +4.4 (``prdata[26]``)           +1.0 (the same)               +0.1 (the same)
fast    246           +2.5 (``prdata[26]``)           +0.6 (the same)               +1.6 (minimum period of
                                                                                    ``core_clk``)
======  ============  ==============================  ============================  ==========================

The smallest change is -1.5 ps at the slow corner (``hop_sel[2]`` from
``core_clk``). Output transition tables, the SPEF and the GDS are not
compared.

What the top level does. The views of release 1.1 replace those of release
1.0 file for file. Placement, pin access and routing at the top need no
change; top timing is run again with the new models, or with the new netlist
and SPEF. Scan chain 1 (``scan_in[1]`` to ``scan_out[1]``) holds six
flip-flops more, 1,807, so test patterns made for the release 1.0 netlist do
not fit release 1.1 (section Memories and test). Software reads the cut count
in RESULT_STATUS bits 31:27, which read zero in release 1.0.

Outline and keep-out
--------------------

The block is a rectangle of 1934.4 x 1300.32 um (2,515,340 um2) with its
origin at the south-west corner, fixed at the RTL freeze of release 2.0. The
PLL keep-out covers x = 1774.4 to 1934.4 um and y = 0 to 160 um, the
south-east corner of the outline. The layout flow places a placement
blockage there, cuts the rows around it and obstructs Metal1 to Metal5 over
it, so no cell, rail, via or signal wire of the block lies in it (review item
DR-11, checked by the floorplan check in CI on the floorplan and the
placement). The block's TopMetal1 and TopMetal2 supply straps, and the
TopVia2 cuts between them, do cross it. KLayout's reading of the final DEF
of release 1.0's layout (commit 9a2b26d, run R1.0) found no Metal1 to Metal5
shape and no cut below TopVia2 in the keep-out, only those straps and eight
TopVia2 cuts. That reading was not repeated on release 2.0's layout.

The abstract treats the keep-out like the rest of the outline (section Routing
over the block), so a PLL that the top places there overlaps the block's
abstract on every layer.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the routed
database of the layout flow (``6_final`` of the ``base`` variant). They carry no
sign-off status of their own: they describe whatever layout the flow last
produced.

==========================  ==============================================  ==================================
file                        content                                         made by
==========================  ==============================================  ==================================
``pdr.gds``                 layout, SRAMs and standard cells merged         copy of the flow's final GDS
``pdr.lef``                 abstract: outline, pins with their antenna      ``write_abstract_lef
                            values, supply pins, obstructions               -bloat_occupied_layers`` on the
                                                                            final database
``pdr_pins.txt``            every signal pin with its edge, layer and       the same session as the abstract
                            centre, in order along each edge
``pdr_slow.lib``            timing model, slow corner                       ``write_timing_model``, one
                                                                            session a corner
``pdr_typ.lib``             timing model, typical corner                    as above
``pdr_fast.lib``            timing model, fast corner                       as above
``pdr.v``                   final netlist, flat                             copy of the flow's final netlist
``pdr_CORNER.spef``         parasitics of the final routing, one file for   one extraction with the kit's
                            each of slow, typ and fast                      calibrated rules, capacitance
                                                                            scaled per corner (views notes)
``sdc/pdr_func.sdc``        functional mode constraints                     the project's constraints as timed
                                                                            on the final layout, written out
``sdc/pdr_shift.sdc``       scan shift mode constraints                     as above
==========================  ==============================================  ==================================

``make views`` ends with the project's own check of the views against the
block (Keta-PDR views, section The check): the abstract's outline, pin names,
directions, sides, layers, positions and order along each edge equal the
routed DEF's and the pin table below; each model's ports equal the netlist's;
and at each corner every setup, hold, clock-to-output and clock-tree arc of the
model agrees with flat timing of the routed block within 15 ps. ``make
views-bad`` fails unless the check rejects four bad views: an abstract without
one pin, a pin table with two pins swapped, a fast model written in a session
with both corners loaded, and the slow model given as the fast one. Figures of
the check on release 2.0's layout L1, and on release 1.0's layout (commit
9a2b26d, run R1.0), are in the views notes.

``make report-pin-antennas`` adds ``build/reports/pin_antennas.rpt``, the
antenna values of every pin of the abstract with the cells behind it (section
Antennas). The report kept with the run records,
``runs/reports/pin_antennas.rpt``, is that of release 1.2's layout (commit
fce172d, run R1.2); release 2.0's figures in section Antennas come from the
same target on layout L1.

Pin placement
-------------

Signal pins sit on Metal2 on the north and south edges and on Metal3 on the
east and west edges. Each pin is 0.2 um wide and reaches 0.72 um into the
outline from its edge. Positions are pin centres, measured from the block's
south-west corner along the edge, and no pin lies in the keep-out.

======  =====  ======  ====================  =============================================
group   edge   layer   position (um)         order
======  =====  ======  ====================  =============================================
lane 0  south  Metal2  x 204.00 to 247.20    lane0_rst_n, lane0_clk, lane0_data[0] to [15]
lane 1  south  Metal2  x 635.04 to 678.24    lane1_rst_n, lane1_clk, lane1_data[0] to [15]
lane 2  south  Metal2  x 1066.08 to 1109.28  lane2_rst_n, lane2_clk, lane2_data[0] to [15]
lane 3  south  Metal2  x 1497.12 to 1540.32  lane3_rst_n, lane3_clk, lane3_data[0] to [15]
AFE     south  Metal2  x 1760.16 to 1769.76  slot_strobe, hop_sel[0] to [2]
core    east   Metal3  y 164.64 to 169.68    core_clk, core_rst_n
APB     north  Metal2  x 725.28 to 950.88    pclk, presetn, psel, penable, pwrite, pready,
                                             pslverr, paddr[0] to [11], pwdata[0] to [31],
                                             prdata[0] to [31]
result  north  Metal2  x 953.28 to 1178.88   result_valid, result_last, result_ready,
                                             result_data[0] to [31]
test    west   Metal3  y 588.42 to 631.68    test_mode, scan_en, scan_in[0] to [7],
                                             scan_out[0] to [7]
======  =====  ======  ====================  =============================================

Each order runs west to east on the south and north edges and south to north
on the east and west edges. The floorplan scripts place the groups from the
outline, which is fixed at RTL freeze, so the positions hold for the final
layout.

Lane pin order. The four lane groups lie on the south edge in lane order, lane
0 at the west end, 431.04 um apart, each under its own template SRAM. Within a
group the pins run west to east as laneN_rst_n, laneN_clk and laneN_data[0] to
laneN_data[15], 43.2 um in all, so each lane's clock pin sits beside its reset
and its data bits. The AFE cluster that serves lane N must reach the south
edge at lane N's group, with its clock and data routed alike, because the
lane data budget counts from the lane clock at the pin (section Constraints).
slot_strobe and hop_sel[2:0] lie east of lane 3, just west of the keep-out.

.. include:: pins.rst

Clocks
------

=======  ==========  ===========  ===============================================
mode     clock       period (ns)  pin
=======  ==========  ===========  ===============================================
func     core_clk    8.474        core_clk, east edge, y = 164.64 um
func     lane0_clk   27.777       lane0_clk, south edge, x = 206.40 um
func     lane1_clk   27.777       lane1_clk, south edge, x = 637.44 um
func     lane2_clk   27.777       lane2_clk, south edge, x = 1068.96 um
func     lane3_clk   27.777       lane3_clk, south edge, x = 1500.00 um
func     pclk        20.0         pclk, north edge, x = 725.28 um
shift    test_clk    40.0         all six clock pins
=======  ==========  ===========  ===============================================

core_clk comes from the chip PLL, the lane clocks from the AFE receivers and
pclk from the MCU subsystem. The four lane clocks are frequency-locked to each
other with unknown phase and asynchronous to core_clk and pclk, which are
asynchronous to each other too. Every crossing inside the block has its own
synchronizer and its own bound in the block's constraints, so the top adds no
relation between these clocks. In the scan shift mode the tester drives one
test clock of 25 MHz into all six pins (section Memories and test).

Insertion delays. Each clock pin feeds a tree that is built and balanced inside
the block. A top-level tree that balances its own registers against the
block's must count each clock pin as a sink with the delays below behind it.
The project's clock tree check (``make check-clock-trees``) reads them from the
layout flow's final report: the arrival at every register and SRAM clock pin
measured from the clock pin, earliest to latest, in ns.

=========  ======  =========================  =========================  ===========
clock pin  sinks   slow, min to max (skew)    fast, min to max (skew)    limit, slow
=========  ======  =========================  =========================  ===========
core_clk   5,437   1.173 to 1.466 (0.293)     0.517 to 0.641 (0.124)     0.6 / 2.7
lane0_clk  271     0.678 to 0.730 (0.052)     0.289 to 0.313 (0.023)     0.5 / 2.7
lane1_clk  254     0.750 to 0.773 (0.023)     0.319 to 0.330 (0.011)     0.5 / 2.7
lane2_clk  254     0.741 to 0.767 (0.026)     0.318 to 0.330 (0.012)     0.5 / 2.7
lane3_clk  254     0.770 to 0.817 (0.047)     0.331 to 0.349 (0.018)     0.5 / 2.7
pclk       603     0.712 to 0.737 (0.025)     0.316 to 0.324 (0.008)     none set
=========  ======  =========================  =========================  ===========

The core_clk sinks include the twelve clock pins of the eight SRAMs, which the
tree reaches at 1.173 to 1.202 ns at the slow corner (0.517 to 0.536 fast).
The limits are the specification's skew and insertion limits (Keta-PDR
specification, section Clock trees, power and scan); the specification sets
none for pclk. Release 1.3's trees, those of release 1.2's layout, had 146 to
155 sinks in each lane tree and a core_clk skew of 0.378 ns at the slow
corner.

The flow reports no typical corner. The timing models carry each tree at all
three corners as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
which a top-level tree builder reads. At the views check's input transition
of 0.0966 ns they give, earliest to latest of rise and fall, in ns
(``runs/reports/views_change_2_0.rpt``):

=========  ==============  ==============  ==============
clock pin  slow            typ             fast
=========  ==============  ==============  ==============
core_clk   1.146 to 1.460  0.727 to 0.927  0.487 to 0.620
lane0_clk  0.533 to 0.598  0.349 to 0.393  0.240 to 0.272
lane1_clk  0.664 to 0.741  0.433 to 0.482  0.292 to 0.330
lane2_clk  0.656 to 0.709  0.432 to 0.463  0.297 to 0.320
lane3_clk  0.647 to 0.719  0.427 to 0.470  0.292 to 0.323
pclk       0.681 to 0.735  0.444 to 0.483  0.308 to 0.333
=========  ==============  ==============  ==============

The two tables come from different timing, the flow's final report with its
own extraction and derates and the models without derates, so they differ:
the latest lane3_clk arrival at the slow corner is 0.817 ns in the first and
0.719 ns in the second.

Resets
------

Every domain has its own active-low reset pin. The lane resets and presetn
are each asserted asynchronously and released through a reset synchronizer in
their own domain, so the top may assert and release them at any time without
timing them against the block's clocks. Because their assertion needs no
clock, the top must drive these pins free of glitches. core_rst_n is sampled
by core_clk and pclk and must stay low for at least 60 ns with both running.
No port accepts a transfer while the logic behind it is in reset.

==============  =========  ======================================================  ============================================
pin             domain     what the reset alone does                               what it leaves
==============  =========  ======================================================  ============================================
laneN_rst_n     laneN_clk  clears lane N's channel counter and tag check and       the lane's write pointer; while any lane is
                           stops its writes: the word already in the input         in reset, and after it until its buffer is
                           register is still written and checked at the next       empty, the deskew discards the words of all
                           lane edge; no later word is written until the reset     four lanes and raises no overflow, and then
                           ends                                                    searches for a line marker
core_rst_n      core_clk   clears every core register, the slot loop, the result   the configuration registers of the pclk
                           unit and the elastic buffer pointers (in the lane       domain, which are sent to the core again
                           domains too); the result stream is idle and APB         when it leaves reset; the template words;
                           accesses that need the core end with PSLVERR            the answer word of the core access handshake
presetn         pclk       returns the APB registers to their defaults, ends a     the request toggles and held words of both
                           transfer in progress, and sends the defaults to the     handshakes, so a configuration or core
                           core once released                                      access in flight completes in the core
==============  =========  ======================================================  ============================================

core_clk must run while core_rst_n is low, and core_rst_n must stay low for at
least 60 ns, so that the pclk domain's synchronizer clears the request toggles
before the core leaves reset. A core access that starts within four pclk
cycles (80 ns) after core_rst_n rises also ends with PSLVERR. A transfer
whose setup phase overlaps presetn, or follows its release within two pclk
cycles, takes up to three wait states. The full rules, with every outcome where
requests meet a reset, are in the specification (Keta-PDR specification,
section Clocks, resets and modes) and the interface description (Keta-PDR
interface, sections APB transfers and Where requests meet).

The specification asks for no order between the resets, since each one alone
has a defined outcome. After power-up the top asserts all six and may release
them in any order, with core_clk running during core_rst_n. The elastic buffer
pointers in a lane domain are released by a reset synchronizer on that lane's
own clock, so a lane whose clock has not started writes nothing until it
does.

In functional operation test_mode and scan_en must be held at 0. In the scan
shift mode the tester holds test_mode and scan_en at 1 and every reset pin at
1 (inactive); test_mode then bypasses the reset synchronizers.

Constraints
-----------

The project's constraints are arranged by mode, ``constraints/func.sdc`` and
``constraints/shift.sdc``, and the sign-off command times both at the slow,
typical and fast corners with 5% early and late derates on cells and nets.

In the functional mode the clocks are those above with the specification's
uncertainties (setup 0.25 ns on core_clk, 0.6 ns on the lane clocks, 0.5 ns on
pclk, hold 0.05 ns on each), and test_mode and scan_en are held at 0 by case
analysis. Each input is driven by a ``sg13g2_buf_4`` and each output loads
20 fF. The port budgets are the specification's:

=======================================  ===========================  ===========================================
ports                                    budget outside the block     counted from
=======================================  ===========================  ===========================================
laneN_data[15:0]                         valid 2.5 to 12.0 ns after   the laneN_clk edge at the pin
                                         the clock edge
slot_strobe, hop_sel[2:0]                output delay 4.2 ns          the mean core_clk arrival at the registers
result_data, result_valid, result_last   output delay 3.8 ns          as above
result_ready                             input delay 3.4 ns           as above
paddr, psel, penable, pwrite, pwdata     input delay 9.0 ns           the mean pclk arrival at the registers
prdata, pready, pslverr                  output delay 9.0 ns          as above
scan_in[N], scan_out[N]                  40% of the period of         the mean arrival of that chain's clock
                                         chain N's clock
scan_en                                  40% of the core_clk period   the mean core_clk arrival
=======================================  ===========================  ===========================================

Except for the lane data, every budget counts from the mean clock arrival of
the block's registers, not from the clock pin. The constraints get that
arrival from a helper of the sign-off command (``at_mean_arrival``), which
names the register nearest the mean as ``-reference_pin`` once the tree is
built. The reset pins and every crossing inside the block carry a 6.0 ns
``set_max_delay -ignore_clock_latency`` bound with no hold check. Each
exception has its written reason in the constraint file.

In the scan shift mode one clock, test_clk of 40.0 ns, is defined on all six
clock pins, test_mode and scan_en are held at 1 and every reset pin at 1 by
case analysis, and every port has 40% of the period (16.0 ns) outside the
block. Chains 0 to 2 are clocked by core_clk, 3 to 6 by lane0_clk to lane3_clk
and 7 by pclk, so each chain shifts on the clock pin of its own domain.

The hand-off files ``sdc/pdr_func.sdc`` and ``sdc/pdr_shift.sdc`` are these
constraints as the timer reads them on the final layout at the slow corner,
written out. Each ``at_mean_arrival`` call is resolved there to its clock and
its reference register, for example ``-clock pclk -reference_pin
u_apb.hop_freq[116]$_DFFE_PP0P_/CLK``, so the files source no helper and stand
alone. They name leaf pins and registers of the final netlist. The top uses
them in two ways:

* For flat timing of the chip with the block's netlist and SPEF, the top takes
  the block's exceptions from ``sdc/pdr_func.sdc`` (the crossing and reset
  bounds) with the block's instance path in front of every pin and cell name.
  Without them the crossings inside the block are timed as ordinary paths and
  fail.
* For timing with the Liberty models, the top meets the models' input setup
  and hold arcs and reads their output arcs. The port budgets above are the
  block's side of the same interface, and the top's paths to and from the
  block must fit in what they leave: for the APB inputs, 9.0 ns after pclk
  reaches the block's registers, which is 0.71 to 0.74 ns after pclk reaches
  the pin at the slow corner (section Clocks).

The exceptions' reasons are in the project's constraint files, not in the
hand-off files.

Timing models
-------------

Each model is written from the libraries of its own corner only.

=======  ===================================  ===================================
model    standard cells                       SRAMs
=======  ===================================  ===================================
slow     ``sg13g2_stdcell_slow_1p08V_125C``   ``*_slow_1p08V_125C``
typ      ``sg13g2_stdcell_typ_1p20V_25C``     ``*_typ_1p20V_25C``
fast     ``sg13g2_stdcell_fast_1p32V_m40C``   ``*_fast_1p32V_m55C``
=======  ===================================  ===================================

The kit has no fast SRAM view at -40 C, so the fast model pairs the cells at
-40 C with the SRAMs at -55 C, as the layout flow does. Each model comes from a
session of its own with one corner loaded. With several corners in one
session, a model generator can give the fast model the slow corner's
clock-to-output times, which hides hold misses at the top.

The session reads the final database and the flow's SPEF, marks the clock tree
as built, reads the functional constraints and propagates every clock. Port
budgets then count from the mean clock arrival of the registers, as in the
flow after the clock tree and in sign-off. Every ``set_driving_cell`` line is
removed from the constraints first, because a model generator can count the
clock port's driving cell into every arc, which would make hold at the top look
better than in flat timing (on the layout built from commit 3f05239 the models
came out the same with and without them; not repeated on a later layout).
Source latency is set to zero. Output loads stay at the constraints' 20 fF,
but the output arcs are tables over load.

Inputs that the logic never reads (``paddr[1:0]``, ``pwdata[31:24]``, and in
release 2.0 ``lane1_data[15]`` to ``lane3_data[15]``) and the static test
inputs ``test_mode`` and ``scan_en`` have no arcs. The reset inputs have setup
(recovery) arcs against the clocks of the registers they reach and no hold
arcs, since the constraints declare no hold relation for them.

Supply and power grid
---------------------

The block has one supply, VDD, and one ground, VSS, for the standard cells and
the SRAMs alike. Its grid is built from these layers:

==========  ===========  ===============================================================
layer       direction    use
==========  ===========  ===============================================================
Metal1      horizontal   followpins on every cell row, 0.44 um
Metal5      horizontal   straps of 2.4 um, each net at a 52.92 um pitch over the core and at
                         16.8 um over each SRAM, where they cross the macros' Metal4 supply
                         pins
TopMetal1   vertical     straps of 2.2 um, each net at a 75.6 um pitch, to the north and
                         south edges
TopMetal2   horizontal   stripes of 2.2 um, each net at a 75.6 um pitch, across the whole
                         width, which are the block's supply pins
==========  ===========  ===============================================================

Nothing of the grid below TopMetal1 enters the keep-out. The abstract's supply
pins are:

* VDD: 17 TopMetal2 stripes, 0 to 1934.4 um long, centred at
  y = 62.74 + 75.6 k um (k = 0 to 16), and 25 TopMetal1 strap ends at each of
  the north and south edges, centred at x = 61.48 + 75.6 k um (k = 0 to 24).
* VSS: 17 TopMetal2 stripes centred at y = 24.94 + 75.6 k um (k = 0 to 16), and
  26 TopMetal1 strap ends at each of the north and south edges, centred at
  x = 23.68 + 75.6 k um (k = 0 to 25).

What the top's grid must connect. The abstract obstructs TopMetal1 and
TopMetal2 over the whole outline, and TopMetal2 is the kit's top metal, so the
top can neither reach the stripes from above nor cross the block with its own
straps. It joins the block at the edges. Its TopMetal2 straps continue the
block's stripes at the west and east edges, at the same y and at least 2.2 um
wide, and its TopMetal1 straps meet the block's TopMetal1 ends at the north
and south edges. The top should join every VDD and VSS stripe, at both ends
where its grid allows.

Static IR drop. The requirements allow 2% of the supply per rail, counted over
the whole path from the chip's supply to each cell, so the chip's grid and the
block share it. The sign-off command feeds the block over its supply pins on
their highest layer, the whole TopMetal2 stripes, and measured a worst static
drop of 0.10% on VDD (1.04 mV) and 0.09% on VSS (0.94 mV) at the slow corner
(1.08 V) with the workload's activity (the sign-off run on layout L1; 0.091%
and 0.132% in run R1.2). The block is signed off against the whole 2%, not
against a share. It claims 0.15% per rail, above every drop measured on
releases 1.0 to 2.0, which leaves 1.85% (20.0 mV at 1.08 V) for the chip's
grid from its supply pads to the block's TopMetal2 stripes. The block draws
21.48 mW at the slow corner in the workload (the recorded figures of layout
L1, ``runs/signoff.csv``), about 19.9 mA per rail.

The block's drop when it is fed only at the ends of its stripes and straps, as
the top feeds it, was not measured, so the 0.15% holds for the feed that
sign-off assumes. The chip's own sign-off, which sees the whole path, settles
it.

Routing over the block
----------------------

None. The abstract obstructs every layer from Metal1 to TopMetal2 over the
whole outline, the keep-out included (``write_abstract_lef
-bloat_occupied_layers`` obstructs each layer that the block uses, and it uses
all seven). The top routes no signal and no supply across the block and
reaches each signal pin from outside the outline on the pin's own layer. Inside
the block, signals route on Metal2 to Metal5, and the SRAMs block Metal1 to
Metal4.

Antennas
--------

The abstract carries antenna values at the pins, from the routed database. The
figures below are those of the abstract of layout L1 and of ``make
report-pin-antennas`` on it.

* ``ANTENNAGATEAREA`` at each of the 121 inputs that the logic reads: 0.1807 um2
  at the 115 signal inputs (one ``sg13g2_buf_1`` each, the pin buffer), and at
  the six clock pins the gates of their tree roots, 1.4508 um2 (one
  ``sg13g2_buf_16``) at core_clk, lane2_clk, lane3_clk and pclk, 4.3524 um2
  (three) at lane0_clk and 0.7254 um2 (one ``sg13g2_buf_8``) at lane1_clk.
  The 13 unread inputs (section Timing models) have no gate and no value.
  In release 2.1 lane1_data[15] to lane3_data[15] are read through pin
  buffers of their own, so 118 signal inputs carry 0.1807 um2 and 10 unread
  inputs none.
* ``ANTENNADIFFAREA`` at every one of the 80 outputs, 0.7086 um2, the drain of
  the output's pin buffer. No pin carries an antenna diode.
* ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` per layer, and
  ``ANTENNAMAXAREACAR``, the cumulative area ratio that the block's own wiring
  of each pin's net already reaches.

Each gate and diffusion area is given with the layer at which it joins the
pin's net. Of the 80 output buffers, 72 join on Metal2 and 8 on Metal3, so
an output net is tied to the block's driver from the lowest layers on.

How the inputs are protected. Every read signal input drives its pin buffer
alone, whose centre lies within 13.4 um of the pin (scan_in[4] and
scan_in[7]). The block's wire of each such pin is therefore a few
micrometres of Metal2 or Metal3: the largest cumulative ratio at a signal
input is 17.9 (lane3_data[13]), release 1.2's figure too (at
lane1_data[0]), against 197.3 at lane3_data[0] in releases 1.0 and 1.1. The clock pins drive their tree
roots: core_clk the trunk's first buffer 27.4 um away and pclk its root
37.9 um away; the lane clocks reach roots 216.6 to 390.5 um away
(lane3_clk), with ratios up to 57.8 (lane1_clk, on Metal5, with a gate of
0.7254 um2) and 51.8 (lane3_clk). Release 1.2's largest was 31.2, at
lane0_clk. No input is above 57.8, which is below half the kit's limit of
200.

The top's antenna check and repair still use the abstract's values and
layers, which count the block's part of each net. With the block's part this
small, a top-level wire of several hundred micrometres on Metal2 fits under
the limit at a signal input (0.1807 um2 of gate). The sign-off command's
antenna check of the block covered the block's own wiring only, with nothing
connected at the pins.

Memories and test
-----------------

The eight SRAMs (four ``RM_IHPSG13_1P_512x16_c2_bm_bist`` template memories
and four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` accumulators) sit behind wrappers
that tie their test and control pins as follows (Keta-PDR specification,
section Memories):

==================================================  ======================================================
pins                                                tied
==================================================  ======================================================
``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``,      0: the BIST port of every macro is unused and inactive
``*_BIST_WEN``, ``*_BIST_REN``, ``*_BIST_ADDR``,
``*_BIST_DIN``, ``*_BIST_BM``
``A_BM``, ``B_BM`` (bit masks)                      all ones: every write writes the whole word
``A_DLY``, ``B_DLY``                                1
``A_WEN``, ``A_DIN`` of the accumulators            0: port A only reads
``B_REN`` of the accumulators                       0: port B only writes; ``B_DOUT`` is left open
==================================================  ======================================================

No BIST pin reaches the block's ports, so a memory test controller of the chip
cannot reach the macros through their BIST ports. The template memories can be written and read through the
APB window (WIN_ADDR and WIN_DATA, Keta-PDR interface, section Registers). The
accumulator memories have no APB access and are seen only through the result
packets.

Scan covers the block's flip-flops, not the macros. The eight chains
(scan_in[7:0] to scan_out[7:0]) hold 1,808, 1,808, 1,809, 271, 254, 254, 254
and 603 flip-flops, 7,061 in all, and each stays in one clock domain, so no
lockup latch is needed. Chains 0 to 2 are clocked by core_clk, 3 to 6 by
lane0_clk to lane3_clk and 7 by pclk. Release 1.2's and 1.3's chains held
1,803, 1,803, 1,803, 155, 146, 146, 146 and 603 flip-flops, 6,605 in all.
Each chain starts and ends at the pin buffers of its scan_in and scan_out
pins. The 61 spare flip-flops are on no chain. The project's scan shift
simulation of the routed netlist (``make scan-shift``) shifts through all
eight chains of layout L1, 7,061 flip-flops in 3,746 shift cycles. Capture
and test patterns are not part of the delivery.

Caveats
-------

* The Liberty models cover the functional mode only. Scan shift timing at the
  top needs the netlist, the SPEF and ``sdc/pdr_shift.sdc``.
* The model generator leaves out exceptions given with ``-to`` or
  ``-through``. In these constraints all of them end on synchronizer inputs or
  clocks inside the block, so no port arc depends on them.
* The kit has one calibrated set of extraction rules. The three SPEF files
  come from one extraction with it, with capacitance scaled by 1.12 (slow) and
  0.88 (fast) as the sign-off command scales its own; resistance is the same
  at every corner. No corner is extracted with rules of its own.
* Layout L1 holds no antenna diode, as release 1.2's did not, so the Verilog
  netlist and the database hold the same cells (release 1.0 and 1.1 had four,
  which the netlist left out).
* The abstract shows the PLL keep-out as occupied on every layer, and the
  block's TopMetal1 and TopMetal2 straps cross it. A top that places the PLL
  there must allow that overlap, or use an abstract with the keep-out cut out
  on Metal1 to Metal5, which ``make views`` does not write.
