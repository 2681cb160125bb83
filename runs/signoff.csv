name,figure,value
ipred,bench_cycles_8x8,20
ipred,bench_loop_cycles,12
ipred,cell_area_um2,7688.53
ipred,core_area_um2,21155
ipred,die_area_um2,22449.2
ipred,excepted_endpoints,276
ipred,exceptions,18
ipred,hold_slack_ns,0.010926
ipred,max_delays_ns,0.909
ipred,period_ns,0.909
ipred,power_mw,32.698
ipred,setup_slack_ns,0.097365
ipred,synth_cells,42582
ipred,timed_endpoints,31588
ipred,wire_length_um,386965
ipred_1200mhz,bench_cycles_8x8,20
ipred_1200mhz,bench_loop_cycles,12
ipred_1200mhz,cell_area_um2,7688.53
ipred_1200mhz,core_area_um2,21155
ipred_1200mhz,die_area_um2,22449.2
ipred_1200mhz,excepted_endpoints,276
ipred_1200mhz,exceptions,18
ipred_1200mhz,hold_slack_ns,0.010926
ipred_1200mhz,max_delays_ns,1.742
ipred_1200mhz,period_ns,0.833
ipred_1200mhz,power_mw,35.7172
ipred_1200mhz,setup_slack_ns,0.023666
ipred_1200mhz,synth_cells,42582
ipred_1200mhz,timed_endpoints,31588
ipred_1200mhz,wire_length_um,386965
