.. ==========================================================================
.. R17_top_extraction.rst  --  top on extraction with the kit's cut resistances
.. ==========================================================================

R17 Top on extraction with the kit's cut resistances
====================================================

The flow read the routed top of R14 at -45.6 ps of setup at SS, and the
sign-off command read the same database at +1.5 ps. The gap was traced on
R14's final database, one corner loaded, to the parasitics alone: the
flow's SPEF and the command's gave the worst clk_pix path (read_select[8]
to word_bits[32]) -45.6 ps and +42.6 ps, with the same constraints and
libraries. The SPEFs differ only in via resistance:

.. code-block:: text

   flow, R14 final.spef            sign-off, R14 parasitics/SS.spef
   14 *1:26 *1:35 78.1313          9 *1:26 *1:35 17.2
   18 *1:41 *41743:A 21.515        13 *1:43 *41743:A 17.2

The technology LEF gives no cut resistance. The sign-off command sets the
kit's values (17.2 ohms on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7,
6.3 on V8 and V9) before it extracts. The flow did not, and OpenRCX took
the value that set_layer_rc had last written for each via, which is the
wire estimate's fitted value scaled by the routed over the estimated via
count: up to 86 ohms a cut at the top and 41 in the slice. Commit 6c42a68
sets the kit's values before every extraction of the flow (extract_routed
in flow/open.tcl), and R14's final database extracted that way reads the
path at +42.6 ps, as sign-off does. The slice and top wire values were
refitted on the new extraction (commit 2c2b1ea, run R19 and later).

The same commit repairs slew again after the route stage's setup repair,
which had removed buffers on a crossing in R15, and lets the ECO's
detailed route free the nets around a pin that lost its access point
(DRT-1231) and route again.

Run
---

R17 rebuilt the top from synthesis at commit 6c42a68 with ``make finish
LEVEL=dmu_top SLICE_AS_BUILT=1 THREADS=8`` in its own checkout and build
folder, on a copy of R15's slice (R08's routed slice with R15's views). The
slice's finishing stage was first run again on its routed database, so
that its SPEF and views rest on the new extraction, which reads the slice
at +11.8 ps of setup at SS where its old SPEF read -7.1 ps. The wire values
were still those of R06 and R13, and the scan order the old snake.

==================================  ============  ============
Figure                              R14           R17
==================================  ============  ============
Setup at SS after the tree          -1.7 ps       -51.8 ps
Hold buffers at the tree            4,919         4,852
Setup at global route               -22.4 ps      -27.6 ps
Hold at global route, FF            -35.5 ps      -23.4 ps
Slew pins after the setup repair    not repaired  13
Router violations                   0             0
Setup at SS, extracted              -45.6 ps      -1.0 ps
Hold at FF, extracted               -58.9 ps      +3.3 ps
clk_pix insertion, extracted        617.0 ps      500.4 ps
==================================  ============  ============

ECO
---

The first round moved four port registers of clk_pix to within 5 ps of the
registers' mean (500.4 ps), padded u_slice0's clock pin by one cell,
repaired 298 slew pins and 5 hold endpoints, and routed 8,943 nets again
for 355 changed cells. In the router's third pass, with 593 violations
left, it stopped on a pin that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_grid_distributor.g_link\[2\].u_near.skid_data\[0\]$_DFF_P_/SI does not have access point
   eco: no access point on u_grid_distributor.g_link\[2\].u_near.skid_data\[0\]$_DFF_P_/SI, 167 nets around them routed again

The stage then freed the nets around that pin and ran detailed_route again
in the same session, as commit 6c42a68 wrote it. That second route fell to
593 violations in four passes and stayed there for the remaining sixty,
each pass taking under a second, so the router found nothing it could
change. The round wrote its database with the 593 violations. The second
round (89 cells, 1,718 nets) routed without violation in its own area, and
the finishing stage read -120.6 ps of setup at SS, on the crossing into
stripe 2 through two BUFx2 repeaters that the first round had placed, one
of them driving 36.2 fF at 181.9 ps of slew. The run was not signed off.

Commit 2404ce5 routes each ECO round in a session of its own
(flow/eco_route.tcl), which lists the unreached pins and exits with status
3, and make starts it again from the repaired database with the nets
around those pins freed. Run R19's first round routed without DRT-1231.

The stage times at eight threads were 62 minutes for the route, 98 for the
first ECO round with its second route, and 48 for the second round.
