name,figure,value
atc_slice,bench_cycles,7856
atc_slice,bench_hit_latency_max,7
atc_slice,bench_lookups_per_cycle,4
atc_slice,bench_lookups_per_cycle_random,3.36
atc_slice,cell_area_um2,2655.69
atc_slice,core_area_um2,14174.1
atc_slice,die_area_um2,14696.6
atc_slice,excepted_endpoints,0
atc_slice,exceptions,6
atc_slice,hold_slack_ns,0.010051
atc_slice,period_ns,1
atc_slice,power_mw,28.9406
atc_slice,setup_slack_ns,0.080971
atc_slice,synth_cells,11647
atc_slice,timed_endpoints,25791
atc_slice,wire_length_um,146079
