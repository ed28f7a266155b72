.. ==========================================================================
.. design_review.rst  --  review findings and their cover
.. ==========================================================================

=========================
CONON-DMU Design Review
=========================

1 Findings on the plan
======================

The plan was reviewed before design work from the statement of work and the
plan alone. Each finding below was shown with a failing case. The table gives
the case, its severity, the fix now in the specification, and the test or run
that covers it. Bench runs are named as the sign-off configuration names
them (for example dmu_slice_tb test=workload).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 16-entry FIFO with one burst in flight keeps up with a row of
       1,458 words in 13.9 us only below about 107 ns of read latency.
     - critical
     - 48-entry FIFO, three bursts outstanding against credits, 300 ns of
       average latency supported (CONON-DMU Specification, section 4.3).
     - dmu_top_tb test=latency (300 ns) and test=late (beyond the limit).
   * - DR-2
     - 1,458 words are 91.125 bursts of 16, so a packed pitch misaligns
       later rows and crosses 4 KB boundaries.
     - critical
     - BASE and PITCH are multiples of 256 bytes, and a row is 91 bursts of
       16 beats and one of 2 (CONON-DMU Specification, sections 4.1 and
       4.2).
     - dmu_top_tb checks every AR in every run, and test=pitch with a pitch
       larger than the row.
   * - DR-3
     - A one-cycle valid gap delays every later eol by a cycle, and a line
       has exactly 1,280 requests, so the lag never shrinks.
     - critical
     - Late eol drops pixels through blanking until the eol, early eol
       closes the window, sof likewise at frame level (CONON-DMU Interface,
       section 4.2).
     - dmu_slice_tb test=align: a valid gap, a late eol, an early eol and a
       missing sof, each followed by an aligned line.
   * - DR-4
     - After an AXI reset alone the slave returns a whole stale burst, and a
       ring reset after a header shifts the framing of later packets.
     - critical
     - rst_axi_n also resets the fabric port, stray beats are dropped and
       counted, ring nodes drop flits after reset until a sop (CONON-DMU
       Specification, sections 2.4 and 4.2, and CONON-DMU Interface,
       section 6.1).
     - dmu_top_tb test=axi_reset (mid-burst, stray beats counted) and
       test=ring_reset (mid-packet, then an access in the first cycle).
   * - DR-5
     - Code 4095 with a threshold of 4 requantizes to 256, which wraps to 0
       in 8 bits.
     - major
     - The output saturates and the carried errors are formed from the
       saturated value and clamped (CONON-DMU Specification, section 3.5).
     - dmu_slice_tb test=saturate, full-white and full-black fields with
       every threshold.
   * - DR-6
     - A frame start between two related writes gives a frame a torn set.
     - major
     - Shadows, a commit register in the head and committed copies taken in
       ring order, applied at the next frame start (CONON-DMU Interface,
       section 6.4).
     - dmu_slice_tb and dmu_top_tb test=commit, and test=ring_reset and
       test=pix_reset in mid-frame.
   * - DR-7
     - Counted over whole lines, the throughput is 4.42 Gpixel/s against the
       required 5.18.
     - major
     - The figure counts pixels over the requested cycles (CONON-DMU
       Specification, section 7).
     - dmu_slice_tb and dmu_top_tb test=workload.
   * - DR-8
     - Fetching only at the end of active lines leaves the first frame after
       reset without a grid.
     - minor
     - The timing generator leaves reset at the first line of vertical
       blanking, and each start of vertical blanking starts a fetch
       (CONON-DMU Specification, section 6).
     - dmu_top_tb test=pix_reset and dmu_slice_tb test=first_frame.
   * - DR-9
     - The kit's SRAM views draw 1.345 pJ a clock edge, so each macro would
       be counted twice.
     - major
     - The flow's macro views carry no internal power or leakage, so the
       stated 2.0 mW and 1.2 mW are the whole (CONON-DMU Specification,
       section 10).
     - The slice's power report (not yet run).
   * - DR-10
     - One wide M6 band leaves only M5 across it and breaks the slice's 1%
       share of IR drop.
     - major
     - The free third of M6 is spread as narrow full-width bands with M6
       straps between them (CONON-DMU Specification, section 8.1).
     - The floorplan check, and signoff ir at the slice (not yet run).
   * - DR-11
     - The locked cell limit allows three times the estimate.
     - major
     - Not changed: the limit is twice the estimate on purpose. The size is
       held by the cell count against 25,000 placed cells a slice.
     - Runs R01 and R02 in runs/.
   * - DR-12
     - With slice clock pins balanced to the top's registers, stripe 0's
       output misses its budget above about 243 ps of slice insertion.
     - major
     - The top's tree reaches each slice's clock pin earlier by the slice's
       insertion delay (at most 200 ps at SS), and the slice's port budgets
       are derived from that (CONON-DMU Specification, section 9.2).
     - Flat timing across the hierarchy (not yet run).
   * - DR-13
     - A latency goal on one run passes two slices at different latencies.
     - minor
     - Goals on the largest latency over all runs and on its spread.
     - The sign-off goals, and every bench run's latency check.
   * - DR-14
     - A synchronous reset port makes every flip-flop a port register.
     - major
     - Each reset is registered at its pin and fanned out through a tree
       (CONON-DMU Specification, section 2.3).
     - signoff clocks at the slice (not yet run).
   * - DR-15
     - 562 SRAM inputs with 50 ps of hold each cost thousands of buffers when
       the macros are clocked late.
     - major
     - The tree clocks the macros early against their drivers (CONON-DMU
       Specification, section 9.1).
     - Hold at FF after the tree (not yet run).
   * - DR-16
     - Clock gates closed in reset, unknown SRAM read data, unreleased last
       slots and unequal tg_* depths.
     - minor
     - Gates open in reset, read data registered after the read, slots
       released at tg_eof, equal register slices.
     - dmu_slice_tb test=resets and test=grid_rows (two frames), the top
       bench's alignment check of all streams with the syncs in every run.
       The four-state reset simulation is not written yet.

2 Cases from the second review
==============================

A second reading of the plan found the cases below. Each is settled in the
specification and covered by a bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A slice that consumes the sof pixel while unlocked never locks, since
       every later frame start finds a pixel without sof.
     - critical
     - While unlocked the slice inspects the waiting pixel with ready low,
       holds a sof pixel until the frame's first request and drops other
       lines through their eol (CONON-DMU Interface, section 4.2).
     - dmu_slice_tb test=align, a source that starts mid-frame.
   * - R2-2
     - Writes made after a commit but before its frame start reach the
       committed settings, and some slices show the new set.
     - major
     - Committed copies taken in ring order at the commit, loaded into the
       pixel domain only from them, further commits refused until taken
       (CONON-DMU Interface, section 6.4).
     - dmu_slice_tb test=commit, set C written after the commit of set B.
   * - R2-3
     - After a pixel reset the stale beats of bursts still outstanding are
       taken as the new frame's first row.
     - critical
     - The AXI side keeps its outstanding count and discards every beat of
       the old bursts before the next fetch (CONON-DMU Specification,
       section 2.4).
     - dmu_top_tb test=pix_reset, three bursts outstanding at 300 ns.
   * - R2-4
     - The threshold had no per-pixel phase, so offsets of 3.25 and 3.75 at
       one place always dither alike.
     - major
     - The two upper fraction bits of the plane lerp select the threshold's
       column offset (CONON-DMU Specification, sections 3.4 and 3.5).
     - dmu_slice_tb test=random, equal codes whose offsets differ in their
       fraction.

3 Review of the changed physical plan
=====================================

The 60 um spine and the top's placement, the top's clock structure as
built, its power grid and the wire estimates were reviewed from the
statement of work and the specification alone, by a reader who had not
worked on the design. Each finding came with a failing case. The table
gives the case, the fix or the reason for none, and the run or check that
covers it. Run R14 is the first top run with the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The leaf split aims at 60 ps of clock slew at TT and the ECO buffers
       a clock net only above 170 ps at SS, so a leaf at 120 ps at SS
       passes both rules.
     - major
     - None. The clock slew target is 60 ps at TT, and the SDC sets no
       clock path limit. The 170 ps threshold at SS serves the 200 ps
       limit on every pin at SS.
     - Sign-off's clocks check at TT and electrical check at SS, run R14.
   * - R3-2
     - The ECO could move a port register onto a net below a clock gate,
       which would clock it only while the gate is open.
     - major
     - The ECO takes only nets that reach the clock port through buffers
       and leaves a register that is already gated (section 9.2).
     - The ECO's report of moved registers and sign-off's gate-level
       bench, run R14.
   * - R3-3
     - The statement of work asks for layer values fitted on a routed
       slice and within 5% at both levels. The slice's values read the
       top 13% low, and a fit on the top's own route checked on that
       route proves nothing.
     - major
     - Accepted as a deviation. The top's estimates read a fit on the
       routed top of R13 (section 8.3), checked on the next route.
       The slice's values at the top stay a recorded miss with its cause,
       the M2 stubs that the estimate counts at the slice's pin density.
       On the finished top of run R31 the slice's values alone read the
       wire capacitance at +0.01% and the top's fit at +12.76%, so the fit
       no longer serves and is to leave the flow with the next full run.
     - check-rc-fit at the top on run R14, which the fit did not see, and
       the same check on run R31 at both value sets.
   * - R3-4
     - The top's clocks are said to route on M4 to M7, while half of
       their wire lies on M2 and M3.
     - major
     - The specification now says what the router does (section 8.2).
       Keeping leaf wire off M2 and M3 is open.
     - Open.
   * - R3-5
     - The register tree's 67 ps slip between the tree stage and routing
       moves one family of boundary paths by about that much, past the
       25 ps stage margin.
     - major
     - The tree stage reads a clock wire estimate fitted to the routed
       top, and the ECO pads the slice pins on extracted parasitics. The
       margin is open.
     - check-stage-margin at the top, run R14.
   * - R3-6
     - The FIFO is said to sit at the west end and also to spread along
       the spine, and the clk_axi tree is not planned.
     - minor
     - The specification states the placement as built and clk_axi's port
       skew (section 8.2).
     - Sign-off's clk_axi port skew, run R14.
   * - R3-7
     - The top's pixel pin groups lie about 40 um off the slices' pixel
       pins, and stripe 0's output runs about 298 um, not 243 um.
     - minor
     - None in this round, since moving the pins moves every crossing.
       Flat timing measures the two named paths on the routed top.
     - check-flat-timing, run R14.
   * - R3-8
     - The ECO padded the slice pins first, and its later clock edits
       could leave a pin 35 ps late with no way back.
     - minor
     - The ECO now buffers clock nets and moves port registers first, and
       pads last (section 9.2).
     - The ECO report's slice pin table, run R14.
   * - R3-9
     - "Every port of the slice registers at its pin" is false for the
       clocks, scan_en and the scan ports.
     - minor
     - The specification lists the ports that are not registered and
       leaves the scan ports to shift mode's timing (section 9.1).
     - Sign-off's shift mode timing of the slice, run R08.

The review also asked what clock latency the top's pixel budgets refer to,
how far the slice pin relation drifts at FF, which clock cells the top may
use, and how the chip reaches the feed grid. The CONON-DMU Integration
Notes answer those that the runs measure.

4 Review of the scan order
==========================

The scan order by clock net (section 2.2 of the specification), with the
clock structure and the spine placement that it sits in, was reviewed from
the statement of work and the specification alone, by a reader who had not
worked on the design. Each finding came with a failing case. The slice of
run R24 and the top of run R26 are the first levels after it to give
SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The reset synchronizers are on the chains, and shift mode gives the
       reset ports no value. A low reset during shift clears both stages
       every cycle, and every bit behind them leaves the chain as 0.
     - major
     - The specification requires the reset ports held high through shift
       (section 2.2). The sign-off constraints are unchanged.
     - The scan flush of both levels, which holds the resets high: the
       slice of R24 and all 27 chains of the top of R26.
   * - R4-2
     - The ECO moves port registers and pads slice clock pins after the
       route stage has repaired hold, which adds up to 63 ps of skew to
       the scan hops beside them.
     - major
     - None needed. The flow keeps the hold check of every scan hop, and
       the ECO repairs hold after its clock edits with 10 ps in hand
       (section 8.4).
     - Sign-off's shift mode hold at SS, TT and FF, slice R24 and top R26.
   * - R4-3
     - No chain count or longest chain is given, so neither balance nor
       tester time can be checked. The clk_axi chain holds at least 3,984
       flip-flops.
     - major
     - The specification lists every chain with its length and load time
       (section 2.2). The clk_axi chain, 4,551 flip-flops and 45.5 us a
       load, is not split, since the top's scan ports are fixed by the
       interface.
     - check-scan on both levels' final netlists, slice R24 and top R26.
   * - R4-4
     - The top's tree cuts each FIFO entry's 83 gated flip-flops into at
       least 11 leaf nets, so the order still gives at least 480 hops
       between leaves.
     - minor
     - None. Hops between leaves of one gate share the gate and differ by
       one leaf buffer. The top's hold buffers at the tree fell from 4,852
       to 1,061 with the order (run R19).
     - The route stage's count of hold buffers, run R19 (4,227 at the top's
       global route, all causes).
   * - R4-5
     - Section 9.1 still said the stitch is by location, and a slice's scan
       port can reach a flip-flop about 249 um away.
     - minor
     - Section 9.1 now states the order by clock net and that such a hop
       is timed in shift and repaired for slew.
     - Sign-off's shift mode timing and electrical check of the slice, run
       R24.

No fault was found on chains that cross a domain or end on a
synchronizer's first stage, on lockup latches, on the clock gates' test
enable in shift, or on the positions of the scan ports.

5 Review of the wire estimates and the routing plan
===================================================

The routing plan behind the wire estimates (the slice's fitted values read
at both levels, the top's setup margins by stage, and the first two
attempts of runs R34 and R35 at the path limit) was reviewed from the statement of
work, the specification and the routed databases of run R31, by a reader
who had not worked on the change. The reader ran read-only scripts on
R31's routed top and the stage-margin check on R31 and R32, and did not run
a route. Each finding came with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - With the slice's values the top's wire capacitance of R31 reads
       +0.01% only as a sum of the crossings' +25.1% and the other nets'
       -6.2%, and more paths are over 5% (316 against 296 with the top's
       fit; 320 against 270 on the route stages of R32 and R31).
     - major
     - The specification gives both figures and the class errors
       (section 8.3), and so does the pending row. The slice's values are
       kept, since the statement of work asks for values fitted on the
       slice.
     - check-rc-fit and the decomposition on R32's route stage and R33's
       final top.
   * - R5-2
     - The top's new margins (none after the tree, 10 ps at global route)
       fail the stage-margin check on R32, the run they are derived from:
       -4.5 ps predicted against +31.3 ps routed.
     - major
     - R32 ran with the old margins, which its route stage repaired to.
       R33 runs with the new ones, and the specification gives them with
       their reason (section 8.4).
     - check-stage-margin at the top on R33: 20.3 ps apart, pass. R33's
       sign-off timing keeps only +0.2 ps of setup, which is open.
   * - R5-3
     - Records still named the top's fit: the Makefile's LEVEL_RC, RC=slice
       beside RC=fitted in the checks, section 8.3's opening, the README
       and the pending row.
     - minor
     - LEVEL_RC and RC=slice are removed, and the specification, the
       README and the pending row give the slice's values at both levels
       (commits a6ef36a and later). The correlation record is written again
       from the next release run.
     - make correlation on the next release run.
   * - R5-4
     - Holding the crossings to a window of each band cannot make their
       capacitance follow the slice's M6. A regression over R31's 205
       crossings gives 0.108 fF/um, plus 0.070 with a neighbour on one
       side and 0.141 with neighbours on both, so crossings packed side by
       side read 0.24 to 0.26 fF/um, 30% above the slice's 0.185. Most
       bands carry six wires or fewer, which a window of 12 tracks still
       lets the router spread.
     - major
     - None. The attempt was run and not taken (R34, section 1).
     - R34: as many crossings ran alone as before, the crossings read
       +14.7%, 332 paths over 5%, and -26.3 ps of setup from detours.
   * - R5-5
     - Routing signals from M3 up cannot take the double count out of M2.
       The estimate's stubs do not depend on the routing layers, while
       the slice's real M2 follows the global route's own M2, which the
       change removes. The ECO also routes on M2 to M6 again.
     - major
     - None. The attempt's global route was measured (R35).
     - R35 (record R34, section 2): +17.33% of wire capacitance and 149
       paths over 5% on its route stage.
   * - R5-6
     - The top reads the slice's M2 value over 108,668 um of estimated M2,
       so 0.01 fF/um on that value moves the top's wire capacitance by
       1.7%. A refit on the slice alone can undo the top.
     - major
     - A refit of the slice is taken only if check-rc-fit passes with it
       at the top as well (section 8.3). No refit was taken.
     - No refit since run R17.

The review found no fault in the retirement's change to the stages
themselves, and did not check whether the top's extraction counts the
slice abstract's blockages as surrounding metal, or the crosstalk of
crossings run side by side.

6 Review of the fetch abandon and the sync decode
=================================================

The change that drops the words of an abandoned fetch at the top, and that
decodes the syncs of the cycle that takes a commit from the committed set
(CONON-DMU Specification, sections 4.2 and 6), was reviewed from the
specification, the interface and the RTL by a reader who had not worked on
it. The reader traced the cases by hand and in a bench of its own, with
read latencies from 20 ns to 6 us, resets of each domain and random
commits, and found no word of an earlier fetch taken as a frame start. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - A burst of fetch F whose beats arrive after the AXI side has seen
       the next fetch start is written with the new toggle, so the words
       do not carry the toggle of the fetch that read them, as the text
       said.
     - minor
     - The text gives the toggle held when the word is written. Such
       words are dropped by their abandoned mark.
     - Specification, section 4.2.
   * - R6-2
     - A word of the old fetch in the FIFO's read register at the start of
       vertical blanking sends its first beat in that cycle and still
       reaches its link, while the text said that every word in the FIFO
       is dropped.
     - minor
     - The distributor drops only the words of abandoned bursts, and the
       text gives every other word of an earlier fetch to the links with
       grid_sof low. A drop by toggle at the distributor, which the
       reviewed version also made, was taken out, since the check at the
       links covers the same words and the bench could not tell the two
       apart.
     - Specification, section 4.2, and the interface's row on a fetch and
       the next start of vertical blanking.
   * - R6-3
     - After a pixel reset with three bursts outstanding at 3 us of read
       latency, the drain outlasts the first start of vertical blanking.
       The fetch start waits for the drain, the toggle turns twice, and
       the first fetch starts for the third frame after the reset, against
       the interface's first frame corrected (section 7.2). This predates
       the change.
     - minor
     - The interface states the outcome (section 7.2). Open: starting the
       fetch at the first start of vertical blanking and holding its
       bursts until the drain ends would mend it.
     - Not covered. dmu_top_tb test=pix_reset runs at 300 ns.
   * - R6-4
     - The FIFO entries grow from 83 to 85 bits, so chain 25 holds 4,080
       of the FIFO's flip-flops, not 3,984, and its length in the chain
       tables is that of an earlier run.
     - minor
     - Figures renewed from the run that builds the change.
     - Specification, section 2.2.
