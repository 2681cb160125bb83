name,figure,value
ipred,bench_cycles_8x8,20
ipred,bench_loop_cycles,12
ipred,cell_area_um2,7544.92
ipred,core_area_um2,21155
ipred,die_area_um2,22449.2
ipred,excepted_endpoints,276
ipred,exceptions,18
ipred,hold_slack_ns,0.011666
ipred,max_delays_ns,0.909
ipred,period_ns,0.909
ipred,power_mw,32.304
ipred,setup_slack_ns,0.041138
ipred,synth_cells,42661
ipred,timed_endpoints,31584
ipred,wire_length_um,378743
ipred_eco,bench_cycles_8x8,20
ipred_eco,bench_loop_cycles,12
ipred_eco,cell_area_um2,7544.92
ipred_eco,core_area_um2,21155
ipred_eco,die_area_um2,22449.2
ipred_eco,excepted_endpoints,276
ipred_eco,exceptions,18
ipred_eco,hold_slack_ns,0.011666
ipred_eco,max_delays_ns,0.909
ipred_eco,period_ns,0.909
ipred_eco,power_mw,32.3048
ipred_eco,setup_slack_ns,0.041138
ipred_eco,synth_cells,50565
ipred_eco,timed_endpoints,31588
ipred_eco,wire_length_um,378977
