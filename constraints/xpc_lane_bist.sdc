set clk_period 6.25
# the lane's inside share of the core reset's bound
set reset_bound 2.6

# memory test mode, with the test controls held
set_case_analysis 0 [get_ports test_mode]
# scan shift is off during memory test
set_case_analysis 0 [get_ports scan_en]
# the scan data inputs only matter while shifting
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] xpc_lane.sdc]

