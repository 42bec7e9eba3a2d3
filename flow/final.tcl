source flow/load.tcl
set ::clock_tree_built 1
load_step 5_2_route
set_propagated_clock [all_clocks]

# fill, without decap cells, which break Metal1 spacing on this kit
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/6_power_grid_$net.rpt
}
check_antennas -report_file $stage_dir/6_antennas.rpt

finish_step 6_final
