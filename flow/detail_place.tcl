source flow/load.tcl
load_step 3_3_repair

detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

# the grid now reaches every placed cell
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/3_4_power_grid_$net.rpt
}

estimate_parasitics -placement
require_constrained
report_setup "detailed placement"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_step 3_place
write_verilog $stage_dir/3_place.v
