source flow/load.tcl
load_step 2_floorplan
set_dont_use $::env(DONT_USE_CELLS)

# regions that guide parts of the design, where the level has them
if {[info exists ::env(REGIONS_TCL)]} {
  source $::env(REGIONS_TCL)
}

set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

# the regions only guide global placement, since legalization keeps every other cell out of them,
# the buffers of later repairs too
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_setup "global placement"

save_step 3_1_global_place
