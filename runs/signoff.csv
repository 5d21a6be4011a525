name,figure,value
cdu_partition,bench_hits_lost,0
cdu_partition,bench_road_cycles_per_packet,8
cdu_partition,bench_road_latency_cycles,6
cdu_partition,cell_area_um2,726513
cdu_partition,core_area_um2,1.59373e+06
cdu_partition,die_area_um2,1.63268e+06
cdu_partition,excepted_endpoints,13129
cdu_partition,exceptions,11
cdu_partition,hold_slack_ns,0.083931
cdu_partition,max_delays_ns,16
cdu_partition,period_ns,8
cdu_partition,power_mw,9.46757
cdu_partition,setup_slack_ns,0.865872
cdu_partition,synth_cells,30091
cdu_partition,timed_endpoints,41127
cdu_partition,wire_length_um,2.13162e+06
cdu_partition_entries,bench_hits_lost,0
cdu_partition_entries,bench_road_cycles_per_packet,8
cdu_partition_entries,bench_road_latency_cycles,6
cdu_partition_entries,cell_area_um2,724468
cdu_partition_entries,core_area_um2,1.59373e+06
cdu_partition_entries,die_area_um2,1.63268e+06
cdu_partition_entries,excepted_endpoints,13112
cdu_partition_entries,exceptions,10
cdu_partition_entries,hold_slack_ns,0.085118
cdu_partition_entries,max_delays_ns,8
cdu_partition_entries,period_ns,8
cdu_partition_entries,power_mw,9.3596
cdu_partition_entries,setup_slack_ns,1.34472
cdu_partition_entries,synth_cells,29254
cdu_partition_entries,timed_endpoints,40891
cdu_partition_entries,wire_length_um,2.13655e+06
cdu_top,bench_hits_lost,0
cdu_top,bench_road_cycles_per_packet,8
cdu_top,bench_road_latency_cycles,6
cdu_top,cell_area_um2,415539
cdu_top,core_area_um2,8.80345e+06
cdu_top,die_area_um2,8.88572e+06
cdu_top,excepted_endpoints,6274
cdu_top,exceptions,4
cdu_top,hold_slack_ns,0.104261
cdu_top,max_delays_ns,8
cdu_top,period_ns,8
cdu_top,power_mw,47.3546
cdu_top,setup_slack_ns,0.211964
cdu_top,synth_cells,15569
cdu_top,timed_endpoints,19939
cdu_top,wire_length_um,2.65842e+06
cdu_top_entries,bench_hits_lost,0
cdu_top_entries,bench_road_cycles_per_packet,8
cdu_top_entries,bench_road_latency_cycles,6
cdu_top_entries,cell_area_um2,410408
cdu_top_entries,core_area_um2,8.80345e+06
cdu_top_entries,die_area_um2,8.88572e+06
cdu_top_entries,excepted_endpoints,6260
cdu_top_entries,exceptions,4
cdu_top_entries,hold_slack_ns,0.066421
cdu_top_entries,max_delays_ns,8
cdu_top_entries,period_ns,8
cdu_top_entries,power_mw,46.992
cdu_top_entries,setup_slack_ns,0.239902
cdu_top_entries,synth_cells,14930
cdu_top_entries,timed_endpoints,19897
cdu_top_entries,wire_length_um,2.64639e+06
