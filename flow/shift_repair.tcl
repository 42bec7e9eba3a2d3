source flow/load.tcl
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
load_step 4_1_cts
bound_slews
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(REPAIR_OPTIONS_TCL)]} {
  source $::env(REPAIR_OPTIONS_TCL)
}
unset_dont_use $::env(HOLD_DELAY_CELLS)

# scan shift: the chains, the test nets and the reset bypass, which mission mode holds still
estimate_parasitics -placement
report_corners "shift"
repair_design

# Shift has slack to spare at its period, and a repair that recovers area there undoes what mission
# mode's repair sized. No cell here gets smaller and no buffer goes, and setup is repaired only where
# shift misses its margin.
if {[worst_slack -max] < $::env(CTS_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_size_down \
    -skip_buffer_removal
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_size_down

detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose
global_connect

estimate_parasitics -placement
require_constrained
report_corners "shift stage"
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_step 4_cts
