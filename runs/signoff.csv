name,figure,value
pimc_branch,bench_access_after_idle_cycles_max,9
pimc_branch,bench_access_after_idle_cycles_min,8
pimc_branch,bench_access_behind_cycles_max,10
pimc_branch,bench_access_behind_cycles_min,9
pimc_branch,bench_access_read_cycles_max,9
pimc_branch,bench_access_read_cycles_min,8
pimc_branch,bench_access_write_cycles_max,9
pimc_branch,bench_access_write_cycles_min,8
pimc_branch,bench_cancellation_db,34.832
pimc_branch,bench_clean_interval_cycles,9
pimc_branch,bench_rx_latency_cycles,6
pimc_branch,cell_area_um2,13071.1
pimc_branch,core_area_um2,26983
pimc_branch,die_area_um2,27159.4
pimc_branch,excepted_endpoints,0
pimc_branch,exceptions,2
pimc_branch,hold_slack_ns,0.009406
pimc_branch,period_ns,0.9042
pimc_branch,power_mw,34.6247
pimc_branch,setup_slack_ns,0.01208
pimc_branch,synth_cells,96031
pimc_branch,timed_endpoints,49512
pimc_branch,wire_length_um,425533
pimc_top,bench_access_after_idle_cycles_max,9
pimc_top,bench_access_after_idle_cycles_min,8
pimc_top,bench_access_behind_cycles_max,10
pimc_top,bench_access_behind_cycles_min,9
pimc_top,bench_access_read_cycles_max,9
pimc_top,bench_access_read_cycles_min,8
pimc_top,bench_access_write_cycles_max,9
pimc_top,bench_access_write_cycles_min,8
pimc_top,bench_cancellation_db,34.832
pimc_top,bench_clean_interval_cycles,9
pimc_top,bench_rx_latency_cycles,6
pimc_top,cell_area_um2,5074.44
pimc_top,core_area_um2,128099
pimc_top,die_area_um2,130478
pimc_top,excepted_endpoints,1170
pimc_top,exceptions,15
pimc_top,hold_slack_ns,0.001954
pimc_top,max_delays_ns,18.7621
pimc_top,period_ns,0.9042
pimc_top,power_mw,148.304
pimc_top,setup_slack_ns,0.021851
pimc_top,synth_cells,28596
pimc_top,timed_endpoints,15029
pimc_top,wire_length_um,246519
