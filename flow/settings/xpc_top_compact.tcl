# The compact outline of release 4.0: the standard outline's settings, and what differs. The specification
# (Compact outline) derives every figure below.
source flow/settings/xpc_top.tcl

# floorplan
# 1.5:1 in at most 85% of the standard outline's die, about the compact lanes of 1,018.08 x 1,001.70 um with
# the same 200 um spine: 583 rows of 6,901 sites with the standard margins, 3,327.84 x 2,218.86 um
set ::env(DIE_AREA) {0 0 3327.84 2218.86}
set ::env(CORE_AREA) {7.68 7.56 3320.16 2211.30}
set ::env(CORE_UTILIZATION) 57

# pins
# the same pins in the same order, level with the compact lanes, frozen from the placement rules on this
# outline
set ::env(PIN_TABLE) flow/settings/xpc_top_compact_pins.txt
