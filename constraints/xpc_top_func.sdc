set clk_period 6.25
set pclk_period 20.0
# the core reset's bound, the lanes' outside share of the clk period
set core_reset_bound 3.6

# mission mode, with the test controls held
set_case_analysis 0 [get_ports test_mode]
# scan shift is off in mission mode
set_case_analysis 0 [get_ports scan_en]
# the scan data inputs only matter while shifting
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] xpc_top.sdc]
