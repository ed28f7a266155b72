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

![Routed slice](runs/slice_final.png)

## Status

The RTL of both levels is complete at full size, with PLANES = 4, and is
frozen at commit 5642c03 (specification, section 11.1). Both benches pass on
it. The slice is signed off: run R19 rebuilt it from an empty build folder
at commit 2b238a8, with the scan chains stitched by clock net and the
extraction at the kit's cut resistances, and the sign-off command gives
SIGNOFF PASS on it (setup +18.2 ps at SS, hold +8.3 ps at FF), recorded in
`runs/signoff.csv`.

The top is routed to GDS with the slice as a block. In R19 it passes IR
drop, clocks (port skew of clk_pix and clock slew), hold at every corner,
LVS, routing, power, function, equivalence and crossings. Setup at SS
misses on two slice crossings (-72.3 ps and -39.5 ps) and 12 pins exceed
the 200 ps slew limit, all through repeaters that the ECO sized with no
wire estimate for their new nets. The flow now keeps weak buffers out of
the ECO's repair (commit 8cfd693). The top is therefore not signed off,
and the design as a whole is not signed off. The open items stand in
`signoff/pending` with their figures. Runs are recorded in `runs/`.

## Targets and results

The table lists each target beside the figure measured so far, with the run
and commit it came from. Figures of the slice are the sign-off command's on
run R08 unless stated. Power and IR drop rest on the stated SRAM figures and
are estimates in that respect.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Pixel clock | 864 MHz (1.1574 ns) | slice signed off at 1.1574 ns | R08, a810be8 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps | WNS >= 0 | slice +11.8 ps; top +1.5 ps on R14's route without its ECO, on the slice's old views; -16.0 ps estimated after R15's first ECO round, on the new views | R08, a810be8; R14, 89fd7e4; R15, 121a500 |
| Hold at SS and FF, 8 ps | >= 0 | slice +0.6 ps at FF; top -23.8 ps at SS, -15.9 ps at TT, -26.6 ps at FF on R14's route without its ECO (met at every corner after R13's ECO) | R08, a810be8; R14, 89fd7e4; R13, 68fbf7e |
| Throughput, top | >= 5.18 Gpixel/s | 5.184 Gpixel/s | top bench test=workload, b7090a9 |
| Throughput, slice | >= 0.864 Gpixel/s | 0.864 Gpixel/s | R08 bench, a810be8 |
| Pixel latency | <= 16 cycles, equal in all slices | 12 in every run of both benches, all six streams | R08 bench; top bench, b7090a9 |
| SLVT share | <= 32% of cells | slice 14.97%, routed; top 7.1% placed | R08; R10, b978885 |
| Slice utilization | 52% | 52% placed, 56.1% routed with the tree and hold buffers | R08 |
| Slice aspect | about 1.6 | 1.600 | R08 |
| Slice free M6 | a third of the tracks | 936 of 2,768 tracks (33.8%) in 24 bands | R02 |
| Slice cells | 25,000 planned, 29,000 after sizing | 26,227 logic cells, 35,870 placed with buffers | R08 |
| Design cells | about 164,000 | 171,218 logic cells at both levels (sign-off count) | R09, fc69919 |
| Top cells of its own | 14,000 planned | 13,715 at synthesis, 13,856 logic and 29,759 placed cells routed | R03; R10, b978885 |
| Top channels | <= 12 um | 12 um, spine 60.456 um, die 382.752 x 419.04 um | R10, b978885 |
| Static IR drop | 3% a rail (1% slice, 2% top) | slice 0.64%; top 1.14% on VDD and 1.61% on VSS with the slices' 104.7 mW (2.50% and 2.25% on R13's grid) | R08; R14, 89fd7e4 |
| Slice clock insertion | <= 200 ps at SS (plan) | 197.2 ps | R08, a810be8 |
| Clock slew at TT | <= 60 ps | slice passes; top 43.3 ps, no pin over | R08; R14, 89fd7e4 |
| Port register skew, clk_pix | <= 57.9 ps | slice passes; top 93.8 ps at SS (pix_out_vsync, pix_out_hsync) on R14's route without its ECO, which moves those registers | R08; R14, 89fd7e4 |
| RC fit | within 5% of OpenRCX | slice: wire capacitance -0.64%, but 133 of the 1,000 worst paths over 5% (worst 19.6%); top, on its own fit from R13: wire capacitance -3.67%, 568 paths over 5% (-13.0% and 652 on the slice's values, R13) | R08; R14, 89fd7e4 |
| Post-CTS correlation | within 25 ps | slice 2.9 ps against the flow's routed slack, 16.0 ps against sign-off's; top 13.9 ps against its routed slack, 33.2 ps against sign-off's | R08; R14, 89fd7e4 |
| Flat timing across the hierarchy | no negative slack | setup -72.4 ps, hold -23.9 ps at SS, hold -58.9 ps at FF on R14's route without its ECO; stripe 0 out +93.4 ps, stripe 2 in -66.7 ps (DR-12) | R14, 89fd7e4 |
| DRC and LVS | clean | slice drc and lvs pass; top drc (the command's 328 sampled windows of 1,638), lvs and routing pass on R14's route with the new grid | R08; R14, 89fd7e4 |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS; top not signed off (slack, clocks, electrical and record open on R14's route without its ECO; drc passed in a run of its own) | R08, and 68fbf7e; R14, 89fd7e4 |

## Test command

    make ci

`make ci` runs the sign-off command's lock, design, bench, mutant and
coverage checks at both levels, the four-state reset simulation of both
levels' RTL, the slice flow through placement with its constraint, macro and
supply checks, early sign-off on the placed slice and on the top's
synthesized netlist, the floorplan check, and the scan flush and SLVT share
of the placed slice. `.ci/run` installs what it needs and calls it.

The flow stages are `make setup synth floorplan pdn gplace place cts route
finish LEVEL=dmu_slice` (or `LEVEL=dmu_top`), with `THREADS` pinned. At the
top, `make eco` runs between routing and finishing: on the routed database
with its extracted parasitics it pads the slices' clock pins to the
registers' arrival, repairs slew, setup and hold, legalizes only the new and
resized cells, and routes their nets again. The slice is
finished from its route, as it was signed off. The top
brings the slice up to date first unless `SLICE_AS_BUILT=1`. `make signoff`
rebuilds both levels to GDS and runs the sign-off command and the own checks
on each (`make check-reset`, `check-reset-netlist`, `check-scan`,
`check-slvt`, `check-floorplan`, `check-rc-fit`, `check-stage-margin` and,
at the top, `check-flat-timing`). It takes hours and runs outside CI. `make
handoff LEVEL=...` gathers a level's GDS, LEF, Liberty by corner, netlist,
SPEF and constraints under `build/handoff`.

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
| `tests/` | the own checks (floorplan, reset simulation, scan flush, SLVT, RC fit, flat timing, stage margin) and the bench's vector files |
| `runs/` | run table, run records and layout pictures |
