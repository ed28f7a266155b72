.. ==========================================================================
.. R15_top_views.rst  --  top on slice views with slew and derates
.. ==========================================================================

R15 Top on slice views with slew and derates
============================================

Run R15 rebuilt the slice's views and the top from its floorplan, with
``make finish LEVEL=dmu_top SLICE_AS_BUILT=1 THREADS=6`` in a second
checkout and build folder, beside R14. It started at commit 121a500, which
adds the views below to R14's scripts. Its global route stopped after the
repair (GRT-0116), the route stage went on from commit d9696c3, which
leaves the last overflows after repair to the detailed router, and the ECO
and finishing stages ran at commit d227346.

Views
-----

The slice's timing views give each input's setup and hold arc as a single
value, written at the slew of the constraints' driving cell (BUFx4) and
without the 5% derates, since write_timing_model leaves them out. On the
routed top of R13 the crossings reached the slices' pins at up to 287 ps of
slew, and flat timing read their setup at SS 75 ps worse than sign-off's
timing on the views. From this run on, flow/abstract.tcl writes the SS and
TT views with the data inputs at 150 ps of slew, gives those inputs a
max_transition of 150 ps, and adds to each input's setup and hold arc what
the derates cost its worst path inside the slice: the path's delay from the
port to its register and the capture clock at that register, timed in the
same session with and without the derates. The derates added up to 41.5 ps
at SS, 29.8 ps at TT and 22.1 ps at FF. The slice's mean clock arrivals are
unchanged (181.2 ps at SS, 122.5 ps at FF).

Sign-off's timing of R13's routed top on these views, against the views
before and against flat timing of the same database:

==============================  ==========  ==========  ==========
Figure on R13                   Old views   New views   Flat
==============================  ==========  ==========  ==========
Setup at SS, worst              -52.1 ps    -104.0 ps   -127.4 ps
Setup at SS, endpoints missed   4           11          48
Hold at FF, worst               +1.9 ps     -7.7 ps     -13.9 ps
Hold at FF, endpoints missed    0           17          49
==============================  ==========  ==========  ==========

The views now read the boundary within about 23 ps of flat timing at SS
and 6 ps at FF, where they read it 75 ps and 16 ps better before. The rest
is the slew of pins over 150 ps and the top's own OCV on the crossings.

Tree and route
--------------

The inputs' arcs are up to 60 ps longer at SS than in R14, so the top's
crossings into stripes 2 and 5 read short from the tree stage on. The
repair's buffers at global route left 15 overflows, 8 on M4, 2 on M5 and 5
on M7, in tiles at x = 180.7 um where the grid's M7 straps leave no
vertical track. The first global route of the top already allowed them,
and the incremental route after the repair now does too. The detailed
router ended with no violation.

=================================  ============  ============
Figure                             R14           R15
=================================  ============  ============
Setup at SS after the tree         -1.7 ps       -52.0 ps
Hold buffers before global route   4,919         4,931
Global route overflow              0             15
Setup at global route              -22.4 ps      -74.4 ps
Hold at global route, FF           -35.5 ps      -19.0 ps
Router rounds to 0 violations      7             5
Setup at SS, extracted             -45.6 ps      -169.5 ps
Hold at FF, extracted              -58.9 ps      -37.6 ps
clk_pix insertion, extracted       617.0 ps      587.7 ps
=================================  ============  ============

Most of the extracted miss is the slices' clock pins, which the tree stage
padded to its estimate and which led the registers' mean by about 290 ps on
the extracted route against the planned 181.2 ps, and repeaters that the
repair at global route took off the crossing into stripe 5, whose pin then
read 412 ps of slew against its 150 ps.

ECO
---

=====================================  ============  ============
Figure                                 Round 1       Round 2
=====================================  ============  ============
Setup at SS, on entry                  -151.5 ps     see below
Hold at FF, on entry                   -37.6 ps
Clock nets buffered                    1
Port registers moved                   4             0
Pads on the slices' clock pins         2 to 3 each   none
Cells added, resized or moved          1,755         413
Nets routed again                      23,300        8,460
Router violations at the end           0
Setup at SS, repaired (estimate)       -16.0 ps
Hold at FF, repaired (estimate)        +5.0 ps
=====================================  ============  ============

The first round buffered one clk_axi delay net (172.3 ps of slew), moved
the sync outputs' registers from 705.5 ps to beside the driver of
clknet_4_10 and the pixel reset synchronizer from 647.3 ps to beside that
of clknet_3_2_0, against a mean of 587.7 ps, and padded the slices' clock
pins to between 403.4 and 410.8 ps against 406.3 ps. Its detailed route
ended with no violation, and the second round, on the first's extracted
parasitics, found every slice pin and port register within its tolerance.

The second round repaired 144 slew pins, 43 setup and 185 hold endpoints
and routed 8,460 nets again. Its detailed route was stopped twice without
a result: first by the end of the session that started it, and then,
started again from the first round's database, in its first pass, still
at 8,301 violations after 28 minutes on six threads. It was stopped there
for run R17, which repeats the route and ECO with extraction at the kit's
cut resistances (section 8.3 of the specification), so the first round's
extracted parasitics, on which the second round repairs, no longer hold.
R15 has no finished database and no sign-off figures.
