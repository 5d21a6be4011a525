name,figure,value
cdu_partition,bench_hits_lost,0
cdu_partition,bench_road_cycles_per_packet,8
cdu_partition,bench_road_latency_cycles,6
cdu_partition,cell_area_um2,720295
cdu_partition,core_area_um2,1.83e+06
cdu_partition,die_area_um2,1.87189e+06
cdu_partition,excepted_endpoints,13630
cdu_partition,exceptions,10
cdu_partition,hold_slack_ns,0.097201
cdu_partition,max_delays_ns,8
cdu_partition,period_ns,8
cdu_partition,power_mw,9.46433
cdu_partition,setup_slack_ns,1.24872
cdu_partition,synth_cells,29223
cdu_partition,timed_endpoints,41699
cdu_partition,wire_length_um,2.0884e+06
cdu_top,bench_hits_lost,0
cdu_top,bench_road_cycles_per_packet,8
cdu_top,bench_road_latency_cycles,6
cdu_top,cell_area_um2,415795
cdu_top,core_area_um2,9.84876e+06
cdu_top,die_area_um2,9.93523e+06
cdu_top,excepted_endpoints,6260
cdu_top,exceptions,4
cdu_top,hold_slack_ns,0.107073
cdu_top,max_delays_ns,8
cdu_top,period_ns,8
cdu_top,power_mw,47.9163
cdu_top,setup_slack_ns,0.199268
cdu_top,synth_cells,14992
cdu_top,timed_endpoints,19897
cdu_top,wire_length_um,2.71904e+06
