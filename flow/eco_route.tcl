source flow/load.tcl
define_modes
read_db $::env(ECO_BASE).odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(REPAIR_OPTIONS_TCL)]} {
  source $::env(REPAIR_OPTIONS_TCL)
}
unset_dont_use $::env(HOLD_DELAY_CELLS)
set block [ord::get_db_block]

# the base's names: brackets inside a hierarchical name are escaped in the database
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [$block find$kind $candidate]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

set ::touched {}
# spares and ties are dont_touch, which holds their connections too, so an edit lifts it for its moment
proc eco_disconnect {inst pin} {
  set instance [find_object Inst $inst]
  set kept [$instance isDoNotTouch]
  $instance setDoNotTouch 0
  set iterm [$instance findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  $instance setDoNotTouch $kept
  if {$net ne "NULL"} {
    lappend ::touched $net
  }
}

proc eco_connect {inst pin name} {
  set instance [find_object Inst $inst]
  if {$instance eq "NULL"} {
    error "no instance $inst"
  }
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  eco_disconnect $inst $pin
  set kept [$instance isDoNotTouch]
  $instance setDoNotTouch 0
  [$instance findITerm $pin] connect $net
  $instance setDoNotTouch $kept
  lappend ::touched $net
}

# A stage with no edits, as on a new base, leaves the routing and the fill as they are.
if {[file size $::env(ECO_EDITS)] == 0} {
  puts "no edits: 0 nets routed again"
} else {
  # the edits between the routes' incremental start and end, so that only their nets are routed again
  global_route -start_incremental
  source $::env(ECO_EDITS)
  set rerouted 0
  foreach net [lsort -unique $::touched] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental -congestion_report_file $stage_dir/7_eco_congestion.rpt
  puts "$rerouted nets routed again"

  detailed_route -output_drc $stage_dir/7_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

  # every gap keeps the base's fill, so this adds nothing
  filler_placement $::env(FILL_CELLS)
}

# Hold repair on the extracted routes. A metal-only change cannot mend setup, and on a new base the
# final stage has repaired both already, so then nothing changes here.
extract_step 7_eco
time_extracted 7_eco
report_corners "routed"
if {[worst_slack -min] < 0} {
  remove_fillers
  repair_routed 7_eco hold
  filler_placement $::env(FILL_CELLS)
}

global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/7_eco_power_grid_$net.rpt
}
check_antennas -report_file $stage_dir/7_eco_antennas.rpt

finish_step 7_eco
