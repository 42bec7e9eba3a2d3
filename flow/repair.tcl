source flow/load.tcl
load_def_step 3_2_spare_cells
bound_slews
set_dont_use $::env(DONT_USE_CELLS)

# repair leaves the nets of ports under case analysis alone, so any still over the fanout limit gets a tree here
source flow/buffer_tree.tcl
foreach port [get_ports -quiet $::env(BUFFER_TREE_PORTS)] {
  set name [get_name $port]
  if {[llength [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]] > $::env(MAX_FANOUT)} {
    buffer_tree $name $::env(MAX_FANOUT) $::env(PORT_BUFFER_CELL)
  }
}

estimate_parasitics -placement
repair_tie_fanout -separation 0 [join $::env(TIEHI_CELL_AND_PORT) /]
repair_tie_fanout -separation 0 [join $::env(TIELO_CELL_AND_PORT) /]
repair_design

# legal places first, since global placement leaves some cells over the macros
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
estimate_parasitics -placement
report_setup "design repair"

repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
report_setup "timing repair"

save_step 3_3_repair
