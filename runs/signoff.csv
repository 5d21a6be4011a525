name,figure,value
cdu_partition,bench_hits_lost,0
cdu_partition,bench_road_cycles_per_packet,8
cdu_partition,bench_road_latency_cycles,6
cdu_partition,cell_area_um2,713395
cdu_partition,core_area_um2,1.83e+06
cdu_partition,die_area_um2,1.87189e+06
cdu_partition,excepted_endpoints,13620
cdu_partition,exceptions,10
cdu_partition,hold_slack_ns,0.018134
cdu_partition,max_delays_ns,8.7
cdu_partition,period_ns,8.7
cdu_partition,power_mw,13.4189
cdu_partition,setup_slack_ns,2.09173
cdu_partition,synth_cells,29025
cdu_partition,timed_endpoints,41625
cdu_partition,wire_length_um,2.13101e+06
