set clk_period 50.0
set pclk_period 50.0
# In scan test rst_n drives every flop's reset straight and the tester holds it inactive, so it gets a
# fifth of the shift period like the other test inputs.
set core_reset_bound 10.0

# scan test, with resets taken straight from rst_n and presetn
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] xpc_top.sdc]
