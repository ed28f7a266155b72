.. ==========================================================================
.. R20_top_eco_repeaters.rst  --  R19's second ECO round with strong repeaters
.. ==========================================================================

R20 Second ECO round with strong repeaters
==========================================

Run R20 repeats the second ECO round of R19's top at commit 8cfd693, which
keeps buffers weaker than BUFx6f out of the ECO's slew and setup repair
and routes each round in a session of its own. It started from a copy of
R19's first-round database and its extracted parasitics (6_2_eco.odb and
6_2_eco.spef) and the signed-off slice of R19, and ran flow/eco.tcl and
flow/eco_route.tcl with ECO_ROUND=2 and flow/finish.tcl by hand at six
threads, in a checkout and build folder of its own. The first round was
not run again, so its repeaters, sized with no wire on their new nets,
stay in the database.

The round found 33 slew pins, one setup endpoint and 8 hold endpoints, and
changed 74 cells (44 repeaters in 29 nets, 20 resized, 8 hold buffers). Its
route of 923 nets ended with no violation and no unreached pin, in 43
minutes. Sign-off ran from the repository's folder with every check but
drc, bench, coverage and mutants (``signoff run signoff/dmu_top.toml
--only ...``); goals then failed only for want of the bench's figures.

=====================================  ============  ============
Figure, sign-off                       R19           R20
=====================================  ============  ============
Setup at SS, worst                     -72.3 ps      -26.1 ps
Setup at SS, endpoints missed          2             1
Hold at SS, TT, FF                     +4.5, +7.5,   +4.2, +7.5,
                                       +4.9 ps       +5.0 ps
Slew pins over 200 ps at SS            12            2
Worst slew                             314.7 ps      238.4 ps
clk_pix port skew                      48.6 ps       48.3 ps
Clock slew, TT                         30.1 ps       30.1 ps
IR drop, worst rail                    1.60%         1.60%
Wire length                            467,130 um    467,408 um
=====================================  ============  ============

The one miss is the crossing of pix_in_valid[5] into stripe 5, through
eight repeaters from the route stage and both ECO rounds, whose estimate
after the repair read +5.9 ps at SS since the new nets' wires still count
as free. The two slew pins are wire12261/A at 238.4 ps and wire18902/Y at
201.7 ps. Clocks, routing, LVS, IR, power, equivalence, gate-level
simulation, crossings and levels pass. drc did not run on this database.
