.. ==========================================================================
.. R19_clean_signoff.rst  --  both levels rebuilt and signed off from clean
.. ==========================================================================

R19 Both levels from a clean build
==================================

Run R19 is ``make signoff THREADS=6 SIGNOFF_THREADS=6`` from a checkout of
commit 2b238a8 with an empty build folder. It rebuilds the kit settings,
the slice and the top from synthesis, with the kit's cut resistances in
every extraction and the wire values refitted on them (run R17), and the
scan chains stitched by clock net (run R18). It then runs the sign-off
command, the own checks and the hand-off views of each level. The checkout
lay outside the repository's folder, so the command's lock check had no
limits beside it there and read not applicable. The slice's sign-off was
therefore run again from the repository with ``signoff run
signoff/dmu_slice.toml --record`` on the same build, which also wrote
runs/signoff.csv.

Slice
-----

The slice passes every check of the sign-off command: SIGNOFF PASS, 28
checks passed, with lock, drc (44 sampled windows) and record. In the run
from the checkout only record failed, on the cell area and wire length
that the new scan order lowered below the recorded figures. Six of the
seven own checks pass. check-rc-fit fails with 110 of the 1,000 worst
paths over 5% (worst 20.4%), as before on port and scan paths whose delay
is mostly wire. The figures before are R08's sign-off and the old snake's
build of run R18.

=====================================  ============  ============
Figure                                 Before        R19
=====================================  ============  ============
Setup at SS, sign-off                  +11.8 ps      +18.2 ps
Hold at FF, sign-off                   +0.6 ps       +8.3 ps
Hold buffers at the tree               1,281         302
Hold buffers at global route           5,186         4,235
Scan hops changing clock net           1,819         61
Scan hop length                        20.6 mm       8.2 mm
Cell area                              4,775.1 um2   4,634.9 um2
Wire length                            199,660 um    185,940 um
clk_pix insertion at SS                197.2 ps      196.1 ps
Power                                  17.44 mW      17.28 mW
=====================================  ============  ============

Most hold buffers that remain are placed by the route stage's hold repair,
whose 20 ps margin was set for hops between clock branches, which are now
few. On the tree database of run R18, 3,047 of the 3,870 register inputs
under 20 ps of hold slack were scan inputs, and none was below zero.

Top
---

The top was built on that slice. The new scan order cut the top's scan
hop length from 268.9 mm to 60.0 mm and its hops between clock nets from
5,306 to 176, which took most of the hold buffers and much of the wire:

=====================================  ============  ============
Figure                                 R17           R19
=====================================  ============  ============
Setup at SS after the tree             -51.8 ps      -9.6 ps
Hold buffers at the tree               4,852         1,061
Logic cells after the tree             29,096        23,123
Setup at global route                  -27.6 ps      +13.0 ps
Hold at global route, FF               -23.4 ps      -14.9 ps
Hold buffers before global route       5,114         4,227
Wire length, routed                    692,939 um    465,171 um
Router violations                      0             0
Setup at SS, extracted                 -1.0 ps       -3.7 ps
Hold at FF, extracted                  +3.3 ps       -16.8 ps
clk_pix insertion, extracted           500.4 ps      545.9 ps
=====================================  ============  ============

The first ECO round moved the four port registers of clk_pix to within
5 ps of the registers' mean, padded five slice clock pins by one or two
cells to within 9 ps of their target, repaired 51 slew pins and 114 hold
endpoints with 60 repeaters and 148 hold buffers, and routed 2,704 nets
again without violation and without DRT-1231. Its estimate read +19.0 ps
of setup, but its extraction read -62.1 ps: the repair's repeaters were
sized with no wire on their new nets (EST-0027). The second round
(86 cells, 1,009 nets) estimated +1.1 ps and placed more repeaters of the
same kind.

Sign-off of the top (SIGNOFF FAIL) passes IR drop, clocks (the port skew
of clk_pix and clock slew at every corner, and only the pending row
dmu_top:clocks, which no longer has a miss under it, fails the check),
hold at every corner (+4.5 ps at SS, +7.5 ps at TT, +4.9 ps at FF), LVS,
routing, power, bench, mutants, gate-level simulation, equivalence,
crossings and drc (328 sampled windows of 1,638, in 35 minutes). Its
levels check failed because the slice's run in the same build folder had
failed on record alone, before the slice's figures were recorded.
Setup at SS fails on two endpoints only, both crossings through the
second round's BUFx2 repeaters:

.. code-block:: text

   -0.072274 u_slice1/pix_in_sof    from pix_in_sof[1]
   -0.039523 u_slice5/pix_in_valid  from pix_in_valid[5]
        1   33.7128    0.1696    0.0538    1.2111 v wire19117/Y (BUFx2_ASAP7_75t_L)
        1    1.7490    0.0223    0.1144    1.3255 v wire19116/Y (BUFx2_ASAP7_75t_L)

The electrical check fails on 12 pins over 200 ps at SS (worst 314.7 ps
at wire19133/A), eleven of them on the second round's repeaters. Commit
8cfd693 keeps repeaters weaker than BUFx6f out of the ECO's slew and setup
repair. Placement estimates made beside the SPEF, the other way to give
the new nets a wire, stop repair_design with EST-0104.

Own checks of the top, on its final netlists: reset simulation of the RTL
and of the netlist and the scan flush of 27 chains pass. check-rc-fit
fails with wire capacitance +11.88% and 295 of the 1,000 worst paths over
5% (worst 34.0%, pixel crossings), on the top's values fitted on R14,
whose scan order and wire length this top no longer has. check-stage-margin
fails: -9.6 ps after the tree with its 30 ps margin predicts -39.6 ps, and
the flow's final report reads -77.1 ps, which includes shift paths from
scan_en timed at the functional period; sign-off reads -72.3 ps. Flat
timing across both netlists reads setup -61.5 ps (3 violators) and hold
-10.2 ps (2) at SS, and hold -4.8 ps (8 violators) at FF in func mode, and
passes in shift mode. The mutant proofs and the SLVT and floorplan checks
pass, so six of the nine own checks of the top pass. make handoff built the
views of both levels. ``make signoff`` ended with 2 of its 6 steps passed:
the slice's sign-off (record, as above) and own checks (check-rc-fit), and
the top's sign-off and own checks failed.
