set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# libraries: the slow corner sets the units, macros last
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
# scan flops come in after the floorplan
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SCAN_CELLS)]

# registers stay as written, so that sign-off's rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hardened blocks stay instances, timed by their Liberty views
set blackboxes {}
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $::env(DESIGN_NAME) {*}$blackboxes {*}$::env(VERILOG_FILES)
link_design $::env(DESIGN_NAME)

# an always-open gate would go unless held
set_dont_touch [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]

# tie cells written into the RTL stand for a metal-programmable value, which synthesis must neither
# remove nor propagate
set_dont_touch [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_tie*"]

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/synth.v
