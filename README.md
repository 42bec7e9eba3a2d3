# Erode-XPC

Erode-XPC is the dual-polarization subband cross-polar canceller of a
frequency-reuse transparent satellite processor, in IHP SG13G2 at 160 MHz
(release 3.0; releases 1.0 to 2.0 run at 140 MHz). Four lane partitions
(`xpc_lane`) under one top (`xpc_top`) each take one horizontal and one
vertical 10-bit complex sample per cycle, serve 16 subbands round-robin,
cancel the cross-polar leakage with a 2x2 complex matrix of unit diagonal and
adapt both cross weights by normalized LMS. Each lane keeps its state in
three two-port 256x32 SRAMs; the top holds the ingress and egress registers,
the APB register file, the clock-domain crossings and the memory BIST for all
twelve macros.

![Routed top: four lanes two by two about the west-east spine, ingress and control logic in the west zone, egress logic in the east zone](doc/figures/xpc_top.png)

## Status

Release 3.0 is a 160 MHz grade of both levels (clock 6.25 ns), a drop-in for
release 2.0 with the same outline, pins, floorplan and grid. Every lane input
from the top is registered at its pin, the read capture registers take the
macros' outputs with nothing in front and the macros are clocked 0.3 ns ahead
of them, the collar compares a registered word, and the datapath is retimed
inside its cycles (carry-save squares and partly resolved products, a weight
store of five entries read one edge earlier), since the egress latency and
the state loop of 9 cycles are fixed at the ports. Each change is recorded
with its slack, cells, flops and power (`runs/speed_3_0.rst`); the changed
plan was reviewed while its first layouts were built (`doc/design_review.rst`,
G1 to G4 and S1 to S6). The flow's final stages now time and repair three
corners on extracted wires with the LEF's via resistance and are stricter
than the sign-off at every corner (`runs/flow_timing_3_0.rst`).

Whole runs of `signoff run --record` on the layouts built from commit
`2bd292f` end in `SIGNOFF OPEN` at both levels, with 25 checks passed at each
(check tables in `runs/signoff_xpc_lane.rst` and `runs/signoff_xpc_top.rst`,
figures in `runs/signoff.csv`, run record `runs/release_3_0.rst`). What is
open is one locked item: the locked testbench's `resets` run places its
CLEAR trials one common period of `clk` and `pclk` apart, 0.1 us at 6.25 ns
(7.14 us at 7.14 ns), shorter than a trial, so that run fails at 6.25 ns on
any design, and coverage and mutants cannot run behind it. These stay in
`signoff/pending`. As a stand-in, the same sign-off checks run on copies of
the design files at 6.26 ns, where the common period is 6.26 us
(`make lane-function-schedule top-function-schedule`, in CI, and
`make lane-gatesim-schedule top-gatesim-schedule` on the netlists): bench,
coverage and mutants pass there at both levels. The own spine budget check
misses on five pins (below) and is pending too. Release 3.0 is therefore not
signed off. A fresh clone of `2bd292f` with an empty build folder rebuilt
both levels under `make signoff SIGNOFF_FLAGS=--release` with final DEFs
byte-equal to the record runs', failed the release bars on the pending items
alone and passed every own check but the spine budget (44.5 minutes,
`runs/release.rst`). The figures below come from the record runs and the own
checks on the same layouts, from commit `2bd292f`.

Releases: 1.0 is commit `8deb82a`, 1.1 `a831f6d` and 2.0 `18f8c71`, all at
140 MHz; each still builds from its own commit. Release 3.0 at 160 MHz is
the current main.

Spare cells: 16 islands in each lane (256 cells, 1.2% of 21,570 at
placement) and one in each logic zone of the top (32 cells). The metal
revision stays `0x02`, since the locked bench reads `ID` as 0x58504302;
`RELEASE` (0x018) reads 0x030000A0, release 3.0 at 160 MHz.

| Target | Limit | 3.0 at 160 MHz | 2.0 at 140 MHz | Run |
|---|---|---|---|---|
| Full-load power, typical corner | lane at most 52.0 mW, top with its lanes at most 217.9 mW | lane 51.376 mW, top 216.13 mW | lane 43.217, top 182.50 mW | sign-off, `power` (`test=full`) |
| Full-load power, slow / typical / fast | | lane 43.67 / 52.33 / 65.12 mW, top 183.65 / 219.59 / 272.37 mW | lane 36.93 / 44.17 / 55.01, top 155.53 / 185.70 / 230.43 | `make power-tables` |
| Throughput per polarization | at least 640.0 MS/s (2.0: 560) | 640 MS/s | 560.2 MS/s | sign-off `bench`, `+test=full` |
| Setup and hold, every mode, three corners | no negative slack | lane +0.148 ns, +0.052 ns; top +0.753 ns, +0.084 ns | lane +0.078, +0.027; top +0.923, +0.104 | sign-off, `slack` |
| Flat setup and hold across the hierarchy | no negative slack | func setup +0.120 ns (slow), hold +0.031 ns (fast); shift and bist pass at three corners | +0.017, +0.010 | `make flat-timing` |
| Lane port budgets, outside part over the spine | inputs 3.6 ns, outputs 4.8 ns | worst input 3.854 ns on 5 of 420 pins (open), outputs within | | `make spine-budget` |
| Clock insertion and skew, flat | 5.1 ns, 0.7 ns | 2.637 ns, 0.430 ns (macros 0.3 ns ahead of their capture registers) | 2.595, 0.301 ns | `make clock-insertion` |
| State loop W - R | at most 12 cycles | 9 (RTL assertion, bench `+test=hazard`) | 9 | sign-off `bench` |
| Idle standard-cell power | at most 15% of full load | 8.2% (11.35 of 137.92 mW) | 8.2% | `make power-ratio` |
| Quarter-load power with macros | at most 40% of full load | 22.4% (49.29 of 219.59 mW) | 20.6% | `make power-ratio` |
| Static IR drop at full load | lane 0.6%, top 1.0% | lane 0.089%, top 0.782% | lane 0.041%, top 0.660% | sign-off, `ir` |
| Static IR drop at 1.25 times full load | 24 mV per rail | 13.13 mV VDD, 12.85 mV VSS | 11.14, 10.63 mV | `make power-tables` |
| Current density at 1.25 times full load | DC limits of the technology LEF | worst 0.214 of the limit (top TopMetal2), worst tap 0.442 | 0.180, tap 0.373 | `make current-density` |
| Flops behind clock gates | at least 90% | lane 99.0%, top 93.1% | 99.9%, 93.2% | `make lane-gating top-gating` |
| Clock activity of the gated groups | each within its rule | 16 rules pass at full, quarter and idle load (weight store entries 0.164 edges a cycle) | 14 rules | `make lane-clock-activity` |
| Lane utilization | 52% | 53.3% placed, 55.2% final | 52.1%, 53.6% | `make lane-utilization` |
| Top utilization counting lanes | 56% | 56.9% placed, 57.1% final | 56.9%, 57.1% | `make top-utilization` |
| Cells at synthesis, `WEIGHT_BITS` 12 | about 19,000 and 2,000 | lane 19,239, top 2,003 | 19,816, 1,990 | sign-off, `size` |
| Scan shift through every chain | every bit intact | 4 lane chains (589, 589, 589, 586); 19 top chains | 495 to 493 | `make lane-scan top-scan` |
| Memory BIST on all twelve macros, final netlists | passes within 5,200 cycles | 5,139 cycles | 5,139 | `make bist-netlist` |
| Each level's Liberty against its layout | port arcs within 20 ps, clock arrival within 0.1 ns | within 12 ps and 1 ps | 13 ps, 1 ps | `make lane-views-compare top-views-compare` |
| DRC with the kit's extra rules | no marker | none (lane 552 s, top 1,121 s) | none | sign-off, `drc` |
| Coverage, lines and branches | | at 6.26 ns: top 98.9%, 97.3%; lane in `doc/verification.rst` | lane 98.4, 96.1; top 98.8, 97.0 | `make *-function-schedule` |
| Mutants caught | 26 of 30, 14 of 20 control | at 6.26 ns: top 26 of 30, 19 of 20; lane in `doc/verification.rst` | lane 29, 17; top 26, 19 | `make *-function-schedule` |

Still open: the locked bench's `resets` run at 6.25 ns and the checks behind
it (above); five lane inputs over their outside budget (the BIST address to
the east lanes and one sample bit of lane 1, flat timing passes); the counter
bench runs at 7.14 ns, its clock fixed by a localparam in a locked file; a
release run of the sign-off leaves the directed benches out, so the
survivors that they kill count there again; `apb_prdata` outside an access
is not tested; the flat, power and current density figures rest on one
nominal extraction scaled per corner and leave glitch power out; metal fill
and density are left to the chip.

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
at both levels (open at 6.25 ns on the locked bench's `resets` run), the same
checks on the copies of the design files at 6.26 ns, which must pass, the
directed benches with their nine bad cases, the counter bench on the RTL with its bad case, both levels'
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
antennas, both levels' views against their layouts, the clock activity of
the power measures, the spine budget and the netlist runs at 6.26 ns. The tools and the step each
runs are listed in `tools/README.rst`.
