name,figure,value
pimc_branch,bench_cancellation_db,34.832
pimc_branch,bench_clean_interval_cycles,9
pimc_branch,bench_rx_latency_cycles,6
pimc_branch,cell_area_um2,13158.6
pimc_branch,core_area_um2,26983
pimc_branch,die_area_um2,27159.4
pimc_branch,excepted_endpoints,0
pimc_branch,exceptions,2
pimc_branch,hold_slack_ns,-0.010457
pimc_branch,period_ns,0.9042
pimc_branch,power_mw,35.4311
pimc_branch,setup_slack_ns,0.026129
pimc_branch,synth_cells,97720
pimc_branch,timed_endpoints,49512
pimc_branch,wire_length_um,427377
