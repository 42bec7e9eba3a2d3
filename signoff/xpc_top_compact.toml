include = ["signoff/xpc_top_compact.limits.toml", "signoff/xpc_top.common.toml"]
design = "designs/xpc_top_compact.json"

[files]
synth = "build/xpc_top_compact/1_synth/synth.v"
def = "build/xpc_top_compact/7_eco.def"
gds = "build/xpc_top_compact/7_eco.gds"

# the routed compact lane's hand-off views, and its sign-off run, which the check of the levels reads
[[macro]]
name = "xpc_lane"
report = "build/signoff/xpc_lane_compact/report.json"
lef = "build/xpc_lane_compact/7_views/xpc_lane.lef"
gds = "build/xpc_lane_compact/7_eco.gds"
lib = { slow = "build/xpc_lane_compact/7_views/xpc_lane_slow_1p08V_125C.lib", typical = "build/xpc_lane_compact/7_views/xpc_lane_typ_1p20V_25C.lib", fast = "build/xpc_lane_compact/7_views/xpc_lane_fast_1p32V_m40C.lib" }

# the supply taps of each rail on its outermost TopMetal2 straps, three on the north edge and two on the south
[power]
sources.VDD = [["TopMetal2", 554.75, 2174.76], ["TopMetal2", 1663.92, 2174.76], ["TopMetal2", 2773.09, 2174.76], ["TopMetal2", 831.96, 57.96], ["TopMetal2", 2495.88, 57.96]]
sources.VSS = [["TopMetal2", 554.75, 2199.96], ["TopMetal2", 1663.92, 2199.96], ["TopMetal2", 2773.09, 2199.96], ["TopMetal2", 831.96, 32.76], ["TopMetal2", 2495.88, 32.76]]
