# floorplan
# The outline and the pins are frozen since RTL freeze, so that a netlist change moves neither. The
# specification derives the outline from two rows of lanes about the spine at 1.5:1, and the placed
# design is held to 56%, lanes counted.
set ::env(LANE_MASTER) xpc_lane
set ::env(DIE_AREA) {0 0 3612.00 2407.86}
set ::env(CORE_AREA) {7.68 7.56 3604.32 2400.30}
set ::env(DIE_ASPECT_RATIO) 1.5
set ::env(SPINE_WIDTH) 200
set ::env(LANE_EDGE_GAP) 0
set ::env(CORE_UTILIZATION) 56
set ::env(PLACE_SITE) CoreSite
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set ::env(MAKE_TRACKS) flow/tracks.tcl

# lanes
# each lane's quadrant and orientation, so that every pin edge faces the spine
set ::env(LANE_PLACES) {u_lane0 north west R0 u_lane1 north east R0 u_lane2 south west MX u_lane3 south east MX}
# least and most width of the plain channel between the west and east lanes
set ::env(LANE_CHANNEL) {5 30}
set ::env(MACRO_BLOCKAGE_HALO) 10

# pins
# the table holds every pin's shape, as the rules below first placed them on the frozen outline
set ::env(PIN_TABLE) flow/settings/xpc_top_pins.txt
set ::env(IO_PLACER_H) Metal3
set ::env(IO_PLACER_V) Metal4
set ::env(PLACE_PINS_ARGS) {-min_distance 3}
# each group sits level with its lane
set ::env(IO_WEST_GROUPS) {u_lane0 in0_* u_lane1 in1_* u_lane2 in2_* u_lane3 in3_*}
set ::env(IO_EAST_GROUPS) {u_lane0 out0_* u_lane1 out1_* u_lane2 out2_* u_lane3 out3_*}
set ::env(IO_SOUTH_WEST_PINS) {apb_* pclk presetn rst_n test_mode scan_*}
set ::env(IO_SOUTH_CENTRE_PINS) clk

# power grid
set ::env(PDN_TCL) flow/top_pdn.tcl
set ::env(SUPPLY_PIN_LAYER) TopMetal1
set ::env(SUPPLY_STRAP_PITCH) 50.4
set ::env(SUPPLY_STRAP_OFFSET) 12.6
# Straps of 4 um dropped 1.07% from the five taps of a rail at full load, over the 1.0% that the top may
# take, most of it along the straps themselves.
set ::env(SUPPLY_TOP_STRAP_WIDTH) 8.0
# the taps of each rail on its outermost TopMetal2 straps, by edge and share of the die's width
set ::env(SUPPLY_TAPS) {north {0.1667 0.5 0.8333} south {0.25 0.75}}
set ::env(SUPPLY_TAP_LENGTH) 30

# placement regions
set ::env(REGIONS_TCL) flow/top_regions.tcl
# the register file, crossings and BIST controller at the spine's west end, ingress banks in the rest
# of the west zone, egress banks in the east zone
set ::env(CONTROL_INSTANCES) {u_regfile u_crossing u_bist u_reset_core u_reset_apb}
set ::env(INGRESS_INSTANCES) {u_ingress0 u_ingress1 u_ingress2 u_ingress3}
set ::env(EGRESS_INSTANCES) {u_egress0 u_egress1 u_egress2 u_egress3}
set ::env(REGION_DENSITY) 0.5

# global placement
set ::env(PLACE_DENSITY) 0.55
# Timing-driven placement buffers long nets while the regions still hold, and those buffers join no
# region, so they land in the free band far from their nets. Repair buffers them after the regions go.
set ::env(GPL_TIMING_DRIVEN) 0
set ::env(GPL_ROUTABILITY_DRIVEN) 1

# spare cells
# islands spread over the logic by its area, each with what a small change needs; the specification
# derives the kinds and counts
set ::env(SPARE_ISLANDS) 2
set ::env(SPARE_PREFIX) spare
set ::env(SPARE_ISLAND) {sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_inv_2:2 sg13g2_mux2_1:1 sg13g2_a21o_1:1 sg13g2_xor2_1:1 sg13g2_sdfrbp_1:1}
set ::env(SPARE_FREE_TIES) 1
# a channel wider than this share of the core parts two zones of logic
set ::env(SPARE_ZONE_GAP) 0.2
# cells that keep their place and connections besides the spares
set ::env(KEPT_CELLS) {u_regfile.u_revision.*}

# scan
# chains of each clock domain, by their scan_in and scan_out bits; bits 0 to 15 pass through the lanes
set ::env(DFT_CHAINS) {clk {16 18} pclk {17}}

# repair
set ::env(TNS_END_PERCENT) 100
set ::env(SETUP_SLACK_MARGIN) 0.0
# The sizing after the tree shrank slew buffers on the spine for area, down to a sg13g2_buf_1 that drove
# 0.25 pF at 1.6 ns; on so slow an edge the flow's timer read the path 23 ps better than sign-off. The flow
# keeps every edge within 1.0 ns, which every pin of the placement already meets.
set ::env(MAX_SLEW_NS) 1.0
set ::env(MAX_FANOUT) 8
set ::env(BUFFER_TREE_PORTS) {scan_en test_mode}

# detailed placement
set ::env(DPL_MAX_DISPLACEMENT) {500 100}

# clock tree
# the kit's fanout limit of 8 holds on clock nets too
set ::env(CTS_CLUSTER_SIZE) 8
set ::env(CTS_MAX_SKEW) 0.15
set ::env(CTS_BUFFERS) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# the trunk by hand: the root at the spine's centre, a branch for each pair of lanes, and delay ahead of
# the branches until the top's registers are within the tolerance of the lanes' mean arrival, which
# must exceed half the delay buffer's step of about 0.13 ns
set ::env(CTS_ROOT_BUFFER) sg13g2_buf_16
set ::env(CTS_BRANCH_BUFFER) sg13g2_buf_16
set ::env(CTS_DELAY_BUFFER) sg13g2_buf_2
set ::env(CTS_BALANCE_TOLERANCE) 0.1
set ::env(CTS_SETUP_MARGIN) 0.2
# The port budgets count from the mean arrival over every clk register, the lanes' included, and the top's
# own registers come up to 0.15 ns after it. The lanes' views do not show that, so flat timing read
# hold on the ingress and scan inputs at +0.005 and -0.031 ns with a margin of 0.1.
set ::env(HOLD_SLACK_MARGIN) 0.2
set ::env(HOLD_DELAY_CELLS) {sg13g2_dlygate4sd*}
set ::env(SHIFT_SDC_FILE) constraints/xpc_top_shift.sdc

# global route
# The top's wires are sparse but for the spine's west end, where the ingress and control nets of all four
# lanes enter 200 um of spine, so far less capacity is held back than in the lane. The lane's values left
# 750 tracks over the adjusted capacity there.
set ::env(GRT_LAYER_ADJUSTMENTS) {Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.05}
set ::env(GRT_SETUP_MARGIN) 0.2
set ::env(ANTENNA_DIODE) sg13g2_antennanp
set ::env(ANTENNA_MARGIN) 10

# final
set ::env(FILL_CELLS) {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set ::env(WIRE_CAPACITANCE) {slow 1.12 typ 1.0 fast 0.88}
# repair on the extracted routes: each round routes the changed nets again and extracts anew
set ::env(ROUTED_REPAIR_ROUNDS) 3
set ::env(ROUTED_HOLD_MARGIN) 0.02
# the hold delay of one spare pair with its wires at the fast corner, by which a metal-only change
# counts the spares that an end needs
set ::env(ECO_HOLD_STAGE_DELAY) 0.05
