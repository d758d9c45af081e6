name,figure,value
cte,bench_cycles,27199
cte,bench_decap_beats_per_kcycle,1000
cte,bench_decap_mixed576_beats_per_kcycle,1000
cte,bench_decap_mixed_beats_per_kcycle,999
cte,bench_dscp_frames_after_completion,19
cte,bench_dscp_frames_before_setup,16
cte,bench_dscp_frames_in_window,54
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
cte,cell_area_um2,11938.3
cte,core_area_um2,56489.3
cte,die_area_um2,60921.2
cte,excepted_endpoints,4886
cte,exceptions,10
cte,hold_slack_ns,0.012989
cte,max_delays_ns,0.909
cte,period_ns,0.909
cte,power_mw,22.4042
cte,setup_slack_ns,0.057504
cte,synth_cells,50849
cte,timed_endpoints,139552
cte,wire_length_um,722328
cte-eco,bench_cycles,27199
cte-eco,bench_decap_beats_per_kcycle,1000
cte-eco,bench_decap_mixed576_beats_per_kcycle,1000
cte-eco,bench_decap_mixed_beats_per_kcycle,999
cte-eco,bench_dscp_frames_after_completion,19
cte-eco,bench_dscp_frames_before_setup,16
cte-eco,bench_dscp_frames_in_window,54
cte-eco,bench_encap_beats_per_kcycle,1000
cte-eco,bench_encap_latency_cycles,9
cte-eco,bench_idle_from_ns,3145
cte-eco,bench_idle_to_ns,5872
cte-eco,bench_partial_decap_in_beats_per_kcycle,177
cte-eco,bench_partial_from_ns,404
cte-eco,bench_partial_to_ns,18584
cte-eco,bench_power_decap_in_beats_per_kcycle,710
cte-eco,bench_power_encap_out_beats_per_kcycle,716
cte-eco,bench_power_from_ns,15931
cte-eco,bench_power_to_ns,19567
cte-eco,cell_area_um2,12952.8
cte-eco,core_area_um2,56489.3
cte-eco,die_area_um2,60921.2
cte-eco,excepted_endpoints,4886
cte-eco,exceptions,10
cte-eco,hold_slack_ns,0.011449
cte-eco,max_delays_ns,0.909
cte-eco,period_ns,0.909
cte-eco,power_mw,30.0015
cte-eco,setup_slack_ns,0.050003
cte-eco,synth_cells,54021
cte-eco,timed_endpoints,148924
cte-eco,wire_length_um,741509
cte-fast,bench_cycles,27754
cte-fast,bench_decap_beats_per_kcycle,1000
cte-fast,bench_decap_mixed576_beats_per_kcycle,1000
cte-fast,bench_decap_mixed_beats_per_kcycle,1000
cte-fast,bench_decap_mixed_mtu1500_a_beats_per_kcycle,1000
cte-fast,bench_decap_mixed_mtu1500_b_beats_per_kcycle,1000
cte-fast,bench_decap_mixed_mtu1500_b_whole130_beats_per_kcycle,1000
cte-fast,bench_decap_mixed_mtu576_a_beats_per_kcycle,1000
cte-fast,bench_decap_mixed_mtu576_b_beats_per_kcycle,1000
cte-fast,bench_decap_mixed_pairs_beats_per_kcycle,1000
cte-fast,bench_decap_mixed_pairs_latency_cycles,14
cte-fast,bench_decap_mixed_split8_a_beats_per_kcycle,1000
cte-fast,bench_decap_mixed_split8_b_beats_per_kcycle,1000
cte-fast,bench_decap_mixed_whole83_beats_per_kcycle,1000
cte-fast,bench_dscp_frames_after_completion,17
cte-fast,bench_dscp_frames_before_setup,16
cte-fast,bench_dscp_frames_in_window,63
cte-fast,bench_encap_beats_per_kcycle,1000
cte-fast,bench_encap_latency_cycles,9
cte-fast,bench_idle_from_ns,3123
cte-fast,bench_idle_to_ns,5523
cte-fast,bench_partial_decap_in_beats_per_kcycle,177
cte-fast,bench_partial_from_ns,371
cte-fast,bench_partial_to_ns,16371
cte-fast,bench_power_decap_in_beats_per_kcycle,710
cte-fast,bench_power_encap_out_beats_per_kcycle,713
cte-fast,bench_power_from_ns,14376
cte-fast,bench_power_to_ns,17576
cte-fast,cell_area_um2,11640.6
cte-fast,core_area_um2,56489.3
cte-fast,die_area_um2,60921.2
cte-fast,excepted_endpoints,356
cte-fast,exceptions,10
cte-fast,hold_slack_ns,0.013864
cte-fast,max_delays_ns,0.8
cte-fast,period_ns,0.8
cte-fast,power_mw,25.7428
cte-fast,setup_slack_ns,0.057202
cte-fast,synth_cells,51244
cte-fast,timed_endpoints,141352
cte-fast,wire_length_um,674426
cte-metal,bench_cycles,27199
cte-metal,bench_decap_beats_per_kcycle,1000
cte-metal,bench_decap_mixed576_beats_per_kcycle,1000
cte-metal,bench_decap_mixed_beats_per_kcycle,999
cte-metal,bench_dscp_frames_after_completion,19
cte-metal,bench_dscp_frames_before_setup,16
cte-metal,bench_dscp_frames_in_window,54
cte-metal,bench_encap_beats_per_kcycle,1000
cte-metal,bench_encap_latency_cycles,9
cte-metal,bench_idle_from_ns,3145
cte-metal,bench_idle_to_ns,5872
cte-metal,bench_partial_decap_in_beats_per_kcycle,177
cte-metal,bench_partial_from_ns,404
cte-metal,bench_partial_to_ns,18584
cte-metal,bench_power_decap_in_beats_per_kcycle,710
cte-metal,bench_power_encap_out_beats_per_kcycle,716
cte-metal,bench_power_from_ns,15931
cte-metal,bench_power_to_ns,19567
cte-metal,cell_area_um2,11938.3
cte-metal,core_area_um2,56489.3
cte-metal,die_area_um2,60921.2
cte-metal,excepted_endpoints,4888
cte-metal,exceptions,10
cte-metal,hold_slack_ns,0.012991
cte-metal,max_delays_ns,0.909
cte-metal,period_ns,0.909
cte-metal,power_mw,22.4042
cte-metal,setup_slack_ns,0.057504
cte-metal,synth_cells,50418
cte-metal,timed_endpoints,139559
cte-metal,wire_length_um,722798
