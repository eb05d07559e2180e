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

This branch carries release 2.0, the derivative at the planned elastic buffer
depth: EB_DEPTH = 16, so the block absorbs EB_DEPTH - 6 = 10 words of lane
skew (plus or minus 5), for panels whose AFE clusters sit farther apart. Its
function is release 1.3's, its ports, clocks, modes and port budgets are
unchanged, and it is a new full layout in its own outline, signed off under
`signoff/pdr16.toml`.

![floorplan of pdr](doc/floorplan.png)

*Floorplan of release 2.0's layout (layout L1, rebuilt byte for byte by the
release run R2.0 at commit a46a996), placed: the eight SRAMs with their
orientation and pin edge, the placed standard cells, the signal pins grouped
by edge and the PLL keep-out, routing left out (`make picture-floorplan`).
The routed layout is `runs/layout_routed.png` (`make picture-routed`).*

The specification, the interface description and the review table are in
`doc/`. Run records are in `runs/`; the record of this release is
`runs/release_2_0.rst` (run record "Release 2.0").

## Releases

Release 2.0 is commit a46a996, tagged `v2.0`, signed off by run R2.0:
`make signoff` from a clean checkout of that commit ended with
`SIGNOFF PASS pdr16: 30 passed; not applicable: frozen, rebuilt, levels, faults` from the sign-off command with `--release` and every own check
passing, in 60 minutes (3,588 s). What it changes against release 1.3:

* EB_DEPTH = 16 in the sources: 4 x 16 x 16 = 1,024 lane-domain flip-flops,
  a 16-word head multiplexer on each read side, 5-bit pointers, so each of
  the eight Gray buses has 5 bits (40 Gray bits);
* release 1.3's change (an overflow in the locked state pops the line-marker
  words at the heads; review rows DR-16, DR-17) stands in the RTL, the model,
  the bench and the cases, not as a patch;
* the outline comes from the synthesized area at 52%, aspect 1.5, keep-out
  left out (core 1914.24 x 1277.64 um, die 1934.4 x 1300.32 um), fixed at the
  RTL freeze after the first routed layout (DR-22);
* pins keep their edges and their order along each edge, and are spaced again
  along the longer edges: the views are not interchangeable with release
  1.x's (integration notes, section Changes in release 2.0);
* spares are counted by kind: each read side, the deskew, the slot timer and
  the APB registers has two free cells of every spare kind within 150 um that
  no other of them counts (DR-21);
* release 1.x's cell-area goal does not bind the derivative (DR-18); the
  die-area ceiling is 2,540,000 um2.

The commits after a46a996 add run records, reports and documents only.

Releases 1.0 to 1.3 are built at EB_DEPTH = 8 from their own tags, each with
`make signoff` in a clean checkout of the tag, as their release runs did:
release 1.3 is `v1.3` (commit 2151cc6, run R1.3, a metal-only ECO on release
1.2's layout), release 1.2 is `v1.2` (fce172d, run R1.2), release 1.1 is
`v1.1` (a9bf0d2, run R1.1) and release 1.0 is `v1.0` (9a2b26d, run R1.0).
Nothing in this branch rebuilds them: their sign-off configurations, the
patches of release 1.3 and its metal-only ECO stage are on their tags only.
Their figures in `runs/signoff.csv` (names `pdr` and `pdr-eco`) are records.

The views that chip integration takes are described in the views notes and
the integration notes, and the release note lists the limits and the known
limitations of each release (all in `doc/`).

## Targets and results

Figures come from run R2.0 on release 2.0's layout (commit a46a996) unless
a row names another source: the layout flow's reports, the sign-off command's
whole run with `--release` (the kit's main DRC rules), and the project's own
checks. The R1.3 column is release 1.3's layout (commit 2151cc6, run R1.3).

| target | limit | R2.0 (release 2.0, EB_DEPTH 16) | R1.3 (release 1.3, EB_DEPTH 8) | from |
|---|---|---|---|---|
| core clock, setup at the slow corner | 8.474 ns, slack >= 0 | +1.286 ns, NCO cosine into correlator 0 (typ +3.067, fast +3.546) | +1.160 ns, lane 2 word into the deskew's search count (typ +3.042, fast +3.568) | sign-off |
| hold, both modes, every corner | >= 0 | +0.049 ns (shift mode, fast; func mode +0.074 ns) | +0.034 ns (fast) | sign-off |
| shift mode setup (test_clk 40 ns) | slack >= 0 | +18.03 ns | +18.17 ns | sign-off |
| lane words through the 16-word head multiplexer into the deskew | 6.0 ns bound | 4.148 ns, 1.498 ns to spare; from the synchronized write pointer 3.216 ns of slack in the core cycle | 1.160 ns to spare (with the derate) | OpenSTA on the routed netlist with the sign-off's slow parasitics, no derate (run record "Release 2.0") |
| core tree skew / insertion, slow | 0.6 / 2.7 ns | 0.293 / 1.466 ns (fast 0.124 / 0.641) | 0.378 / 1.609 ns | `make check-clock-trees` |
| lane trees skew / insertion, slow | 0.5 / 2.7 ns | worst 0.052 / 0.817 ns | worst 0.036 / 0.775 ns | `make check-clock-trees` |
| Gray bus datapath / bit skew, slow and fast | 6.0 / 2.0 ns | 40 bits, worst 1.330 / 0.279 ns (lane 0 write pointer, slow) | 32 bits, worst 1.750 / 0.505 ns | `make report-gray`, sign-off's parasitics |
| marker-to-strobe latency | 123.35 ns | 93.00 ns (bench 89.21 + static 3.80); worst phase with a metastable first stage 101.72 ns; at 0 and 10 words of skew 87.7 and 88.0 ns on the RTL, at most 90.58 ns on the routed netlist | 93.25 ns; 101.97 ns | `make report-marker-strobe`, bench `test=skew_sweep`, `make skew-sdf` |
| row capacity, all lanes at 39.2 MHz | >= 39.0 M rows/s | 39.2, no word dropped | 39.2 | bench `test=capacity` |
| skew absorbed (EB_DEPTH - 6) | 10 words at depth 16 | aligned at 0 to 10.93 words (the decisive 303.55 ns step, latest lane just missing a core edge), 61 passes, on the RTL and on the routed netlist with the slow corner's delays | 2 words at depth 8, 49 passes | bench `test=skew_sweep`, `make skew-sdf` |
| spreads beyond the rule (DR-14, DR-15, DR-16, DR-17) | aligned or flagged, one event a marker row | as the model at every pass: 68 spread passes from 11 to 14.5 words, 36 marker passes, the window cuts | the same at depth 8 | bench `test=skew_over`, `test=window_end`, `make bench-deskew`, `make bench-unfixed` |
| bench time, all runs (DR-19) | about 32 s idle, 40 s allowed | 33.0 s on a shared machine (load 9 to 12), about 31 s at load 5 | 32.5 s (the same bench at depth 8, commit 95bd7a1) | `make bench` (run record "Bench at EB_DEPTH 16") |
| die area | at most 2,540,000 um2 | 2,515,340 um2 (1934.4 x 1300.32 um) | 2,439,413 um2 (limit 2,440,000) | sign-off goal |
| standard cell area, spare cells included | no goal (DR-18) | 722,550 um2 | 680,315 um2 (goal 681,668) | sign-off |
| outline against the one from the area | each side within 0.5% | core 1914.24 x 1277.64 um against 1920.14 x 1280.09 um (-0.31%, -0.19%) | not checked | `make check-floorplan` |
| buffer at each signal pin | one, centre within 50 um of the pin | 195 buffers, farthest 13.4 um | 195, 13.4 um | `make check-floorplan-final` |
| block-side antenna ratio at a signal input without a diode | half the kit's 200 | 57.8 (lane1_clk) | 31.2 (lane0_clk) | `make report-pin-antennas` |
| tie cells | at most 8 pins within 70 um each | 833 cells, largest fanout 8, farthest pin 65.0 um | 738, 66.3 um | `make check-floorplan-final` |
| spare cells | every cell within 200 um of a group; two free cells of every kind within 150 um of each of seven units | 61 groups of 8 (47 over the rows, 14 beside the units), worst 194.5 um; every unit has its two of each kind, worst counted 20.9 um (u_apb) | 43 groups, 11 in use; no rule by kind | `make check-floorplan-final` |
| utilization | 52% at the start | 51.93% at the floorplan, 53.18% routed | 53.08% routed | flow |
| static IR drop, VDD and VSS | 2% | 0.096% VDD, 0.087% VSS | 0.091% VDD, 0.132% VSS | sign-off |
| cells | about 34,000 placed at depth 16 (specification) | 28,273 synthesized, 35,144 routed | 27,235 synthesized, 33,408 routed | sign-off, flow |
| LVS, routing, antennas | clean | clean | clean | sign-off |
| DRC, the kit's main rules | clean | clean | clean | sign-off |
| DRC, the kit's extra rules | clean | every part clean, LU.c and LU.c1 included (207 minutes), on layout L1, which the release run rebuilt byte for byte | every part clean, LU.c and LU.c1 included (191 minutes) | sign-off's drc check without `--release`, patience 2 |
| power at the slow corner, workload | none set | 21.48 mW | 21.61 mW | sign-off |
| equivalence, routed netlist against RTL, scan held off | equivalent | equivalent | equivalent | `make equiv-final`, sign-off |
| scan shift through every chain of the routed netlist | every bit through | 8 chains (1808, 1808, 1809, 271, 254, 254, 254, 603 flops), 7,061 flops, 3,746 shift cycles | 8 chains, 6,605 flops, 3,734 shift cycles | `make scan-shift` |
| coverage, every bench run | 90% of lines and branches | 99.37% of lines, 99.08% of branches | 99.37%, 99.08% | sign-off |
| mutants, every bench run | 85% of all, 70% of control | 29 of 30, 19 of 20 (release 1.x's two survivors) | 29 of 30, 19 of 20 | sign-off |
| views against the block | the project's own check | 0 faults; models within 8.0 ps of flat timing (15 ps allowed); against release 1.3: outline and all 214 pins moved, edges and order kept, 804 arcs a corner with the same ports | 0 faults; 7.1 ps | `make views`, `make views-bad`, `make report-views-change` |

## Closed and open

Signed off: release 2.0 by run R2.0 (commit a46a996, tag `v2.0`), and
releases 1.3, 1.2, 1.1 and 1.0 by runs R1.3, R1.2, R1.1 and R1.0 on their
own tags. Each run is `make signoff` from a clean checkout, and gave SIGNOFF
PASS from the sign-off command with `--release` with every own check of the
project passing. `signoff/pending` is empty.

RTL: frozen for release 2.0 after the first routed layout L1 (commit
70318af); the outline is fixed at L1's.

Closed for release 2.0: every unit and macro at full size at EB_DEPTH = 16;
timing in both modes at all three corners; crossings; equivalence;
structure; electrical limits; placement, grid, routing, antennas, DRC with
the kit's main rules, LVS; power and static IR drop; the die-area goal;
clock trees, Gray buses (40 bits) and marker-to-strobe against their bounds,
at 0 and 10 words of skew too; the scan shift through all eight chains of the
routed netlist and the four-state reset runs; every bench run on the RTL and
on both netlists; coverage and mutants; the views and their check; the skew
sweep to the decisive 303.55 ns step on the RTL and on the routed netlist
with the slow corner's delays (DR-20); the spreads beyond the rule with their
marker passes; the locked-state overflow while one lane's marker is not yet at
its head, and an overflow during a busy row slot from the ports (run record
"Bench at EB_DEPTH 16"); the spare rule by kind (DR-21) and the outline from
the area (DR-22), each seen failing on its bad input; buffers at the pins and
shared tie cells; the early sign-off run and the floorplan and scan check in
CI.

Open, and known weaknesses (review table and release note, in `doc/`):

* A search that starts between the lanes' line markers (after a lane reset,
  a core reset or an overflow) can find a lane that holds an older marker.
  Found by reasoning and not simulated: on lines shorter than the spread plus
  13.22 lane cycles (25 words at the full rule) the lock can hold with the
  lanes one line apart, and neither the marker comparison nor the tag check
  sees it on lines of equal length. At depth 16 a line of the specification's
  shortest 16 words is safe only for spreads under 2.78 lane cycles; at depth
  8 every line of 16 words was safe. The display's lines (512 words) and the
  bench's (64 words) are far longer (specification, section Skew absorbed by
  the elastic buffers).
* The bench's time is close to its budget: 33.0 s on a shared machine, and the
  sign-off's bench check measured 39.5 s beside its coverage run, against the
  40 s that all runs may take together.
* The outline check's margin is thin on the width (-0.31% against 0.5%): the
  floorplan sizes the core without the pin buffers and spare groups that the
  check counts (8,142 um2).
* A marker row that waits for a busy row slot cannot be reached from the
  ports: only rows 1 to 3 after a lock can wait, which would need lines of 1
  to 3 words. The deskew bench drives it, outside the sign-off.
* The spreads beyond the rule, the marker passes and the late-marker case
  run at zero delay only; the marker passes see outcomes at the ports, where
  four of the five overflow timings look alike.
* The release 1.3 metal-only ECO stage is not in this branch. The general
  scripts it used, `scripts/eco_plan.py` (changed registers, spare cells, the
  edited netlist simulated against the new synthesis) and
  `scripts/report_mask_layers.py` (`make report-mask-layers`, two GDS files
  layer by layer), take any layout's files, but neither has been run on
  release 2.0's database; `flow/scripts/metal_eco.tcl` and
  `flow/scripts/picture_eco.tcl` need release 1.3's make stage (tag `v1.3`)
  to be brought back before an ECO on release 2.0.
* Two mutants survive, both without effect at the ports (release 1.x's), and
  four branches are never reached, the correlator's accumulator bypass among
  them.
* The skew runs with annotated delays use the flow's single extraction and
  the slow corner only, with timing checks off; the 80 wires into the output
  ports (0.2 ps) round to zero, and only the wires named in
  `tests/skew_sdf/port_wires.txt` may stay unapplied.
* Spare flip-flops have clock, data and reset tied low; using one also needs
  a route to a clock tree net with room under the fanout limit.
* A presetn edge that catches a request in its own setup window may resolve
  either way in the core's synchronizer (review rows R2-6, DR-8).

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's own checks, the sign-off command's lock, design, bench and
coverage checks on `pdr16`, the layout flow through global placement with its
checks (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies, and the floorplan and scan check with the outline, pin
buffer, tie and spare rules), equivalence of that netlist with the RTL, the
crossing bounds of the constraints, the SRAM pin check, the floorplan check's
small cases and bad inputs (a bad floorplan, a good case at the edges of the
rules, one without buffers, ties and spares, two read sides that share their
spares, spares listed in use that drive nothing, the placement without the
spares of lane 1's read side, and release 1.x's core on the derivative), the
cell report and the spare cell lister on their small cases, the early sign-off
run on the placed DEF, the sign-off command's mutant check, the deskew bench
and the benches on the unfixed deskew, which must fail. CI does not route: the
gate simulations, timing, electrical, power, IR drop, DRC, LVS and the
project's own layout checks run only in `make signoff`. On this machine
`.ci/run` took 1,180 s (19.7 minutes) from a clean clone of commit a46a996, with the release run and the extra DRC running beside it.

`make signoff` signs off release 2.0. It builds the block from synthesis to
GDS, runs the bench for its logs, the sign-off command on `pdr16` with
`--release` (nothing may be open), and the project's own checks on the
routed layout: equivalence of the routed netlist with the RTL, the floorplan
and scan check on the placed and the routed layout with the pin buffer, tie,
spare and outline rules, the cell report, clock trees and Gray buses at both
corners, marker-to-strobe, the scan shift through all eight chains and the
four-state reset runs, the SRAM pin check, the views with their check, the pin
antenna report, the skew sweep and the skew case on the routed netlist with
the slow corner's delays, the deskew bench and the benches on the unfixed
deskew, each own check with its bad-input partner. It passes only on SIGNOFF
PASS and every own check. The sign-off command's release mode leaves the
kit's extra DRC rules out for a block of this size; they run with `signoff
run signoff/pdr16_latchup.toml --only drc --out FOLDER` (run record "Release
2.0").

Other targets: `make synth`, `make place`, `make gds` (synthesis to GDS in
about ten minutes at the pinned eight layout threads), `make views` (GDS,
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
