Keta-PDR integration
====================

Keta-PDR is delivered to chip integration as one hard block, ``pdr``, of
1903.68 x 1281.42 um in IHP SG13G2. Its ports and their behaviour are given in
the interface description (Keta-PDR interface). The views below are written by
``make views`` into ``build/views/`` from the routed database of the layout flow
(``6_final`` of the ``base`` variant). They carry no sign-off status of their
own: they describe whatever layout the flow last produced.

Views
-----

==========================  ==============================================  ==================================
file                        content                                         made by
==========================  ==============================================  ==================================
``pdr.gds``                 layout, SRAMs and standard cells merged         copy of the flow's final GDS
``pdr.lef``                 abstract: outline, pins, supply pins,           ``write_abstract_lef
                            obstructions                                    -bloat_occupied_layers`` on the
                                                                            final database
``pdr_pins.txt``            every signal pin with its edge, layer and       the same session as the abstract
                            centre, in order along each edge
``pdr_slow.lib``            timing model, slow corner                       ``write_timing_model``, one
                                                                            session a corner
``pdr_typ.lib``             timing model, typical corner                    as above
``pdr_fast.lib``            timing model, fast corner                       as above
``pdr.v``                   final netlist, flat                             copy of the flow's final netlist
``pdr.spef``                parasitics of the final routing                 copy of the flow's extraction
``sdc/pdr_func.sdc``        functional mode constraints                     the project's constraints as timed
                                                                            on the final layout, written out
``sdc/pdr_shift.sdc``       scan shift mode constraints                     as above
==========================  ==============================================  ==================================

``make views`` ends with a check that every view exists and is not empty, that
the abstract and both the slow and fast models have exactly the netlist's
module ports with the netlist's directions, and that every delay arc of the
fast model is shorter than the same arc of the slow model. ``make views-bad``
removes one pin from a copy of the abstract under ``build/views/bad/`` and
fails unless the check rejects it.

Corners
-------

Each model is written from the libraries of its own corner only.

=======  ===================================  ===================================
model    standard cells                       SRAMs
=======  ===================================  ===================================
slow     ``sg13g2_stdcell_slow_1p08V_125C``   ``*_slow_1p08V_125C``
typ      ``sg13g2_stdcell_typ_1p20V_25C``     ``*_typ_1p20V_25C``
fast     ``sg13g2_stdcell_fast_1p32V_m40C``   ``*_fast_1p32V_m55C``
=======  ===================================  ===================================

The kit has no fast SRAM view at -40 C, so the fast model pairs the cells at
-40 C with the SRAMs at -55 C, as the layout flow does.

Timing models
-------------

Each model comes from a session of its own with one corner loaded. With
several corners in one session, the model generator gives the fast model the
slow corner's clock-to-output times, which hides hold misses at the top.

The session reads the final database and the flow's SPEF, marks the clock tree
as built, reads the functional constraints and propagates every clock. Port
budgets then count from the mean clock arrival of the registers, as in the
flow after the clock tree and in sign-off. Every ``set_driving_cell`` line is
removed from the constraints first, because the model generator counts the
clock port's driving cell into every arc, which would make hold at the top look
better than in flat timing. Source latency is set to zero. Output loads stay at
the constraints' 20 fF, but the output arcs are tables over load.

The models hold the clock tree of each clock pin as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, so a top-level tree can balance against them.
At an input transition of 0.1 ns the models written from the current layout
give these insertion delays (early to late, ns):

=============  =============  =============  =============
clock pin      slow           typ            fast
=============  =============  =============  =============
core_clk       1.10 to 1.45   0.72 to 0.95   0.50 to 0.69
lane0_clk      0.55 to 0.59   0.36 to 0.39   0.26 to 0.27
lane1_clk      0.56 to 0.60   0.37 to 0.40   0.26 to 0.28
lane2_clk      0.52 to 0.57   0.34 to 0.38   0.24 to 0.26
lane3_clk      0.53 to 0.58   0.36 to 0.39   0.25 to 0.27
pclk           0.77 to 0.83   0.51 to 0.55   0.36 to 0.38
=============  =============  =============  =============

Inputs that the logic never reads (``lane1_data[15]`` to ``lane3_data[15]``,
``paddr[1:0]``, ``pwdata[31:24]``) and the static test inputs ``test_mode``
and ``scan_en`` have no arcs. The reset inputs have setup (recovery) arcs
against the clocks of the registers they reach and no hold arcs, since the
constraints declare no hold relation for them.

Pin placement
-------------

Signal pins sit on Metal2 on the north and south edges and on Metal3 on the
east and west edges. Positions are pin centres, measured from the block's
south-west corner along the edge. The PLL keep-out covers x = 1743.68 to
1903.68 um and y = 0 to 160 um of the outline. The layout flow blocks it for
cells and for Metal1 to Metal5, and no pin lies in it.

======  =====  ======  ====================  =============================================
group   edge   layer   position (um)         order
======  =====  ======  ====================  =============================================
lane 0  south  Metal2  x 200.16 to 243.36    lane0_rst_n, lane0_clk, lane0_data[0] to [15]
lane 1  south  Metal2  x 623.52 to 666.72    lane1_rst_n, lane1_clk, lane1_data[0] to [15]
lane 2  south  Metal2  x 1046.88 to 1090.08  lane2_rst_n, lane2_clk, lane2_data[0] to [15]
lane 3  south  Metal2  x 1470.24 to 1513.44  lane3_rst_n, lane3_clk, lane3_data[0] to [15]
AFE     south  Metal2  x 1729.44 to 1739.04  slot_strobe, hop_sel[0] to [2]
core    east   Metal3  y 164.64 to 169.68    core_clk, core_rst_n
APB     north  Metal2  x 725.28 to 935.52    pclk, presetn, psel, penable, pwrite, pready,
                                             pslverr, paddr[0] to [11], pwdata[0] to [31],
                                             prdata[0] to [31]
result  north  Metal2  x 937.92 to 1148.16   result_valid, result_last, result_ready,
                                             result_data[0] to [31]
test    west   Metal3  y 561.96 to 605.22    test_mode, scan_en, scan_in[0] to [7],
                                             scan_out[0] to [7]
======  =====  ======  ====================  =============================================

Each order runs west to east on the south and north edges and south to north
on the east and west edges. The lanes are thus placed in order from west to
east, and the AFE outputs lie east of lane 3, just west of the keep-out.
``pdr_pins.txt`` gives every pin's position.

The supply pins VDD and VSS are the block's TopMetal2 stripes, which run east
to west across the whole width, and the ends of its TopMetal1 straps at the
north and south edges. The abstract obstructs every layer from Metal1 to
TopMetal2 over the whole outline, the keep-out included, so the top routes no
signal across the block and joins its grid at the TopMetal2 stripes.

Clocks and modes
----------------

=========  ==========  =============  ============================================
mode       clock       period (ns)    pins
=========  ==========  =============  ============================================
func       core_clk    8.474          core_clk
func       laneN_clk   27.777         lane0_clk to lane3_clk, one clock each
func       pclk        20.0           pclk
shift      test_clk    40.0           all six clock pins
=========  ==========  =============  ============================================

In the functional mode the four lane clocks are frequency-locked to each other
with unknown phase and asynchronous to core_clk and pclk, which are
asynchronous to each other too. Every crossing inside the block is bounded by
the block's own constraints. The functional mode holds ``test_mode`` and
``scan_en`` at 0 by case analysis.

In the scan shift mode the tester holds ``test_mode`` and ``scan_en`` at 1 and
every reset input inactive, and each port has 40% of the test clock period
outside the block. Scan chains 0 to 2 are clocked by core_clk, 3 to 6 by
lane0_clk to lane3_clk and 7 by pclk, so each chain shifts on the clock pin of
its own domain.

The project's constraints place their port delays against the mean clock
arrival of the block's registers, which a helper of the sign-off command
computes once the clock tree is built. The hand-off files are written by the
timer after reading them on the final layout at the slow corner, so every port
delay there already carries that arrival as a number and the files need no
helper. They name leaf pins and registers of the final netlist and are meant
for timing the block's netlist with its SPEF. The exceptions' reasons are in
the project's own constraint files, not in these.

Caveats
-------

* The Liberty models cover the functional mode only. Scan shift timing at the
  top needs the netlist, the SPEF and ``sdc/pdr_shift.sdc``.
* The model generator leaves out exceptions given with ``-to`` or
  ``-through``. In these constraints all of them end on synchronizer inputs or
  clocks inside the block, so no port arc depends on them.
* The SPEF comes from one extraction with the platform's rules and serves all
  three models. The sign-off command extracts its own parasitics, so figures
  from the models can differ from sign-off's.
* The Verilog netlist leaves out the four antenna diodes (``ANTENNA_1`` to
  ``ANTENNA_4``, ``sg13g2_antennanp``) that the final database holds at input
  ports. Reading ``pdr.v`` with ``pdr.spef`` in OpenSTA gives 18 warnings
  about them, and their pin capacitance is not counted. The timing models are
  written from the database, which holds them.
* The abstract shows the PLL keep-out as occupied on every layer, and the
  block's TopMetal1 and TopMetal2 straps cross it. A top that places the PLL
  there must allow that overlap, or use an abstract with the keep-out cut out
  on Metal1 to Metal5, which ``make views`` does not write.
