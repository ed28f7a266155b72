.. ==========================================================================
.. R45_top_sync_and_fetch.rst  --  new run for the top's two RTL defects
.. ==========================================================================

R45 and R46 Syncs of the take cycle and an abandoned fetch's words
==================================================================

Two defects of release 1.1's top were mended in the RTL (commit 89bee66),
and the design was built again from that RTL in a new run rather than by
a patch in eco/.

Defects and their mends
-----------------------

**Syncs of the cycle that takes a commit.** dmu_timing_gen decoded the sync
windows from h, v and the settings registers and delayed the result. In
the cycle that takes a commit at a start of vertical blanking, v and the
sync positions still held the previous set, since they load at the end of
that cycle, so pix_out_hsync and pix_out_vsync of that cycle followed the
previous set: with set A (HSYNC 0 to 3, VSYNC 16 to 17) in force and set B
(HSYNC 1 to 3, V = 8, VSYNC 8 to 9) taken, the output cycle of the take
read hsync 1 where B gives 0. The first cycle after a pixel reset, which
takes the last committed set, failed alike. The take cycle is now decoded
from the committed set, with h = 0 and v at the new V (hsync_take and
vsync_take).

**An abandoned fetch's row-0 beats.** With a read latency longer than a
frame, the beats of the bursts outstanding at a start of vertical blanking
were written to the crossing FIFO with their frame-start and row-start
flags, and the distributor put grid_sof on the first word of each slice's
part of that old row 0, which the slices, waiting for a frame start after
tg_eof, took as the new frame's. Stripe 1 then showed a wrong correction
from block row 0 on, and neither LATE_ROWS nor ERROR_ROWS counted it. The
read master now marks every beat of a burst outstanding at the abandon
(ar_abandoned, queue_abandoned), and the distributor drops those words at
their first beat. Each word also carries the fetch toggle that it was
fetched under through the spine and near stages, and a link gives
grid_sof only to a word whose toggle equals the link's own copy of the
current toggle (link_toggle), which covers the words already in the FIFO
or on the spine at the start of vertical blanking. The FIFO entry grew
from 80 to 85 bits at PLANES = 4.

Tests
-----

The top bench gained two tests (commit 6c7ca60), run from the bench's own
runs in designs/dmu_top.json:

- sync_commit: set A in force, set B committed in mid-frame, the syncs of
  the take cycle and of the first cycle after a pixel reset checked
  against the committed set. On commit 7ee7faa (release 1.1's RTL) it
  reported 10 errors; on 89bee66 it passes.
- late_fetch: W = 160, V = 16, a slave that returns the first three
  bursts of a fetch's row 0 after the next start of vertical blanking,
  pixels checked against the new fetch's rows or zero correction counted
  in LATE_ROWS. On 7ee7faa it reported 20,502 errors; on 89bee66 it
  passes.

Both passed on seeds 1 to 12. The bench's runs now take a list of tests
with a full reset between them, so that the configuration's twelve runs
hold every test, and late_frame, which no run named before, is run too.

R45: make signoff at 89bee66
----------------------------

R45 is one `make signoff THREADS=8 SIGNOFF_THREADS=8
SLICE_SIGNOFF_THREADS=6` in a new build folder at commit 89bee66, the top
bench of 6c7ca60 being committed before the top's sign-off started. The
slice's synthesized netlist is that of release 1.1 (the mends touch only
the top's modules), and the slice repeats R40 figure for figure:

.. code-block:: text

   SIGNOFF PASS dmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

`signoff run --release` on R45's slice, from a checkout at 303b85f (the
slice's configuration and records unchanged since 89bee66), then gave
SIGNOFF PASS with its record check passing (18 of 18).

The top's flow ran as in R40. Its stage figures, in ps at SS for setup and
at FF for hold, against R40's:

==================================  ===========  ===========
Stage                               R40          R45
==================================  ===========  ===========
Tree stage, setup                   -18.2        -18.2
Route stage, global route           +50.1        -3.5
Route stage, routed and extracted   +66.5        -7.8
ECO 1, routed and extracted         n/r          -2.6, +6.1
ECO 2, routed and extracted         -2.5, +9.9   +17.4, +8.7
Swap, cells swapped                 3            0
Final (setup, hold)                 +16.1, +9.9  +17.4, +8.7
==================================  ===========  ===========

(n/r: not recorded in R40's record; the ECO rows give setup and hold.) The worst route-stage path is now
scan_in[20] into u_slice5 rather than the pixel crossings. The top's
sign-off failed on electrical alone besides its record (whose figures
changed with the RTL):

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst pix_out_vsync$_SDFF_PP0_/SI 0.2365 ns (at most 0.2), clkbuf_0_clk_axi/A 0.2135 ns (at most 0.2)
   SIGNOFF FAIL dmu_top (not signed off): 28 passed; failed: electrical, record; ...

A run with --record on the same top, beside the make's own sign-off,
failed on electrical alone.

Both pins were over the limit only after the second ECO round. The first
round had moved pix_out_vsync 172 um west, beside its clock driver, and
the second upsized it and routed its scan input again, mostly on M4:
147 ps on the first round's extraction and 236 ps once routed. The
clk_axi port's net had been routed again in the first round, 125 um on M4
(2.26 kohm) from the port, which the constraints drive with a BUFx4, to
the root buffer of the slices' branch: 196 ps after the route stage and
214 ps after the first round. The rounds' clock repair leaves a net
driven by a port alone.

R46: the slew and hold rounds at the top
----------------------------------------

Two stages were added after the swap at the top, and run on R45's
swapped top by make (commits f52715c and the commit of this record):

- the slew stage (flow/eco_slew.tcl, ECO round 4) read the timer's slew
  report on the swap's database and parasitics, found the two pins, and
  gave pix_out_vsync's scan input a BUFx6f halfway along its net, at
  (246.2, 224.6) um, and the clk_axi port a BUFx16f beside it, at
  (2.6, 213.6) um, driving both the root of the slices' branch and the
  delay chain of the top's own registers. A margin of 10 ps under the
  limit, tried first, took in a net at 198.2 ps whose halfway point lies
  over slice 3, and its buffer was legalized 57.6 um away beside its
  load, where it would not have helped; the stage works at the limit
  itself and stops if a buffer lands more than 20 um from its place.
- the port buffer moved the slices' branch of clk_axi, which holds most of
  the domain's registers and sets its mean arrival, ahead of the chain of
  the top's registers. Finished directly after the slew stage, the top
  read setup +17.6 ps but hold -13.3 ps at SS and -5.2 ps at FF, on
  axi_rdata into the read master's beat registers, whose input budgets
  count from that mean. The hold round (flow/eco_hold.tcl, ECO round 5)
  repairs hold on the slew stage's extracted parasitics with the rounds'
  10 ps margin and routes the changed nets: 97 endpoints, 119 hold
  buffers, at most 4.8 um of legalization.

The rounds reported (reports/eco_4.txt and eco_5.txt), in ps:

.. code-block:: text

   ECO 4   Worst slack, SS, routed 17.4   Worst hold slack, FF, routed 8.7
           Cells added 2, nets routed again 4, router violations 0
   ECO 5   Worst slack, SS, routed 17.6   Worst hold slack, FF, routed -5.2
           Worst hold slack, SS, before -13.3
           Cells added 119, nets routed again 238, router violations 0
           Worst slack, SS, repaired 17.6  Worst hold slack, FF, repaired 10.1

The finished top read setup +17.6 ps at SS and hold +10.1 ps at FF and
+10.7 ps at SS in the flow, and the two pins 50.8 ps (pix_out_vsync's scan
input) and 60.6 ps (the slices' clk_axi root) at SS. Sign-off, run by hand
with --record at eight threads on R46's top from the working tree of
6a6e9df, gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +19.5 ps at SS, +149.3 ps at TT and +252.3 ps at FF, hold
+11.2, +12.7 and +9.7 ps, and the worst slew 198.2 ps at SS (wire12078/A,
a net that crosses slice 3 and that no stage changed). `signoff run
--release` on the same top, with the renewed rows, then gave:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutant check passed with the draw's survivors 1, 10, 24 and 27 and the
control draw's 98. `make check-mutants` proved 1, 24 and 27 equal to the
original again. Survivor 10 ('!frame_end' stuck at 1 in dmu_grid_fill's
cur_slot) is new since the fetch mend: the case that tells it apart, a
frame start beat taken at a slice in the cycle of tg_eof, is held here to
be unreachable from the top's ports, since an earlier fetch's frame start
is suppressed at the links and no word of the new fetch reaches a link
within two cycles of the start of vertical blanking. That is reasoning
only; no proof or bench case shows it.

The own checks of the top (`make own-dmu_top THREADS=4`) gave 8 passed
and 1 failed:

.. code-block:: text

   reset_sim: PASS (RTL and netlist)     scan_flush: PASS: 27 chains (and through the slices)
   check_slvt: PASS: SLVT 5.74% of cells, limit 32%
   rc_fit: FAIL (338 paths over 5.0% in data path delay)    wire capacitance -1.00%
   stage_margin: PASS (tree -18.2 ps, routed and extracted -7.8 ps, 10.4 ps apart)
   flat_timing SS func: setup 20.1 ps, hold 11.2 ps; SS shift: setup 562.4 ps; FF: hold 9.3 ps: PASS
   floorplan and mutant proofs: PASS

The stage margin passes because the mended RTL's route stage reads 74 ps
less than R40's, not because the tree stage changed; its pending row was
removed, and the RC fit's row gained R46's figures. The hand-off views of
the top were written again (`make handoff LEVEL=dmu_top`), and the
written constraints timed the level as its own do in both modes at the
three corners. The correlation record (doc/correlation.rst) was
regenerated from R45's slice and R46's top.

Stage times at eight threads: route 2,476 s, ECO routes 2,212 and 1,923 s
(rounds 1 and 2), 2,116 s (round 4) and 2,050 s (round 5); sign-off
of the top took about half an hour with --record and again with --release.

What was not run
----------------

- `make signoff` with the committed flow has not been run in one piece
  from an empty build folder: the new rounds ran by make on R45's build,
  and sign-off, own checks and hand-off of the top were started by hand.
- The slice was not built again after 89bee66; its synthesized netlist is
  release 1.1's, and its sign-off and release run are R45's.
- Survivor 10 of the top's draw has no proof.
- The first slew stage tried a 10 ps margin under the limit; the buffer it
  gave a net crossing slice 3 was legalized 57.6 um off its place, and the
  margin was dropped. Nets within 2 ps of the limit remain (198.2 ps).
