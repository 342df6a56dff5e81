name,figure,value
lemur_bha,bench_beam_samples_per_cycle,0.5
lemur_bha,bench_hop_latency_cycles,7
lemur_bha,bench_hop_samples_per_cycle,1
lemur_bha,cell_area_um2,13791.9
lemur_bha,core_area_um2,43814.4
lemur_bha,die_area_um2,45642.1
lemur_bha,excepted_endpoints,2124
lemur_bha,exceptions,10
lemur_bha,hold_slack_ns,0.003694
lemur_bha,max_delays_ns,0.94
lemur_bha,period_ns,0.941176
lemur_bha,power_mw,90.1735
lemur_bha,setup_slack_ns,0.011203
lemur_bha,synth_cells,87109
lemur_bha,timed_endpoints,66482
lemur_bha,wire_length_um,851839
