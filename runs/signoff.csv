name,figure,value
equ_lane,bench_block_cycles,128
equ_lane,bench_block_cycles_400g,128
equ_lane,bench_loop_cycles,194
equ_lane,bench_loop_cycles_400g,178
equ_lane,bench_loop_cycles_timeout,244
equ_lane,cell_area_um2,8149.62
equ_lane,core_area_um2,17717
equ_lane,die_area_um2,17751.7
equ_lane,excepted_endpoints,8
equ_lane,exceptions,4
equ_lane,hold_slack_ns,0.004681
equ_lane,period_ns,1
equ_lane,power_mw,42.7001
equ_lane,setup_slack_ns,0.014113
equ_lane,synth_cells,60297
equ_lane,timed_endpoints,23176
equ_lane,wire_length_um,309012
equ_top,bench_block_cycles,128
equ_top,bench_block_cycles_400g,128
equ_top,bench_loop_cycles,194
equ_top,bench_loop_cycles_400g,178
equ_top,bench_loop_cycles_timeout,244
equ_top,cell_area_um2,5749.59
equ_top,core_area_um2,196537
equ_top,die_area_um2,196858
equ_top,excepted_endpoints,176
equ_top,exceptions,18
equ_top,hold_slack_ns,0.002346
equ_top,max_delays_ns,1
equ_top,period_ns,1
equ_top,power_mw,357.413
equ_top,setup_slack_ns,0.004732
equ_top,synth_cells,34182
equ_top,timed_endpoints,41813
equ_top,wire_length_um,336669
