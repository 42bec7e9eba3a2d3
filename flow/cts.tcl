source flow/load.tcl
load_step 3_place
bound_slews
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(REPAIR_OPTIONS_TCL)]} {
  source $::env(REPAIR_OPTIONS_TCL)
}
set block [ord::get_db_block]
set clock_ports [get_name [get_ports -quiet [lmap clock [all_clocks] { get_name [get_property $clock sources] }]]]

# Every port that switches in some mode gets a buffer of its own. buffer_ports leaves out the ports that
# this mode holds by case analysis, so these get theirs by hand.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
    if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} {
      set name [regsub -all {\W} [$bterm getName] _]
      insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name ${name}_port \
        -net_name ${name}_port_net
      break
    }
  }
}

# Each port's buffer goes to its pin, so that the pin sees one cell and a short wire: a buffer left at its
# driver puts the block's inner wire on the pin, which the top then drives or loads as a long net.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer] || [$inst isFixed]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)

# The macros' clock pins stay out of the tree build and get a branch of their own after it.
set macro_clock_pins {}
if {[info exists ::env(MACRO_CLOCK_LEAD)]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin $::env(MACRO_CLOCK_PINS) {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict lappend macro_clock_pins [$inst getName] [list $pin [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
}

# tree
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
    if {[$iterm isInputSignal] && [$master getName] ne $::env(CLOCK_GATE_CELL) && ([$master isSequential] || [$master isBlock])} {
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

# Each macro gets a buffer of its own from the net that fed its clock pins, and delay buffers ahead of
# it until the pins lead the registers that its read data reaches by the set amount.
proc mid_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [mid_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}
if {[dict size $macro_clock_pins]} {
  set heads {}
  set macro_buffers {}
  dict for {name pins} $macro_clock_pins {
    set inst [$block findInst $name]
    set loads {}
    set x 0
    set y 0
    foreach entry $pins {
      lassign $entry pin net
      set iterm [$inst findITerm $pin]
      $iterm connect [$block findNet $net]
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      lappend loads $name/$pin
    }
    set place [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
    set prefix [regsub -all {\W} $name _]_clk
    set buffer [insert_buffer -load_pins $loads -buffer_cell $::env(MACRO_CLOCK_BUFFER) -buffer_name $prefix \
      -net_name ${prefix}_net -location $place]
    dict set heads $name [list $buffer $loads $place]
    lappend macro_buffers [get_name $buffer]
  }

  # The gate that fed the macros is weak, so their branch starts with a buffer beside it.
  set root_net [$block findNet [lindex [dict values $macro_clock_pins] 0 0 1]]
  set root_driver [[lindex [lmap iterm [$root_net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getInst]
  set branch [insert_buffer -load_pins [lmap head [dict values $heads] { string cat [get_name [lindex $head 0]] /A }] \
    -buffer_cell $::env(MACRO_CLOCK_BRANCH_BUFFER) -buffer_name macro_clk_branch -net_name macro_clk_branch_net \
    -location [lmap value [$root_driver getLocation] { ord::dbu_to_microns $value }]]
  lappend macro_buffers [get_name $branch]

  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set capture_pins {}
  foreach name [dict keys $macro_clock_pins] {
    foreach end [get_fanout -from [get_pins $name/*DOUT*] -endpoints_only] {
      set cell [get_cells -of_objects $end]
      if {[get_property $cell is_sequential]} {
        lappend capture_pins {*}[get_pins -of_objects $cell -filter "is_register_clock"]
      }
    }
  }
  set capture_pins [lsort -unique $capture_pins]
  set target [expr {[mean_arrival $capture_pins] - $::env(MACRO_CLOCK_LEAD)}]

  dict for {name head} $heads {
    lassign $head buffer loads place
    set arrival [mean_arrival [get_pins $loads]]
    set step 0
    for {set round 0} {$round < 20 && $target - $arrival > $step / 2} {incr round} {
      set prefix [regsub -all {\W} $name _]_clk_delay
      set buffer [insert_buffer -load_pins [list [get_name $buffer]/A] -buffer_cell $::env(MACRO_CLOCK_DELAY_BUFFER) \
        -buffer_name $prefix -net_name ${prefix}_net -location $place]
      estimate_parasitics -placement
      set later [mean_arrival [get_pins $loads]]
      set step [expr {$later - $arrival}]
      set arrival $later
      lappend macro_buffers [get_name $buffer]
    }
    puts [format "macro clock %s: %.3f ns at the slow corner, %d delay buffers, read data captured at %.3f ns" \
      $name $arrival $round [expr {$target + $::env(MACRO_CLOCK_LEAD)}]]
  }
  set_dont_touch $macro_buffers
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
}

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_skew -corner slow
report_corners "clock tree"

# repair at both corners
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
report_corners "setup repair"

# the SRAMs' inputs want more hold than buffers give cheaply
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_corners "hold repair"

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
