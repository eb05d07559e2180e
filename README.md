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

*Floorplan of the release layout (commit b042311, run R1.0), placed: the eight SRAMs
with their orientation and pin edge, the placed standard cells, the signal
pins grouped by edge and the PLL keep-out, routing left out
(`make picture-floorplan`). The release layout (commit b042311, run R1.0)
routed is `runs/layout_routed.png` (`make picture-routed`).*

The specification, the interface description and the review table are in
`doc/`. Run records are in `runs/`.

## Targets and results

The layout figures come from runs E1 (commit e3209aa) and E2, `make signoff`
from a clean checkout of commit 7dec713 with the RTL frozen since 968eb61,
which rebuilt the same DEF: the layout flow's own reports, the sign-off
command's whole runs on that layout (both with the kit's extra DRC rules) and
the project's own checks. Rows that name one run come from that run. Coverage
and mutants come from commit 1238040 (`make coverage-passing`, `make
mutants-passing`). The run records in `runs/` give the details.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at the slow corner | 8.474 ns, slack >= 0 | +1.388 ns (typ +2.986, fast +3.665) | sign-off, E1, E2 |
| hold, both modes, every corner | >= 0 | func +0.036 ns, shift +0.036 ns (fast) | sign-off, E1, E2 |
| shift mode setup (test_clk 40 ns) | slack >= 0 | +18.89 ns | sign-off, E1 |
| core tree skew / insertion, slow | 0.6 / 2.7 ns | 0.342 / 1.500 ns (fast 0.180 / 0.696) | `make check-clock-trees`, E2 |
| lane trees skew / insertion, slow | 0.5 / 2.7 ns | worst 0.042 / 0.708 ns | `make check-clock-trees`, E2 |
| Gray bus datapath / bit skew, slow and fast | 6.0 / 2.0 ns | worst 1.361 / 0.285 ns | `make report-gray`, sign-off's parasitics, E1, E2 |
| marker-to-strobe latency | 123.35 ns | 91.8 ns (bench 88.4 + static 3.4) | `make report-marker-strobe`, E1, E2 |
| row capacity, all lanes at 39.2 MHz | >= 39.0 M rows/s | 39.2, no word dropped | bench `test=capacity` |
| skew absorbed (EB_DEPTH - 6) | 2 words at depth 8 | aligned at 0 to 2.93 words, 49 passes | bench `test=skew_sweep` |
| starting utilization | 52% | 51.87% floorplan, 51.56% placed, 53.11% routed | flow, E2 |
| static IR drop, VDD and VSS | 2% | 0.09% each | sign-off, E1, E2 |
| cells | about 31,000 placed | 27,138 synthesized, 32,048 placed, 34,253 routed, EB_DEPTH 8 | flow, E1, E2 |
| LVS, routing, antennas | clean | clean (0 router violations) | sign-off, E1, E2 |
| DRC, the kit's main and extra rules | clean | clean (the extra rules took 2 to 3 hours) | sign-off, E1, E2 |
| power at the slow corner, workload | none set | 21.3 mW | sign-off, E1, E2 |
| equivalence, routed netlist against RTL, scan held off | equivalent | equivalent | `make equiv-final`, E1, E2 |
| coverage, the eleven runs that pass | 90% of lines and branches | 99.36% of lines, 99.06% of branches | `make coverage-passing` |
| mutants, the eleven runs that pass | 85% of all, 70% of control | 29 of 30, 19 of 20 | `make mutants-passing` |


## Closed and open

Signed off: no. The sign-off command's whole run (E1, and again E2 from a
clean checkout) passes every check but the bench, gate simulation, coverage
and mutant items that the listed miss below holds open; they stand in
`signoff/pending` with their figures.

RTL freeze: the RTL is frozen as it stands since commit 968eb61, with
EB_DEPTH = 8 (specification, section RTL freeze), and changed after it only
for design review row R2-6. Later RTL changes need a reason from a report, a
review or a failing test.

Closed: every unit and macro at full size; timing in both modes at all three
corners; crossings; equivalence (layout netlist against synthesis, and against
the RTL); structure; electrical limits; placement, grid, routing, antennas, DRC
(main and extra rules), LVS; power and static IR drop; clock trees, Gray buses
and marker-to-strobe against their bounds; the scan shift simulation through
all eight chains of the routed netlist and the four-state reset run; every
bench run on the RTL and on both netlists; coverage and mutants
measured on the runs that pass; the early sign-off run and the floorplan and
scan check in CI.

Open:

* Beyond the skew rule the outcome is free, aligned rows or a flagged
  overflow and a new search, and from the certain-overflow spread (5.22 lane
  cycles at depth 8) the flag and a new search are required (specification,
  section Skew absorbed by the elastic buffers; review row DR-14). The bench
  run `test=skew_over`, which had expected an overflow at EB_DEPTH - 5 words,
  is now a sweep of that rule and passes on the RTL and on both netlists (run
  record "Skew beyond the rule"). A window cut short by such searches still
  sends a packet, partly made of an earlier burst's words; the overflow flag
  marks it.
* Because the sign-off's coverage, mutant and gate-simulation checks need every
  run to pass, the block's own coverage and mutant checks do not report. The
  same checks of the same command on a configuration that leaves out only that
  run (`make coverage-passing`, `make mutants-passing`, both in CI) give the
  figures above. Two mutants survive; both change nothing at the ports (run
  record "Coverage and mutants"), and four branches are not reached, each with
  its reason there.
* The design's hazards that no test can show are listed in the review table
  (Design review, in `doc/`).


## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's own checks, the sign-off command's lock, design, bench and
coverage checks, the layout flow through global placement with its checks (unconstrained
endpoints, unmatched constraints, illegal macros, unconnected supplies, and the
floorplan and scan check, also shown failing on a bad floorplan), equivalence of
that netlist with the RTL, the crossing bounds of the constraints, the SRAM pin
check (also shown failing on a bad netlist), the early sign-off run on the
placed DEF and the sign-off command's mutant check. CI does not route: the
gate simulations, timing, electrical, power, IR drop, DRC, LVS and the
project's own layout checks run only in `make signoff`.

`make signoff` builds the block from synthesis to GDS, runs the bench, runs
the sign-off command with `--release` (nothing may be open), then the
project's own checks: equivalence of the routed netlist with the RTL, the
floorplan check, clock trees and Gray buses at both corners, marker-to-strobe,
the scan shift through all eight chains and the four-state reset runs on the
routed netlist, the SRAM pin check, the views with their check (`make views`,
`make views-bad`) and the skew runs on the routed netlist with the slow
corner's delays (`make skew-sdf`, `make skew-sdf-bad`). It passes only on
SIGNOFF PASS. It takes about three and a quarter hours, most of it in the
kit's extra DRC rules.

Other targets: `make synth`, `make place`, `make gds` (synthesis to GDS in
about seven minutes), `make views` (GDS, abstract LEF, Liberty at the slow,
typical and fast corners, netlist, SPEF for each corner and the constraints
of both modes, described in the views notes and the integration notes),
`make bench`, `make coverage`, `make mutants`, `make report-gray`,
`make report-marker-strobe`, `make check-clock-trees`, `make scan-shift`,
`make reset-x`, `make skew-sdf`, `make pin-table`, `make picture-floorplan`
and `make picture-routed`. Results go to `build/`,
which may be a link to a cache folder.

Needed tools: the `signoff` command (the project's sign-off), OpenROAD with the
OpenROAD flow scripts and OpenSTA, KLayout, Verilator, Python 3 and the IHP
SG13G2 kit, plus the team's synthesis, layout, simulation and equivalence tools.
Which tool runs each step, and their versions, are listed in the README of
`tools/`.
