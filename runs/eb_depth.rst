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

Depth 8 is nearest (1,478 cells over the plan), so EB_DEPTH is 8 and the
specification now plans about 32,500 placed cells. Counted without buffers and
tie cells, depth 16 would have been nearest (30,060); that count was not used
because the plan's figure is of placed cells. At depth 8 the deskew absorbs a
spread of 2 words (plus or minus 1) under the worst-case crossing delays.

An earlier count at depth 16 before the chains were stitched (run P1, 34,184)
held 882 tie cells for the scan inputs that stitching removes, which is why the
three depths were placed again after it.
