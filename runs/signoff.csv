name,figure,value
ima_chip,bench_bist_end_ns,904251
ima_chip,bench_bist_start_ns,776651
ima_chip,bench_rx_cells_per_100k_cycles,917
ima_chip,bench_workload_end_ns,6.90764e+06
ima_chip,bench_workload_start_ns,5.90764e+06
ima_chip,cell_area_um2,1.33311e+06
ima_chip,core_area_um2,6.69633e+06
ima_chip,die_area_um2,1.16801e+07
ima_chip,excepted_endpoints,40520
ima_chip,exceptions,43
ima_chip,hold_slack_ns,0.11503
ima_chip,max_delays_ns,10
ima_chip,multicycles,3
ima_chip,period_ns,10
ima_chip,power_mw,103.926
ima_chip,setup_slack_ns,0.207526
ima_chip,synth_cells,42378
ima_chip,timed_endpoints,150557
ima_chip,wire_length_um,5.39133e+06
ima_chip_eco1,bench_bist_end_ns,904451
ima_chip_eco1,bench_bist_start_ns,776851
ima_chip_eco1,bench_rx_cells_per_100k_cycles,915
ima_chip_eco1,bench_workload_end_ns,6.90748e+06
ima_chip_eco1,bench_workload_start_ns,5.90748e+06
ima_chip_eco1,cell_area_um2,1.47586e+06
ima_chip_eco1,core_area_um2,6.69633e+06
ima_chip_eco1,die_area_um2,1.16801e+07
ima_chip_eco1,excepted_endpoints,45172
ima_chip_eco1,exceptions,43
ima_chip_eco1,hold_slack_ns,0.07431
ima_chip_eco1,max_delays_ns,10
ima_chip_eco1,multicycles,3
ima_chip_eco1,period_ns,10
ima_chip_eco1,power_mw,105.089
ima_chip_eco1,setup_slack_ns,0.234239
ima_chip_eco1,synth_cells,47765
ima_chip_eco1,timed_endpoints,164553
ima_chip_eco1,wire_length_um,5.75173e+06
ima_chip_long_delay,bench_bist_end_ns,1.00705e+06
ima_chip_long_delay,bench_bist_start_ns,776851
ima_chip_long_delay,bench_bist_stretch1_end_ns,778895
ima_chip_long_delay,bench_bist_stretch1_start_ns,776335
ima_chip_long_delay,bench_bist_stretch2_end_ns,801935
ima_chip_long_delay,bench_bist_stretch2_start_ns,796815
ima_chip_long_delay,bench_bist_stretch3_end_ns,842895
ima_chip_long_delay,bench_bist_stretch3_start_ns,837775
ima_chip_long_delay,bench_bist_stretch4_end_ns,919695
ima_chip_long_delay,bench_bist_stretch4_start_ns,914575
ima_chip_long_delay,bench_bist_stretch5_end_ns,963215
ima_chip_long_delay,bench_bist_stretch5_start_ns,955535
ima_chip_long_delay,bench_bist_window_end_ns,778895
ima_chip_long_delay,bench_bist_window_start_ns,776335
ima_chip_long_delay,bench_differential_delay_cells,288
ima_chip_long_delay,bench_rx_cells_per_100k_cycles,915
ima_chip_long_delay,bench_workload_end_ns,6.90748e+06
ima_chip_long_delay,bench_workload_start_ns,5.90748e+06
ima_chip_long_delay,cell_area_um2,1.46931e+06
ima_chip_long_delay,core_area_um2,1.02186e+07
ima_chip_long_delay,die_area_um2,1.63631e+07
ima_chip_long_delay,excepted_endpoints,45800
ima_chip_long_delay,exceptions,43
ima_chip_long_delay,hold_slack_ns,0.083651
ima_chip_long_delay,max_delays_ns,10
ima_chip_long_delay,multicycles,3
ima_chip_long_delay,period_ns,10
ima_chip_long_delay,power_mw,167.581
ima_chip_long_delay,setup_slack_ns,0.440142
ima_chip_long_delay,synth_cells,46072
ima_chip_long_delay,timed_endpoints,166270
ima_chip_long_delay,wire_length_um,5.90303e+06
