source flow/load.tcl

read_verilog $stage_dir/1_synth/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
require_constrained

# core from the area of cells and macros, with each flop at its scan twin's size
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set width [expr {ceil(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $site_width) * $site_width}]
set height [expr {ceil($width * $::env(CORE_ASPECT_RATIO) / $row_height) * $row_height}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $width $height]

set margin_y $::env(CORE_MARGIN)
set margin_x [expr {ceil($margin_y / $site_width) * $site_width}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
source $::env(MAKE_TRACKS)

save_step 2_1_floorplan
