source flow/supplies.tcl
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails fed from TopMetal1 straps beside the lanes, and TopMetal2 straps across the die
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $::env(SUPPLY_PIN_LAYER) -width 4.0 -pitch $::env(SUPPLY_STRAP_PITCH) \
  -offset $::env(SUPPLY_STRAP_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(SUPPLY_TOP_STRAP_WIDTH) -pitch 50.4 -offset 25.2
add_pdn_connect -grid core -layers [list Metal1 $::env(SUPPLY_PIN_LAYER)]
add_pdn_connect -grid core -layers [list $::env(SUPPLY_PIN_LAYER) TopMetal2]

# lanes: their TopMetal1 supply pins joined from the TopMetal2 straps that cross them
define_pdn_grid -macro -cells $::env(LANE_MASTER) -name lane -voltage_domains CORE -halo 2.0
add_pdn_connect -grid lane -layers [list $::env(SUPPLY_PIN_LAYER) TopMetal2]

pdngen

# The supply enters at taps on the outermost TopMetal2 straps of each rail, at shares of the die's width
# along the north and the south edge, so the taps take the place of the straps as the supply pins.
set block [ord::get_db_block]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal2]
set die [$block getDieArea]
set tap_length [expr {round($::env(SUPPLY_TAP_LENGTH) * [$block getDbUnitsPerMicron])}]
# a share of the width can fall between the manufacturing grid's points, which the rules forbid for a pin
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top_layer} {
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach {edge shares} $::env(SUPPLY_TAPS) {
    lassign [lindex $straps [expr {$edge eq "north" ? "end" : 0}]] bottom top
    foreach share $shares {
      set x [expr {round(([$die xMin] + $share * [$die dx]) / $grid) * $grid}]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_layer [expr {$x - $tap_length / 2}] $bottom [expr {$x + $tap_length / 2}] $top
      $bpin setPlacementStatus FIRM
      puts [format "supply tap %s on the %s edge at (%.2f, %.2f) um" $name $edge [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns [expr {($bottom + $top) / 2}]]]
    }
  }
}
