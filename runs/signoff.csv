name,figure,value
ipp_slice,bench_bridged64_line_rate_pct,100
ipp_slice,bench_bridged_latency_cycles,12
ipp_slice,bench_routed80_line_rate_pct,100
ipp_slice,bench_routed_latency_cycles,22
ipp_slice,bench_traffic_end_ns,4340
ipp_slice,bench_traffic_start_ns,322.2
ipp_slice,cell_area_um2,2401.82
ipp_slice,core_area_um2,8077.73
ipp_slice,die_area_um2,11243.9
ipp_slice,excepted_endpoints,0
ipp_slice,exceptions,8
ipp_slice,hold_slack_ns,0.002258
ipp_slice,period_ns,0.909
ipp_slice,power_mw,56.8602
ipp_slice,setup_slack_ns,0.002868
ipp_slice,synth_cells,9894
ipp_slice,timed_endpoints,36416
ipp_slice,wire_length_um,96070.5
