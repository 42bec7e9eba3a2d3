name,figure,value
xpc_lane,bench_throughput_msps,640
xpc_lane,cell_area_um2,353884
xpc_lane,core_area_um2,1.16705e+06
xpc_lane,die_area_um2,1.20021e+06
xpc_lane,excepted_endpoints,832
xpc_lane,exceptions,9
xpc_lane,hold_slack_ns,0.06757
xpc_lane,max_delays_ns,7.6
xpc_lane,period_ns,6.25
xpc_lane,power_mw,51.1186
xpc_lane,setup_slack_ns,0.219031
xpc_lane,synth_cells,19239
xpc_lane,timed_endpoints,18890
xpc_lane,wire_length_um,1.22143e+06
xpc_lane_compact,bench_throughput_msps,640
xpc_lane_compact,cell_area_um2,353489
xpc_lane_compact,core_area_um2,989263
xpc_lane_compact,die_area_um2,1.01981e+06
xpc_lane_compact,excepted_endpoints,832
xpc_lane_compact,exceptions,9
xpc_lane_compact,hold_slack_ns,0.113653
xpc_lane_compact,max_delays_ns,7.6
xpc_lane_compact,period_ns,6.25
xpc_lane_compact,power_mw,51.3569
xpc_lane_compact,setup_slack_ns,0.224392
xpc_lane_compact,synth_cells,19239
xpc_lane_compact,timed_endpoints,18890
xpc_lane_compact,wire_length_um,1.19969e+06
xpc_top,bench_throughput_msps,640
xpc_top,cell_area_um2,123510
xpc_top,core_area_um2,8.60582e+06
xpc_top,die_area_um2,8.69719e+06
xpc_top,excepted_endpoints,5646
xpc_top,exceptions,15
xpc_top,hold_slack_ns,0.06834
xpc_top,max_delays_ns,99.75
xpc_top,period_ns,6.25
xpc_top,power_mw,215.817
xpc_top,setup_slack_ns,0.730836
xpc_top,synth_cells,2007
xpc_top,timed_endpoints,12613
xpc_top,wire_length_um,1.69541e+06
xpc_top_compact,bench_throughput_msps,640
xpc_top_compact,cell_area_um2,121013
xpc_top_compact,core_area_um2,7.29984e+06
xpc_top_compact,die_area_um2,7.38401e+06
xpc_top_compact,excepted_endpoints,5646
xpc_top_compact,exceptions,15
xpc_top_compact,hold_slack_ns,0.095064
xpc_top_compact,max_delays_ns,99.75
xpc_top_compact,period_ns,6.25
xpc_top_compact,power_mw,216.516
xpc_top_compact,setup_slack_ns,0.746884
xpc_top_compact,synth_cells,2007
xpc_top_compact,timed_endpoints,12613
xpc_top_compact,wire_length_um,1.57701e+06
