name,figure,value
rawc,bench_cycles,26831
rawc,bench_pixels_per_cycle,8
rawc,cell_area_um2,861649
rawc,core_area_um2,3.31887e+06
rawc,die_area_um2,3.40062e+06
rawc,excepted_endpoints,8058
rawc,exceptions,23
rawc,hold_slack_ns,0.093969
rawc,max_delays_ns,8
rawc,period_ns,8.333
rawc,power_mw,121.251
rawc,setup_slack_ns,0.236928
rawc,synth_cells,36841
rawc,timed_endpoints,57382
rawc,wire_length_um,3.20038e+06
