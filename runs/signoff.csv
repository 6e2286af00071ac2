name,figure,value
vagu,bench_cycles,5315
vagu,bench_issue_to_queue_cycles,12
vagu,bench_mbist_cycles,3095
vagu,bench_stream_elements_per_cycle,8
vagu,cell_area_um2,11294.9
vagu,core_area_um2,111539
vagu,die_area_um2,111539
vagu,excepted_endpoints,2520
vagu,exceptions,18
vagu,hold_slack_ns,0.003699
vagu,max_delays_ns,22.727
vagu,period_ns,0.909
vagu,power_mw,245.715
vagu,setup_slack_ns,0.047634
vagu,synth_cells,35343
vagu,timed_endpoints,138106
vagu,wire_length_um,917843
vagu_lane,bench_cycles,2935
vagu_lane,bench_stream_end_ns,2782.9
vagu_lane,bench_stream_start_ns,114.989
vagu_lane,cell_area_um2,2613.98
vagu_lane,core_area_um2,5855.58
vagu_lane,die_area_um2,6536.29
vagu_lane,excepted_endpoints,0
vagu_lane,exceptions,8
vagu_lane,hold_slack_ns,0.005094
vagu_lane,period_ns,0.909
vagu_lane,power_mw,27.8042
vagu_lane,setup_slack_ns,0.167581
vagu_lane,synth_cells,11251
vagu_lane,timed_endpoints,37148
vagu_lane,wire_length_um,83765.1
