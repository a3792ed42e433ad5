name,figure,value
mcc_slice,bench_l2_beats_per_kcycle,2000
mcc_slice,bench_lookups_per_kcycle,1000
mcc_slice,bench_slice_beats_per_kcycle,1000
mcc_slice,cell_area_um2,1443.57
mcc_slice,core_area_um2,6074.61
mcc_slice,die_area_um2,6123.6
mcc_slice,excepted_endpoints,0
mcc_slice,exceptions,2
mcc_slice,hold_slack_ns,0.00477
mcc_slice,period_ns,0.909
mcc_slice,power_mw,10.4005
mcc_slice,setup_slack_ns,0.038814
mcc_slice,synth_cells,7121
mcc_slice,timed_endpoints,11662
mcc_slice,wire_length_um,76277.3
mcc_top,bench_l2_beats_per_kcycle,2000
mcc_top,bench_lookups_per_kcycle,1000
mcc_top,bench_slice_beats_per_kcycle,1000
mcc_top,cell_area_um2,6590.28
mcc_top,core_area_um2,94270.9
mcc_top,die_area_um2,106314
mcc_top,excepted_endpoints,8
mcc_top,exceptions,6
mcc_top,hold_slack_ns,0.003834
mcc_top,max_delays_ns,10.909
mcc_top,period_ns,0.909
mcc_top,power_mw,107.174
mcc_top,setup_slack_ns,0.017494
mcc_top,synth_cells,26103
mcc_top,timed_endpoints,44990
mcc_top,wire_length_um,748188
mcc_top-b,bench_l2_beats_per_kcycle,2000
mcc_top-b,bench_lookups_per_kcycle,1000
mcc_top-b,bench_slice_beats_per_kcycle,1000
mcc_top-b,cell_area_um2,6552.72
mcc_top-b,core_area_um2,94270.9
mcc_top-b,die_area_um2,95682.5
mcc_top-b,excepted_endpoints,8
mcc_top-b,exceptions,6
mcc_top-b,hold_slack_ns,0.006412
mcc_top-b,max_delays_ns,10.909
mcc_top-b,period_ns,0.909
mcc_top-b,power_mw,106.635
mcc_top-b,setup_slack_ns,0.010937
mcc_top-b,synth_cells,26103
mcc_top-b,timed_endpoints,44990
mcc_top-b,wire_length_um,726582
