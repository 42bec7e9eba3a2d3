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

![Placed lane: w_hv at the north edge, the weight channel, w_vh and the power macro back to back, the south area and the east column](doc/figures/xpc_lane_placed.png)

## Status

The design is **not signed off**. Both levels are placed at full size on
their floorplans; the lane's back end (clock tree, routing, GDS) is in
progress and no whole sign-off run has passed. Figures below come from commit
`b6af26a` and the runs named in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per polarization | at least 560 MS/s | 560.2 MS/s | bench `+test=full` on RTL |
| Lane cells, first synthesis | about 19,000 | 19,984 (WEIGHT_BITS 12) | `make lane-synth` |
| Top cells, first synthesis | about 11,000 | 1,973 | `make top-synth` |
| State loop W - R | at most 12 cycles | 9 (RTL assertion, bench `+test=hazard`) | bench |
| Lane placed setup, slow corner, OCV, 0.2 ns uncertainty | WNS at least -0.36 ns | +0.387 ns, TNS 0 | `make lane-place` |
| Top placed setup, on the lane's views | WNS at least -0.36 ns | +0.619 ns, TNS 0 | `make top-place` |
| Lane utilization | 52% | 53% | `make lane-check` |
| Top utilization counting lanes | 56% | 57% | `make top-check` |
| Flops behind clock gates | at least 90% | lane 2,275 of 2,277 and top 1,033 of 1,109 registers at synthesis | synthesis reports |
| Clock insertion and skew | 5.1 ns, 0.7 ns | not measured yet | |
| Idle power, quarter-load power | 15%, 40% of full load | not measured yet | |
| Static IR drop | 2% at 1.25 times full load | not measured yet | |
| Memory BIST on all twelve macros | passes on the final netlist | passes on RTL (bench `+test=bist`) | bench |

Open items stand in `signoff/pending` and `tb/pending` with their figures.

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

It runs the model's tests, `signoff run --only lock,design,bench,mutants` at
both levels, the lane's flow through placement with the proof of the placed
netlist against the RTL, the floorplan checks (including a bad case that must
fail) and `signoff run --early` on both placed levels. `make lane-place` and
`make top-place` build each level's layout; stages are redone only when their
inputs' content changes.
