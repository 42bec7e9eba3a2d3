source flow/load.tcl

read_verilog $stage_dir/1_synth/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
require_constrained

set db [ord::get_db]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# height from two rows of lanes about the spine, width from the aspect ratio of the die
set lane [$db findMaster $::env(LANE_MASTER)]
if {$lane eq "NULL"} {
  error "no abstract of $::env(LANE_MASTER) is loaded"
}
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set margin_y $::env(CORE_MARGIN)
set margin_x [expr {ceil($margin_y / $site_width) * $site_width}]
set core_height [expr {ceil((2 * ($lane_height + $::env(LANE_EDGE_GAP)) + $::env(SPINE_WIDTH)) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {round(($die_height * $::env(DIE_ASPECT_RATIO) - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

# utilization counts the lanes' outlines, and each flop at its scan twin's size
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
puts [format "lane %.2f x %.2f um, die %.2f x %.2f um, core %.2f x %.2f um" \
  $lane_width $lane_height $die_width $die_height $core_width $core_height]
puts [format "cells %.0f um2, lanes %.0f um2, utilization %.1f%% counting the lanes" \
  $cell_area $lane_area [expr {100.0 * ($cell_area + $lane_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)

save_step 2_1_floorplan
