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

![routed layout](doc/layout.png)

The specification, the interface description and the review table are in
`doc/`. Run records are in `runs/`.

## Targets and results

Figures come from commit e3209aa (run E1, the layout flow's own report, and
the sign-off command's run on that layout) unless the table names another run.
The run records in `runs/` give the details.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at the slow corner | 8.474 ns, slack >= 0 | +1.388 ns (typ +2.986, fast +3.665) | sign-off, E1 |
| hold, both modes, every corner | >= 0 | func +0.036 ns, shift +0.036 ns (fast) | sign-off, E1 |
| shift mode setup (test_clk 40 ns) | slack >= 0 | +18.89 ns | sign-off, E1 |
| core tree skew / insertion, slow | 0.6 / 2.7 ns | 0.384 / 1.635 ns | `make check-clock-trees`, E1 |
| lane trees skew / insertion, slow | 0.5 / 2.7 ns | worst 0.050 / 0.814 ns | `make check-clock-trees`, E1 |
| Gray bus datapath / bit skew, slow and fast | 6.0 / 2.0 ns | worst 1.361 / 0.285 ns | `make report-gray`, sign-off's parasitics, E1 |
| marker-to-strobe latency | 123.35 ns | 91.8 ns (bench 88.4 + static 3.4) | `make report-marker-strobe`, E1 |
| row capacity, all lanes at 39.2 MHz | >= 39.0 M rows/s | 39.2, no word dropped | bench `test=capacity` |
| skew absorbed (EB_DEPTH - 6) | 2 words at depth 8 | aligned at 0 to 2.93 words, 49 passes | bench `test=skew_sweep` |
| starting utilization | 52% | 51.88% floorplan, 51.67% placed, 53.11% routed | flow, E1 |
| static IR drop, VDD and VSS | 2% | 0.09% each | sign-off, E1 |
| cells | about 31,000 placed | 32,478 placed, 34,253 routed, EB_DEPTH 8 | runs P8, E1 |
| LVS, routing, antennas | clean | clean (0 router violations) | sign-off, E1 |
| DRC, the kit's main and extra rules | clean | clean (the extra rules took 2 hours) | sign-off, E1 |
| power at the slow corner, workload | none set | 21.3 mW | sign-off, E1 |
| equivalence, routed netlist against RTL, scan held off | equivalent | equivalent | `make equiv-final`, E1 |


## Closed and open

Signed off: no. The sign-off command's whole run on E1 (26 checks passed,
DRC with the kit's extra rules included) failed only on the bench, gate
simulation, coverage and mutant items that the listed miss below holds open;
they stand in `signoff/pending` with their figures, which the run itself did
not have yet, so its verdict read SIGNOFF FAIL rather than OPEN.

Closed: every unit and macro at full size; timing in both modes at all three
corners; crossings; equivalence (layout netlist against synthesis, and against
the RTL); structure; electrical limits; placement, grid, routing, antennas, DRC
(main and extra rules), LVS;
power and static IR drop; clock trees, Gray buses and marker-to-strobe against
their bounds; the scan shift simulation through all eight chains of the routed
netlist and the four-state reset run; the early sign-off run and the floorplan
and scan check in CI.

Open:

* The bench run `test=skew_over` fails. It expects an overflow at one word
  beyond the skew rule (EB_DEPTH - 5), which the design guarantees only under
  worst-case crossing delays; in zero-delay simulation the first overflow comes
  at EB_DEPTH - 3 words. The run stays in as a listed miss. Because sign-off's
  coverage and mutant analyses and the gate simulations need every run to pass,
  they cannot report for now.
* Coverage has therefore not been measured, and RTL freeze is not declared.
* `make signoff` ran once from a clean checkout, without the DRC extra rules
  (run record "make signoff from a clean checkout"); it reproduced E1's
  figures exactly.
* The design's hazards that no test can show are listed in the review table
  (Design review, in `doc/`).


## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's own checks, the sign-off command's lock, design and bench
checks, the layout flow through global placement with its checks (unconstrained
endpoints, unmatched constraints, illegal macros, unconnected supplies, and the
floorplan and scan check, also shown failing on a bad floorplan), equivalence of
that netlist with the RTL, the crossing bounds of the constraints, the SRAM pin
check (also shown failing on a bad netlist) and the early sign-off run on the
placed DEF.

Other targets: `make synth`, `make place`, `make gds` (synthesis to GDS in about
two minutes), `make views` (GDS, abstract LEF, Liberty at the slow, typical and
fast corners, netlist, SPEF and the constraints of both modes, described in the
integration notes, Keta-PDR integration), `make signoff`, `make bench`,
`make report-gray`, `make report-marker-strobe`, `make check-clock-trees`,
`make scan-shift` and `make reset-x`. Results go to `build/`, which may be a
link to a cache folder.

Needed tools: the `signoff` command (the project's sign-off), OpenROAD with the
OpenROAD flow scripts and OpenSTA, KLayout, Verilator, Python 3 and the IHP
SG13G2 kit, plus the team's synthesis, layout, simulation and equivalence tools.
Which tool runs each step, and their versions, are listed in the README of
`tools/`.
