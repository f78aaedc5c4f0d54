name,figure,value
trout_slice,bench_completions_per_cycle,2
trout_slice,cell_area_um2,5042.16
trout_slice,core_area_um2,10081
trout_slice,die_area_um2,10619.5
trout_slice,excepted_endpoints,620
trout_slice,exceptions,12
trout_slice,hold_slack_ns,0.005531
trout_slice,max_delays_ns,1.75
trout_slice,period_ns,1.25
trout_slice,power_mw,51.2136
trout_slice,setup_slack_ns,-0.015347
trout_slice,synth_cells,25527
trout_slice,timed_endpoints,26478
trout_slice,wire_length_um,241010
