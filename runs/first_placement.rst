First placement
===============

Run P1 placed the first full netlist (EB_DEPTH 16, 28,371 synthesized cells) on
the generated floorplan, with the flip-flops swapped for scan flip-flops after
the floorplan and the chains not yet stitched. It was timed at the slow corner
with 5% derates and the clock uncertainties of the constraints.

Setup met with +1.307 ns, so no RTL change was needed for the 5% target
(-0.42 ns). The worst path was the template SRAM's read data straight into its
output register (A_CLK to A_DOUT 6.58 ns), which is the macro's own access time
behind the register that DR-13 asked for:

::

  setup slow: wns 1.307 ns, tns 0.000 ns
  setup fast: wns 3.054 ns
  hold slow: wns -0.636 ns; hold fast: wns -0.258 ns (ideal clocks)

Every hold miss was at an SRAM data input (DR-13), worst per macro:

======================  ==========  ==========
macro                   slow, ns    fast, ns
======================  ==========  ==========
u_corr0                 -0.548      -0.220
u_corr1                 -0.546      -0.221
u_corr2                 -0.527      -0.212
u_corr3                 -0.636      -0.258
u_tmpl0                 -0.361      -0.164
u_tmpl1                 -0.347      -0.159
u_tmpl2                 -0.387      -0.175
u_tmpl3                 -0.179      -0.093
======================  ==========  ==========

These are repaired after the clock tree, with a hold margin of 0.1 ns (run R1).
The recovery paths of the core reset ran through chains of up to 25 buffers
added by the repair, still with 2.1 ns to spare. The count of 34,184 cells
included 2,747 tie cells, 882 of them holding unstitched scan inputs low.
