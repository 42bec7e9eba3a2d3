set label "$::env(FLAT_MODE) $::env(FLAT_CORNER)"

# a check that can't be made fails as a miss does
proc fail {text} {
  puts "FAIL $::label $text"
  error "FAIL $::label $text"
}

foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $::env(FLAT_SPEF) \
  [dict values $::env(FLAT_BLOCK_SPEFS)]] {
  if {![file readable $file]} {
    fail "files: no $file"
  }
}

# design, linked through the blocks' own netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_DESIGN)

# parasitics, one copy of the block's file for each instance of it
read_spef $::env(FLAT_SPEF)
dict for {instance spef} $::env(FLAT_BLOCK_SPEFS) {
  read_spef -path $instance $spef
}

# every driver of a loaded net annotated in full; the port buffers of unread inputs load nothing
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers.\n(.*)Found \d+ partially unannotated drivers.\n(.*)$} $annotation \
  -> unannotated partial]} {
  fail "annotation: not understood: $annotation"
}
set missing [lmap name [split [string trim $unannotated] \n] {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports $name]
  }
  set net [get_nets -of_objects $driver]
  set loads [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$loads == 0} {
    continue
  }
  string trim $name
}]
set partial [split [string trim $partial] \n]
if {[llength $missing] || [llength $partial]} {
  puts $annotation
  fail [format "annotation: %d loaded nets without parasitics (%s), %d in part (%s)" [llength $missing] \
    [lrange $missing 0 2] [llength $partial] [lrange $partial 0 2]]
}

# The constraints are read once the parasitics are in, so that the port budgets take their reference
# register from the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {![check_setup -verbose -unconstrained_endpoints]} {
  fail "constraints: unconstrained endpoints, listed above"
}

# clock arrival at every register and macro clock pin, early and late
proc rising_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    fail "arrival: no rising $clock arrival at [get_full_name $pin]"
  }
  return "$early $late"
}

if {[info exists ::env(FLAT_ARRIVALS)]} {
  set clock $::env(FLAT_CLOCK)
  if {[llength [all_registers -fall_clock $clock]] || [llength [all_registers -clock $clock -level_sensitive]]} {
    fail "edges: latches or falling-edge registers on $clock, which are not measured"
  }
  set file [open $::env(FLAT_ARRIVALS) w]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    puts $file "sink [get_full_name $pin] [get_property [$pin instance] ref_name] [rising_arrival $pin $clock]"
  }

  # each block's clock input, taken at the cells that its clock pin drives
  foreach instance [dict keys $::env(FLAT_BLOCK_SPEFS)] {
    set pins [get_pins -quiet -of_objects [get_nets $instance/$clock] -filter "direction == input"]
    if {![llength $pins]} {
      fail "arrival: nothing behind $instance/$clock"
    }
    foreach pin $pins {
      puts $file "block $instance [get_full_name $pin] [rising_arrival $pin $clock]"
    }
  }
  close $file
  return
}

# setup and hold, then the worst path of each group
set report [open $::env(FLAT_REPORT) w]
set negative 0
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    fail "$check: no paths"
  }
  set worst [lindex [lsort -real -index 0 [lmap path $paths { list [$path slack] [get_full_name [$path pin]] }]] 0 1]
  set wns [worst_slack -$side]
  set line [format "%s %s %s: wns %.3f ns, tns %.3f ns, worst at %s" [expr {$wns < 0 ? "FAIL" : "PASS"}] $label \
    $check $wns [total_negative_slack -$side] $worst]
  puts $line
  puts $report $line
  incr negative [expr {$wns < 0}]
}
close $report

foreach side {max min} {
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $::env(FLAT_REPORT)
  report_checks -path_delay $side -group_path_count 10 -format end -digits 3 >> $::env(FLAT_REPORT)
}

if {$negative} {
  fail "slack: negative"
}
