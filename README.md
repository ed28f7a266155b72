# CONON-DMU

CONON-DMU is the gray-dependent demura and dither unit of an 8K television
SoC. It corrects mura on a 7,680 x 4,320, 120 Hz LCD panel: six hardened
slices each take one 1,280-column stripe at one pixel a cycle of the 864 MHz
pixel clock, interpolate a per-gray-level correction grid bilinearly across
8 x 8 blocks and linearly between gray planes, and dither the corrected
14-bit code to the panel's 8 bits. The top fetches the grid over a 128-bit
AXI4 read master and distributes it to the slices, paces them with the panel
timing generator, and heads the configuration ring. The design is
implemented on ASAP7 with the project's own OpenROAD flow.

![Routed top: six slices about the spine (run R46)](runs/top_small.png)

## Status

The design of commit 89bee66 is not signed off: the RC fit misses its path
limit at both levels, and no one `make signoff` has yet passed at the top.
The sign-off command gave SIGNOFF PASS, also with `--release`, on the slice
of run R45 and on the top of run R46, which was finished by hand on R45's
build with the flow of commit 6a6e9df. These two levels are the delivered
layout, and the table of targets gives their figures.

The open items are listed below.

- The RC fit misses its path limit at both levels after three attempts
  (`runs/R34_rc_attempts.rst`). Both levels estimate wires with the values
  fitted on the routed slice of run R17. The slice reads +4.60% of wire
  capacitance with 67 of the 1,000 worst paths over 5%, and the top -1.00%
  with 338 paths over. The causes are the estimate's M2 stubs from every
  pin to its gcell centre, port nets in sparse surroundings at the slice,
  and at the top the pixel crossings in the slices' M6 bands, which read
  0.105 fF/um alone and 0.24 to 0.26 fF/um with neighbours on both sides
  (`make rc-decomposition`, run R31). The item stands in
  `signoff/pending`, and `make signoff` ends with it as a failed own check.
- `make signoff` with the committed flow has not run in one piece from an
  empty build folder. The top's slew stage and hold round were added after
  R45, and the one later attempt, R47 at commit 29191dd, was stopped in the
  top's first ECO round after its slice had given R45's sign-off figures.
- The top's stage margin passes with 10.4 ps to spare (tree stage
  -18.2 ps, routed and extracted -7.8 ps). Three changes to the tree stage
  did not close it (`runs/R41_top_tree_stage.rst`). It passes because the
  route stage of the present RTL is worse, with scan_in[20] into stripe 5
  as its worst path, so another route stage can miss it again.
- Mutants 24 and 30 of the slice's draw, and 91 and 107 of its control
  draw, count as survivors in sign-off. `make check-mutants-slice` proves
  24 and 30 equal to the original, and 91 and 107 equal wherever
  pix_out_valid is high, each under assumptions from the interface and the
  specification.
- The top's draw leaves survivors 1, 10, 24 and 27, and 98 of its control
  draw. `make check-mutants` proves 1, 24 and 27 equal to the original.
  98 has no proof. 10 (dmu_grid_fill's '!frame_end' stuck at 1 in bit 0 of
  cur_slot, slice 4) is proved equal at the fill except for a frame start
  beat taken with fill_slot at 1 in the cycle of frame_end. That the top
  never delivers such a beat rests on reasoning. No word of a new fetch
  reaches a link within two cycles of the start of vertical blanking. An
  earlier fetch's frame start is suppressed at the links by a one-bit
  toggle, which serves only because that fetch's words leave the FIFO and
  the spine well within a frame, ahead of every word of the new fetch. A
  proof of the case on the top with abc pdr ran two hours undecided.
- Design review finding R6-3 is open. After a pixel reset with three
  bursts outstanding at 3 us of read latency, the discard of their beats
  outlasts the first start of vertical blanking, and the first fetch
  starts for the third frame after the reset, as the CONON-DMU Interface
  states in section 7.2.
- The top's worst data slew is 198.2 ps at SS against the limit of
  200 ps, on a net that crosses slice 3 and that no stage changes.

## Release 1.1

Release 1.1 is the design of commit 972656c as built by run R40, one
`make signoff` from an empty build folder. Both levels gave SIGNOFF PASS
in it and `signoff run --release` passed on each level's build, from a
checkout of the same commit. The slice's recorded figures equal R40's,
and the top's rows of `runs/signoff.csv` were renewed with `--record` on
R39's top, whose figures R40 repeats to the last digit. The RC fit's path
limit and the top's stage margin (84.7 ps against 25 ps) stood open with
the release, and the hand-off views are built as for release 1.0 below.
R46's hand-off views of the top were written the same way.

## Release 1.0

Release 1.0 is the design of commit c91eb12 as built by run R27, one
`make signoff` from an empty build folder. Both levels gave SIGNOFF PASS
in it and again with `--record`, and `signoff run --release` passed on the
slice and on the top, on R27's build at commit dc9c2ce. The RC fit stood
open with it: the slice read +2.06% of wire capacitance with 117 of the
1,000 worst paths over 5%, and the top, on its own fit of run R14, +12.76%
with 296. `make signoff` also builds the hand-off views of both levels
under `build/handoff/LEVEL` (`make handoff LEVEL=...` alone):

| View | Files |
|---|---|
| Layout | LEVEL.gds |
| Abstract | LEVEL.lef |
| Timing | LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib, one corner a session, with the mean clock arrival by corner in LEVEL_CORNER.clocks |
| Netlist | LEVEL.v |
| Parasitics | LEVEL.spef, which serves the three corners, since the kit's extraction rules hold one process corner |
| Constraints | LEVEL_MODE_CORNER.sdc for func and shift at slow, typical and fast, written on the finished level with each port budget's reference register named; they source nothing and are read back to time the level alike |

Only constraints that read alone are handed off. The project's own
constraint files by mode, under `constraints/`, set the port budgets with
the sign-off command's at_mean_arrival, which a chip flow does not have,
so they stay in the repository. Release 1.0's hand-off folder also held
copies of them.

## Targets and results

The table lists each target beside the figure measured, with the run and
commit it came from. Figures are the sign-off command's unless stated.
Power and IR drop rest on the stated SRAM figures and are estimates in
that respect.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Pixel clock | 864 MHz (1.1574 ns) | SIGNOFF PASS at both levels at 1.1574 ns | R45 slice (89bee66), R46 top (6a6e9df) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps | WNS >= 0 | slice +24.7 ps (+148.5 ps TT, +204.5 ps FF); top +19.5 ps (+149.3 ps TT, +252.3 ps FF) | R45 slice (89bee66), R46 top (6a6e9df) |
| Hold at SS and FF, 8 ps | >= 0 | slice +31.3 ps SS, +22.3 ps TT, +11.6 ps FF; top +11.2 ps SS, +12.7 ps TT, +9.7 ps FF | R45 slice (89bee66), R46 top (6a6e9df) |
| Slew and capacitance | within Liberty and 200 ps | no pin over at either level (sign-off's electrical check); worst slew 152.1 ps (slice) and 198.2 ps (top, wire12078/A) at SS | R45 slice (89bee66), R46 top (6a6e9df) |
| Throughput, top | >= 5.18 Gpixel/s | 5.184 Gpixel/s | top bench in R46's sign-off, 6a6e9df |
| Throughput, slice | >= 0.864 Gpixel/s | 0.864 Gpixel/s | slice bench in R45's sign-off, 89bee66 |
| Pixel latency | <= 16 cycles, equal in all slices | 12 in every run of both benches, all six streams | R45 slice (89bee66), R46 top (6a6e9df) |
| SLVT share | <= 32% of cells | slice 16.02% routed; top 5.74% routed (check-slvt) | R45 slice (89bee66), R46 top (6a6e9df) |
| Slice utilization | 52% | 52% placed, 56.1% routed with the tree and hold buffers | R08 |
| Slice aspect | about 1.6 | 1.600 | R08 |
| Slice free M6 | a third of the tracks | 936 of 2,768 tracks (33.8%) in 24 bands | R02 |
| Slice cells | 25,000 planned, 29,000 after sizing | 26,227 logic cells, 33,945 placed with buffers | R19, 2b238a8 |
| Design cells | about 164,000 | 171,571 logic cells at both levels (sign-off count) | R46, 6a6e9df |
| Top cells of its own | 14,000 planned | 14,209 logic cells (the FIFO entry grew from 80 to 85 bits) | R46, 6a6e9df |
| Top channels | <= 12 um | 12 um, spine 60.456 um, die 382.752 x 419.04 um | R10, b978885 |
| Static IR drop | 3% a rail (1% slice, 2% top) | slice 0.39%; top 1.62% worst rail with the slices' power | R45 slice (89bee66), R46 top (6a6e9df) |
| Power | estimate | slice 17.48 mW; top with six slices 109.40 mW | R45 slice (89bee66), R46 top (6a6e9df) |
| Slice clock insertion | <= 200 ps at SS (plan) | 196.1 ps | R27, c91eb12 |
| Clock slew at TT | <= 60 ps | slice 21.8 ps; top 33.0 ps, no pin over at any corner | R45 slice (89bee66), R46 top (6a6e9df) |
| Port register skew, clk_pix | <= 57.9 ps | slice 32.6 ps; top 19.2 ps at SS (sign-off's port_skew items) | R45 slice (89bee66), R46 top (6a6e9df) |
| RC fit | within 5% of OpenRCX | not met (signoff/pending); slice: wire capacitance +4.60%, 67 of the 1,000 worst paths over 5% (port and scan paths); top with the slice's values: -1.00%, 338 paths over 5% (pixel crossings), best -0.37%, 329 paths (R33, 90a96c2); three attempts recorded | R45 slice (89bee66), R46 top (6a6e9df) |
| Post-CTS correlation | within 25 ps | slice 24.1 ps, pass; top 10.4 ps, pass (tree stage -18.2 ps, routed -7.8 ps) | R45, 89bee66 |
| Flat timing across the hierarchy | no negative slack | func and shift: setup +20.1 ps at SS (func), +562.4 ps (shift), hold +11.2 ps at SS and +9.3 ps at FF; stripe 0 out +105.4 ps (DR-12) | R46, 6a6e9df |
| DRC and LVS | clean | slice drc (44 sampled windows of 216) and lvs pass; top drc (328 sampled windows of 1,638), lvs and routing pass | R45 slice (89bee66), R46 top (6a6e9df) |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS in R45's `make signoff` and with --release; top: SIGNOFF PASS in R46, finished by hand on R45's build, with --record and with --release; not yet in one `make signoff` at the top | R45 slice (89bee66), R46 top (6a6e9df) |

## Test command

    make ci

`make ci` runs the sign-off command's lock, design, bench, mutant and
coverage checks at both levels, the four-state reset simulation of both
levels' RTL, the slice flow through placement with its constraint, macro and
supply checks, early sign-off on the placed slice and on the top's
synthesized netlist, the floorplan check, and the scan flush and SLVT share
of the placed slice. `.ci/run` installs what it needs and calls it.

The flow stages are `make setup synth floorplan pdn gplace place cts route
finish LEVEL=dmu_slice` (or `LEVEL=dmu_top`), with `THREADS` pinned (eight
unless set, as in the release runs).
`make eco` runs between routing and finishing, one round at the slice and
two at the top: on the routed database with its extracted parasitics it
repairs slew with strong repeaters (at the top with no margin on the nets
of setup paths within 100 ps), setup by sizing alone and hold with
10 ps in hand, legalizes only the new and resized cells, and routes their
nets again, restarting the route where a pin has no access point. At the
top it first moves the port registers to the registers' mean and pads the
slices' clock pins to it, and pads a slice's pin once more where its inputs
still miss setup and its outputs allow. A last step then extracts the
routed database and swaps the cells of paths under 10 ps of setup for
their SLVT twins, which keep their footprint and wires. At the top two
more rounds follow: the slew stage (`flow/eco_slew.tcl`) gives each net
with a pin over the slew limit a buffer, beside the port for a port's net
and halfway to the loads otherwise, and the hold round
(`flow/eco_hold.tcl`) repairs hold again on its extracted parasitics, each
routing its changed nets. The top
brings the slice up to date first unless `SLICE_AS_BUILT=1`. `make signoff`
rebuilds both levels to GDS and runs the sign-off command and the own checks
on each, the slice's beside the top's flow once the slice's views exist
(`SLICE_SIGNOFF_THREADS`, six unless set, gives that lane's threads) (`make check-reset`, `check-reset-netlist`, `check-scan`,
`check-slvt`, `check-floorplan`, `check-rc-fit`, `check-stage-margin`, the
mutant proofs `check-mutants-slice` and `check-mutants`, and, at the top,
`check-flat-timing`). It takes hours and runs outside CI. `make
handoff LEVEL=...` gathers a level's GDS, LEF, Liberty by corner, netlist,
SPEF and constraints under `build/handoff`. `make correlation RUN=...`
writes the correlation record (doc/correlation.rst) of a finished run: the
wire values, their correlation with OpenRCX and the stage margins of both
levels. `make rc-decomposition LEVEL=...` splits the estimate's difference
from OpenRCX by net class and term on a routed level.

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(used where it lies), OpenROAD, OpenSTA, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off. Only its SIGNOFF PASS signs a level off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, constraints, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | slice and top testbenches |
| `model/` | bit-exact Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | kit setup, synthesis, floorplan, power grid, scan, placement, clock tree, routing, finishing and view scripts |
| `mk/` | make targets of CI, the own checks, sign-off and hand-off |
| `signoff/`, `designs/` | sign-off configurations and the open items |
| `tests/` | the own checks (floorplan, reset simulation, scan flush, SLVT, RC fit, flat timing, stage margin), the correlation record's generator, the RC decomposition and the bench's vector files |
| `runs/` | run table, run records and layout pictures |
