set blocks $::env(POWER_BLOCK_SPEFS)
set report $::env(POWER_REPORT)

foreach file [concat $::env(POWER_LEFS) $::env(POWER_LIBS) $::env(POWER_NETLISTS) $::env(POWER_SDC) \
  $::env(POWER_SPEF) [dict values $blocks] $::env(POWER_WIRE_LOADS) $::env(POWER_ACTIVITY)] {
  if {![file readable $file]} {
    error "power: no $file"
  }
}
file delete $report.json $report.annotation $report.parasitics $report.instances $report.inputs

# design, linked through the blocks' own netlists
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
# The blocks stay as hierarchy, so that each instance takes its own copy of the block's parasitics and
# the activity file's instance tree.
if {[dict size $blocks]} {
  link_design -hier $::env(POWER_DESIGN)
} else {
  link_design $::env(POWER_DESIGN)
}

# parasitics, then the mode's drivers and loads
read_spef $::env(POWER_SPEF)
dict for {instance spef} $blocks {
  read_spef -path $instance $spef
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

proc capacitance_unit {spef} {
  set file [open $spef]
  while {[gets $file line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> scale]} {
      close $file
      return $scale
    }
  }
  close $file
  error "power: no *C_UNIT in PF in the header of $spef"
}

# A net that crosses into a block is taken as the lumped capacitance of the top's wire and the block's
# wire behind the pin, because parasitics read for each level reach no driver across the boundary.
# The loads are in the raw units of both levels' parasitics, whose *C_UNIT scales each corner's
# capacitance, so they take that scale here.
set lumped {}
if {$::env(POWER_WIRE_LOADS) ne ""} {
  set scales [lsort -unique -real [lmap spef [concat $::env(POWER_SPEF) [dict values $blocks]] {capacitance_unit $spef}]]
  if {[llength $scales] != 1} {
    error "power: the top's and the blocks' parasitics differ in their capacitance unit ($scales PF)"
  }
  set file [open $::env(POWER_WIRE_LOADS)]
  while {[gets $file line] >= 0} {
    set drivers [lassign $line name capacitance]
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "power: no net $name"
    }
    set_load [expr {$capacitance * [lindex $scales 0]}] $net
    foreach driver $drivers {
      dict set lumped $driver 1
    }
  }
  close $file
}

# every other driver has its parasitics, or drives nothing
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set counts [dict create lumped 0 unloaded 0 unexplained 0 partial 0]
set found [open $report.parasitics w]
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set pin [string trim $line]
  if {$pin eq "" || [string match "  *" $line]} {
    continue
  }
  if {$section eq "partially unannotated"} {
    dict incr counts partial
    puts $found "partial $pin"
    continue
  }
  if {[dict exists $lumped [string map {\\ {}} $pin]]} {
    dict incr counts lumped
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    dict incr counts unloaded
  } else {
    dict incr counts unexplained
    puts $found "unexplained $pin"
  }
}
dict for {key count} $counts {
  puts $found "$key $count"
}
close $found

# activity of the run
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $report.annotation

# the libraries as linked, and the parasitics and activity read, for the check of each corner
set inputs [open $report.inputs w]
foreach lib [get_libs *] {
  puts $inputs "liberty [get_name $lib] [get_property $lib filename]"
}
foreach file [lsort -unique [concat $::env(POWER_SPEF) [dict values $blocks] $::env(POWER_WIRE_LOADS)]] {
  puts $inputs "parasitics $file"
}
puts $inputs "activity $::env(POWER_ACTIVITY)"
close $inputs

report_power -digits 4
report_power -format json -digits 6 > $report.json

# each cell's power, for the tables and the grid analysis
set file [open $report.instances w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  set cell [get_property [get_property $instance liberty_cell] name]
  puts $file [join [concat [get_full_name $instance] $cell [sta::instance_power $instance [sta::cmd_scene]]] \t]
}
close $file
