source flow/load.tcl
define_modes
load_step 5_2_route
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(REPAIR_OPTIONS_TCL)]} {
  source $::env(REPAIR_OPTIONS_TCL)
}
unset_dont_use $::env(HOLD_DELAY_CELLS)

# repair on the extracted routes, in every mode
extract_step 6_final
time_extracted 6_final
report_corners "routed"
repair_routed 6_final {setup hold}

# fill, without decap cells, which break Metal1 spacing on this kit
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/6_power_grid_$net.rpt
}
check_antennas -report_file $stage_dir/6_antennas.rpt

finish_step 6_final
