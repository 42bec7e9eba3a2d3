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

Release 2.0 lowers full-load power at both levels by more than 10% on a new
base layout with the outline, pin plan, floorplan, grid and spare islands of
release 1.1. The lane's RTL carries the measures: a six-entry weight store
and a three-entry power word store in place of shift registers, stage
configuration clocked only while a change is in flight, BIST collars and a
few small register groups behind gates that open only on a change, and each
product resolved ahead of its first register. Reviewers who had no part in
them read each changed plan while its trial layouts were built, and their
findings were fixed before the layouts of the release
(`doc/design_review.rst`, P1 to P12). The measures were then measured one at
a time (`runs/power_measures_2_0.rst`). Whole runs of `signoff run --record` on the
layouts built from commit `99b698a` gave `SIGNOFF PASS` at both levels with
the kit's extra DRC rules (run record *Release 2.0: lower full-load power on
a new base*, `runs/release_2_0.rst`; check tables in
`runs/signoff_xpc_lane.rst` and `runs/signoff_xpc_top.rst`; figures in
`runs/signoff.csv`). The ECO stage runs on the new base and reports no
difference and no net touched, so each level's final layout equals its routed
base. Release 2.0 is commit `18f8c71`: `make signoff SIGNOFF_FLAGS=--release`
in a fresh clone of it with an empty build folder rebuilt both levels to
GDS, gave `SIGNOFF PASS` at both levels and passed every own check, exit 0
after 51.5 minutes (`runs/release.rst`). In that release run the command left
the kit's extra DRC rules out at the lane, as it does for a release of over
10,000 cells, although the configuration asks for them; the record run of the
same layout ran them and found nothing. Later commits add only records and
documents. The figures below come from the record runs and from the own
checks on the same layouts. `signoff/pending` is empty. Release 1.1 is commit `a831f6d`
and release 1.0 commit `8deb82a`; each still builds from its own commit.

Spare cells: islands of two NAND2, two NOR2, two inverters, a mux, an AND-OR,
an XOR, a scan flop and six ties, spread over the logic by area, 16 in each
lane (256 cells, 1.2% of 22,052 at placement) and one in each logic zone of
the top (32 cells).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full-load power, typical corner | at least 10% below release 1.1: lane at most 45.5 mW, top with its lanes at most 190.7 mW | lane 43.217 mW (1.1: 50.627), top 182.50 mW (1.1: 211.93) | sign-off, `power` (`test=full`) |
| Full-load power, slow / typical / fast | | lane 36.93 / 44.17 / 55.01 mW, top 155.53 / 185.70 / 230.43 mW (1.1: lane 43.2 / 51.8 / 64.3, top 180.2 / 215.8 / 266.9) | `make power-tables` |
| Throughput per polarization | at least 560 MS/s | 560.2 MS/s | sign-off `bench`, `+test=full` |
| Lane cells, synthesis | about 19,000 | 19,816 (WEIGHT_BITS 12) | lane sign-off, `size` |
| Top cells, synthesis | about 2,000, corrected from a first estimate of 11,000 (specification, *Size*) | 1,990 | top sign-off, `size` |
| Outline | lane 1,201,000 um2, top 8,698,000 um2 | lane 1,094.88 x 1,096.20 um, top 3,612.00 x 2,407.86 um, as in 1.1 | sign-off, `goals` |
| State loop W - R | at most 12 cycles | 9 (RTL assertion, bench `+test=hazard`) | sign-off `bench` |
| Setup and hold, every mode, three corners | no negative slack | lane setup +0.078 ns, hold +0.027 ns (1.1: +0.322, +0.063); top +0.923 ns, +0.104 ns (1.1: +1.142, +0.086); per mode and corner in the run record | sign-off, `slack` |
| Flat setup and hold across the hierarchy | no negative slack | func setup +0.017 ns (slow), hold +0.010 ns (fast) (1.1: +0.167, +0.054); shift and bist pass at three corners | `make flat-timing` |
| Clock insertion and skew, flat | 5.1 ns, 0.7 ns | 2.595 ns, 0.301 ns | `make clock-insertion` |
| Idle standard-cell power | at most 15% of full load | 8.2% (9.33 of 114.21 mW) | `make power-ratio` |
| Quarter-load power with macros | at most 40% of full load | 20.6% (38.29 of 185.70 mW) | `make power-ratio` |
| Static IR drop at full load | lane 0.6%, top 1.0% | lane 0.041%, top 0.660% from the five taps of each rail | sign-off, `ir` |
| Static IR drop at 1.25 times full load, lane and top | 24 mV per rail | 11.14 mV VDD, 10.63 mV VSS (sign-off's figures times 1.25: 9.75, 10.31 mV) | `make power-tables` |
| Current density at 1.25 times full load | DC limits of the technology LEF | worst 0.129 of the limit (lane Metal1), 0.180 (top TopMetal2), worst tap 0.373 | `make current-density` |
| Flops behind clock gates | at least 90% | lane 99.9%, top 93.2% (spares left out) | `make lane-gating top-gating` |
| Power measures held at gate level | each gated group within its bound at full, quarter and idle load | store entries 0.136 and 0.272 clock edges a cycle at full load, configuration, collars and request registers under 0.01, macro reads equal to samples | `make lane-clock-activity` |
| Lane utilization | 52% | 52.1% placed, 53.6% final (51.8%, 53.3% without spares) | `make lane-utilization` |
| Top utilization counting lanes | 56% | 56.9% placed, 57.1% final | `make top-utilization` |
| Scan shift through every chain | every bit intact, no top chain longer than a lane chain | 4 lane chains (495, 495, 495, 493 flops); 19 top chains, longest 495 | `make lane-scan top-scan` |
| Control outputs after reset, four-state | none unknown | none | `make lane-xprop top-xprop` |
| Memory BIST on all twelve macros, final netlists | passes | passes in 5,139 cycles (at most 5,200) | `make bist-netlist`, sign-off `bench` (`+test=faults`) |
| Event counters near all ones, final netlists | hazards and saturations hold, accepted wraps | 145 checks pass (deposit through the flops' data path) | `make counter-hold-netlist` |
| Antenna ratio across the lane edge, strict deck | 200, up to 220 may stand | worst 197.9 | `make top-antenna` |
| Each level's Liberty against its layout | port arcs within 20 ps, nominal clock arrival within 0.1 ns | port arcs within 13 ps, clock arrival within 1 ps, at every corner and both levels | `make lane-views-compare top-views-compare` |
| DRC with the kit's extra rules | no marker | none at either level (lane 586 s, top 1,306 s) | sign-off, `drc` |
| Coverage, lines and branches | | lane 98.4%, 96.1%; top 98.8%, 97.0% | sign-off, `coverage` |
| Mutants caught | | lane 29 of 30, 17 of 20 control; top 26 of 30, 19 of 20 control | sign-off, `mutants` |

Figures from the power, flat timing, current density, antenna, counter,
clock activity and BIST scripts are the project's own checks, not the
sign-off command's; `doc/verification.rst` says what each leaves out. Still
open: the top's own cells had no power measure (9.63 mW, 9.42 in 1.1); the
cases that the locked bench leaves open (a configuration change at a disabled
channel's sample, a single channel's enable changed alone, four mutant
survivors) are covered by the directed benches, which a release run of the
sign-off leaves out; `apb_prdata` outside an access is not tested; the
counter bench deposits at gate level through the flops' data path, not into
their state; the flat, power and current density figures rest on one
nominal extraction scaled per corner and leave glitch power out; metal fill
and density are left to the chip; `ID` reads 0x58504302 in releases 1.1 and
2.0 alike, because the locked bench and the interface fix it, so software
cannot tell the two apart. From release 3.0 on, `RELEASE` (0x018) gives the
release and the grade.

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
at both levels, the counter bench on the RTL with its bad case, both levels'
layouts and their ECO stage with the stage's bad case, the proof of each final
netlist against the RTL, the floorplan checks of the placement (including a
bad case that must fail), the lane's hand-off views and their comparison with
its layout (with a bad case), `signoff run --early` on both placed levels,
the current density check's bad cases and the clock activity check's bad
case. `make lane-route` and `make top-route` build each level's final layout
to GDS, and `make lane-eco` and `make top-eco` run the ECO stage on it. `make views` builds both levels' hand-off views (GDS, LEF, Liberty for
each corner, netlist, SPEF for each corner and the SDC of every mode); stages
are redone only when their inputs' content changes. `make signoff` rebuilds
both levels and their views from a clean checkout,
runs the sign-off command on the lane and then the top
(`make signoff SIGNOFF_FLAGS=--release` applies the release bars), and then
the own checks on the final netlists: scan shift, four-state reset, clock
gating, flat timing, clock insertion, power ratios and tables at three
corners, current density, utilization, memory BIST, the counter bench, strict
antennas, both levels' views against their layouts and the clock activity of
the power measures. The tools and the step each
runs are listed in `tools/README.rst`.
