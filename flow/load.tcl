source $::env(FLOW_SETTINGS)
set stage_dir $::env(LEVEL_DIR)

read_lef $::env(TECH_LEF)
# The platform's wire values for estimates overwrite the cut layers' resistance in the technology, which
# extraction reads too (2 milliohm a via against 20 ohm in the LEF), so the LEF's values are kept for it.
set ::cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set ::cut_resistance [$layer getName] [$layer getResistance]
  }
}
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# the stages from the clock tree on time the slow and the fast corner together, the final stages the
# typical one too
if {[info exists ::env(FAST_LIB_FILES)]} {
  set corner_libs [list slow [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]]
  if {[info exists ::env(TYP_LIB_FILES)]} {
    lappend corner_libs typ [concat $::env(TYP_LIB_FILES) $::env(TYP_ADDITIONAL_LIBS)]
  }
  lappend corner_libs fast [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)]
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

# A level may bound its edges in the flow below the library's limit (MAX_SLEW_NS): repair then buffers or
# sizes up a driver whose edge is slower, and no resize for area makes one. Sign-off keeps the library's
# limit; the bound is the flow's alone, set in each mode after its constraints.
proc bound_slews {} {
  if {[info exists ::env(MAX_SLEW_NS)]} {
    set_max_transition $::env(MAX_SLEW_NS) [current_design]
  }
}

# a saved step: the design, then its constraints and wire values
proc load_step {name} {
  read_db $::stage_dir/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# a step that a Python stage wrote as DEF, which keeps neither dont_touch nor the supply rules
proc load_def_step {name} {
  read_def $::stage_dir/$name.def
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source flow/supplies.tcl
  keep_cells
}

# spare logic, its ties and the level's other kept cells stay as placed; spare flops stay free for the tree
proc keep_cells {} {
  set patterns $::env(KEPT_CELLS)
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set spare [expr {[string match "$::env(SPARE_PREFIX)*" $name] && ![[$inst getMaster] isSequential]}]
    if {$spare || [lsearch -exact [lmap pattern $patterns { string match $pattern $name }] 1] >= 0} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "$kept cells kept"
}

proc save_step {name} {
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
}

# the flow stops on a timing endpoint that no constraint reaches, in any mode
proc require_constrained {} {
  set modes [lsort -unique [lmap {scene entry} $::scene_modes { lindex $entry 0 }]]
  if {![llength $modes]} {
    set modes {{}}
  }
  foreach mode $modes {
    if {$mode ne ""} {
      set_mode $mode
    }
    if {![check_setup -verbose -unconstrained_endpoints]} {
      error "unconstrained endpoints in mode $mode, listed above"
    }
  }
  if {[dict size $::scene_modes]} {
    set_mode [lindex $::env(MODE_SDC_FILES) 0]
  }
}

proc report_setup {label} {
  puts [format "%s: wns %.3f ns, tns %.3f ns" $label [worst_slack -max] [total_negative_slack -max]]
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
}

# Each scene's mode and corner. The stages before the final one time one mode, whose scenes are the corners.
set ::scene_modes {}

# The final stages time every mode of MODE_SDC_FILES at every corner in one session. The first mode takes the
# corners' own scenes, and every other mode gets a scene for each corner, named after both.
proc define_modes {} {
  set first [lindex $::env(MODE_SDC_FILES) 0]
  set_mode $first
  foreach scene [sta::scenes] {
    dict set ::scene_modes [$scene name] [list $first [$scene name]]
  }
  foreach {mode sdc} [lrange $::env(MODE_SDC_FILES) 2 end] {
    set_mode $mode
    dict for {corner libs} $::corner_libs {
      define_scene ${mode}_$corner -mode $mode -liberty $libs
      dict set ::scene_modes ${mode}_$corner [list $mode $corner]
    }
  }
  set_mode $first
  set ::env(SDC_FILE) [lindex $::env(MODE_SDC_FILES) 1]
}

proc scene_names {} {
  lmap scene [sta::scenes] { $scene name }
}

proc scene_corner {scene} {
  if {[dict exists $::scene_modes $scene]} {
    return [lindex [dict get $::scene_modes $scene] 1]
  }
  return $scene
}

proc scene_label {scene} {
  if {[dict exists $::scene_modes $scene]} {
    return [join [dict get $::scene_modes $scene]]
  }
  return $scene
}

# setup and hold at each corner of the session, in each mode
proc report_corners {label} {
  foreach scene [scene_names] {
    puts [format "%s, %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $label [scene_label $scene] \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

proc setup_by_scene {} {
  set slacks {}
  foreach scene [scene_names] {
    dict set slacks $scene [worst_slack -max -scene $scene]
  }
  return $slacks
}

# A repair may trade setup for hold only where setup keeps positive slack: a scene below zero must not have
# lost more than a picosecond against the slacks given.
proc require_setup_kept {before} {
  dict for {scene slack} $before {
    set now [worst_slack -max -scene $scene]
    if {$now < 0 && $now < $slack - 0.001} {
      error [format "setup in %s fell from %.3f to %.3f ns in repair" [scene_label $scene] $slack $now]
    }
  }
}

# the stage fails on a hold miss in any mode, named with its worst end
proc require_hold {} {
  set missed 0
  foreach scene [scene_names] {
    if {[worst_slack -min -scene $scene] < 0} {
      puts [format "hold missed in %s: %.3f ns" [scene_label $scene] [worst_slack -min -scene $scene]]
      report_checks -path_delay min -scenes $scene -slack_max 0 -group_path_count 10 -format end
      incr missed
    }
  }
  if {$missed} {
    error "hold missed in $missed scenes, listed above"
  }
}

# the kit's scan flop for a plain one: sg13g2_dfrbp_1 becomes sg13g2_sdfrbp_1
proc scan_twin {master_name} {
  regsub {^(sg13g2_)(df)} $master_name {\1s\2} twin
  if {$twin eq $master_name} {
    return ""
  }
  return $twin
}

# The extraction rules hold one nominal model, so each corner's parasitics are that model with the
# capacitance scaled as the sign-off timing scales it.
proc extract_step {name} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::stage_dir/$name.spef
  source $::env(SET_RC_TCL)

  set file [open $::stage_dir/$name.spef]
  set nominal [read $file]
  close $file
  foreach {corner scale} $::env(WIRE_CAPACITANCE) {
    set file [open $::stage_dir/${name}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $file
  }
  read_corner_parasitics $name
}

proc read_corner_parasitics {name} {
  foreach scene [scene_names] {
    read_spef -corner $scene $::stage_dir/${name}_[scene_corner $scene].spef
  }
}

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick
# when read. A routed stage is loaded with ideal port clocks and gets them again once its wires are
# extracted, and the parasitics are read once more since the constraints change the loads. With several
# modes, each reads its own constraints again.
proc time_extracted {name} {
  set ::clock_tree_built 1
  if {[dict size $::scene_modes]} {
    set modes $::env(MODE_SDC_FILES)
  } else {
    set modes [list {} $::env(SDC_FILE)]
  }
  foreach {mode sdc} $modes {
    if {$mode ne ""} {
      set_mode $mode
    }
    # a port with a delay for each of two clocks would lose one to the other's first line
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock [all_inputs]
      unset_output_delay -clock $clock [all_outputs]
    }
    read_sdc $sdc
    bound_slews
    set_propagated_clock [all_clocks]
  }
  if {[dict size $::scene_modes]} {
    set_mode [lindex $modes 0]
  }
  read_corner_parasitics $name
}

# Repair of the kinds given (setup, hold) on the extracted wires, then only the nets whose pins changed
# are routed again, until the stage meets hold and setup no longer gains.
proc repair_routed {name kinds} {
  set block [ord::get_db_block]
  set setup_before [setup_by_scene]
  for {set round 1} {$round <= $::env(ROUTED_REPAIR_ROUNDS)} {incr round} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set setup_open [expr {"setup" in $kinds && $setup < 0 && (![info exists last_setup] || $setup > $last_setup + 0.001)}]
    if {$hold >= 0 && !$setup_open} {
      break
    }
    set last_setup $setup
    puts [format "routed repair, round %d: setup wns %.3f ns, hold wns %.3f ns" $round $setup $hold]

    set before [net_pins $block]
    global_route -start_incremental
    if {$setup_open} {
      repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT)
    }
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
    detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
    set rerouted 0
    dict for {net pins} [net_pins $block] {
      if {![dict exists $before $net] || [dict get $before $net] ne $pins} {
        set found [$block findNet $net]
        if {[$found getWire] ne "NULL"} {
          odb::dbWire_destroy [$found getWire]
        }
        incr rerouted
      }
    }
    global_route -end_incremental -congestion_report_file $::stage_dir/${name}_congestion_repair.rpt
    detailed_route -output_drc $::stage_dir/${name}_repair_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    puts "routed repair, round $round: $rerouted nets routed again"
    extract_step $name
  }
  report_corners "$name after routed repair"
  require_setup_kept $setup_before
}

# each signal net's pins with their places
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

# the routed design with its netlist, constraints and each corner's parasitics, then its timing
proc finish_step {name} {
  # a net named like an instance stops netlist readers, so such a net takes a suffix
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
    }
  }

  save_step $name
  write_verilog -remove_cells $::env(FILL_CELLS) $::stage_dir/$name.v
  write_sdc $::stage_dir/$name.sdc

  extract_step $name

  require_constrained
  report_clock_latency -corner slow
  report_clock_skew -corner slow
  report_corners $name
  report_setup $name
  foreach scene [scene_names] {
    if {[scene_corner $scene] eq "fast"} {
      puts "hold, [scene_label $scene]"
      report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  require_hold
}
