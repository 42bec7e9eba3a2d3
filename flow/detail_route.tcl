source flow/load.tcl
set ::clock_tree_built 1
load_step 5_1_grt
set_propagated_clock [all_clocks]

detailed_route -output_drc $stage_dir/5_2_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $stage_dir/5_2_antennas.rpt

save_step 5_2_route
