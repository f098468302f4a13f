name,figure,value
lse,bench_cycles,8786
lse,bench_slice_cycles,1024
lse,bench_steady_end_ns,7240
lse,bench_steady_start_ns,2120
lse,cell_area_um2,9023.59
lse,core_area_um2,44231.6
lse,die_area_um2,45633.1
lse,excepted_endpoints,488
lse,exceptions,12
lse,hold_slack_ns,0.008001
lse,max_delays_ns,15
lse,period_ns,1
lse,power_mw,103.851
lse,setup_slack_ns,0.013921
lse,synth_cells,45769
lse,timed_endpoints,56098
lse,wire_length_um,528024
