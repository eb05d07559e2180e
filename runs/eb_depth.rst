Elastic buffer depth
====================

EB_DEPTH is chosen from the placed cell count, as the one of 8, 16 and 32 that
comes nearest the planned 31,000 cells. The three depths were synthesized and
placed with the same flow (runs P8, P16 and P32, the chains stitched). The
count is every standard cell after placement, buffers and tie cells included,
fill and macros not.

========  ===========  ======================  ======  ====================
EB_DEPTH  synthesized  without buffers, ties   placed  setup WNS slow, ns
========  ===========  ======================  ======  ====================
8         27,215       25,771                  32,478  +1.198
16        28,371       27,015                  33,413  +1.307
32        30,300       28,891                  35,883  +1.301
========  ===========  ======================  ======  ====================

Depth 8 is nearest (1,478 cells over the plan), so releases 1.0 to 1.3 took
EB_DEPTH = 8 and planned about 32,500 placed cells. Counted without buffers
and tie cells, depth 32 would have been nearest (28,891, against 27,015 at
depth 16); that count was not used because the plan's figure is of placed
cells. At depth 8 the deskew absorbs a spread of 2 words (plus or minus 1)
under the worst-case crossing delays.

An earlier count at depth 16 before the chains were stitched (run P1, 34,184)
held 882 tie cells for the scan inputs that stitching removes, which is why the
three depths were placed again after it.

Release 2.0
-----------

Release 2.0 takes EB_DEPTH = 16 for panels whose lanes arrive up to 10 words
apart (plus or minus 5), so its depth follows the skew that it must absorb and
not the cell count. Its first synthesis, of commit 9a2f8f2 (release 1.3's
sources with the deskew change folded in), counts as follows against run
P16's:

=============================  ============  ==============
count                          P16           commit 9a2f8f2
=============================  ============  ==============
synthesized cells              28,371        28,281
without buffers, ties          27,015        26,872
registers                      not recorded  7,061
placed                         33,413        32,860 (layout L1)
=============================  ============  ==============

The synthesis's cell report of commit 9a2f8f2::

  eb_depth 16
  total 28281
  registers 7061
  buffers 1407
  inverters 3658
  ties 2
  macros 8
  clock_gates 131
  without_buffers 26872

The total counts the eight macros, and the count without buffers leaves out
the two tie cells as well. The specification plans about 34,000 placed cells
for release 2.0, run P16's count with the pin buffers and spare cells that
release 1.2 added. Release 2.0's layout L1 placed 32,860 cells (29,345
without buffers, fill and taps; its placement report), with the pin buffers,
the shared tie cells and 488 spare cells, and routed 35,144; run R2.0 rebuilt
that layout byte for byte.
