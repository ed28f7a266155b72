.. ==========================================================================
.. R13_top_leaf_split.rst  --  top clock leaves split
.. ==========================================================================

R13 Top clock leaves split
==========================

Run R13 rebuilt the top from its tree stage to GDS against the signed-off
slice of R08, with ``make finish LEVEL=dmu_top SLICE_AS_BUILT=1 THREADS=8``
at commit 68fbf7e. The sign-off command then ran every check on it but drc
(the whole run on R10 took 47 minutes for drc alone, and it was left out
for time). drc was last run on R10. The slice's own sign-off ran on the
slice rebuilt from the same commit, which reproduced R08's databases.

Tree
----

The tree stage split 533 leaf nets with 1,466 BUFx8 buffers. Its estimate
read 539.6 ps of clk_pix insertion at SS and a register spread of 174.1 ps,
against 522.9 and 126.0 ps in R12, since the split leaves gained a stage
and the others did not. On the routed database, before any ECO, the worst
register clock pin read 55.1 ps of slew at SS, against 169.3 ps in R12
(1,254 pins over 60 ps there, none here).

Route
-----

=================================  ============  ============
Figure                             R12           R13
=================================  ============  ============
Hold buffers before global route   4,743         4,897
Setup at global route              +30.5 ps      -11.4 ps
Hold at global route, FF           -11.3 ps      -54.1 ps
Router rounds to 0 violations      4             7
Setup at SS, extracted             -29.9 ps      -65.6 ps
Hold at FF, extracted              -10.8 ps      -87.6 ps
clk_pix insertion, extracted       589.8 ps      608.9 ps
=================================  ============  ============

The larger spread shows as hold on the FIFO's entries and as setup on the
slices' inputs, which the ECO pads next.

ECO
---

The ECO padded the slices' clock pins with two to four BUFx2 each to the
registers' mean less 181.2 ps (427.7 ps), repaired 572 slew misses with 456
buffers and 224 resizes, and added 5,175 hold buffers; 34,574 nets were
routed again, to 0 violations in five rounds. The slew repair sizes the
repeaters that it adds while their new nets have no parasitics, and put
BUFx2 repeaters on long wires: one on pix_in_data[211] read 260 ps of slew
and cost that input 153 ps.

A second round that extracted the first's result and repaired it again
(159 slew misses, 108 hold buffers, 6,920 nets to route) was tried by hand.
Its detailed route read 1,482,202 violations after its first pass and was
stopped; it is not part of the flow, and its cause was not found.

Sign-off
--------

.. code-block:: text

   pass         lock, design, bench, coverage, mutants, gatesim, size, equiv,
                rtl, structure, crossings, placement, macros, grid, power,
                corners, sdc, constrained, exceptions, levels, goals, lvs,
                routing, parasitics
   slack        setup -52.1 ps at SS, 4 endpoints (pix_in_data[211] into
                stripe 5 worst); hold +1.5 ps at SS, +8.7 ps at TT, +1.9 ps at FF
   clocks       clock slew 71.3 ps at TT on 1 pin (u_grid_fifo.entry[3514]);
                port skew of clk_pix 93.4 ps against 57.9 ps at SS
                (pix_out_hsync and pix_out_vsync)
   electrical   95 pins over the 200 ps slew at SS, worst 462 ps
   ir           2.50% on VDD, 2.25% on VSS against 2%
   record       no signed-off figures of the top yet
   drc          not run

The power check now counts the slices: 109.5 mW at TT, of which 104.7 mW
are the six slices as their own sign-off reads them. On R10 the slice's
sign-off output was not beside the top's, and the top's 4.05 mW stood alone,
at 0.43% of drop. With the slices' current the top's grid drops 2.5%, the
worst points over slices 5 and 1, so the top's M7 to M9 grid over the slices
needs more metal or feed points; that means a new grid and a new run from
the power grid stage.

Against R12, the leaf split took the clock slew from 645 pins over the
limit to 1, and hold is met at every corner. Setup and data slew are worse,
both from the ECO's repeaters; the ECO of R12, whose slew repair used a
10 ps margin, left one such pin.

Own checks
----------

``make own-dmu_top`` on R13: the reset simulations of the RTL and of the
routed netlists, the scan flush, the SLVT share and the floorplan check
pass; three fail:

.. code-block:: text

   rc_fit        wire capacitance -13.04%, 652 paths over 5%
   stage_margin  setup 74.0 ps off the routed slack (-98.3 ps flow, post-CTS +5.7 ps)
   flat_timing   SS func setup -127.4 ps (48), hold +6.1 ps; stripe 2 in -89.9 ps
                 FF func hold -13.9 ps (49); SS shift hold -2.3 ps; FF shift hold -21.6 ps
