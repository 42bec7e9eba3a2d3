{
  "top": "xpc_top",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "xpc_tb",
    "files": ["tb/xpc_tb_model.sv", "tb/xpc_tb.sv"],
    "inc": [],
    "data": ["tests/cases/lane_vectors.txt", "tests/cases/lane_vectors_freeze.txt"],
    "seconds": 40,
    "plusargs": ["+test=full", "+test=quarter", "+test=idle", "+test=converge", "+test=powerstep", "+test=disable",
                 "+test=clear", "+test=resets", "+test=hazard", "+test=apb", "+test=bist",
                 "+test=faults"]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpc_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "xpc_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings/xpc_top_compact.tcl", "sdc": ["constraints/xpc_top_func.sdc"]},
  "goal": {"figure": "throughput_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
