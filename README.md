# Erode-XPC

Erode-XPC is the dual-polarization subband cross-polar canceller of a
frequency-reuse transparent satellite processor, in IHP SG13G2. It runs at
160 MHz from release 3.0 on (releases 1.0 to 2.0 run at 140 MHz). Four lane
partitions (`xpc_lane`) under one top (`xpc_top`) each take one horizontal
and one vertical 10-bit complex sample per cycle, serve 16 subbands
round-robin, cancel the cross-polar leakage with a 2x2 complex matrix of unit
diagonal and adapt both cross weights by normalized LMS. Each lane keeps its
state in three two-port 256x32 SRAMs. The top holds the ingress and egress
registers, the APB register file, the clock-domain crossings and the memory
BIST for all twelve macros. Both levels are built in two outlines from the
same netlists and flow scripts. The standard outline is that of releases 1.0
to 3.0, and the compact outline of release 4.0 takes at least 15% less area.

<img src="doc/figures/xpc_top.png" width="320" alt="Routed top: four lanes two by two about the west-east spine, ingress and control logic in the west zone, egress logic in the east zone">

## Status

| Level | Outline | Release | Commit | Clock | Record run verdict | Release run verdict |
|---|---|---|---|---|---|---|
| `xpc_lane` | standard | 3.0 | `8f2c7d5` | 6.25 ns (160 MHz) | `SIGNOFF PASS` (29 checks passed) | `SIGNOFF PASS` (30 checks passed) |
| `xpc_top` | standard | 3.0 | `8f2c7d5` | 6.25 ns (160 MHz) | `SIGNOFF PASS` (30 checks passed) | `SIGNOFF PASS` (31 checks passed) |
| `xpc_lane_compact` | compact | 4.0 | `3500580` | 6.25 ns (160 MHz) | `SIGNOFF PASS` (29 checks passed, layouts of `10a8458`) | `SIGNOFF PASS` (30 checks passed) |
| `xpc_top_compact` | compact | 4.0 | `3500580` | 6.25 ns (160 MHz) | `SIGNOFF PASS` (30 checks passed, layouts of `10a8458`) | `SIGNOFF PASS` (31 checks passed) |

Release 3.0's record runs are whole runs of `signoff run --record` on the
layouts built at `2913620`, and its release run is `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of `8f2c7d5`, which ended with exit 0
(`runs/release.rst`). Release 4.0 adds the compact outline. Its record runs
are whole runs on the layouts built at `10a8458`, and the standard levels'
record runs were repeated there on the shared sign-off files, with the same
figures and byte-equal final DEFs (`runs/release_4_0.rst`). Release 4.0 is
commit `3500580`: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of
it built and signed off all four levels in 5,890 s and ended with exit 0,
every own check of both outlines passing (`runs/release.rst`). The figures of
this README come from those runs; later commits change only documents. The status of
release 3.0 in full is in `runs/status_3_0.rst`, and `doc/` holds the
specification and the design notes.

## Targets and measured results

| Target | Limit | Standard (3.0) | Compact (4.0) | Run |
|---|---|---|---|---|
| Full-load power, typical corner | lane at most 52.0 mW, top with its lanes at most 217.9 mW | lane 51.119 mW, top 215.84 mW | lane 51.357 mW, top 216.17 mW | sign-off `power` (`test=full`) |
| Full-load power, slow / typical / fast | | lane 43.46 / 52.06 / 64.79 mW, top 183.10 / 218.97 / 271.54 mW | lane 43.67 / 52.32 / 65.10 mW, top 183.20 / 219.11 / 271.76 mW | `make power-tables` |
| Throughput per polarization | at least 640.0 MS/s | 640 MS/s | 640 MS/s | sign-off `bench` (`+test=full`) |
| Setup and hold, every mode, three corners | no negative slack | lane +0.219 ns and +0.068 ns, top +0.639 ns and +0.093 ns | lane +0.224 ns and +0.114 ns, top +0.279 ns and +0.115 ns | sign-off `slack` |
| Flat setup and hold across the hierarchy | no negative slack | func setup +0.191 ns (slow) and hold +0.050 ns (fast), shift hold +0.056 ns (fast), bist as func | func setup +0.180 ns (slow) and hold +0.043 ns (fast), shift hold +0.025 ns (fast), bist as func | `make flat-timing` |
| Lane port budgets, outside part over the spine | 3.6 ns for `in_valid` and `in_chan`, 4.2 ns for other inputs, 4.8 ns for outputs | all 780 pins within, `in_valid` and `in_chan` at most 2.280 ns, other inputs at most 2.969 ns (least margin 1.231 ns, lane 3 `bist_data`), outputs at most 3.306 ns | all 780 pins within, `in_valid` and `in_chan` at most 1.997 ns, other inputs at most 2.983 ns (least margin 1.217 ns, lane 0 `cfg_step[3]`), outputs at most 3.306 ns | `make spine-budget` |
| Clock insertion and skew, flat | 5.1 ns and 0.7 ns | 2.821 ns and 0.469 ns (macros 0.3 ns ahead of their capture registers) | 2.804 ns and 0.553 ns | `make clock-insertion` |
| State loop W - R | at most 12 cycles | 9 (RTL assertion, bench `+test=hazard`) | 9 (same RTL) | sign-off `bench` |
| Idle standard-cell power | at most 15% of full load | 8.5% (11.66 of 137.30 mW) | 8.1% (11.20 of 137.43 mW) | `make power-ratio` |
| Quarter-load power with macros | at most 40% of full load | 22.7% (49.61 of 218.97 mW) | 22.6% (49.50 of 219.11 mW) | `make power-ratio` |
| Static IR drop at full load | lane 0.6%, top 1.0% | lane 0.127%, top 0.780% | lane 0.043%, top 0.781% | sign-off `ir` |
| Static IR drop at 1.25 times full load | 24 mV per rail | 13.01 mV VDD, 12.82 mV VSS | 12.70 mV VDD, 12.47 mV VSS | `make power-tables` |
| Current density at 1.25 times full load | DC limits of the technology LEF | worst 0.213 of the limit (top TopMetal2), worst tap 0.441 | worst 0.236 of the limit (top TopVia2), worst tap 0.426 | `make current-density` |
| Flops behind clock gates | at least 90% | lane 99.0%, top 93.1% | lane 99.0%, top 93.1% | `make lane-gating top-gating` |
| Clock activity of the gated groups | each within its rule | 16 rules pass at full, quarter and idle load (weight store entries 0.164 edges a cycle) | every rule passes at full, quarter and idle load | `make lane-clock-activity` |
| Die area, lane | at most 1,201,000 um2 standard, 1,020,000 um2 compact | 1,200,207.5 um2 | 1,019,811 um2 (85.0%) | sign-off `placement` |
| Die area, top | at most 8,698,000 um2 standard, 7,392,000 um2 compact | 8,697,190.3 um2 | 7,384,011 um2 (84.9%) | sign-off `placement` |
| Lane utilization | 52% (plus or minus 3) | 53.3% placed, 55.1% final | 63.0% placed (planned 63), 64.9% final | `make lane-utilization` |
| Top utilization counting lanes | 56% (plus or minus 3) | 56.9% placed, 57.2% final | 57.2% placed (planned 57), 57.5% final | `make top-utilization` |
| Cells at synthesis, `WEIGHT_BITS` 12 | about 19,000 and 2,000 | lane 19,239, top 1,997 | lane 19,239, top 1,997 (the same netlists) | sign-off `size` |
| Scan shift through every chain | every bit intact | 4 lane chains (589, 589, 589, 586), 19 top chains | 4 lane chains (589, 589, 589, 586), 19 top chains | `make lane-scan top-scan` |
| Memory BIST on all twelve macros, final netlists | passes within 5,200 cycles | 5,139 cycles | 5,139 cycles | `make bist-netlist` |
| Each level's Liberty against its layout | port arcs within 20 ps, clock arrival within 0.1 ns | within 13 ps and 1 ps | within 7 ps and 1 ps | `make lane-views-compare top-views-compare` |
| DRC with the kit's extra rules | no marker | none (lane 628 s, top 1,448 s) | none (lane 531 s, top 1,055 s) | sign-off `drc` |
| Strict antenna deck, top | ratio at most 220 | worst 198.6 against 200 (Metal4 and up, cumulative), 752 nets at or above 100, no via ratio at or above 10 | worst 198.8 against 200, no via ratio at or above 10 | `make top-antenna` |

Standard column: sign-off figures come from the record runs on the layouts of
`2913620`, and those of `make` targets from the release run of `8f2c7d5`.
Compact column: sign-off figures come from the record runs on the layouts of
`10a8458`, and those of `make` targets from `make OUTLINE=compact` on the same
layouts (`runs/release_4_0.rst`). The sign-off limits of the two outlines differ only in die area.
The function checks are in `runs/status_3_0.rst`, and release 2.0's figures
in `runs/targets_2_0.rst`.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, the
team's synthesis, place-and-route, simulation and equivalence tools, and the
project's sign-off tool `signoff`. These are installed on the machine and are
not part of the repository. `tools/README.rst` names the tools and lists
which tool runs each step. CI runs the test command `make ci`.

In a clean clone of commit `3500580`, placed where the sign-off finds the
locked files (so that its lock check runs), with an empty `HOME`, `make ci`
passed in 677 s (11.3 minutes, beside a release run). It runs the model's tests,
`signoff run --only lock,design,bench,coverage,mutants` at both levels at
6.25 ns, the benches, both levels' layouts and their ECO stage, the spare
hold repair, the proof of each final netlist against the RTL, the floorplan
and hand-off view checks and `signoff run --early` on both placed levels,
the compact outline's floorplan checks (`make compact-check`), and the bad
cases that must fail (listed in `runs/status_3_0.rst`).

`make lane-route` and `make top-route` build each level's final layout to
GDS, and `make lane-eco` and `make top-eco` run the ECO stage on it.
`make views` builds both levels' hand-off views (GDS, LEF, Liberty and SPEF
for each corner, the netlist and the SDC of every mode). Stages are redone
only when their inputs' content changes. Targets build the standard outline
by default, and `make OUTLINE=compact <target>` builds the compact one.

`make signoff` builds and signs off both outlines, the standard one first. In
each it rebuilds both levels and their views from a clean checkout, runs the
sign-off on the lane and then the top, and then the own checks on the final
netlists (scan shift, four-state reset, clock gating, flat timing, clock
insertion, power ratios and tables at three corners, current density,
utilization, memory BIST, the counter bench, strict antennas, both levels'
views against their layouts, the clock activity of the power measures and
the spine budget). `make signoff SIGNOFF_FLAGS=--release` applies the
release bars.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, verification, design review, and in `figures/` the layout pictures copied from the build folder (`xpc_lane.png` and `xpc_top.png` by `make lane-picture top-picture`, `xpc_lane_spares.png` by `make lane-spare-picture`) |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/`, `top/` |
| `tb/` | self-checking top-level testbench and its reference model |
| `model/` | bit-exact Python reference model, its tests, the vector generator |
| `constraints/` | SDC of each level by mode (`func`, `shift`, `bist`) |
| `flow/` | floorplan, grid, placement, scan and later stages as OpenROAD Tcl and Python, and each outline's settings |
| `tools/` | the tool layer: commands, synthesis script, versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations and the specification's locked limits of each level and outline, open items |
| `designs/` | design descriptions of each level and outline |
| `runs/` | the run table and a record of each run that decided something |

## Open items

- The spare hold repair has run on its two test cases only, not on a real metal-only change.
- A release run leaves the directed benches out, so the lane's `mutants` check lists six survivors there and still passes.
- Six surviving mutants (lane 1, top 5) are argued in `doc/verification.rst`, not killed.
- The lane's clock tree is one cell deeper than on the first 3.0 layouts (`2bd292f`). This is recorded, not mended.
- The flat, power and current density figures rest on one nominal extraction scaled per corner and leave glitch power out.
- In the compact top the east lanes' supply pins lie 0.24 um off the top's strap grid, which the TopMetal2 straps join anyway (*Compact outline*, specification).
- Metal fill and density are left to the chip.
