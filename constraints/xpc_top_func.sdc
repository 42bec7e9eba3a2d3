set clk_period 6.25
set pclk_period 20.0
# The core reset is released through a synchronizer in the top and in each lane, so its bound is no share
# of the clk period. It stays that of release 2.0, which covers the distribution to the four lanes.
set core_reset_bound 4.5

# mission mode, with the test controls held
set_case_analysis 0 [get_ports test_mode]
# scan shift is off in mission mode
set_case_analysis 0 [get_ports scan_en]
# the scan data inputs only matter while shifting
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] xpc_top.sdc]
