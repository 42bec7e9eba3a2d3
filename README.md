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

| Level | Outline | Release | Layouts from | Clock | Sign-off run on the 4.2 sources | Release run |
|---|---|---|---|---|---|---|
| `xpc_lane` | standard | 4.2 | `56a2866` (DEF byte-equal to 4.0's and 4.1's) | 6.25 ns (160 MHz) | `SIGNOFF PASS` (30 checks passed, without `--record`; figures equal to the record) | none for 4.2; 4.1 (`31487d0`): `SIGNOFF PASS` (30) |
| `xpc_top` | standard | 4.2 | `56a2866` | 6.25 ns (160 MHz) | `SIGNOFF PASS` (30 checks passed, `--record`) | none for 4.2 |
| `xpc_lane_compact` | compact | 4.2 | `56a2866` (DEF byte-equal to 4.0's and 4.1's) | 6.25 ns (160 MHz) | `SIGNOFF PASS` (29 checks passed, `--record`) | none for 4.2; 4.1 (`31487d0`): `SIGNOFF PASS` (30) |
| `xpc_top_compact` | compact | 4.2 | `56a2866` | 6.25 ns (160 MHz) | `SIGNOFF PASS` (30 checks passed, `--record`) | none for 4.2 |

Release 4.2 changes the top's register file: two writes of one command
(`CTRL` or a lane's `CLEAR`) before the transfer that carries the first is
loaded now give one BIST or one sweep, where before they cancelled and no
BIST or sweep followed (*Erode-XPC interface*, *Crossings* and *Meeting
requests*). Both outlines' tops are new layouts; the lanes' layouts are those
of release 4.1. The figures of this README come from whole sign-off runs on
the layouts built at `56a2866` and from the own checks on them
(`runs/release_4_2.rst`); the lane-only own checks are release 4.1's, on
byte-equal lane layouts (`runs/release_4_1.rst`). No release run
(`SIGNOFF_FLAGS=--release` in a fresh clone) was made for 4.2. Commits
after `56a2866` change only documents and run records. Releases 3.0 to 4.1 are recorded in
`runs/status_3_0.rst`, `runs/release_4_0.rst`, `runs/release_4_1.rst` and
`runs/release.rst`, and `doc/` holds the specification and the design notes.

## Targets and measured results

| Target | Limit | Standard (4.2) | Compact (4.2) | Run |
|---|---|---|---|---|
| Full-load power, typical corner | lane at most 52.0 mW, top with its lanes at most 217.9 mW | lane 51.119 mW, top 215.82 mW | lane 51.357 mW, top 216.52 mW | sign-off `power` (`test=full`) |
| Full-load power, slow / typical / fast | | lane 43.46 / 52.06 / 64.79 mW, top 183.06 / 218.92 / 271.48 mW | lane 43.67 / 52.32 / 65.10 mW, top 183.34 / 219.32 / 272.02 mW | `make power-tables` |
| Throughput per polarization | at least 640.0 MS/s | 640 MS/s | 640 MS/s | sign-off `bench` (`+test=full`) |
| Setup and hold, every mode, three corners | no negative slack | lane +0.219 ns and +0.068 ns, top +0.731 ns and +0.068 ns | lane +0.224 ns and +0.114 ns, top +0.747 ns and +0.095 ns | sign-off `slack` |
| Flat setup and hold across the hierarchy | no negative slack | func setup +0.191 ns (slow) and hold +0.040 ns (fast), shift hold +0.005 ns (fast), bist as func | func setup +0.180 ns (slow) and hold +0.057 ns (fast), shift hold +0.057 ns (fast), bist as func | `make flat-timing` |
| Lane port budgets, outside part over the spine | 3.6 ns for `in_valid` and `in_chan`, 4.2 ns for other inputs, 4.8 ns for outputs | all 780 pins within, `in_valid` and `in_chan` at most 2.221 ns, other inputs at most 2.987 ns, outputs at most 2.838 ns (least margin 1.213 ns, lane 3 `bist_addr[0]`) | all 780 pins within, `in_valid` and `in_chan` at most 2.178 ns, other inputs at most 2.681 ns, outputs at most 3.260 ns (least margin 1.422 ns, lane 3 `in_chan[1]`) | `make spine-budget` |
| Clock insertion and skew, flat | 5.1 ns and 0.7 ns | 2.845 ns and 0.513 ns | 2.667 ns and 0.426 ns | `make clock-insertion` |
| State loop W - R | at most 12 cycles | 9 (RTL assertion, bench `+test=hazard`) | 9 (same RTL) | sign-off `bench` |
| Idle standard-cell power | at most 15% of full load | 8.4% (11.55 of 137.26 mW) | 8.4% (11.55 of 137.65 mW) | `make power-ratio` |
| Quarter-load power with macros | at most 40% of full load | 22.6% (49.56 of 218.92 mW) | 22.7% (49.78 of 219.32 mW) | `make power-ratio` |
| Static IR drop at full load | lane 0.6%, top 1.0% | lane 0.127%, top 0.780% | lane 0.043%, top 0.782% | sign-off `ir` |
| Static IR drop at 1.25 times full load | 24 mV per rail | 13.01 mV VDD, 12.81 mV VSS | 12.90 mV VDD, 12.48 mV VSS | `make power-tables` |
| Current density at 1.25 times full load | DC limits of the technology LEF | worst 0.213 of the limit (top TopMetal2), worst tap 0.441 | worst 0.236 of the limit (top TopVia2), worst tap 0.426 | `make current-density` |
| Flops behind clock gates | at least 90% | lane 99.0%, top 93.1% | lane 99.0%, top 93.1% | `make lane-gating top-gating` |
| Clock activity of the gated groups | each within its rule | 16 rules pass at full, quarter and idle load | 16 rules pass at full, quarter and idle load | `make lane-clock-activity` |
| Die area, lane | at most 1,201,000 um2 standard, 1,020,000 um2 compact | 1,200,207.5 um2 | 1,019,811 um2 (85.0%) | sign-off `placement` |
| Die area, top | at most 8,698,000 um2 standard, 7,392,000 um2 compact | 8,697,190.3 um2 | 7,384,011 um2 (84.9%) | sign-off `placement` |
| Lane utilization | 52% (plus or minus 3) | 53.3% placed, 55.1% final | 63.0% placed (planned 63), 64.9% final | `make lane-utilization` |
| Top utilization counting lanes | 56% (plus or minus 3) | 56.9% placed, 57.2% final | 57.2% placed (planned 57), 57.5% final | `make top-utilization` |
| Cells at synthesis, `WEIGHT_BITS` 12 | about 19,000 and 2,000 | lane 19,239, top 2,007 | lane 19,239, top 2,007 (the same netlists) | sign-off `size` |
| Scan shift through every chain | every bit intact | 4 lane chains (589, 589, 589, 586), 19 top chains | 4 lane chains (589, 589, 589, 586), 19 top chains | `make lane-scan top-scan` |
| Memory BIST on all twelve macros, final netlists | passes within 5,200 cycles | 5,139 cycles | 5,139 cycles | `make bist-netlist` |
| Each level's Liberty against its layout | port arcs within 20 ps, clock arrival within 0.1 ns | within 11 ps and 1 ps | within 12 ps and 1 ps | `make lane-views-compare top-views-compare` |
| DRC with the kit's extra rules | no marker | none | none | sign-off `drc` |
| Strict antenna deck, top | ratio at most 220 | worst 199.7 against 200 (Metal4 and up, cumulative), 729 nets at or above 100, no via ratio at or above 10 | worst 199.0 against 200 (Metal4 and up, cumulative), 639 nets at or above 100, no via ratio at or above 10 | `make top-antenna` |

Both columns come from the sign-off runs on the layouts of `56a2866`
(sign-off checks) and from the own checks that `make -k` ran on the same
layouts (`make` targets); the lane-only own checks (lane scan, reset, gating,
utilization and clock activity) are those of release 4.1 on byte-equal lane layouts.
`runs/release_4_2.rst` compares the tops with release 4.1. The
sign-off limits of the two outlines differ only in die area. The function
checks are in `runs/status_3_0.rst`, and release 2.0's figures in
`runs/targets_2_0.rst`.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, the
team's synthesis, place-and-route, simulation and equivalence tools, and the
project's sign-off tool `signoff`. These are installed on the machine and are
not part of the repository. `tools/README.rst` names the tools and lists
which tool runs each step. CI runs the test command `make ci`.

In a clean clone of commit `56a2866`, placed where the sign-off finds the
locked files (so that its lock check runs), with an empty `HOME`, `make ci`
passed in 1,700 s (28.3 minutes, at low priority beside the record runs). It runs the model's tests,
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

- The spare hold repair has run on its test cases only (on release 4.2 the cases of both tops), not on a real metal-only change.
- No release run (`--release` in a fresh clone) was made for release 4.2; its tops have record runs only.
- `RELEASE` reads 0x030000A0 in releases 3.0, 4.0, 4.1 and 4.2 alike, so software cannot tell by register whether a BIST start is held through a core reset, or whether two writes of one command can cancel.
- Flat shift hold at the fast corner is +0.005 ns in the standard outline (`scan_in[18]` into the scan input of a top ingress register); it meets, with the least margin of any figure (sign-off +0.068 ns on its own extraction).
- A release run leaves the directed benches out, so the lane's `mutants` check lists six survivors there and still passes.
- Six surviving mutants (lane 1, top 5) are argued in `doc/verification.rst`, not killed.
- The lane's clock tree is one cell deeper than on the first 3.0 layouts (`2bd292f`). This is recorded, not mended.
- The flat, power and current density figures rest on one nominal extraction scaled per corner and leave glitch power out.
- In the compact top the east lanes' supply pins lie 0.24 um off the top's strap grid, which the TopMetal2 straps join anyway (*Compact outline*, specification).
- Metal fill and density are left to the chip.
