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
