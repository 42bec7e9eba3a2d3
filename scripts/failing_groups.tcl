# The failing setup endpoints of a saved stage at the slow corner, one line each: the mode's constraints,
# the stage, slack, start and end, the number of cells on the path and what they are (by the cell's kind).
# Run as a layout script with LEVEL_DIR, FLOW_SETTINGS and the level's files set, and
#   GROUPS_STEP    the saved stage (4_cts, 3_place)
#   GROUPS_SDC     the mode's constraints
#   GROUPS_REPORT  the file that takes the lines
#   GROUPS_MAX     the most endpoints listed (default 2000)
#   GROUPS_SLACK   the endpoints listed are those at or below this slack (default 0, the failing ones)
source flow/load.tcl
read_db $::stage_dir/$::env(GROUPS_STEP).odb
# after the tree, the port budgets count from the clock's mean arrival
if {$::env(GROUPS_STEP) ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(GROUPS_SDC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(GROUPS_STEP) ne "3_place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set slack_max [expr {[info exists ::env(GROUPS_SLACK)] ? $::env(GROUPS_SLACK) : 0.0}]
set max [expr {[info exists ::env(GROUPS_MAX)] ? $::env(GROUPS_MAX) : 2000}]
set corner_args {}
if {[llength [sta::scenes]] > 1} {
  set corner_args {-corner slow}
}
set paths [find_timing_paths -path_delay max {*}$corner_args -group_path_count $max -endpoint_path_count 1 -slack_max $slack_max]
set out [open $::env(GROUPS_REPORT) w]
puts $out "# slack start end cells kinds"
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set kinds [dict create]
  set cells 0
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} { continue }
    set name [get_full_name $inst]
    if {$name eq $last} { continue }
    set last $name
    incr cells
    regsub {^sg13g2_} [get_property $inst ref_name] {} kind
    regsub {_[0-9]+$} $kind {} kind
    dict incr kinds $kind
  }
  set list {}
  dict for {kind count} $kinds { lappend list $kind:$count }
  puts $out [format "%.3f %s %s %d %s" $slack $start $end $cells [join $list ,]]
}
close $out
puts "[llength $paths] failing endpoints written to $::env(GROUPS_REPORT)"
report_checks -path_delay max {*}$corner_args -fields {slew cap fanout} -digits 3
