set label "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
set worst_count 5

# a check that can't be made fails as a miss does
proc fail {text} {
  puts "FAIL $::label $text"
  error "FAIL $::label $text"
}

set spefs [concat [list $::env(FLAT_DESIGN) $::env(FLAT_SPEF)] $::env(FLAT_BLOCK_SPEFS)]
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) [dict values $spefs]] {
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

# design name and capacitance unit of a parasitics file, from its header
proc spef_header {file} {
  set channel [open $file]
  set design ""
  set unit ""
  while {[gets $channel line] >= 0 && $line ne "*NAME_MAP"} {
    regexp {^\*DESIGN "(.*)"} $line -> design
    regexp {^\*C_UNIT (.*)} $line -> unit
  }
  close $channel
  if {$design eq "" || $unit eq ""} {
    fail "parasitics: no design or capacitance unit in the header of $file"
  }
  return [list $design [string trim $unit]]
}

# Each file must be of the level it is read for, and all of one corner. The sign-off run scales the
# capacitance unit for each corner, so a file of another corner shows there. A file of another level is
# left unread.
set problems {}
set units {}
set matching {}
foreach {instance file} $spefs {
  lassign [spef_header $file] design unit
  if {$instance eq $::env(FLAT_DESIGN)} {
    set level $::env(FLAT_DESIGN)
  } else {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
      lappend problems "no instance $instance"
      continue
    }
    set level [get_property $cell ref_name]
  }
  if {$design ne $level} {
    lappend problems "$file is of $design, given for $instance of $level"
    continue
  }
  dict lappend units $unit $instance
  dict set matching $instance $file
}
set scales [join [lmap {unit instances} $units { format "%s for %s" $unit [join $instances ", "] }] "; "]
puts "parasitics $label: C_UNIT $scales"
if {[dict size $units] > 1} {
  lappend problems "capacitance units differ, $scales"
}

# parasitics, one copy of the block's file for each instance of it
dict for {instance spef} $matching {
  if {$instance eq $::env(FLAT_DESIGN)} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# every driver of a loaded net annotated in full; the port buffers of unread inputs and the outputs of
# unused spare cells, which have no net, load nothing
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
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$loads == 0} {
    continue
  }
  string trim $name
}]
set partial [split [string trim $partial] \n]
if {[llength $missing] || [llength $partial]} {
  puts $annotation
  puts [format "FAIL %s annotation: %d loaded nets without parasitics (%s), %d in part (%s)" $label \
    [llength $missing] [lrange $missing 0 2] [llength $partial] [lrange $partial 0 2]]
}
if {[llength $problems]} {
  puts "FAIL $label parasitics: [join $problems {; }]"
}
if {[llength $problems] || [llength $missing] || [llength $partial]} {
  fail "inputs: parasitics missing or not of this corner and level, listed above"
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

# The outside part of every setup path across a block's edge, against the block's port budget. A block's
# input budget counts from the mean arrival of its own registers' clock, so the outside part of an input
# is the arrival at the block's first cell less that mean. An output's outside part is what is left of the
# period, after the uncertainty, from the same mean to the time at which the block's last cell must have
# switched.
if {[info exists ::env(FLAT_SPINE)]} {
  set clock $::env(FLAT_CLOCK)
  set period [get_property [get_clocks $clock] period]
  set file [open $::env(FLAT_SPINE) w]
  set over 0
  foreach instance [dict keys $::env(FLAT_BLOCK_SPEFS)] {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {![string match $instance/* $name] || [get_property [$pin instance] is_macro]} {
        continue
      }
      lassign [rising_arrival $pin $clock] early late
      lappend times [expr {($early + $late) / 2}]
    }
    if {![llength $times]} {
      fail "spine: no registers in $instance"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $file [format "block %s mean clock arrival %.3f ns over %d registers" $instance $mean [llength $times]]

    foreach pin [get_pins -of_objects [get_cells $instance]] {
      set direction [get_property $pin direction]
      set name [get_full_name $pin]
      if {[string match $instance/$clock $name]} {
        continue
      }
      set paths [find_timing_paths -path_delay max -through $pin]
      if {![llength $paths]} {
        continue
      }
      set path [lindex $paths 0]
      if {[$path is_path_delay] || [$path check_role] ne "setup"} {
        continue
      }
      set points [get_property $path points]
      set inside [lmap point $points { string match $instance/* [get_full_name [get_property $point pin]] }]
      if {$direction eq "input"} {
        set index [lsearch -exact $inside 1]
        set outside [expr {[get_property [lindex $points $index] arrival] - $mean}]
      } else {
        set index [lsearch -exact $inside 0]
        if {$index <= 0} {
          continue
        }
        set last [lindex $points [expr {$index - 1}]]
        set required [expr {[get_property $last arrival] + [get_property $path slack]}]
        set outside [expr {$period - $::env(FLAT_SPINE_UNCERTAINTY) + $mean - $required}]
      }
      set kind $direction
      if {$direction eq "input"} {
        set port [string range $name [string length $instance/] end]
        set kind ""
        foreach {group patterns} [list input $::env(FLAT_SPINE_CONTROL) registered_input $::env(FLAT_SPINE_REGISTERED)] {
          foreach pattern $patterns {
            if {[string match $pattern $port] && $kind eq ""} {
              set kind $group
            }
          }
        }
        if {$kind eq ""} {
          puts $file "FAIL input $name in no budget group"
          incr over
          continue
        }
      }
      set budget [dict get $::env(FLAT_SPINE_BUDGET) $kind]
      set verdict [expr {$outside <= $budget ? "PASS" : "FAIL"}]
      incr over [expr {$verdict eq "FAIL"}]
      puts $file [format "%s %s %s outside %.3f ns, budget %.3f ns, %s -> %s" $verdict $direction $name $outside \
        $budget [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  close $file
  if {$over} {
    fail "spine: $over block pins over their outside budget"
  }
  return
}

# the block instance that holds a pin, or top
proc level_of {name} {
  set first [lindex [split $name /] 0]
  if {[string first / $name] > 0 && [dict exists $::env(FLAT_BLOCK_SPEFS) $first]} {
    return $first
  }
  return top
}

# the instance of a pin's full name, empty for a port
proc instance_of {name} {
  set last [string last / $name]
  if {$last < 0} {
    return ""
  }
  return [string range $name 0 [expr {$last - 1}]]
}

proc cell_of {name} {
  set instance [instance_of $name]
  if {$instance eq ""} {
    return port
  }
  return [get_property [get_cells $instance] ref_name]
}

# One line for a path: the check and its group, where it starts (the arrival at the startpoint holds the
# launch clock and the cell's clock-to-output, or the input budget), the cells after it, the largest single
# step, and the capture clock's arrival.
proc describe {end} {
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  set check [$end check_role]
  if {[$end is_output_delay]} {
    append check " (output budget)"
  } elseif {[$end is_path_delay]} {
    append check " (bound)"
  }

  set points [get_property $end points]
  if {![llength $points]} {
    fail "paths: no points from $start to $stop"
  }
  set names [lmap point $points { get_full_name [get_property $point pin] }]
  set arrivals [lmap point $points { get_property $point arrival }]
  set cells 0
  set largest 0.0
  set step "none"
  for {set index 1} {$index < [llength $points]} {incr index} {
    set from [lindex $names [expr {$index - 1}]]
    set to [lindex $names $index]
    set delay [expr {[lindex $arrivals $index] - [lindex $arrivals [expr {$index - 1}]]}]
    set instance [instance_of $to]
    set through_cell [expr {$instance ne "" && $instance eq [instance_of $from]}]
    incr cells $through_cell
    if {$delay > $largest} {
      set largest $delay
      set step [expr {$through_cell ? "[cell_of $to] $instance" : "wire to $to"}]
    }
  }
  set from_level [level_of $start]
  set to_level [level_of $stop]
  set levels [expr {$from_level eq $to_level ? $from_level : "$from_level to $to_level"}]
  set limit [format "%s, %s, %s, start %s at %.3f ns, %d cells %.3f ns, largest %.3f ns %s, capture clock %.3f ns" \
    $check [$end path_group_name] $levels [cell_of $start] [lindex $arrivals 0] $cells \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $largest $step [expr {[$end target_clk_delay] * 1e9}]]
  return [format "%8.3f  %s -> %s  %s" [get_property $end slack] $start $stop $limit]
}

# setup and hold: totals, the worst paths to distinct endpoints over all groups, then the verdict
set block_pins [get_pins -of_objects [get_cells [dict keys $::env(FLAT_BLOCK_SPEFS)]]]
set report [open $::env(FLAT_REPORT) w]
set verdict {}
set negative 0
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count $worst_count -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "$check: no paths"
  }
  set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
  set worst [lrange $ranked 0 [expr {$worst_count - 1}]]
  set wns [worst_slack -$side]
  set line [format "%s %s %s: wns %.3f ns, tns %.3f ns, worst at %s" [expr {$wns < 0 ? "FAIL" : "PASS"}] $label \
    $check $wns [total_negative_slack -$side] [get_full_name [get_property [lindex $worst 0 1] endpoint]]]
  puts $line
  puts $report $line
  set title "worst $check paths $label: slack (ns), startpoint -> endpoint, what limits the path"
  puts $title
  puts $report $title
  foreach pair $worst {
    set text [describe [lindex $pair 1]]
    puts $text
    puts $report $text
  }

  # the worst path over a lane's edge, which neither level's own timing sees whole
  set edge [find_timing_paths -path_delay $side -through $block_pins]
  if {![llength $edge]} {
    fail "$check: no path over a block's edge"
  }
  set text "worst $check path over a block's edge $label:\n[describe [lindex $edge 0]]"
  puts $text
  puts $report $text
  lappend verdict [format "%s %.3f ns" $check $wns]
  incr negative [expr {$wns < 0}]
}
set line [format "%s %s: %s" [expr {$negative ? "FAIL" : "PASS"}] $label [join $verdict ", "]]
puts $line
puts $report $line
close $report

foreach side {max min} {
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $::env(FLAT_REPORT)
  report_checks -path_delay $side -group_path_count 10 -format end -digits 3 >> $::env(FLAT_REPORT)
}

if {$negative} {
  fail "slack: negative"
}
