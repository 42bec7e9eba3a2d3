include = "signoff/xpc_top.limits.toml"
design = "designs/xpc_top.json"

[files]
synth = "build/xpc_top/1_synth/synth.v"
def = "build/xpc_top/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/xpc_top_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/xpc_top_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpc_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "xpc_lane"
lef = "build/xpc_top/lane_views/xpc_lane.lef"
lib = { slow = "build/xpc_top/lane_views/xpc_lane_slow_1p08V_125C.lib", typical = "build/xpc_top/lane_views/xpc_lane_typ_1p20V_25C.lib", fast = "build/xpc_top/lane_views/xpc_lane_fast_1p32V_m40C.lib" }

# every port is driven by a buf_4 and loads 10 fF
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# in scan shift the port budgets stay those of mission mode, and the scan ports get a fifth of the period
[[timing.port]]
name = "in*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "out*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.428]
output_ns = [0.0, 1.428]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "each reset is released through a synchronizer in its own domain, and in every lane for rst_n"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by placement"

# the flow reads the kit's own LEFs, whose via rules differ from the copy in the stock flow's platform
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
