source flow/load.tcl
load_step 3_place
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
