name,figure,value
kankan_corr,bench_bist_cycles,10251
kankan_corr,bench_bist_end_ns,112533
kankan_corr,bench_bist_start_ns,27113.1
kankan_corr,bench_block_cycles,115556
kankan_corr,cell_area_um2,1.50182e+06
kankan_corr,core_area_um2,5.00757e+06
kankan_corr,die_area_um2,8.78245e+06
kankan_corr,excepted_endpoints,3626
kankan_corr,exceptions,22
kankan_corr,hold_slack_ns,0.037681
kankan_corr,max_delays_ns,88.666
kankan_corr,period_ns,8.333
kankan_corr,power_mw,77.6792
kankan_corr,setup_slack_ns,0.245848
kankan_corr,synth_cells,79653
kankan_corr,timed_endpoints,98562
kankan_corr,wire_length_um,6.71038e+06
