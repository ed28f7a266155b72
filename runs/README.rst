.. ==========================================================================
.. README.rst  --  run table
.. ==========================================================================

Runs
====

Each run below is recorded in a file of its key. Setup slack is at the SS
corner (0.63 V, 100 C) with 5% OCV and 35 ps of uncertainty; before the
clock tree, clocks are ideal. Hold, overflow and DRC are not measured before
the stages that produce them. Area is the placed design area (cells and
macros).

=====  =========  ========  =========  =========  ==========  ========  ========  =======  ==============
Run    Level      Commit    Stage      WNS (ps)   TNS (ps)    Hold      Overflow  DRC      Area (um2)
=====  =========  ========  =========  =========  ==========  ========  ========  =======  ==============
R01    dmu_slice  c105177   placement  +46.6      0           not run   not run   n/a      10,329
R02    dmu_slice  b7090a9   placement  +49.8      0           not run   not run   n/a      9,844
R03    dmu_top    b7090a9   placement  -973.0     -220,877.9  not run   not run   n/a      121,946
R05    dmu_slice  13b58cd   GDS        +16.2      0           +4.3      0         1        19,588 (die)
R06    dmu_slice  72b8044   GDS        +8.3       0           +0.6      0         0        19,588 (die)
R07    dmu_top    a810be8   gl. route  +29.9 cts  0           +0.6 cts  373,151   n/a      148,814 (die)
R08    dmu_slice  a810be8   sign-off   +11.8      0           +0.6      0         0        19,588 (die)
R09    dmu_top    fc69919   GDS        -250.8     -6,502.0    -169.4    118,090   184,426  160,388 (die)
R10    dmu_top    b978885   GDS        -58.5      -406.0      -61.2     0         0        160,388 (die)
R11    dmu_top    b978885   ECO        -34.0      -88.6       +3.9      0         0        160,388 (die)
R12    dmu_top    3e7db33*  ECO        -10.0      -21.2       -0.8      0         0        160,388 (die)
R13    dmu_top    68fbf7e   sign-off   -52.1      -110.0      +1.5      0         0        160,388 (die)
R14    dmu_top    89fd7e4   sign-off   +1.5       0           -26.6     0         0        160,388 (die)
R15    dmu_top    121a500   ECO        -16.0      n/a         +5.0      15        0        160,388 (die)
R17    dmu_top    6c42a68   GDS        -120.6     -285.5      +6.0      0         593      160,388 (die)
R18    dmu_slice  77a118c   gl. route  +5.9       0           +19.2     0         n/a      19,588 (die)
R19    dmu_slice  2b238a8   sign-off   +18.2      0           +8.3      0         0        19,588 (die)
R19    dmu_top    2b238a8   sign-off   -72.3      -111.8      +4.5      0         0        160,388 (die)
R20    dmu_top    8cfd693   sign-off   -26.1      -26.1       +4.2      0         0        160,388 (die)
R21    dmu_slice  1822ee6   sign-off   -18.2      -19.1       +11.1     0         0        19,588 (die)
R22    dmu_top    398fdb8   sign-off   -6.1       -6.1        +6.4      0         0        160,388 (die)
R23    dmu_slice  3fa1c4f   sign-off   +10.3      0           +11.1     0         0        19,588 (die)
R24    dmu_slice  3fa1c4f   sign-off   +10.3      0           +11.1     0         0        19,588 (die)
R26    dmu_top    a58b78f   sign-off   +10.2      0           +8.9      0         0        160,388 (die)
R27    dmu_slice  c91eb12   sign-off   +10.3      0           +11.1     0         0        19,588 (die)
R27    dmu_top    c91eb12   sign-off   +22.7      0           +10.1     0         0        160,388 (die)
R28    dmu_top    bb551bf   GDS        +10.4      0           +10.2     0         0        160,388 (die)
R29    dmu_slice  34aef86   sign-off   +10.3      0           +11.1     0         0        19,588 (die)
R29    dmu_top    34aef86   sign-off   +22.7      0           +10.1     0         0        160,388 (die)
R31    dmu_slice  208176e   GDS        +10.3      0           +10.9     0         0        19,588 (die)
R31    dmu_top    208176e   GDS        +22.8      0           +10.1     0         0        160,388 (die)
R32    dmu_top    1a14aba   route      +31.3      0           -8.1      0         0        160,388 (die)
R33    dmu_top    90a96c2   GDS        -0.6       -0.6        +9.8      0         0        160,388 (die)
R34    dmu_top    1a14aba*  route      -26.3      -36.1       -8.2      0         0        160,388 (die)
R35    dmu_slice  1a14aba*  route      +19.7      0           +13.5     0         0        19,588 (die)
R36    dmu_slice  1a14aba*  GDS        +24.7      0           +10.2     0         0        19,588 (die)
R38    dmu_slice  8ef3a27   sign-off   +24.7      0           +11.6     0         0        19,588 (die)
R38    dmu_top    8ef3a27   sign-off   -1.7       -1.7        +9.9      0         0        160,388 (die)
R39    dmu_top    e2b5fea*  sign-off   +16.1      0           +9.9      0         0        160,388 (die)
R40    dmu_slice  972656c   sign-off   +24.7      0           +11.6     0         0        19,588 (die)
R40    dmu_top    972656c   sign-off   +16.1      0           +9.9      0         0        160,388 (die)
R41    dmu_top    8ef3a27*  route      +15.8      0           -8.3      0         n/a      160,388 (die)
R42    dmu_top    8ef3a27*  route      -43.4      -147.0      -11.9     0         n/a      160,388 (die)
R43    dmu_top    8ef3a27*  route      +40.3      0           -8.1      0         n/a      160,388 (die)
R44    dmu_top    8ef3a27*  ECO 1      +12.3      0           +2.0      n/a       0        160,388 (die)
R45    dmu_slice  89bee66   sign-off   +24.7      0           +11.6     0         0        19,588 (die)
R45    dmu_top    89bee66   sign-off   +19.5      0           +8.7      0         0        160,388 (die)
R46    dmu_top    6a6e9df   sign-off   +19.5      0           +9.7      0         0        160,388 (die)
R47    dmu_slice  29191dd   sign-off   +24.7      0           +11.6     0         0        19,588 (die)
R47    dmu_top    29191dd   route      -7.8       -7.8        -7.3      0         0        160,388 (die)
=====  =========  ========  =========  =========  ==========  ========  ========  =======  ==============

A commit marked * ran with uncommitted changes to its scripts, which its
record lists and the next commit holds. R38 is the clean run for release 1.1,
whose top missed setup, and R39 is R38's top through the new swap step,
run by hand; both are recorded in R38_release_run.rst. At the top, the DRC column counts the detailed router's violations; the
rule deck's result on R10 is in its record. The sign-off command ran on R14's
route without the ECO, whose detailed route stopped (DRT-1231), and R15's
figures are the ECO's own estimate after its first round; both records
give the commits at which each stage ran. R04 is a run of the top bench
against the sign-off command's mutant draw, before and after the bench was
strengthened. R16 is also a bench run, in which the top bench catches one
more mutant of that draw and proofs show three of its survivors
equivalent. R18 compares the slice's scan order by clock net with the
old snake through global route. R17's figures are the flow's on its final
database, whose first ECO round left 593 router violations. R19 is the
first run of both levels from an empty build folder; its top's figures
are the sign-off command's. R20 repeats R19's second ECO round and was
run through sign-off without drc, bench, coverage and mutants. R21 is a clean run
stopped after its slice missed setup; R22 adds a third ECO round to R20's
top and R23 an ECO round to R21's slice, both run by hand and run through
sign-off's timing, electrical and clock checks only. R24 is a clean run of
commit 3fa1c4f whose slice gives SIGNOFF PASS; its top reads +24.1 ps in
the flow, and its sign-off was not finished in that session. R25 repeated R22's round by sizing alone and was stopped
when it sized nothing. R26 is R19's top after four ECO rounds at four
commits, and gives SIGNOFF PASS. R27 is the release run, one clean make
signoff of both levels at commit c91eb12, with SIGNOFF PASS at both levels,
recorded in signoff.csv. R28 adds a fifth ECO round to R26's top to try the
ring inputs' hold budget; its figures are the flow's, and its sign-off
(run by hand at six threads) also gave SIGNOFF PASS. R29 is a clean make
signoff at commit 34aef86, with flat timing reading the clock gates open in
shift and the hand-off's constraints by corner; it repeats R27 byte for
byte in both levels' final netlists and figure for figure in sign-off.
R30 is a bench run of the slice against the sign-off command's mutant draw,
in which two survivors get new checks in the slice bench, one is proved
equivalent in parts, and three stay open. R31 is a clean rebuild of both levels to GDS
at commit 208176e, not signed off, on which the estimate is split against
OpenRCX by net class and term; its figures are the flow's and repeat
R27's. R32 and R33 build the top on R31's slice with the slice's
wire values alone; R32 was stopped in its first ECO round, and R33's
figures are the flow's, with sign-off's timing group alone run on it
(setup +0.2 ps, hold +9.8 ps). R34 to R36 are the three attempts at the
RC fit's path limit, each with one change in a scratch checkout that its
record gives; R34 and R35 stopped at the route stage, and R36, whose change
the flow took at commit 3847ac0, ran to GDS without sign-off.
R40 is the clean make signoff of release 1.1 at commit 972656c, with
SIGNOFF PASS at both levels and with --release; it repeats R38's slice and R39's top
figure for figure. R41 to R43 are the three attempts at the top's stage margin, each a change
to the tree stage in a scratch build, run from R38's placed top through
the route stage's global route and repair; their figures are the route
stage's at global route, and none was routed.
R44 is the first ECO round of R38's top with the ECO's slew margin kept off
the critical crossings, routed and extracted, with no later stage run.
R45 is one make signoff at commit 89bee66, whose RTL mends the syncs of the
take cycle and the frame start of an abandoned fetch; its slice gave
SIGNOFF PASS, and with --release, and its top failed sign-off's electrical
check on two pins over the slew limit. R46 is R45's build carried on at the
top through the slew stage and the hold round (commits f52715c and
6a6e9df), by make, with sign-off, own checks and hand-off started by hand;
its top gave SIGNOFF PASS with --record and with --release, and its slice
is R45's. Both are recorded in R45_top_sync_and_fetch.rst.
R47 is one make signoff at 29191dd from an empty build folder on a new
machine, stopped in the top's first ECO round: its slice repeated R45's
sign-off figures, and its top R45's tree and route stages. Its record,
R47_clean_rebuild.rst, also holds the partial proof of the top's mutant 10.

The pictures slice_place.png and top_place.png show the placed databases of
R02 and R03, slice_final.png the slice of R27 and top_final.png
(top_small.png at half size) the top of R46, both from the finishing stage's picture, scaled. Sign-off's
timing, layout and deck groups on R06 pass but for electrical (4 SRAM data
pins at 221 ps of slew against 200 ps), with 0.48% IR drop, 17.6 mW, and
234 ps of clk_pix insertion at SS. They were made by flow/picture.tcl, for example::

    PICTURE_DB=build/dmu_slice/4_place.odb PICTURE_PNG=runs/slice_place.png \
    PICTURE_RESOLUTION=0.25 openroad -no_splash -exit flow/picture.tcl
