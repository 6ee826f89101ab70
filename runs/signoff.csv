name,figure,value
decap_slice,bench_cycles,12335
decap_slice,bench_cycles_per_record,3
decap_slice,bench_latency_cycles,24
decap_slice,cell_area_um2,9616.94
decap_slice,core_area_um2,32136.7
decap_slice,die_area_um2,36130.4
decap_slice,excepted_endpoints,18
decap_slice,exceptions,7
decap_slice,hold_slack_ns,0.00086
decap_slice,max_delays_ns,0.909
decap_slice,period_ns,0.909
decap_slice,power_mw,70.4564
decap_slice,setup_slack_ns,0.015403
decap_slice,synth_cells,57290
decap_slice,timed_endpoints,57902
decap_slice,wire_length_um,846924
