name,figure,value
trout_slice,bench_completions_per_cycle,2
trout_slice,cell_area_um2,5011.04
trout_slice,core_area_um2,12631.9
trout_slice,die_area_um2,13233.9
trout_slice,excepted_endpoints,620
trout_slice,exceptions,12
trout_slice,hold_slack_ns,0.003295
trout_slice,max_delays_ns,1.75
trout_slice,period_ns,1.25
trout_slice,power_mw,51.3637
trout_slice,setup_slack_ns,0.009336
trout_slice,synth_cells,25565
trout_slice,timed_endpoints,26490
trout_slice,wire_length_um,246374
trout_slice_eco,bench_completions_per_cycle,2
trout_slice_eco,cell_area_um2,5100.08
trout_slice_eco,core_area_um2,12631.9
trout_slice_eco,die_area_um2,13233.9
trout_slice_eco,excepted_endpoints,620
trout_slice_eco,exceptions,12
trout_slice_eco,hold_slack_ns,0.00032
trout_slice_eco,max_delays_ns,1.75
trout_slice_eco,period_ns,1.25
trout_slice_eco,power_mw,51.4278
trout_slice_eco,setup_slack_ns,0.012492
trout_slice_eco,synth_cells,26164
trout_slice_eco,timed_endpoints,26490
trout_slice_eco,wire_length_um,275882
trout_top,bench_completions_per_cycle,2
trout_top,cell_area_um2,4750.76
trout_top,core_area_um2,67770.2
trout_top,die_area_um2,68910.9
trout_top,excepted_endpoints,424
trout_top,exceptions,10
trout_top,hold_slack_ns,0.005163
trout_top,max_delays_ns,1.25
trout_top,period_ns,1.25
trout_top,power_mw,219.201
trout_top,setup_slack_ns,0.07683
trout_top,synth_cells,17765
trout_top,timed_endpoints,31678
trout_top,wire_length_um,219291
trout_top_eco,bench_completions_per_cycle,2
trout_top_eco,cell_area_um2,4750.76
trout_top_eco,core_area_um2,67770.2
trout_top_eco,die_area_um2,68910.9
trout_top_eco,excepted_endpoints,424
trout_top_eco,exceptions,10
trout_top_eco,hold_slack_ns,0.005163
trout_top_eco,max_delays_ns,1.25
trout_top_eco,period_ns,1.25
trout_top_eco,power_mw,219.458
trout_top_eco,setup_slack_ns,0.07683
trout_top_eco,synth_cells,17765
trout_top_eco,timed_endpoints,31678
trout_top_eco,wire_length_um,219291
