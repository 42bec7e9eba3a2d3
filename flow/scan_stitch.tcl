source flow/load.tcl
load_step 3_1_global_place
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port that a clock net comes from, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_in [$inst findITerm CLK]
    if {$clock_in eq "NULL"} {
      set clock_in [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }] 0]
    }
    set net [$clock_in getNet]
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# the cells that only fed a net that now has no loads, such as the constant behind the old scan outputs
proc drop_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    return
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_unloaded $input
  }
}

# the scan outputs carry data only in test mode, so that mission mode sees constants there
set test_mode [[$block findBTerm test_mode] getNet]
proc test_gate {net near name} {
  lassign $::env(DFT_GATE_CELL) master input_a input_b output
  set gate [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lassign [$near getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm $input_a] connect $net
  [$gate findITerm $input_b] connect $::test_mode
  set out [odb::dbNet_create [ord::get_db_block] ${name}_out]
  [$gate findITerm $output] connect $out
  return $out
}

# a flop that takes a constant, a port or another clock's flop, straight or through buffers and
# inverters, may be a synchronizer's first stage
proc may_be_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 1
    }
    set source [$driver getInst]
    if {[string match *tie* [[$source getMaster] getName]]} {
      return 1
    }
    set clock [$source findITerm CLK]
    if {$clock ne "NULL"} {
      return [expr {[clock_root [$clock getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]}]
    }
    set inputs [lmap iterm [$source getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# scan flops by clock domain, with their places after global placement
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y]
}
if {[lsort [dict keys $flops]] ne [lsort [dict keys $::env(DFT_CHAINS)]]} {
  error "scan flops are clocked from [dict keys $flops], the settings chain [dict keys $::env(DFT_CHAINS)]"
}

# one chain up the western half of its stripe and down the eastern half, from scan_in to scan_out
proc stitch {chain stripe} {
  set block [ord::get_db_block]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]
  set order [lmap entry $order { lindex $entry 0 }]

  # no chain ends on a synchronizer's first stage
  for {set index [expr {[llength $order] - 1}]} {$index >= 0 && [may_be_first_stage [lindex $order $index]]} {incr index -1} {}
  if {$index < 0} {
    error "chain $chain holds only first stages"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  set source [$block findBTerm "scan_in\[$chain\]"]
  set net [$source getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $source connect $net
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [net_of [$inst findITerm Q] "scan_chain${chain}_[$inst getId]"]
  }
  set net [test_gate $net [lindex $order end] scan_out_gate$chain]
  set sink [$block findBTerm "scan_out\[$chain\]"]
  set old [$sink getNet]
  $sink disconnect
  $sink connect $net
  drop_unloaded $old
  puts "scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# each clock's chains in stripes from west to east
dict for {clock chains} $::env(DFT_CHAINS) {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set size [expr {([llength $members] + [llength $chains] - 1) / [llength $chains]}]
  set first 0
  foreach chain $chains {
    stitch $chain [lrange $members $first [expr {$first + $size - 1}]]
    incr first $size
  }
}

require_constrained
save_step 3_2_scan_stitch
