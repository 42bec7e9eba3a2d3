set report $::env(POWER_REPORT)

foreach file [concat $::env(POWER_LEFS) $::env(POWER_LIBS) $::env(POWER_DEF) $::env(POWER_SDC) $::env(SET_RC_TCL) \
  $::env(POWER_ACTIVITY)] {
  if {![file readable $file]} {
    error "stage power: no $file"
  }
}
if {$::env(POWER_CLOCK) ni {ideal propagated}} {
  error "stage power: clock $::env(POWER_CLOCK), neither ideal nor propagated"
}
file delete $report.json $report.annotation $report.inputs

# the stage as placed, from the DEF saved beside its database
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)

# A placed stage has no tree yet, so its clock stays ideal and the tree's buffers and wires are missing
# from the figure.
read_sdc $::env(POWER_SDC)
if {$::env(POWER_CLOCK) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# wires estimated from placement, with the flow's values
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# activity of the run
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $report.annotation

set inputs [open $report.inputs w]
foreach lib [get_libs *] {
  puts $inputs "liberty [get_name $lib] [get_property $lib filename]"
}
puts $inputs "layout $::env(POWER_DEF)"
puts $inputs "clock $::env(POWER_CLOCK)"
puts $inputs "activity $::env(POWER_ACTIVITY)"
close $inputs

report_power -digits 4
report_power -format json -digits 6 > $report.json
