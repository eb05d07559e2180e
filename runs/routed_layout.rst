Routed layout
=============

Run R1 took the EB_DEPTH 8 netlist from synthesis to GDS at commit b1d7d9e
in about two minutes on eight threads: floorplan and grid, global placement
and chain stitching, placement, clock trees with the core trunk, setup and
hold repair at the slow and fast corners, global and detailed routing,
antenna repair, fill and the GDS merge.

The first rerun after EB_DEPTH changed from 16 to 8 placed the old netlist in
a floorplan sized for the new one (7,050 scan flops, 54.6% routed), because
the flow copied the netlist before synthesis had run again. The netlist stamp
now waits for synthesis, and R1 is the rerun from that commit, which gave the
same figures as the run that had found it.

==================================  ==================  ==========================
figure (flow's own timing)          R1                  limit
==================================  ==================  ==========================
cells, placed / routed              32,478 / 33,794
utilization, placed / routed        51.67% / 52.83%     52% at the start
setup WNS, slow / fast              +1.415 / +3.384 ns  0
hold WNS, slow / fast               +0.118 / +0.052 ns  0
global route overflow               0                   0 before detailed routing
router violations, antennas         0, 0 (5 diodes)
core tree skew / insertion, slow    0.384 / 1.635 ns    0.6 / 2.7 ns
lane trees skew / insertion, slow   0.050 / 0.814 ns    0.5 / 2.7 ns
                                    (worst lane)
==================================  ==================  ==========================

The worst setup path at the slow corner is the template SRAM's read data into
its register (the macro's access time), and the worst recovery path starts at
the core reset's third stage with 2.3 ns to spare. Every SRAM input pin is
listed with its hold slack in ``6_final_hold_sram_slow.rpt`` and
``6_final_hold_sram_fast.rpt``; the worst is u_corr0's B_DIN[3] at +0.050 ns
at the fast corner.

The first whole sign-off run on R1 could not read its own netlist of the
layout: the scan port buffers and their nets were both named scan_input_N. The
equivalence, structure, crossings, power, IR and gate simulation checks
stopped there, and the parasitics check failed on those eight nets. It also
showed hold failing in the shift mode at every corner (-0.571 ns slow,
-0.309 ns fast, 114 to 341 ends, all on crossings that share test_clk in that
mode) and output hold at scan_out[4]. LVS passed. The names were changed
(commit 915d2be) and the shift hold repaired by the ECO stage of run E1 (run
record "Hold repair of the shift mode"). The four-state reset run on the
routed netlist also showed scan_out unknown for 40 core cycles after reset,
because chains ended on flip-flops without a reset; chain tails now avoid them.
