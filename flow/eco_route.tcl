source flow/load.tcl
define_modes
read_db $::env(ECO_BASE).odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
set ::eco_route_args {}
if {[info exists ::env(ECO_ROUTE_OPTIONS_TCL)]} {
  source $::env(ECO_ROUTE_OPTIONS_TCL)
}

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

# every cell of the base with its master, place, orientation and status
proc base_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

# The router's antenna repair puts diodes on new wires and moves fill aside, which a metal-only change may
# not do. Cells that the base lacks go, and the base's cells are put back as they were.
proc restore_cells {cells} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      puts "restored base: [$inst getName] ([[$inst getMaster] getName]) taken out"
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set restored 0
  dict for {name entry} $cells {
    lassign $entry master x y orient status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] eq [list $master $x $y $orient]} {
      continue
    }
    $inst setLocation $x $y
    $inst setOrient $orient
    $inst setPlacementStatus $status
    puts "restored base: $name ($master) put back"
    incr restored
  }
  return [expr {$removed + $restored}]
}

# The touched nets lose their wires and are routed again. A net left with no pin goes, and one left with
# its driver alone keeps neither wire nor guides, which the antenna check would take for an open route.
proc route_touched {} {
  set cells [base_cells]
  global_route -start_incremental
  set rerouted 0
  foreach net [lsort -unique $::touched] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins == 0} {
      odb::dbNet_destroy $net
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$pins == 1} {
      $net clearGuides
      continue
    }
    incr rerouted
  }
  global_route -end_incremental -congestion_report_file $::stage_dir/7_eco_congestion.rpt
  restore_cells $cells
  detailed_route -output_drc $::stage_dir/7_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}$::eco_route_args
  if {[restore_cells $cells]} {
    error "the router changed the base's cells after detailed routing, listed above"
  }
  global_connect
  set ::touched {}
  return $rerouted
}

# A stage with no edits, as on a new base, leaves the routing and the fill as they are. The edits only
# connect cells that the base has placed, so every gap keeps the base's fill.
if {[file size $::env(ECO_EDITS)] == 0} {
  puts "no edits: 0 nets routed again"
} else {
  source $::env(ECO_EDITS)
  puts "[route_touched] nets routed again"
}

# Spare logic wired as a delay: an inverting cell takes the signal on every input, and a pair makes a
# buffer. The AND-OR, the mux and the XOR pass their first inputs while the others stay tied low.
set ::inverting {sg13g2_inv_2 {A Y} sg13g2_nand2_1 {{A B} Y} sg13g2_nor2_1 {{A B} Y}}
set ::passing {sg13g2_a21o_1 {{A1 A2} X} sg13g2_mux2_1 {A0 X} sg13g2_xor2_1 {A X}}
set ::tie_cells [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $::tie_cells} {
      return 1
    }
  }
  return 0
}

# free spare logic by island: every input tied, and the output driving nothing
proc free_spares {} {
  set islands {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match "$::env(SPARE_PREFIX)*" $name]} {
      continue
    }
    if {![dict exists $::inverting $master] && ![dict exists $::passing $master]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal] && ![tied $iterm]} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set free 0
      }
    }
    if {$free} {
      dict lappend islands [lindex [split $name _] 0] $inst
    }
  }
  return $islands
}

# {instance inputs output} of a spare wired as a delay stage
proc delay_stage {inst} {
  set master [[$inst getMaster] getName]
  foreach kinds [list $::inverting $::passing] {
    if {[dict exists $kinds $master]} {
      return [list $inst {*}[dict get $kinds $master]]
    }
  }
}

# the delay that an island's free spares give: an inverter pair first, then a passing gate, then any
# two inverting cells
proc island_delay {spares} {
  set by_master {}
  foreach inst $spares {
    dict lappend by_master [[$inst getMaster] getName] $inst
  }
  set inverters {}
  foreach master [dict keys $::inverting] {
    if {[dict exists $by_master $master]} {
      lappend inverters {*}[dict get $by_master $master]
    }
  }
  set passing {}
  foreach master [dict keys $::passing] {
    if {[dict exists $by_master $master]} {
      lappend passing {*}[dict get $by_master $master]
    }
  }
  if {[dict exists $by_master sg13g2_inv_2] && [llength [dict get $by_master sg13g2_inv_2]] >= 2} {
    set chosen [lrange [dict get $by_master sg13g2_inv_2] 0 1]
  } elseif {[llength $passing]} {
    set chosen [lrange $passing 0 0]
  } elseif {[llength $inverters] >= 2} {
    set chosen [lrange $inverters 0 1]
  } else {
    return {}
  }
  lmap inst $chosen { delay_stage $inst }
}

proc island_place {spares} {
  set x 0
  set y 0
  foreach inst $spares {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {$x / [llength $spares]}] [expr {$y / [llength $spares]}]
}

# the hold ends that miss in any scene, each once with its worst slack and scene
proc hold_misses {} {
  set misses {}
  foreach scene [scene_names] {
    foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
      -scenes $scene] {
      set pin [get_full_name [$end pin]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $misses $pin] || $slack < [lindex [dict get $misses $pin] 0]} {
        dict set misses $pin [list $slack $scene [$end pin]]
      }
    }
  }
  return $misses
}

# the nearest island's delay to the place {x y}, taken from the free spares; an island whose spares are
# all taken has no place and is passed over
proc take_delay {islands_name x y} {
  upvar $islands_name islands
  set ranked [lsort -integer -index 0 [lmap {island spares} $islands {
    if {![llength $spares]} {
      continue
    }
    lassign [island_place $spares] ix iy
    list [expr {abs($ix - $x) + abs($iy - $y)}] $island
  }]]
  foreach entry $ranked {
    set island [lindex $entry 1]
    set stages [island_delay [dict get $islands $island]]
    if {[llength $stages]} {
      set used [lmap stage $stages { lindex $stage 0 }]
      dict set islands $island [lmap inst [dict get $islands $island] {
        if {$inst in $used} {
          continue
        }
        set inst
      }]
      return $stages
    }
  }
  return {}
}

# The hold repair of a metal-only change: delays built from the nearest islands' free spares go ahead of
# each end that misses, one for each ECO_HOLD_STAGE_DELAY of the miss, only the touched nets are routed
# again, and the design is extracted and timed anew, until every mode meets hold. No cell is added, moved
# or resized, so an end that the spares cannot mend stops the stage.
set ::hold_spares {}
set ::hold_ends {}
proc repair_hold_with_spares {name} {
  set limit [expr {[info exists ::env(ECO_HOLD_SPARES)] ? $::env(ECO_HOLD_SPARES) : -1}]
  set setup_before [setup_by_scene]
  for {set round 1} {$round <= $::env(ROUTED_REPAIR_ROUNDS)} {incr round} {
    set misses [hold_misses]
    if {![dict size $misses]} {
      break
    }
    puts "spare hold repair, round $round: [dict size $misses] ends miss hold"
    set islands [free_spares]
    dict for {pin entry} $misses {
      lassign $entry slack scene sta_pin
      set iterm [sta::sta_to_db_pin $sta_pin]
      if {$iterm eq "" || $iterm eq "NULL"} {
        error [format "hold miss at port %s (%.3f ns in %s): spares go ahead of cell pins only" $pin $slack [scene_label $scene]]
      }
      set net [$iterm getNet]
      set where [format "%s (net %s, %.3f ns in %s)" $pin [$net getName] $slack [scene_label $scene]]
      lassign [[$iterm getInst] getLocation] x y
      set delays [expr {max(1, int(ceil(-$slack / $::env(ECO_HOLD_STAGE_DELAY))))}]
      set stages {}
      for {set count 0} {$count < $delays} {incr count} {
        set taken [take_delay islands $x $y]
        if {![llength $taken] || ($limit >= 0 && [llength $::hold_spares] + [llength $stages] + [llength $taken] > $limit)} {
          error "hold miss at $where: no free spare is left to delay it, and a metal-only change adds no cell"
        }
        lappend stages {*}$taken
      }

      # the stages in a row from the end's net, then the end on the last stage's output
      set index [llength $::hold_ends]
      set signal [$net getName]
      foreach stage $stages {
        lassign $stage inst inputs output
        foreach input $inputs {
          eco_connect [$inst getName] $input $signal
        }
        set signal eco_hold_${index}_[llength $::hold_spares]
        eco_connect [$inst getName] $output $signal
        lappend ::hold_spares [$inst getName]
      }
      eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $signal
      set names [lmap stage $stages { [lindex $stage 0] getName }]
      lappend ::hold_ends [list $pin [$net getName] $slack [scene_label $scene] $names]
      puts "  $where: [join $names {, }] ahead"
    }
    puts "spare hold repair, round $round: [route_touched] nets routed again"
    extract_step $name
  }
  set misses [hold_misses]
  dict for {pin entry} $misses {
    lassign $entry slack scene sta_pin
    puts [format "hold miss at %s (net %s, %.3f ns in %s) after %d rounds" $pin \
      [[[sta::sta_to_db_pin $sta_pin] getNet] getName] $slack [scene_label $scene] $::env(ROUTED_REPAIR_ROUNDS)]
  }
  if {[dict size $misses]} {
    error "the spares leave [dict size $misses] hold ends missing, listed above"
  }
  report_corners "$name after spare hold repair"
  require_setup_kept $setup_before
}

# hold on the extracted routes; setup is the base's and a metal-only change cannot mend it
extract_step 7_eco
time_extracted 7_eco
report_corners "routed"
if {[worst_slack -min] < 0} {
  repair_hold_with_spares 7_eco
}

# the spares that the hold repair took, for the change's record: each end with its net, slack and
# scene, then the spares ahead of it and their cells, parted by tabs
set file [open $stage_dir/7_eco_hold.txt w]
foreach end $::hold_ends {
  lassign $end pin net slack scene spares
  set cells [lmap spare $spares { [[[ord::get_db_block] findInst $spare] getMaster] getName }]
  puts $file [join [list $pin $net [format %.4f $slack] $scene [join $spares] [join $cells]] \t]
}
close $file
puts "[llength $::hold_spares] spares taken for hold at [llength $::hold_ends] ends"

global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/7_eco_power_grid_$net.rpt
}
check_antennas -report_file $stage_dir/7_eco_antennas.rpt

finish_step 7_eco
