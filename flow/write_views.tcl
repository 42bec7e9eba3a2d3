# each view comes from a session with its own corner alone
unset -nocomplain ::env(FAST_LIB_FILES)
source flow/load.tcl
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)

# A mode's constraints are read on the routed tree with its wires, so that the port budgets resolve to the
# register that signed them off, and are written out whole. The file then sources neither the common
# constraints nor the helper.
if {[info exists ::env(VIEW_MODE)]} {
  set ::clock_tree_built 1
  read_db $stage_dir/$::env(VIEW_STEP).odb
  source $::env(SET_RC_TCL)
  read_spef $::env(VIEW_SPEF)
  read_sdc [file dirname $::env(SDC_FILE)]/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc $view_dir/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
  return
}

# The block's constraints go without their driving cells, which the timing model would count into every
# arc, and without case analysis, so that one view serves every mode of a parent that holds the test
# controls itself. Exceptions with -to or -through go too: the model leaves them out and stops the run
# to say so, and at the top they are only the bounds between clk and pclk, which change no arc at a
# port. Each session keeps its copy apart, since corners run side by side.
set sdc_dir $view_dir/${view}_sdc
file mkdir $sdc_dir
foreach path [glob [file dirname $::env(SDC_FILE)]/$::env(DESIGN_NAME)*.sdc] {
  set source [open $path]
  set copy [open $sdc_dir/[file tail $path] w]
  foreach line [split [read -nonewline $source] \n] {
    if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
      continue
    }
    if {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\M.*\s-(to|through)\M} $line]} {
      continue
    }
    puts $copy $line
  }
  close $source
  close $copy
}
set ::env(SDC_FILE) $sdc_dir/[file tail $::env(SDC_FILE)]

# a routed step brings its built tree and the corner's extracted wires
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
  load_step $::env(VIEW_STEP)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  load_step 3_place
}

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
  return
}

if {![info exists ::env(VIEW_SPEF)]} {
  estimate_parasitics -placement
}

# The model's delay arcs and clock tree paths come out nominal, while its checks hold the constraints'
# derates. A parent's own cell delay derate then counts the block's variation once.
set lib $view_dir/$::env(DESIGN_NAME)_$view.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$view $lib

# The model turns the bound on an asynchronous reset into a setup check, which a parent can only meet
# from a clocked source. Such an input is written back with recovery and removal checks instead.
set file [open $lib]
set text [read $file]
close $file
foreach pin $::env(VIEW_ASYNC_INPUTS) {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$lib has no pin $pin"
  }
  set depth 0
  for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    switch -- [string index $text $end] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} break }
    }
  }
  set body [string map {"timing_type : setup_" "timing_type : recovery_" "timing_type : hold_" "timing_type : removal_"} \
    [string range $text $start $end]]
  set text [string replace $text $start $end $body]
}
# The model's clock tree paths run to the earliest and the latest sink, and the macros' clock pins lead
# the registers on purpose, so the midpoint of the two is no register mean. Each clock pin's group
# notes how far the registers' mean lies from that midpoint, for a parent that balances to it.
foreach clock [all_clocks] {
  set sum 0.0
  set registers 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_clock_gate]} {
      continue
    }
    with_output_to_variable arrival [list report_arrival -digits 6 $pin]
    if {[regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr registers
    }
  }
  foreach port [get_ports -quiet [get_property $clock sources]] {
    set name [get_name $port]
    set start [string first "pin(\"$name\")" $text]
    set paths {}
    foreach kind {min max} {
      set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
      if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([-0-9.e]+),} $text -> first]} {
        error "$lib gives no $kind clock tree path at $name"
      }
      lappend paths $first
    }
    set offset [expr {$sum / $registers - ([lindex $paths 0] + [lindex $paths 1]) / 2}]
    set at [expr {[string first "\{" $text $start] + 1}]
    set note [format "\n      /* register_clock_tree_path_offset : %.6f */" $offset]
    set text [string range $text 0 [expr {$at - 1}]]$note[string range $text $at end]
  }
}

set file [open $lib w]
puts -nonewline $file $text
close $file
