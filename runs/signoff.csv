name,figure,value
ipred,bench_cycles_8x8,20
ipred,bench_loop_cycles,12
ipred,cell_area_um2,7565.93
ipred,core_area_um2,21155
ipred,die_area_um2,22449.2
ipred,excepted_endpoints,276
ipred,exceptions,18
ipred,hold_slack_ns,0.013508
ipred,max_delays_ns,0.909
ipred,period_ns,0.909
ipred,power_mw,31.0004
ipred,setup_slack_ns,0.092484
ipred,synth_cells,42272
ipred,timed_endpoints,31652
ipred,wire_length_um,369526
ipred_1200mhz,bench_cycles_8x8,20
ipred_1200mhz,bench_loop_cycles,12
ipred_1200mhz,cell_area_um2,7565.93
ipred_1200mhz,core_area_um2,21155
ipred_1200mhz,die_area_um2,22449.2
ipred_1200mhz,excepted_endpoints,276
ipred_1200mhz,exceptions,18
ipred_1200mhz,hold_slack_ns,0.013508
ipred_1200mhz,max_delays_ns,1.742
ipred_1200mhz,period_ns,0.833
ipred_1200mhz,power_mw,33.8621
ipred_1200mhz,setup_slack_ns,0.018784
ipred_1200mhz,synth_cells,42272
ipred_1200mhz,timed_endpoints,31652
ipred_1200mhz,wire_length_um,369526
ipred_compact,bench_cycles_8x8,20
ipred_compact,bench_loop_cycles,12
ipred_compact,cell_area_um2,7467.26
ipred_compact,cell_power_mw,10.3597
ipred_compact,core_area_um2,17868.3
ipred_compact,die_area_um2,19059.4
ipred_compact,excepted_endpoints,276
ipred_compact,exceptions,18
ipred_compact,hold_slack_ns,0.012698
ipred_compact,max_delays_ns,0.909
ipred_compact,period_ns,0.909
ipred_compact,power_mw,30.5951
ipred_compact,setup_slack_ns,0.024596
ipred_compact,synth_cells,40834
ipred_compact,timed_endpoints,31652
ipred_compact,wire_length_um,346738
