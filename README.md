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

This branch carries release 2.3: release 2.2 (release 2.0, the derivative at
EB_DEPTH = 16, with release 2.1's eligible line markers and release 2.2's
mends of design review rows DR-28 to DR-30) with one defect of its RTL mended
(row DR-31). All three changes are one functional ECO on release 2.0's routed
layout: release 2.0's sources stay as they are, the RTL, model and testbench
changes stand as patches in `eco/`, and `make` rebuilds release 2.0's layout
byte for byte before the ECO stage adds the new logic without moving a
release 2.0 cell. It is signed off under `signoff/pdr16_eco.toml`
(configuration `pdr16-eco`).

![added cells of release 2.3](runs/eco_cells.png)

*Release 2.3's added cells (green) over release 2.0's layout: the lane
storage, read sides and deskew below the SRAMs, the correlators' drain
counters, the pclk synchronizer and the APB logic (`make picture-eco`, layout
of run R2.3). The whole routed layout of release 2.0 is
`runs/layout_routed.png`, its floorplan `doc/floorplan.png`.*

The specification, the interface description and the review table are in
`doc/`. Run records are in `runs/`; the record of this release is
`runs/release_2_3.rst` (run record "Release 2.3").

## Releases

Release 2.3 is commit b3ba19c (local tag `v2.3`), signed off by run R2.3:
`make signoff` from a clean checkout of that commit ended with `SIGNOFF PASS
pdr16-eco: 31 passed; not applicable: rebuilt, levels, faults` from the
sign-off command with `--release`, and every own check passing (102 minutes,
6,098 s, with the kit's extra DRC rules and a CI run beside it). Release
2.0's DEF came out byte for byte, and the ECO's DEF equals that of the
development layout RE23-6. The commits after it add records and documents.
What it changes against release 2.2:

* in the deskew search a pop takes the head word with every word behind it up
  to the lane's next line marker below the synchronized write pointer, or up
  to that pointer, in one core cycle, so a lock that lets go markers that
  other lanes held, with a line's words behind them, keeps the
  marker-to-strobe bound of 123.35 ns (DR-31; release 2.2 discarded those
  words one a core cycle, and its strobe came 139 ns after the last lane's
  frame marker in the finding's case, 227 to 287 ns at EB_DEPTH 32);
* the Gray read pointer that crosses to the lane counts the words given back
  and follows the head by one position a core cycle, so it still changes one
  bit at a core edge; no register is added;
* the layout: 1,957 cells of the plan (no flip-flop beyond release 2.2's),
  2,296 added in the sign-off's count with the repair's buffers, and 648
  release 2.0 cells removed; none moved or resized.

The documents also say that a lane reset still writes the word already in
the lane's input register, and which reset pins assert asynchronously.

Release 2.2 is commit 623998a (tag `v2.2`, run R2.2), release 2.1 is commit
a1a05fd (tag `v2.1`, run R2.1) and release 2.0 is commit a46a996 (tag
`v2.0`, run R2.0); in a checkout of this branch `make signoff-2.0` runs
release 2.0's sign-off under `signoff/pdr16.toml` (not run for release 2.3,
whose run rebuilds release 2.0's layout and checks its DEF against R2.0's).
Releases 2.1 and 2.2 are built from their own commits. Releases 1.0 to 1.3
are built at EB_DEPTH = 8 from their own commits, each with `make signoff` in
a clean checkout, as their release runs did: release 1.3 is commit 2151cc6
(tag `v1.3`, run R1.3, a metal-only ECO on release 1.2's layout), release 1.2
is fce172d (`v1.2`, run R1.2), release 1.1 is a9bf0d2 (`v1.1`, run R1.1) and
release 1.0 is 9a2b26d (`v1.0`, run R1.0). Nothing in this branch rebuilds
them: their sign-off configurations and release 1.3's metal-only ECO stage
are in those commits only. Their figures in `runs/signoff.csv` (names `pdr`
and `pdr-eco`) are records.

The views that chip integration takes are described in the views notes and
the integration notes, and the release note lists the limits and the known
limitations of each release (all in `doc/`).

## Targets and results

Figures come from run R2.3 on release 2.3's layout (commit b3ba19c) unless a
row names another source: the layout flow's reports, the sign-off command's
whole run with `--release` (the kit's main DRC rules), and the project's own
checks. The R2.2 column is release 2.2's layout (commit 623998a, run R2.2).

| target | limit | R2.3 (release 2.3, ECO) | R2.2 (release 2.2, ECO) | from |
|---|---|---|---|---|
| core clock, setup at the slow corner | 8.474 ns, slack >= 0 | +0.126 ns, lane 1's synchronized write pointer through the search pop into its head pointer (typ +2.732, fast +3.548); a buffer word's line bit into a head pointer +0.409 ns under the 6.0 ns bound | +0.605 ns (typ +2.813, fast +3.547) | sign-off |
| hold, both modes, every corner | >= 0 | +0.044 ns (shift mode, fast; func mode +0.069 ns) | +0.046 ns (func mode +0.073 ns) | sign-off |
| shift mode setup (test_clk 40 ns) | slack >= 0 | +16.36 ns | +16.54 ns | sign-off |
| frozen layout: cells moved, resized | none | 0, 0; 2,296 added (goal 2,400), 648 removed (goal 648), 4,473 nets rerouted (goal 4,800) | 0, 0; 1,265 added, 595 removed, 3,248 rerouted | sign-off, frozen check |
| marker-to-strobe after held markers are let go (DR-31) | 123.35 ns | test=marker_backlog: 82.4 ns on the patched RTL (81.4 to 88.4 ns over seven clock phases), passes on the routed netlist with the slow corner's delays; 132.3 to 139.2 ns on release 2.2's RTL (seven clock phases); the deskew bench's three backlog trials fail on release 2.2's deskew | not tested | bench, `make skew-sdf`, `make eco-bench-2-2` |
| search pop landing on a marker (DR-31) | lock on the next frame marker | test=marker_skip: 16 locks, the frame markers in all 16 buffer places; passes on release 2.2's RTL too | not tested | bench |
| core tree skew / insertion, slow | 0.6 / 2.7 ns | 0.293 / 1.469 ns (fast 0.125 / 0.642) | 0.293 / 1.468 ns | `make check-clock-trees` |
| lane trees skew / insertion, slow | 0.5 / 2.7 ns | worst 0.059 / 0.824 ns, 292 sinks each | worst 0.048 / 0.825 ns | `make check-clock-trees` |
| Gray bus datapath / bit skew, slow and fast | 6.0 / 2.0 ns | 40 bits, worst 1.364 / 0.269 ns (lane 0 write pointer, slow) | 40 bits, worst 1.337 / 0.256 ns | `make report-gray`, sign-off's parasitics |
| marker-to-strobe latency | 123.35 ns | 92.64 ns (bench 88.82 + static 3.82), over every strobe of test=workload, test=marker_backlog included; worst phase with a metastable first stage 101.75 ns | 92.62 ns | `make report-marker-strobe` |
| row capacity, all lanes at 39.2 MHz | >= 39.0 M rows/s | 39.2, no word dropped | 39.2 | bench `test=capacity` |
| skew absorbed (EB_DEPTH - 6) | 10 words at depth 16 | aligned at 0 to 10.93 words on the RTL and on the routed netlist with the slow corner's delays | the same | bench `test=skew_sweep`, `make skew-sdf` |
| bench time, all runs (DR-27) | at most 34 s in the release run's bench check | 12.3 s (rtl_simulation_s 12.292), the new tests inside test=workload | 14.2 s | sign-off's bench check |
| die area | at most 2,540,000 um2 | 2,515,340 um2 (release 2.0's outline) | 2,515,340 um2 | sign-off goal |
| standard cell area, spare cells included | no goal | 745,399 um2 | 736,645 um2 | sign-off |
| utilization | 52% at the start | 53.63% routed | 53.27% | sign-off |
| static IR drop | 2% | 0.097% | 0.097% | sign-off |
| cells | about 34,000 placed at depth 16 (specification) | 29,555 synthesized, 36,792 placed | 28,632, 35,814 | sign-off |
| LVS, routing, antennas | clean | clean | clean | sign-off |
| DRC, the kit's main rules | clean | clean | clean | sign-off |
| DRC, the kit's extra rules | clean | every part clean, LU.c and LU.c1 included, on release 2.3's layout (82 minutes; run record "Release 2.3") | every part clean, LU.c and LU.c1 included (70 minutes) | sign-off's drc check without `--release`, patience 2 |
| power at the slow corner, workload | none set | 21.82 mW | 21.75 mW | sign-off |
| equivalence, routed netlist against RTL, scan held off | equivalent | equivalent to the patched RTL | equivalent | `make eco-equiv`, sign-off |
| scan shift through every chain of the routed netlist | every bit through | 8 chains (1814, 1814, 1814, 292, 292, 292, 292, 604 flops), 7,214 flops | the same | `make scan-shift` |
| coverage, every bench run | 90% of lines and branches | 99.40% of lines, 99.12% of branches | 99.38%, 99.11% | sign-off |
| mutants, every bench run | 85% of all, 70% of control | 30 of 30; 19 of 20 of the control logic, the survivor release 1.x's (`'!row_stage[1]' stuck at 1` in a template memory's idle-edge term) | 30 of 30; 19 of 20 | sign-off |
| views against the block | the project's own check | 0 faults; against release 2.0: outline, 214 pins and model pins equal, 817 arcs a corner against 804; against release 2.2: the same 817 arcs, psel's setup against pclk +0.72 ns at the slow corner (5.27 ns of the 20 ns period, +2.52 ns against release 2.0) | 817 arcs, paddr[3] setup +2.14 ns against release 2.0 | `make views`, `make eco-views-change`, views of R2.2 |

## Closed and open

Signed off: release 2.3 by run R2.3 (commit b3ba19c), release 2.2 by run
R2.2 (commit 623998a), release 2.1 by run R2.1 (commit a1a05fd), release 2.0
by run R2.0 (commit a46a996), and releases 1.3, 1.2, 1.1 and 1.0 by runs R1.3, R1.2, R1.1 and R1.0 on
their own commits. Each run is `make signoff` from a clean checkout, and gave
SIGNOFF PASS from the sign-off command with `--release` with every own check
of the project passing. `signoff/pending` is empty.

RTL: release 2.0's stays frozen in `rtl/` (the lock holds it); releases 2.1
to 2.3 are `eco/rtl.patch`. Release 2.1's and release 2.2's patches as
released are `tests/cases/release_2_1/rtl.patch` and
`tests/cases/release_2_2/rtl.patch`, which `make eco-bench-2-1` and `make
eco-bench-2-2` apply to show the new tests failing on those releases' RTL.

Closed for release 2.3: the defect DR-31, with test=marker_backlog failing on
release 2.2's RTL and passing on the patched RTL and on the routed netlist,
and the deskew bench's three backlog trials failing on release 2.2's deskew;
test=marker_skip for the search pop's landing places; equivalence of the
ECO's routed netlist with the patched RTL; timing in both modes at all three
corners; crossings; structure, electrical limits, placement, grid, routing,
antennas, DRC with the kit's main rules and, in a run of its own on the
release layout, with its extra rules, LVS, power and static IR drop; the
frozen layout; clock trees, Gray buses and marker-to-strobe, whose figure
covers the finding's case; the scan shift through all eight chains and the
four-state reset runs; the floorplan and scan check's rules on the ECO's
layout; the views; coverage and mutants. The documents say that a lane reset
still writes and checks the word already in the input register, and that the
lane resets and presetn assert asynchronously while core_rst_n is sampled.

Open, and known weaknesses (review table and release note, in `doc/`):

* The lane sees discarded words as given back only through its read pointer
  synchronizer, about two lane cycles later, so a held marker with a nearly
  full buffer behind it can still overflow after the frame-bit rule lets it
  go (a first geometry of test=marker_skip did); the search then starts
  again, as in release 2.2.
* test=marker_skip passes on release 2.2's RTL too: its 9-word backlogs drain
  within the time it allows. It checks where the search pop lands, and
  test=marker_backlog and the deskew bench show the defect.
* The deskew bench models the read side's search pop in its own buffers;
  the read side itself runs in the top-level bench alone. The backlog case at
  EB_DEPTH 32 is in the deskew bench only. There the line-marker event comes
  one core cycle after the last lane's frame marker reaches the core, against
  none in its two backlog trials at depth 16 (the specification's
  Marker-to-strobe latency puts that case at about 109.1 ns at the pin,
  117.6 ns with a metastable first stage); the top-level bench, which runs at
  depth 16, does not measure it at the pins.
* The setup slack at the slow corner fell from 0.605 ns to 0.126 ns, on the
  search pop's path from the write pointer's synchronizer into the head
  pointer; the ECO's repair now aims 0.8 ns beyond the period in its second
  round.
* DR-30's false EVENTS bit was not reproduced on any layout: on release 2.1's
  the two clears of each event synchronizer arrive within 31 ps, a pulse that
  the simulator's inertial delays swallow. It appeared only with 0.3 ns
  added to one clear by hand. The failing reads of DR-30 were reproduced on
  release 2.1's routed netlist; that run (run record "Release 2.2") used
  release 2.1's layout, which this branch does not build.
* An event that the core raises in the last two pclk cycles before
  core_rst_n falls can be lost from EVENTS.
* test=reset_crossing reads CORE_STATUS only; template accesses across a
  swept core reset have the coarser trials of test=resets alone.
  test=short_lane_reset runs at depth 16, depth 32 in the deskew bench only.
* The deskew bench's lanes now write at the lane rate; one busy-slot trial,
  a marker row waiting a second cycle for its slot, was dropped as
  unreachable at these clock rates.
* The routed-netlist runs use the flow's single extraction and the slow
  corner only, with timing checks off, so metastability is not modelled.
* The bench's lane clocks are high for 11.8 to 16.0 ns of their 27.777 ns,
  not half the period; the block uses their rising edges only, apart from the
  word clock gates' latches.
* The DR-26 passes (26- and 27-word lines at 13.15 words of spread) ended in
  a flagged overflow at the phases that the test ran, so they show the
  overflow outcome only.
* The ECO's plan rests on random simulation with its own check on further
  uniform and biased patterns; equivalence of the routed netlist proves it.
* The ECO adds its gates as new cells; the spare cells stand unused.
* The outline check's margin on release 2.0's floorplan is thin on the width
  (-0.31% against 0.5%).
* A marker row that waits for a busy row slot cannot be reached from the
  ports; the deskew bench drives it, outside the sign-off.
* Spare flip-flops have clock, data and reset tied low; using one also needs
  a route to a clock tree net with room under the fanout limit.
* A presetn edge that catches a request in its own setup window may resolve
  either way in the core's synchronizer (review rows R2-6, DR-8).
* Release 1.3's metal-only ECO planner `scripts/eco_plan.py` is written for
  depth 8; the functional ECO's planner `scripts/eco_patch.py` uses its
  netlist simulator.
* Layouts RE23-4 and RE23-5, whose faster search form carried unwritten
  words into the head pointer at gate level, were given up; their form is in
  the RTL patch of commit 5b6179d and nowhere else.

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
and for release 2.3 the patched model's checks, the sign-off command's lock,
design and bench checks on `pdr16-eco` (the patched bench, with the tests of
releases 2.2 and 2.3 inside its runs) and the patched deskew bench. CI does not route. On
this machine `.ci/run` took 613 s (10.2 minutes) from a clean clone of commit
b3ba19c, beside a release run; compiling the bench binaries is most of its
time.

`make signoff` signs off release 2.3. It builds release 2.0's layout from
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
skew sweep, the skew case, test=short_lines, test=window_cut_early,
test=short_lane_reset, test=marker_backlog and test=reset_crossing
(core_rst_n in 2 ps steps) on the routed netlist with the slow corner's
delays, the patched deskew bench, test=short_lines on release 2.0's RTL and
the tests of releases 2.2 and 2.3 on release 2.1's and release 2.2's RTL,
which must fail (`make eco-bench-unfixed`, `make eco-bench-2-1`, `make
eco-bench-2-2`); each own check with its bad-input partner. It
passes only on SIGNOFF PASS and every own check. The kit's extra DRC rules
run with `signoff run signoff/pdr16_eco_latchup.toml --only drc --out
FOLDER` (run record "Release 2.3").

Other targets: `make synth`, `make place`, `make gds` (release 2.0's layout,
synthesis to GDS in about four minutes at the pinned eight layout threads),
`make eco-layout` (release 2.3's layout), `make eco-bench`, `make
eco-bench-deskew`, `make eco-bench-unfixed`, `make eco-bench-2-1`, `make
eco-bench-2-2`, `make eco-equiv`, `make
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
