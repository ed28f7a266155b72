.. ==========================================================================
.. R41_top_tree_stage.rst  --  three attempts at the top's stage margin
.. ==========================================================================

R41 to R43 Top tree stage against the routed top
================================================

The top's stage margin fails on R38, and again on R40: the tree stage
reads -18.2 ps at SS with no margin, and the routed, extracted top reads
+66.5 ps, 84.7 ps apart against the 25 ps that the specification allows.
R41 to R43 are three changes to the top's tree stage (flow/cts.tcl), each
run from R38's placed top (4_place.odb of commit 8ef3a27) through the tree
stage and the route stage's global route and repair, at four threads, in
a scratch build. None was taken into the flow. The slice was not run.

Cause
-----

Two things part the tree stage from the route stage at the top. The
tree stage's setup repair removes repeaters that it finds slow, and on R38
it took 16 off the scan and pixel crossings:

.. code-block:: text

   [INFO RSZ-0059] Removed 16 buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.

Read afresh from R38's tree database, 23 pins are then over their slew
limit, the worst u_slice2/scan_in[0] at 688.6 ps against 150 ps. The route
stage repairs slew again after its own setup repair, and the tree stage
does not.

The second is the estimate. Before routing, every signal net takes the
kit's average wire value, 0.0323 kohm/um. The pixel crossings run 60% of
their length on M6 (R31's decomposition), and their length-weighted
resistance is 0.0172 kohm/um, so the placement estimate reads them slow.
On R38's tree database, with no cell changed, the placement estimate gives
-8.1 ps and a global route +42.3 ps. The tree stage's own report gave
-18.2 ps on the same database; the 10 ps between the stage's session and
a fresh read was not traced.

Attempts
--------

Each attempt changed only the tree stage. The route stage then ran as in
the flow: hold repair on the placement estimate, global route, slew and
setup repair, and a second slew repair.

=====  ============================================  ==========  ===========
Run    Change at the top's tree stage                Tree stage  Global route
=====  ============================================  ==========  ===========
R38    none (the flow)                               -18.2 ps    +50.1 ps
R41    setup repaired and reported on a global       -61.6 ps    +15.8 ps
       route, slew repaired again after it
R42    signal wires at the crossings' value          -0.3 ps     -43.4 ps
       (0.0172 kohm/um, 0.170 fF/um)
R43    slew repaired again after the setup repair    -29.3 ps    +40.3 ps
=====  ============================================  ==========  ===========

R41 repaired setup on the global route to -2.1 ps, then its second slew
repair put 22 repeaters on 18 nets, and the legalizer moved those that
fell over a slice into the spine and the channels. The crossing of
pix_in_sof[5] into stripe 5, the worst path at -61.6 ps, ended with a
BUFx16f in the channel at (126.0, 101.3) um and a BUFx6f in the spine at
(205.5, 181.4) um, above the slice that the crossing runs over to its pin
at (258.6, 149.0) um. R42's tree stage saw two slew violations, both after
its setup repair, so it placed four repeaters on the crossings, and the
route stage's slew repair then found 311 violations and placed 279
repeaters, against 241 in R38, with the same loss of position. R43 put 14
repeaters back on 11 nets, which read 11 ps slower at the tree stage and
10 ps slower at global route.

In every attempt the tree stage's figure came no closer to the routed
result than R38's, and the route stage's own figure fell. The repeaters
that the tree stage places on the placement estimate are legalized with
the tree, and the route stage repairs around them. Repeaters that are
left to later stages land where the slices leave room, away from the
crossings' lines. The best figure remains R38's 84.7 ps, and it stands
as a pending item.

Not run
-------

No attempt was routed or extracted, so the routed slack of each is
inferred from the global route only. The ECO stage and sign-off were not
run on them.
