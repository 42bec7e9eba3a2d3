source flow/load.tcl
set ::clock_tree_built 1
load_step 4_cts
bound_slews
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(REPAIR_OPTIONS_TCL)]} {
  source $::env(REPAIR_OPTIONS_TCL)
}
unset_dont_use $::env(HOLD_DELAY_CELLS)

# capacity held back on the lower layers, where detailed routing crowds
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $stage_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "global route"

# repair on the routes, then route what changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $stage_dir/5_1_congestion_repair.rpt

# antennas
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $stage_dir/5_1_antennas.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
require_constrained
report_corners "global route stage"
report_setup "global route stage"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_step 5_1_grt
