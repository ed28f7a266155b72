.. ==========================================================================
.. R12_top_clock_estimate.rst  --  top clock tree on the fitted clock wires
.. ==========================================================================

R12 Top clock tree on the fitted clock wires
============================================

Run R12 rebuilt the top from its tree stage to GDS against the signed-off
slice of R08, with ``make finish LEVEL=dmu_top SLICE_AS_BUILT=1 THREADS=8``.
Its scripts were those of commit 3e7db33 with three changes, which the
commit after it holds: the top's clock wire estimate (flow/clock_rc.tcl),
the removal of the repeaters on the register tree's root, and the
resizer's slew repair at the start of the ECO. It also gave the tree
builder clusters of at most 12 sinks within 30 um at the top; that setting
was dropped again after this run (see Clock slew). The sign-off command
then ran its slack, clocks, electrical, parasitics, routing and lvs checks
on the result. The other checks were not run on it.

Causes
------

The routed top of R11 was read against the tree stage's estimate on the
same database (its clock nets' wires by layer, their extracted resistance
and capacitance, and the arrival at every clock pin, estimated and
extracted):

- The 1,071 clock nets held 58.6 mm of wire, 30.4 mm of it on M2 and M3
  near the sinks, where the estimate assumes M5. Their extracted
  capacitance was 13% above the estimate's and their resistance 1.73 times
  it. With the resistance doubled and the capacitance raised 13%, the
  estimated mean arrival came within 3% of extraction on clk_axi and
  clk_ring.
- The register tree's root net ran from the trunk's end back to the
  clk_pix port and out again, 370 um, through two repeaters that the tree
  builder's net repair had put by the port before the root moved. The first
  of them was the worst data slew of R11 (271 ps at SS), and the trunk
  buffer beside it read 244 ps of input slew once extracted.
- 568 clock pins read over 80 ps of slew at SS extracted, against 74
  estimated, nearly all on the FIFO's gated leaves.

Results
-------

=================================  ============  ============
Figure                             R10           R12
=================================  ============  ============
clk_pix insertion at the tree      479.5 ps      522.9 ps
clk_pix insertion, extracted       653.5 ps      589.8 ps
Hold buffers before global route   4,013         4,743
Setup at global route              -13.7 ps      +30.5 ps
Hold at global route, FF           -42.3 ps      -11.3 ps
Router rounds to 0 violations      7             4
Setup at SS, extracted             -73.3 ps      -29.9 ps
Hold at FF, extracted              -86.0 ps      -10.8 ps
=================================  ============  ============

The ECO then repaired 135 slew misses with 138 buffers, resized for setup
and added 83 hold buffers; 6,082 nets were routed again, to 0 violations
in six rounds. The sign-off command read:

.. code-block:: text

   slack        setup -10.0 ps at SS, 3 endpoints (pix_in_eol of stripe 5 worst)
                hold -0.8 ps at SS on axi_rdata[16], met at TT and FF
   electrical   1 pin over the 200 ps slew at SS (wire14344/A, 223 ps)
   clocks       clock slew 134.2 ps at TT on 645 FIFO clock pins;
                port skew of clk_pix 74.2 ps against 57.9 ps
                (pix_out_hsync and pix_out_vsync)
   parasitics, routing, lvs   pass

Setup
-----

The three setup misses are inputs that cross a slice row to stripe 5. The
top's registers came out 67 ps later extracted than at the tree stage, and
the slices' clock pins as estimated, so the pins led the registers' mean by
259 ps instead of one slice insertion (181 ps). The ECO now pads each
slice's clock pin again on the extracted parasitics (flow/clock_feed.tcl).

That ECO was run by hand on R12's route, with flow/clock_feed.tcl as
committed after this run and the ECO's slew margin still at 10 ps. It
added two or three BUFx2 to each pin, which then lay within 5 ps of the
target (408.6 ps at SS). The sign-off command's slack, clocks, electrical,
lvs, routing and parasitics checks then read:

.. code-block:: text

   slack        setup met, +11.0 ps at SS; hold -1.4 ps at SS on axi_rdata[16]
   electrical   1 pin over the 200 ps slew at SS (wire14344/A, 223 ps)
   clocks       clock slew 137.1 ps at TT on 644 pins; port skew of clk_pix
                74.3 ps against 57.9 ps

The hold miss is an input whose budget counts from the registers' mean,
which the ECO had taken before it read the parasitics; it now reads the
constraints again after them. Flat timing across both netlists on that
result (``make check-flat-timing``) read FF hold -3.7 ps (15 violators)
against -98.5 ps on R10, but SS setup -51.7 ps (36 violators) on the same
inputs that the views read as met. The slice's view gives pix_in_eol a
setup of 155.7 ps at SS; flat timing reads the path from that pin to
pix_in_ready about 60 ps worse, since the view holds neither the 5% OCV on
the slice's own data and clock paths (write_timing_model left the arcs the
same with the derates set) nor the slower slew that the top's long wire
brings to the pin.

Clock slew
----------

The cluster setting did not reach the FIFO: the tree builder clusters sinks
only on its largest nets, and ended each FIFO entry's H-tree at 16 sinks
across 40 x 27 um as before. The worst pin, u_grid_fifo.entry[2478], sits
on such a leaf. The tree stage now splits those leaves itself (run R13).
