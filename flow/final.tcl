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

# a net named like an instance stops netlist readers, so such a net takes a suffix
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

save_step 6_final
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/6_final.v
write_sdc $stage_dir/6_final.sdc

# The extraction rules hold one nominal model, so each corner's parasitics are that model with the
# capacitance scaled as the sign-off timing scales it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/6_final.spef
set file [open $stage_dir/6_final.spef]
set nominal [read $file]
close $file
foreach {corner scale} $::env(WIRE_CAPACITANCE) {
  set file [open $stage_dir/6_final_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $file
}
read_spef -corner slow $stage_dir/6_final_slow.spef
read_spef -corner fast $stage_dir/6_final_fast.spef

require_constrained
report_clock_latency -corner slow
report_clock_skew -corner slow
report_corners "final"
report_setup "final"
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
