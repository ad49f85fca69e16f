name,figure,value
tx_ifft,bench_cycles,194255
tx_ifft,bench_lanes,4
tx_ifft,bench_symbol_cycles,56131
tx_ifft,bench_traffic_end_ns,172693
tx_ifft,bench_traffic_start_ns,39153
tx_ifft,bench_transform_cycles,3341
tx_ifft,cell_area_um2,10665.3
tx_ifft,core_area_um2,42468
tx_ifft,die_area_um2,44374.9
tx_ifft,excepted_endpoints,23164
tx_ifft,exceptions,7
tx_ifft,hold_slack_ns,0.013402
tx_ifft,max_delays_ns,10.889
tx_ifft,period_ns,0.889
tx_ifft,power_mw,63.22
tx_ifft,setup_slack_ns,0.027429
tx_ifft,synth_cells,57977
tx_ifft,timed_endpoints,57818
tx_ifft,transform_lane_cycles,13364
tx_ifft,wire_length_um,600171
