include = ["signoff/xpc_lane_compact.limits.toml", "signoff/xpc_lane.common.toml"]
design = "designs/xpc_lane_compact.json"

[files]
synth = "build/xpc_lane_compact/1_synth/synth.v"
def = "build/xpc_lane_compact/7_eco.def"
gds = "build/xpc_lane_compact/7_eco.gds"
