source flow/load.tcl
load_step 3_place
bound_slews
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(REPAIR_OPTIONS_TCL)]} {
  source $::env(REPAIR_OPTIONS_TCL)
}
set block [ord::get_db_block]
set clock_ports [lmap port [get_ports -quiet [lmap clock [all_clocks] { get_name [get_property $clock sources] }]] {
  get_name $port
}]

# Every port that switches in some mode gets a buffer of its own. buffer_ports leaves out the ports that
# this mode holds by case analysis, and the inputs that nothing reads (the upper bits of apb_pwdata), so
# these get theirs by hand. Without a buffer such an input counts as an open endpoint once its delay
# follows the tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set unbuffered [expr {![llength [$net getITerms]] && [$bterm getIoType] eq "INPUT"}]
  foreach iterm [$net getITerms] {
    set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
    if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} {
      set unbuffered 1
      break
    }
  }
  if {$unbuffered} {
    set name [regsub -all {\W} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name ${name}_port \
      -net_name ${name}_port_net
  }
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)

# lanes and the spine between their rows
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
    lappend lanes $inst
  }
}
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_south [$core yMin]
set spine_north [$core yMax]
foreach inst $lanes {
  set box [$inst getBBox]
  if {[$box yMax] <= $middle} {
    set spine_south [expr {max($spine_south, [$box yMax])}]
  } else {
    set spine_north [expr {min($spine_north, [$box yMin])}]
  }
}
proc microns {point} {
  lmap value $point { ord::dbu_to_microns $value }
}

# The root stands at the spine's centre, straight above the clk pin, so that the port's wire climbs the
# channel, where no rows are, and the four branches mirror each other. The wire is left unbuffered
# because every row beside it lies under a lane's halo.
set clk_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set centre [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {($spine_south + $spine_north) / 2}]]
set root [insert_buffer -net [$clk_net getName] -buffer_cell $::env(CTS_ROOT_BUFFER) -buffer_name clk_root \
  -net_name clk_root_net -location [microns $centre]]
set trunk [list $root]

# a branch on the spine for each pair of lanes, level with their clock pins
set branches {}
foreach side {west east} {
  set pins {}
  set sum 0
  foreach inst $lanes {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    if {($x < [lindex $centre 0]) == ($side eq "west")} {
      lappend pins [$inst getName]/clk
      incr sum $x
    }
  }
  set place [list [expr {$sum / [llength $pins]}] [lindex $centre 1]]
  set branch [insert_buffer -load_pins $pins -buffer_cell $::env(CTS_BRANCH_BUFFER) -buffer_name clk_$side \
    -net_name clk_${side}_net -location [microns $place]]
  dict set branches $side $branch
  lappend trunk $branch
  puts "clk branch $side: [get_name $branch] at [microns $place] for $pins"
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
foreach inst $trunk {
  set_dont_touch [get_name $inst]
}
set_dont_touch [$clk_net getName]

# tree, below the root and the branches
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
  -buf_list $::env(CTS_BUFFERS)

# The tree builder may leave a clock of a few registers with none, which sign-off fails, so a gate or a
# clock port that still drives registers straight gets a buffer here.
set roots [lmap port $clock_ports { [$block findBTerm $port] getNet }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    lappend roots [[$inst findITerm GCLK] getNet]
  }
}
foreach net $roots {
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master getName] ne $::env(CLOCK_GATE_CELL) && [$master isSequential]} {
      incr registers
    }
  }
  if {$registers} {
    set name [$net getName]
    insert_buffer -net $name -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -buffer_name ${name}_leaf \
      -net_name ${name}_leaf_net
    puts "clock net $name: a buffer before $registers registers"
  }
}

# The mean of a hardened block's register clock tree paths, from its model at the slew on its clock pin:
# the midpoint of its earliest and latest sink, moved by the offset that the block's view notes where
# sinks such as macros lead its registers.
proc model_insertion {lib pin slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set offset 0.0
  set note [string first "register_clock_tree_path_offset" $text $start]
  if {$start >= 0 && $note >= 0 && $note < [string first "timing" $text $start]} {
    regexp -start $note {register_clock_tree_path_offset : ([-0-9.]+)} $text -> offset
  }
  set sum 0.0
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$start < 0 || $at < 0 ||
        ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values] ||
        ![regexp [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}] $text -> index]} {
      error "$lib gives no $kind clock tree path at $pin"
    }
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $index $i+1]} {incr i} {}
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    set sum [expr {$sum + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return [expr {$sum / 2 + $offset}]
}

# mean clk arrival at the slow corner, midway between early and late: the lanes' registers behind their
# pins, and the top's own rising-edge registers without clock gates
proc mid_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
proc clk_arrivals {lanes} {
  set lane_lib [lindex $::env(ADDITIONAL_LIBS) 0]
  set lane_sum 0.0
  foreach inst $lanes {
    set pin [get_pins [$inst getName]/clk]
    set lane_sum [expr {$lane_sum + [mid_arrival $pin] + [model_insertion $lane_lib clk [get_property $pin slew_max_rise]]}]
  }
  set register_sum 0.0
  set registers 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {![get_property $inst is_macro] && ![get_property $inst is_clock_gate]} {
      set register_sum [expr {$register_sum + [mid_arrival $pin]}]
      incr registers
    }
  }
  list [expr {$lane_sum / [llength $lanes]}] [expr {$register_sum / $registers}]
}

# The tree builder times the top's registers against the lanes' latest registers. They are brought to
# the lanes' mean instead by buffers ahead of both branches, one pair a round, which add about as much
# delay as the lanes' own trees do at every corner.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set tolerance $::env(CTS_BALANCE_TOLERANCE)
for {set round 0} {$round < 20} {incr round} {
  estimate_parasitics -placement
  lassign [clk_arrivals $lanes] lane_mean register_mean
  puts [format "clk balance, round %d: lanes' registers %.3f ns, top's registers %.3f ns" $round $lane_mean $register_mean]
  if {$register_mean - $lane_mean < $tolerance} {
    break
  }
  dict for {side branch} $branches {
    set place [microns [$branch getLocation]]
    unset_dont_touch [get_name $branch]
    set delay [insert_buffer -load_pins [list [get_name $branch]/A] -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -buffer_name clk_${side}_delay -net_name clk_${side}_delay_net -location $place]
    set_dont_touch [get_name $branch]
    set_dont_touch [get_name $delay]
    dict set branches $side $delay
  }
}
if {$register_mean - $lane_mean >= $tolerance || $lane_mean - $register_mean >= $tolerance} {
  error [format "the top's registers stay %.3f ns from the lanes' mean arrival" [expr {$register_mean - $lane_mean}]]
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)

# A second read of the constraints would oust the pclk delay on scan_en, which has one for each clock,
# so that delay is taken off first and set again with the rest.
unset_input_delay -clock pclk [get_ports scan_en]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_latency -corner slow -include_internal_latency
report_clock_latency -corner fast -include_internal_latency
report_clock_skew -corner slow
report_corners "clock tree"

# repair at both corners
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
report_corners "setup repair"
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_corners "hold repair"
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)

# The lanes' abstracts carry no antenna values that cover the wires inside them, so each lane input and
# each gate that a lane drives gets a diode beside it before routing.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diodes 0
proc diode {net near} {
  set name lane_diode_$::diodes
  incr ::diodes
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  lassign [$near getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set_dont_touch $name
}
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      diode $net $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$sink isInputSignal] && ![$master isBlock] && $master ne $diode_master} {
          diode $net $sink
        }
      }
    }
  }
}
puts "$diodes diodes beside the lanes' pins and the gates that they drive"
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose
global_connect

estimate_parasitics -placement
require_constrained
report_corners "clock tree stage"
report_setup "clock tree stage"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_step 4_1_cts
