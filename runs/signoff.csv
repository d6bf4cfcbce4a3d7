name,figure,value
fft_engine,bench_busy_end_ns,17205.8
fft_engine,bench_busy_start_ns,13012.5
fft_engine,bench_column_cycles,4608
fft_engine,bench_head_cycles,3
fft_engine,bench_idle_end_ns,26324.9
fft_engine,bench_idle_start_ns,24505.1
fft_engine,cell_area_um2,7666.35
fft_engine,core_area_um2,163364
fft_engine,die_area_um2,165166
fft_engine,excepted_endpoints,22898
fft_engine,exceptions,10
fft_engine,hold_slack_ns,0.002548
fft_engine,max_delays_ns,10.909
fft_engine,period_ns,0.909
fft_engine,power_mw,405.339
fft_engine,setup_slack_ns,0.010279
fft_engine,synth_cells,39154
fft_engine,timed_endpoints,40485
fft_engine,wire_length_um,775872
fft_engine_b,bench_busy_end_ns,17205.8
fft_engine_b,bench_busy_start_ns,13012.5
fft_engine_b,bench_column_cycles,4608
fft_engine_b,bench_head_cycles,2
fft_engine_b,bench_idle_end_ns,26324.9
fft_engine_b,bench_idle_start_ns,24505.1
fft_engine_b,cell_area_um2,7647.55
fft_engine_b,core_area_um2,163364
fft_engine_b,die_area_um2,165166
fft_engine_b,excepted_endpoints,300
fft_engine_b,exceptions,8
fft_engine_b,hold_slack_ns,0.001331
fft_engine_b,max_delays_ns,0.909
fft_engine_b,period_ns,0.909
fft_engine_b,power_mw,405.426
fft_engine_b,setup_slack_ns,0.010801
fft_engine_b,synth_cells,58898
fft_engine_b,timed_endpoints,32955
fft_engine_b,wire_length_um,767444
fft_lane,bench_busy_end_ns,17205.8
fft_lane,bench_busy_start_ns,13012.5
fft_lane,bench_column_cycles,4608
fft_lane,bench_head_cycles,3
fft_lane,bench_idle_end_ns,26324.9
fft_lane,bench_idle_start_ns,24505.1
fft_lane,cell_area_um2,7547.25
fft_lane,core_area_um2,21215.6
fft_lane,die_area_um2,21919.2
fft_lane,excepted_endpoints,0
fft_lane,exceptions,2
fft_lane,hold_slack_ns,0.011633
fft_lane,period_ns,0.909
fft_lane,power_mw,83.4795
fft_lane,setup_slack_ns,0.004398
fft_lane,synth_cells,55548
fft_lane,timed_endpoints,22996
fft_lane,wire_length_um,353588
fft_split,bench_busy_end_ns,17205.8
fft_split,bench_busy_start_ns,13012.5
fft_split,bench_column_cycles,4608
fft_split,bench_head_cycles,3
fft_split,bench_idle_end_ns,26324.9
fft_split,bench_idle_start_ns,24505.1
fft_split,cell_area_um2,6067.85
fft_split,core_area_um2,15272.3
fft_split,die_area_um2,15920.5
fft_split,excepted_endpoints,0
fft_split,exceptions,2
fft_split,hold_slack_ns,0.011179
fft_split,period_ns,0.909
fft_split,power_mw,41.0603
fft_split,setup_slack_ns,0.002877
fft_split,synth_cells,45165
fft_split,timed_endpoints,13029
fft_split,wire_length_um,270441
