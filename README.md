# Keta-PDR

Keta-PDR is the digital receive block of an in-cell touch and pen controller in
IHP SG13G2. Four AFE lanes each deliver one 16-bit word per cycle of their own
recovered 36 MHz clock. The block buffers each lane in its own domain, aligns
the lanes on the display line marker and processes one four-lane row every three
cycles of the 118 MHz core clock: display-noise template subtraction with a
dithered leaky update, correlation against the pen frequency and two scan
frequencies, burst magnitudes and noise totals on a 32-bit valid/ready stream,
and a slot timer with a second-order loop that drives the pen-slot strobe and the
hop select. Registers sit on APB3. The block is one flat level, `pdr`, with eight
SRAM macros and EB_DEPTH = 8.

![floorplan of pdr](doc/floorplan.png)

*Floorplan of release 1.2's layout (commit fce172d, run R1.2), placed: the
eight SRAMs with their orientation and pin edge, the placed standard cells,
the signal pins grouped by edge and the PLL keep-out, routing left out
(`make picture-floorplan`). The routed layout is `runs/layout_routed.png`
(`make picture-routed`). Release 1.3 keeps every cell in its place; its 37
rerouted nets are shown in `runs/eco_nets.png` (`make picture-eco`).*

The specification, the interface description and the review table are in
`doc/`. Run records are in `runs/`.

## Releases

Release 1.3 is commit 2151cc6, tagged `v1.3`, signed off by run R1.3:
`make signoff` from a clean checkout of that commit ended with SIGNOFF PASS
from the sign-off command with `--release` and the ECO's configuration, and
every own check passing (run record "Release 1.3"). It fixes review rows DR-16
and DR-17 (a second line-marker event from one marker row, and mixed rows
after the relock, both after an overflow at a lock beyond the skew rule) with
one change in the deskew: an overflow in the locked state pops the line-marker
words at the heads, so the search locks on the next line (specification,
section Deskew). The change is a metal-only ECO on release 1.2's layout:

* `make` rebuilds release 1.2's routed database and stops unless its DEF is
  byte for byte that of run R1.2 (SHA-256 08cd71bf...);
* release 1.2's RTL, testbench and model stay as they are in `rtl/`, `tb/`
  and `model/`; the change, the deskew bench and the new marker passes of
  `test=skew_over` stand as patches in `eco/`, applied to a copy under
  `build/`;
* eleven of release 1.2's spare cells take the new logic and 37 nets are
  routed again; no cell is added, moved, removed or resized (the sign-off's
  frozen check, with goals of 0 and at most 37);
* the layers below Metal1, Metal1 itself and the top metals are identical
  to release 1.2's, so eight masks change, Via1 and Metal2 to Metal5 with
  their vias (`make report-mask-layers`).

The setup slack at the slow corner is +1.160 ns against release 1.2's
+1.276 ns, hold is unchanged at +0.034 ns, and the outline, pins, scan
chains and constraints are release 1.2's. The commits after 2151cc6 add the
run records, reports, pictures and documents only; no source, script or
setting of the flow or the checks changed.

Release 1.2 is commit fce172d (tag `v1.2`, run R1.2), a new full layout of
release 1.1's function with buffers at the pins, shared tie cells and spare
cells. `make signoff-1.2` in this checkout signs off its layout as R1.2 did.
Release 1.1 is commit a9bf0d2 (tag `v1.1`, run R1.1), a functional ECO for
review row DR-15 on release 1.0's layout; release 1.0 is commit 9a2b26d (tag
`v1.0`, run R1.0). Each is rebuilt from a checkout of its own commit with
`make signoff`, as its release run did.

The views that chip integration takes are described in the views notes and
the integration notes, and the release note lists the limits and the known
limitations of each release (all in `doc/`).

## Targets and results

Figures come from run R1.3 on the layout of release 1.3 (commit 2151cc6)
unless a row names another source: the layout flow's own reports, the
sign-off command's whole run with `--release` (the kit's main DRC rules), and
the project's own checks. The R1.2 column is release 1.2's layout (commit
fce172d, run R1.2).

| target | limit | R1.3 (release 1.3) | R1.2 (release 1.2) | from |
|---|---|---|---|---|
| core clock, setup at the slow corner | 8.474 ns, slack >= 0 | +1.160 ns (typ +3.042, fast +3.568) | +1.276 ns (typ +3.042, fast +3.568) | sign-off |
| hold, both modes, every corner | >= 0 | +0.034 ns (fast) | +0.034 ns (fast) | sign-off |
| shift mode setup (test_clk 40 ns) | slack >= 0 | +18.17 ns | +18.17 ns | sign-off |
| metal-only change on release 1.2's layout | no cell added, removed, moved or resized; nets routed again at most the plan's 37 | 0, 0, 0, 0; 37 nets; 11 spare cells in use | not applicable | sign-off's frozen check and goals |
| layers below Metal1 against release 1.2 | identical | identical; 8 masks change (Via1, Metal2 to Metal5 and their vias) | not applicable | `make report-mask-layers` |
| one line-marker event for each marker row (DR-16), no mixed row (DR-17) | as the specification | deskew bench 12 of 12; `test=skew_over` marker passes 81 of 81 | deskew bench fails 5 of 12; marker passes fail at the first in the range | `make eco-bench-deskew`, bench, `make eco-bench-unfixed` |
| core tree skew / insertion, slow | 0.6 / 2.7 ns | 0.378 / 1.609 ns (fast 0.180 / 0.721) | the same | `make check-clock-trees` |
| lane trees skew / insertion, slow | 0.5 / 2.7 ns | worst 0.036 / 0.775 ns | the same | `make check-clock-trees` |
| Gray bus datapath / bit skew, slow and fast | 6.0 / 2.0 ns | worst 1.750 / 0.505 ns (lane 2 and lane 1 write pointers, slow) | worst 1.750 / 0.504 ns | `make report-gray`, sign-off's parasitics |
| marker-to-strobe latency | 123.35 ns | 93.25 ns (bench 89.21 + static 4.04); worst phase with a metastable first stage 101.97 ns | 93.25 ns; 101.96 ns | `make report-marker-strobe` |
| row capacity, all lanes at 39.2 MHz | >= 39.0 M rows/s | 39.2, no word dropped | 39.2 | bench `test=capacity` |
| skew absorbed (EB_DEPTH - 6) | 2 words at depth 8 | aligned at 0 to 2.93 words, 49 passes, on the RTL and on the routed netlist with the slow corner's delays | the same | bench `test=skew_sweep`, `make skew-sdf` |
| spreads beyond the rule, windows cut by a search (DR-15) | aligned or flagged; a cut window sends no packet | as required at every pass and every edge that the bench reaches | the same | bench `test=skew_over`, `test=window_end` |
| die area | at most 2,440,000 um2 | 2,439,413 um2 (1903.68 x 1281.42 um) | the same | sign-off goal |
| standard cell area, spare cells included | at most 681,668 um2 (release 1.1's) | 680,315 um2 | 680,315 um2 | sign-off goal, `make report-cells` |
| buffer at each signal pin | one, centre within 50 um of the pin | 195 buffers, farthest 13.4 um | the same | `make check-floorplan-final` |
| block-side antenna ratio at a signal input without a diode | half the kit's 200 | 17.9 (lane1_data[0]); 31.2 at a clock pin (lane0_clk) | the same | `make report-pin-antennas` |
| tie cells | at most 8 pins within 70 um each | 738 cells, largest fanout 8, farthest pin 66.3 um | the same | `make check-floorplan-final` |
| spare cells | every cell within 200 um of a group | 43 groups of 8; 11 in use, 333 free | 43 groups of 8, 344 free | `make check-floorplan-final` |
| utilization | 52% at the start | 53.08% routed | 53.08% routed | flow |
| static IR drop, VDD and VSS | 2% | 0.091% VDD, 0.132% VSS | 0.091% VDD, 0.132% VSS | sign-off |
| cells | about 31,000 placed | 27,235 synthesized, 33,408 routed | 27,153 synthesized, 33,408 routed | flow |
| LVS, routing, antennas | clean | clean (0 router violations, 0 antenna faults) | clean | sign-off |
| DRC, the kit's main rules | clean | clean | clean | sign-off |
| DRC, the kit's extra rules | clean | every part clean, LU.c and LU.c1 included, with a patience of 2 (LU.c and LU.c1 ran 191 minutes) | every part clean, LU.c and LU.c1 included, with a patience of 2 (LU.c and LU.c1 ran 186 minutes) | sign-off's drc check without `--release` |
| power at the slow corner, workload | none set | 21.61 mW | 21.60 mW | sign-off |
| equivalence, routed netlist against RTL, scan held off | equivalent | equivalent (the patched RTL) | equivalent | `make eco-equiv`, sign-off |
| coverage, every bench run | 90% of lines and branches | 99.37% of lines, 99.08% of branches, on the patched RTL | 99.37% of lines, 99.08% of branches | sign-off |
| mutants, every bench run | 85% of all, 70% of control | 29 of 30, 19 of 20, on the patched RTL (the same two survivors; a mutant of the fix, lane 1's marker pop held off, caught by the marker passes) | 29 of 30, 19 of 20 (survivors without effect at the ports) | sign-off |
| views against the block | the project's own check | 0 faults; models within 7.1 ps of flat timing (15 ps allowed); abstract identical to release 1.2's, 192 arcs moved at the slow corner by 12.3 ps at most | 0 faults; 7.1 ps | `make views`, `make views-bad`, `make report-views-change` |

## Closed and open

Signed off: release 1.3, by run R1.3 (commit 2151cc6, tag `v1.3`);
release 1.2, by run R1.2 (commit fce172d, tag `v1.2`); release 1.1, by run
R1.1 (commit a9bf0d2, tag `v1.1`); release 1.0, by run R1.0 (commit
9a2b26d, tag `v1.0`). Each run is `make signoff` from a clean checkout, and
gave SIGNOFF PASS from the sign-off command with `--release` with every own
check of the project passing. `signoff/pending` is empty.

RTL: release 1.2's RTL and testbench, as locked, in `rtl/` and `tb/`;
release 1.3's change to them stands as patches in `eco/`.

Closed: every unit and macro at full size; timing in both modes at all three
corners; crossings; equivalence; structure; electrical limits; placement,
grid, routing, antennas, DRC with the kit's main rules, LVS; power and static
IR drop; the kit's extra DRC rules, LU.c and LU.c1 included, on the layouts
of releases 1.1, 1.2 and 1.3 (with a patience of 2, outside the release
runs); the
die area and cell area goals; clock trees, Gray buses and
marker-to-strobe against their bounds; the scan shift simulation through all
eight chains of the routed netlist and the four-state reset runs; every bench
run on the RTL and on both netlists; coverage and mutants of every run; the
views and their check; the skew runs on the routed netlist with the slow
corner's delays; the early sign-off run and the floorplan and scan check in
CI; DR-15; buffers at the pins, shared tie cells and spare cells (release
1.2); DR-16 and DR-17 as a metal-only ECO on the spare cells, with the
frozen figures at their goals and the mask layer report (release 1.3).

Open, and known weaknesses (review table and release note, in `doc/`):

* Release 1.3's setup slack at the slow corner is +1.160 ns, 0.116 ns below
  release 1.2's. The worst path is the crossing from lane 2's buffer words
  into the deskew's search count under its 6.0 ns bound, whose line-marker
  decode now also drives a spare cell 120 um away; lane 1's read pointer
  paths lost 0.85 ns through two spare cells 234 and 290 um from their logic
  (run record "Release 1.3").
* The groups of spare cells nearest the deskew have no free multiplexer left,
  and four of them no free AND-OR; a further change there takes spares from
  groups farther off.
* From the ports, zero-delay simulation brings the overflow only to the first
  lock of a line; a marker row that meets the overflow while it waits for a
  busy row slot is reached by the deskew bench alone, which drives the deskew
  without the rest of the block and runs outside the sign-off (run record
  "DR-16 failing test").
* The cell area goal was met by 1,353 um2. From one release 1.2 layout to the
  next the cell area moved by up to 4,000 um2 with the same limits and
  margins, mostly in repair and clock tree buffers, so the margin is the
  layout's, not the design's (run record "Release 1.2").
* The tie cells' reach is held on the routed layout only: tied flops that
  legalization moves can lie beyond it at placement, and the ECO stage mends
  them (two in release 1.2). CI checks the rule on its small cases, not on
  the design.
* Spare flip-flops have clock, data and reset tied low. Using one also needs
  a route to a clock tree net with room under the fanout limit.
* The skew runs with annotated delays use the flow's single extraction and
  the slow corner only, with timing checks off. The wires into the output
  ports (0.2 ps) round to zero and are not applied, which the check allows;
  a wire of 1 ps into an output port left unapplied fails it (one of the bad
  inputs of `make skew-sdf-bad`).
* The bench reaches the DR-15 edges from the ports only, and does not reach a
  window that is open while the previous packet is still read from its bank;
  its cut-window case assumes that each lock comes before the overflow, as
  zero-delay simulation gives (release note, release 1.1).
* Two mutants survive, both without effect at the ports (drain count of
  DR-1, a slot-2 window access), and four branches are never reached, the
  correlator's accumulator bypass among them (run record "Coverage and
  mutants").
* A presetn edge that catches a request in its own setup window may resolve
  either way in the core's synchronizer; the access is then done or not done.
  Zero-delay simulation cannot show a partial load; a bench assertion checks
  the order of load and request (review rows R2-6, DR-8).

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's own checks, the sign-off command's lock, design, bench and
coverage checks, the layout flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, and the floorplan and scan check with the rules of the pin buffers,
tie cells and spare cells, also shown failing on a bad floorplan, on a good
one at the edges of the rules and on one without those cells), equivalence of
that netlist with the RTL, the crossing bounds of the constraints, the SRAM
pin check (also shown failing on a bad netlist), the cell report and the spare
cell lister on their small cases (each shown refusing a bad input), the early
sign-off run on the placed DEF and the sign-off command's mutant check. For
release 1.3 it adds the patched model's checks, the sign-off command's lock,
design and bench checks with the ECO's configuration (the patched bench), and
the deskew bench on the patched deskew (`make eco-bench-deskew`). CI does not
route: the gate simulations, timing, electrical, power, IR drop, DRC, LVS and
the project's own layout checks run only in `make signoff`. On this machine
`.ci/run` took 17 minutes (1,020 s) from a clean clone of commit 2c71b4e.

`make signoff` signs off release 1.3. It rebuilds release 1.2's layout from
synthesis to GDS and stops unless its DEF is byte for byte that of run R1.2
(`make frozen-layout`), applies the patches in `eco/` to a copy of the sources
under `build/eco/src`, synthesizes the patched RTL, plans the ECO on the spare
cells (`make eco-plan`) and runs the ECO stage (`make eco-layout`). It then
runs the patched bench for its logs, the sign-off command with the ECO's
configuration and `--release` (nothing may be open), and the project's own
checks on the ECO's layout: equivalence of its netlist with the patched RTL,
the floorplan and scan check on release 1.2's placed layout and the pin
buffer, tie and spare rules on the routed one (with the spare cells in use),
the cell report, clock trees and Gray buses at both corners,
marker-to-strobe, the scan shift through all eight chains and the four-state
reset runs, the SRAM pin check, the views with their check, the pin antenna
report, the skew runs on the routed netlist with the slow corner's delays, the
mask layer report against release 1.2's GDS, release 1.2's views and the
report of what changed in them, the deskew bench, and the runs on release
1.2's RTL that must fail, each own check with its bad-input partner. It
passes only on SIGNOFF PASS and every own check. Run R1.3 took 96 minutes.
`make signoff-1.2` signs off release 1.2's layout as run R1.2 did (61
minutes). The sign-off command's release mode leaves the kit's extra DRC
rules out for a block of this size; they run with `signoff run
signoff/pdr_eco_latchup.toml --only drc` on the ECO's layout, or
`signoff/pdr_latchup.toml` on release 1.2's (run record "The kit's extra DRC
rules").

Other targets: `make synth`, `make place`, `make gds` (synthesis to GDS in
about fifteen minutes at the pinned four layout threads), `make views` (GDS,
abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF for
each corner and the constraints of both modes, described in the views notes
and the integration notes), `make report-views-change`, `make report-cells`,
`make check-floorplan-final`, `make bench`, `make coverage`, `make mutants`,
`make report-gray`, `make report-marker-strobe`, `make check-clock-trees`,
`make scan-shift`, `make reset-x`, `make skew-sdf`, `make pin-table`,
`make picture-floorplan`, `make picture-routed` and `make picture-eco` (the
ECO's rerouted nets, `runs/eco_nets.png`); for release 1.3 also `make
eco-src`, `make eco-synth`, `make eco-plan`, `make eco-layout`, `make
eco-equiv`, `make eco-checks`, `make eco-bench-deskew` and `make
eco-bench-unfixed`. `make report-mask-layers`
compares two GDS files layer by layer (`MASK_GDS_OLD`, by default the base
layout, and `MASK_GDS_NEW`, by default the ECO layout) and fails unless every
layer outside the metal stack (Metal1 to TopMetal2 and their vias) is
identical, as a change in the metal layers alone requires.
`scripts/spare_cells.py` lists the nearest free spare cells of a kind to a
point of a DEF. Results go to `build/`, which may be a link to a cache folder.

Needed tools: the `signoff` command (the project's sign-off), OpenROAD with the
OpenROAD flow scripts and OpenSTA, KLayout, Verilator, Python 3 with NumPy and
the IHP SG13G2 kit, plus the team's synthesis, layout, simulation and
equivalence tools. Which tool runs each step, and their versions, are listed
in the README of `tools/`.
