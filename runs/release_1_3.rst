Release 1.3
===========

Release 1.3 fixes design review rows DR-16 and DR-17 (a second line-marker
event from one marker row, and mixed rows after the relock on it, both after
an overflow at a lock beyond the skew rule) as a metal-only ECO on release
1.2's routed database. The RTL, testbench, reference model and layout
scripts of release 1.2 stay as they are. ``make`` rebuilds release 1.2's
database, checks that its DEF is byte for byte that of run R1.2 (SHA-256
08cd71bf...), applies the patches in ``eco/`` to a copy of the sources, and
runs the ECO stage on that database in a flow variant of its own (``eco``).

The change
----------

In the patched deskew an overflow event in the locked state, with no lane in
reset, pops each lane's head word that carries the line marker, as the wait
state's overflow pops its held markers. The search that follows then locks on
the next line. The marker row keeps the one event that its lock raised, and no
mixed row is popped (specification, section Deskew; the failing tests and
their runs are in the run record "DR-16 failing test"). The patched synthesis
has no new register: 27,235 cells against release 1.2's 27,153, and 25,756
without buffers.

The ECO plan (``scripts/eco_plan.py``, ``make eco-plan``) simulates the frozen
routed netlist and the patched synthesis side by side on 16,384 random states
of the 6,605 registers. The next state differs at 32 registers, the binary
and Gray read pointers of the four elastic buffers, which the lane pops
drive. The plan finds the signals that the change needs by their function
over the frozen registers: the locked state, the four overflow events, the
lanes' synchronized reset levels, and for each lane its non-empty flag, its head word's
line-marker bit and its pop. Synthesis made lane 1's pop in inverted form
(``_09046_``), the other three as they are. The new logic is then

* a nand2 and a nor2: locked, an overflow and every lane out of reset;
* for each lane a mux2 that passes the lane's non-empty flag while that
  holds (the mux's other input stays on its tie, low);
* for lanes 0, 2 and 3 an a21o, the old pop OR (line marker AND the mux's
  output), whose output takes every load of the old pop;
* for lane 1 an a21o of the same AND (its OR input stays tied low) and a
  mux2 that passes the inverted pop while the AND is low and a low level
  while it is high, which takes the inverted pop's loads.

After the edits, the edited netlist matches the patched synthesis at every
register on the 16,384 states, and the plan is written only then. A plan
without the nor2 is refused (``make eco-plan-bad``). Each gate takes the
nearest free spare of its kind to the cells that it joins (the drivers of its
inputs and the loads that it takes):

=====================  ======================  =============  =======================
new logic              spare cell              place, um      from its logic, um
=====================  ======================  =============  =======================
overflow AND lanes     spare_g01_nand2_1_0     516.0, 17.0    168.1
locked overflow        spare_g07_nor2_1_0      706.1, 187.1   71.8
lane 0 non-empty       spare_g01_mux2_1_0      512.6, 17.0    87.6
lane 1 non-empty       spare_g07_mux2_1_0      702.7, 187.1   127.3
lane 2 non-empty       spare_g08_mux2_1_0      1082.4, 187.1  143.9
lane 3 non-empty       spare_g03_mux2_1_0      1272.5, 17.0   254.8
lane 0 pop             spare_g07_a21o_1_0      702.5, 190.9   93.0
lane 1 marker pop      spare_g01_a21o_1_0      508.6, 17.0    234.5
lane 1 pop, inverted   spare_g02_mux2_1_0      892.8, 17.0    289.7
lane 2 pop             spare_g02_a21o_1_0      888.7, 17.0    119.6
lane 3 pop             spare_g08_a21o_1_0      1082.6, 190.9  76.4
=====================  ======================  =============  =======================

The ECO stage (``flow/scripts/metal_eco.tcl``) reads release 1.2's final
database, connects the plan's pins, and routes again, incrementally, the 37
nets whose pins changed, with every cell in its place:

* the eleven spare cells' outputs (``eco_*``) and inputs, which are existing
  nets that gain a load: the locked state ``_00834_``, the overflow
  ``_00804_``, every lane out of reset ``_00793_``, the non-empty flags
  ``_00799_``, ``_00841_``, ``_00846_`` and ``_00851_``, the line-marker
  bits ``_00932_``, ``_00880_``, ``_00904_`` and ``_00931_``;
* the four pop nets whose loads moved (``_00942_``, ``_09046_``, ``_07361_``,
  ``_09075_``);
* the eleven tie nets (``tie_lo_*_net``) that the spare inputs left. Each
  keeps its tie cell and its other loads.

The stage's own report (``5_5_metal_eco.rpt``, the flow's extraction) gave::

  func  slow setup_ns   1.307 hold_ns   0.124   (before the change)
  func  slow setup_ns   1.238 hold_ns   0.124   (after the change)
  cells_added 0
  cells_removed 0
  cells_moved 0
  cells_resized 0
  nets_rerouted 37
  router_violations 0
  antenna_violations 0

No hold or slew repair was needed. The picture ``runs/eco_nets.png`` (``make
picture-eco``) shows the 37 nets over the cells around them.

Release runs
------------

Each is ``make signoff`` in a clean clone of the commit, with ``build``
linked to an empty cache folder, beside the locked limits, so the lock check
compared them.

A first attempt, at commit 8eb0b7d, was stopped during its sign-off run: the
recorded figures of the ECO's configuration (``runs/signoff.csv``) were still
release 1.1's, and the ECO's setup slack of +1.160 ns lies more than 2% of
the period from release 1.1's +1.358 ns, so the record check would have
failed. The figures were recorded again from the ECO layout (commit
2151cc6). A second attempt at that commit found its sign-off folder holding
files from the stopped sign-off of the first, and the sign-off command
refused to run (``SIGNOFF ERROR``); the project's own checks of that attempt
all passed on the same layout.

R1.3, commit 2151cc6, 96 minutes (5,731 s). The flow rebuilt release 1.2's
layout byte for byte (DEF SHA-256 08cd71bf...) and applied the ECO (DEF
SHA-256 d078001f..., the same as the ECO layout built before the run). The
sign-off command with the ECO's configuration and ``--release`` ended
with::

  SIGNOFF PASS pdr-eco: 31 passed; not applicable: rebuilt, levels, faults

and every own check passed (``runs/reports/signoff_1_3.txt`` holds the
verdict lines):

* equivalence of the ECO's routed netlist with the patched RTL (EQUIVALENT,
  scan held off);
* the floorplan and scan check on release 1.2's placed layout, and the pin
  buffer, tie and spare rules on the ECO's routed one, where the eleven spare
  cells of the plan's list must drive logic and every other spare drives
  nothing (195 pin buffers, farthest 13.4 um; 43 spare groups);
* clock trees and Gray buses at both corners, and marker-to-strobe;
* the scan shift through all eight chains (6,605 flip-flops, 3,734 shift
  cycles) and the four-state reset runs, on the RTL and the routed netlist;
* the SRAM pin check (504 pins, 0 faults) and the views with their check
  (0 faults, within 7.1 ps of flat timing);
* the skew runs with the slow corner's delays (``skew_sweep``: 49 passes, 49
  packets and 49 strobes as the model; 80 port wires at zero);
* the mask layer report (``runs/reports/mask_layers_1_3.rpt``);
* the deskew bench on the patched deskew, and the runs on release 1.2's RTL,
  which fail as they must (five of the twelve scenarios of the deskew bench,
  and ``test=skew_over`` at its first marker pass in the range);
* every bad-input partner, each rejected as expected.

The sign-off's coverage and mutants ran on the patched RTL: 99.37% of lines
and 99.08% of branches, and 29 of 30 mutants and 19 of 20 in control logic
caught, with the same two survivors as release 1.2 (run record "Coverage and
mutants"). One mutant of the draw fell in the change itself, bit 1 of the new
marker pop held at 0, so that lane 1 keeps its marker word on a locked-state
overflow; the marker passes of ``test=skew_over`` caught it. Release 1.2's
deskew, which undoes the whole change, fails both the deskew bench and the
marker passes.

The frozen figures against their goals (sign-off, frozen check, against
release 1.2's final DEF, keeping base layers, pins, pin order, outline and
clock tree):

===============  =======  =====
figure           R1.3     goal
===============  =======  =====
cells_added      0        0
cells_removed    0        0
cells_moved      0        0
cells_resized    0        0
nets_rerouted    37       <= 37
===============  =======  =====

The mask layers (``make report-mask-layers``, KLayout XOR through the whole
hierarchy): the nine front-end layers, Metal1 with its pin, text and
resistor layers, and everything from TopVia1 up are identical. Via1, Metal2,
Via2, Metal3, Via3, Metal4, Via4 and Metal5 differ, with XOR areas from
1.6 um2 (Via1) to 1,042.5 um2 (Metal5)::

  front-end layers: 9, 9 identical, 0 differ
  metal stack layers: 28, 20 identical, 8 changed (Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing)
  PASS: every front-end layer is identical

The views against release 1.2's are ``runs/reports/views_change_1_3.rpt``:
the abstract files are identical, and 192, 151 and 128 of the 804 arcs moved
at the slow, typical and fast corners, by 12.3 ps at most (core_rst_n's setup
to core_clk at the slow corner).

Against release 1.2
-------------------

R1.2 is release 1.2's run (commit fce172d). Its timing and power figures here
were taken again with the sign-off command's slack and power checks on the
rebuilt release 1.2 layout (the same DEF), and agree with its record.

====================================  ==============================  ==============================
figure                                R1.3                            R1.2
====================================  ==============================  ==============================
setup slack, slow / typ / fast        +1.160 / +3.042 / +3.568 ns     +1.276 / +3.042 / +3.568 ns
hold slack (fast)                     +0.034 ns                       +0.034 ns
shift mode setup, slow                +18.17 ns                       +18.17 ns
worst setup into the deskew, slow     +1.160 ns                       +1.367 ns
worst setup into the read pointers    +1.196 ns (lane 1)              +1.993 ns (lane 0)
hold, deskew / read pointers, fast    +0.172 / +0.174 ns              +0.173 / +0.174 ns
core tree skew / insertion, slow      0.378 / 1.609 ns                0.378 / 1.609 ns
lane trees, worst, slow               0.036 / 0.775 ns                0.036 / 0.775 ns
Gray buses, worst delay / skew        1.750 / 0.505 ns                1.750 / 0.504 ns
marker-to-strobe                      93.25 ns (101.97 metastable)    93.25 ns (101.96 metastable)
power, slow corner, workload          21.61 mW                        21.60 mW
static IR drop, VDD / VSS             0.091% / 0.132%                 0.091% / 0.132%
wire length                           2.0428 m                        2.0370 m
standard cell area                    680,315 um2                     680,315 um2
cells, synthesized / routed           27,235 / 33,408                 27,153 / 33,408
spare cells free                      333 of 344                      344
====================================  ==============================  ==============================

The setup slack
~~~~~~~~~~~~~~~

The worst setup path of R1.3 at the slow corner is the crossing from lane 2's
buffer words into the deskew's search count, which its 6.0 ns bound times
(a set_max_delay of the crossings; specification, section Crossings)::

  0.3617 v u_lane2.g_word[4].word[14]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
  0.6311 ^ _21339_/Y (sg13g2_a22oi_1)
  1.5255 v _21345_/Y (sg13g2_nand4_1)       5 loads, 50.8 fF, slew 0.940 ns
  ...
  4.4999 v u_deskew.search_count[7]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
  1.1604   slack (MET)

The nand4 decodes lane 2's head word's line-marker bit (``_00904_``), which
now also drives the spare a21o of lane 2's pop, 120 um off; the added wire
took 0.207 ns from the same path (+1.367 ns in R1.2). The read pointers of
lane 1 lost 0.85 ns, through its two spare cells 234 and 290 um from their
logic, and keep +1.196 ns. Release 1.2's worst path (the NCO's sine value
into correlator 2's multiplier, +1.276 ns) is unchanged. No margin of the
constraints or the flow was changed, and no path was repaired.

Not run or not covered
----------------------

* The deskew bench runs on the patched RTL only, not on the ECO's netlists,
  since its forced overflow events reach inside the design. The sign-off's
  gate simulations run the twelve bench runs, the marker passes of
  ``test=skew_over`` among them, on the netlists.
* The kit's extra DRC rules ran outside the release run, on a copy of the
  ECO's layout (run record "The kit's extra DRC rules").
