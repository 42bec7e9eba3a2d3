# A short path at the top. Its registers are balanced to the lanes' mean clock arrival, so no two of them
# near a spare island miss hold when wired straight together (on the base of release 3.0 the worst such
# pair kept +0.03 ns at the fast corner), and no lane pin lies within 400 um of an island. The case
# therefore makes a change that a metal-only revision can make: the spare flop of an island is taken for a
# new state bit, clocked from a branch of the tree nearer the root than its own leaf, and the register
# nearest it takes its D from the spare's Q. The branch is chosen on the base's own parasitics at the fast
# corner so that the path's hold slack, from the branch's arrival, the spare's clock-to-output and the
# register's hold requirement, comes nearest -0.15 ns between -0.25 and -0.08 ns: a miss that the
# island's spares can mend, whatever the base. The case stops where no branch gives one.
set saved_dir $::stage_dir
set ::stage_dir [file dirname $::env(ECO_BASE)]
time_extracted [file tail $::env(ECO_BASE)]
set ::stage_dir $saved_dir

set block [ord::get_db_block]

# the earliest arrival of either edge at a pin, at the fast corner
proc earliest {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 4 $pin]
  set found {}
  foreach {match time} [regexp -all -inline {\) [rf] (-?[0-9][0-9.]*):} $text] {
    if {$found eq "" || $time < $found} {
      set found $time
    }
  }
  return $found
}

# the hold requirement at a pin at the fast corner, or nothing where no timed path reaches it
proc hold_required {pin} {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack > 1e20} {
    return {}
  }
  with_output_to_variable text [list report_checks -path_delay min -to $pin -scenes fast -digits 4]
  if {[regexp {([-0-9.]+)\s+data required time} $text -> required]} {
    return $required
  }
  return {}
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set best {}
foreach spare [$block getInsts] {
  if {![string match "$::env(SPARE_PREFIX)*" [$spare getName]] || ![[$spare getMaster] isSequential]} {
    continue
  }
  set spare_name [$spare getName]
  set clock_to_q [expr {[earliest [get_pins $spare_name/Q]] - [earliest [get_pins $spare_name/CLK]]}]
  set own_clock [[$spare findITerm CLK] getNet]

  # the register nearest the spare whose D a timed path reaches
  set capture {}
  foreach register [all_registers -edge_triggered -clock clk -cells] {
    set name [get_full_name $register]
    set inst [find_object Inst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match "$::env(SPARE_PREFIX)*" [$inst getName]] ||
        [$inst findITerm D] eq "NULL" || [distance $inst $spare] > 200000} {
      continue
    }
    set required [hold_required [get_pins $name/D]]
    if {$required ne "" && ($capture eq "" || [distance $inst $spare] < [lindex $capture 0])} {
      set capture [list [distance $inst $spare] $inst $name $required]
    }
  }
  if {$capture eq ""} {
    continue
  }
  lassign $capture gap inst name required

  # the tree's branches within 300 um of the spare
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $own_clock} {
      continue
    }
    set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    if {$driver eq "" || [distance [$driver getInst] $spare] > 300000} {
      continue
    }
    set arrival [earliest [get_pins [get_full_name [sta::db_to_sta_pin $driver]]]]
    if {$arrival eq ""} {
      continue
    }
    set slack [expr {$arrival + $clock_to_q - $required}]
    if {$slack > -0.25 && $slack < -0.08 && ($best eq "" || abs($slack + 0.15) < abs([lindex $best 0] + 0.15))} {
      set best [list $slack $spare $net $inst $name $arrival]
    }
  }
}
if {$best eq ""} {
  error "no branch of the tree near a spare flop gives a hold miss of 0.08 to 0.25 ns"
}
lassign $best slack spare net inst name arrival
set q_net [[$spare findITerm Q] getNet]
set q_name [expr {$q_net eq "NULL" ? "[$spare getName]_q" : [$q_net getName]}]
puts [format "short path from %s/Q to %s/D near its island, the spare clocked from %s (%.3f ns), hold slack %.3f ns foreseen at the fast corner" \
  [$spare getName] $name [$net getName] $arrival $slack]
eco_connect [$spare getName] CLK [$net getName]
eco_connect [$spare getName] Q $q_name
eco_connect [$inst getName] D $q_name
