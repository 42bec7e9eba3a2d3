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

Release 3.0, commit `8f2c7d5`, is signed off at 160 MHz (clock 6.25 ns).
Whole runs of `signoff run --record` on its layouts (built at commit
`2913620`, whose layout sources `8f2c7d5` keeps) end in `SIGNOFF PASS` at
both levels: the lane with 29 checks passed, the top with 30, `lock` passing
at both and `levels` at the top, DRC with the kit's extra rules included and
clean (check tables and worst paths in `runs/signoff_xpc_lane.rst` and
`runs/signoff_xpc_top.rst`, figures in `runs/signoff.csv`, run record
`runs/release_3_0.rst`, *Release 3.0 sign-off*). A fresh clone of `8f2c7d5`,
beside the locked copies, ran `make signoff SIGNOFF_FLAGS=--release` from an
empty build folder with an empty `HOME` in 52 min 43 s and ended with exit 0:
`SIGNOFF PASS` at both levels under the release bars (lane 30, top 31 checks
passed, `record` included), final DEFs byte-equal to the record runs', and
every own check passing (`runs/release.rst`). The figures below come from
those runs, on the layouts of `2913620`; later commits change only documents
and run records.

Release 3.0 is a 160 MHz grade of both levels, a drop-in for release 2.0
with the same outline, pins, floorplan and grid. Every lane input from the
top is registered at its pin, the read capture registers take the macros'
outputs with nothing in front and the macros are clocked 0.3 ns ahead of
them, the collar compares a registered word, and the datapath is retimed
inside its cycles (carry-save squares and partly resolved products, a weight
store of five entries read one edge earlier), since the egress latency and
the state loop of 9 cycles are fixed at the ports. Each change is recorded
with its slack, cells, flops and power (`runs/speed_3_0.rst`); the changed
plan was reviewed while its first layouts were built (`doc/design_review.rst`,
G1 to G4, S1 to S6, and B1 to B4 for the split input budgets).

The testbench's `resets` run starts each CLEAR trial at the first common
period of `clk` and `pclk` after the previous trial, and the counter bench
takes its clock period from `+period_ns`; the locked copies of both files
carry these fixes, and every function check runs at 6.25 ns
(`runs/bench_schedule_3_0.rst`). The lane's inputs that go straight into a
register at their pin take 4.2 ns outside the lane, while `in_valid` and
`in_chan` keep 3.6 ns. The flow's final and ECO stages time and repair func,
shift and bist at three corners on extracted wires
(`runs/flow_timing_3_0.rst`), and the top's flow keeps every edge within
1.0 ns, after which the flow reads each of the top's worst paths at least as
strictly as sign-off. The ECO
stage repairs hold with spare cells and metal alone and stops on an end that
the spares cannot mend; each level has a case for it (`make lane-eco-hold`,
`make top-eco-hold`). `apb_prdata` outside an access is specified
(`doc/interface.rst`, *Register file*) and checked in every cycle by the
directed top bench. The lane's clock tree is one cell deeper than on the first
3.0 layouts (commit `2bd292f`), from a different choice of the tree builder on the placement
that the split input budgets gave; it costs 0.2 ns of insertion in each lane
and the top, within the limits, and is recorded in `runs/release_3_0.rst`
(*The lane's longer clock tree*).

Releases: 1.0 is commit `8deb82a`, 1.1 `a831f6d` and 2.0 `18f8c71`, all at
140 MHz, and 3.0 `8f2c7d5` at 160 MHz; each still builds from its own
commit.

Spare cells: 16 islands in each lane (256 cells, 1.2% of 21,551 at
placement) and one in each logic zone of the top (32 cells). The metal
revision stays `0x02`, since the bench reads `ID` as 0x58504302; `RELEASE`
(0x018) reads 0x030000A0, release 3.0 at 160 MHz.

The outlines were sized at the plan's utilization (lane 52%, top 56%) at RTL
freeze and are frozen since release 1.0. Release 3.0's cells fill the lane's
outline to 53.3% at placement and 55.1% at the final stage, within the
plan's three points and 1.2 and 1.5 points above release 2.0's 52.1% and
53.6%. At placement the speed work added 375 flops (1,978 to 2,353,
+23,765 um2) and 5 clock gates, and removed 902 logic cells (-8,116 um2) and
some repair buffers (-1,296 um2), for +14,448 um2 in all; the final stage adds
35 more clock buffers and about the same hold repair as before (the utilization check of commit `681688b` run on both releases'
layouts). The top's figure counts
the lanes' outlines, so it stays at 56.9% placed and 57.2% final.

| Target | Limit | 3.0 at 160 MHz | 2.0 at 140 MHz | Run |
|---|---|---|---|---|
| Full-load power, typical corner | lane at most 52.0 mW, top with its lanes at most 217.9 mW | lane 51.119 mW, top 215.84 mW | lane 43.217, top 182.50 mW | sign-off, `power` (`test=full`) |
| Full-load power, slow / typical / fast | | lane 43.46 / 52.06 / 64.79 mW, top 183.10 / 218.97 / 271.54 mW | lane 36.93 / 44.17 / 55.01, top 155.53 / 185.70 / 230.43 | `make power-tables` |
| Throughput per polarization | at least 640.0 MS/s (2.0: 560) | 640 MS/s | 560.2 MS/s | sign-off `bench`, `+test=full` |
| Setup and hold, every mode, three corners | no negative slack | lane +0.219 ns, +0.068 ns; top +0.639 ns, +0.093 ns | lane +0.078, +0.027; top +0.923, +0.104 | sign-off, `slack` |
| Flat setup and hold across the hierarchy | no negative slack | func setup +0.191 ns (slow), hold +0.050 ns (fast); shift hold +0.056 ns (fast); bist as func | +0.017, +0.010 | `make flat-timing` |
| Lane port budgets, outside part over the spine | `in_valid`, `in_chan` 3.6 ns; other inputs 4.2 ns; outputs 4.8 ns | all 780 pins within; `in_valid`, `in_chan` at most 2.280 ns; other inputs at most 2.969 ns (least margin 1.231 ns, lane 3 `bist_data`); outputs at most 3.306 ns | | `make spine-budget` |
| Clock insertion and skew, flat | 5.1 ns, 0.7 ns | 2.821 ns, 0.469 ns (macros 0.3 ns ahead of their capture registers) | 2.595, 0.301 ns | `make clock-insertion` |
| State loop W - R | at most 12 cycles | 9 (RTL assertion, bench `+test=hazard`) | 9 | sign-off `bench` |
| Idle standard-cell power | at most 15% of full load | 8.5% (11.66 of 137.30 mW) | 8.2% | `make power-ratio` |
| Quarter-load power with macros | at most 40% of full load | 22.7% (49.61 of 218.97 mW) | 20.6% | `make power-ratio` |
| Static IR drop at full load | lane 0.6%, top 1.0% | lane 0.127%, top 0.780% | lane 0.041%, top 0.660% | sign-off, `ir` |
| Static IR drop at 1.25 times full load | 24 mV per rail | 13.01 mV VDD, 12.82 mV VSS | 11.14, 10.63 mV | `make power-tables` |
| Current density at 1.25 times full load | DC limits of the technology LEF | worst 0.213 of the limit (top TopMetal2), worst tap 0.441 | 0.180, tap 0.373 | `make current-density` |
| Flops behind clock gates | at least 90% | lane 99.0%, top 93.1% | 99.9%, 93.2% | `make lane-gating top-gating` |
| Clock activity of the gated groups | each within its rule | 16 rules pass at full, quarter and idle load (weight store entries 0.164 edges a cycle) | 14 rules | `make lane-clock-activity` |
| Lane utilization | 52% (plus or minus 3) | 53.3% placed, 55.1% final | 52.1%, 53.6% | `make lane-utilization` |
| Top utilization counting lanes | 56% (plus or minus 3) | 56.9% placed, 57.2% final | 56.9%, 57.1% | `make top-utilization` |
| Cells at synthesis, `WEIGHT_BITS` 12 | about 19,000 and 2,000 | lane 19,239, top 1,997 | 19,816, 1,990 | sign-off, `size` |
| Scan shift through every chain | every bit intact | 4 lane chains (589, 589, 589, 586); 19 top chains | 495 to 493 | `make lane-scan top-scan` |
| Memory BIST on all twelve macros, final netlists | passes within 5,200 cycles | 5,139 cycles | 5,139 | `make bist-netlist` |
| Each level's Liberty against its layout | port arcs within 20 ps, clock arrival within 0.1 ns | within 13 ps and 1 ps | 13 ps, 1 ps | `make lane-views-compare top-views-compare` |
| DRC with the kit's extra rules | no marker | none (lane 628 s, top 1,448 s) | none | sign-off, `drc` |
| Strict antenna deck, top | ratio at most 220 | worst 198.6 against 200 (Metal4 and up, cumulative), 752 nets at or above 100, no via ratio at or above 10 | | `make top-antenna` |

Function checks at 6.25 ns, from the same record runs (every run of the
bench, `resets` included, with the directed benches as extra benches):

| Level | Bench | Coverage, lines and branches | Mutants caught, all | Mutants caught, control | Design's own bench alone, all and control |
|---|---|---|---|---|---|
| lane | 12 runs pass; gate-level runs pass on both netlists | 98.5%, 96.4% | 30 of 30 (1 proved equivalent, 2 set aside) | 19 of 20 | 96.7%, 75.0% |
| top | 12 runs pass; gate-level runs pass on both netlists | 98.9%, 97.3% | 26 of 30 (3 set aside) | 19 of 20 (1 set aside) | 86.7%, 95.0% |

The survivors (lane 1, top 5) change no port that the benches can reach;
each is argued in `doc/verification.rst`.

Still open: the spare hold repair has been run on its two test cases only,
not on a real metal-only change, and the top's case makes its hold miss by
moving a spare flop's clock, since no end near the top's islands misses
hold when wired straight (`runs/release_3_0.rst`, *The top's spare hold
case*). A release run of the sign-off leaves the directed benches out, so
the survivors that they kill count there again (the lane's `mutants` check
lists six and still passes). Six survivors (lane 1, top 5) are argued, not
killed. The lane's clock tree is one cell deeper than the builder made it on the
first 3.0 layouts (`2bd292f`); this is recorded, not mended. The flat, power and
current density figures rest on one nominal extraction scaled per corner and
leave glitch power out. Metal fill and density are left to the chip.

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

In a clean clone of commit `8f2c7d5`, placed where the sign-off finds the
locked files (so that its lock check runs), with an empty `HOME` it passed in
623 s (10.4 minutes); later commits change only documents and run records.
It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels at 6.25 ns, the bench's `resets` run with the bad case
of the earlier trial schedule, the counter bench on the RTL with its bad
case, the directed benches with their ten bad cases, both levels' layouts
and their ECO stage with the stage's bad case, the spare hold repair's case
at each level with its bad cases, the proof of each final netlist against the RTL, the
floorplan checks of the placement (including a bad case that must fail), the
lane's hand-off views and their comparison with its layout (with a bad case),
`signoff run --early` on both placed levels (which fails on any failed
check, the lock included), the current density check's bad cases and the clock activity check's bad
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
the power measures and the spine budget. The tools and the step each
runs are listed in `tools/README.rst`.
