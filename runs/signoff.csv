name,figure,value
atc_slice,bench_cycles,7886
atc_slice,bench_hit_latency_max,7
atc_slice,bench_lookups_per_cycle,4
atc_slice,bench_lookups_per_cycle_random,3.915
atc_slice,cell_area_um2,2655.69
atc_slice,core_area_um2,14174.1
atc_slice,die_area_um2,14696.6
atc_slice,excepted_endpoints,0
atc_slice,exceptions,6
atc_slice,hold_slack_ns,0.010051
atc_slice,period_ns,1
atc_slice,power_mw,28.7221
atc_slice,setup_slack_ns,0.080971
atc_slice,synth_cells,11647
atc_slice,timed_endpoints,25791
atc_slice,wire_length_um,146079
atc_top,bench_cycles,7886
atc_top,bench_hit_latency_max,7
atc_top,bench_lookups_per_cycle,4
atc_top,bench_lookups_per_cycle_random,3.915
atc_top,cell_area_um2,16440.4
atc_top,core_area_um2,88468.3
atc_top,die_area_um2,89769.3
atc_top,excepted_endpoints,7334
atc_top,exceptions,12
atc_top,hold_slack_ns,0.013652
atc_top,max_delays_ns,4
atc_top,period_ns,1
atc_top,power_mw,146.879
atc_top,setup_slack_ns,0.022999
atc_top,synth_cells,71255
atc_top,timed_endpoints,128499
atc_top,wire_length_um,919801
atc_top_eco1,bench_cycles,7886
atc_top_eco1,bench_hit_latency_max,7
atc_top_eco1,bench_lookups_per_cycle,4
atc_top_eco1,bench_lookups_per_cycle_random,3.915
atc_top_eco1,cell_area_um2,16045.8
atc_top_eco1,core_area_um2,88468.3
atc_top_eco1,die_area_um2,89769.3
atc_top_eco1,excepted_endpoints,7666
atc_top_eco1,exceptions,12
atc_top_eco1,hold_slack_ns,0.009474
atc_top_eco1,max_delays_ns,4
atc_top_eco1,period_ns,1
atc_top_eco1,power_mw,147.19
atc_top_eco1,setup_slack_ns,0.016875
atc_top_eco1,synth_cells,72387
atc_top_eco1,timed_endpoints,128505
atc_top_eco1,wire_length_um,880802
