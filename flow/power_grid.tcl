source flow/load.tcl

read_def $stage_dir/2_2_macros_pins.def
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
require_constrained

# scan flops go in ahead of the grid, since scan_replace crashes on this kit once the grid is built
source flow/scan_swap.tcl

# macros must be placed inside the core, on the manufacturing grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    error "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set rest [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$rest xMax] && [$rest xMin] < [$box xMax] && [$box yMin] < [$rest yMax] && [$rest yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
}

# rows stop short of the macros, and slivers go
set halo $::env(MACRO_BLOCKAGE_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

source $::env(PDN_TCL)

# every supply pin on its net, and each net one piece that reaches every macro
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $stage_dir/2_3_power_grid_$net.rpt
}

save_step 2_floorplan
