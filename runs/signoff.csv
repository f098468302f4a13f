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
lse_eco1,bench_cycles,8798
lse_eco1,bench_slice_cycles,1024
lse_eco1,bench_steady_end_ns,7240
lse_eco1,bench_steady_start_ns,2120
lse_eco1,cell_area_um2,9029.64
lse_eco1,core_area_um2,44231.6
lse_eco1,die_area_um2,45633.1
lse_eco1,excepted_endpoints,490
lse_eco1,exceptions,12
lse_eco1,hold_slack_ns,0.008001
lse_eco1,max_delays_ns,15
lse_eco1,period_ns,1
lse_eco1,power_mw,103.856
lse_eco1,setup_slack_ns,0.01218
lse_eco1,synth_cells,45985
lse_eco1,timed_endpoints,56122
lse_eco1,wire_length_um,529489
lse_eco2,bench_cycles,8798
lse_eco2,bench_slice_cycles,1024
lse_eco2,bench_steady_end_ns,7240
lse_eco2,bench_steady_start_ns,2120
lse_eco2,cell_area_um2,9169.78
lse_eco2,core_area_um2,44231.6
lse_eco2,die_area_um2,45633.1
lse_eco2,excepted_endpoints,490
lse_eco2,exceptions,12
lse_eco2,hold_slack_ns,0.007985
lse_eco2,max_delays_ns,15
lse_eco2,period_ns,1
lse_eco2,power_mw,103.86
lse_eco2,setup_slack_ns,0.012925
lse_eco2,synth_cells,45985
lse_eco2,timed_endpoints,56122
lse_eco2,wire_length_um,530148
lse_eco3,bench_cycles,8798
lse_eco3,bench_slice_cycles,1024
lse_eco3,bench_steady_end_ns,7240
lse_eco3,bench_steady_start_ns,2120
lse_eco3,cell_area_um2,9169.78
lse_eco3,core_area_um2,44231.6
lse_eco3,die_area_um2,45633.1
lse_eco3,excepted_endpoints,490
lse_eco3,exceptions,12
lse_eco3,hold_slack_ns,0.007985
lse_eco3,max_delays_ns,15
lse_eco3,period_ns,1
lse_eco3,power_mw,103.863
lse_eco3,setup_slack_ns,0.012925
lse_eco3,synth_cells,46009
lse_eco3,timed_endpoints,56130
lse_eco3,wire_length_um,530370
