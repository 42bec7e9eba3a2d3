# The sign-off configuration that both outlines of xpc_top share: modes, ports, crossings and the rest. Each
# outline's own file includes it with its locked limits and names its layout.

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
# the kit's model with the hooks through which the faults run breaks one macro
model = ["tb/xpc_sram_fault.sv"]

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
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane*.rst_n"]
modes = ["func", "bist"]
reason = "each lane releases rst_n through its own two-flop synchronizer, which the lane's sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "each reset is released through a synchronizer in its own domain, and in every lane for rst_n"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan test, test_mode takes the resets of both domains straight from rst_n and presetn, which the tester holds inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.cfg_req", "u_regfile.tel_req"]
reason = "the configuration and telemetry requests, each taken into clk by a two-flop synchronizer and held until its acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.cfg_ack", "u_crossing.tel_ack"]
reason = "the acknowledges, each taken into pclk by a two-flop synchronizer that presetn leaves alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.apb_reset"]
reason = "the APB side's reset level, taken into clk by a two-flop synchronizer so that the core side clears its command reference"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.core_in_reset", "u_crossing.lane_busy", "u_bist.running", "u_bist.done"]
reason = "core status levels for STATUS, each taken into pclk by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.word_enable", "u_regfile.word_step", "u_regfile.word_leak", "u_regfile.word_avg", "u_regfile.word_freeze", "u_regfile.word_snap_addr", "u_regfile.word_toggle"]
to = ["u_crossing.cfg_enable", "u_crossing.cfg_step", "u_crossing.cfg_leak", "u_crossing.cfg_avg", "u_crossing.cfg_freeze", "u_crossing.cfg_snap_addr", "u_crossing.toggle_held"]
reason = "the transfer word, loaded only while no transfer is pending and copied through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.tel_lane", "u_regfile.tel_word"]
to = ["u_crossing.tel_lane_q", "u_crossing.lane_tel_sel", "u_crossing.lane_tel_req"]
reason = "the telemetry lane and word, held from before the request until its acknowledge is seen, copied and sent to the lanes on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.tel_value"]
to = ["u_regfile.apb_prdata"]
reason = "the telemetry word, held from the acknowledge to the next request and taken into the read data only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail"]
to = ["u_regfile.bist_fail_q"]
reason = "the BIST fail bits, held while BIST done is high and loaded on the rise of the synchronized done"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register holds a bit above ADAPT's freeze bit 16, so the upper write data is not read"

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

# the directed bench of the top: RELEASE, single enables, a change at a disabled sample, read data outside an
# access, a BIST start in a core reset and two writes of one command
[[extra_bench]]
top = "xpc_directed_top_tb"
files = ["tb/xpc_tb_model.sv", "tb/xpc_directed_top_tb.sv"]
plusargs = ["+test=release", "+test=enables", "+test=disabled", "+test=prdata", "+test=bist-reset", "+test=command-twice"]
