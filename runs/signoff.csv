name,figure,value
awb_slice,bench_cells_per_cycle,1
awb_slice,cell_area_um2,4132.47
awb_slice,core_area_um2,18675.8
awb_slice,die_area_um2,19281.5
awb_slice,excepted_endpoints,10
awb_slice,exceptions,6
awb_slice,hold_slack_ns,0.005091
awb_slice,max_delays_ns,10.943
awb_slice,period_ns,0.943
awb_slice,power_mw,77.2619
awb_slice,setup_slack_ns,0.002679
awb_slice,synth_cells,26451
awb_slice,timed_endpoints,18016
awb_slice,wire_length_um,175188
awb_top,bench_cells_per_cycle,1
awb_top,bench_gain_latency_cycles,16782
awb_top,cell_area_um2,4869.36
awb_top,core_area_um2,193142
awb_top,die_area_um2,195099
awb_top,excepted_endpoints,839
awb_top,exceptions,13
awb_top,hold_slack_ns,0.007639
awb_top,max_delays_ns,27.136
awb_top,period_ns,0.943
awb_top,power_mw,630.665
awb_top,setup_slack_ns,0.005656
awb_top,synth_cells,23428
awb_top,timed_endpoints,23386
awb_top,wire_length_um,587815
awb_top_eco,bench_cells_per_cycle,1
awb_top_eco,bench_gain_latency_cycles,16782
awb_top_eco,cell_area_um2,4658.4
awb_top_eco,core_area_um2,193105
awb_top_eco,die_area_um2,195061
awb_top_eco,excepted_endpoints,839
awb_top_eco,exceptions,13
awb_top_eco,hold_slack_ns,0.004766
awb_top_eco,max_delays_ns,27.136
awb_top_eco,period_ns,0.943
awb_top_eco,power_mw,629.27
awb_top_eco,setup_slack_ns,0.025369
awb_top_eco,synth_cells,23428
awb_top_eco,timed_endpoints,23386
awb_top_eco,wire_length_um,579211
