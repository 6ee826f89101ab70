name,figure,value
decap_slice,bench_cycles,12335
decap_slice,bench_cycles_per_record,3
decap_slice,bench_latency_cycles,24
decap_slice,cell_area_um2,9616.94
decap_slice,core_area_um2,32136.7
decap_slice,die_area_um2,36130.4
decap_slice,excepted_endpoints,15
decap_slice,exceptions,7
decap_slice,hold_slack_ns,0.00086
decap_slice,max_delays_ns,0.909
decap_slice,period_ns,0.909
decap_slice,power_mw,70.4572
decap_slice,setup_slack_ns,0.015403
decap_slice,synth_cells,58103
decap_slice,timed_endpoints,57900
decap_slice,wire_length_um,846931
decap_slice6,bench_cycles,12343
decap_slice6,bench_cycles_per_record,3
decap_slice6,bench_latency_cycles,27
decap_slice6,cell_area_um2,11065
decap_slice6,core_area_um2,35309.3
decap_slice6,die_area_um2,37791.4
decap_slice6,excepted_endpoints,15
decap_slice6,exceptions,7
decap_slice6,hold_slack_ns,0.000762
decap_slice6,max_delays_ns,0.909
decap_slice6,period_ns,0.909
decap_slice6,power_less_macro_figures_mw,27.0998
decap_slice6,power_mw,55.0998
decap_slice6,setup_slack_ns,0.029062
decap_slice6,standard_cell_power_mw,17.4167
decap_slice6,synth_cells,66609
decap_slice6,timed_endpoints,68020
decap_slice6,wire_length_um,935655
decap_slice6_metal,bench_cycles,12343
decap_slice6_metal,bench_cycles_per_record,3
decap_slice6_metal,bench_latency_cycles,27
decap_slice6_metal,cell_area_um2,11065
decap_slice6_metal,core_area_um2,35309.3
decap_slice6_metal,die_area_um2,37791.4
decap_slice6_metal,excepted_endpoints,15
decap_slice6_metal,exceptions,7
decap_slice6_metal,hold_slack_ns,0.001459
decap_slice6_metal,max_delays_ns,0.909
decap_slice6_metal,period_ns,0.909
decap_slice6_metal,power_mw,55.1069
decap_slice6_metal,setup_slack_ns,-0.202211
decap_slice6_metal,synth_cells,66447
decap_slice6_metal,timed_endpoints,68024
decap_slice6_metal,wire_length_um,938763
decap_slice_eco,bench_cycles,12335
decap_slice_eco,bench_cycles_per_record,3
decap_slice_eco,bench_latency_cycles,24
decap_slice_eco,cell_area_um2,9616.94
decap_slice_eco,core_area_um2,32136.7
decap_slice_eco,die_area_um2,36130.4
decap_slice_eco,excepted_endpoints,15
decap_slice_eco,exceptions,7
decap_slice_eco,hold_slack_ns,0.001789
decap_slice_eco,max_delays_ns,0.909
decap_slice_eco,period_ns,0.909
decap_slice_eco,power_mw,70.6806
decap_slice_eco,setup_slack_ns,0.010781
decap_slice_eco,synth_cells,58103
decap_slice_eco,timed_endpoints,57900
decap_slice_eco,wire_length_um,846927
decap_slice_keys,bench_cycles,12335
decap_slice_keys,bench_cycles_per_record,3
decap_slice_keys,bench_latency_cycles,24
decap_slice_keys,cell_area_um2,9852.19
decap_slice_keys,cells_changed,1528
decap_slice_keys,core_area_um2,32136.7
decap_slice_keys,die_area_um2,36130.4
decap_slice_keys,excepted_endpoints,15
decap_slice_keys,exceptions,7
decap_slice_keys,hold_slack_ns,0.000854
decap_slice_keys,max_delays_ns,0.909
decap_slice_keys,period_ns,0.909
decap_slice_keys,power_mw,71.1173
decap_slice_keys,setup_slack_ns,0.002065
decap_slice_keys,synth_cells,59352
decap_slice_keys,timed_endpoints,59580
decap_slice_keys,wire_length_um,877680
