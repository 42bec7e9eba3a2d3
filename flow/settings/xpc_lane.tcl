# floorplan
# The outline and the pins are frozen since RTL freeze, so that a netlist change moves neither. The
# specification derives the outline from 52% on a square core, and the placed design is held to that.
set ::env(DIE_AREA) {0 0 1094.88 1096.20}
set ::env(CORE_AREA) {7.68 7.56 1087.20 1088.64}
set ::env(CORE_UTILIZATION) 52
set ::env(PLACE_SITE) CoreSite
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set ::env(MAKE_TRACKS) flow/tracks.tcl

# macros
# the halo is the least space to another macro and to the core edge; the channel
# between w_hv and w_vh holds both weight macros' capture and write registers
set ::env(MACRO_PLACE_HALO) {40 40}
set ::env(MACRO_PLACE_CHANNEL) {40 400}
set ::env(MACRO_BLOCKAGE_HALO) 10

# pins
# the table holds every pin's shape, as the rules below first placed them on the frozen outline
set ::env(PIN_TABLE) flow/settings/xpc_lane_pins.txt
set ::env(IO_PLACER_V) Metal4
set ::env(PLACE_PINS_ARGS) {-min_distance 3}
set ::env(IO_SOUTH_PINS) {in_* cfg_* tel_* rst_n clk bist_* test_mode scan_* out_*}

# power grid
set ::env(PDN_TCL) flow/pdn.tcl

# global placement
set ::env(PLACE_DENSITY) 0.55
set ::env(GPL_TIMING_DRIVEN) 1
set ::env(GPL_ROUTABILITY_DRIVEN) 1

# spare cells
# islands spread over the logic by its area, each with what a small change needs; the specification
# derives the kinds and counts
set ::env(SPARE_ISLANDS) 16
set ::env(SPARE_PREFIX) spare
set ::env(SPARE_ISLAND) {sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_inv_2:2 sg13g2_mux2_1:1 sg13g2_a21o_1:1 sg13g2_xor2_1:1 sg13g2_sdfrbp_1:1}
set ::env(SPARE_FREE_TIES) 1
# a channel wider than this share of the core parts two zones of logic
set ::env(SPARE_ZONE_GAP) 0.2
# cells that keep their place and connections besides the spares
set ::env(KEPT_CELLS) {}

# scan
# chains of each clock domain, by their scan_in and scan_out bits
set ::env(DFT_CHAINS) {clk {0 1 2 3}}

# repair
set ::env(TNS_END_PERCENT) 100
set ::env(SETUP_SLACK_MARGIN) 0.0
set ::env(MAX_FANOUT) 8
set ::env(BUFFER_TREE_PORTS) {scan_en test_mode}

# detailed placement
set ::env(DPL_MAX_DISPLACEMENT) {500 100}

# clock tree
# the kit's fanout limit of 8 holds on clock nets too
set ::env(CTS_CLUSTER_SIZE) 8
set ::env(CTS_MAX_SKEW) 0.15
set ::env(CTS_BUFFERS) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# extracted wires at the slow corner come out slower than the estimates
set ::env(CTS_SETUP_MARGIN) 0.2
# The macros' clock-to-output takes 5.6 ns of the period at the slow corner, against several ns to spare
# on their inputs, so their clock pins are built apart and lead the registers that capture the read data.
set ::env(MACRO_CLOCK_PINS) {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set ::env(MACRO_CLOCK_LEAD) 0.3
set ::env(MACRO_CLOCK_BRANCH_BUFFER) sg13g2_buf_8
set ::env(MACRO_CLOCK_BUFFER) sg13g2_buf_4
set ::env(MACRO_CLOCK_DELAY_BUFFER) sg13g2_buf_2
# hold margin at both corners, with delay cells for the SRAMs' inputs
set ::env(HOLD_SLACK_MARGIN) 0.1
set ::env(HOLD_DELAY_CELLS) {sg13g2_dlygate4sd*}
# scan shift gets a repair of its own, since mission mode holds the scan and test nets by case analysis
set ::env(SHIFT_SDC_FILE) constraints/xpc_lane_shift.sdc

# global route
set ::env(GRT_LAYER_ADJUSTMENTS) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ::env(GRT_SETUP_MARGIN) 0.2
set ::env(ANTENNA_DIODE) sg13g2_antennanp
set ::env(ANTENNA_MARGIN) 10

# final
set ::env(FILL_CELLS) {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
# capacitance of each corner's extracted wires against the rules' nominal
set ::env(WIRE_CAPACITANCE) {slow 1.12 typ 1.0 fast 0.88}
# repair on the extracted routes: each round routes the changed nets again and extracts anew
set ::env(ROUTED_REPAIR_ROUNDS) 3
set ::env(ROUTED_HOLD_MARGIN) 0.02
# the hold delay of one spare pair with its wires at the fast corner, by which a metal-only change
# counts the spares that an end needs
set ::env(ECO_HOLD_STAGE_DELAY) 0.05
