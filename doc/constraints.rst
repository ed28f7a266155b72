.. ==========================================================================
.. constraints.rst  --  timing constraints by level and mode
.. ==========================================================================

=========================
CONON-DMU Constraints
=========================

1 Constraint files
==================

Each level is timed in the two modes of the CONON-DMU Specification, section
2.2. A mode has its own SDC file, which creates the clocks, holds scan_en and
sets the port budgets. It sources a file of the level's constraints that are
alike in both modes: clock margins, derates, drivers, loads and the bounds on
crossings. The files are listed below.

=================================  =========  =====  ==================================
File                               Level      Mode   Contents
=================================  =========  =====  ==================================
constraints/dmu_slice_func.sdc     dmu_slice  func   clocks, case analysis, budgets
constraints/dmu_slice_shift.sdc    dmu_slice  shift  clocks, case analysis, budgets
constraints/dmu_slice_common.sdc   dmu_slice  both   margins, derates, loads, crossings
constraints/dmu_top_func.sdc       dmu_top    func   clocks, case analysis, budgets
constraints/dmu_top_shift.sdc      dmu_top    shift  clocks, case analysis, budgets
constraints/dmu_top_common.sdc     dmu_top    both   margins, derates, loads, resets,
                                                     crossings
=================================  =========  =====  ==================================

Times are in ps and capacitances in fF, the units of the kit's Liberty files.
The flow optimizes with the func file, and sign-off reads the file of each
mode.

2 Clocks and modes
==================

Each clock is created on the port of its name. The periods by mode are
given below, in ps.

=========  ========  =======  ==========================================
Clock      func      shift    Levels
=========  ========  =======  ==========================================
clk_pix    1,157.4   10,000   slice, top
clk_axi    1,250.0   10,000   top
clk_ring   10,000    10,000   slice, top
=========  ========  =======  ==========================================

The clocks are asynchronous in both modes. Every clock has an uncertainty
of 35 ps for setup and 8 ps for hold. Every cell and net delay is derated by
5% early and late. The SRAM macros have a typical Liberty view only, so their
cell delays are derated by 10% each way at every corner. Case analysis holds
scan_en at 0 in func and at 1 in shift.

Every input, clock inputs included, is driven by BUFx4_ASAP7_75t_L, and
every output drives 5 fF. The maximum transition is 200 ps on every net,
below the 227 ps that the SRAM inputs accept.

3 Port budgets of the top
=========================

Each budget is the external delay from the mean clock arrival at the
registers of the level, set through at_mean_arrival of the sign-off tools.
Before the clock tree is built it is relative to the ideal clock. On the
finished level, the hand-off writes the constraints of each mode and corner
with each budget's reference register named (CONON-DMU Integration Notes,
section 2.2). The top's
budgets are those of the CONON-DMU Interface, section 1, and are listed
below with the clock that they count from. Every minimum delay is 0.

==================  ==========  =======  ========  ===================
Interface           Clock       Input    Output    Edge
==================  ==========  =======  ========  ===================
Pixel in            clk_pix     460      460       west
Pixel out           clk_pix              580       east
AXI read            clk_axi     560      560       west, at the spine
Ring                clk_ring    5,000    5,000     west, at the spine
==================  ==========  =======  ========  ===================

A scan port takes half the period of its chain's clock. Chains 4s to 4s+2
and 24 are on clk_pix (578.7 ps), chain 25 on clk_axi (625 ps), and chains
4s+3 and 26 on clk_ring (5,000 ps). In shift every port takes half the
10 ns period. The resets are asynchronous and have no budget (section 5).

4 Port budgets of the slice
===========================

4.1 Derivation
--------------

The top's clk_pix tree reaches every slice's clock pin earlier by the
slice's own insertion delay (CONON-DMU Specification, section 9.2), so the
registers of the slices and of the top share one mean arrival. The budget at
a slice pin is therefore the top's budget plus the delay of the top's route
between the die edge and that pin.

The pixel paths have no register at the top. The longest input route runs
from the west pins to stripes 2 and 5, which lie two slices and two channels
away (about 245 um), and the longest output route runs from stripes 0 and 3
to the east pins over the same distance. Such a route crosses the slices on
M6 in their free bands, with a repeater in each channel. Its delay at SS was
estimated at 180 ps by OpenSTA, with two BUFx8_ASAP7_75t_R repeaters, the SS
Liberty, and 12 ohm and 0.18 fF a micron for M6 from the kit's estimates.
The route is budgeted at 250 ps.

The grid link, the timing inputs and rst_pix_n come from the top's registers
on the spine: the last register slice of the distributor, the register
slices of the timing generator and the pixel reset synchronizer. grid_ready
goes to a register slice. A register's clock-to-output and a route of up to
130 um to the slice's pins take about 100 ps at SS, and the reset
synchronizer reaches stripes 2 and 5 over about 300 um with repeaters in
about 250 ps. These paths are budgeted at 400 ps on the top's side.

The ring keeps the top's 5 ns, and the scan ports take half the period of
their chain's clock, as at the top.

4.2 Budgets
-----------

The slice's budgets in func are given below in ps, with the share of the
period that is left to the slice after 35 ps of uncertainty. Every minimum
delay is 0.

=========================  ========  ========  ==========  ======  =======
Ports                      Clock     Top       Top route   Slice   Left
=========================  ========  ========  ==========  ======  =======
pix_in_* in and out        clk_pix   460       250         710     412
pix_out_*                  clk_pix   580       250         830     292
grid_*, tg_*, rst_pix_n    clk_pix             400         400     722
ring_*, rst_ring_n         clk_ring  5,000                 5,000   4,965
scan_*[2:0]                clk_pix                         578.7   543
scan_*[3]                  clk_ring                        5,000   4,965
=========================  ========  ========  ==========  ======  =======

Every port of the slice registers at its pin, so the shares left to the
slice are far more than its own paths need. In shift every port takes half
the 10 ns period. The budgets stand in the slice's sign-off configuration.

The top is timed with the slice's Liberty view, which holds the slice's own
paths to and from its pins. The top's sign-off so times every path that
crosses a slice pin in full, between slices too (the ring and the grid
links), and the slice budgets only share the period out between the levels.

5 Crossings and asynchronous inputs
===================================

Every crossing is bounded by set_max_delay -ignore_clock_latency, and its
hold check is removed by set_false_path -hold. The bounds apply in both
modes. No clock groups and no full false paths are used, so every path
between clocks keeps a bound. The crossings are listed below.

=======  ==========  ==========  =======  ==========================================
Level    From        To          Bound    Crossings
=======  ==========  ==========  =======  ==========================================
slice    clk_ring    clk_pix     1,157.4  flag that a committed set is held,
                                          committed set into the staging registers
slice    clk_pix     clk_ring    1,157.4  status snapshot toggle, status snapshot
top      clk_axi     clk_pix     1,157.4  FIFO write pointer in Gray code, FIFO
                                          words, AXI in-reset flag
top      clk_pix     clk_axi     1,157.4  FIFO read pointer in Gray code, pixel
                                          in-reset flag, fetch toggle and fetch
                                          settings
top      clk_ring    clk_pix     1,157.4  commit request, flag that a committed set
                                          is held, committed set
top      clk_pix     clk_ring    1,157.4  commit acknowledgment, pixel in-reset flag
top      clk_axi     clk_ring    1,250    AXI status and its acknowledgment, AXI
                                          in-reset flag
top      clk_ring    clk_axi     1,250    AXI status request
top      rst_pix_n               1,157.4  reset synchronizer of clk_pix
top      rst_axi_n               1,250    reset synchronizer of clk_axi
top      rst_ring_n              10,000   reset synchronizer of clk_ring
=======  ==========  ==========  =======  ==========================================

A crossing is bounded by the shorter period of its two clocks. A Gray
pointer then changes by at most one step between two samples, and data held
while a synchronized flag moves has settled before the flag enables its
capture. An asynchronous reset is bounded by one period of the clock of its
synchronizer. The slice's resets are synchronous at its pins and are timed
as clocked inputs.

6 Flow settings
===============

The flow optimizes each level with its func file, with two changes that
sign-off never reads. scan_en is left free, so that the shift paths from
each flip-flop's output to the next one's scan input keep their hold check
and get hold repair. Paths from scan_en itself have no setup check in the
flow. Sign-off holds scan_en at 0 in func and at 1 in shift, so no mode
times a path from it. scan_en reaches every flip-flop within about 0.5 ns
at SS (run R19), so the test program must change it at least one shift
period (10 ns) ahead of the next clock edge. Timed at the functional period,
these paths had been the flow's worst (-77.1 ps at pix_out_hsync/SE in run
R19) and took repeaters that no mode needs.
