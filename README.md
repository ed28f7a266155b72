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

![Routed top: six slices about the spine (run R26)](runs/top_small.png)

## Status

Both levels give SIGNOFF PASS from the `signoff` command, recorded in
`runs/signoff.csv`: the slice of run R19 (commit 2b238a8, setup +18.2 ps at
SS, hold +8.3 ps at FF) and the top of run R26 (commit a58b78f, setup
+10.2 ps at SS, hold +8.9 ps at SS), which is built on that slice. The RTL
of both levels is complete at full size, with PLANES = 4, and frozen at
commit 5642c03.

What is not closed:

- The top's database is not from one clean `make signoff`. R26 is R19's
  routed top after four ECO rounds run at four commits, where the make flow
  runs two. The clean run of the present scripts (R24, commit 3fa1c4f)
  signed off its slice (setup +10.3 ps, hold +11.1 ps). Its finished top
  reads +24.1 ps of setup and +9.6 ps of hold in the flow, and sign-off's
  slack and electrical checks found no miss on it, but its whole sign-off
  had not finished when this was written.
- Own checks that fail: flat timing (hold on the ring head's clk_ring
  inputs, -7.9 ps at SS and -3.4 ps at FF on R26, where flat timing takes
  their budgets from a mean that includes the slices' registers), and the
  RC fit at both levels (117 and 303 of the 1,000 worst paths over 5%).
  The stage margin passes at both levels, but the top's 10 ps tree margin
  has not been measured on a run of its own. These stand in
  `signoff/pending` with their figures and causes.

Runs are recorded in `runs/`, and the issue's release 1.0 is not marked.

## Targets and results

The table lists each target beside the figure measured, with the run and
commit it came from. Figures are the sign-off command's unless stated.
Power and IR drop rest on the stated SRAM figures and are estimates in
that respect.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Pixel clock | 864 MHz (1.1574 ns) | both levels signed off at 1.1574 ns | slice R19, 2b238a8; top R26, a58b78f |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps | WNS >= 0 | slice +18.2 ps; top +10.2 ps (+149.6 ps TT, +222.2 ps FF) | R19, 2b238a8; R26, a58b78f |
| Hold at SS and FF, 8 ps | >= 0 | slice +8.3 ps at FF; top +8.9 ps at SS, +11.7 ps at TT, +10.2 ps at FF | R19, 2b238a8; R26, a58b78f |
| Slew and capacitance | within Liberty and 200 ps | no pin over at either level | R19, 2b238a8; R26, a58b78f |
| Throughput, top | >= 5.18 Gpixel/s | 5.184 Gpixel/s | top bench in R26's sign-off, a58b78f |
| Throughput, slice | >= 0.864 Gpixel/s | 0.864 Gpixel/s | R19 bench, 2b238a8 |
| Pixel latency | <= 16 cycles, equal in all slices | 12 in every run of both benches, all six streams | R19; R26 |
| SLVT share | <= 32% of cells | slice 15.70% routed; top 6.08% routed (check-slvt) | R19, 2b238a8; R26, a58b78f |
| Slice utilization | 52% | 52% placed, 56.1% routed with the tree and hold buffers | R08 |
| Slice aspect | about 1.6 | 1.600 | R08 |
| Slice free M6 | a third of the tracks | 936 of 2,768 tracks (33.8%) in 24 bands | R02 |
| Slice cells | 25,000 planned, 29,000 after sizing | 26,227 logic cells, 33,945 placed with buffers | R19, 2b238a8 |
| Design cells | about 164,000 | 171,218 logic cells at both levels (sign-off count) | R09, fc69919 |
| Top cells of its own | 14,000 planned | 13,856 logic and 28,117 placed cells | R26, a58b78f |
| Top channels | <= 12 um | 12 um, spine 60.456 um, die 382.752 x 419.04 um | R10, b978885 |
| Static IR drop | 3% a rail (1% slice, 2% top) | slice 0.68%; top 1.60% worst rail with the slices' 103.7 mW | R19, 2b238a8; R26, a58b78f |
| Power | estimate | slice 17.3 mW; top with six slices 108.2 mW | R19; R26 |
| Slice clock insertion | <= 200 ps at SS (plan) | 196.1 ps | R19, 2b238a8 |
| Clock slew at TT | <= 60 ps | slice passes; top 30.1 ps, no pin over at any corner | R19; R26 |
| Port register skew, clk_pix | <= 57.9 ps | slice passes; top 48.3 ps | R19; R26 |
| RC fit | within 5% of OpenRCX | slice: wire capacitance +2.06%, 117 of the 1,000 worst paths over 5% (port and scan paths); top: wire capacitance +12.33%, 303 paths over 5% (pixel crossings), on its fit from R14 | R24, 3fa1c4f; R26 |
| Post-CTS correlation | within 25 ps | slice 16.7 ps against routed slack ahead of its ECO; top 15.9 ps on R19's route, whose tree stage ran at the former 30 ps margin | R24, 3fa1c4f; R26 |
| Flat timing across the hierarchy | no negative slack | setup +12.6 ps at SS; hold -7.9 ps at SS (3) and -3.4 ps at FF (7) on ring head inputs; shift passes; stripe 2 in +52.2 ps, stripe 0 out +135.9 ps (DR-12) | R26, a58b78f |
| DRC and LVS | clean | slice drc (44 sampled windows) and lvs pass; top drc (328 sampled windows of 1,638), lvs and routing pass | R19, 2b238a8; R26, a58b78f |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS (also R24 from a clean run); top SIGNOFF PASS | R19; R24, 3fa1c4f; R26, a58b78f |

## Test command

    make ci

`make ci` runs the sign-off command's lock, design, bench, mutant and
coverage checks at both levels, the four-state reset simulation of both
levels' RTL, the slice flow through placement with its constraint, macro and
supply checks, early sign-off on the placed slice and on the top's
synthesized netlist, the floorplan check, and the scan flush and SLVT share
of the placed slice. `.ci/run` installs what it needs and calls it.

The flow stages are `make setup synth floorplan pdn gplace place cts route
finish LEVEL=dmu_slice` (or `LEVEL=dmu_top`), with `THREADS` pinned.
`make eco` runs between routing and finishing, one round at the slice and
two at the top: on the routed database with its extracted parasitics it
repairs slew with strong repeaters, setup by sizing alone and hold with
10 ps in hand, legalizes only the new and resized cells, and routes their
nets again, restarting the route where a pin has no access point. At the
top it first moves the port registers to the registers' mean and pads the
slices' clock pins to it, and pads a slice's pin once more where its inputs
still miss setup and its outputs allow. The top
brings the slice up to date first unless `SLICE_AS_BUILT=1`. `make signoff`
rebuilds both levels to GDS and runs the sign-off command and the own checks
on each, the slice's beside the top's flow once the slice's views exist
(`SLICE_SIGNOFF_THREADS` sets that lane's threads) (`make check-reset`, `check-reset-netlist`, `check-scan`,
`check-slvt`, `check-floorplan`, `check-rc-fit`, `check-stage-margin` and,
at the top, `check-flat-timing`). It takes hours and runs outside CI. `make
handoff LEVEL=...` gathers a level's GDS, LEF, Liberty by corner, netlist,
SPEF and constraints under `build/handoff`. `make correlation RUN=...`
writes the correlation record (doc/correlation.rst) of a finished run: the
wire values, their correlation with OpenRCX and the stage margins of both
levels.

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
| `tests/` | the own checks (floorplan, reset simulation, scan flush, SLVT, RC fit, flat timing, stage margin), the correlation record's generator and the bench's vector files |
| `runs/` | run table, run records and layout pictures |
