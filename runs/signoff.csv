name,figure,value
txeq,bench_dac_samples_per_cycle,8
txeq,bench_profile_latency_cycles,4
txeq,bench_sample_latency_cycles,8
txeq,cell_area_um2,6078.52
txeq,core_area_um2,14329.2
txeq,die_area_um2,15410.5
txeq,excepted_endpoints,9839
txeq,exceptions,20
txeq,hold_slack_ns,0.011377
txeq,max_delays_ns,32.25
txeq,period_ns,0.833333
txeq,power_mw,61.5703
txeq,setup_slack_ns,0.03302
txeq,synth_cells,33260
txeq,timed_endpoints,30425
txeq,wire_length_um,288737
txeq_1400,bench_dac_samples_per_cycle,8
txeq_1400,bench_profile_latency_cycles,4
txeq_1400,bench_sample_latency_cycles,8
txeq_1400,cell_area_um2,6338.23
txeq_1400,core_area_um2,14534.4
txeq_1400,die_area_um2,15623.6
txeq_1400,excepted_endpoints,9885
txeq_1400,exceptions,20
txeq_1400,hold_slack_ns,0.013308
txeq_1400,max_delays_ns,29.207
txeq_1400,period_ns,0.714
txeq_1400,power_mw,74.2194
txeq_1400,setup_slack_ns,0.020282
txeq_1400,synth_cells,33919
txeq_1400,timed_endpoints,30488
txeq_1400,wire_length_um,400456
txeq_1400_lp,bench_dac_samples_per_cycle,8
txeq_1400_lp,bench_profile_latency_cycles,4
txeq_1400_lp,bench_sample_latency_cycles,8
txeq_1400_lp,cell_area_um2,6332.08
txeq_1400_lp,core_area_um2,14329.2
txeq_1400_lp,die_area_um2,15410.5
txeq_1400_lp,excepted_endpoints,9884
txeq_1400_lp,exceptions,24
txeq_1400_lp,hold_slack_ns,0.003066
txeq_1400_lp,max_delays_ns,29.207
txeq_1400_lp,period_ns,0.714
txeq_1400_lp,power_mw,38.8357
txeq_1400_lp,setup_slack_ns,0.023891
txeq_1400_lp,synth_cells,33110
txeq_1400_lp,timed_endpoints,23619
txeq_1400_lp,wire_length_um,388655
txeq_1400_slot,bench_dac_samples_per_cycle,8
txeq_1400_slot,bench_profile_latency_cycles,4
txeq_1400_slot,bench_sample_latency_cycles,8
txeq_1400_slot,cell_area_um2,6164.88
txeq_1400_slot,core_area_um2,14329.2
txeq_1400_slot,die_area_um2,15410.5
txeq_1400_slot,excepted_endpoints,9829
txeq_1400_slot,exceptions,20
txeq_1400_slot,hold_slack_ns,0.009642
txeq_1400_slot,max_delays_ns,29.207
txeq_1400_slot,period_ns,0.714
txeq_1400_slot,power_mw,73.3965
txeq_1400_slot,setup_slack_ns,0.020104
txeq_1400_slot,synth_cells,33000
txeq_1400_slot,timed_endpoints,30280
txeq_1400_slot,wire_length_um,373406
txeq_eco1,bench_dac_samples_per_cycle,8
txeq_eco1,bench_profile_latency_cycles,4
txeq_eco1,bench_sample_latency_cycles,8
txeq_eco1,cell_area_um2,6088.78
txeq_eco1,core_area_um2,14329.2
txeq_eco1,die_area_um2,15410.5
txeq_eco1,excepted_endpoints,9885
txeq_eco1,exceptions,20
txeq_eco1,hold_slack_ns,0.009857
txeq_eco1,max_delays_ns,32.25
txeq_eco1,period_ns,0.833333
txeq_eco1,power_mw,61.6613
txeq_eco1,setup_slack_ns,0.033277
txeq_eco1,synth_cells,33532
txeq_eco1,timed_endpoints,30486
txeq_eco1,wire_length_um,289770
txeq_lp,bench_dac_samples_per_cycle,8
txeq_lp,bench_profile_latency_cycles,4
txeq_lp,bench_sample_latency_cycles,8
txeq_lp,cell_area_um2,6444.87
txeq_lp,core_area_um2,14329.2
txeq_lp,die_area_um2,15410.5
txeq_lp,excepted_endpoints,9884
txeq_lp,exceptions,24
txeq_lp,hold_slack_ns,0.009928
txeq_lp,max_delays_ns,32.25
txeq_lp,period_ns,0.833333
txeq_lp,power_mw,33.2782
txeq_lp,setup_slack_ns,0.031006
txeq_lp,synth_cells,32967
txeq_lp,timed_endpoints,23619
txeq_lp,wire_length_um,385492
