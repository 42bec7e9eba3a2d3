# supplies of cells and lanes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails fed from TopMetal1 straps beside the lanes, and TopMetal2 straps across the die,
# which are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $::env(SUPPLY_PIN_LAYER) -width 4.0 -pitch $::env(SUPPLY_STRAP_PITCH) \
  -offset $::env(SUPPLY_STRAP_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.4 -offset 25.2
add_pdn_connect -grid core -layers [list Metal1 $::env(SUPPLY_PIN_LAYER)]
add_pdn_connect -grid core -layers [list $::env(SUPPLY_PIN_LAYER) TopMetal2]

# lanes: their TopMetal1 supply pins joined from the TopMetal2 straps that cross them
define_pdn_grid -macro -cells $::env(LANE_MASTER) -name lane -voltage_domains CORE -halo 2.0
add_pdn_connect -grid lane -layers [list $::env(SUPPLY_PIN_LAYER) TopMetal2]

pdngen
