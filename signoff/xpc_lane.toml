include = ["signoff/xpc_lane.limits.toml", "signoff/xpc_lane.common.toml"]
design = "designs/xpc_lane.json"

[files]
synth = "build/xpc_lane/1_synth/synth.v"
def = "build/xpc_lane/7_eco.def"
gds = "build/xpc_lane/7_eco.gds"
