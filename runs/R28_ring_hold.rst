.. ==========================================================================
.. R28_ring_hold.rst  --  hold budget of the ring's inputs, tried on R26
.. ==========================================================================

R28 Hold budget of the ring's inputs, tried on R26
==================================================

Run R28 tries the ECO change of commit bb551bf on R26's signed-off top: a
fifth ECO round on R26's routed database (6_5_eco.odb), its route, the
finishing stage and flat timing, by hand at six threads in a build folder
of its own. Its slice is R19's, as in R26. The round read R26's finishing
SPEF as its parasitics, since R26's last round had not extracted its own;
the finishing stage adds only fill, so the nets are the same. Sign-off was
not run on R28: it tests the change, and the release run R27 carries it.

Cause
-----

Flat timing across both levels' netlists had missed hold on R26 at the
ring head's clk_ring inputs, -7.9 ps at SS on 3 endpoints and -3.4 ps at FF
on 7, from ring_out_ready and ring_in_data. The top's sign-off read the
same paths met by the ECO's 10 ps. The input budgets count from the mean
clk_ring arrival, which the top's sign-off takes over the top's own
registers and flat timing over the slices' clk_ring registers too. The
flat SS report of R26 gives the reference at 352.5 ps of clock network
delay and the failing ring head register's clock at 463.8 ps:

.. code-block:: text

   Startpoint: ring_out_ready (input port clocked by clk_ring)
   Endpoint: u_ring_head.has_set$_SDFFE_PN0P_
                         352.5  352.5   clock network delay (propagated)
                           0.0  352.5 v input external delay
                               467.3   data arrival time
                         463.8  463.8   clock network delay (propagated)
                                -7.9   slack (VIOLATED)

Fix
---

The ECO's hold repair at the top takes the minimum input delay of the
ring's inputs (ring_in_valid, ring_in_sop, ring_in_data, ring_out_ready)
25 ps lower than the constraints, and reads the constraints again after
the repair, so that every figure it reports is against the constraints as
written. The 25 ps covers R26's flat miss of 7.9 ps beyond the ECO's
10 ps margin, with room. clk_ring's period is 10 ns, so the buffers cost
no setup.

Result
------

The round found 31 endpoints with hold misses under the tighter budget and
inserted 31 hold buffers (RSZ-0032); it sized nothing for setup. The route
of 246 nets ended without violation.

=====================================  ============  ============
Figure                                 R26           R28
=====================================  ============  ============
Flat timing, SS func hold              -7.9 ps (3)   +8.7 ps (0)
Flat timing, FF func hold              -3.4 ps (7)   +7.4 ps (0)
Flat timing, SS func setup             +12.6 ps      +12.7 ps
Flat timing, SS and FF shift hold      pass          +29.7 ps, +7.4 ps
Flow, setup at SS, finishing stage     +10.2 ps      +10.4 ps
Flow, hold at FF, finishing stage      +10.2 ps      +10.2 ps
=====================================  ============  ============

All four flat timing sessions pass on R28 (reports/flat_summary.txt of its
build). The DR-12 paths read as on R26: stripe 2 in +52.3 ps setup,
stripe 0 out +135.7 ps setup at SS.

R28 is R26 with one round more, not a clean run. The change is in the
release run R27, which is what the README's figures come from.
