# floorplan
set ::env(CORE_UTILIZATION) 52
set ::env(CORE_ASPECT_RATIO) 1
set ::env(CORE_MARGIN) 7.56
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
set ::env(IO_PLACER_V) Metal4
set ::env(PLACE_PINS_ARGS) {-min_distance 3}
set ::env(IO_SOUTH_PINS) {in_* cfg_* tel_* rst_n clk bist_* test_mode scan_* out_*}

# power grid
set ::env(PDN_TCL) flow/pdn.tcl

# global placement
set ::env(PLACE_DENSITY) 0.55
set ::env(GPL_TIMING_DRIVEN) 1
set ::env(GPL_ROUTABILITY_DRIVEN) 1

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
