.. ==========================================================================
.. integration.rst  --  placing and timing CONON-DMU in the chip
.. ==========================================================================

=============================
CONON-DMU Integration Notes
=============================

1 Design
========

CONON-DMU is placed in the chip as one hard block, dmu_top. It holds six
copies of the hardened slice dmu_slice in two rows of three about a
horizontal spine. The spine holds the top's logic: the AXI4 read master and
its clock-crossing FIFO, the grid distributor, the panel timing generator
and the ring head. Pixels enter on the west edge and leave on the east edge.
The AXI, ring, scan, clock and reset ports lie in the middle of the west
edge, where the spine meets it. The ports and their functions are given in
the CONON-DMU Interface, section 1.

The design of commit 89bee66 is not signed off: the RC fit misses its path
limit at both levels, and no one ``make signoff`` has yet passed at the
top. The sign-off command gave SIGNOFF PASS, also with ``--release``, on the
slice of run R45 and on the top of run R46, which was finished by hand on
R45's build. These two levels are the delivered layout.

Every measured figure in these notes names the run that it comes from.
Figures of runs before R45 at the slice, and before R46 at the top, were
measured on earlier builds of that level and were not measured again on
the delivered layout.

2 Views and corners
===================

2.1 Corners
-----------

The views are written at three corners of the kit's libraries, listed
below. Timing is closed with setup at SS, hold at SS and FF, a 5% OCV
derate and an uncertainty of 35 ps for setup and 8 ps for hold (CONON-DMU
Constraints, section 2).

=======  ==========  ==============================================
View     Kit corner  Use
=======  ==========  ==============================================
slow     SS          setup and hold, at 0.63 V and 100 C
typical  TT          power and the clock slew limit
fast     FF          hold
=======  ==========  ==============================================

The project's documents give the voltage and temperature of the SS corner
only, and those of TT and FF are the kit's. The SRAM macros
(fakeram_256x128 and fakeram_256x64) have a typical timing view only. Their
cell delays are derated by 10% each way at every corner, so timing through
an SRAM is an estimate.

2.2 Views by level
------------------

``make views`` writes the slice's views from its final database and its
extracted parasitics, one corner in each tool session. ``make handoff
LEVEL=dmu_slice`` and ``make handoff LEVEL=dmu_top`` finish the level, write
its views and copy them to build/handoff/dmu_slice and build/handoff/dmu_top.
The files of each level are listed below.

============================  =====================  ========================================
File                          Made by                Contents
============================  =====================  ========================================
LEVEL.gds                     handoff                layout, with the slices' layouts in the
                                                     top's and the SRAMs as empty cells
LEVEL.lef                     views (slice),         abstract
                              handoff (top)
LEVEL_slow.lib,               views (slice),         timing model, one corner each
LEVEL_typical.lib,            handoff (top)
LEVEL_fast.lib
LEVEL_slow.clocks,            views (slice),         mean clock arrival at the registers,
LEVEL_typical.clocks,         handoff (top)          by clock, in ps
LEVEL_fast.clocks
LEVEL.v                       handoff                netlist without taps, fill and decap,
                                                     with dmu_slice as instances in the top's
LEVEL.spef                    handoff                parasitics of the level's nets, one
                                                     extraction for every corner
LEVEL_MODE_CORNER.sdc, for    handoff (written)      constraints of one mode as read on the
func and shift at slow,                              finished level at one corner, each port
typical and fast                                     budget naming its reference register's
                                                     clock pin; they source nothing
============================  =====================  ========================================

The slice's abstract blocks M1 to M5 whole but for a notch at each pin
along its edges, and blocks M6 outside its free bands and its supply
straps. The top's abstract blocks every layer on which the top has metal,
M1 to M9, over the whole die, and leaves its signal pins and its M9 supply
straps open. The .clocks files are written beside the views and copied to
build/handoff with them.

The constraints of each mode and corner are written by flow/handoff_sdc.tcl
in a session that loads that corner alone, as sign-off does, and reads the
level's own constraints on its final database and parasitics. Each file is
then read back in a session of its own, which must give the same worst
slack of each clock and the same worst path at every endpoint of an input
port and at every output port, within 0.01 ps; the hand-off fails
otherwise. The sessions read the kit's flip-flop libraries with the arc of
an open clock gate unconditioned (flow/clock_gates.py), since with the
kit's own libraries OpenSTA passes no edge through a gate whose test enable
is held at 1, and shift would take its means from the free registers
alone. A slice file of func at slow, written on run R27's build, whose
clk_pix budgets were moved to another register's clock pin was seen to
fail that reading: 390 of its lines differed, the first an input path at
550.5 ps of setup slack where the level's own constraints gave 538.8 ps.

The hand-off files of the delivered layout were written by run R45 for the
slice, in its ``make signoff``, and by run R46 for the top. The top's
files timed the level as its own constraints do, in both modes at the
three corners.

3 Clocks
========

3.1 Insertion delays
--------------------

The clocks clk_pix (864 MHz), clk_axi (800 MHz) and clk_ring (100 MHz) are
mutually asynchronous. clk_pix and clk_ring reach the slices, and clk_axi
reaches only the top's logic. The table gives the mean clock arrival at the
registers, from the clock port, taken midway between early and late. The
slice's figures are those of its views, measured without a driving cell on
the clock pin (CONON-DMU Specification, section 9.2).

========  =====  ==========================  =========  ==========================  =====
Clock     Level  SS                          TT         FF                          Run
========  =====  ==========================  =========  ==========================  =====
clk_pix   slice  181.2 ps                    142.8 ps   122.5 ps                    R08
clk_ring  slice  153.3 ps                    117.1 ps   97.1 ps                     R08
clk_pix   top    608.9 ps routed,            not        345.3 ps at the tree        R13
                 610.2 ps after the ECO      recorded   stage
clk_ring  top    432.6 ps at the tree stage  not        not recorded                R13
                                             recorded
clk_axi   top    not recorded                not        not recorded
                                             recorded
========  =====  ==========================  =========  ==========================  =====

The sign-off command, which drives the clock pin with the constraints'
BUFx4_ASAP7_75t_L, read 197.2 ps of clk_pix insertion at SS on the same
slice (run R08), against the target of 200 ps. The sign-off command read the
top's registers' mean arrival on the route of run R14 at 583.1, 433.8 and
350.8 ps for clk_pix at SS, TT and FF, 372.9, 290.7 and 245.5 ps for
clk_axi, and 445.3, 332.8 and 270.0 ps for clk_ring.

The clk_axi port of the top drives a single BUFx16f_ASAP7_75t_L beside the
port, which feeds both the slices' branch of the tree and the delay chain
of the top's own registers (run R46). Without it, in run R45, the port's
net ran 125 um to the slices' branch and read 214 ps of slew at SS with
the constraints' BUFx4_ASAP7_75t_L driving the port.

3.2 clk_pix at the slice pins
-----------------------------

The top's clk_pix tree reaches each slice's clock pin earlier than the
top's registers by the slice's insertion delay, to within about one pad of
20 ps. The registers of the slices and of the top so share one mean
arrival, and the slice's port budgets are derived from that (CONON-DMU
Specification, section 9.2). The tree stage sets the relation on its
estimate of the clock wires, and the ECO pads each slice's clock pin again
with BUFx2 cells on the extracted parasitics. The target is the top
registers' mean less the slice's insertion from its slow view.

In the top of run R27, which gave SIGNOFF PASS, the top's registers' mean
at SS was 547.3 ps on the routed database, so the target was 371.2 ps with
a slice insertion of 176.1 ps from the slice's slow view. The arrivals at
the slices' clock pins are listed below: as routed, after the first ECO
round's pads, and on the first round's extracted parasitics, against which
the second round's target was 369.5 ps, with the ECO pads that each pin
gained.

===========  ==========  ============  ===========  ===========
Slice pin    Routed      After pads    Final        ECO pads
===========  ==========  ============  ===========  ===========
u_slice0     338.5 ps    370.3 ps      371.7 ps     2
u_slice1     367.3 ps    367.3 ps      365.6 ps     0
u_slice2     339.1 ps    371.0 ps      372.5 ps     2
u_slice3     356.2 ps    370.8 ps      371.9 ps     1
u_slice4     367.0 ps    367.0 ps      365.0 ps     0
u_slice5     357.5 ps    372.0 ps      373.2 ps     1
===========  ==========  ============  ===========  ===========

Every pin lies within 5 ps of the target, well inside one pad. No pin
needed the pad that the ECO adds for setup (CONON-DMU Specification,
section 9.2). The relation is set and measured at SS only, and its value
at TT and FF is not recorded. No early arrival is planned for clk_ring,
whose slice pins are balanced by the slice's views.

4 Port budgets
==============

4.1 Functional mode
-------------------

Each budget is the external delay, counted from the mean clock arrival at
the top's registers (CONON-DMU Constraints, section 3). The top's budgets in
func are listed below. Every minimum delay is 0.

==============================================  ========  ========  ========
Ports                                           Clock     Input     Output
==============================================  ========  ========  ========
pix_in_valid, pix_in_data, pix_in_sof,          clk_pix   460 ps
pix_in_eol
pix_in_ready                                    clk_pix             460 ps
pix_out_valid, pix_out_data, pix_out_hsync,     clk_pix             580 ps
pix_out_vsync
axi_ar*, axi_r*                                 clk_axi   560 ps    560 ps
ring_in_*, ring_out_*                           clk_ring  5 ns      5 ns
scan_en, scan_in and scan_out of chains 4s to   clk_pix   578.7 ps  578.7 ps
4s+2 and 24
scan_in and scan_out of chain 25                clk_axi   625 ps    625 ps
scan_in and scan_out of chains 4s+3 and 26      clk_ring  5 ns      5 ns
rst_pix_n, rst_axi_n, rst_ring_n                none      none      none
==============================================  ========  ========  ========

The slice's budgets are shares of the period between the top and the slice
and do not reach the chip (CONON-DMU Constraints, section 4).

4.2 Shift mode
--------------

In shift, scan_en is held at 1 and all three clocks run at 10 ns,
asynchronous to each other. Every port of the top then takes half the
period, 5 ns, as input and output delay, with a minimum of 0.

4.3 Assumptions outside the block
---------------------------------

The budgets assume the following outside the block:

- The chip's registers that launch into an input, or capture an output, are
  clocked at the same time as the mean arrival at the top's registers. For
  clk_pix that arrival was 545.3 ps after the port at SS in the sign-off
  of run R27's top (section 3.2).
- The chip's logic and wires take at most the budget of each port, and at
  least 0 ps, counted from that arrival.
- Every input is driven by BUFx4_ASAP7_75t_L, and every output drives 5 fF.
- The clocks keep the 35 ps setup and 8 ps hold uncertainty and the 5%
  derate of the constraints.
- The three clocks are asynchronous. The constraints bound each crossing
  with a maximum delay of the shorter period and use no clock groups
  (CONON-DMU Constraints, section 5).
- The pixel budgets are set for a scaler placed beside the west edge and
  for the panel transmitters at the chip's edge beyond the east edge.

The project's own constraint files by mode read the command at_mean_arrival
of the sign-off tools to set the budgets from the registers' mean arrival.
They are not handed off, since a chip flow has no such command. Chip
integration reads the files by mode and corner of section 2.2, which name
each budget's reference register and source nothing.

5 Resets
========

The three resets are active low and asynchronous at the top's ports. Each is
asserted at once and released through a two-stage synchronizer in its own
clock, and the top bounds the path from each reset port to its synchronizer
to one period of that clock. The resets are listed below.

==========  ========  ===========  ============================================
Reset       Clock     Minimum low  Logic reset
==========  ========  ===========  ============================================
rst_pix_n   clk_pix   200 ns       timing generator, FIFO read side,
                                   distributor, pixel logic of the slices
rst_axi_n   clk_axi   200 ns       AXI master and FIFO write side, and the
                                   fabric port that axi_* connects to
rst_ring_n  clk_ring  200 ns       ring head and the ring nodes of the slices
==========  ========  ===========  ============================================

The minimum of 200 ns is derived in the CONON-DMU Specification, section
2.3. It is counted in clock cycles, so the clocks must run while a reset is
held. rst_axi_n must also reset the fabric port, because a port that is not
reset would still return beats of bursts that the master has abandoned.

No order is required between the resets. A reset of one domain alone is
specified at every crossing (CONON-DMU Specification, section 2.4), and
the ports fall quiet and take transfers again as given in the CONON-DMU
Interface, section 7.1. At power-up the three resets can be asserted
together and released in any order. The settings are then written over the
ring and committed. The head refuses a commit while the pixel domain is in
reset, so the commit is written after rst_pix_n has been released.

After a pixel reset the slices take the last committed set again at the
first start of vertical blanking, when the ring domain holds one, so the
first frame is corrected. A ring reset clears the record of a committed
set. A pixel reset that follows it therefore puts the slices on their
defaults, with correction off, until a set is committed again (CONON-DMU
Interface, section 6.4).

6 Power
=======

6.1 Supply and grid
-------------------

The block has one supply, VDD and VSS, in one voltage domain. The top's
supply pins are its M9 straps. The chip feeds them at points on a 50 um grid
for each rail, which stand for the chip's upper metal, and not along whole
straps (CONON-DMU Specification, section 10). The feed points of the top's
sign-off are listed below, in um from the lower left corner of the die.

====  =====  ==========================  ========================  ======
Rail  Layer  x                           y                         Points
====  =====  ==========================  ========================  ======
VDD   M9     49.2 + 50i, i = 0 to 6      25 + 50j, j = 0 to 7      56
VSS   M9     24.2 + 50i, i = 0 to 7      25 + 50j, j = 0 to 7      64
====  =====  ==========================  ========================  ======

The top routes signals on M2 to M7, clocks on M4 to M7 and its supply on
M1 to M9. M8 and M9 carry the supply grid alone, over the whole die. The
grid above M6 is listed below in um. A VDD strap on M8 lies under each row
of feed points, with VSS midway between.

=====  ==========  ========================================
Layer  Direction   Straps
=====  ==========  ========================================
M7     vertical    0.544 wide, 0.256 apart, 10.8 pitch
M8     horizontal  2.0 wide, 4.25 apart, 12.5 pitch
M9     vertical    2.0 wide, 23.0 apart, 50.0 pitch
=====  ==========  ========================================

The M9 straps of each rail lie 50 um apart under its feed points. The M7
straps join the slices' M6 supply pins. The top's M5 and M6 straps lie
only in the spine, the channels and the edge strips.

6.2 Power and IR drop
---------------------

The static IR drop is at most 3% a rail, counted from the feed points. It
is shared as 1% in the slice, from its M6 pins to its cells, and 2% at the
top, from the feed points to the slices' pins and the top's cells. The drop
in the chip's grid above the feed points is not part of it. The figures are
listed below.

==========================================  ======  ===============================  =====
Share                                       Limit   Measured                         Run
==========================================  ======  ===============================  =====
Slice                                       1%      0.39%                            R45
Top, with the slices' power                 2%      1.62% on the worst rail          R46
==========================================  ======  ===============================  =====

The power figures are listed below. The SRAMs are counted at the
specification's stated figures (CONON-DMU Specification, section 10). The
flow's SRAM views carry no power, so the stated figures are the whole SRAM
power. Since the SRAM views are typical only and their power is stated
rather than modelled, the power and IR-drop figures here are estimates.

==========================================  ============  ==========
Figure                                      Value         Source
==========================================  ============  ==========
fakeram_256x128, each                       2.0 mW        stated
fakeram_256x64, each                        1.2 mW        stated
SRAMs of one slice                          8.4 mW        stated
SRAMs of six slices                         50.4 mW       stated
Slice                                       17.48 mW      run R45
Top in all, with six slices                 109.40 mW     run R46
==========================================  ============  ==========

The run records do not state the switching activity on which the power
figures rest.

7 Placement
===========

7.1 Outline and pins
--------------------

The outline of the top is listed below.

=============================  ==========================  ===================
Item                           Value                       Source
=============================  ==========================  ===================
Top die                        382.752 x 419.040 um        run R10
Top core                       380.160 x 414.720 um        RTL freeze
Spine height                   60.456 um                   run R10
Channels between slices        12 um                       run R10
Strips at the west and east    12 um                       RTL freeze
edges, for port buffers
Slice die                      110.592 x 177.120 um        run R08
=============================  ==========================  ===================

Stripes 0 to 2 lie west to east in the north row, mirrored about the x axis
(MX), and stripes 3 to 5 in the south row in R0. The outlines at the RTL
freeze are given in the CONON-DMU Specification, section 11.1.

The top's pins are all on M4. A group is centred at the given share of the
core's height, and its pins are spaced by the given number of M4 tracks.
Each stream's pins face its row of slices. The groups are listed below
(CONON-DMU Specification, section 8.2).

=====  ======================================  ======  =====
Edge   Ports                                   Centre  Pitch
=====  ======================================  ======  =====
west   pix_in_* of streams 0 to 2              0.78    4
west   clk_*, rst_*, axi_*, ring_*, scan_*     0.50    2
west   pix_in_* of streams 3 to 5              0.22    4
east   pix_out_* of streams 0 to 2             0.78    4
east   pix_out_hsync, pix_out_vsync            0.50    4
east   pix_out_* of streams 3 to 5             0.22    4
=====  ======================================  ======  =====

The top's floorplan check passed on the database of run R46. The chip must
reach the pixel pins from the west and east and the rest from the middle
of the west edge, because the top's abstract leaves no route across the
block.

7.2 Keep-outs over the slices
-----------------------------

Inside the top, keep-outs over each slice share the layers between the
slice and the top as listed below. The keep-outs on M1 to M5 stand 0.48 um
inside the slice's edges, so that routes can still reach its pins (run
R09).

=========  ===================================================================
Layer      Over a slice
=========  ===================================================================
M1 to M5   slice metal only, the top is kept out
M6         slice metal between the slice's free bands, top routes in the
           bands, the top's M6 straps stopped at the slice's edges
M7         top routes and the top's M7 supply straps
M8, M9     the top's supply grid
=========  ===================================================================

The slice keeps a third of its M6 tracks free for the top, as 24 bands of
2.56 um across its whole width, which hold 936 of its 2,768 M6 tracks
(33.8%, run R02). The top's repeaters for these crossings stand in the
channels and the spine, level with the nearest band. Soft placement
blockages cover the strips and channels beside the slice rows, so that only
port buffers and repair cells are placed there. Each SRAM in a slice has a
keep-out of 2 um on every side (CONON-DMU Specification, section 8.1).

8 Scan
======

Every flip-flop is on a scan chain, and each chain holds the flip-flops of
one clock domain, so the chains need no lockup latches. Chain 4s+k of the
top is chain k of slice s, and chains 24 to 26 are the top's. The chains
and their lengths are listed below.

====================  =====  ========  ===============  =====
Chains                Level  Clock     Flip-flops       Run
====================  =====  ========  ===============  =====
4s, 4s+1, 4s+2        slice  clk_pix   1,178, 1,178,    R08
                                       1,176
4s+3                  slice  clk_ring  809              R08
24                    top    clk_pix   1,368            R45
25                    top    clk_axi   4,551            R45
26                    top    clk_ring  411              R45
====================  =====  ========  ===============  =====

The stitch runs after global placement. It takes the flip-flops of one
clock gate, or of the free clock, in pieces of at most 150 um of width and
height together, orders the pieces along the core, and walks each piece
from one flip-flop to the nearest, so that few scan hops pass between
branches of the clock tree. The stitch report gives the hops that change
clock net.

The chains shift with scan_en at 1 and the three clocks at 100 MHz,
asynchronous to each other (section 4.2). The clock gates are ICG cells with
scan_en on the test enable, so they are open in shift. The reset
synchronizers are the only flip-flops with an asynchronous clear, and they
take their scan input through a multiplexer on D, so the three resets must
be held high while the chains shift. In func, scan_en is held at 0. The scan
flush through all chains passed on the top of run R46, through the slices,
and on the slice of run R47.

9 Grid table and memory
=======================

The AXI master reads the correction grid from a table in memory, which must
be laid out by the rules below (CONON-DMU Specification, sections 4.1 and
4.2).

==============================  ==============================================
Item                            Rule
==============================  ==============================================
BASE                            a multiple of 256 bytes
PITCH, between rows             a multiple of 256 bytes, at least the row's
                                size (register default 0x5C, in units of 256
                                bytes)
Row                             18 x NW words of 16 bytes, 1,458 words or
                                23,328 bytes at W = 1,280
Frame                           V/8 + 1 rows, 541 at V = 4,320
Bursts                          INCR, ARSIZE 4, ARID 0, 16 beats, and the
                                rest of a row in one last burst (2 beats at
                                W = 1,280), none across a 4 KB boundary
Bursts outstanding              at most three of 16 beats, against the
                                48-entry FIFO
axi_rready                      high in every cycle out of reset
Unused signals                  axi_rlast, axi_rid, axi_rdata above bit 79
==============================  ==============================================

A row must arrive within 12,000 pixel cycles (13.9 us), which is 0.105
words a nanosecond. With three bursts in flight the master sustains this up
to an average read latency of 300 ns (CONON-DMU Specification, section 4.3).
This limit is covered by the top testbench at 300 ns (CONON-DMU Design
Review, finding DR-1). A system with a longer average latency shows late
rows with zero correction, which the slices count in LATE_ROWS. A beat whose
RRESP is not OKAY marks its row in error, and the block row is shown with
zero correction and counted in ERROR_ROWS.

10 Known limitations
====================

10.1 Timing views
-----------------

The views are written by the timing model writer, which leaves the arcs
unchanged by the 5% OCV derate (run R12). They also do not hold the slower
slew that a long wire brings to a pin. Flat timing across the hierarchy so
reads the inputs that cross a slice row about 60 ps worse than the views do
(run R12). Chip timing must apply the derate to the views itself.

10.2 SRAM models
----------------

The 30 SRAMs are the kit's fakeram_256x128 and fakeram_256x64 macros, with
a typical timing view only and empty cells in the GDS. Timing through them,
the block's power and its IR drop are therefore estimates (sections 2.1 and
6.2). The design holds no memory self-test, and the SRAMs are reached only
through the function.

10.3 Commit and reset cases
---------------------------

A few cases at the configuration ring have an outcome that depends on
cycles between asynchronous clocks. They are listed below (CONON-DMU
Interface, section 8).

==========================================  ==========================================
Case                                        Outcome
==========================================  ==========================================
A start of vertical blanking up to 2        A pending commit may still be taken,
clk_ring cycles after the assertion of      and then by the head and every slice
rst_ring_n                                  alike. A later one takes none.
A COMMIT write served within 3 clk_ring     The commit may be accepted or refused.
cycles of either edge of rst_pix_n          An accepted one is taken as usual.
A commit response taken at ring_out         The set is taken at this start of
within 3 clk_pix cycles before the start    vertical blanking or the next. A frame
of vertical blanking                        takes the whole set or none of it.
==========================================  ==========================================
