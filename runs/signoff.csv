name,figure,value
cte,bench_cycles,27199
cte,bench_decap_beats_per_kcycle,1000
cte,bench_decap_mixed_beats_per_kcycle,818
cte,bench_encap_beats_per_kcycle,1000
cte,bench_encap_latency_cycles,9
cte,bench_idle_from_ns,3145
cte,bench_idle_to_ns,5872
cte,bench_partial_decap_in_beats_per_kcycle,176
cte,bench_partial_from_ns,404
cte,bench_partial_to_ns,18584
cte,bench_power_decap_in_beats_per_kcycle,710
cte,bench_power_encap_out_beats_per_kcycle,716
cte,bench_power_from_ns,15931
cte,bench_power_to_ns,19567
cte,cell_area_um2,11975.9
cte,core_area_um2,56489.3
cte,die_area_um2,60921.2
cte,excepted_endpoints,4728
cte,exceptions,10
cte,hold_slack_ns,0.010906
cte,max_delays_ns,0.909
cte,period_ns,0.909
cte,power_mw,27.0951
cte,setup_slack_ns,0.110777
cte,synth_cells,52390
cte,timed_endpoints,145396
cte,wire_length_um,704505
