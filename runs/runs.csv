run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
first-synthesis,cdu_partition,synth,-1.42,,,,,806906,"LANES = 4, work-tree RTL before it landed; 33,191 cells, 6,566 flops; slack is the synthesis estimate"
lanes-count,cdu_partition,synth,-1.42,,,,,636253,"LANES = 2: 22,628 cells (20,641 without buffers and ties), 4,807 flops"
lanes-count,cdu_partition,synth,-1.42,,,,,1148973,"LANES = 8: 53,557 cells (48,328 without buffers and ties), 10,129 flops"
pdn-parallel-straps,cdu_partition,pdn,,,,,,,"one grid with Metal5 straps stopped at PDN-0179; two passes build and connect"
partition-place-1,cdu_partition,place,2.667,0.00,-0.16,0.099,,904685,"landed RTL (19eff68), LANES = 4; 29,078 cells at synthesis, 33,815 placed; 51% utilization; ideal clocks"
top-place-1,cdu_top,place,-0.231,-0.29,-0.37,0.100,,7882704,"scan_en max_delay into u_part3; worst clk_core register path +0.20 (store read into u_road); partition abstract from its placed database"
top-place-2,cdu_top,place,0.681,0.00,-0.36,,,7883375,"open flow technology LEF, abstract of partition-place-1; setup met everywhere before the tree"
