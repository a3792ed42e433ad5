name,figure,value
mcc_slice,bench_l2_beats_per_kcycle,2000
mcc_slice,bench_lookups_per_kcycle,1000
mcc_slice,bench_slice_beats_per_kcycle,1000
mcc_slice,cell_area_um2,1523.62
mcc_slice,core_area_um2,6074.61
mcc_slice,die_area_um2,6123.6
mcc_slice,excepted_endpoints,0
mcc_slice,exceptions,2
mcc_slice,hold_slack_ns,0.007152
mcc_slice,period_ns,1
mcc_slice,power_mw,13.4988
mcc_slice,setup_slack_ns,0.086386
mcc_slice,synth_cells,7226
mcc_slice,timed_endpoints,11658
mcc_slice,wire_length_um,77262.1
