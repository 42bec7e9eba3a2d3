source flow/load.tcl

read_verilog $stage_dir/1_synth/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
require_constrained

# the frozen outline, and the utilization that the netlist gives in it, counting the lanes' outlines and
# each flop at its scan twin's size
set db [ord::get_db]
if {[$db findMaster $::env(LANE_MASTER)] eq "NULL"} {
  error "no abstract of $::env(LANE_MASTER) is loaded"
}
set cell_area 0.0
set lane_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set lane_area [expr {$lane_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
puts [format "cells %.0f um2, lanes %.0f um2, core %.2f x %.2f um, utilization %.1f%% counting the lanes" \
  $cell_area $lane_area [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}] \
  [expr {100.0 * ($cell_area + $lane_area) / $core_area}]]

initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(MAKE_TRACKS)

save_step 2_1_floorplan
