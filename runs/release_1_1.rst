Release 1.1
===========

Release 1.1 fixes design review row DR-15 (a window cut short by a deskew
search sent a packet that mixed two bursts) as a functional ECO on the routed
database of release 1.0. The RTL, testbench, reference model and layout
scripts of release 1.0 stay as they are; ``make`` rebuilds release 1.0's
database, checks that its DEF is byte for byte the one of run R1.0 (SHA-256
3981bc6b...), applies the patches in ``eco/`` to a copy of the sources, and
runs the ECO stage on that database in a flow variant of its own (``eco``).

The change
----------

The patched RTL adds the cut flag and the 5-bit cut counter to the result
unit, guards the drain count's end with the flag, and puts the counter into
RESULT_STATUS bits 31:27 (specification, section Result unit). The patched
synthesis has six registers that release 1.0 lacks and 27,153 standard cells
(27,142 in release 1.0). The ECO stage takes the new registers and the thirteen
gates in front of them from that synthesis by query (their names, cells and
connections, with every input traced back to a register of release 1.0 or a
new one), and makes the two changes to existing logic by name, as the patched
synthesis makes them:

* every load of ``u_corr0.drained`` except its scan successor moves to
  ``drained & !window_cut`` (one nor2b cell, the same as the synthesis uses);
* each of ``u_core_regs.access_rdata[27]`` to ``[31]`` takes
  ``old D | (EXECUTE & op == RESULT_STATUS & cut_count[i])`` (one a21o cell a
  bit and three cells for the select), since release 1.0 loads zero there for
  RESULT_STATUS.

The synthesis's changed logic, for comparison, is one nor2b cell on the drained
flag and five a22oi cells in the access data's multiplexer
(``build/eco/eco_cones.log``). The ECO netlist is proved equal to the patched
RTL (``make eco-equiv``, and the sign-off command's equiv and rtl checks).

The new registers are scan flip-flops, spliced into core chain 1 behind the
nearest frozen register of that chain (1,807 flip-flops there, 1,801 before).
They hang on a clock leaf buffer of their own, a copy of the nearest leaf of
the core trunk whose parent net has room under the fanout limit, and take
their reset and scan enable from the nearest frozen nets of the core domain
with room. New cells start at the mean of the pins they connect to, are spread
by rounds of averaging, and are legalized with every frozen cell locked; fill
cells are taken out and put back. Slew, capacitance, fanout and hold are
repaired on the new cells and their nets alone (none needed repair), and the
changed nets are routed again incrementally.

ECO layouts
-----------

==========  ========  ============================================================
layout      commit    what changed and what it showed
==========  ========  ============================================================
RE1         09b1426   the first ECO layout: 28 cells added, none moved, no router
                      violation; equal to the patched RTL (equivalence checker);
                      sign-off's setup slack fell to +1.161 ns (release 1.0:
                      +1.358 ns) on a path from the new ``window_cut`` register
RE2         a532904   the new registers on a clock leaf of their own, new cells
                      spread between their pins: setup +1.358 ns, hold
                      +0.032 ns, as in release 1.0
RE3         7e4c8d7   names from the synthesis with their brackets escaped, as
                      the frozen names are; the geometry is RE2's
==========  ========  ============================================================

RE1's worst path at the slow corner (sign-off's extraction) ran from
``u_result.window_cut`` through the new guard gate and the frozen accept logic
to a clock gate of the packet FIFO. The register sat on a frozen leaf whose
driver was 308 um away (clock at the register 1.628 ns, against 1.440 ns at
the reset synchronizer), and its Q net carried 76 fF to the guard gate and to
logic placed toward the deskew, so the register took 0.672 ns from clock to
Q::

  1.6276 ^ u_result.window_cut$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
  2.2997 v u_result.window_cut$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
  2.8298 ^ eco_drained_guard/Y (sg13g2_nor2b_1)
  3.3134 v _21350_/Y (sg13g2_nand2_1)
  ...
  7.4812 ^ u_result.u_fifo.g_word[15].u_gate.u_cell/GATE (sg13g2_slgcp_1)
  1.1606   slack (MET)

RE2 gives the new registers their own leaf (a copy of
``clkbuf_leaf_411_clock_trunk_net_2``, 47.5 um from their centre, fed from
``clknet_6_45__f_clock_trunk_net_2``) and moves each new cell to the mean of
all its pins for eight rounds after the first placement. The same path then
has +1.848 ns at the slow corner with the flow's extraction, and the block's
worst setup path is release 1.0's own (template SRAM 2 read data, +1.358 ns).
In RE1 two new registers had also loaded a frozen leaf buffer (sg13g2_buf_2)
from six to eight sinks, which raised the minimum low pulse of ``core_clk`` in
the timing models by 107 ps; RE2 adds no sink to a frozen leaf.

RE3 only renames: RE2 had created the registers as ``u_result.cut_count[0]$...``
with bare brackets, where the frozen names keep them escaped, and the
extracted parasitics then named nets that the power check's netlist did not
have (``net u_result.cut_count\[4\]$_DFFE_PP0P_ not found``), so the power
check could not run. RE3's DEF differs from RE2's only in those names, and
its GDS only in the time stamps of its library and cell records.

Release runs
------------

Run R1.1 is ``make signoff`` in a fresh clone of commit a9bf0d2 (tag
``v1.1``), with an empty build folder, beside the locked limits, so the lock
check compared them. It rebuilt release 1.0's layout (DEF SHA-256
3981bc6b..., checked by ``make``), applied the ECO (DEF SHA-256 784e8d0b...,
the same as RE3's), ran the patched bench, the sign-off command with the ECO's
configuration and ``--release``, and the project's own checks on the ECO's
layout. It took 71 (4,248 s) minutes and ended with SIGNOFF PASS and every own
check passing (``make signoff`` exit 0).

A first attempt, R1.1a (commit ece03e4), gave the same SIGNOFF PASS and every
own check but one: the skew runs with the slow corner's delays stopped, and
the skew check reported the simulator as not installed. The runs' plusargs
now name the patched case folder (``cases=build/eco/src/tests/cases``), the
script built each run's log name from its plusargs, slashes included, and the
log could not be opened in a folder that did not exist, which the script took
for a missing simulator. Commit a9bf0d2 takes the slashes out of log names
and opens the log outside the simulator's guard; the same runs then passed on
RE3 (``skew_sweep``: 49 passes, 49 packets and 49 strobes as the model).
Nothing of the layout changed between the two attempts.

The sign-off command
--------------------

The sign-off command ended (``build/signoff.log``)::

  signoff 1.6d: pdr-eco (block, ihp-sg13g2); logs in /var/cache/keta-pdr/release11b/build/signoff/pdr-eco
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 1 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 18 s
          note: the design has 25729 of the 62000 cells planned
  PASS  structure    7 of 7 items passed, 53 s
          note: unread inputs that are listed: 13
  PASS  equiv        6 of 6 items passed, 114 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  placement    3 of 3 items passed, 157 s
  PASS  grid         7 of 7 items passed, 228 s
  PASS  crossings    9 of 9 items passed, 230 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  antenna      1 of 1 items passed, 360 s
  PASS  bench        20 of 20 items passed, 434 s
  PASS  frozen       5 of 5 items passed, 488 s
  PASS  macros       11 of 11 items passed, 596 s
  PASS  electrical   19 of 19 items passed, 747 s
  PASS  parasitics   3 of 3 items passed, 747 s
  PASS  slack        36 of 36 items passed, 754 s
  PASS  corners      12 of 12 items passed, 756 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  power        8 of 8 items passed, 759 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  routing      6 of 6 items passed, 815 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  coverage     3 of 3 items passed, 899 s
  PASS  ir           2 of 2 items passed, 1163 s
          note: static, with ideal supplies: VDD over its 48 pin shapes on TopMetal2; VSS over its 51 pin shapes on TopMetal2
  PASS  lvs          11 of 11 items passed, 1339 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
  PASS  exceptions   3 of 3 items passed, 1360 s
  PASS  constrained  19 of 19 items passed, 1360 s
          note: timed by set_max_delay alone, with no port budget: core_rst_n, lane0_rst_n, lane1_rst_n, lane2_rst_n, lane3_rst_n and 1 more
  PASS  clocks       25 of 25 items passed, 1361 s
  PASS  sdc          27 of 27 items passed, 1362 s
  PASS  rtl          7 of 7 items passed, 1440 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
          note: not a full proof: 112 of 21487 compare points rest on 20000 random cycles (u_corr0.sum_product_i[0], u_corr0.sum_product_i[10], u_corr0.sum_product_i[11] and 109 more)
  PASS  gatesim      24 of 24 items passed, 1666 s
  PASS  mutants      2 of 2 items passed, 1811 s
          note: survivor 23 (all): ../../var/cache/keta-pdr/release11b/build/eco/src/rtl/correlator.sv:274: u_corr0.read_age[2] stuck at 1 in 'read_age >= DRAIN - 3'd1', in the logic of u_corr0.drain_done (Yosys's $ge, pin A, bit 2 of 3)
          note: control: set aside by rule, without proof, and redrawn: 93, 96. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 103 (control): ../../var/cache/keta-pdr/release11b/build/eco/src/rtl/noise_template.sv:63: '!row_stage[1]' stuck at 1, in the logic of u_tmpl2.idle_edge
  PASS  drc          3 of 3 items passed, 2090 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_marker_strobe_ns=88.232 bench_capacity_rows_per_us=39.2 synth_cells=27153 die_area_um2=2.4394e+06 core_area_um2=2.3709e+06 cell_area_um2=6.8167e+05 wire_length_um=2.029e+06 power_mw=21.441 period_ns=8.474 setup_slack_ns=1.3584 hold_slack_ns=0.032178 timed_endpoints=30574 exceptions=29 excepted_endpoints=1646 max_delays_ns=6
  SIGNOFF PASS pdr-eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen figures against the ECO's goals, which were set from its edit list
before the release runs:

==============  ====  =======
figure          goal  R1.1
==============  ====  =======
cells_added     29    29
cells_moved     0     0
cells_removed   0     0
cells_resized   0     0
nets_rerouted   70    65
==============  ====  =======

Release 1.1 against release 1.0
-------------------------------

=================================  ========================  ========================
figure                             R1.0 (release 1.0)        R1.1 (release 1.1)
=================================  ========================  ========================
setup slack, slow / typ / fast     +1.358 / +2.897 / +3.369  +1.358 / +2.897 / +3.370
hold slack, fast                   +0.032 ns                 +0.032 ns
shift setup, slow                  +18.76 ns                 +18.76 ns
synthesized standard cells         27,142                    27,153
routed cells (flow)                34,068                    34,097
cell area (sign-off)               680,915 um2 (E2)          681,668 um2
wire length (sign-off)             2,059,540 um (E2)         2,028,984 um
power, workload, slow              21.41 mW                  21.44 mW
static IR drop, VDD / VSS          0.094% / 0.129%           0.094% / 0.129%
core tree skew / insertion, slow   0.428 / 1.554 ns          0.428 / 1.554 ns
Gray bus worst, slow               1.661 / 0.466 ns          1.661 / 0.466 ns
marker-to-strobe                   93.445 ns                 93.445 ns
coverage, lines / branches         99.37% / 99.07%           99.37% / 99.08%
mutants, all / control             29 of 30 / 19 of 20       29 of 30 / 19 of 20
scan flip-flops, shift cycles      6,599, 3,730              6,605, 3,742
views against flat timing          9.6 ps worst              9.6 ps worst
=================================  ========================  ========================

The worst setup path is release 1.0's own in both (template SRAM 2 read data to
``u_tmpl2.template_word[3]``); the new logic's paths have +1.848 ns or more at
the slow corner (the flow's extraction). The ECO's cell area and wire length
are compared with E2's recorded figures, since R1.0 recorded none of its own.

Own checks
----------

``make eco-equiv`` proved the ECO's netlist equal to the patched RTL with scan
held off (equivalence checker, exit 0). On the ECO's layout: every clock tree
within its limits at both corners; every Gray bus within its delay and skew
limits at both corners; marker-to-strobe 93.445 ns of 123.35; the scan shift
through all eight chains, 6,605 flip-flops in 3,742 shift cycles, and the cut
chain failing as it must; the four-state reset runs on the patched RTL and
the ECO's netlist, and the runs without a reset failing; the SRAM pin check,
0 faults; the views with 0 faults (780 arcs a corner, largest difference
9.6 ps slow) and four bad views rejected; the skew runs with the slow
corner's delays (49 passes of ``skew_sweep`` and ``skew``) and their two bad
inputs rejected; release 1.0's views beside release 1.1's, compared in
``runs/reports/views_change_1_1.rpt``; the Gray bus and marker-to-strobe
reports are ``runs/reports/gray_buses_1_1.rpt`` and
``runs/reports/marker_strobe_1_1.rpt``. The floorplan check ran on the frozen
floorplan and placement.

Not checked: the kit's extra DRC rules in the release runs (run record "The
kit's extra DRC rules" has them on both layouts, all but the latch-up rules
LU.c and LU.c1, which did not finish). The bench reaches the
DR-15 edges from the ports only; a window open while the previous packet is
still read from its bank is not reached (release note, release 1.1).
