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

*Floorplan of release 1.0's layout (commit 9a2b26d, run R1.0), placed, which
release 1.1 keeps cell for cell: the eight SRAMs with their orientation and pin
edge, the placed standard cells, the signal pins grouped by edge and the PLL
keep-out, routing left out (`make picture-floorplan`). Release 1.0's layout
routed is `runs/layout_routed.png` (`make picture-routed`).*

The specification, the interface description and the review table are in
`doc/`. Run records are in `runs/`.

## Releases

Release 1.1 is commit a9bf0d2, tagged `v1.1`, signed off by run R1.1:
`make signoff` from a clean checkout of that commit ended with SIGNOFF PASS
from the sign-off command and every own check passing (run record "Release
1.1"). It fixes review row DR-15: a window in which the deskew searches now
drops its packet whole instead of sending one that mixes two bursts, skips its
burst number and advances a 5-bit cut count in RESULT_STATUS bits 31:27; the
overrun count no longer counts such windows. It is a functional ECO on release
1.0's routed database: the RTL, testbench, model and layout scripts of 1.0
stay as they are, the change stands as patches in `eco/` that `make` applies
to a copy, and the ECO stage adds 29 cells to 1.0's layout without moving,
removing or resizing any. Ports, pins, the outline and the placement of
every 1.0 cell are unchanged, and the timing models' arcs move by 7.7 ps at
most (integration notes, section Changes in release 1.1). `make views` writes
the hand-off views from the ECO's layout.

Release 1.0 is commit 9a2b26d, tagged `v1.0`, signed off by run R1.0 (run
record "Release 1.0"). It is rebuilt from a checkout of `v1.0` with
`make signoff`, as in R1.0. In this checkout `make signoff-1.0` runs the same
steps with release 1.0's own configuration (`signoff/pdr.toml`) on the frozen
layout; that target has not been run as a whole since it took the place of
1.0's `make signoff`. Every `make signoff` of 1.1 rebuilds 1.0's layout first
and stops unless its DEF is byte for byte the one of R1.0 (SHA-256
3981bc6b...), which R1.1 confirmed.

The views that chip integration takes are described in the views notes and
the integration notes, and the release note lists the limits and the known
limitations of each release (all in `doc/`).

## Targets and results

Figures come from run R1.1 on the layout of release 1.1 (commit a9bf0d2)
unless a row names another source: the layout flow's own reports, the
sign-off command's whole run with `--release` (the kit's main DRC rules), and
the project's own checks. The R1.0 column is release 1.0's layout (commit
9a2b26d).

| target | limit | R1.1 (release 1.1) | R1.0 (release 1.0) | from |
|---|---|---|---|---|
| core clock, setup at the slow corner | 8.474 ns, slack >= 0 | +1.358 ns (typ +2.897, fast +3.370) | +1.358 ns (typ +2.897, fast +3.369) | sign-off |
| hold, both modes, every corner | >= 0 | +0.032 ns (fast) | +0.032 ns (fast) | sign-off |
| shift mode setup (test_clk 40 ns) | slack >= 0 | +18.76 ns | +18.76 ns | sign-off |
| core tree skew / insertion, slow | 0.6 / 2.7 ns | 0.428 / 1.554 ns (fast 0.171 / 0.680) | the same | `make check-clock-trees` |
| lane trees skew / insertion, slow | 0.5 / 2.7 ns | worst 0.041 / 0.826 ns | the same | `make check-clock-trees` |
| Gray bus datapath / bit skew, slow and fast | 6.0 / 2.0 ns | worst 1.661 / 0.466 ns (lane 0 write pointer, slow) | the same | `make report-gray`, sign-off's parasitics |
| marker-to-strobe latency | 123.35 ns | 93.4 ns (bench 89.2 + static 4.2); worst phase with a metastable first stage 102.2 ns | the same | `make report-marker-strobe` |
| row capacity, all lanes at 39.2 MHz | >= 39.0 M rows/s | 39.2, no word dropped | 39.2 | bench `test=capacity` |
| skew absorbed (EB_DEPTH - 6) | 2 words at depth 8 | aligned at 0 to 2.93 words, 49 passes, on the RTL and on the routed netlist with the slow corner's delays | the same | bench `test=skew_sweep`, `make skew-sdf` |
| spreads beyond the rule | aligned, or flagged overflow and new search; certain from 5.22 lane cycles | as required at every pass from 3 to 7.25 lane cycles; a window cut by the searches sends no packet | as required; the cut window's packet was sent mixed | bench `test=skew_over` |
| windows cut by a deskew search (DR-15) | no packet, cut count advances | as required at every edge that the bench reaches | not in release 1.0 | bench `test=skew_over`, `test=window_end` |
| die area | at most 2,440,000 um2 | 2,439,413 um2 (1903.68 x 1281.42 um) | the same | sign-off goal |
| ECO: cells added / moved / removed / resized | 29 / 0 / 0 / 0 at most (the ECO's estimate) | 29 / 0 / 0 / 0, 65 nets routed again (goal 70) | not an ECO | sign-off goals |
| utilization | 52% at the start | 53.14% routed | 53.11% routed (51.58% placed) | flow |
| static IR drop, VDD and VSS | 2% | 0.094% VDD, 0.129% VSS | the same | sign-off |
| cells | about 31,000 placed | 27,153 synthesized (patched RTL), 34,097 routed | 27,142 synthesized, 34,068 routed | flow |
| LVS, routing, antennas | clean | clean (0 router violations, 0 antenna faults) | clean | sign-off |
| DRC, the kit's main rules | clean | clean | clean | sign-off |
| DRC, the kit's extra rules | clean | every part clean but latch-up LU.c and LU.c1, which did not finish within the command's 180-minute time-out (run record "The kit's extra DRC rules") | the same | sign-off's drc check without `--release` |
| power at the slow corner, workload | none set | 21.44 mW | 21.41 mW | sign-off |
| equivalence, routed netlist against RTL, scan held off | equivalent | equivalent to the patched RTL | equivalent | `make eco-equiv`, sign-off |
| coverage, every bench run | 90% of lines and branches | 99.37% of lines, 99.08% of branches | 99.37%, 99.07% | sign-off |
| mutants, every bench run | 85% of all, 70% of control | 29 of 30, 19 of 20 (both survivors without effect at the ports) | 29 of 30, 19 of 20 | sign-off |
| views against the block | the project's own check | 0 faults; models within 9.6 ps of flat timing (15 ps allowed); four bad views rejected | the same | `make views`, `make views-bad` |

## Closed and open

Signed off: release 1.1, by run R1.1 (commit a9bf0d2, tag `v1.1`), and
release 1.0, by run R1.0 (commit 9a2b26d, tag `v1.0`). Each run is
`make signoff` from a clean checkout, and gave SIGNOFF PASS from the sign-off
command with `--release` with every own check of the project passing.
`signoff/pending` is empty. A first release 1.1 run, R1.1a (commit ece03e4),
gave SIGNOFF PASS but failed one own check, the skew runs with the slow
corner's delays, whose log name held the patched case folder's path; the
script was mended (run record "Release 1.1").

RTL: release 1.0's RTL is frozen since commit 968eb61 and changed after it
only for design review rows R2-6 and DR-8 (specification, section RTL
freeze). Release 1.1 leaves it as it is and changes a copy by the patch in
`eco/` for row DR-15.

Closed: every unit and macro at full size; timing in both modes at all three
corners; crossings; equivalence; structure; electrical limits; placement,
grid, routing, antennas, DRC with the kit's main rules, LVS; power and static
IR drop; the die area goal and the ECO's goals; clock trees, Gray buses and
marker-to-strobe against their bounds; the scan shift simulation through all
eight chains of the routed netlist and the four-state reset runs; every bench
run on the RTL and on both netlists; coverage and mutants of every run; the
views and their check; the skew runs on the routed netlist with the slow
corner's delays; the early sign-off run and the floorplan and scan check in
CI; DR-15 (release 1.1).

Open, and known weaknesses (review table and release note, in `doc/`):

* The kit's extra DRC rules ran on both layouts without `--release`: every
  part finished clean except the latch-up rules LU.c and LU.c1, which did not
  finish within the sign-off command's 180-minute time-out on a machine
  shared with other runs. They need a run with a larger patience (run record
  "The kit's extra DRC rules"). Before that, the extra rules had passed on
  the layout of RTL freeze (run E2).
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
placed DEF and the sign-off command's mutant check, all on release 1.0's RTL;
then, for release 1.1, the patched model's own checks and the sign-off
command's lock, design and bench checks of the ECO's configuration
(`signoff/pdr_eco.toml`) on the patched RTL and bench. CI does not route: the
gate simulations, timing, electrical, power, IR drop, DRC, LVS and the
project's own layout checks run only in `make signoff`.

`make signoff` signs off release 1.1. It builds release 1.0's block from
synthesis to GDS and stops unless its DEF is R1.0's, applies the patches in
`eco/` to a copy of the sources, synthesizes the patched RTL, runs the ECO
stage on release 1.0's routed database (flow variant `eco`), runs the patched
bench, runs the sign-off command with the ECO's configuration and `--release`
(nothing may be open), then the project's own checks on the ECO's layout:
equivalence of its netlist with the patched RTL, the floorplan check (on the
frozen floorplan and placement), clock trees and Gray buses at both corners,
marker-to-strobe, the scan shift through all eight chains and the four-state
reset runs, the SRAM pin check, the views with their check (`make views`,
`make views-bad`), the skew runs on the routed netlist with the slow corner's
delays (`make skew-sdf`, `make skew-sdf-bad`), and release 1.0's views beside
1.1's with the report of what changed (`make report-views-change`). It passes
only on SIGNOFF PASS. Run R1.1 took 71 minutes. `make signoff-1.0`
does the same for release 1.0 with its own configuration. The sign-off
command's release mode leaves the kit's extra DRC rules out for a block of
this size; they ran separately (run record "The kit's extra DRC rules").

Other targets: `make synth`, `make place`, `make gds` (release 1.0's
layout, synthesis to GDS in about seven minutes), `make eco-src`,
`make eco-synth`, `make eco-layout` (the ECO, about three minutes on release
1.0's layout), `make eco-bench`, `make eco-equiv`, `make views` (GDS, abstract
LEF, Liberty at the slow, typical and fast corners, netlist, SPEF for each
corner and the constraints of both modes, from release 1.1's layout, described
in the views notes and the integration notes), `make report-views-change`,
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
