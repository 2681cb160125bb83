name,figure,value
ipred,bench_cycles_8x8,20
ipred,bench_loop_cycles,12
ipred,cell_area_um2,7624.68
ipred,core_area_um2,21155
ipred,die_area_um2,22449.2
ipred,excepted_endpoints,276
ipred,exceptions,18
ipred,hold_slack_ns,0.013056
ipred,max_delays_ns,0.909
ipred,period_ns,0.909
ipred,power_mw,31.0771
ipred,setup_slack_ns,0.096604
ipred,synth_cells,42227
ipred,timed_endpoints,31614
ipred,wire_length_um,372957
ipred_1200mhz,bench_cycles_8x8,20
ipred_1200mhz,bench_loop_cycles,12
ipred_1200mhz,cell_area_um2,7624.68
ipred_1200mhz,core_area_um2,21155
ipred_1200mhz,die_area_um2,22449.2
ipred_1200mhz,excepted_endpoints,276
ipred_1200mhz,exceptions,18
ipred_1200mhz,hold_slack_ns,0.013056
ipred_1200mhz,max_delays_ns,1.742
ipred_1200mhz,period_ns,0.833
ipred_1200mhz,power_mw,33.9458
ipred_1200mhz,setup_slack_ns,0.022904
ipred_1200mhz,synth_cells,42227
ipred_1200mhz,timed_endpoints,31614
ipred_1200mhz,wire_length_um,372957
ipred_compact,bench_cycles_8x8,20
ipred_compact,bench_loop_cycles,12
ipred_compact,cell_area_um2,7243.96
ipred_compact,cell_power_mw,9.99169
ipred_compact,core_area_um2,17868.3
ipred_compact,die_area_um2,19059.4
ipred_compact,excepted_endpoints,276
ipred_compact,exceptions,18
ipred_compact,hold_slack_ns,0.01094
ipred_compact,max_delays_ns,0.909
ipred_compact,period_ns,0.909
ipred_compact,power_mw,30.226
ipred_compact,setup_slack_ns,0.028768
ipred_compact,synth_cells,40442
ipred_compact,timed_endpoints,31614
ipred_compact,wire_length_um,336647
