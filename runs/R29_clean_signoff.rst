.. ==========================================================================
.. R29_clean_signoff.rst  --  clean make signoff with the corrected flat timing
.. ==========================================================================

R29 Clean make signoff with the corrected flat timing
=====================================================

Run R29 is one `make signoff THREADS=8 SIGNOFF_THREADS=8
SLICE_SIGNOFF_THREADS=6` from an empty build folder at commit 34aef86. It
was started at e2aba13 and restarted once, at the slice's route stage, to
take in the hand-off's constraints by mode and corner (34aef86). That
commit changes no input of a flow stage, so the restart reran only the
route stage that it had stopped, and every stage's inputs are those of
34aef86. The checkout had the shared lock beside it throughout.

Cause
-----

Flat timing had failed R27 in shift at FF by 1.2 ps on one endpoint,
axi_rdata[29] into u_axi_master.beat_data[29], where the top's sign-off
read +14.8 ps on the same path. The flat FF shift report showed the cause
in its own table: 1,214 of the top's 1,351 clk_pix registers and 1,558 of
each slice's 3,532 had no clock arrival.

.. code-block:: text

   Level       Registers  Unclocked  Clock pin       Mean  Insertion
   dmu_top           137       1214                 355.1
   u_slice0         1974       1558      235.1      341.4      106.3

The kit's ICG cells give their CLK to GCLK arc under the condition
"(ENA) + (!ENA * SE)". With scan_en held at 1 in shift, OpenSTA passes no
rising edge through such a gate, as the sign-off command's help on timing
states for ASAP7, so every register behind a clock gate went unclocked and
its paths untimed. The mean clock arrival that sets each port budget was
then taken over the free registers alone: clk_axi's reference lay at
200.9 ps of clock network delay where sign-off's mean is 234.3 ps, so
every AXI input was budgeted 33 ps early for hold.

Fix
---

flow/clock_gates.py writes a copy of each of the kit's flip-flop libraries
in which the open gate's arc has no condition, and a list of the kit's
libraries by corner with those copies in their place (commit e2aba13). It
stops when a flip-flop library holds no ICG cell or an ICG cell lacks that
arc. Flat timing reads the list, and a session now fails when a register
of clk_pix has no arrival. Read again on R27's final netlists, every
register is clocked in all four sessions, clk_axi's mean at FF is
234.3 ps, and shift passes at FF with +9.3 ps of hold; with the kit's own
libraries the same check fails on the unclocked registers (tests README,
section 7.3).

The hand-off now also writes the constraints of each mode and corner as
read on the finished level, each port budget naming its reference
register (flow/handoff_sdc.tcl, 34aef86), and reads each file back in a
session of its own, which must time the level alike. Those sessions read
the same library copies.

Results
-------

R29 repeats R27 exactly: the final netlists of both levels are identical
byte for byte, the flow's reports of the top's ECO and finishing stages
are identical, and every figure of both sign-off reports is R27's (the
bench's run time aside). The slice's route stage read -18.2 ps extracted
and its ECO route restarted once on DRT-1231, as in R27; the top's route
stage read -7.5 ps at global route and -10.2 ps extracted, and its two ECO
rounds gave +22.9 and +22.8 ps.

=====================================  ================  ================
Figure (sign-off, R29)                 Slice             Top
=====================================  ================  ================
Verdict                                SIGNOFF PASS,     SIGNOFF PASS,
                                       29 passed         30 passed
Setup at SS, TT, FF                    +10.3, +141.0,    +22.7, +151.0,
                                       +199.1 ps         +228.3 ps
Hold at SS, TT, FF                     +36.1, +21.4,     +18.2, +17.8,
                                       +11.1 ps          +10.1 ps
Clock slew, TT                         38.2 ps           37.8 ps
IR drop, worst rail                    0.50%             1.60%
Power                                  17.33 mW          108.5 mW
Wire length                            185,998 um        469,866 um
drc                                    pass              pass (2,042 s)
=====================================  ================  ================

Own checks
----------

The own checks ran inside the make. At the slice, reset simulation of the
RTL and the final netlist, the scan flush of 4 chains, SLVT (15.80%), the
floorplan and the stage margin (-16.7 ps apart) pass, and the RC fit fails
(117 of the 1,000 worst paths over 5%; wire capacitance +2.06%). At the
top, reset simulation of the RTL and the final netlist, the scan flush of
27 chains on the top's model of the slices and again through the six
slices' final netlists, SLVT (5.79%), the floorplan, the stage margin
(7.0 ps apart) and the mutant proofs pass, and the RC fit fails (+12.76%,
296 paths over). The RC fit stays in signoff/pending after three fits of
the slice and four of the top, so each level's own-check step ends
failed, as its failed.txt records.

Flat timing passes all four sessions, with every register of clk_pix
clocked:

.. code-block:: text

   flat_timing SS func: setup 10.3 ps, 0 violators, hold 18.2 ps, 0 violators; ... PASS
   flat_timing SS shift: setup 537.7 ps, 0 violators, hold 18.2 ps, 0 violators; ... PASS
   flat_timing FF func: hold 9.3 ps, 0 violators; ... PASS
   flat_timing FF shift: hold 9.3 ps, 0 violators; ... PASS

Against R27, shift's setup at SS fell from +880.4 to +537.7 ps and its
hold at SS from +18.4 to +18.2 ps, as the registers behind the gates are
now timed; the worst shift paths are func's.

Hand-off
--------

The hand-off steps of both levels passed and wrote the views of R27 and,
new in R29, the constraints of each mode and corner. Each of the twelve
files was read back in a session of its own and timed its level as the
level's own constraints do. In func they read the sign-off figures: at the
top setup +22.7, +151.0 and +228.3 ps and hold +18.2, +17.8 and +10.1 ps at
slow, typical and fast, and at the slice +10.3, +141.0 and +199.1 ps and
+36.1, +21.4 and +11.1 ps.

`make signoff` ended with two failed steps, the own checks of each level
(the RC fit), as its failed.txt and summary.txt record ("2 failed"). Every
sign-off and hand-off step passed. No --record run was made on R29: its
figures are R27's, which runs/signoff.csv holds, and `signoff run
--release` was not run on R29.
