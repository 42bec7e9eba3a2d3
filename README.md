# Erode-XPC

Erode-XPC is the dual-polarization subband cross-polar canceller of a
frequency-reuse transparent satellite processor, in IHP SG13G2 at 140 MHz.
Four lane partitions (`xpc_lane`) under one top (`xpc_top`) each take one
horizontal and one vertical 10-bit complex sample per cycle, serve 16 subbands
round-robin, cancel the cross-polar leakage with a 2x2 complex matrix of unit
diagonal and adapt both cross weights by normalized LMS. Each lane keeps its
state in three two-port 256x32 SRAMs; the top holds the ingress and egress
registers, the APB register file, the clock-domain crossings and the memory
BIST for all twelve macros.

![Routed top: four lanes two by two about the west-east spine, ingress and control logic in the west zone, egress logic in the east zone](doc/figures/xpc_top.png)

## Status

Release 1.1 is a change in metal alone on base layouts: the lanes' hazard and
saturation counters hold at all ones instead of wrapping, and the metal
revision in `ID` moves from 0x01 to 0x02. The base layouts come from commit
`44d56b5`, which adds spare cells and the metal-programmable revision to
release 1.0, and the Makefile rebuilds them from that commit's sources into
`build/base` (a clone with the project's history is needed). The ECO stage
(`make lane-eco`, `make top-eco`) then maps the new RTL's difference onto
spare cells and routes only the touched nets. Whole runs of
`signoff run --record` gave `SIGNOFF PASS` at both levels on the base
(`runs/base_1_1.rst`) and on the changed layouts built from commit `ebba203`
(run `eco_1_1`, `runs/eco_1_1.rst`, check tables in
`runs/signoff_xpc_lane.rst` and `runs/signoff_xpc_top.rst`, figures in
`runs/signoff.csv`), with base layers, pins and outline frozen: no cell added,
moved, resized or removed. Release 1.1 is commit `a831f6d`: `make signoff SIGNOFF_FLAGS=--release` in
a fresh clone of it built base and change and gave `SIGNOFF PASS` at both
levels with the release bars in 46.5 minutes, and every own check passed
but one item of `make top-views-compare` (`runs/release.rst`): the model's
slow-corner `clk` latency was 122 ps short of the layout's. The check had
set the layout's arrival under the 5% derate against the model's nominal
one. It now reads both nominal, as the model gives them by design, and passes
at every corner, and the lane's views get the same check (run record
*On-chip variation in the views*). Later commits add only these records,
that correction, pictures, bad cases of the own checks and documents.
Release 1.0 is commit `8deb82a` and still builds from that commit. The
figures below come from the record runs of release 1.1 and from the own
checks on the same layouts. `signoff/pending` is empty.

Spare cells: islands of two NAND2, two NOR2, two inverters, a mux, an AND-OR,
an XOR, a scan flop and six ties, spread over the logic by area, 16 in each
lane (256 cells, 1.2%) and one in each logic zone of the top (32 cells).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per polarization | at least 560 MS/s | 560.2 MS/s | sign-off `bench`, `+test=full` |
| Lane cells, synthesis | about 19,000 | 19,992 (WEIGHT_BITS 12; base 19,869) | lane sign-off, `size` |
| Top cells, synthesis | about 2,000, corrected from a first estimate of 11,000 (specification, *Size*) | 1,988 | top sign-off, `size` |
| Outline | lane 1,201,000 um2, top 8,698,000 um2 | lane 1,094.88 x 1,096.20 um, top 3,612.00 x 2,407.86 um, frozen | sign-off, `goals` |
| State loop W - R | at most 12 cycles | 9 (RTL assertion, bench `+test=hazard`) | sign-off `bench` |
| Setup and hold, every mode, three corners | no negative slack | lane setup +0.322 ns, hold +0.063 ns; top +1.142 ns, +0.086 ns | sign-off, `slack` |
| Metal-only change | no cell added, moved, resized or removed | lane 8 spares used, 4 cells tied off, 30 nets routed again; top 2 revision ties moved, 2 nets | sign-off, `frozen` |
| Flat setup and hold across the hierarchy | no negative slack | func setup +0.167 ns (slow), hold +0.054 ns (fast); shift and bist pass at three corners | `make flat-timing` |
| Clock insertion and skew, flat | 5.1 ns, 0.7 ns | 2.669 ns, 0.261 ns (0.72 ns to each lane's pin, 1.91 ns inside) | `make clock-insertion` |
| Idle standard-cell power | at most 15% of full load | 7.2% (10.42 of 144.35 mW) | `make power-ratio` |
| Quarter-load power with macros | at most 40% of full load | 21.9% (47.3 of 215.8 mW) | `make power-ratio` |
| Static IR drop at full load | lane 0.6%, top 1.0% | lane 0.050%, top 0.767% from the five taps of each rail | sign-off, `ir` |
| Static IR drop at 1.25 times full load, lane and top | 24 mV per rail | 12.70 mV VDD, 12.53 mV VSS (sign-off's figures times 1.25: 11.06, 12.26 mV) | `make power-tables` |
| Current density at 1.25 times full load | DC limits of the technology LEF | worst 0.218 of the limit (lane Metal1), 0.210 (top TopMetal2), worst tap 0.433 | `make current-density` |
| Full-load power, slow / typical / fast | | lane 43.2 / 51.8 / 64.3 mW, top 180.2 / 215.8 / 266.9 mW with its lanes | `make power-tables` |
| Flops behind clock gates | at least 90% | lane 99.1%, top 93.2% (spares left out) | `make lane-gating top-gating` |
| Lane utilization | 52% | 53.4% placed, 55.4% final (53.1%, 55.1% without spares) | `make lane-utilization` |
| Top utilization counting lanes | 56% | 56.9% placed, 57.1% final | `make top-utilization` |
| Scan shift through every chain | every bit intact, no top chain longer than a lane chain | 4 lane chains; 19 top chains, longest 570 flops | `make lane-scan top-scan` |
| Control outputs after reset, four-state | none unknown | none | `make lane-xprop top-xprop` |
| Memory BIST on all twelve macros, final netlists | passes | passes in 5,139 cycles (at most 5,200), one injected fault gives exactly its fail bit | `make bist-netlist`, sign-off `bench` (`+test=faults`) |
| Event counters near all ones, final netlists | hazards and saturations hold, accepted wraps | 145 checks pass (deposit through the flops' data path) | `make counter-hold-netlist` |
| Antenna ratio across the lane edge, strict deck | 200, up to 220 may stand | worst 199.8 | `make top-antenna` |
| Each level's Liberty against its layout | port arcs within 20 ps, nominal clock arrival within 0.1 ns | port arcs within 11 ps (lane) and 8 ps (top), clock arrival within 1 ps at every corner | `make lane-views-compare top-views-compare` |
| Coverage, lines and branches | | lane 98.3%, 96.2%; top 98.8%, 97.1% | sign-off, `coverage` |
| Mutants caught | | lane 30 of 30, 17 of 20 control; top 27 of 30, 18 of 20 control | sign-off, `mutants` |

Figures from the power, flat timing, current density, antenna, counter and
BIST scripts are the project's own checks, not the sign-off command's;
`doc/verification.rst` says what each leaves out. Still open: `apb_prdata`
outside an access is not tested; the counter bench deposits at gate level
through the flops' data path, not into their state; the flat, power and
current density figures rest on one nominal extraction scaled per corner;
metal fill and density are left to the chip.
The sign-off command ran none of the kit's extra DRC rules, which it leaves
out above 10,000 cells.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review, and in `figures/` the layout pictures copied from the build folder (`xpc_lane.png` and `xpc_top.png` by `make lane-picture top-picture`, `xpc_lane_spares.png` by `make lane-spare-picture`) |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/`, `top/` |
| `tb/` | self-checking top-level testbench and its reference model |
| `model/` | bit-exact Python reference model, its tests, the vector generator |
| `constraints/` | SDC of each level by mode (`func`, `shift`, `bist`) |
| `flow/` | floorplan, grid, placement, scan and later stages as OpenROAD Tcl and Python |
| `tools/` | the tool layer: commands, synthesis script, versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `designs/` | design descriptions of both levels |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, the
team's synthesis, place-and-route, simulation and equivalence tools (named in
`tools/README.rst`) and the `signoff` command, which is the project's
sign-off. The test command, which CI runs, is

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the counter bench on the RTL with its bad case, the base
layouts and the metal-only change of both levels, the proof of each changed
netlist against the RTL, the floorplan checks of the base placement
(including a bad case that must fail), the lane's hand-off views and their
comparison with its layout (with a bad case), `signoff run --early` on both
placed levels and the current density check's
bad cases. `make base` builds the base layouts of commit `44d56b5` in
`build/base` with that commit's own Makefile, and `make lane-route` and
`make top-route` build each level's final layout, the change on its base, to
GDS. `make views` builds both levels' hand-off views (GDS, LEF, Liberty for
each corner, netlist, SPEF for each corner and the SDC of every mode); stages
are redone only when their inputs' content changes. `make signoff` rebuilds
the base and the change of both levels and their views from a clean checkout,
runs the sign-off command on the lane and then the top
(`make signoff SIGNOFF_FLAGS=--release` applies the release bars), and then
the own checks on the final netlists: scan shift, four-state reset, clock
gating, flat timing, clock insertion, power ratios and tables at three
corners, current density, utilization, memory BIST, the counter bench, strict
antennas and both levels' views against their layouts. The tools and the step each
runs are listed in `tools/README.rst`.
