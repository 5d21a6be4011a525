name,figure,value
cdu_partition,bench_hits_lost,0
cdu_partition,bench_road_cycles_per_packet,8
cdu_partition,bench_road_latency_cycles,6
cdu_partition,cell_area_um2,718715
cdu_partition,core_area_um2,1.83e+06
cdu_partition,die_area_um2,1.87189e+06
cdu_partition,excepted_endpoints,13620
cdu_partition,exceptions,10
cdu_partition,hold_slack_ns,0.098084
cdu_partition,max_delays_ns,8.7
cdu_partition,period_ns,8.7
cdu_partition,power_mw,13.2594
cdu_partition,setup_slack_ns,2.29152
cdu_partition,synth_cells,29068
cdu_partition,timed_endpoints,41625
cdu_partition,wire_length_um,2.20769e+06
cdu_top,bench_hits_lost,0
cdu_top,bench_road_cycles_per_packet,8
cdu_top,bench_road_latency_cycles,6
cdu_top,cell_area_um2,420384
cdu_top,core_area_um2,9.84876e+06
cdu_top,die_area_um2,9.93523e+06
cdu_top,excepted_endpoints,6260
cdu_top,exceptions,4
cdu_top,hold_slack_ns,0.100265
cdu_top,max_delays_ns,8.7
cdu_top,period_ns,8.7
cdu_top,power_mw,64.832
cdu_top,setup_slack_ns,0.511807
cdu_top,synth_cells,14462
cdu_top,timed_endpoints,19877
cdu_top,wire_length_um,2.67599e+06
