set side $::env(VIEW_SIDE)
set design $::env(VIEW_DESIGN)
set report $::env(VIEW_REPORT)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

if {$side eq "layout"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  read_db $::env(VIEW_DB)
  read_spef $::env(VIEW_SPEF)
} elseif {$side eq "model"} {
  # the model alone in a wrapper with the level's ports
  set source [open $::env(VIEW_NETLIST)]
  set declarations {}
  set names {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations " $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|[a-z0-9_]+\s+\S+\s*\()} $line] && [llength $names]} {
      break
    }
  }
  close $source
  set wrapper $::env(VIEW_WRAPPER)
  set file [open $wrapper w]
  puts $file "module ${design}_model ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file " $design u_model ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_model
} else {
  error "VIEW_SIDE must be layout or model, not $side"
}

# The on-chip variation of the parent's constraints. The model's delay arcs carry none of the layout's,
# and its checks hold them already, which a cell delay derate leaves alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every port gets a zero delay on each clock and no uncertainty, so that a slack reads as the model's arc
# at that port. Paths between the clocks are left out, as in the model.
set clocks {}
foreach {name period} $::env(VIEW_CLOCKS) {
  create_clock -name $name -period $period [get_ports $name]
  lappend clocks $name
}
set_propagated_clock [all_clocks]
foreach from $clocks {
  foreach to $clocks {
    if {$from ne $to} {
      set_false_path -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
set asynchronous [get_ports $::env(VIEW_ASYNC_INPUTS)]
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clocks && $name ni $::env(VIEW_ASYNC_INPUTS)} {
    lappend data_inputs $port
  }
}
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set_input_transition $::env(VIEW_TRANSITION) [all_inputs]
set_load $::env(VIEW_LOAD) [all_outputs]

# one line a port, none where no path is timed
set file [open $report w]
puts $file "side $side $design"
foreach port [concat $data_inputs [all_outputs]] {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $file [format "port %s %s %s %s" [get_full_name $port] [get_property $port direction] \
    [expr {abs($setup) > 1e6 ? "none" : $setup}] [expr {abs($hold) > 1e6 ? "none" : $hold}]]
}

# The earliest and latest clock arrival at a register, the model's counted inside it, are nominal. The
# model's clock tree arcs carry no derate, and the parent's timer reads them as given.
unset_timing_derate
foreach clock $clocks {
  with_output_to_variable text { report_clock_latency -clock $clock -include_internal_latency -digits 4 }
  if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> early late]} {
    error "no latency of $clock in:\n$text"
  }
  puts $file "latency $clock nominal $early $late"
}
close $file
