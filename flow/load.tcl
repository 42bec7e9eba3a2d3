source $::env(FLOW_SETTINGS)
set stage_dir $::env(LEVEL_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# the stages from the clock tree on time the slow and the fast corner together
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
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

  # The extraction rules hold one nominal model, so each corner's parasitics are that model with the
  # capacitance scaled as the sign-off timing scales it.
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::stage_dir/$name.spef
  set file [open $::stage_dir/$name.spef]
  set nominal [read $file]
  close $file
  foreach {corner scale} $::env(WIRE_CAPACITANCE) {
    set file [open $::stage_dir/${name}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $file
  }
  read_spef -corner slow $::stage_dir/${name}_slow.spef
  read_spef -corner fast $::stage_dir/${name}_fast.spef

  require_constrained
  report_clock_latency -corner slow
  report_clock_skew -corner slow
  report_corners $name
  report_setup $name
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
