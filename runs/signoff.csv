name,figure,value
cdu_partition,bench_hits_lost,0
cdu_partition,bench_road_cycles_per_packet,8
cdu_partition,bench_road_latency_cycles,6
cdu_partition,cell_area_um2,718034
cdu_partition,core_area_um2,1.83e+06
cdu_partition,die_area_um2,1.87189e+06
cdu_partition,excepted_endpoints,13620
cdu_partition,exceptions,10
cdu_partition,hold_slack_ns,0.028095
cdu_partition,max_delays_ns,8.7
cdu_partition,period_ns,8.7
cdu_partition,power_mw,9.28392
cdu_partition,setup_slack_ns,2.27373
cdu_partition,synth_cells,29243
cdu_partition,timed_endpoints,41677
cdu_partition,wire_length_um,2.16651e+06
cdu_top,bench_hits_lost,0
cdu_top,bench_road_cycles_per_packet,8
cdu_top,bench_road_latency_cycles,6
cdu_top,cell_area_um2,418560
cdu_top,core_area_um2,9.84876e+06
cdu_top,die_area_um2,9.93523e+06
cdu_top,excepted_endpoints,6260
cdu_top,exceptions,4
cdu_top,hold_slack_ns,0.084649
cdu_top,max_delays_ns,8.7
cdu_top,period_ns,8.7
cdu_top,power_mw,46.6748
cdu_top,setup_slack_ns,0.56757
cdu_top,synth_cells,14885
cdu_top,timed_endpoints,19897
cdu_top,wire_length_um,2.63516e+06
