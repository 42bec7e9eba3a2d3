# The sign-off configuration that both outlines of xpc_lane share: modes, ports, crossings and the rest. Each
# outline's own file includes it with its locked limits and names its layout.

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# the kit's model with the hooks through which the faults run breaks one macro
model = ["tb/xpc_sram_fault.sv"]

[[mode]]
name = "func"
sdc = ["constraints/xpc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpc_lane_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/xpc_lane_bist.sdc"]

# every lane port is registered next to its pin; of the 6.25 ns period the spine and the top's register take
# 3.6 ns before in_valid and in_chan, which reach the ingress clock gate and the channel enable lookup, and
# 4.8 ns after an output
[[timing.port]]
name = "*"
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 10

# inputs with no logic before their pin register, unlike in_valid and in_chan, leave the spine 4.2 ns
[[timing.port]]
name = "in_h_*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "in_v_*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "in_dwell*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "tel_sel*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "tel_req"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "bist_req"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "bist_en"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "bist_port"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "bist_write"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "bist_read"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "bist_addr*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "bist_data"
input_ns = [0.0, 4.2]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset, released through the lane's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan test, test_mode takes the flops' resets and the clock gates' reset terms straight from rst_n, which the tester holds inactive"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by placement"

# the flow reads the kit's own LEFs, whose via rules differ from the copy in the stock flow's platform
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# the kit's extra rules run at every release, as the main deck does
[decks]
extra_rules = true

# the directed bench of the lane alone, for the cases that the top's bench cannot reach
[[extra_bench]]
top = "xpc_directed_lane_tb"
files = ["tb/xpc_tb_model.sv", "tb/xpc_directed_lane_tb.sv"]
plusargs = ["+test=enables", "+test=disabled", "+test=late", "+test=egress", "+test=collar", "+test=early",
            "+test=sticky"]
