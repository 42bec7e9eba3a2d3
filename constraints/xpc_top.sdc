# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# pclk
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.2 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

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
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# ingress
set ingress [get_ports {in*_valid in*_h_re* in*_h_im* in*_v_re* in*_v_im* in*_chan* in*_dwell*}]
set_input_delay {*}$core_outside -max 2.9 $ingress
set_input_delay {*}$core_outside -min 0.0 $ingress
set_output_delay {*}$core_outside -max 2.9 [get_ports in*_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports in*_ready]

# egress
set egress [get_ports {out*_valid out*_h_re* out*_h_im* out*_v_re* out*_v_im* out*_chan* out*_dwell*}]
set_output_delay {*}$core_outside -max 3.6 $egress
set_output_delay {*}$core_outside -min 0.0 $egress

# apb
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set_output_delay {*}$apb_outside -max 9.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0 $apb_out

# scan, with a fifth of the period for the tester: chains 0 to 15 pass through the lanes, 16 and 18 through
# the top on clk, chain 17 shifts on pclk
set clk_scan [expr {0.2 * $clk_period}]
set pclk_scan [expr {0.2 * $pclk_period}]
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 18} {
  set_input_delay {*}$core_outside -max $clk_scan [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_outside -max $clk_scan [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$apb_outside -max $pclk_scan [get_ports {scan_in[17]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb_outside -max $pclk_scan [get_ports {scan_out[17]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[17]}]
set_input_delay {*}$core_outside -max $clk_scan [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max $pclk_scan -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0.0 -add_delay [get_ports scan_en]

# resets
# rst_n is asserted asynchronously and released through the synchronizers of the top and of each lane,
# so it is bounded rather than timed against clk
set_max_delay -ignore_clock_latency $core_reset_bound -from [get_ports rst_n]
# removal of the raw core reset is not checked, because the synchronizers release it on clk
set_false_path -hold -from [get_ports rst_n]
# presetn reaches only the pclk domain through its own synchronizer, so it gets the apb ports' budget
set_max_delay -ignore_clock_latency 9.0 -from [get_ports presetn]
# removal of the raw apb reset is not checked, because the synchronizer releases it on pclk
set_false_path -hold -from [get_ports presetn]

# crossings
# From pclk to clk cross the transfer request, the apb reset and the telemetry request, each through a
# two-flop synchronizer, and the transfer word and the telemetry lane and word, which the handshakes
# hold while clk takes them. Each path is bounded to one clk period instead of being timed against pclk.
# In scan shift the bound is the shift period, and it also covers scan_en, which is timed from both clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# hold between the asynchronous clocks is left to the synchronizers and handshakes
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# From clk to pclk cross the status bits and both acknowledges, each through a two-flop synchronizer,
# and the telemetry word and the BIST fail bits, which stand still until their acknowledge or done has
# crossed. Each path is bounded to one pclk period instead of being timed against clk.
set_max_delay -ignore_clock_latency $pclk_period -from [get_clocks clk] -to [get_clocks pclk]
# hold between the asynchronous clocks is left to the synchronizers and handshakes
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
