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
drc, LVS, routing, power, function, equivalence and crossings. Setup at SS
missed on two slice crossings (-72.3 ps and -39.5 ps) and 12 pins exceeded
the 200 ps slew limit, through repeaters that the ECO sized with no wire
for their new nets. Run R20 repeated the second ECO round with weak buffers
kept out of that repair (commit 8cfd693): one crossing still misses setup
by 26.1 ps (pix_in_valid[5] into stripe 5) and two pins exceed the slew
limit (worst 238.4 ps). The top is therefore not signed off, and the design
as a whole is not signed off. The open items stand in `signoff/pending`
with their figures. Runs are recorded in `runs/`.

## Targets and results

The table lists each target beside the figure measured so far, with the run
and commit it came from. Figures are the sign-off command's on run R19 unless
stated. Power and IR drop rest on the stated SRAM figures and
are estimates in that respect.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Pixel clock | 864 MHz (1.1574 ns) | slice signed off at 1.1574 ns | R19, 2b238a8 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps | WNS >= 0 | slice +18.2 ps; top -26.1 ps on one crossing (pix_in_valid[5] into stripe 5), the only miss; -72.3 ps in R19 | R19, 2b238a8; R20, 8cfd693 |
| Hold at SS and FF, 8 ps | >= 0 | slice +8.3 ps at FF; top +4.2 ps at SS, +7.5 ps at TT, +5.0 ps at FF | R19, 2b238a8; R20, 8cfd693 |
| Throughput, top | >= 5.18 Gpixel/s | 5.184 Gpixel/s | top bench test=workload, b7090a9 |
| Throughput, slice | >= 0.864 Gpixel/s | 0.864 Gpixel/s | R19 bench, 2b238a8 |
| Pixel latency | <= 16 cycles, equal in all slices | 12 in every run of both benches, all six streams | R08 bench; top bench, b7090a9 |
| SLVT share | <= 32% of cells | slice 15.70% routed (check-slvt); top 7.3% after the tree | R19, 2b238a8 |
| Slice utilization | 52% | 52% placed, 56.1% routed with the tree and hold buffers | R08 |
| Slice aspect | about 1.6 | 1.600 | R08 |
| Slice free M6 | a third of the tracks | 936 of 2,768 tracks (33.8%) in 24 bands | R02 |
| Slice cells | 25,000 planned, 29,000 after sizing | 26,227 logic cells, 33,945 placed with buffers | R19, 2b238a8 |
| Design cells | about 164,000 | 171,218 logic cells at both levels (sign-off count) | R09, fc69919 |
| Top cells of its own | 14,000 planned | 13,715 at synthesis, 13,856 logic and 29,759 placed cells routed | R03; R10, b978885 |
| Top channels | <= 12 um | 12 um, spine 60.456 um, die 382.752 x 419.04 um | R10, b978885 |
| Static IR drop | 3% a rail (1% slice, 2% top) | slice 0.68%; top 1.60% worst rail with the slices' 103.7 mW | R19, 2b238a8 |
| Slice clock insertion | <= 200 ps at SS (plan) | 196.1 ps | R19, 2b238a8 |
| Clock slew at TT | <= 60 ps | slice passes; top 30.1 ps, no pin over at any corner | R19, 2b238a8 |
| Port register skew, clk_pix | <= 57.9 ps | slice passes; top 48.6 ps, after the ECO moved four port registers | R19, 2b238a8 |
| RC fit | within 5% of OpenRCX | slice: wire capacitance +1.87%, but 110 of the 1,000 worst paths over 5% (worst 20.4%, port and scan paths); top: wire capacitance +11.88%, 295 paths over 5% on its fit from R14, which predates the new scan order | R19, 2b238a8 |
| Post-CTS correlation | within 25 ps | slice 17.7 ps (+30.5 ps after the tree with its 30 ps margin, +18.2 ps routed, which sign-off reads too); top 37.5 ps against the flow's final slack, 32.7 ps against sign-off's | R19, 2b238a8 |
| Flat timing across the hierarchy | no negative slack | setup -61.5 ps (3 violators), hold -10.2 ps at SS, hold -4.8 ps at FF (8 violators) on R19; stripe 0 out +93.0 ps, stripe 2 in +19.8 ps (DR-12) | R19, 2b238a8 |
| DRC and LVS | clean | slice drc (44 sampled windows) and lvs pass; top drc (328 sampled windows of 1,638), lvs and routing pass | R19, 2b238a8 |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS; top not signed off (setup -26.1 ps on one endpoint and 2 slew pins open in R20; drc passed on R19) | R19, 2b238a8; R20, 8cfd693 |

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
