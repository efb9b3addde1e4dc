name,figure,value
rawc,bench_cycles,26831
rawc,bench_pixels_per_cycle,8
rawc,cell_area_um2,904878
rawc,core_area_um2,3.31887e+06
rawc,die_area_um2,3.40062e+06
rawc,excepted_endpoints,8637
rawc,exceptions,25
rawc,hold_slack_ns,0.050212
rawc,max_delays_ns,8
rawc,period_ns,8.333
rawc,power_mw,105.833
rawc,setup_slack_ns,0.533157
rawc,synth_cells,38563
rawc,timed_endpoints,61240
rawc,wire_length_um,3.59057e+06
rawc-144,bench_cycles,26832
rawc-144,bench_pixels_per_cycle,8
rawc-144,cell_area_um2,904878
rawc-144,core_area_um2,3.31887e+06
rawc-144,die_area_um2,3.40062e+06
rawc-144,excepted_endpoints,8637
rawc-144,exceptions,25
rawc-144,hold_slack_ns,0.050212
rawc-144,max_delays_ns,6.667
rawc-144,period_ns,6.944
rawc-144,power_mw,127.002
rawc-144,setup_slack_ns,0.038757
rawc-144,synth_cells,38563
rawc-144,timed_endpoints,61240
rawc-144,wire_length_um,3.59057e+06
rawc-row-rules,bench_cycles,26831
rawc-row-rules,bench_pixels_per_cycle,8
rawc-row-rules,cell_area_um2,879195
rawc-row-rules,core_area_um2,3.31887e+06
rawc-row-rules,die_area_um2,3.40062e+06
rawc-row-rules,excepted_endpoints,8243
rawc-row-rules,exceptions,25
rawc-row-rules,hold_slack_ns,0.073415
rawc-row-rules,max_delays_ns,8
rawc-row-rules,period_ns,8.333
rawc-row-rules,power_mw,106.109
rawc-row-rules,setup_slack_ns,0.393425
rawc-row-rules,synth_cells,36103
rawc-row-rules,timed_endpoints,58596
rawc-row-rules,wire_length_um,3.40035e+06
rawc-row-rules-metal,bench_cycles,26831
rawc-row-rules-metal,bench_pixels_per_cycle,8
rawc-row-rules-metal,cell_area_um2,878650
rawc-row-rules-metal,core_area_um2,3.31887e+06
rawc-row-rules-metal,die_area_um2,3.40062e+06
rawc-row-rules-metal,excepted_endpoints,8243
rawc-row-rules-metal,exceptions,25
rawc-row-rules-metal,hold_slack_ns,0.073568
rawc-row-rules-metal,max_delays_ns,8
rawc-row-rules-metal,period_ns,8.333
rawc-row-rules-metal,power_mw,106.097
rawc-row-rules-metal,setup_slack_ns,0.140728
rawc-row-rules-metal,synth_cells,36103
rawc-row-rules-metal,timed_endpoints,58596
rawc-row-rules-metal,wire_length_um,3.40898e+06
rawc-rows,bench_cycles,26831
rawc-rows,bench_pixels_per_cycle,8
rawc-rows,cell_area_um2,842903
rawc-rows,core_area_um2,3.31887e+06
rawc-rows,die_area_um2,3.40062e+06
rawc-rows,excepted_endpoints,8042
rawc-rows,exceptions,25
rawc-rows,hold_slack_ns,0.073637
rawc-rows,max_delays_ns,8
rawc-rows,period_ns,8.333
rawc-rows,power_mw,115.293
rawc-rows,setup_slack_ns,0.227563
rawc-rows,synth_cells,37020
rawc-rows,timed_endpoints,57492
rawc-rows,wire_length_um,3.26696e+06
