name,figure,value
ipred,bench_cycles_8x8,20
ipred,bench_loop_cycles,12
ipred,cell_area_um2,7594.88
ipred,core_area_um2,21155
ipred,die_area_um2,22449.2
ipred,excepted_endpoints,276
ipred,exceptions,18
ipred,hold_slack_ns,0.011065
ipred,max_delays_ns,0.909
ipred,period_ns,0.909
ipred,power_mw,31.1337
ipred,setup_slack_ns,0.094652
ipred,synth_cells,42242
ipred,timed_endpoints,31618
ipred,wire_length_um,375005
ipred_1200mhz,bench_cycles_8x8,20
ipred_1200mhz,bench_loop_cycles,12
ipred_1200mhz,cell_area_um2,7594.88
ipred_1200mhz,core_area_um2,21155
ipred_1200mhz,die_area_um2,22449.2
ipred_1200mhz,excepted_endpoints,276
ipred_1200mhz,exceptions,18
ipred_1200mhz,hold_slack_ns,0.011065
ipred_1200mhz,max_delays_ns,1.742
ipred_1200mhz,period_ns,0.833
ipred_1200mhz,power_mw,34.0098
ipred_1200mhz,setup_slack_ns,0.020952
ipred_1200mhz,synth_cells,42242
ipred_1200mhz,timed_endpoints,31618
ipred_1200mhz,wire_length_um,375005
ipred_compact,bench_cycles_8x8,20
ipred_compact,bench_loop_cycles,12
ipred_compact,cell_area_um2,7522.58
ipred_compact,cell_power_mw,10.3789
ipred_compact,core_area_um2,17868.3
ipred_compact,die_area_um2,19059.4
ipred_compact,excepted_endpoints,276
ipred_compact,exceptions,18
ipred_compact,hold_slack_ns,0.014871
ipred_compact,max_delays_ns,0.909
ipred_compact,period_ns,0.909
ipred_compact,power_mw,30.6185
ipred_compact,setup_slack_ns,0.019878
ipred_compact,synth_cells,40597
ipred_compact,timed_endpoints,31618
ipred_compact,wire_length_um,344593
