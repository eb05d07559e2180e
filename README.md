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
(`make picture-routed`).*

The specification, the interface description and the review table are in
`doc/`. Run records are in `runs/`.

## Releases

Release 1.2 is commit fce172d, tagged `v1.2`, signed off by run R1.2:
`make signoff` from a clean checkout of that commit ended with SIGNOFF PASS
from the sign-off command with `--release` and every own check passing (run
record "Release 1.2"). It is a new full layout of release 1.1's function, at
the same outline, pin positions and order, macro placement, clock structure
and constraints. What changed from release 1.1:

* every signal port has one buffer of its own, fixed by its pin (13.4 um at
  most from the pin's centre, against up to 678 um before), so the block's
  wiring of a port ends by the pin;
* tie cells are shared, at most 8 pins within 70 um each: 738 tie cells
  against 1,767;
* 43 groups of eight spare cells, fixed and within 200 um of every standard
  cell, for later changes in the metal layers alone;
* the RTL, testbench, model and cases are release 1.1's, folded into the
  sources (DR-15 is no longer a patch), and `make signoff` builds release
  1.2.

The standard cell area, spare cells included, is 680,315 um2 against release
1.1's 681,668 um2 (a goal of the sign-off configuration). The commits after
fce172d add the run records, reports, pictures and documents only; no
source, script or setting of the flow or the checks changed.

Release 1.1 is commit a9bf0d2 (tag `v1.1`, run R1.1), a functional ECO for
review row DR-15 on release 1.0's layout; release 1.0 is commit 9a2b26d (tag
`v1.0`, run R1.0). Each is rebuilt from a checkout of its own commit with
`make signoff`, as its release run did; this checkout no longer holds
release 1.1's ECO stage or release 1.0's frozen layout check.

The views that chip integration takes are described in the views notes and
the integration notes, and the release note lists the limits and the known
limitations of each release (all in `doc/`).

## Targets and results

Figures come from run R1.2 on the layout of release 1.2 (commit fce172d)
unless a row names another source: the layout flow's own reports, the
sign-off command's whole run with `--release` (the kit's main DRC rules), and
the project's own checks. The R1.1 column is release 1.1's layout (commit
a9bf0d2, run R1.1).

| target | limit | R1.2 (release 1.2) | R1.1 (release 1.1) | from |
|---|---|---|---|---|
| core clock, setup at the slow corner | 8.474 ns, slack >= 0 | +1.276 ns (typ +3.042, fast +3.568) | +1.358 ns (typ +2.897, fast +3.370) | sign-off |
| hold, both modes, every corner | >= 0 | +0.034 ns (fast) | +0.032 ns (fast) | sign-off |
| shift mode setup (test_clk 40 ns) | slack >= 0 | +18.17 ns | +18.76 ns | sign-off |
| core tree skew / insertion, slow | 0.6 / 2.7 ns | 0.378 / 1.609 ns (fast 0.180 / 0.721) | 0.428 / 1.554 ns (fast 0.171 / 0.680) | `make check-clock-trees` |
| lane trees skew / insertion, slow | 0.5 / 2.7 ns | worst 0.036 / 0.775 ns | worst 0.041 / 0.826 ns | `make check-clock-trees` |
| Gray bus datapath / bit skew, slow and fast | 6.0 / 2.0 ns | worst 1.750 / 0.504 ns (lane 2 and lane 1 write pointers, slow) | worst 1.661 / 0.466 ns | `make report-gray`, sign-off's parasitics |
| marker-to-strobe latency | 123.35 ns | 93.2 ns (bench 89.2 + static 4.0); worst phase with a metastable first stage 102.0 ns | 93.4 ns; 102.2 ns | `make report-marker-strobe` |
| row capacity, all lanes at 39.2 MHz | >= 39.0 M rows/s | 39.2, no word dropped | 39.2 | bench `test=capacity` |
| skew absorbed (EB_DEPTH - 6) | 2 words at depth 8 | aligned at 0 to 2.93 words, 49 passes, on the RTL and on the routed netlist with the slow corner's delays | the same | bench `test=skew_sweep`, `make skew-sdf` |
| spreads beyond the rule, windows cut by a search (DR-15) | aligned or flagged; a cut window sends no packet | as required at every pass and every edge that the bench reaches | the same | bench `test=skew_over`, `test=window_end` |
| die area | at most 2,440,000 um2 | 2,439,413 um2 (1903.68 x 1281.42 um) | the same | sign-off goal |
| standard cell area, spare cells included | at most 681,668 um2 (release 1.1's) | 680,315 um2 | 681,668 um2 | sign-off goal, `make report-cells` |
| buffer at each signal pin | one, centre within 50 um of the pin | 195 buffers, farthest 13.4 um | far buffers, up to 678 um (result_valid) | `make check-floorplan-final` |
| block-side antenna ratio at a signal input without a diode | half the kit's 200 | 17.9 (lane1_data[0]); 31.2 at a clock pin (lane0_clk) | 197.3 (lane3_data[0]) | `make report-pin-antennas` |
| tie cells | at most 8 pins within 70 um each | 738 cells, 5,356 um2, largest fanout 8, farthest pin 66.3 um | 1,767 cells, 12,824 um2 | `make check-floorplan-final`, `make report-cells` |
| spare cells | every cell within 200 um of a group | 43 groups of 8, 344 cells, 5,227 um2; farthest cell 194.1 um | none | `make check-floorplan-final` |
| utilization | 52% at the start | 53.08% routed | 53.14% routed | flow |
| static IR drop, VDD and VSS | 2% | 0.091% VDD, 0.132% VSS | 0.094%, 0.129% | sign-off |
| cells | about 31,000 placed | 27,153 synthesized, 33,408 routed | 27,153 synthesized, 34,097 routed | flow |
| LVS, routing, antennas | clean | clean (0 router violations, 0 antenna faults) | clean | sign-off |
| DRC, the kit's main rules | clean | clean | clean | sign-off |
| DRC, the kit's extra rules | clean | every part clean, LU.c and LU.c1 included, with a patience of 2 (LU.c and LU.c1 ran 186 minutes) | every part clean, LU.c and LU.c1 included, with a patience of 2 (LU.c and LU.c1 ran 211 minutes) | sign-off's drc check without `--release` |
| power at the slow corner, workload | none set | 21.60 mW | 21.44 mW | sign-off |
| equivalence, routed netlist against RTL, scan held off | equivalent | equivalent | equivalent | `make equiv-final`, sign-off |
| coverage, every bench run | 90% of lines and branches | 99.37% of lines, 99.08% of branches | the same | sign-off |
| mutants, every bench run | 85% of all, 70% of control | 29 of 30, 19 of 20 (survivors without effect at the ports) | the same | sign-off |
| views against the block | the project's own check | 0 faults; models within 7.1 ps of flat timing (15 ps allowed); four bad views rejected | 0 faults; 9.6 ps | `make views`, `make views-bad` |

## Closed and open

Signed off: release 1.2, by run R1.2 (commit fce172d, tag `v1.2`);
release 1.1, by run R1.1 (commit a9bf0d2, tag `v1.1`); release 1.0, by run
R1.0 (commit 9a2b26d, tag `v1.0`). Each run is `make signoff` from a clean
checkout, and gave SIGNOFF PASS from the sign-off command with `--release`
with every own check of the project passing. `signoff/pending` is empty.
A first release 1.2 run, R1.2a (commit 2c24290), gave SIGNOFF PASS and the
same layout but failed one own check: the skew runs with delays counted the
0.2 ps wires into the output ports as unapplied. That check was mended (run
record "Release 1.2").

RTL: release 1.1's RTL and testbench, as locked; release 1.2 changes neither.

Closed: every unit and macro at full size; timing in both modes at all three
corners; crossings; equivalence; structure; electrical limits; placement,
grid, routing, antennas, DRC with the kit's main rules, LVS; power and static
IR drop; the kit's extra DRC rules, LU.c and LU.c1 included, on the layouts
of releases 1.1 and 1.2 (with a patience of 2, outside the release runs); the
die area and cell area goals; clock trees, Gray buses and
marker-to-strobe against their bounds; the scan shift simulation through all
eight chains of the routed netlist and the four-state reset runs; every bench
run on the RTL and on both netlists; coverage and mutants of every run; the
views and their check; the skew runs on the routed netlist with the slow
corner's delays; the early sign-off run and the floorplan and scan check in
CI; DR-15; buffers at the pins, shared tie cells and spare cells (release
1.2).

Open, and known weaknesses (review table and release note, in `doc/`):

* Release 1.2's setup slack at the slow corner is +1.276 ns, 0.082 ns below
  release 1.1's. The worst path is now the NCO's sine value into correlator
  2's multiplier (synthesized logic, whose slack follows the placement), not
  a template SRAM's read (run record "Release 1.2").
* The cell area goal was met by 1,353 um2. From one release 1.2 layout to the
  next the cell area moved by up to 4,000 um2 with the same limits and
  margins, mostly in repair and clock tree buffers, so the margin is the
  layout's, not the design's (run record "Release 1.2").
* The tie cells' reach is held on the routed layout only: tied flops that
  legalization moves can lie beyond it at placement, and the ECO stage mends
  them (two in release 1.2). CI checks the rule on its small cases, not on
  the design.
* Spare flip-flops have clock, data and reset tied low. Using one also needs
  a route to a clock tree net with room under the fanout limit. No
  metal-only change has been made with the spare cells yet.
* The skew runs with annotated delays use the flow's single extraction and
  the slow corner only, with timing checks off. The wires into the output
  ports (0.2 ps) round to zero and are not applied, which the check now
  allows. That allowance's lower bound has not been shown failing on a bad
  input.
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
sign-off run on the placed DEF and the sign-off command's mutant check. CI
does not route: the gate simulations, timing, electrical, power, IR drop, DRC,
LVS and the project's own layout checks run only in `make signoff`.

`make signoff` signs off release 1.2. It builds the block from synthesis to
GDS, runs the bench for its logs, runs the sign-off command with
`--release` (nothing may be open), then the project's own checks on the
routed layout: equivalence of its netlist with the RTL, the floorplan and
scan check on the placed layout and the pin buffer, tie and spare rules on
the routed one, the cell report, clock trees and Gray buses at both corners,
marker-to-strobe, the scan shift through all eight chains and the four-state
reset runs, the SRAM pin check, the views with their check, the pin antenna
report, and the skew runs on the routed netlist with the slow corner's delays,
each own check with its bad-input partner. With `REPORT_VIEWS_OLD=FOLDER` it
also compares the views with those of FOLDER (`make report-views-change`). It
passes only on SIGNOFF PASS and every own check. Run R1.2 took 61
minutes. The sign-off command's release mode leaves the kit's extra DRC rules
out for a block of this size; they run with `signoff run
signoff/pdr_latchup.toml --only drc` (run record "The kit's extra DRC
rules").

Other targets: `make synth`, `make place`, `make gds` (synthesis to GDS in
about fifteen minutes at the pinned four layout threads), `make views` (GDS,
abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF for
each corner and the constraints of both modes, described in the views notes
and the integration notes), `make report-views-change`, `make report-cells`,
`make check-floorplan-final`, `make bench`, `make coverage`, `make mutants`,
`make report-gray`, `make report-marker-strobe`, `make check-clock-trees`,
`make scan-shift`, `make reset-x`, `make skew-sdf`, `make pin-table`,
`make picture-floorplan` and `make picture-routed`. `make report-mask-layers`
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
