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

This branch carries release 2.2: release 2.1 (release 2.0, the derivative at
EB_DEPTH = 16, with eligible line markers, design review rows DR-23 to DR-27)
with three defects of its RTL mended (rows DR-28 to DR-30). Both changes are
one functional ECO on release 2.0's routed layout: release 2.0's sources stay
as they are, the RTL, model and testbench changes stand as patches in `eco/`,
and `make` rebuilds release 2.0's layout byte for byte before the ECO stage
adds the new logic without moving a release 2.0 cell. It is signed off under
`signoff/pdr16_eco.toml` (configuration `pdr16-eco`).

![added cells of release 2.2](runs/eco_cells.png)

*Release 2.2's added cells (green) over release 2.0's layout: the lane
storage and deskew below the SRAMs, the correlators' drain counters, the
pclk synchronizer and the APB logic (`make picture-eco`, layout of run R2.2).
The whole routed layout of release 2.0 is `runs/layout_routed.png`, its
floorplan `doc/floorplan.png`.*

The specification, the interface description and the review table are in
`doc/`. Run records are in `runs/`; the record of this release is
`runs/release_2_2.rst` (run record "Release 2.2").

## Releases

Release 2.2 is commit 623998a, signed off by run R2.2: `make signoff` from a
clean checkout of that commit ended with `SIGNOFF PASS pdr16-eco: 31 passed;
not applicable: rebuilt, levels, faults` from the sign-off command with
`--release`, and every own check passing (83 minutes, 4,967 s, with the kit's extra DRC rules running beside it). The commits after it
add records, documents, the picture and the views report's release label. What it changes against release 2.1:

* every window ends with a drain count of 11 core cycles from the slot
  timer's close, rows or not, so a window that a deskew search reaches before
  its first row is dropped and counted as cut at its own close, and the next
  window sends its packet (DR-28; release 2.1 dropped that next packet);
* a lane whose reset the core has seen stays clearing until its buffer is
  empty after the reset, and while any lane is clearing the deskew discards
  every lane's head word, so no word written before a lane reset ended is
  held by the search (DR-29; in release 2.1 a short reset could leave a
  buffered marker that the search held, and rows mixed sampling instants);
* core_rst_n enters the pclk domain through a three-flop synchronizer without
  asynchronous assertion, as in the core: the APB registers take the core
  reset as a level at a pclk edge, event pulses are masked while it is seen,
  and the core's answer word has no reset (DR-30; release 2.1's asynchronous
  clears met pclk edges). core_rst_n must now stay low for at least 60 ns,
  and a core access in flight ends within four pclk cycles of its fall;
* the layout: 1,265 cells added (157 flip-flops) and 595 release 2.0 cells
  removed, four of them the flip-flops of the old drain count with their
  scan chain closed over them; none moved or resized.

The specification and interface also answer nine points that they had left
open: the lane reset level that the core follows, the first word counted
after a core reset, the burst number, the header's hop_sel, unused register
and packet bits, the templates through a core reset, the core access time,
and when the noise records take a packet's totals.

The first release run R2.2a (commit b1ceb60) gave SIGNOFF PASS, but two own
checks failed on its layout: the core scan chains held 1812, 1808 and 1822
flip-flops, and the core clock's skew was 0.623 ns against 0.6 ns. The ECO
stage's fixes are in the run record.

Release 2.1 is commit a1a05fd (tag `v2.1`, run R2.1) and release 2.0 is
commit a46a996 (tag `v2.0`, run R2.0); in a checkout of this branch `make
signoff-2.0` runs release 2.0's sign-off under `signoff/pdr16.toml` (not run
for release 2.2, whose run rebuilds release 2.0's layout and checks its DEF
against R2.0's). Release 2.1 is built from its own commit. Releases 1.0 to
1.3 are built at EB_DEPTH = 8 from their own commits, each with `make
signoff` in a clean checkout, as their release runs did: release 1.3 is
commit 2151cc6 (tag `v1.3`, run R1.3, a metal-only ECO on release 1.2's
layout), release 1.2 is fce172d (`v1.2`, run R1.2), release 1.1 is a9bf0d2
(`v1.1`, run R1.1) and release 1.0 is 9a2b26d (`v1.0`, run R1.0). Nothing in
this branch rebuilds them: their sign-off configurations and release 1.3's
metal-only ECO stage are in those commits only. Their figures in
`runs/signoff.csv` (names `pdr` and `pdr-eco`) are records.

The views that chip integration takes are described in the views notes and
the integration notes, and the release note lists the limits and the known
limitations of each release (all in `doc/`).

## Targets and results

Figures come from run R2.2 on release 2.2's layout (commit 623998a) unless a
row names another source: the layout flow's reports, the sign-off command's
whole run with `--release` (the kit's main DRC rules), and the project's own
checks. The R2.1 column is release 2.1's layout (commit a1a05fd, run R2.1).

| target | limit | R2.2 (release 2.2, ECO) | R2.1 (release 2.1, ECO) | from |
|---|---|---|---|---|
| core clock, setup at the slow corner | 8.474 ns, slack >= 0 | +0.605 ns, lane 0's eligible mark of word 2 into lane 3's read pointer under the 6.0 ns bound (typ +2.813, fast +3.547) | +0.956 ns (typ +2.945, fast +3.547) | sign-off |
| hold, both modes, every corner | >= 0 | +0.046 ns (shift mode, fast; func mode +0.073 ns) | +0.053 ns (func mode +0.074 ns) | sign-off |
| shift mode setup (test_clk 40 ns) | slack >= 0 | +16.54 ns | +18.03 ns | sign-off |
| frozen layout: cells moved, resized | none | 0, 0; 1,265 added (goal 1,500), 595 removed (goal 595), 3,248 nets rerouted (goal 3,600) | 0, 0; 909 added, 340 removed, 2,094 rerouted | sign-off, frozen check |
| window cut before its first row (DR-28) | counted at its own close, next packet sent | test=window_cut_early passes on the patched RTL and on the routed netlist with the slow corner's delays; fails on release 2.1's RTL | not tested | bench, `make skew-sdf`, `make eco-bench-2-1` |
| short lane reset (DR-29) | no row mixing sampling instants | test=short_lane_reset and four deskew bench trials pass; fail on release 2.1's RTL | not tested | bench, deskew bench, `make eco-bench-2-1` |
| core reset against pclk (DR-30) | one PREADY, PSLVERR with PRDATA zero or the whole answer, EVENTS kept | test=reset_crossing passes at zero delay and on the routed netlist with the slow corner's delays (core_rst_n swept in 2 ps steps); on release 2.1's routed netlist the reads fail | fails with delays | bench, `make skew-sdf` |
| core tree skew / insertion, slow | 0.6 / 2.7 ns | 0.293 / 1.468 ns (fast 0.125 / 0.642) | 0.293 / 1.467 ns | `make check-clock-trees` |
| lane trees skew / insertion, slow | 0.5 / 2.7 ns | worst 0.048 / 0.825 ns, 292 sinks each | worst 0.048 / 0.824 ns | `make check-clock-trees` |
| Gray bus datapath / bit skew, slow and fast | 6.0 / 2.0 ns | 40 bits, worst 1.337 / 0.256 ns (lane 0 write pointer, slow) | 40 bits, worst 1.344 / 0.272 ns | `make report-gray`, sign-off's parasitics |
| marker-to-strobe latency | 123.35 ns | 92.62 ns (bench 88.82 + static 3.80); worst phase with a metastable first stage 101.73 ns | 92.63 ns | `make report-marker-strobe` |
| row capacity, all lanes at 39.2 MHz | >= 39.0 M rows/s | 39.2, no word dropped | 39.2 | bench `test=capacity` |
| skew absorbed (EB_DEPTH - 6) | 10 words at depth 16 | aligned at 0 to 10.93 words on the RTL and on the routed netlist with the slow corner's delays | the same | bench `test=skew_sweep`, `make skew-sdf` |
| bench time, all runs (DR-27) | at most 34 s in the release run's bench check | 14.2 s (rtl_simulation_s 14.239), the three new tests inside test=window_end and test=resets | 22.7 s | sign-off's bench check |
| die area | at most 2,540,000 um2 | 2,515,340 um2 (release 2.0's outline) | 2,515,340 um2 | sign-off goal |
| standard cell area, spare cells included | no goal | 736,645 um2 | 734,834 um2 | sign-off |
| utilization | 52% at the start | 53.27% routed | 53.20% | sign-off |
| static IR drop | 2% | 0.097% | 0.097% | sign-off |
| cells | about 34,000 placed at depth 16 (specification) | 28,632 synthesized, 35,814 placed | 28,598, 35,713 | sign-off |
| LVS, routing, antennas | clean | clean | clean | sign-off |
| DRC, the kit's main rules | clean | clean | clean | sign-off |
| DRC, the kit's extra rules | clean | every part clean, LU.c and LU.c1 included (70 minutes), on the release layout | every part clean (155 minutes) | sign-off's drc check without `--release`, patience 2 |
| power at the slow corner, workload | none set | 21.75 mW | 21.64 mW | sign-off |
| equivalence, routed netlist against RTL, scan held off | equivalent | equivalent to the patched RTL | equivalent | `make eco-equiv`, sign-off |
| scan shift through every chain of the routed netlist | every bit through | 8 chains (1814, 1814, 1814, 292, 292, 292, 292, 604 flops), 7,214 flops | 8 chains, 7,196 flops | `make scan-shift` |
| coverage, every bench run | 90% of lines and branches | 99.38% of lines, 99.11% of branches | 99.38%, 99.10% | sign-off |
| mutants, every bench run | 85% of all, 70% of control | 30 of 30; 19 of 20 of the control logic, survivor 103 (release 1.x's) | 29 of 30; 18 of 20 | sign-off |
| views against the block | the project's own check | 0 faults; against release 2.0: outline, 214 pins and model pins equal, 817 arcs a corner against 804 (13 new), APB input setup up to +2.14 ns at the slow corner | outline and 214 pins equal to release 2.0's, 816 arcs a corner | `make views`, `make eco-views-change` |

## Closed and open

Signed off: release 2.2 by run R2.2 (commit 623998a), release 2.1 by run R2.1
(commit a1a05fd), release 2.0 by run R2.0 (commit a46a996), and releases
1.3, 1.2, 1.1 and 1.0 by runs R1.3, R1.2, R1.1 and R1.0 on their own
commits. Each run is `make signoff` from a clean checkout, and gave SIGNOFF
PASS from the sign-off command with `--release` with every own check of the
project passing. `signoff/pending` is empty.

RTL: release 2.0's stays frozen in `rtl/` (the lock holds it); releases 2.1
and 2.2 are `eco/rtl.patch`. Release 2.1's patch as released is
`tests/cases/release_2_1/rtl.patch`, which `make eco-bench-2-1` applies to
show the new tests failing on release 2.1's RTL.

Closed for release 2.2: the three defects DR-28 to DR-30, each with a test
that fails on release 2.1 and passes on the patched RTL and the routed
netlist; equivalence of the ECO's routed netlist with the patched RTL; timing
in both modes at all three corners; crossings with the reset entry narrowed
to release 2.2's core reset; structure, electrical limits, placement, grid,
routing, antennas, DRC with the kit's main rules, LVS, power and static IR
drop; the frozen layout; clock trees, Gray buses and marker-to-strobe; the
scan shift through all eight chains and the four-state reset runs; the
floorplan and scan check's rules on the ECO's layout; the views; coverage and
mutants.

Open, and known weaknesses (review table and release note, in `doc/`):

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
* The worst setup slack fell from 0.956 ns to 0.605 ns, on a lane-to-core
  crossing through the new head logic, under the 6.0 ns bound.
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
and for release 2.2 the patched model's checks, the sign-off command's lock,
design and bench checks on `pdr16-eco` (the patched bench, with the three new
tests inside its runs) and the patched deskew bench. CI does not route. On
this machine `.ci/run` took 662 s (11.0 minutes) from a clean clone of commit
b1ceb60, beside a release run; compiling the bench binaries is most of its
time.

`make signoff` signs off release 2.2. It builds release 2.0's layout from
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
test=short_lane_reset and test=reset_crossing (core_rst_n in 2 ps steps) on
the routed netlist with the slow corner's delays, the patched deskew bench,
test=short_lines on release 2.0's RTL and the new tests on release 2.1's
RTL, which must fail (`make eco-bench-unfixed`, `make eco-bench-2-1`); each
own check with its bad-input partner. It
passes only on SIGNOFF PASS and every own check. The kit's extra DRC rules
run with `signoff run signoff/pdr16_eco_latchup.toml --only drc --out
FOLDER` (run record "Release 2.2").

Other targets: `make synth`, `make place`, `make gds` (release 2.0's layout,
synthesis to GDS in about four minutes at the pinned eight layout threads),
`make eco-layout` (release 2.2's layout), `make eco-bench`, `make
eco-bench-deskew`, `make eco-bench-unfixed`, `make eco-bench-2-1`, `make eco-equiv`, `make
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
