name,figure,value
tx_ifft,bench_cycles,199191
tx_ifft,bench_lanes,4
tx_ifft,bench_symbol_cycles,56139
tx_ifft,bench_traffic_end_ns,159353
tx_ifft,bench_traffic_start_ns,39153
tx_ifft,bench_transform_cycles,3342
tx_ifft,cell_area_um2,11382.8
tx_ifft,core_area_um2,35869.1
tx_ifft,die_area_um2,37623.4
tx_ifft,excepted_endpoints,25802
tx_ifft,exceptions,7
tx_ifft,hold_slack_ns,0.013728
tx_ifft,max_delays_ns,10.8
tx_ifft,period_ns,0.8
tx_ifft,power_mw,67.686
tx_ifft,setup_slack_ns,0.032643
tx_ifft,slot_die_area_um2,37623.4
tx_ifft,synth_cells,60772
tx_ifft,timed_endpoints,64411
tx_ifft,transform_lane_cycles,13368
tx_ifft,wire_length_um,602463
