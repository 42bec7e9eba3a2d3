# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# The ingress valid and channel feed the channel enable lookup and the ingress clock gate, and keep
# 2.65 ns inside. Every other input goes straight into a register next to its pin and needs only
# that wire and buffer, so 2.05 ns inside leaves the top 4.2 ns for the spine. Outputs leave registers
# next to their pins and need 1.45 ns inside, which leaves the top 4.8 ns for the long telemetry wires.
set lane_input_outside 3.6
set lane_registered_input_outside 4.2
set lane_output_outside 4.8

# ingress
set ingress_control [get_ports {in_valid in_chan*}]
set_input_delay {*}$outside -max $lane_input_outside $ingress_control
set_input_delay {*}$outside -min 0.0 $ingress_control
set ingress [get_ports {in_h_re* in_h_im* in_v_re* in_v_im* in_dwell*}]
set_input_delay {*}$outside -max $lane_registered_input_outside $ingress
set_input_delay {*}$outside -min 0.0 $ingress
set_output_delay {*}$outside -max $lane_output_outside [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# egress
set egress [get_ports {out_valid out_h_re* out_h_im* out_v_re* out_v_im* out_chan* out_dwell*}]
set_output_delay {*}$outside -max $lane_output_outside $egress
set_output_delay {*}$outside -min 0.0 $egress

# configuration and telemetry
set control [get_ports {cfg_* tel_sel* tel_req}]
set_input_delay {*}$outside -max $lane_registered_input_outside $control
set_input_delay {*}$outside -min 0.0 $control
set_output_delay {*}$outside -max $lane_output_outside [get_ports {tel_data* tel_busy}]
set_output_delay {*}$outside -min 0.0 [get_ports {tel_data* tel_busy}]

# memory test
set bist_in [get_ports {bist_req bist_en bist_port bist_write bist_read bist_addr* bist_data}]
set_input_delay {*}$outside -max $lane_registered_input_outside $bist_in
set_input_delay {*}$outside -min 0.0 $bist_in
set_output_delay {*}$outside -max $lane_output_outside [get_ports {bist_idle bist_fail*}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_idle bist_fail*}]

# reset
# rst_n is asserted asynchronously and released through the lane's own synchronizer, so it is bounded
# to the lane's inside share of its bound rather than timed against clk.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
# removal of the raw reset is not checked, because the synchronizer releases it on clk
set_false_path -hold -from [get_ports rst_n]
