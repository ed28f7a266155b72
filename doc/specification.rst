.. ==========================================================================
.. specification.rst  --  CONON-DMU datasheet
.. ==========================================================================

=========================
CONON-DMU Specification
=========================

1 Design
========

CONON-DMU corrects mura on a 7,680 x 4,320, 120 Hz LCD panel with 8-bit
source drivers. The panel's total timing is 9,000 x 4,800 at 120 Hz, which is
5.184 Gpixel/s. Six slices each take one 1,280-column stripe at one pixel per
cycle of the 864 MHz pixel clock, so a stripe line is 1,500 cycles, of which
1,280 are active.

Each slice receives 36-bit RGB pixels (12 bits a color) and sends 24-bit RGB
pixels (8 bits a color). For each color the 12-bit code selects two of PLANES
gray-level planes and a weight between them. Each plane's correction offset is
interpolated bilinearly across the 8 x 8 block from a grid of correction
points, the two planes' offsets are interpolated linearly by the weight, and
the corrected 14-bit code is dithered to 8 bits by an ordered threshold and by
error diffusion.

The top fetches the correction grid over a 128-bit AXI4 read master, moves it
into the pixel domain through a clock-crossing FIFO and distributes each grid
row to the six slices. It also holds the panel timing generator, which paces
every slice, and the head of the configuration ring.

The design parameter PLANES is 4, and 4 to 6 are supported. It is a parameter
of the package dmu_pkg and sets the size of the design more than any other.
PLANES = 4 is the count whose placed slice comes nearest the planned 25,000
cells. Figures below are given for PLANES = 4 where they depend on it.

What is seen at the ports and registers of both levels is specified in the
CONON-DMU Interface.

1.1 Levels
----------

The following table lists the two levels.

=========  ==========  ======  ===========================================
Level      Module      Copies  Macros in each copy
=========  ==========  ======  ===========================================
Slice      dmu_slice   6       3 x fakeram_256x128, 2 x fakeram_256x64
Top        dmu_top     1       none of its own (six dmu_slice blocks)
=========  ==========  ======  ===========================================

The slice is hardened once and placed six times, and the top is built with
the slice's abstract and timing views. The plan is 25,000 cells a slice and
14,000 cells of the top's own, 164,000 cells and 30 SRAM macros in all.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are mutually asynchronous in functional mode.

=========  =========  =========  ===========================================
Clock      Frequency  Period     Logic
=========  =========  =========  ===========================================
clk_pix    864 MHz    1.1574 ns  slice datapath, grid distributor, timing
                                 generator, FIFO read side, head settings
clk_axi    800 MHz    1.25 ns    AXI read master, FIFO write side
clk_ring   100 MHz    10 ns      ring head and ring nodes
=========  =========  =========  ===========================================

2.2 Modes
---------

The design has two modes.

=======  =============  ===================================================
Mode     Case analysis  Clocks
=======  =============  ===================================================
func     scan_en = 0    as in section 2.1
shift    scan_en = 1    clk_pix, clk_axi and clk_ring at 100 MHz, unrelated
=======  =============  ===================================================

Every flip-flop is on a scan chain, and each chain holds the flip-flops of one
clock domain. Within a chain, the flip-flops of one clock gate, or of the
free clock, follow each other in pieces of at most 150 um, so that few scan
hops pass between branches of the clock tree and need hold buffers. Clock
gates are ICG cells behind dmu_clock_gate, with scan_en on the test enable.
The reset ports must be held high through shift, since the reset
synchronizers are on the chains and a low reset would clear every bit that
passes them. The chains of both levels are given below (slice run R19,
top run R45). The slices' 24 chains are the top's chains 0 to 23, each
between a pair of the top's scan ports.

=======  =========  ========  ======================  ===================
Level    Chains     Clock     Flip-flops a chain      Load at 100 MHz
=======  =========  ========  ======================  ===================
slice    0 to 2     clk_pix   1,176 to 1,178          11.8 us
slice    3          clk_ring  809                     8.1 us
top      0 to 23    as slice  the slices' chains      11.8 us
top      24         clk_pix   1,368                   13.7 us
top      25         clk_axi   4,551                   45.5 us
top      26         clk_ring  411                     4.1 us
=======  =========  ========  ======================  ===================

The crossing FIFO alone holds 4,080 of chain 25's flip-flops, so that chain
sets the top's load time. The top's scan ports are fixed by the interface,
so the chain is not split. SRAMs are behind dmu_sram_256x128 and dmu_sram_256x64, and
two-stage synchronizers behind dmu_sync.

2.3 Resets
----------

rst_pix_n, rst_axi_n and rst_ring_n are active low. At the top they are
asynchronous: each is asserted at once and released through a two-stage
reset synchronizer in its own clock. For the pixel and AXI resets the
synchronizer's output is also the in-reset flag that the partner domains
see, and the top's own pixel and AXI logic enters reset two cycles after
that flag, so the FIFO pointers jump only after the partner has stopped
using them. The synchronized pixel and ring resets are sent to the slices,
whose ports of the same names are synchronous. The slice registers each
reset at its pin and fans it out through a register tree of three stages, so
only the first register is a port register.

Every flip-flop has a synchronous reset or none. Every clock gate is open
while its domain is in reset. The reset synchronizers are the only
asynchronous clears in the design.

Each reset must be held low for at least 200 ns. This covers 20 clk_ring
cycles, and clk_ring is the slowest partner of every crossing. The steps that
a reset must clear are listed below, each counted in cycles of the clock
that it runs on.

=====================================  ==================================
Step                                   Cycles
=====================================  ==================================
Top's reset synchronizer               2 of its own clock
Slice's reset tree                     3 of clk_pix or clk_ring
Synchronized in-reset flag             at most 3 of the receiving clock
FIFO pointers, one further round trip  6 of each clock
=====================================  ==================================

Taken one after another and all in clk_ring cycles, the steps add up to 14
cycles, 140 ns, so 200 ns leaves 6 clk_ring cycles of margin.

The behavior of the ports during and after each reset is given in the
CONON-DMU Interface, section 7.

2.4 A reset of one domain alone
-------------------------------

The following table gives what each reset does alone at every crossing.

==============  ==========================================================
Reset           Behavior
==============  ==========================================================
rst_pix_n       Slices: pacing returns to the SEARCH state (CONON-DMU
                Interface, section 4.2), the grid fill waits for a frame
                start beat, every setting takes its default (CONON-DMU
                Interface, section 6.3), the status counters clear. Top:
                the timing generator restarts at the first line of
                vertical blanking, the FIFO read side and the distributor
                clear. The AXI side sees the synchronized in-reset flag,
                stops issuing bursts, accepts and discards every beat of
                the bursts outstanding, clears its FIFO write pointer, and
                issues nothing until the pixel side is out of reset and a
                fetch is started. The last committed set is applied again
                at the first start of vertical blanking, unless a commit
                is in progress, which is then taken once pending
                (CONON-DMU Interface, section 6.4).
rst_axi_n       The AXI master and the FIFO write side clear. rst_axi_n
                must also reset the fabric port that the master connects to.
                The pixel side sees the synchronized in-reset flag, clears
                its FIFO read pointer and the distributor, and ends the
                current grid row on every link without eor. Rows that are
                not complete are used as zero correction and counted in
                LATE_ROWS (CONON-DMU Interface, section 5.2). Fetching resumes at the
                next start of vertical blanking.
rst_ring_n      Ring nodes and the ring head clear their shadows to the
                defaults, their packet state and the commit state. A commit
                that the pixel domain has not taken is lost. The pixel
                domain keeps its settings. After reset every node drops
                flits until a flit with sop.
==============  ==========================================================

3 Pixel arithmetic
==================

This section defines the output of a slice bit-exactly. All operations are on
integers. ``>>>`` is an arithmetic shift right (a floor division by a power
of two), clamp(v, lo, hi) limits v to [lo, hi].

3.1 Position and frame
----------------------

For each requested pixel the slice keeps the column x (0 to W-1, counted in
requests since tg_sol), the line y (0 to V-1, counted in tg_sol since
tg_sof) and the frame count F (8 bits, cleared by the pixel reset and
incremented at every tg_sof, so the first frame after reset has F = 1). The
panel column is X = col_offset + x (13 bits). W is the number of requests in
a line and V the number of lines with requests in a frame. W must be a
multiple of 40 from 40 to 1,280 and equal the slice's WIDTH register. V must
be a multiple of 8 of at least 8.

3.2 Plane select
----------------

For each color the settings hold PLANES levels L[0..PLANES-1] (12 bits,
unsigned, sorted ascending by software) and PLANES-1 reciprocals R[0..PLANES-2]
(16 bits, unsigned; software writes floor(2^20 / (L[i+1] - L[i])) clamped to
65,535). For a 12-bit code the plane index i and the weight w (0 to 256) are:

- k is the number of p in 1..PLANES-1 with code >= L[p].
- If k = PLANES-1: i = PLANES-2 and w = 256 (the last plane alone).
- Otherwise i = k, d = code - L[i], and w = 0 if d < 0, else
  w = min(256, (d x R[i]) >> 12).

A code below L[0] so takes plane 0 alone. The rule is defined for unsorted
levels too.

3.3 Spatial interpolation
-------------------------

The correction grid has a point at every eighth column and line of the
stripe: point (gx, gy) lies at column 8gx and line 8gy. A row holds W/8 + 1
points (161 for W = 1,280) and a frame V/8 + 1 rows (541 for V = 4,320). Each
point holds PLANES signed 10-bit offsets, one a plane, in units of one LSB of
the 14-bit code.

For the pixel at (x, y) let bx = x >> 3, fx = x mod 8, r = y >> 3,
fy = y mod 8. For each plane p, with P(gx, gy) the offset of plane p:

- V0 = P(bx, r) x (8 - fy) + P(bx, r+1) x fy
- V1 = P(bx+1, r) x (8 - fy) + P(bx+1, r+1) x fy
- H[p] = V0 x (8 - fx) + V1 x fx

H[p] is a signed 16-bit value, the offset times 64. All points of block row
r read as zero when the block row uses zero correction (CONON-DMU Interface,
section 5.2) or correct_en is 0.

3.4 Plane interpolation and code
--------------------------------

- O = H[i] x 256 + w x (H[i+1] - H[i]), a signed value with 14 fraction bits.
- c14 = clamp(4 x code + (O >>> 14), 0, 16383).
- phase = bits 13 and 12 of O (the two upper fraction bits, 0 to 3).

3.5 Dither
----------

The ordered threshold is T = B[(y + F) mod 8][(X + 2 x phase + 3 x F) mod 8]
when dither_en is 1, and T = 32 otherwise. B is the 8 x 8 Bayer matrix,
row index first:

====  ====  ====  ====  ====  ====  ====  ====
  0    32     8    40     2    34    10    42
 48    16    56    24    50    18    58    26
 12    44     4    36    14    46     6    38
 60    28    52    20    62    30    54    22
  3    35    11    43     1    33     9    41
 51    19    59    27    49    17    57    25
 15    47     7    39    13    45     5    37
 63    31    55    23    61    29    53    21
====  ====  ====  ====  ====  ====  ====  ====

Error diffusion carries a 6-bit signed error eL (-32 to 31) to the right
neighbor and a 4-bit signed error eU (-8 to 7, in units of 8) to the same
column of the next line. For each color:

- a = c14 + 8 x eU
- v = a + eL
- q = (v + T) >>> 6
- out = clamp(q, 0, 255)
- e = v - 64 x out
- the error to the right is clamp(e >>> 1, -32, 31)
- the error to the line below is clamp(e >>> 4, -8, 7)

eL is the error to the right of the pixel at x-1 of the same line, and 0 at
x = 0. eU is the error to the line below of the pixel at (x, y-1), and 0 at
y = 0. When diffuse_en is 0, both carried errors are 0. The output is
{outR, outG, outB}.

3.6 Substitute pixels
---------------------

A requested cycle served without a source pixel (CONON-DMU Interface, section
4.2) uses the code 0 for each color and is otherwise processed as in 3.1 to
3.5.

4 Grid table and fetch
======================

4.1 Table in memory
-------------------

A frame's table starts at BASE and holds V/8 + 1 rows, row g at
BASE + g x PITCH. BASE and PITCH are multiples of 256 bytes and PITCH is at
least the row's size. A row holds, for slice 0 to 5, for red, green and blue,
NW = (W/8 + 2) / 2 words of 16 bytes (81 at W = 1,280), so a row is
18 x NW words (1,458, or 23,328 bytes). Word j of a color holds points 2j
(bits 10 x PLANES - 1 to 0) and 2j+1 (bits 20 x PLANES - 1 to 10 x PLANES);
plane p of a point is bits 10p+9 to 10p of its field, in two's complement.
A word so uses 80 of its 128 bits at PLANES = 4. The upper point of the last
word is unused when W/8 + 1 is odd. Addresses wrap modulo 2^32.

4.2 AXI fetch
-------------

The master reads a row in bursts of 16 beats from its start, and the rest in
one last burst (91 bursts of 16 beats and one of 2 beats at W = 1,280), so a
row is exactly 18 x NW beats and no burst crosses a 4 KB boundary. Every
burst has ARID 0, ARSIZE 4 (16 bytes), ARBURST INCR. The master issues a
burst only when the FIFO's free entries, less the beats already outstanding,
cover it. axi_rready is so high in every cycle out of reset. A beat that
arrives with no burst outstanding is dropped and counted (STRAY_BEATS). A
beat whose RRESP is not OKAY is kept, with its error flag set, and counted
(ERROR_BEATS), also while the beats of a pixel reset are discarded.

The fetch of a frame starts at each start of vertical blanking (tg_eof at the
timing generator) when FETCH_EN is set, with the BASE, PITCH, W and V in
force there. A fetch that is still running then is abandoned. The start
reaches the AXI side through a synchronizer, and the master can still issue
a burst of the abandoned fetch up to 4 clk_axi cycles after the start of
vertical blanking, but none later. The beats of the bursts outstanding then
are still taken and written to the FIFO, marked as abandoned, and the
distributor drops the marked words. Every word also carries the fetch
toggle that the AXI side holds when it writes the word. A word whose toggle
is not the timing generator's reaches its link with grid_sof low from the
second cycle after the start of vertical blanking, which is the first link
cycle that the slices count in the new frame (CONON-DMU Interface, section
8). That covers the words of the abandoned fetch that are in the FIFO or on
the spine at the start of vertical blanking, and those written before the
AXI side sees it.

4.3 Crossing FIFO
-----------------

The FIFO has 48 entries in flip-flops with Gray-coded pointers through
dmu_sync, so three bursts of 16 beats can be outstanding. An entry holds the
word's 20 x PLANES used bits, the frame start flag (first word of row 0), the
row start flag, the error flag, the fetch toggle and the abandoned mark
(4.2), 85 bits at PLANES = 4.

A row must arrive within 12,000 pixel cycles (13.9 us), which is 0.105 words
a nanosecond. Three bursts in flight sustain this up to an average read
latency of 300 ns. A system that reads the table with a longer average
latency shows late rows with zero correction.

The distributor reads the FIFO in the pixel domain and sends each slice its
part of every row as beats on the slice's grid link, through a register slice
on the spine and one near each slice. The beats are given in the CONON-DMU
Interface, section 5.1.

5 Slice buffers
===============

5.1 Grid buffer
---------------

Each color has one fakeram_256x128 with three row slots of 81 words (slot s
at addresses 81s to 81s+80). Row g is written to slot g mod 3. Block row r
(lines 8r to 8r+7) reads rows r and r+1 while row r+2 is written into the
third slot. A word holds two points in its lower 20 x PLANES bits, as in the
table (4.1).

The pixel path reads word 0 of both rows at the first request of a line,
and word m+1 of both rows at the requests of x = 16m+3 and 16m+4, just
after the interpolation has taken the last point of word m. That is two reads
a color every 16 cycles, at fixed slots. Writes from the grid link take the
free cycles. When a read and a write fall in one cycle, the read goes first
and the write waits in the fill's buffer. Read data is registered in the
cycle after the read, because the kit's model drives rd_out unknown in every
cycle with ce_in low, and a read slot without a read loads zeros.

A row fill is 6 x NW link beats (486 at W = 1,280, two beats a word, red,
green and blue in turn), against 12,000 cycles of a block row.

5.2 Line error buffer
---------------------

Two fakeram_256x64 macros carry eU to the next line. Word k holds the errors
of columns 5k to 5k+4, 12 bits a column ({eR, eG, eB}, 4 bits each), so a
word uses 60 of its 64 bits and 256 words hold a 1,280-column line. Line y
writes macro y mod 2 and reads the other, which line y-1 wrote. Each macro
needs one access every five cycles, fetched ahead of the pixel or gathered
behind it. The last write of a line comes 16 cycles after its last request,
inside the blanking, so the macros can swap at the next line start. The first
line of a frame reads zero error.

6 Timing generator
==================

The timing generator counts h from 0 to H_TOTAL-1 and v from 0 to V_TOTAL-1.
tg_req is high when h < W and v < V. tg_sol is high at h = 0, v < V;
tg_sof at h = 0, v = 0; tg_eof at h = 0, v = V. It leaves reset at h = 0,
v = V, so the first cycle after reset is a start of vertical blanking. When
it takes a commit at a start of vertical blanking, the new W, V, totals and
sync positions apply from that cycle, with h = 0 and v set to the new V. It
drives the tg_* signals to the six slices through register slices of depth 2.
pix_out_hsync is high when the delayed counter h' lies in
[HSYNC_START, HSYNC_END), and pix_out_vsync when v' lies in
[VSYNC_START, VSYNC_END), where h' and v' are h and v delayed by 15 cycles
(2 register slices, the ready register and LATENCY), so they are aligned
with pix_out_valid. The sync positions are delayed with the counters, so a
commit changes the syncs in the cycle in which h' and v' reach it.

The timing registers, their defaults and the rules on their values are
given in the CONON-DMU Interface, section 6.2.

7 Throughput
============

Six slices take one pixel a cycle each while they request. FIGURE
gpixel_per_s is the count of pixels sent over the cycles in which pixels were
requested, across sustained active lines, at the run's clock period. Six
pixels a cycle at 1.1574 ns give 5.184 Gpixel/s. Over whole lines the rate is
6 x 1,280 / 1,500 of that, 4.42 Gpixel/s. Every bench run that carries
pixels also prints FIGURE latency_cycles, the input-to-output latency, after
checking that it is equal on every stream.

8 Floorplan
===========

8.1 Slice
---------

The slice core is a rectangle 1.6 times as tall as it is wide at 52%
utilization, where utilization is standard cells (taps included, fill
excluded) and macros over the core area. The spine side is north in the base
orientation. The slice routes signals on M2 to M6, clocks on M4 to M6 and its
supply on M1 to M6. Its size is derived in section 11.

The five macros stand on the south edge of the core in one row 84 um tall,
a fakeram_256x128 being 16.72 x 84 um and a fakeram_256x64 16.72 x 42 um.
Their signal pins are on M4 along one vertical edge, the west edge in
orientation R0, so a macro turned MY has its pins on the east. The table
lists them from west to east.

=================  ===============  ===========  ======================
Macro              Place            Orientation  Pins face
=================  ===============  ===========  ======================
red grid           west core edge   MY           east, first channel
green grid         after channel 1  R0           west, first channel
blue grid          back to back     MY           east, second channel
line error stack   east core edge   R0           west, second channel
=================  ===============  ===========  ======================

Green and blue stand back to back, so the core's width less four macro widths
is shared between two equal channels on the 0.054 um site grid. The core is
never narrower than four macro widths and two channels of 10 um. Each channel
carries the arithmetic of the macros that face it. The two line error macros
are stacked with a gap of 2.16 um, because the upper macro's first pin lies
48 nm above its edge, within M4 spacing of the lower macro's obstruction if
they abut. The gap keeps the rows and the M4 tracks.

Each macro has a keep-out of 2 um on every side. The flow draws it as a
placement blockage, because the placer honors hard blockages but not halos,
and the tap cells keep the same distance. The plan puts the input register
and plane selection near the west pins, the plane lerps in the middle, the
dither near the east pins, and the grid fill and ring node near the spine
side. The flow places the logic above the macros without regions and leaves
this arrangement to the pins and the macros.

The slice's pins are placed by the rules below. West and east pins lie on the
part of the edge above the macros and their keep-out, and north pins along
the whole core width. A group is centred at the given share of its span, and
its pins are spaced by the given number of routing tracks.

=====  ==================  =====  ======  =====
Edge   Ports               Layer  Centre  Pitch
=====  ==================  =====  ======  =====
west   pix_in_*            M4     0.50    16
east   pix_out_*           M4     0.50    16
north  grid_*              M5     0.22    6
north  tg_*                M5     0.42    8
north  clk_*, rst_*        M5     0.50    12
north  ring_*              M5     0.68    6
north  scan_*              M5     0.88    8
=====  ==================  =====  ======  =====

A third of the slice's M6 tracks is kept free of slice metal for top routes.
The free tracks form full-width horizontal bands of 2.56 um, which is 40
tracks at the M6 pitch of 0.064 um. A band that falls off the track grid loses
one track, so each band is counted as 39 tracks (2.496 um). The number of
bands n is the die height over 3 x 2.496 um, rounded up, and the bands repeat
every 7.68 um or every die height over n rounded down to the M6 pitch,
whichever is less. They are centred on the middle of the die, so they lie
alike in a copy mirrored about the x axis. Each band is an M6 obstruction
across the whole die, which keeps the slice's router out of it.

The power grid of the slice is listed below, in um.

=====  ==================================  =====  =======  ===========
Layer  Straps                              Width  Spacing  Pitch
=====  ==================================  =====  =======  ===========
M1     rails along the rows                0.018           0.54
M2     rails along the rows                0.018           0.54
M5     vertical, over cells and macros     0.12   0.072    5.4
M6     one pair in the middle of each gap  0.288  0.096    band period
       between two bands
=====  ==================================  =====  =======  ===========

The M5 straps join the macros' M4 rails. The slice's supply pins are its M6
straps. The bands are narrow and the M6 straps run between them, so the grid
never has to cross a wide band on M5 alone.

8.2 Top
-------

The top holds two rows of three slices about a horizontal spine, with
channels of 12 um between slices. Stripe order runs west to east, stripes 0
to 2 in the north row and 3 to 5 in the south row. The north copies are
mirrored about the x axis (MX), so the spine side of every copy faces the
spine, and the south copies are in R0. A strip of 12 um along the west and
east edges of the core holds the port buffers. The spine is as tall as the
top's own cells need at 45% utilization, and at least 60 um. With 30 and
40 um the crossing FIFO's routes overflowed the spine at global routing and
detoured over the slices, where only the M6 bands and M7 are free (run
R07). The top routes signals on M2 to M7 and its supply on M1 to M9. Its
clocks are given M4 to M7 at global routing, but the detailed router takes
each leaf's pins through M2 and M3, and about half of the routed clock wire
lies there (section 9.2).

The spine holds the top's own logic. The plan put the AXI master and the
FIFO at its west end with the ring head beside the AXI port, and the
distributor and the timing generator in the middle. The flow places it
without regions and leaves the arrangement to the pins, whose AXI, ring,
clock and reset group sits in the middle of the west edge, and the FIFO's
entries end up spread along the spine (below). clk_axi enters there and is
built by the tree builder alone. Its port registers lay within 45.5 ps of
its registers' mean at SS against 62.5 ps allowed (run R13). Soft placement
blockages cover the strips and channels beside the slice rows, so that only
port buffers and repair stand there. The FIFO's entries and read select are
most of the top's cells, and at a density of 0.40 the placer packed them
into the west half of the spine, whose routes then overflowed onto the
slices (run R09). The top is so placed routability-driven at a density of
0.20, which spreads its cells along the whole spine (run R10).

Over each slice the top keeps M1 to M5 clear, and on M6 it keeps clear
everything but the slice's free bands. Top routes so cross a slice only in
its M6 bands and on M7, with repeaters in the channels and the spine. The
repeaters beside a slice row are moved level with the nearest band before
legalization, so that a crossing needs no jog over the slice. The pixel
paths have no registers at the top.

The global router halves the M6 capacity of every tile above a macro's M5
obstruction, to leave room for wide M5 to M6 vias that cannot occur over a
slice. With the common 20% held back as well, a band tile kept about three
of its nine M6 tracks, and the crossings overflowed (run R10). The top so
holds back none of M6 at global routing, where the slice holds back 20%.

The top's pins are placed by the rules below, all on M4. A group is centred
at the given share of the core's height, and its pins are spaced by the given
number of tracks. Each stream's pins face its row of slices, and the rest
face the spine.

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

The power grid of the top is listed below, in um.

=====  ========================================  =====  =======  =====
Layer  Straps                                    Width  Spacing  Pitch
=====  ========================================  =====  =======  =====
M1     rails in the spine, channels and strips   0.018           0.54
M2     rails in the spine, channels and strips   0.018           0.54
M5     in the spine, channels and strips         0.12   0.072    5.4
M6     in the spine, channels and strips         0.288  0.096    5.4
M7     over the whole die                        0.544  0.256    10.8
M8     over the whole die, VDD at y = 25 um      2.0    4.25     12.5
M9     over the whole die, VSS at x = 24.2 um    2.0    23.0     50.0
=====  ========================================  =====  =======  =====

Obstructions over the slices, held while the grid is built, stop the M6
straps at the slices' edges, and the keep-outs stop the M5 straps. M6 in the
slices' bands is so left to top routes. In run R09 the M6 straps still
crossed the slices in the bands, where they took about a tenth of the
bands' tracks and dropped vias from every M7 strap they crossed. Each rail's
M9 straps lie 50 um apart, VSS at x = 24.2 + 50i um of the die and VDD 25 um
east, under the feed points of the sign-off configuration. The M8 pairs
stand 12.5 um apart with a VDD strap under each row of feed points, at
y = 25 + 50j um. With M8 and M9 straps of 1.6 um, M8 pairs every 25 um and
no M8 strap under the points, the top's drop was 2.50% on VDD and 2.25% on
VSS once the slices' own power counted (run R13). Most of it lay in the
spread of each point's current along its M9 strap, since the sign-off
command holds each point's voltage over a square as wide as the strap
under it. The grid above read 1.13% and 1.54% on the same placement, and
1.14% and 1.61% on the routed top of run R14. M8
and M9 straps are kept at 2.0 um, the widest that the kit's rules allow.
The M7 straps join
the slices' M6 pins. The vias from M6 to M7 and from M8 to M9 are drawn at
cut pitches of 0.078 um and 0.114 um, wider than the grid generator's
default, because the kit's rule deck asks for wider via spacing above M6. The
top's supply pins are its M9 straps.

8.3 Wire estimates
------------------

Before routing, the flow estimates each net's parasitics from its global
route with per-layer wire resistance and capacitance and a resistance for
each via. The values are fitted by least squares to OpenRCX on a routed
slice, and scaled by the routed length or via count over the estimate's,
because the estimate runs M2 from every pin to the centre of its gcell and
counts vias by gcell. A fitted value is held within half and one and a half
times the kit's, since a layer that few nets use is poorly determined by
the fit. The values come from the routed slice of run R17
(flow/layer_rc.tcl), and both levels read them. M7, which the slice does
not route, keeps the kit's value: the top routes 161 um of its signal wire
there (run R31), too little for a fit to determine. Until run R31 the top
read its own fit over the slice's, made on the routed top of run R14, which
the statement of work does not provide for. On the finished top of run R31
the slice's values read the top's wire capacitance at +0.01% of OpenRCX and
the top's fit at +12.76%, so the top's fit was retired. The slice's figure
at the top is a sum of opposite errors by class (the pixel crossings +25%
and the other nets -6%), and it leaves more of the 1,000 worst paths over
5% than the top's fit did (316 against 296). The fit's report gives each
layer's routed and estimated length beside the kit's, the fitted and the
scaled values. The top reads the slice's M2 value over about 109,000 um of
estimated M2, so that 0.01 fF/um on it moves the top's wire capacitance by
1.7%. A new fit of the slice is therefore taken only when the correlation
check passes with it at the top as well.

Clock wires are estimated apart from signal wires, as M5 for the tree
builder. Both levels take M5's resistance and a capacitance fitted to the
extracted clock nets of a routed slice, 0.0193 kohm/um and 0.12 fF/um, in
place of the kit's 0.0514 kohm/um and 0.1445 fF/um. The top's tree stages
take 0.0386 kohm/um and 0.136 fF/um (9.2).

The bounds hold on the least-squares values, before the scale. The scale
then takes the used values of M2, V1, V2 and V3 outside them, because the
estimate's M2 and its vias follow its gcells, not the routes. A fit on the
routed slice of run R31, written to a report only, gives the table below.
Its used capacitance agrees with that of run R17 within 4% on every layer.

=====  ===========  ===========  ========  ==========  =============
Layer  Routed (um)  Est. (um)    Kit C     Fitted C    Used C
=====  ===========  ===========  ========  ==========  =============
M2     36,186       72,623       0.1845    0.1694      0.0844
M3     83,919       83,102       0.1540    0.1530      0.1545
M4     23,118       20,071       0.1894    0.1530      0.1762
M5     22,604       22,746       0.1716    0.1673      0.1663
M6     10,442       10,463       0.1761    0.1898      0.1894
=====  ===========  ===========  ========  ==========  =============

Capacitance is in fF/um. The estimate counts 199,737 V1 cuts where the
routes have 95,001, and 84,947 V2 cuts against 165,803, so V1's used
resistance is half the kit's and V2's twice.

Every extraction in the flow takes the kit's cut resistances (17.2 ohms
on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 above), as the
sign-off command does. The technology LEF gives none, and until run R17
the extraction took whatever value the wire estimates had last set for
each via, up to 86 ohms a cut at the top. That read the routed top of
run R14 47 ps slower at SS than sign-off.

8.4 Timing repair by stage
--------------------------

Each stage repairs setup on its own parasitics to a margin that covers what
the later stages are expected to cost. The margins in ps are given below.

=========  ==========================  =====  =====
Stage      Parasitics                  Slice  Top
=========  ==========================  =====  =====
place      placement estimate          60     60
cts        placement estimate          30     0
route      global route estimate       10     10
ECO        extracted                   5      5
=========  ==========================  =====  =====

At the top the route stage repairs the crossings between the ports and the
slices on their global routes, so routing costs the tree stage's slack
nothing, and the tree stage takes no margin. On the slice placed at a density of
0.45 the route stage gains 50 to 66 ps over the tree stage on the
crossings, so the top's stage margin fails (84.7 ps in runs R38 and R40),
and three changes to the tree stage each lowered the route stage's own
slack (runs R41 to R43). With the slice's wire values
the top's worst slack at global route came within 2.1 ps of its worst
slack once extracted (+29.2 ps against +31.3 ps, run R32), so the route stage keeps
10 ps in hand, about 5% of a crossing's wire delay. With the top's own fit
the margins had been 10 ps and 30 ps, and extraction read the crossings
17 ps below the estimate (run R19).

The top's ECO stage repairs its routed database in two rounds, each on the
parasitics extracted from the round before. Slew is repaired first, with
BUFx6f or stronger repeaters and 25 ps in hand, except on the nets of setup
paths within 100 ps of failing, which take a repeater only when they are
over the limit. A repeater that falls over a slice is legalized into the
spine or a channel, off its net's route, and in run R38 one such repeater
took 75 ps from the crossing of pix_in_sof[2] (run R44). Setup is repaired by sizing alone, because a
new repeater splits an extracted net into nets that the repair reads as
free of wire (in run R20 the repair read +5.9 ps on a crossing that its new
repeaters had made 25 ps slower, -26.1 ps in sign-off). Hold is repaired
with 10 ps in hand, since flat timing across both levels' netlists read the
top's own inputs up to 10 ps worse than sign-off on the slice views. The
ring's inputs are repaired against a minimum input delay 25 ps below the
constraints': their budgets count from the mean clk_ring arrival, which
flat timing takes over the slices' registers too, and which lay early
enough there to read the ring head's inputs 7.9 ps below zero at SS where
sign-off read them met (runs R26 and R28). The slice's ECO stage is one round of the same repair, and leaves its clocks as
built.

9 Clocking
==========

9.1 Slice
---------

clk_pix and clk_ring enter the slice on its spine side. The trees use the
kit's LVT clock buffers from BUFx4 to BUFx24 and route on M4 to M6. The
target for the slice's clk_pix insertion delay, from the clock pin to the
registers, is at most 200 ps at SS, because the top's timing rests on it
(9.2).

Each SRAM input needs 50 ps of hold at every corner, and a slice has 562 of
them. Clocked late, each would need about five hold buffers. The tree so
clocks the macros early against the registers that drive them, and the hold
buffers that remain are counted in the slice's cells.

Every data port of the slice registers at its pin, and each reset passes a
register tree (2.3), so the skew limit on port registers binds only the
registers at the pins and not the whole tree. The clocks and scan_en are
not registered, and the scan ports reach the first and last flops of their
chains wherever the order by clock net puts them. Such a hop can run about
250 um, which the shift mode's timing and the slew repair cover.

9.2 Top
-------

The top's clk_pix tree reaches each slice's clock pin earlier than the top's
own registers by the slice's own insertion delay. The slices' registers and
the top's so share one mean arrival, and the slice's port budgets are derived
from that (CONON-DMU Constraints, section 4). Without the early arrival,
stripe 0's output, which crosses two slices (about 243 um) to the east pins
with no register at the top and has 542 ps at SS, would fail above about
243 ps of slice insertion delay.

The tree stage builds this in three parts:

- The tree builder makes the register tree for the top's own registers and
  clock gates, with the slices' clk_pix pins taken off the net.
- A trunk of BUFx16f buffers, one every 60 um, runs from the clk_pix pin
  along the middle of the spine to the middle column of slice pins, where
  the register tree's root is attached. Branches of the same buffers run
  from there to the outer columns, and a BUFx12f beside each slice pin
  drives it.
- The register tree's root is delayed, or each slice pin is padded with
  BUFx2 cells, until the top registers' mean arrival at SS lies one slice
  insertion after every slice pin, to within about one pad (20 ps). The
  slice insertion is the mean register arrival of the slice's slow view,
  written with the view and measured without a driving cell on its clock
  pin (181.2 ps for the slice of run R08).

Arrivals are taken midway between early and late, as the port budgets take
the registers' mean. The top's clk_pix insertion so comes to about 520 ps at
SS, of which the trunk from the port to the middle column is shared with the
slices.

The pads are only as good as the tree stage's estimate of the clock wires.
At the top about half of each clock net's wire runs on M2 and M3 near its
sinks, and on the routed top of run R11 the clock nets' resistance was 1.73
times the estimate's and their capacitance 13% more. The top's tree stages
so take twice the slice's clock wire resistance and 1.13 times its
capacitance (8.3, flow/clock_rc.tcl). With the slice's values the routed
clk_pix insertion had come out 174 ps above the tree stage's (run R12). The repeaters that the tree
builder's net repair leaves on the register tree's root are taken out
before the root moves to the trunk's end, since they stay by the port.

The routed register tree still comes out slower than the tree stage's
estimate (67 ps in run R12), so the ECO stage pads each slice's clock pin
again on the extracted parasitics until it lies no more than 5 ps ahead of
the registers' mean less one slice insertion. A pad adds about 20 ps, so a
pin can end up to one pad after that target (flow/clock_feed.tcl).

After the ECO's setup repair, a slice whose inputs from the top still miss
setup gets one more pad where its outputs have at least 35 ps of setup to
spare (the pad's 25 ps at most and 10 ps in hand). Its pin then lies up to
one pad beyond the relation above, and the hold repair that follows restores
its inputs' hold. In run R26 this moved stripe 5's pin 17 ps later, for the
crossing of pix_in_valid[5], which sizing had left at -6.1 ps.

The port budgets count from the registers' mean arrival, so a register at
a port must be clocked near it. On the routed top of run R13 the sync
outputs' registers sat on split leaves at the east edge, 93 ps after the
mean against the 57.9 ps allowed, at the end of a 118 um leaf from the
nearest branch of the register tree. The ECO stage takes each port register
that lies more than 30 ps from the mean to the clock net whose arrival
brings it closest: a free net of the same clock within 40 um, or a net of
its own branch, beside whose driver the register is then placed. A net
below a clock gate is never taken, since the register would then be
clocked only while the gate is open. The ECO stage also buffers each clock
net whose loads read over 170 ps of slew at SS, halfway to the loads on the
side of its worst one.

The FIFO places each entry's registers by bit along the whole spine, so
each entry's gated clock spans about 210 x 50 um, and the tree builder ends
its H-tree at 15 sinks a region without clustering them. At the top the tree
stage cuts each leaf net whose registers span more than 40 um of width and
height together, or number more than 8, at the median of its longer side,
and drives each part with a BUFx8 of its own, so that each leaf keeps under
the 60 ps clock slew limit at TT once routed.

clk_axi reaches no slice. The ring ports take half the clk_ring period, so no
early arrival is planned for clk_ring, and the tree builder balances the
slices' clk_ring pins by their views. Flat timing across the hierarchy at SS
and FF, on stripe 0's output and stripe 2's input, checks the plan with the
slice's measured insertion delay.

10 Power
========

Static IR drop is at most 3% a rail. The drops of the two levels add, so the
budget is shared: 1% in the slice, from its M6 pins to its cells, and 2% at
the top, from the feed points to the slices' pins and the top's cells. At
0.7 V the slice's share is 7 mV.

The SRAMs are counted at the figures below.

===============  =========  ======  ==========  ===========
Macro            Per slice  Each    Per slice   Six slices
===============  =========  ======  ==========  ===========
fakeram_256x128  3          2.0 mW  6.0 mW      36.0 mW
fakeram_256x64   2          1.2 mW  2.4 mW      14.4 mW
Total            5                  8.4 mW      50.4 mW
===============  =========  ======  ==========  ===========

The sign-off adds these figures to whatever the macro's Liberty view draws.
The kit's views draw 1.345 pJ a clock edge, so the flow's macro views carry no
internal power or leakage of their own, and the stated figures are the whole.

The top is fed at points on the M9 straps, on a 50 um grid for each rail,
which stands for the chip's upper metal. VDD is fed at x = 49.2 + 50i um
and VSS at x = 24.2 + 50i um, both at y = 25 + 50j um. The straps are not
fed along their whole length.

The slice's share measured 0.64% on its routed layout of run R08. The
top's share counts the slices' own power, 104.7 mW of the 109.5 mW in run
R13, which enters the top's grid at their M6 pins.

11 Sizes
========

The slice's core area is its cell area, with the tap cells, plus the macro
area of 5,617.9 um2, over the utilization of 52%. The taps are estimated at
one cell at each end of every row and about one every 50 um along it. The core
is then as wide as the square root of its area over 1.6, rounded up to the
0.432 um placement grid, but at least four macro widths and two 10 um channels
(86.88 um). It is as tall as its area needs, in whole pairs of 0.27 um rows.
The die adds 1.296 um at the west and east and 2.16 um at the south and north.
The plan's first estimate took 25,000 cells of about 0.15 um2, which gives
(3,750 + 5,618) / 0.52 = 18,015 um2, a core of about 106 x 170 um and a die
of about 109 x 174 um.

The top's core is three slice dies, two channels of 12 um and two edge strips
of 12 um wide. It is two slice dies tall with the spine between them. The
spine's height is the top's own cell area over 0.45 times the core's width,
at least 60 um, in whole pairs of rows. The die adds the same margins as the
slice's.

The table gives the planned sizes beside those of the latest runs, whose
records are in runs/.

The slice at PLANES = 4 places with 28,788 logic cells, 15% over the plan's
25,000, and at PLANES = 5 with 31,933 (runs R02 and R01). PLANES = 6 adds a
plane's logic to every color and was not placed. The planned
size of a slice is therefore 29,000 cells, and the design's 188,000 cells
with the top's 14,000. The top's own logic synthesizes to 13,715 cells
without buffers. Its placed count of 20,107 holds the buffers that repair
inserts against slice views taken before the slice's clock tree, and is not
yet a measure of size (run R03).

===========================  ====================  ============================
Size                         Planned               Measured (run)
===========================  ====================  ============================
Slice cells, placed          29,000                28,788 (R02)
Top cells of its own         14,000                13,715 at synthesis (R03)
Slice die                    110.6 x 177.1 um      110.592 x 177.120 um (R02)
Slice utilization            52%                   52.7% placed (R02)
Top die                      about 383 x 419 um    382.752 x 419.040 um (R09)
Top channels                 12 um                 12 um (R03)
===========================  ====================  ============================

11.1 RTL freeze
---------------

The RTL of both levels is frozen at commit 5642c03, with PLANES = 4. The
outlines at the freeze are those that 52% utilization at the slice and the
12 um channels at the top give, as listed below.

=====  ==========================  ==========================
Level  Die                         Core
=====  ==========================  ==========================
Slice  110.592 x 177.120 um        108.000 x 172.800 um
Top    382.752 x 419.040 um        380.160 x 414.720 um
=====  ==========================  ==========================

From the freeze on, a change to the RTL needs a reason from a report, a
review finding or a failing test, and is recorded in runs/ with it.

