name,figure,value
kankan_corr,bench_bist_cycles,10251
kankan_corr,bench_bist_end_ns,112533
kankan_corr,bench_bist_start_ns,27113.1
kankan_corr,bench_block_cycles,115556
kankan_corr,cell_area_um2,1.42422e+06
kankan_corr,core_area_um2,4.87314e+06
kankan_corr,die_area_um2,8.60413e+06
kankan_corr,excepted_endpoints,3586
kankan_corr,exceptions,22
kankan_corr,hold_slack_ns,0.036204
kankan_corr,max_delays_ns,88.666
kankan_corr,period_ns,8.333
kankan_corr,power_mw,45.4339
kankan_corr,setup_slack_ns,0.068639
kankan_corr,synth_cells,68984
kankan_corr,timed_endpoints,99001
kankan_corr,wire_length_um,6.86583e+06
