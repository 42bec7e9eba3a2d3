source flow/supplies.tcl
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails fed from TopMetal1 straps, which are the lane's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macros: Metal5 straps across their upright Metal4 supply pins, under the TopMetal1 straps
define_pdn_grid -macro -default -name macro -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid macro -layer Metal5 -width 2.2 -pitch 15.12 -offset 4.0
add_pdn_connect -grid macro -layers {Metal4 Metal5}
add_pdn_connect -grid macro -layers {Metal5 TopMetal1}

pdngen
