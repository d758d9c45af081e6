name,figure,value
cte,bench_cycles,27199
cte,bench_decap_beats_per_kcycle,1000
cte,bench_decap_mixed576_beats_per_kcycle,1000
cte,bench_decap_mixed_beats_per_kcycle,999
cte,bench_encap_beats_per_kcycle,1000
cte,bench_encap_latency_cycles,9
cte,bench_idle_from_ns,3145
cte,bench_idle_to_ns,5872
cte,bench_partial_decap_in_beats_per_kcycle,177
cte,bench_partial_from_ns,404
cte,bench_partial_to_ns,18584
cte,bench_power_decap_in_beats_per_kcycle,710
cte,bench_power_encap_out_beats_per_kcycle,716
cte,bench_power_from_ns,15931
cte,bench_power_to_ns,19567
cte,cell_area_um2,12857.6
cte,core_area_um2,56489.3
cte,die_area_um2,60921.2
cte,excepted_endpoints,4786
cte,exceptions,10
cte,hold_slack_ns,0.003043
cte,max_delays_ns,0.909
cte,period_ns,0.909
cte,power_mw,29.9623
cte,setup_slack_ns,0.051426
cte,synth_cells,53101
cte,timed_endpoints,148565
cte,wire_length_um,729498
