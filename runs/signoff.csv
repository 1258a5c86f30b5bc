name,figure,value
txeq,bench_dac_samples_per_cycle,8
txeq,bench_profile_latency_cycles,4
txeq,bench_sample_latency_cycles,8
txeq,cell_area_um2,6096.47
txeq,core_area_um2,14329.2
txeq,die_area_um2,15410.5
txeq,excepted_endpoints,9867
txeq,exceptions,20
txeq,hold_slack_ns,0.010988
txeq,max_delays_ns,32.25
txeq,period_ns,0.833333
txeq,power_mw,61.6688
txeq,setup_slack_ns,0.081194
txeq,synth_cells,33427
txeq,timed_endpoints,30537
txeq,wire_length_um,288150
txeq_1400,bench_dac_samples_per_cycle,8
txeq_1400,bench_profile_latency_cycles,4
txeq_1400,bench_sample_latency_cycles,8
txeq_1400,cell_area_um2,6202.42
txeq_1400,core_area_um2,14534.4
txeq_1400,die_area_um2,15623.6
txeq_1400,excepted_endpoints,9913
txeq_1400,exceptions,20
txeq_1400,hold_slack_ns,0.012877
txeq_1400,max_delays_ns,29.207
txeq_1400,period_ns,0.714
txeq_1400,power_mw,73.3782
txeq_1400,setup_slack_ns,0.023091
txeq_1400,synth_cells,33592
txeq_1400,timed_endpoints,30600
txeq_1400,wire_length_um,361987
txeq_1400_lp,bench_dac_samples_per_cycle,8
txeq_1400_lp,bench_profile_latency_cycles,4
txeq_1400_lp,bench_sample_latency_cycles,8
txeq_1400_lp,cell_area_um2,6388.87
txeq_1400_lp,core_area_um2,14329.2
txeq_1400_lp,die_area_um2,15410.5
txeq_1400_lp,excepted_endpoints,9912
txeq_1400_lp,exceptions,24
txeq_1400_lp,hold_slack_ns,0.00983
txeq_1400_lp,max_delays_ns,29.207
txeq_1400_lp,period_ns,0.714
txeq_1400_lp,power_mw,38.8532
txeq_1400_lp,setup_slack_ns,0.021645
txeq_1400_lp,synth_cells,33199
txeq_1400_lp,timed_endpoints,23703
txeq_1400_lp,wire_length_um,389493
txeq_1400_slot,bench_dac_samples_per_cycle,8
txeq_1400_slot,bench_profile_latency_cycles,4
txeq_1400_slot,bench_sample_latency_cycles,8
txeq_1400_slot,cell_area_um2,6228.23
txeq_1400_slot,core_area_um2,14329.2
txeq_1400_slot,die_area_um2,15410.5
txeq_1400_slot,excepted_endpoints,9857
txeq_1400_slot,exceptions,20
txeq_1400_slot,hold_slack_ns,0.011274
txeq_1400_slot,max_delays_ns,29.207
txeq_1400_slot,period_ns,0.714
txeq_1400_slot,power_mw,73.7693
txeq_1400_slot,setup_slack_ns,0.015281
txeq_1400_slot,synth_cells,33273
txeq_1400_slot,timed_endpoints,30392
txeq_1400_slot,wire_length_um,379547
txeq_eco1,bench_dac_samples_per_cycle,8
txeq_eco1,bench_profile_latency_cycles,4
txeq_eco1,bench_sample_latency_cycles,8
txeq_eco1,cell_area_um2,6110.1
txeq_eco1,core_area_um2,14329.2
txeq_eco1,die_area_um2,15410.5
txeq_eco1,excepted_endpoints,9913
txeq_eco1,exceptions,20
txeq_eco1,hold_slack_ns,0.010866
txeq_eco1,max_delays_ns,32.25
txeq_eco1,period_ns,0.833333
txeq_eco1,power_mw,61.7983
txeq_eco1,setup_slack_ns,0.059882
txeq_eco1,synth_cells,33163
txeq_eco1,timed_endpoints,30598
txeq_eco1,wire_length_um,290773
txeq_lp,bench_dac_samples_per_cycle,8
txeq_lp,bench_profile_latency_cycles,4
txeq_lp,bench_sample_latency_cycles,8
txeq_lp,cell_area_um2,6422.68
txeq_lp,core_area_um2,14329.2
txeq_lp,die_area_um2,15410.5
txeq_lp,excepted_endpoints,9912
txeq_lp,exceptions,24
txeq_lp,hold_slack_ns,0.011353
txeq_lp,max_delays_ns,32.25
txeq_lp,period_ns,0.833333
txeq_lp,power_mw,33.7122
txeq_lp,setup_slack_ns,0.031109
txeq_lp,synth_cells,32965
txeq_lp,timed_endpoints,23703
txeq_lp,wire_length_um,396981
