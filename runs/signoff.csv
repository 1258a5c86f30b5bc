name,figure,value
txeq,bench_dac_samples_per_cycle,8
txeq,bench_profile_latency_cycles,4
txeq,bench_sample_latency_cycles,8
txeq,cell_area_um2,6088.99
txeq,core_area_um2,14329.2
txeq,die_area_um2,15410.5
txeq,excepted_endpoints,9829
txeq,exceptions,21
txeq,hold_slack_ns,0.01318
txeq,max_delays_ns,32.25
txeq,period_ns,0.833333
txeq,power_mw,61.8127
txeq,setup_slack_ns,0.023478
txeq,synth_cells,32975
txeq,timed_endpoints,30303
txeq,wire_length_um,288069
