.. ==========================================================================
.. R44_top_eco_slew_margin.rst  --  ECO slew repair off the critical crossings
.. ==========================================================================

R44 ECO slew repair off the critical crossings
==============================================

On R38's top the crossing of pix_in_sof[2] into stripe 2 extracted
+97.4 ps after the route stage and +22.6 ps after the first ECO round. The
round's slew repair, which works with a 25 ps margin, had put a BUFx6f
(wire18778) on the crossing's last net, whose slice pin was inside the
margin but not over its 150 ps limit. The net runs from a repeater at
(132.8, 301.9) um over stripe 1 to the pin at (258.6, 270.0) um. The
repeater could not stay over the slice and was legalized into the spine
at (192.4, 237.1) um, which lengthened the route by 66 um, and the round's
setup repair timed the new nets without wire (EST-0027).

The ECO stage (flow/eco.tcl) now collects, at the top, the nets of every
setup path within 100 ps of failing, keeps them out of the margin's slew
repair, and then repairs slew with no margin, so that those nets get a
repeater only when they are over the limit itself.

Run
---

R44 ran the new ECO stage's first round on R38's routed top (6_route.odb
and its extraction, commit 8ef3a27 with this change), at four threads in
a scratch build, beside the release run R40. The repair reported:

.. code-block:: text

   eco: 134 nets on paths within 100 ps kept from the slew margin
   [INFO RSZ-0034] Found 97 slew violations.
   [INFO RSZ-0038] Inserted 131 buffers in 80 nets.
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 5 nets.

R38's first round found 105 violations and inserted 142 buffers in 88
nets. Both rounds were timed after routing on the parasitics that the
round extracts for the next one, in ps at SS:

=============================  ========  ========
Endpoint                       R38       R44
=============================  ========  ========
worst (u_slice2/scan_in[2])    +13.2     +12.3
u_slice2/pix_in_sof            +20.7     +71.2
u_slice2/pix_in_valid          +21.8     +88.1
u_slice2/scan_in[0]            +36.1     +42.7
u_slice5/pix_in_sof            +65.7     +66.5
worst hold at FF               +1.9      +2.0
=============================  ========  ========

The crossings into stripe 2 keep 50 to 66 ps more than in R38. The worst
endpoint is still the scan input of stripe 2, which the change does not
touch. The slew violations left for the second round are R38's 12 pins
but one (wire12693/A), mostly at the port registers of clk_pix that the
round moves beside their clock drivers.

Not run
-------

Only the first round was run. The second round, the swap stage,
finishing and sign-off were not run with the change. At the slice the
change adds only a second slew repair with no margin after the first, and
the slice's ECO was not run again. The change entered the flow
after release 1.1 (run R40) and is not part of it.
