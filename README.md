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

Both levels are routed to GDS and signed off: the whole `signoff run` of the
lane and then of the top each ends in `SIGNOFF PASS` (records in
`runs/routed_signoff.rst` and `runs/signoff.csv`). The RTL is frozen at
commit `ed03f1c`: from there on an RTL change needs a reason from a report,
a review or a failing test. Figures below come from the layouts of commit
`8670f53` and the runs named in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per polarization | at least 560 MS/s | 560.2 MS/s | bench `+test=full` on RTL |
| Lane cells, synthesis | about 19,000 | 19,869 (WEIGHT_BITS 12) | lane sign-off, `size` |
| Top cells, synthesis | about 11,000 | 1,963; the top holds only the registers, crossings, register file and BIST that the plan lists | top sign-off, `size` |
| State loop W - R | at most 12 cycles | 9 (RTL assertion, bench `+test=hazard`) | bench |
| Setup and hold, every mode, slow and fast corners | no negative slack | lane setup +0.286 ns, hold +0.055 ns; top +0.492 ns, +0.101 ns | sign-off, `slack` |
| Flat setup and hold across the hierarchy | no negative slack | func setup +0.137 ns (slow), hold +0.047 ns (fast); shift and bist pass | `make flat-timing` |
| Clock insertion and skew, flat | 5.1 ns, 0.7 ns | 2.741 ns, 0.208 ns (0.69 ns to each lane's pin, 2.05 ns inside) | `make clock-insertion` |
| Idle standard-cell power | at most 15% of full load | 6.2% (8.62 of 138.2 mW) | `make power-ratio` |
| Quarter-load power with macros | at most 40% of full load | 21.7% (44.7 of 206.2 mW) | `make power-ratio` |
| Static IR drop at full load | lane 0.6%, top 1.0% | lane 0.051% over its supply pins, top 0.735% from the five taps of each rail with 48.5 mW in each lane | sign-off, `ir` |
| Full-load power | | 203.3 mW at the typical corner, lanes included | top sign-off, `power` |
| Flops behind clock gates | at least 90% | lane 99.1%, top 93.2% | `make lane-gating top-gating` |
| Lane utilization | 52% | 53.1% placed, 55.1% final | `make lane-utilization` |
| Top utilization counting lanes | 56% | 56.9% placed, 57.1% final | `make top-utilization` |
| Scan shift through every chain | every bit intact | 4 lane chains, 18 top chains pass | `make lane-scan top-scan` |
| Control outputs after reset, four-state | none unknown | none | `make lane-xprop top-xprop` |
| Memory BIST on all twelve macros | passes | passes on RTL and on both netlists | bench `+test=bist`, `gatesim` |

Figures from the power and flat timing scripts are the project's own checks,
not the sign-off command's; `doc/verification.rst` says what each leaves out.
`signoff/pending` holds no sign-off item. Its one row notes that the locked
cell counts are twice the requirements' figures.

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
layout to GDS, and `make lane-views` the lane's LEF, Liberty for each corner,
netlist, SPEF and SDC; stages are redone only when their inputs' content
changes. `make signoff` rebuilds both levels from a clean checkout, runs the
sign-off command on the lane and then the top, and then the own checks on the
final netlists: scan shift, four-state reset, clock gating, flat timing, clock
insertion, power ratios and utilization. The tools and the step each runs are
listed in `tools/README.rst`.
