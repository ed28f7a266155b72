.. ==========================================================================
.. R40_release_1_1.rst  --  clean make signoff for release 1.1
.. ==========================================================================

R40 Release 1.1
===============

Run R40 is one `make signoff THREADS=8 SIGNOFF_THREADS=8
SLICE_SIGNOFF_THREADS=6` from an empty build folder at commit 972656c,
the flow of R38 with the threshold-swap stage after the last ECO round.
It took 4 h 58 min of wall time. For part of it four studies of the top
(R41 to R44, at four threads each), a sign-off run of R39's top with
--record and the slice's run with --release ran beside it, so its stage
times run longer than R38's where they met. The slice's sign-off figures
are R38's and the top's are R39's to the last digit, and the top's tree,
route, ECO and swap stages report R38's and R39's figures.

Outcome
-------

`make signoff` gave SIGNOFF PASS at both levels and ended with two failed
steps (build/signoff/failed.txt), the own checks that stand on the
pending list:

.. code-block:: text

   signoff: own-dmu_slice failed
   signoff: own-dmu_top failed
   own checks of dmu_slice: 7 passed, 1 failed
   own checks of dmu_top: 7 passed, 2 failed

The hand-off views of both levels were written. `signoff run --release`
then passed on each level's build.

Slice
-----

The slice repeats R38. Sign-off inside the make gave SIGNOFF PASS with
its recorded figures, which equal this run's to the last digit, so
runs/signoff.csv needed no new slice rows. `signoff run --release` on the
finished slice then gave:

.. code-block:: text

   SIGNOFF PASS dmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The route stage extracted +66.5 ps, the two ECO rounds ended at -2.5 ps
on the crossing of pix_in_sof[2] into stripe 2, and the swap stage gave
three of its cells their SLVT twins:

.. code-block:: text

   Worst slack, SS, routed                -2.5 ps
   Worst hold slack, FF, routed            9.9 ps
   Cells swapped to SLVT                     3
   Swaps undone for hold                     0
   Worst slack, SS, swapped               15.3 ps
   Worst hold slack, FF, swapped           9.9 ps

The top's sign-off inside the make gave SIGNOFF PASS, with setup +16.1 ps
at SS, +146.0 ps at TT and +251.8 ps at FF, and hold +12.5, +15.4 and
+9.9 ps, all in func (shift: setup +513.0 ps at SS, hold +9.9 ps at FF).
Its record check compared R40 with the top's rows of runs/signoff.csv,
which were renewed for this release by a run with --record on R39's top,
made while R40 was routing, from a checkout of 972656c. R40's recorded
figures equal those rows to the last digit (setup 0.016113 ns, hold
0.009946 ns, wire length 467,338 um, power 109.372 mW). `signoff run
--release` on R40's top, from a checkout of 972656c beside the make's own
run, then gave:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

At both levels the reset simulation of the RTL and of the netlist, the
scan flush (4 chains at the slice, 27 at the top and again through the six
slices' own netlists), the SLVT share (16.02% and 5.54%), the floorplan
and the mutant proofs passed. The slice's stage margin passed at 24.1 ps.
Flat timing across both levels' netlists passed in both modes at both
corners:

.. code-block:: text

   flat_timing SS func: setup 5.9 ps, 0 violators, hold 12.5 ps, 0 violators; ... PASS
   flat_timing SS shift: setup 513.0 ps, 0 violators, hold 12.5 ps, 0 violators; ... PASS
   flat_timing FF func: hold 9.8 ps, 0 violators; ... PASS
   flat_timing FF shift: hold 9.8 ps, 0 violators; ... PASS

Two checks failed, both on the pending list with their attempts:

.. code-block:: text

   rc_fit: FAIL (67 paths over 5.0% in data path delay)      slice, wire capacitance +4.60%
   rc_fit: FAIL (347 paths over 5.0% in data path delay)     top, wire capacitance -0.52%
   setup  SS  -18.2  0.0  -18.2  routed  66.5  84.7  FAIL     top stage margin

The correlation record (doc/correlation.rst) was regenerated from R40.

Figures of release 1.0 and release 1.1
--------------------------------------

The table compares release 1.0 (R27) with release 1.1 (R40), sign-off's
figures unless stated.

==========================================  ===================  ===================
Figure                                      1.0 (R27)            1.1 (R40)
==========================================  ===================  ===================
Slice setup at SS, TT, FF                   +10.3, +141.0,       +24.7, +148.5,
                                            +199.1 ps            +204.5 ps
Slice hold at SS, TT, FF                    +36.1, +21.4,        +31.3, +22.3,
                                            +11.1 ps             +11.6 ps
Top setup at SS, TT, FF                     +22.7, +151.0,       +16.1, +146.0,
                                            +228.3 ps            +251.8 ps
Top hold at SS, TT, FF                      +18.2, +17.8,        +12.5, +15.4,
                                            +10.1 ps             +9.9 ps
Slice wire capacitance against OpenRCX      +2.06%, 117 paths    +4.60%, 67 paths
Top wire capacitance against OpenRCX        +12.76%, 296 paths   -0.52%, 347 paths
                                            (own fit)            (slice's values)
Stage margin, slice and top                 16.7 and 7.0 ps      24.1 and 84.7 ps
Wire length, slice and top                  185,998, 469,866 um  199,084, 467,338 um
Hold buffers at global route, slice, top    4,225, 4,091         4,174, 4,116
Placed cells, slice and top                 not recorded         34,250, 27,767
Power, slice and top with six slices        17.33, 108.5 mW      17.48, 109.37 mW
IR drop, worst rail, slice and top          0.50%, 1.60%         0.39%, 1.62%
SLVT share, slice and top                   15.80%, 5.79%        16.02%, 5.54%
==========================================  ===================  ===================

Power and IR drop rest on the stated SRAM figures and are estimates in
that respect.

Stage times
-----------

The flow's stage times at eight threads (reports/runtime.txt) were:

==============  ==========  ==========  ==========  ==========
Stage           Slice R38   Slice R40   Top R38     Top R40
==============  ==========  ==========  ==========  ==========
synth           52          40          15          24
global_place    169         207         164         266
cts             198         157         269         259
route           1,727       1,981       3,604       3,613
eco_1           66          56          194         154
eco_route_1     730         865         3,214       2,404
eco_2           n/a         n/a         169         158
eco_route_2     n/a         n/a         2,831       2,432
eco_extract     n/a         28          n/a         33
eco_swap        n/a         53          n/a         52
finish          54          76          88          80
==============  ==========  ==========  ==========  ==========

The detailed router's results do not depend on the load, only its time
does. The top's two ECO routes took 40 and 41 minutes here against 54 and
47 in R38, with the same result, while the slice's route and ECO route,
which ran beside the studies, took longer.

The slice's sign-off took about 15 minutes inside the make, most of it in
mutants (869 s), and the top's 32 minutes, most of it in drc (1,894 s).

What was not run
----------------

Release 1.1 is not fully closed: the RC fit's path limit at both levels
and the top's stage margin stand in signoff/pending, each after three
recorded attempts. The top's record rows were written by a run on R39's
build, not on R40's, and match R40's figures exactly. The ECO change of
commit f5cdac8 (R44) came after the release and is not in it.
