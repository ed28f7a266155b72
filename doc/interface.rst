.. ==========================================================================
.. interface.rst  --  CONON-DMU ports, transfers and registers
.. ==========================================================================

=====================
CONON-DMU Interface
=====================

1 Top ports
===========

CONON-DMU is seen by the chip at the ports of its top, dmu_top: six pixel
streams in and out, an AXI4 read port for the correction grid, the
configuration ring, scan, and three clocks with their resets. The top's ports
are listed below. Each budget is the external delay, measured from the mean
clock arrival at the registers.

===============  ====  ====  =========  ===========  ======================
Port             Dir   Bits  Clock      Edge         Budget
===============  ====  ====  =========  ===========  ======================
clk_pix          in    1                west, spine
clk_axi          in    1                west, spine
clk_ring         in    1                west, spine
rst_pix_n        in    1     async      west, spine  none
rst_axi_n        in    1     async      west, spine  none
rst_ring_n       in    1     async      west, spine  none
pix_in_valid     in    6     clk_pix    west         460 ps
pix_in_ready     out   6     clk_pix    west         460 ps
pix_in_data      in    216   clk_pix    west         460 ps
pix_in_sof       in    6     clk_pix    west         460 ps
pix_in_eol       in    6     clk_pix    west         460 ps
pix_out_valid    out   6     clk_pix    east         580 ps
pix_out_data     out   144   clk_pix    east         580 ps
pix_out_hsync    out   1     clk_pix    east         580 ps
pix_out_vsync    out   1     clk_pix    east         580 ps
axi_arvalid      out   1     clk_axi    west, spine  560 ps
axi_arready      in    1     clk_axi    west, spine  560 ps
axi_araddr       out   32    clk_axi    west, spine  560 ps
axi_arlen        out   8     clk_axi    west, spine  560 ps
axi_arsize       out   3     clk_axi    west, spine  560 ps
axi_arburst      out   2     clk_axi    west, spine  560 ps
axi_arid         out   4     clk_axi    west, spine  560 ps
axi_rvalid       in    1     clk_axi    west, spine  560 ps
axi_rready       out   1     clk_axi    west, spine  560 ps
axi_rdata        in    128   clk_axi    west, spine  560 ps
axi_rresp        in    2     clk_axi    west, spine  560 ps
axi_rlast        in    1     clk_axi    west, spine  560 ps
axi_rid          in    4     clk_axi    west, spine  560 ps
ring_in_valid    in    1     clk_ring   west, spine  5 ns
ring_in_ready    out   1     clk_ring   west, spine  5 ns
ring_in_sop      in    1     clk_ring   west, spine  5 ns
ring_in_data     in    16    clk_ring   west, spine  5 ns
ring_out_valid   out   1     clk_ring   west, spine  5 ns
ring_out_ready   in    1     clk_ring   west, spine  5 ns
ring_out_sop     out   1     clk_ring   west, spine  5 ns
ring_out_data    out   16    clk_ring   west, spine  5 ns
scan_en          in    1     clk_pix    west, spine  578.7 ps
scan_in          in    27    per chain  west, spine  half the chain's period
scan_out         out   27    per chain  west, spine  half the chain's period
===============  ====  ====  =========  ===========  ======================

Stream s of the pixel interfaces carries stripe s: pix_in_data[36s+35:36s],
pix_out_data[24s+23:24s] and bit s of each one-bit-per-stream port. A pixel
is {red, green, blue} with red in the upper bits. Every input is driven by
BUFx4_ASAP7_75t_L and every output drives 5 fF. Ports marked "west, spine"
lie in the middle of the west edge, where the spine meets it.

The master uses bits 20 x PLANES - 1 to 0 of axi_rdata (79 to 0 at
PLANES = 4) and counts the beats of each burst itself, so axi_rlast, axi_rid
and the upper bits of axi_rdata are not used. The bursts are given in the CONON-DMU
Specification, section 4.2.

Scan chains 0 to 23 are the slices' chains (chain 4s+k is chain k of slice
s). Chains 24, 25 and 26 are the top's own clk_pix, clk_axi and clk_ring
chains. A scan port's budget is half the period of its chain's clock, and in
shift every port takes half the 10 ns period.

2 Slice ports
=============

The slice, dmu_slice, takes one stripe. Its ports are listed below. The pixel
ports are on the west and east edges and all others on the spine side. The
budgets are derived from the top's budgets and routes in the CONON-DMU
Constraints, section 4, and in shift every port takes half the 10 ns period.

===============  ====  ====  =========  ========  ===================================
Port             Dir   Bits  Clock      Budget    Function
===============  ====  ====  =========  ========  ===================================
clk_pix          in    1                          pixel clock
clk_ring         in    1                          ring clock
rst_pix_n        in    1     clk_pix    400 ps    synchronous reset, active low
rst_ring_n       in    1     clk_ring   5 ns      synchronous reset, active low
pix_in_valid     in    1     clk_pix    710 ps    pixel valid
pix_in_ready     out   1     clk_pix    710 ps    pixel ready (registered)
pix_in_data      in    36    clk_pix    710 ps    {R, G, B}, 12 bits each
pix_in_sof       in    1     clk_pix    710 ps    first pixel of a frame
pix_in_eol       in    1     clk_pix    710 ps    last pixel of a line
pix_out_valid    out   1     clk_pix    830 ps    output pixel valid
pix_out_data     out   24    clk_pix    830 ps    {R, G, B}, 8 bits each
grid_valid       in    1     clk_pix    400 ps    grid beat valid
grid_ready       out   1     clk_pix    400 ps    grid beat ready (registered)
grid_data        in    64    clk_pix    400 ps    grid beat
grid_sof         in    1     clk_pix    400 ps    first beat of a frame
grid_eor         in    1     clk_pix    400 ps    last beat of a row
tg_req           in    1     clk_pix    400 ps    one pixel wanted
tg_sol           in    1     clk_pix    400 ps    with the first tg_req of a line
tg_sof           in    1     clk_pix    400 ps    with the first tg_req of a frame
tg_eof           in    1     clk_pix    400 ps    start of vertical blanking
tg_commit        in    1     clk_pix    400 ps    with tg_eof: take the committed set
ring_in_valid    in    1     clk_ring   5 ns      flit valid
ring_in_ready    out   1     clk_ring   5 ns      flit ready (registered)
ring_in_sop      in    1     clk_ring   5 ns      first flit of a packet
ring_in_data     in    16    clk_ring   5 ns      flit
ring_out_valid   out   1     clk_ring   5 ns      flit valid
ring_out_ready   in    1     clk_ring   5 ns      flit ready
ring_out_sop     out   1     clk_ring   5 ns      first flit of a packet
ring_out_data    out   16    clk_ring   5 ns      flit
scan_en          in    1     clk_pix    578.7 ps  scan shift enable
scan_in          in    4     per chain  half      chains 0 to 2 clk_pix, 3 clk_ring
scan_out         out   4     per chain  half      chains 0 to 2 clk_pix, 3 clk_ring
===============  ====  ====  =========  ========  ===================================

A scan port takes half the period of its chain's clock, 578.7 ps on chains 0
to 2 and 5 ns on chain 3.

3 Transfers
===========

Every transfer on a valid/ready port happens at a rising clock edge at which
both valid and ready are high. A source holds valid and its data until the
transfer. The valid/ready ports are listed below.

=================  ==================  ===================================
Ports              Source              Ready
=================  ==================  ===================================
pix_in_*           video source        from a register in the slice, never
                                       dependent on valid
grid_*             top's distributor   from a register in the slice, never
                                       dependent on valid
ring_in_*          outside ring or     from a register in the node
                   previous node
ring_out_*         ring node           from the outside ring or next node
axi_ar*, axi_r*    master, slave       as in AXI4
=================  ==================  ===================================

A pixel source must hold a waiting pixel, because the slice inspects
pix_in_valid and pix_in_sof of the waiting pixel while pix_in_ready is low
(section 4.2). pix_out_valid has no ready, and the sink takes every pixel
sent. The tg_* inputs and pix_out_hsync and pix_out_vsync are levels sampled
at every edge.

4 Pacing and alignment
======================

4.1 Timing inputs
-----------------

The timing generator is the master of pixel flow. tg_req is high for the W
requested cycles of each active line. tg_sol is high with the first tg_req
of each active line, and tg_sof with the first tg_req of line 0. tg_eof is a
one-cycle pulse in the first cycle of vertical blanking, and tg_commit is
high with tg_eof when a committed set is to be taken (6.4). How the top
generates them is given in the CONON-DMU Specification, section 6.

A request is seen at the rising edge at which tg_req is high. The slice
raises pix_in_ready in the following cycle, so ready never depends on valid,
and the pixel is taken at the next edge. The pixel taken for a request, or
the substitute for it, appears at pix_out_data with pix_out_valid exactly
LATENCY = 12 cycles after the edge at which it was taken: taken at edge t,
pix_out_valid is sampled high at edge t + 12. Every request produces exactly
one output pixel, in order. The latency is the same in every slice and every
run.

4.2 Alignment
-------------

The slice keeps its input aligned to the timing generator. It is in one of
the states below. After a pixel reset it is in SEARCH.

==========  =============================================================
State       Behavior
==========  =============================================================
SEARCH      pix_in_ready is low. When a waiting pixel (valid high) has
            sof, the state becomes HOLD. When it has no sof, the state
            becomes DROP_LINE. Requests are served with substitutes.
DROP_LINE   pix_in_ready is high. Every pixel taken is dropped, and
            requests are served with substitutes. When the pixel taken
            has eol, the state becomes SEARCH.
HOLD        pix_in_ready is low, so the sof pixel waits. At the request
            with tg_sof the state becomes LOCKED, and that request takes
            the sof pixel.
LOCKED      pix_in_ready follows the requests. The rules below apply.
DROP_EOL    pix_in_ready is high. Every pixel taken outside a request is
            dropped, requests are served with substitutes. When a pixel
            with eol is taken, the state becomes LOCKED with the rest of
            the current window closed. An eol pixel taken at the edge
            that sees a line's first request leaves that line's window
            open.
==========  =============================================================

In LOCKED, for each pixel taken at a request:

- At the first request of a frame (x = 0, y = 0) a pixel without sof is a
  sof error. The pixel is shown, and the state becomes SEARCH.
- Elsewhere a pixel with sof is a sof error. The pixel is shown, and the
  state becomes SEARCH.
- A pixel with eol before the last request of the line (an early eol) closes
  the window: pix_in_ready stays low for the rest of the line's requests,
  which are served with substitutes.
- When the line's last request takes a pixel without eol (a late eol), the
  state becomes DROP_EOL after the window.

A request at which pix_in_ready is high and pix_in_valid is low is an
underflow and is served with a substitute. An underflow at the line's last
request is not a late eol: the eol pixel is then taken at the next line's
first request, where it is an early eol. A pixel that is both a sof error and
an early or late eol counts as both, and the state becomes SEARCH. In SEARCH,
HOLD and in a closed window, requests are served with substitutes too. Note
that the waiting sof pixel is never consumed while unlocked, so the slice
locks at the first frame start after the source's sof appears. A sof pixel
that appears with tg_sof is settled in section 8.

4.3 Counters
------------

Each slice counts the events below in 16-bit counters that saturate at
65,535. A pixel reset clears them.

===========  ==============================================================
Counter      Event
===========  ==============================================================
UNDERFLOW    a request served with a substitute pixel, in any state
EARLY_EOL    an early eol in LOCKED
LATE_EOL     a late eol in LOCKED
SOF_ERRORS   a sof error in LOCKED
LATE_ROWS    a block row shown with zero correction because a row was not
             complete, with correct_en set and a fetch under way (5.2)
ERROR_ROWS   a block row shown with zero correction because one of its rows
             carried an error flag or ended short (counted in place of
             LATE_ROWS, whatever correct_en is)
===========  ==============================================================

5 Grid link
===========

5.1 Beats
---------

The distributor sends each slice its part of every row of the table
(CONON-DMU Specification, section 4.1) over the slice's grid link. A word
becomes two beats, bits 63 to 0 first, then bits 127 to 64. Bits 126 to
20 x PLANES of a word (126 to 80 at PLANES = 4) are 0 and bit 127 is the
word's error flag. A slice's part of a row is 6 x NW beats: the red words,
then the green words, then the blue words, each in word order. grid_eor is
high on its last beat, and grid_sof on the first beat of row 0 of a frame.
Register slices along the spine add latency but never reorder beats.

5.2 Fill
--------

Each color's grid buffer has three row slots, and row g of a frame goes to
slot g mod 3 (CONON-DMU Specification, section 5.1). Block row r (lines 8r
to 8r+7) reads rows r and r+1. The slot of row g is free at the start of a
frame for g < 3, and for g >= 3 once the first request of line 8(g-2) has
been seen, since block row g-3 is then finished.

The fill runs in two states. After a pixel reset and at every tg_eof, all
slots are released and the fill waits for a frame start: grid_ready is high
and beats without grid_sof are dropped. The beat with grid_sof is the first
beat of row 0. While a row is filled, grid_ready is high only while its slot
is free, and it may fall for single cycles while the slice reads the macro.
The row ends at its grid_eor beat. Beats past 6 x NW are dropped and do not
mark the row. A row whose eor comes before 6 x NW beats, or that has a word
with the error flag, is marked in error. A beat with grid_sof while a row is
filled is an ordinary beat. The fill uses the W of the set staged at tg_eof,
because the next frame's rows arrive before its tg_sof.

At the first request of line 8r, block row r uses the rows r and r+1 if both
are complete and not in error, and a row is judged in error once it has
ended. When a row counts as complete at that request is given in section 8.
Otherwise block row r shows zero correction, and
LATE_ROWS or ERROR_ROWS counts it once (LATE_ROWS only with correct_en set
and a frame start beat taken since the last tg_eof).

6 Configuration ring
====================

6.1 Packets
-----------

The ring carries 16-bit flits with a sop flag on valid/ready links. The
outside ring enters at ring_in and leaves at ring_out. Inside the top it runs
through the head's own register node (position 0) and then the nodes of
slices 0 to 5 (positions 1 to 6). The first flit of a packet has sop set and
is the header:

=========  =====================================================
Bits       Field
=========  =====================================================
15:13      command
12:10      hop: the position of the addressed node, counted on
9:0        register address
=========  =====================================================

The commands are listed below.

==========  ===========================  =================================
Command     Packet                       Meaning
==========  ===========================  =================================
000         header                       read request
001         header, data                 write request
010         header, data                 read response
011         header                       write response
100         header                       commit response, accepted
101         header                       commit response, refused
110, 111    header and what follows      not used, forwarded unchanged
==========  ===========================  =================================

The outside ring must not send commands 100 and 101 into ring_in. A node
forwards every packet that is not a request with hop 0. It decrements
the hop of every request that it forwards. It serves a request with hop 0 by
replacing it with its response, which carries the same hop and address. A
read of an address that the node does not have returns 0, and a write to it
is acknowledged and ignored. Packets stay in order around the ring. A
request with a hop of 7 leaves the ring unserved with hop 0.

6.2 Head registers
------------------

A register narrower than 16 bits reads zeros above its width, and a write
keeps only its width. A write to a status register, at the head or at a
slice, is acknowledged and ignored. The head node holds the registers below. Writes go to
shadows, and reads return shadows, or status where stated.

=======  ============  ====  =======  =========================================
Address  Name          Bits  Default  Function
=======  ============  ====  =======  =========================================
0x000    COMMIT        2     0        write: commit (6.4); read: bit 0 a
                                      commit is in progress, from its
                                      acceptance until it ends (6.4), bit 1
                                      a commit has become pending since the
                                      ring reset
0x001    CONTROL       1     0        bit 0 FETCH_EN
0x002    BASE_LO       16    0        BASE bits 23 to 8
0x003    BASE_HI       8     0        BASE bits 31 to 24
0x004    PITCH         16    0x5C     PITCH in units of 256 bytes
0x008    H_TOTAL       12    1500     cycles in a stripe line
0x009    H_ACTIVE      11    1280     W
0x00A    V_TOTAL       13    4800     lines in a frame
0x00B    V_ACTIVE      13    4320     V
0x00C    HSYNC_START   12    1300     hsync start, in cycles
0x00D    HSYNC_END     12    1340     hsync end, in cycles
0x00E    VSYNC_START   13    4330     vsync start, in lines
0x00F    VSYNC_END     13    4335     vsync end, in lines
0x010    STRAY_BEATS   16    0        status: stray beats dropped
0x011    ERROR_BEATS   16    0        status: beats with RRESP not OKAY
=======  ============  ====  =======  =========================================

H_TOTAL must be at least W + 40 and V_TOTAL at least V + 2. The status
registers saturate. They read zero from at most 4 clk_ring cycles after the
assertion of rst_axi_n.

6.3 Slice registers
-------------------

Each slice node holds the registers below, for colors c = 0 (red), 1
(green), 2 (blue), planes p from 0 to PLANES-1 for LEVEL and from 0 to
PLANES-2 for RECIP.

===============  ===========  ====  =============  =========================
Address          Name         Bits  Default        Function
===============  ===========  ====  =============  =========================
0x000 + 8c + p   LEVEL        12    1023 p, at     L[p] of color c
                                    most 4,095
0x020 + 8c + p   RECIP        16    1025           R[p] of color c
0x040            CONTROL      3     0b110          bit 0 correct_en, bit 1
                                                   dither_en, bit 2
                                                   diffuse_en
0x041            COL_OFFSET   13    0              panel column of x = 0
0x042            WIDTH        11    1280           W
0x050            UNDERFLOW    16    0              status (4.3)
0x051            EARLY_EOL    16    0              status
0x052            LATE_EOL     16    0              status
0x053            SOF_ERRORS   16    0              status
0x054            LATE_ROWS    16    0              status
0x055            ERROR_ROWS   16    0              status
===============  ===========  ====  =============  =========================

The pixel domain holds the settings in force, which a pixel reset sets to the
defaults above. The status registers read the counters as they stood at the
latest tg_eof. The pixel domain copies them at tg_eof and the ring domain
takes the copy through a handshake (section 8).

6.4 Commit
----------

A set of settings is written into the shadows of every node and then
committed by a write to the head's COMMIT register.

1. The head serves the write at its register node (position 0). If no commit
   is in progress or pending and the pixel domain is out of reset, it copies
   its shadows to its committed copy, marks a commit in progress and answers
   with command 100. Otherwise it answers with command 101 and changes
   nothing.
2. The response passes slices 0 to 5 in ring order. Every slice node that sees
   command 100 copies its shadows to its committed copy and records that it
   holds a committed set.
3. The head watches the ring's last link, from slice 5 to ring_out. When the
   response with command 100 passes there, every slice has its committed
   copy, and the head marks the commit pending for the pixel domain.
4. The head's pixel domain takes a pending commit at the next start of
   vertical blanking: its timing registers, BASE, PITCH and FETCH_EN take the
   committed values from that cycle on, the frame's fetch starts with them,
   and tg_commit is high with tg_eof.
5. Every slice copies its committed set into the pixel domain at tg_eof with
   tg_commit, and puts it in force at the next tg_sof. Its ring domain
   signals through a synchronizer that it holds a committed set, and a slice
   without one ignores tg_commit.
6. The commit ends once the pixel domain has taken it and the ring domain has
   seen the acknowledgment, at most 8 clk_ring cycles after the take. A
   further commit is refused until then.

A frame so never mixes settings, and the table and the settings change
together. Software must wait for the commit response before it writes the
next set. A commit response that is held up at ring_out is not pending until
it leaves, so a stalled outside ring delays a commit but never tears it.

After a pixel reset the head requests the last committed set again: at the
first start of vertical blanking, if its ring domain holds a committed set
and no commit is in progress, tg_commit is high and the committed values are
taken as in steps 4 and 5. A commit that is in progress at that point has
already replaced the head's committed copy but not yet every slice's, so the
request waits, and the commit is taken as in step 4 once it is pending. A
ring reset clears the shadows, a commit in progress or pending, and the
record of a committed set in the head and in every slice. It leaves the
committed copies and the pixel domain alone.

7 Resets at the ports
=====================

7.1 In reset
------------

Each reset is held low for at least 200 ns, as derived in the CONON-DMU
Specification, section 2.3, which also gives what each reset clears. While
the logic behind a port is in reset, the port accepts no transfer:
pix_in_ready, grid_ready and ring_in_ready are low, axi_arvalid and
axi_rready are low, and pix_out_valid and ring_out_valid are low.

At a slice, edge n of a reset is the n-th edge of its clock at which the
reset pin is sampled low, and edge n of the release the n-th edge at which it
is sampled high. At the top, edges are counted in the reset's own clock from
the assertion or from the release of the asynchronous reset. The table gives
when each port falls quiet and when it can next take a transfer.

==========  ======  =====================  =========  ========================
Reset       Level   Ports                  Quiet      Ready again
==========  ======  =====================  =========  ========================
rst_pix_n   slice   pix_in_ready,          after      grid_ready after edge 4
                    grid_ready,            edge 4     of the release,
                    pix_out_valid                     pix_in_ready as the
                                                      alignment gives it from
                                                      edge 4
rst_ring_n  slice   ring_in_ready,         after      ring_in_ready after
                    ring_out_valid         edge 3     edge 4 of the release
rst_pix_n   top     pix_in_ready,          after      the slices run from
                    pix_out_valid,         edge 4     edge 6 of the release,
                    pix_out_hsync,                    the top's pixel logic
                    pix_out_vsync                     from edge 5,
                                                      pix_out_hsync and
                                                      pix_out_vsync low
                                                      until edge 20 and
                                                      from it following h'
                                                      and v'
rst_axi_n   top     axi_arvalid,           at the     axi_rready after edge 5
                    axi_rready             assertion  of the release,
                                                      axi_arvalid at the next
                                                      fetch
rst_ring_n  top     ring_in_ready,         at the     ring_in_ready after
                    ring_out_valid         assertion  edge 3 of the release
==========  ======  =====================  =========  ========================

The logic of a slice acts on a reset from its edge 4, and runs again from
edge 4 of the release. A pixel or grid beat taken at edges 1 to 4 of a pixel
reset is lost, and pixels taken before edge 1 may still leave at pix_out up
to edge 4. A flit taken at a slice at edges 1 to 3 of a ring reset is lost.

7.2 After reset
---------------

A transfer offered in the first cycle after a reset ends waits until its
ready rises and is then served as in normal operation.

After a pixel reset the timing generator's first cycle is a start of
vertical blanking, and its tg_eof reaches the slices at edge 7 of the release
at the top, after they run again. The grid fill then waits for a frame start
beat and the alignment for a sof pixel. If the head's ring domain holds a
committed set and no commit is in progress, that start of vertical blanking
takes it (6.4) and starts the first frame's fetch with it, so the first frame
after reset is corrected. If the AXI side is still discarding the beats of
the bursts outstanding at the reset then, the fetch starts when the discard
ends or at the first start of vertical blanking after that, and a frame
without a fetch shows zero correction. A commit in progress is taken at a
later start of
vertical blanking, once pending, and the frames before it run on the
defaults.

During a pixel reset and until the first tg_eof after it, the slices' status
registers read either the counts at the last tg_eof before the reset or
zero. A ring reset
leaves them as they are. The head's STRAY_BEATS and ERROR_BEATS read zero
after a ring reset until their first refresh, within 10 clk_ring cycles of
the release (section 8).

8 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - A grid buffer read and a fill write in one cycle
     - They never meet at one slot, because the row being written is never
       read, so their order is free. The read goes first at the macro and
       the write waits, so grid_ready may fall for a cycle.
   * - A line error read and a line error write
     - They never meet at one macro. Line y reads the macro that line y-1
       wrote and writes the other. The last write of a line comes 16 cycles
       after its last request, inside the blanking of at least 40 cycles that
       H_TOTAL >= W + 40 leaves, so it lands before the first read of the next
       line.
   * - A grid beat and tg_eof at one edge
     - The beat belongs to the new frame. The fill has released its slots and
       waits for a frame start, so the beat is dropped unless it has
       grid_sof.
   * - A row's eor beat and the first request of line 8r
     - At the slice's grid link, a row whose eor beat was taken 16 or more
       cycles before that request is complete for block row r. One whose
       eor beat is taken after it is not. In between the outcome is free.
       At the top's ports, a row whose last beat is taken at the AXI port
       140 or more clk_pix cycles before that request is complete, if its
       slot and the slots of the rows ahead of it are free. The 140 cycles
       are 6 to cross into the pixel domain (one clk_axi cycle to the FIFO
       entry, three edges through the pointer synchronizer and one to the
       read register), 98 for the row's last word and the 48 that can be
       ahead of it (47 in the FIFO's entries and one in its read register)
       at two link beats each, 14 for the single cycles in which the
       slices' macro reads hold grid_ready low (at most 2 in 16), 2 for the
       spine and near register slices, 16 at the slice, and 4 of margin.
   * - A waiting sof pixel and tg_sof
     - A sof pixel that first appears at the edge of the request with tg_sof
       is held, and the slice locks at the next frame start.
   * - A fetch and the next start of vertical blanking
     - The fetch still running is abandoned (CONON-DMU Specification,
       section 4.2). The words of its bursts still outstanding at the AXI
       side then are dropped at the top. Its other words reach the links
       ahead of the new fetch's, and from the link cycle of tg_eof on they
       carry no grid_sof, so the slices, which wait for a frame start, drop
       them. The new frame's rows come from the new
       fetch alone, and a row that it has not completed in time is late.
   * - A ring write and tg_sof
     - The write goes to a shadow only. Settings reach the pixel domain only
       through a commit, so a frame start between two related writes changes
       nothing.
   * - A ring write and a commit
     - Ring order decides. A write ahead of the COMMIT write on the ring is
       in the committed set. A write that follows the commit on the ring
       never reaches a committed copy before the commit and waits in the
       shadows for the next commit.
   * - A commit and the start of vertical blanking
     - A commit whose response is taken at ring_out 3 or more clk_pix cycles
       before the timing generator's start of vertical blanking (h = 0,
       v = V) is taken there. One whose response is taken at ring_out after it
       is taken at the next start of vertical blanking. In between the outcome
       is free. Either way a frame takes the whole set or none of it.
   * - A commit while the pixel domain is in reset
     - Refused with command 101, and nothing changes. The head sees the pixel
       reset through a synchronizer, so a COMMIT write served within 3
       clk_ring cycles of either edge of rst_pix_n may be accepted or refused.
       An accepted one is taken like any other commit (6.4).
   * - A ring reset and a tg_eof with tg_commit
     - A pending commit, or the re-apply after a pixel reset, may still be
       taken at a start of vertical blanking up to 2 clk_ring cycles after
       the assertion of rst_ring_n, and is never taken later. The slices
       clear their record of a committed set from edge 4 of the ring reset,
       so a set taken in that window is taken by the head and every slice
       alike. The release of rst_ring_n changes nothing in the pixel
       domain.
   * - A slice status read and the increment of its counter
     - They never meet. The status registers hold the counters as they stood
       at the latest tg_eof. A read served within 5 clk_ring cycles after
       the slice's tg_eof may return the counts of the tg_eof before.
   * - A head status read and the increment of its counter
     - STRAY_BEATS and ERROR_BEATS are copies that a handshake refreshes from
       the AXI domain without pause. A beat counted there shows in the copy
       within 10 clk_ring cycles, and a read in between returns the earlier
       count.
