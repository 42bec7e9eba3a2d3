# A short path into a macro: the first memory's second-port BIST address bit 2 is taken straight from the
# register whose clock comes earliest at the fast corner among those within 200 um of the pin. The memory
# asks about 0.3 ns of hold there, more than that register's clock-to-output and lead together, so the
# path misses hold in every mode that times it.
set memory [find_object Inst {g_macro[0].u_sram.u_macro}]
lassign [[$memory findITerm {B_BIST_ADDR[2]}] getAvgXY] found x y
set earliest {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set inst [find_object Inst [get_full_name [$clock_pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] ix iy
  if {abs($ix - $x) + abs($iy - $y) > 200000} {
    continue
  }
  with_output_to_variable text [list report_arrival -scene fast -digits 4 $clock_pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):} $text -> arrival] && ($earliest eq "" || $arrival < [lindex $earliest 0])} {
    set earliest [list $arrival $inst]
  }
}
set register [lindex $earliest 1]
puts "short path from [$register getName], clock at [lindex $earliest 0] ns"
eco_connect {g_macro[0].u_sram.u_macro} {B_BIST_ADDR[2]} [[[$register findITerm Q] getNet] getName]
