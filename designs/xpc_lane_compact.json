{
  "top": "xpc_lane",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 6.25, "target_ns": 6.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "xpc_tb",
    "files": ["rtl/top/*.sv", "tb/xpc_tb_model.sv", "tb/xpc_tb.sv"],
    "instance": "dut.u_lane0",
    "inc": [],
    "data": ["tests/cases/lane_vectors.txt", "tests/cases/lane_vectors_freeze.txt"],
    "seconds": 40,
    "plusargs": ["+test=full", "+test=quarter", "+test=idle", "+test=converge", "+test=powerstep", "+test=disable",
                 "+test=clear", "+test=resets", "+test=hazard", "+test=apb", "+test=bist",
                 "+test=faults"]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpc_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings/xpc_lane_compact.tcl", "sdc": ["constraints/xpc_lane_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
