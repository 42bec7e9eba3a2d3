include = ["signoff/xpc_top.limits.toml", "signoff/xpc_top.common.toml"]
design = "designs/xpc_top.json"

[files]
synth = "build/xpc_top/1_synth/synth.v"
def = "build/xpc_top/7_eco.def"
gds = "build/xpc_top/7_eco.gds"

# the routed lane's hand-off views
[[macro]]
name = "xpc_lane"
lef = "build/xpc_lane/7_views/xpc_lane.lef"
gds = "build/xpc_lane/7_eco.gds"
lib = { slow = "build/xpc_lane/7_views/xpc_lane_slow_1p08V_125C.lib", typical = "build/xpc_lane/7_views/xpc_lane_typ_1p20V_25C.lib", fast = "build/xpc_lane/7_views/xpc_lane_fast_1p32V_m40C.lib" }

# the supply taps of each rail on its outermost TopMetal2 straps, three on the north edge and two on the south
[power]
sources.VDD = [["TopMetal2", 602.12, 2376.36], ["TopMetal2", 1806.0, 2376.36], ["TopMetal2", 3009.88, 2376.36], ["TopMetal2", 903.0, 57.96], ["TopMetal2", 2709.0, 57.96]]
sources.VSS = [["TopMetal2", 602.12, 2351.16], ["TopMetal2", 1806.0, 2351.16], ["TopMetal2", 3009.88, 2351.16], ["TopMetal2", 903.0, 32.76], ["TopMetal2", 2709.0, 32.76]]
