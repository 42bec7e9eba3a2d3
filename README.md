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

Release 1.0 is commit `8deb82a`: `make signoff SIGNOFF_FLAGS=--release` in a
fresh clone of it gave `SIGNOFF PASS` at both levels with the release bars
and passed every own check in 40.5 minutes (`runs/release.rst`). Later
commits add only that record. Both levels are routed to GDS and signed off: the whole
`signoff run --record` of the lane and then of the top each ends in
`SIGNOFF PASS` on the layouts of commit `d1c5e2a` (run `closure`, record
`runs/closure.rst`, check tables in `runs/signoff_xpc_lane.rst` and
`runs/signoff_xpc_top.rst`, figures in `runs/signoff.csv`). The RTL is frozen
at commit `ed03f1c`, apart from scan bit 18 (`4df863e`), and the outline and
every pin are frozen in the flow's settings. Later commits change no input of
the layouts. The figures below come from those runs and from the own checks
on the same layouts. `signoff/pending` is empty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per polarization | at least 560 MS/s | 560.2 MS/s | sign-off `bench`, `+test=full` |
| Lane cells, synthesis | about 19,000 | 19,869 (WEIGHT_BITS 12) | lane sign-off, `size` |
| Top cells, synthesis | about 2,000, corrected from a first estimate of 11,000 (specification, *Size*) | 1,968 | top sign-off, `size` |
| Outline | lane 1,201,000 um2, top 8,698,000 um2 | lane 1,094.88 x 1,096.20 um, top 3,612.00 x 2,407.86 um, frozen | sign-off, `goals` |
| State loop W - R | at most 12 cycles | 9 (RTL assertion, bench `+test=hazard`) | sign-off `bench` |
| Setup and hold, every mode, three corners | no negative slack | lane setup +0.286 ns, hold +0.055 ns; top +0.712 ns, +0.099 ns | sign-off, `slack` |
| Flat setup and hold across the hierarchy | no negative slack | func setup +0.176 ns (slow), hold +0.047 ns (fast); shift and bist pass at three corners | `make flat-timing` |
| Clock insertion and skew, flat | 5.1 ns, 0.7 ns | 2.803 ns, 0.202 ns (0.70 ns to each lane's pin, 2.11 ns inside) | `make clock-insertion` |
| Idle standard-cell power | at most 15% of full load | 6.1% (8.71 of 143.0 mW) | `make power-ratio` |
| Quarter-load power with macros | at most 40% of full load | 20.8% (44.7 of 214.5 mW) | `make power-ratio` |
| Static IR drop at full load | lane 0.6%, top 1.0% | lane 0.052%, top 0.761% from the five taps of each rail | sign-off, `ir` |
| Static IR drop at 1.25 times full load, lane and top | 24 mV per rail | 12.52 mV VDD, 12.45 mV VSS (sign-off's figures times 1.25: 10.90, 12.19 mV) | `make power-tables` |
| Full-load power, typical corner | | lane 50.2 mW, top 210.6 mW with its lanes | sign-off, `power` |
| Flops behind clock gates | at least 90% | lane 99.1%, top 93.2% | `make lane-gating top-gating` |
| Lane utilization | 52% | 53.1% placed, 55.1% final | `make lane-utilization` |
| Top utilization counting lanes | 56% | 56.9% placed, 57.1% final | `make top-utilization` |
| Scan shift through every chain | every bit intact, no top chain longer than a lane chain | 4 lane chains; 19 top chains, longest 570 flops | `make lane-scan top-scan` |
| Control outputs after reset, four-state | none unknown | none | `make lane-xprop top-xprop` |
| Memory BIST on all twelve macros, final netlists | passes | passes in 5,139 cycles (at most 5,200), one injected fault gives exactly its fail bit | `make bist-netlist`, sign-off `bench` (`+test=faults`) |
| Antenna ratio across the lane edge, strict deck | 200, up to 220 may stand | worst 199.8 | `make top-antenna` |
| Coverage, lines and branches | | lane 98.3%, 96.2%; top 98.8%, 97.1% | sign-off, `coverage` |
| Mutants caught | | lane 30 of 30, 17 of 20 control; top 27 of 30, 18 of 20 control | sign-off, `mutants` |

Figures from the power, flat timing, antenna and BIST scripts are the
project's own checks, not the sign-off command's; `doc/verification.rst` says
what each leaves out. Still open: the top's mutant `apb_reset_seen` (a
command whose transfer `presetn` cuts off, for which the interface gives no
outcome), counter wrap and `apb_prdata` outside an access are not tested, the
flat and power figures rest on one nominal extraction scaled per corner, and
metal fill and density are left to the chip. The release run notes that it
ran none of the kit's extra DRC rules, which it leaves out above 10,000 cells,
and checked no density.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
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
at both levels, the lane's flow through placement with the proof of the
placed netlist against the RTL, the floorplan checks (including a bad case
that must fail), the lane's hand-off views and `signoff run --early` on both
placed levels. `make lane-route` and `make top-route` build each level's
layout to GDS, and `make views` both levels' hand-off views (GDS, LEF, Liberty
for each corner, netlist, SPEF for each corner and the SDC of every mode);
stages are redone only when their inputs' content changes. `make signoff`
rebuilds both levels and their views from a clean checkout, runs the sign-off
command on the lane and then the top (`make signoff SIGNOFF_FLAGS=--release`
applies the release bars), and then the own checks on the final netlists:
scan shift, four-state reset, clock gating, flat timing, clock insertion,
power ratios and tables, utilization, memory BIST, strict antennas and the
top's views against its layout. The tools and the step each runs are listed
in `tools/README.rst`.
