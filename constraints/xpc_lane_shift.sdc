set clk_period 50.0
# In scan test rst_n drives every flop's reset straight and the tester holds it inactive, so the lane
# takes half of the top's 10 ns bound.
set reset_bound 5.0

# scan test, with resets taken straight from rst_n
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] xpc_lane.sdc]

# scan
# scan_en reaches the clock gates' test enables and the scan flops' selects, so the scan inputs keep the
# budget of the inputs with logic inside, not the pin registers' 4.2 ns
set scan_in_ports [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $lane_input_outside $scan_in_ports
set_input_delay {*}$outside -min 0.0 $scan_in_ports
set_output_delay {*}$outside -max $lane_output_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
