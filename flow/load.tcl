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

# the flow stops on a timing endpoint that no constraint reaches
proc require_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints]} {
    error "unconstrained endpoints, listed above"
  }
}

proc report_setup {label} {
  puts [format "%s: wns %.3f ns, tns %.3f ns" $label [worst_slack -max] [total_negative_slack -max]]
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
}

# setup and hold at each corner of the session
proc report_corners {label} {
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    puts [format "%s, %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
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
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $corner $::stage_dir/${name}_$corner.spef
  }
}

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick
# when read. A routed stage is loaded with ideal port clocks and gets them again once its wires are
# extracted, and the parasitics are read once more since the constraints change the loads.
proc time_extracted {name} {
  set ::clock_tree_built 1
  # a port with a delay for each of two clocks would lose one to the other's first line
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_corner_parasitics $name
}

# Repair of the kinds given (setup, hold) on the extracted wires, then only the nets whose pins changed
# are routed again, until the stage meets hold and setup no longer gains.
proc repair_routed {name kinds} {
  set block [ord::get_db_block]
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
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
