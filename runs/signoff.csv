name,figure,value
xpc_lane,bench_throughput_msps,560.2
xpc_lane,cell_area_um2,357321
xpc_lane,core_area_um2,1.16705e+06
xpc_lane,die_area_um2,1.20021e+06
xpc_lane,excepted_endpoints,792
xpc_lane,exceptions,9
xpc_lane,hold_slack_ns,0.063036
xpc_lane,max_delays_ns,7.6
xpc_lane,period_ns,7.14
xpc_lane,power_mw,50.6271
xpc_lane,setup_slack_ns,0.322055
xpc_lane,synth_cells,19992
xpc_lane,timed_endpoints,18160
xpc_lane,wire_length_um,1.2337e+06
xpc_top,bench_throughput_msps,560.2
xpc_top,cell_area_um2,115209
xpc_top,core_area_um2,8.60582e+06
xpc_top,die_area_um2,8.69719e+06
xpc_top,excepted_endpoints,5572
xpc_top,exceptions,15
xpc_top,hold_slack_ns,0.085868
xpc_top,max_delays_ns,100.64
xpc_top,period_ns,7.14
xpc_top,power_mw,211.929
xpc_top,setup_slack_ns,1.14172
xpc_top,synth_cells,1988
xpc_top,timed_endpoints,12629
xpc_top,wire_length_um,1.71732e+06
