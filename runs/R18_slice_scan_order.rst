.. ==========================================================================
.. R18_slice_scan_order.rst  --  slice scan chains stitched by clock net
.. ==========================================================================

R18 Slice scan chains stitched by clock net
===========================================

The routed slice carried 5,186 hold buffers from global route and
1,281 from the clock tree stage, most of them on scan hops from a flip-flop
on one clock gate's branch to one on another gate or on the free clock.
The stitch took each domain's flip-flops by a snake over vertical strips,
so that such hops were common: 1,819 of the slice's 4,337 hops changed clock
net.

The stitch now takes the flip-flops of one clock net within a strip in
pieces of at most 150 um of width and height together, orders the pieces
along the snake by their centroid, and walks each piece from the flip-flop
nearest the last one taken. Chains are cut to the same lengths as before.
Smaller pieces were tried by the stitch alone, on this run's slice and on
the top's last global placement: at 30 um the slice had 104 net changes and the top's
clk_axi chain 1,446, against 61 and 143 at 150 um, with no shorter wire.

The slice was built twice through the clock tree with
``make cts LEVEL=dmu_slice THREADS=4``, from commit 295e28e with the old
snake and from commit 8a9ff9c with the new order (its flow/scan.py is that of commit 77a118c). The old snake gave
exactly the figures of the slice's last full build. The first part of flow/route.tcl, up to the
database after global route, then ran on each tree database. The stitch
reports the hops of both orders:

.. code-block:: text

   Scan hops    Count   Net changes   (snake)   Length, um   (snake)
   clk_pix       3529            31      1374         6648     16820
   clk_ring       808            30       445         1564      3792

The table compares the two builds.

===============================  ===========  ===========
Figure                           Snake        By net
===============================  ===========  ===========
Hops that change clock net       1,819        61
Scan hop length                  20,612 um    8,212 um
Hold buffers, clock tree stage   1,281        331
Setup, SS, clock tree stage      +25.8 ps     +27.9 ps
Hold, FF, clock tree stage       +1.1 ps      +4.6 ps
Hold, SS, clock tree stage       +18.6 ps     +17.8 ps
Logic cells after the tree       30,610       29,666
Wire length, first global route  249,180 um   236,392 um
Hold violations at 20 ps margin  4,310        4,039
Worst hold before repair, FF     -23.6 ps     -5.0 ps
Hold buffers, global route       5,186        4,149
Setup, SS, global route          +17.3 ps     +5.9 ps
Hold, FF, global route           +17.3 ps     +19.2 ps
===============================  ===========  ===========

The hold buffers left at global route are mostly on short scan hops within
one branch: on the tree database of the new order, 3,047 of the 3,870
register inputs with less than 20 ps of hold slack at FF are scan inputs,
and none is below zero. Their slack lies under the stage's 20 ps margin,
which was set for hops between branches, where global route parasitics read
hold up to 18 ps better than extraction. Setup at global route fell by
11 ps while setup after the tree rose by 2 ps, and the scan hops are far
from critical, so the loss most likely comes from the changed placement.
It is to be read again after detailed route.

The scan flush (``make check-scan``), the floorplan and scan target check,
and the SLVT share (18.36%) pass on the placed slice of the new order.

What was not run: detailed route, extraction and sign-off of the slice, and
the top. The top's hop figures come from the stitch alone, on its last
global placement: net changes fall from 788 to 19 on clk_pix, from 4,292
to 143 on clk_axi and from 198 to 12 on clk_ring, and the hop length from
272.6 to 59.9 mm.
