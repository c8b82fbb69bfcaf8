name,figure,value
ipp_slice,bench_bridged64_line_rate_pct,100
ipp_slice,bench_bridged_latency_cycles,12
ipp_slice,bench_mbist_window_end_ns,3185.59
ipp_slice,bench_mbist_window_start_ns,109.535
ipp_slice,bench_routed80_line_rate_pct,100
ipp_slice,bench_routed_latency_cycles,22
ipp_slice,bench_traffic_end_ns,4340
ipp_slice,bench_traffic_start_ns,322.2
ipp_slice,cell_area_um2,2387.34
ipp_slice,core_area_um2,8077.73
ipp_slice,die_area_um2,11243.9
ipp_slice,excepted_endpoints,0
ipp_slice,exceptions,8
ipp_slice,hold_slack_ns,0.011935
ipp_slice,period_ns,0.909
ipp_slice,power_mw,32.9918
ipp_slice,setup_slack_ns,0.004757
ipp_slice,synth_cells,9894
ipp_slice,timed_endpoints,36416
ipp_slice,wire_length_um,96180.6
ipp_slice_compact,bench_bridged64_line_rate_pct,100
ipp_slice_compact,bench_bridged_latency_cycles,12
ipp_slice_compact,bench_mbist_window_end_ns,3185.59
ipp_slice_compact,bench_mbist_window_start_ns,109.535
ipp_slice_compact,bench_routed80_line_rate_pct,100
ipp_slice_compact,bench_routed_latency_cycles,22
ipp_slice_compact,bench_traffic_end_ns,4340
ipp_slice_compact,bench_traffic_start_ns,322.2
ipp_slice_compact,cell_area_um2,2420.09
ipp_slice_compact,core_area_um2,3798.82
ipp_slice_compact,die_area_um2,8448
ipp_slice_compact,excepted_endpoints,0
ipp_slice_compact,exceptions,8
ipp_slice_compact,hold_slack_ns,0.003965
ipp_slice_compact,period_ns,0.909
ipp_slice_compact,power_mw,33.0789
ipp_slice_compact,setup_slack_ns,0.012391
ipp_slice_compact,synth_cells,9863
ipp_slice_compact,timed_endpoints,36416
ipp_slice_compact,wire_length_um,89629.1
ipp_slice_fast,bench_bridged64_line_rate_pct,100
ipp_slice_fast,bench_bridged_latency_cycles,12
ipp_slice_fast,bench_mbist_window_end_ns,2919.25
ipp_slice_fast,bench_mbist_window_start_ns,100.377
ipp_slice_fast,bench_routed80_line_rate_pct,100
ipp_slice_fast,bench_routed_latency_cycles,22
ipp_slice_fast,bench_traffic_end_ns,3977.2
ipp_slice_fast,bench_traffic_start_ns,295.3
ipp_slice_fast,cell_area_um2,2408.43
ipp_slice_fast,core_area_um2,3798.82
ipp_slice_fast,die_area_um2,8448
ipp_slice_fast,excepted_endpoints,0
ipp_slice_fast,exceptions,8
ipp_slice_fast,hold_slack_ns,0.012702
ipp_slice_fast,period_ns,0.833
ipp_slice_fast,power_mw,36.0073
ipp_slice_fast,setup_slack_ns,0.013982
ipp_slice_fast,synth_cells,9907
ipp_slice_fast,timed_endpoints,36416
ipp_slice_fast,wire_length_um,88090.3
ipp_slice_srcfirst,bench_bridged64_line_rate_pct,100
ipp_slice_srcfirst,bench_bridged_latency_cycles,12
ipp_slice_srcfirst,bench_mbist_window_end_ns,3185.59
ipp_slice_srcfirst,bench_mbist_window_start_ns,109.535
ipp_slice_srcfirst,bench_routed80_line_rate_pct,100
ipp_slice_srcfirst,bench_routed_latency_cycles,22
ipp_slice_srcfirst,bench_traffic_end_ns,4340
ipp_slice_srcfirst,bench_traffic_start_ns,322.2
ipp_slice_srcfirst,cell_area_um2,2403
ipp_slice_srcfirst,core_area_um2,8077.73
ipp_slice_srcfirst,die_area_um2,11243.9
ipp_slice_srcfirst,excepted_endpoints,0
ipp_slice_srcfirst,exceptions,8
ipp_slice_srcfirst,hold_slack_change_ns,0.000157
ipp_slice_srcfirst,hold_slack_ns,0.011961
ipp_slice_srcfirst,period_ns,0.909
ipp_slice_srcfirst,power_mw,32.9962
ipp_slice_srcfirst,setup_slack_change_ns,0.000637
ipp_slice_srcfirst,setup_slack_ns,0.006121
ipp_slice_srcfirst,synth_cells,9863
ipp_slice_srcfirst,timed_endpoints,36416
ipp_slice_srcfirst,wire_length_um,96788.2
ipp_slice_srcmac,bench_bridged64_line_rate_pct,100
ipp_slice_srcmac,bench_bridged_latency_cycles,12
ipp_slice_srcmac,bench_mbist_window_end_ns,3185.59
ipp_slice_srcmac,bench_mbist_window_start_ns,109.535
ipp_slice_srcmac,bench_routed80_line_rate_pct,100
ipp_slice_srcmac,bench_routed_latency_cycles,22
ipp_slice_srcmac,bench_traffic_end_ns,4340
ipp_slice_srcmac,bench_traffic_start_ns,322.2
ipp_slice_srcmac,cell_area_um2,2403
ipp_slice_srcmac,core_area_um2,8077.73
ipp_slice_srcmac,die_area_um2,11243.9
ipp_slice_srcmac,excepted_endpoints,0
ipp_slice_srcmac,exceptions,8
ipp_slice_srcmac,hold_slack_change_ns,-0.000131
ipp_slice_srcmac,hold_slack_ns,0.011804
ipp_slice_srcmac,logic_cells_added,10
ipp_slice_srcmac,period_ns,0.909
ipp_slice_srcmac,power_mw,32.9924
ipp_slice_srcmac,setup_slack_change_ns,0.000727
ipp_slice_srcmac,setup_slack_ns,0.005484
ipp_slice_srcmac,synth_cells,9910
ipp_slice_srcmac,timed_endpoints,36416
ipp_slice_srcmac,wire_length_um,96378
ipp_top,bench_bridged64_line_rate_pct,100
ipp_top,bench_bridged_latency_cycles,13
ipp_top,bench_mbist_window_end_ns,14223.9
ipp_top,bench_mbist_window_start_ns,12223.9
ipp_top,bench_routed80_line_rate_pct,100
ipp_top,bench_routed_latency_cycles,23
ipp_top,bench_traffic_end_ns,11210.2
ipp_top,bench_traffic_start_ns,7191.6
ipp_top,cell_area_um2,3015.9
ipp_top,core_area_um2,122756
ipp_top,die_area_um2,124370
ipp_top,excepted_endpoints,1491
ipp_top,exceptions,17
ipp_top,hold_slack_ns,0.013377
ipp_top,max_delays_ns,0.909
ipp_top,period_ns,0.909
ipp_top,power_mw,278.481
ipp_top,setup_slack_ns,0.039272
ipp_top,synth_cells,11849
ipp_top,timed_endpoints,36982
ipp_top,wire_length_um,585109
ipp_top_compact,bench_bridged64_line_rate_pct,100
ipp_top_compact,bench_bridged_latency_cycles,13
ipp_top_compact,bench_mbist_window_end_ns,14223.9
ipp_top_compact,bench_mbist_window_start_ns,12223.9
ipp_top_compact,bench_routed80_line_rate_pct,100
ipp_top_compact,bench_routed_latency_cycles,23
ipp_top_compact,bench_traffic_end_ns,11210.2
ipp_top_compact,bench_traffic_start_ns,7191.6
ipp_top_compact,cell_area_um2,3203.77
ipp_top_compact,core_area_um2,96321.2
ipp_top_compact,die_area_um2,97746.6
ipp_top_compact,excepted_endpoints,1491
ipp_top_compact,exceptions,17
ipp_top_compact,hold_slack_ns,0.017187
ipp_top_compact,max_delays_ns,0.909
ipp_top_compact,period_ns,0.909
ipp_top_compact,power_mw,278.688
ipp_top_compact,setup_slack_ns,0.017728
ipp_top_compact,synth_cells,11900
ipp_top_compact,timed_endpoints,36982
ipp_top_compact,wire_length_um,553358
ipp_top_fast,bench_bridged64_line_rate_pct,100
ipp_top_fast,bench_bridged_latency_cycles,13
ipp_top_fast,bench_mbist_window_end_ns,14183.4
ipp_top_fast,bench_mbist_window_start_ns,12183.4
ipp_top_fast,bench_routed80_line_rate_pct,100
ipp_top_fast,bench_routed_latency_cycles,23
ipp_top_fast,bench_traffic_end_ns,10874.4
ipp_top_fast,bench_traffic_start_ns,7191.7
ipp_top_fast,cell_area_um2,3173.23
ipp_top_fast,core_area_um2,96321.2
ipp_top_fast,die_area_um2,97746.6
ipp_top_fast,excepted_endpoints,1491
ipp_top_fast,exceptions,17
ipp_top_fast,hold_slack_ns,0.015222
ipp_top_fast,max_delays_ns,0.833
ipp_top_fast,period_ns,0.833
ipp_top_fast,power_mw,303.89
ipp_top_fast,setup_slack_ns,0.014416
ipp_top_fast,synth_cells,11635
ipp_top_fast,timed_endpoints,36982
ipp_top_fast,wire_length_um,537146
ipp_top_srcfirst,bench_bridged64_line_rate_pct,100
ipp_top_srcfirst,bench_bridged_latency_cycles,13
ipp_top_srcfirst,bench_mbist_window_end_ns,14223.9
ipp_top_srcfirst,bench_mbist_window_start_ns,12223.9
ipp_top_srcfirst,bench_routed80_line_rate_pct,100
ipp_top_srcfirst,bench_routed_latency_cycles,23
ipp_top_srcfirst,bench_traffic_end_ns,11210.2
ipp_top_srcfirst,bench_traffic_start_ns,7191.6
ipp_top_srcfirst,cell_area_um2,3038.65
ipp_top_srcfirst,core_area_um2,122756
ipp_top_srcfirst,die_area_um2,124370
ipp_top_srcfirst,excepted_endpoints,1491
ipp_top_srcfirst,exceptions,17
ipp_top_srcfirst,hold_slack_change_ns,0
ipp_top_srcfirst,hold_slack_ns,0.013377
ipp_top_srcfirst,max_delays_ns,0.909
ipp_top_srcfirst,period_ns,0.909
ipp_top_srcfirst,power_mw,278.501
ipp_top_srcfirst,setup_slack_change_ns,0
ipp_top_srcfirst,setup_slack_ns,0.039272
ipp_top_srcfirst,synth_cells,11849
ipp_top_srcfirst,timed_endpoints,36982
ipp_top_srcfirst,wire_length_um,585188
ipp_top_srcmac,bench_bridged64_line_rate_pct,100
ipp_top_srcmac,bench_bridged_latency_cycles,13
ipp_top_srcmac,bench_mbist_window_end_ns,14223.9
ipp_top_srcmac,bench_mbist_window_start_ns,12223.9
ipp_top_srcmac,bench_routed80_line_rate_pct,100
ipp_top_srcmac,bench_routed_latency_cycles,23
ipp_top_srcmac,bench_traffic_end_ns,11210.2
ipp_top_srcmac,bench_traffic_start_ns,7191.6
ipp_top_srcmac,cell_area_um2,3038.65
ipp_top_srcmac,core_area_um2,122756
ipp_top_srcmac,die_area_um2,124370
ipp_top_srcmac,excepted_endpoints,1491
ipp_top_srcmac,exceptions,17
ipp_top_srcmac,hold_slack_change_ns,0
ipp_top_srcmac,hold_slack_ns,0.013377
ipp_top_srcmac,logic_cells_added,0
ipp_top_srcmac,max_delays_ns,0.909
ipp_top_srcmac,period_ns,0.909
ipp_top_srcmac,power_mw,278.47
ipp_top_srcmac,setup_slack_change_ns,0
ipp_top_srcmac,setup_slack_ns,0.039272
ipp_top_srcmac,synth_cells,11849
ipp_top_srcmac,timed_endpoints,36982
ipp_top_srcmac,wire_length_um,585188
