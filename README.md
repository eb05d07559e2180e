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
SRAM macros.

This branch carries release 2.1: release 2.0, the derivative at EB_DEPTH =
16 (10 words of lane skew absorbed, plus or minus 5), with eligible line
markers, so that no search locks the lanes one line apart on short lines
(design review rows DR-23 to DR-27). It is a functional ECO on release 2.0's
routed layout: release 2.0's sources stay as they are, release 2.1's RTL,
model, testbench and case changes stand as patches in `eco/`, and `make`
rebuilds release 2.0's layout byte for byte before the ECO stage adds the new
logic without moving a release 2.0 cell. It is signed off under
`signoff/pdr16_eco.toml` (configuration `pdr16-eco`).

![added cells of release 2.1](runs/eco_cells.png)

*Release 2.1's added cells (green) over release 2.0's layout, in the band of
the lane storage and the deskew below the SRAMs (`make picture-eco`, layout
of run R2.1). The whole routed layout of release 2.0 is
`runs/layout_routed.png`, its floorplan `doc/floorplan.png`.*

The specification, the interface description and the review table are in
`doc/`. Run records are in `runs/`; the record of this release is
`runs/release_2_1.rst` (run record "Release 2.1").

## Releases

Release 2.1 is commit a1a05fd, tagged `v2.1` where tags are kept, signed off
by run R2.1: `make signoff` from a clean checkout of that commit ended with
`SIGNOFF PASS pdr16-eco: 31 passed; not applicable: rebuilt, levels, faults` from the sign-off command with `--release`, and every own check
passing (84 minutes, 5,047 s, with the kit's extra DRC rules running beside it). What it changes against release 2.0:

* each lane counts the words that it receives from its last line marker,
  saturating at L_long = 2 x EB_DEPTH - 5 = 27 words, and marks a line-marker
  word as eligible when a line of at least L_long words (or L_long words since
  a reset) came before it; the mark and the frame bits of lanes 1 to 3 are
  stored in the buffer words, read under the same synchronized write pointer;
* the deskew holds a lane in search and wait only on a marker that is
  eligible or carries the frame marker, held markers agree on the frame bit,
  and a locked marker row whose frame bits differ raises the alignment error
  and no line-marker event;
* on lines of 27 words or more the block behaves as release 2.0, except that
  a search after a reset that ended fewer than 27 words before the next
  marker locks one line later; on shorter lines a search locks on the next
  frame marker (113 to 229 core cycles on 16-word lines in frames of 64
  words), and frames must be at least 27 words;
* lane1_data[15] to lane3_data[15] are read now, through buffers at their
  pins; the views keep release 2.0's outline, pins and pin order, with 12
  more arcs in each timing model (integration notes, section Changes in
  release 2.1);
* the layout: 909 cells added (135 flip-flops on their lanes' chains and
  clock trees), 340 release 2.0 gates removed, none moved or resized.

Release 2.0 is commit a46a996 (tag `v2.0`, run R2.0); in a checkout of this
branch `make signoff-2.0` runs its sign-off under `signoff/pdr16.toml`
(not run for release 2.1, whose run rebuilds release 2.0's layout and checks
its DEF against R2.0's). Releases 1.0 to 1.3 are built at
EB_DEPTH = 8 from their own commits, each with `make signoff` in a clean
checkout, as their release runs did: release 1.3 is commit 2151cc6 (tag
`v1.3`, run R1.3, a metal-only ECO on release 1.2's layout), release 1.2 is
fce172d (`v1.2`, run R1.2), release 1.1 is a9bf0d2 (`v1.1`, run R1.1) and
release 1.0 is 9a2b26d (`v1.0`, run R1.0). Nothing in this branch rebuilds
them: their sign-off configurations and release 1.3's metal-only ECO stage
are in those commits only. Their figures in `runs/signoff.csv` (names `pdr`
and `pdr-eco`) are records.

The views that chip integration takes are described in the views notes and
the integration notes, and the release note lists the limits and the known
limitations of each release (all in `doc/`).

## Targets and results

Figures come from run R2.1 on release 2.1's layout (commit a1a05fd) unless a
row names another source: the layout flow's reports, the sign-off command's
whole run with `--release` (the kit's main DRC rules), and the project's own
checks. The R2.0 column is release 2.0's layout (commit a46a996, run R2.0).

| target | limit | R2.1 (release 2.1, ECO) | R2.0 (release 2.0) | from |
|---|---|---|---|---|
| core clock, setup at the slow corner | 8.474 ns, slack >= 0 | +0.956 ns, lane 2 line-marker bit into the deskew's search count under the 6.0 ns bound; the core's own worst +1.286 ns (typ +2.945, fast +3.547) | +1.286 ns, NCO cosine into correlator 0 (typ +3.067, fast +3.546) | sign-off |
| hold, both modes, every corner | >= 0 | +0.053 ns (shift mode, fast; func mode +0.074 ns) | +0.049 ns (func mode +0.074 ns) | sign-off |
| shift mode setup (test_clk 40 ns) | slack >= 0 | +18.03 ns | +18.03 ns | sign-off |
| frozen layout: cells moved, resized | none | 0, 0; 909 added (goal 1,000), 340 removed (goal 340), 2,094 nets rerouted (goal 2,400) | n/a | sign-off, frozen check |
| short lines (DR-23 to DR-26) | no lock one line apart | test=short_lines passes on the patched RTL, its synthesis and the routed netlist with the slow corner's delays; fails on release 2.0's RTL with mixed rows | found by reasoning, not simulated | bench, `make skew-sdf`, `make eco-bench-unfixed` |
| core tree skew / insertion, slow | 0.6 / 2.7 ns | 0.293 / 1.467 ns (fast 0.124 / 0.642) | 0.293 / 1.466 ns | `make check-clock-trees` |
| lane trees skew / insertion, slow | 0.5 / 2.7 ns | worst 0.048 / 0.824 ns, 292 sinks each | worst 0.052 / 0.817 ns | `make check-clock-trees` |
| Gray bus datapath / bit skew, slow and fast | 6.0 / 2.0 ns | 40 bits, worst 1.344 / 0.272 ns (lane 0 write pointer, slow) | 40 bits, worst 1.330 / 0.279 ns | `make report-gray`, sign-off's parasitics |
| marker-to-strobe latency | 123.35 ns | 92.63 ns (bench 88.82 + static 3.81); worst phase with a metastable first stage 101.73 ns | 93.00 ns | `make report-marker-strobe` |
| row capacity, all lanes at 39.2 MHz | >= 39.0 M rows/s | 39.2, no word dropped | 39.2 | bench `test=capacity` |
| skew absorbed (EB_DEPTH - 6) | 10 words at depth 16 | aligned at 0 to 10.93 words, 61 passes, on the RTL and on the routed netlist with the slow corner's delays | the same | bench `test=skew_sweep`, `make skew-sdf` |
| bench time, all runs (DR-27) | at most 34 s in the release run's bench check | 22.7 s (rtl_simulation_s 22.664) | 39.5 s (40 s allowed then) | sign-off's bench check |
| die area | at most 2,540,000 um2 | 2,515,340 um2 (release 2.0's outline) | 2,515,340 um2 | sign-off goal |
| standard cell area, spare cells included | no goal | 734,834 um2 | 722,550 um2 | sign-off |
| buffer at each signal pin | one, centre within 50 um of the pin | 198 buffers | 195 buffers | `make check-floorplan-eco` |
| tie cells | at most 8 pins within 70 um each | 869 cells, largest fanout 8 | 833 cells | `make check-floorplan-eco`, `make report-cells` |
| spare cells | two free cells of every kind within 150 um of each of seven units | as release 2.0: 61 groups, none used by the ECO | 61 groups | `make check-floorplan-eco` |
| utilization | 52% at the start | 53.20% routed (sign-off) | 53.18% routed (flow) | sign-off, flow |
| static IR drop | 2% | 0.097% | 0.096% | sign-off |
| cells | about 34,000 placed at depth 16 (specification) | 28,598 synthesized, 35,713 routed | 28,273 synthesized, 35,144 routed | sign-off |
| LVS, routing, antennas | clean | clean | clean | sign-off |
| DRC, the kit's main rules | clean | clean | clean | sign-off |
| DRC, the kit's extra rules | clean | every part clean, LU.c and LU.c1 included (155 minutes), on the layout that R2.1 rebuilt byte for byte | every part clean (207 minutes) | sign-off's drc check without `--release`, patience 2 |
| power at the slow corner, workload | none set | 21.64 mW | 21.48 mW | sign-off |
| equivalence, routed netlist against RTL, scan held off | equivalent | equivalent to the patched RTL | equivalent | `make eco-equiv`, sign-off |
| scan shift through every chain of the routed netlist | every bit through | 8 chains (1808, 1808, 1809, 292, 292, 292, 292, 603 flops), 7,196 flops | 7,061 flops | `make scan-shift` |
| coverage, every bench run | 90% of lines and branches | 99.38% of lines, 99.10% of branches | 99.37%, 99.08% | sign-off |
| mutants, every bench run | 85% of all, 70% of control | 29 of 30; 18 of 20 of the control logic, survivors 103 (release 1.x's) and 111 (the deskew's event term); 19 of 20 with pass 10 after the run (commit 15ae9aa) | 29 of 30, 19 of 20 | sign-off |
| views against the block | the project's own check | 0 faults; against release 2.0: outline, 214 pins and model pins equal, 816 arcs a corner against 804 | 0 faults | `make views`, `make views-bad`, `make eco-views-change` |

## Closed and open

Signed off: release 2.1 by run R2.1 (commit a1a05fd), release 2.0 by run R2.0
(commit a46a996), and releases 1.3, 1.2, 1.1 and 1.0 by runs R1.3, R1.2, R1.1
and R1.0 on their own commits. Each run is `make signoff` from a clean
checkout, and gave SIGNOFF PASS from the sign-off command with `--release`
with every own check of the project passing. `signoff/pending` is empty.

RTL: release 2.0's stays frozen in `rtl/` (the lock holds it); release 2.1's
change is `eco/rtl.patch`.

Closed for release 2.1: the short-line fault of release 2.0 (DR-23 to
DR-26), with the new test failing on release 2.0's RTL and passing on the
patched RTL, its synthesis and the ECO's routed netlist; the bench time
(DR-27), saved in the existing runs first; equivalence of the ECO's routed
netlist with the patched RTL; timing in both modes at all three corners;
crossings, structure, electrical limits, placement, grid, routing, antennas,
DRC with the kit's main rules, LVS, power and static IR drop; the frozen
layout (ports, pins, pin order, outline, placement and clock tree of every
release 2.0 cell); clock trees, Gray buses and marker-to-strobe against
their bounds; the scan shift through all eight chains and the four-state
reset runs; the floorplan and scan check's pin buffer, tie and spare rules on
the ECO's layout; the views and their check against release 2.0's; coverage
and mutants.

Open, and known weaknesses (review table and release note, in `doc/`):

* The bench's lane clocks are high for 11.8 to 16.0 ns of their 27.777 ns
  since the bench-time change, not half the period; the block uses their
  rising edges only, apart from the word clock gates' latches.
* The DR-26 passes (26- and 27-word lines at 13.15 words of spread) ended in
  a flagged overflow at the phases that the test ran; no lock one line apart
  that held at that spread was seen, so the pass shows the overflow outcome
  only. The new test compares two template addresses of each lane, and
  L_long at depths 8 and 32 is checked in the model only.
* The ECO's plan rests on random simulation, with its own check on further
  uniform and biased patterns; equivalence of the routed netlist is what
  proves it. The plan's first version passed its own check with six
  release 2.0 nets matched where they differ rarely, and only equivalence
  showed it (run record "Release 2.1").
* The ECO adds its gates as new cells; the spare cells stand unused.
* The outline check's margin on release 2.0's floorplan is thin on the width
  (-0.31% against 0.5%); at release 2.0's outline the patched synthesis gives
  52.4%, and its area alone would give a core 0.45% wider and 0.59% taller.
* A marker row that waits for a busy row slot cannot be reached from the
  ports; the deskew bench drives it, outside the sign-off.
* The spreads beyond the rule, the marker passes and the late-marker case
  run at zero delay only.
* The release run's mutant check left three survivors: release 1.x's two,
  without effect at the ports, and 111, the deskew's event term with the
  locked state stuck true, whose extra line-marker events come only on lines
  shorter than 27 words with the lanes less than a word apart. Pass 10 of
  the new test, added after the release run (commit 15ae9aa), catches 111;
  the release run itself was not made again for it. Pass 10 passed on the RTL
  in the sign-off's bench check, and on the release layout's routed netlist
  with the slow corner's delays (`make skew-sdf` at commit ad86a1a); the
  sign-off's gate simulations have not run it (run record "Bench of release
  2.1", section Mutant 111).
* The skew runs with annotated delays, the new test's among them, use the
  flow's single extraction and the slow corner only, with timing checks off.
* Spare flip-flops have clock, data and reset tied low; using one also needs
  a route to a clock tree net with room under the fanout limit.
* A presetn edge that catches a request in its own setup window may resolve
  either way in the core's synchronizer (review rows R2-6, DR-8).
* Release 1.3's metal-only ECO planner `scripts/eco_plan.py` is written for
  depth 8 and plans release 1.3's change only; release 2.1's planner
  `scripts/eco_patch.py` uses its netlist simulator.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's own checks, the sign-off command's lock, design, bench and
coverage checks on release 2.0's `pdr16`, the layout flow through global
placement with its checks (unconstrained endpoints, unmatched constraints,
illegal macros, unconnected supplies, and the floorplan and scan check with
the outline, pin buffer, tie and spare rules), equivalence of that netlist
with the RTL, the crossing bounds of the constraints, the SRAM pin check, the
floorplan check's small cases and bad inputs, the cell report and the spare
cell lister on their small cases, the early sign-off run on the placed DEF,
the mutant check, the deskew bench and the benches on the unfixed deskew,
and for release 2.1 the patched model's checks, the sign-off command's lock,
design and bench checks on `pdr16-eco` (the patched bench) and the patched
deskew bench. CI does not route. On this machine `.ci/run` took 1,217 s
(20.3 minutes) from a clean clone of commit ad86a1a, with little else
running; the patched bench's sign-off check and deskew bench are what it
adds to release 2.0's 1,180 s, and compiling the bench binaries is most of
its time.

`make signoff` signs off release 2.1. It builds release 2.0's layout from
synthesis to GDS and stops unless its DEF equals run R2.0's, synthesizes the
patched RTL, plans the ECO (`scripts/eco_patch.py`), runs the ECO stage on
release 2.0's routed database (`flow/scripts/functional_eco.tcl`) and the
flow's final stage, runs the patched bench for its logs, the sign-off
command on `pdr16-eco` with `--release` (nothing may be open), and the
project's own checks on the ECO's layout: equivalence of the routed netlist
with the patched RTL, the floorplan and scan check on the routed DEF and on
release 2.0's floorplan, the plan's refusal of a plan without a changed
register, the outline that the patched area would give, clock trees and Gray
buses at both corners, marker-to-strobe, the scan shift through all eight
chains and the four-state reset runs, the SRAM pin check, the views with
their check and against release 2.0's, the pin antenna and cell reports, the
skew sweep, the skew case and the new test on the routed netlist with the
slow corner's delays, the patched deskew bench, and the new test on release
2.0's RTL, which must fail; each own check with its bad-input partner. It
passes only on SIGNOFF PASS and every own check. The kit's extra DRC rules
run with `signoff run signoff/pdr16_eco_latchup.toml --only drc --out
FOLDER` (run record "Release 2.1").

Other targets: `make synth`, `make place`, `make gds` (release 2.0's layout,
synthesis to GDS in about four minutes at the pinned eight layout threads),
`make eco-layout` (release 2.1's layout), `make eco-bench`, `make
eco-bench-deskew`, `make eco-bench-unfixed`, `make eco-equiv`, `make
eco-checks`, `make picture-eco`, `make views` (GDS,
abstract LEF, Liberty at the slow, typical and fast corners, each written in
a session of its own, netlist, SPEF for each corner and the constraints of
both modes), `make report-views-change REPORT_VIEWS_OLD=FOLDER`, `make
report-cells`, `make check-floorplan-final`, `make bench`, `make
bench-deskew`, `make bench-unfixed`, `make coverage`, `make mutants`, `make
report-gray`, `make report-marker-strobe`, `make check-clock-trees`, `make
scan-shift`, `make reset-x`, `make skew-sdf` (`SKEW_SDF_RUNS="test=skew_sweep,sweep=decisive"`
keeps the sweep to its decisive steps), `make pin-table`, `make
picture-floorplan` and `make picture-routed`. `scripts/spare_cells.py` lists
the nearest free spare cells of a kind to a point of a DEF. Results go to
`build/`, which may be a link to a cache folder.

Needed tools: the `signoff` command (the project's sign-off), OpenROAD with the
OpenROAD flow scripts and OpenSTA, KLayout, Verilator, Python 3 with NumPy and
the IHP SG13G2 kit, plus the team's synthesis, layout, simulation and
equivalence tools. Which tool runs each step, and their versions, are listed
in the README of `tools/`.
