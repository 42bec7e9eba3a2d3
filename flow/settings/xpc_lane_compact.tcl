# The compact outline of release 4.0: the standard outline's settings, and what differs. The specification
# (Compact outline) derives every figure below.
source flow/settings/xpc_lane.tcl

# floorplan
# 1.02:1 in at most 85% of the standard outline's die, so that the top fits 1.5:1 in 85% of its own: 261 rows
# of 2,089 sites with the standard margins, 1,018.08 x 1,001.70 um
set ::env(DIE_AREA) {0 0 1018.08 1001.70}
set ::env(CORE_AREA) {7.68 7.56 1010.40 994.14}
set ::env(CORE_UTILIZATION) 63

# macros
# The core is 94.5 um lower than the standard one's. A 400 um weight channel would leave 56 um under the power
# macro's halo for the pins' registers, power estimator, ingress, egress and control, which fill 72,000 um2 of
# cells there in the standard outline. A 320 um channel leaves them 134 um (145 um before), the channel's
# 144,000 um2 fill 60% of its rows, and the east column of 220 um takes the rest.
set ::env(MACRO_PLACE_CHANNEL) {40 320}

# pins
# the same pins in the same order on the shorter south edge, frozen from the placement rules on this outline
set ::env(PIN_TABLE) flow/settings/xpc_lane_compact_pins.txt

# global placement
# the registers at the pins stay in a band along the pin edge, filled to half
set ::env(REGIONS_TCL) flow/lane_regions.tcl
set ::env(PIN_REGISTER_DENSITY) 0.5
# the free rows hold the same cells in 20% less area
set ::env(PLACE_DENSITY) 0.62
