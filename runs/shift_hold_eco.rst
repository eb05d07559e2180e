Hold repair of the shift mode
=============================

The sign-off of the routed layout R1 failed hold in the shift mode at every
corner (-0.571 ns slow, -0.399 ns typical, -0.309 ns fast, u_lane2.wr_gray[3]
to u_ebr2.u_wsync.stage1[3]) and output hold at scan_out[4]. In shift mode
test_clk drives all six clock pins, so every crossing becomes a path of one
clock. The trees were built for clocks that are asynchronous in functional
operation, and the core tree reaches its registers 0.3 to 0.9 ns later than
the lane and pclk trees at the slow corner (1.16 to 1.50 ns against 0.61 to
0.87 ns on E1). Hold therefore fails wherever a short path launches from a
lane or pclk register and is captured in the core, and where a lane register
drives a scan output, whose budget counts from the mean arrival of all
registers. The flow repaired hold in the functional mode only.

Run E1 adds the stage ``make eco`` (``flow/scripts/eco.tcl``), which ``make gds``
now runs between routing and the final reports. It reads the routed database,
extracts it with the technology LEF's via resistance, and times it at the slow,
typical and fast corners. It reads the functional constraints first and marks
every net whose functional setup slack is under 2 ns, then reads the shift
constraints in their place and repairs hold with a margin of 0.05 ns. The
marked nets take no hold buffer in the first pass, and a second pass without
the marks repairs the ends whose every path runs on marked nets. New cells
alone are legalized, the nets whose pins changed are routed again, antennas
are checked again, and fill is added. A second session times both modes on the
result, and stops the flow if the functional mode fails at any corner.

Three things were learned on the way, the first two on the layout of the
netlist before commit 968eb61:

* Without the marked nets, the repair put delay cells on the elastic buffer's
  read multiplexer, where several short paths share nets with long ones. One
  path from u_lane1.g_word[3].word[14] to u_deskew.row_sample[24] collected
  2.4 ns, and the functional setup slack fell from +1.42 ns to +0.25 ns on the
  6.0 ns bound of that crossing. With the marks it did not change.
* With a margin of 0.1 ns the repair added 1,391 cells, and every end met
  hold after the first 399 of them. At 0.05 ns it added 628, because the
  layout tool's hold repair also keeps slack in hand at ends that meet the
  margin. Its option that pads only the ends that miss the margin
  (``tools/pnr.mk``) brought this to 367.
* The setup repair after placement removed the port buffer of scan_in[6] on
  one netlist, and the sign-off's electrical check failed on it. The scan port
  buffers are now held once they are wired.

The margin of 0.05 ns comes from the flow's extraction against the sign-off's
on the R1 layout: on register paths of the shift mode the two agreed within
0.05 ns at every corner (median under 3 ps). Port paths differed by up to
0.25 ns: the scan inputs because R1's scan input nets had the names of their
buffers, so sign-off read no parasitics for them, and the APB outputs,
where the flow's figure was the lower one.

Figures
-------

E1 is the flow at commit 3ef2ccd with this stage added, EB_DEPTH 8. Before is
the routed database of the same run without the stage; both were timed by
``signoff run --only slack`` (the after run also placement, routing, antenna,
parasitics, electrical and clocks, all of which passed).

=========================  =================  =================
sign-off, ns               before             after
=========================  =================  =================
shift hold, slow           -0.389 (32 ends)   +0.193
shift hold, typ.           -0.279 (124 ends)  +0.103
shift hold, fast           -0.222 (324 ends)  +0.036
shift output hold, typ.    -0.020 (1 port)    met
shift output hold, fast    -0.047 (2 ports)   met
func setup, slow           +1.388             +1.388
func setup, typ.           +2.986             +2.986
func setup, fast           +3.432             +3.432
func hold, slow            +0.193             +0.193
func hold, typ.            +0.076             +0.103
func hold, fast            +0.007             +0.036
=========================  =================  =================

The stage's own report (``5_4_eco.rpt``, the flow's extraction)::

  shift slow setup_ns  19.092 hold_ns  -0.356 hold_failing   28
  shift fast setup_ns  21.658 hold_ns  -0.233 hold_failing  325
  cells_added 359
  guarded_nets 3022
  nets_rerouted 706
  router_violations 0
  antenna_violations 0
  shift slow setup_ns  19.090 hold_ns   0.145 hold_failing    0
  shift fast setup_ns  21.658 hold_ns   0.059 hold_failing    0

The worst hold ends in both modes after the repair are SRAM inputs
(u_corr0.u_sram.u_macro/B_DIN[26] at the slow corner and
u_tmpl0.u_sram.u_macro/A_ADDR[8] at the others), which the functional repair
after the clock tree set. The write pointer buses now take up to 1.361 ns,
with 0.285 ns of bit skew, at the slow corner (``make report-gray`` on
sign-off's parasitics), and the marker-to-strobe latency is 91.8 ns against
123.35 ns.

``make ci-place``, ``check-floorplan``, ``check-floorplan-bad``,
``equiv-place``, ``check-clock-trees`` and ``equiv-final`` passed on E1. The
second session was seen to stop the flow once, on constraints with a core
period of 6.8 ns, where functional setup fails by 0.255 ns.

Not run on E1: the DRC and LVS decks, power and IR drop, and the other checks
of a whole sign-off run.
