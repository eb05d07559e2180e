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

*Floorplan of the release layout (commit 9a2b26d, run R1.0), placed: the eight SRAMs
with their orientation and pin edge, the placed standard cells, the signal
pins grouped by edge and the PLL keep-out, routing left out
(`make picture-floorplan`). The release layout (commit 9a2b26d, run R1.0)
routed is `runs/layout_routed.png` (`make picture-routed`).*

The specification, the interface description and the review table are in
`doc/`. Run records are in `runs/`.

## Release 1.0

Release 1.0 is commit 9a2b26d, tagged `v1.0`. Its release run, R1.0, is
`make signoff` from a clean checkout of that commit, which ran the sign-off
command with `--release` and ended with SIGNOFF PASS, every own check passing, in 48 minutes
(run record "Release 1.0"). The views that chip integration takes (`make views`) are described in
the views notes and the integration notes, and the release note lists the
limits and the known limitations (all in `doc/`).

## Targets and results

Figures come from run R1.0 unless a row names another source: the layout
flow's own reports, the sign-off command's whole run with `--release` (the
kit's main DRC rules), and the project's own checks, on the layout built from commit 9a2b26d.
The run records in `runs/` give the details; run E2 (commit 7dec713, RTL
freeze) is the run before it.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at the slow corner | 8.474 ns, slack >= 0 | +1.358 ns (typ +2.897, fast +3.369) | sign-off |
| hold, both modes, every corner | >= 0 | func +0.032 ns, shift +0.032 ns (fast) | sign-off |
| shift mode setup (test_clk 40 ns) | slack >= 0 | +18.76 ns | sign-off |
| core tree skew / insertion, slow | 0.6 / 2.7 ns | 0.428 / 1.554 ns (fast 0.171 / 0.680) | `make check-clock-trees` |
| lane trees skew / insertion, slow | 0.5 / 2.7 ns | worst 0.041 / 0.826 ns | `make check-clock-trees` |
| Gray bus datapath / bit skew, slow and fast | 6.0 / 2.0 ns | worst 1.661 / 0.466 ns (lane 0 write pointer, slow) | `make report-gray`, sign-off's parasitics |
| marker-to-strobe latency | 123.35 ns | 93.4 ns (bench 89.2 + static 4.2); worst phase with a metastable first stage 102.2 ns | `make report-marker-strobe` |
| row capacity, all lanes at 39.2 MHz | >= 39.0 M rows/s | 39.2, no word dropped | bench `test=capacity` |
| skew absorbed (EB_DEPTH - 6) | 2 words at depth 8 | aligned at 0 to 2.93 words, 49 passes, on the RTL and on the routed netlist with the slow corner's delays | bench `test=skew_sweep`, `make skew-sdf` |
| spreads beyond the rule | aligned, or flagged overflow and new search; certain from 5.22 lane cycles | as required at every pass from 3 to 7.25 lane cycles | bench `test=skew_over` |
| die area | at most 2,440,000 um2 | 2,439,413 um2 (1903.68 x 1281.42 um, the outline of RTL freeze) | sign-off goal |
| starting utilization | 52% | 51.89% floorplan, 51.58% placed, 53.11% routed | flow |
| static IR drop, VDD and VSS | 2% | 0.094% VDD, 0.129% VSS | sign-off |
| cells | about 31,000 placed | 27,142 synthesized, 32,068 placed, 34,068 routed, EB_DEPTH 8 | flow |
| LVS, routing, antennas | clean | clean (0 router violations, 0 antenna faults) | sign-off |
| DRC, the kit's main and extra rules | clean | main rules clean; the extra rules are not run by a release of over 10,000 cells (clean on E2's layout, not run on this one) | sign-off |
| power at the slow corner, workload | none set | 21.4 mW | sign-off |
| equivalence, routed netlist against RTL, scan held off | equivalent | equivalent | `make equiv-final` |
| coverage, every bench run | 90% of lines and branches | 99.37% of lines, 99.07% of branches | sign-off |
| mutants, every bench run | 85% of all, 70% of control | 29 of 30, 19 of 20 (both survivors without effect at the ports) | sign-off |
| views against the block | the project's own check | 0 faults; models within 9.6 ps of flat timing (15 ps allowed); four bad views rejected | `make views`, `make views-bad` |


## Closed and open

Signed off: yes. Run R1.0, `make signoff` from a clean checkout of commit
9a2b26d (tag `v1.0`), gave SIGNOFF PASS from the sign-off command with
`--release`, and every own check of the project passed. `signoff/pending` is
empty (run record "Release 1.0").

RTL freeze: the RTL is frozen since commit 968eb61, with EB_DEPTH = 8
(specification, section RTL freeze), and changed after it only for design
review rows R2-6 and DR-8: a core access and a configuration set load their
held words one pclk edge before their request moves, so that a presetn edge
near a launch leaves the access done or not done, never partly loaded. Later
RTL changes need a reason from a report, a review or a failing test.

Closed: every unit and macro at full size; timing in both modes at all three
corners; crossings; equivalence; structure; electrical limits; placement,
grid, routing, antennas, DRC (main and extra rules), LVS; power and static IR
drop; the die area goal; clock trees, Gray buses and marker-to-strobe against
their bounds; the scan shift simulation through all eight chains of the
routed netlist and the four-state reset runs; every bench run on the RTL and
on both netlists; coverage and mutants of every run; the views and their
check; the skew runs on the routed netlist with the slow corner's delays; the
early sign-off run and the floorplan and scan check in CI. Beyond the skew
rule the outcome is now specified (review row DR-14): aligned rows or a
flagged overflow and a new search, required from 5.22 lane cycles of spread,
and `test=skew_over`, which had expected an overflow at EB_DEPTH - 5 words,
is a sweep of that rule (run record "Skew beyond the rule").

Open, and known weaknesses (review table, in `doc/`):

* A window cut short by new deskew searches still sends its packet, and the
  channels that its lines did not reach carry an earlier burst's words
  (review row DR-15). The overflow or alignment flag in EVENTS marks it;
  dropping or marking such a packet in the stream needs a decision.
* Two mutants survive, both without effect at the ports (drain count of
  DR-1, a slot-2 window access), and four branches are never reached, the
  correlator's accumulator bypass among them (run record "Coverage and
  mutants").
* A presetn edge that catches a request in its own setup window may resolve
  either way in the core's synchronizer; the access is then done or not done.
  Zero-delay simulation cannot show a partial load; a bench assertion checks
  the order of load and request (review rows R2-6, DR-8).
* The skew runs with annotated delays use the flow's single extraction and
  the slow corner only, with timing checks off; the skew rule's worst-case
  margin rests on the specification's count (16.7 ns there; an earlier count
  gave 1.2 ns) and the Gray bus report.
* Inputs whose buffer lies far from the pin, and one tie cell per tied load:
  see the release note.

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
SIGNOFF PASS. It took 48 minutes in run R1.0; the sign-off command's release
mode leaves the kit's extra DRC rules out for a block of this size (they took
about three hours in run E2, without `--release`).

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
