.. ==========================================================================
.. R27_release.rst  --  clean make signoff of both levels
.. ==========================================================================

R27 Clean make signoff of both levels
=====================================

Run R27 is one `make signoff THREADS=8 SIGNOFF_THREADS=8
SLICE_SIGNOFF_THREADS=6` from an empty build folder at commit c91eb12. It
was started at a8a57b3 and restarted twice while the slice's stages ran:
once for the ring's hold budget in the top's ECO (bb551bf), which was
taken into the checkout before any stage that reads flow/eco.tcl had
begun, and once to run the slice's sign-off beside the top's flow
(77fd035), which failed the slice's sign-off step on the kit's stamp, which
both lanes wrote under one name (fixed in c91eb12). Each restart reran
nothing whose inputs were unchanged, so every stage's inputs are those of
c91eb12. The sign-off folder of the make was refilled by a second sign-off
run of each level with --record, which wrote runs/signoff.csv, and the
checkout had the shared lock beside it for those runs.

Slice
-----

The slice repeats R24 figure for figure, since its inputs are those of
3fa1c4f and the flow gives the same result at seven and eight threads. The
route stage read +19.8 ps on its global routes and -18.2 ps once extracted,
on the column select path, and placed 4,225 hold buffers at global route.
The ECO round resized 62 cells and routed 2,856 nets again. Its first route
session ended on a pin without access (DRT-1231, exit status 3), and the
second ran clean.

=====================================  ================  ================
Figure, slice                          Flow              Sign-off
=====================================  ================  ================
Setup at SS, routed and extracted      -18.2 ps          not run
Setup at SS, TT, FF after the ECO      +10.3 ps at SS    +10.3, +141.0,
                                                         +199.1 ps
Hold at SS, TT, FF                     +36.3 ps SS,      +36.1, +21.4,
                                       +10.9 ps FF       +11.1 ps
clk_pix insertion at SS                196.1 ps          196.1 ps
Clock slew at TT                       not read          38.2 ps
IR drop, worst rail                    not read          0.50%
Power                                  not read          17.33 mW
Wire length                            186,030 um        185,998 um
=====================================  ================  ================

Top
---

The top's tree stage read -7.2 ps at SS. Its route stage read -7.5 ps on
its global routes with no overflow, placed 4,091 hold buffers, and
extracted -10.2 ps and -4.8 ps of hold at FF. The first ECO round moved
four port registers of clk_pix to the registers' mean, padded four slice
clock pins to within 4 ps of the DR-12 target (371.2 ps at SS), placed 86
slew repeaters on 62 nets and 149 hold buffers on 108 endpoints, among
them the ring's inputs under their tighter budget, and routed 3,473 nets
again in 55 minutes. The second round, on the first round's extraction
(+22.9 ps setup, +7.2 ps hold at FF), placed 21 repeaters and 3 hold
buffers. Setup needed neither sizing nor the pad step in either round.

.. code-block:: text

   Block clock pins against 371.2 ps (registers' mean 547.3 ps less 176.1 ps): before, after, pads
     u_slice0/clk_pix        338.5    370.3    2
     u_slice1/clk_pix        367.3    367.3    0
     u_slice2/clk_pix        339.1    371.0    2
     u_slice3/clk_pix        356.2    370.8    1
     u_slice4/clk_pix        367.0    367.0    0
     u_slice5/clk_pix        357.5    372.0    1

=====================================  ================  ================
Figure, top                            R26               R27
=====================================  ================  ================
Setup at SS, TT, FF                    +10.2, +149.6,    +22.7, +151.0,
                                       +222.2 ps         +228.3 ps
Hold at SS, TT, FF                     +8.9, +11.7,      +18.2, +17.8,
                                       +10.2 ps          +10.1 ps
Slew pins over 200 ps                  0                 0
clk_pix port skew, SS                  48.3 ps           24.0 ps
Clock slew, TT                         30.1 ps           37.8 ps
IR drop, worst rail                    1.60%             1.60%
Power, top with six slices             108.2 mW          108.5 mW
Wire length                            467,331 um        469,866 um
drc, sampled windows                   328 of 1,638      328 of 1,638
=====================================  ================  ================

The worst setup path is the crossing of pix_in_valid[5] into stripe 5, as
in R26, and the worst hold path at FF lies inside the ring head
(u_ring_head.g_shadow[2].stored[7] to committed[2][7]).

Sign-off and own checks
-----------------------

Both levels gave SIGNOFF PASS inside the make (the slice's without the
lock, which the checkout could not see then, and the top's with it), and
again with --record, from which runs/signoff.csv comes. The sign-off
command also ran on each level with --release from the repository's folder
at commit dc9c2ce, on R27's build, and gave SIGNOFF PASS at both levels.

The own checks ran inside the make. At the slice, reset simulation of the
RTL and the netlist, the scan flush of 4 chains, SLVT (15.80%), the
floorplan and the stage margin pass, and the RC fit fails (wire capacitance
+2.06%, 117 of the 1,000 worst paths over 5%). At the top, reset
simulation, the scan flush of 27 chains on the top's model of the slices
and again through the six slices' own final netlists, SLVT (5.79%), the
floorplan and the stage margin pass, and the RC fit fails (+12.76%, 296
paths over). The top's stage margin is measured here on a run of its own
for the first time with its 10 ps tree margin: the tree stage read
-7.2 ps, which predicts -17.2 ps, and the routed top extracted -10.2 ps,
7.0 ps apart.

Flat timing passes three of its four sessions and misses one endpoint in
the fourth:

.. code-block:: text

   flat_timing SS func: setup 10.3 ps, 0 violators, hold 18.2 ps, 0 violators; ... PASS
   flat_timing SS shift: setup 880.4 ps, 0 violators, hold 18.4 ps, 0 violators; ... PASS
   flat_timing FF func: hold 9.3 ps, 0 violators; ... PASS
   flat_timing FF shift: hold -1.2 ps, 1 violators; ... FAIL

The ring inputs that failed on R26 pass. The miss is axi_rdata[29] into
u_axi_master.beat_data[29] in shift at FF, where flat timing counts the
input from a clk_axi reference at 200.9 ps of clock network delay, and
sign-off's clk_axi mean at FF is 234.3 ps in both modes. The top's
sign-off reads every hold path of the top at FF at +10.1 ps or more. The
likely cause is that OpenSTA leaves the registers behind clock gates
unclocked in the flat shift session, which moves its mean, but this was
not investigated further. An AXI input hold budget in the ECO, as for the
ring, would cover it and has not been run.

`make signoff` ended with two failed steps, the own checks of each level
(the RC fit at both, flat timing at the top), as its failed.txt records.
Every sign-off and hand-off step passed, and the hand-off views of both
levels were written.
