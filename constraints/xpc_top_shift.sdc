set clk_period 50.0
set pclk_period 50.0

# scan test, with resets taken straight from rst_n and presetn
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] xpc_top.sdc]
