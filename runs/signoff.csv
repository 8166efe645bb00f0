name,figure,value
fhc_slice,bench_cycles_per_vector,85.96
fhc_slice,bench_update_cycles,910
fhc_slice,cell_area_um2,13895.4
fhc_slice,core_area_um2,57715.3
fhc_slice,die_area_um2,59839.1
fhc_slice,excepted_endpoints,4
fhc_slice,exceptions,6
fhc_slice,hold_slack_ns,0.003465
fhc_slice,max_delays_ns,0.49
fhc_slice,period_ns,0.98
fhc_slice,power_mw,94.6205
fhc_slice,setup_slack_ns,0.03037
fhc_slice,synth_cells,99471
fhc_slice,timed_endpoints,53149
fhc_slice,wire_length_um,862766
fhc_slice_eco,bench_cycles_per_vector,85.96
fhc_slice_eco,bench_update_cycles,910
fhc_slice_eco,cell_area_um2,13901.8
fhc_slice_eco,core_area_um2,57715.3
fhc_slice_eco,die_area_um2,59839.1
fhc_slice_eco,excepted_endpoints,4
fhc_slice_eco,exceptions,6
fhc_slice_eco,hold_slack_ns,0.004868
fhc_slice_eco,max_delays_ns,0.9615
fhc_slice_eco,period_ns,0.943
fhc_slice_eco,power_mw,97.8177
fhc_slice_eco,setup_slack_ns,0.005605
fhc_slice_eco,synth_cells,99471
fhc_slice_eco,timed_endpoints,53149
fhc_slice_eco,wire_length_um,862846
