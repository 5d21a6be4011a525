run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
first-synthesis,cdu_partition,synth,-1.42,,,,,806906,"LANES = 4, work-tree RTL before it landed; 33,191 cells, 6,566 flops; slack is the synthesis estimate"
lanes-count,cdu_partition,synth,-1.42,,,,,636253,"LANES = 2: 22,628 cells (20,641 without buffers and ties), 4,807 flops"
lanes-count,cdu_partition,synth,-1.42,,,,,1148973,"LANES = 8: 53,557 cells (48,328 without buffers and ties), 10,129 flops"
pdn-parallel-straps,cdu_partition,pdn,,,,,,,"one grid with Metal5 straps stopped at PDN-0179; two passes build and connect"
partition-place-1,cdu_partition,place,2.667,0.00,-0.16,0.099,,904685,"landed RTL (19eff68), LANES = 4; 29,078 cells at synthesis, 33,815 placed; 51% utilization; ideal clocks"
top-place-1,cdu_top,place,-0.231,-0.29,-0.37,0.100,,7882704,"scan_en max_delay into u_part3; worst clk_core register path +0.20 (store read into u_road); partition abstract from its placed database"
top-place-2,cdu_top,place,0.681,0.00,-0.36,,,7883375,"open flow technology LEF, abstract of partition-place-1; setup met everywhere before the tree"
partition-route-1,cdu_partition,route,2.160,0.00,0.020,1,0,930660,"first pass to detailed route; one global-route edge over capacity at the west bank column; 52.5% utilization"
partition-route-2,cdu_partition,gds,2.386,0.00,0.021,0,0,930660,"Metal2 adjustment 0.60; 52.5% utilization, over the 52% target"
partition-route-3,cdu_partition,grt,,,,1,,,"five rows more; one edge over capacity at the west bank column again"
partition-route-4,cdu_partition,gds,1.672,0.00,0.038,0,0,932260,"bank halo 15 um; 51.9% utilization"
partition-route-5,cdu_partition,gds,2.197,0.00,0.044,0,0,944408,"repair on the global routes; 52.6% utilization"
partition-route-6,cdu_partition,grt,,,,1,,,"seven rows more; one edge over capacity under a TopMetal1 strap"
partition-route-7,cdu_partition,gds,2.042,0.00,0.030,0,0,943207,"rail via stacks two cuts across; 51.7% utilization; hold buffers 0.25% of cell area"
top-route-1,cdu_top,grt,,,,22656,,,"rows in the channels; strip logic packed against the stores' pin edge"
top-route-3,cdu_top,grt,,,,9161,,,"store and partition pin edges set off the router's cell lines"
top-route-4,cdu_top,grt,,,,837,,,"die 20 rows taller"
top-route-5,cdu_top,grt,,,,51,,,"north pins beside the stores; density 0.45"
top-route-15,cdu_top,grt,,,,0,,,"stores' gap and tops kept free of cells, narrower TopMetal1 straps; 3,800 hold buffers (8.7%) from the test controls"
top-route-16,cdu_top,grt,-0.846,-8.83,-0.429,0,,,"test controls without hold checks; reset recovery misses at global route"
top-route-19,cdu_top,grt,0.657,0.00,0.045,0,,,"repair on the global routes"
top-route-22,cdu_top,gds,0.839,0.00,0.090,0,0,8163371,"ECO mended 3 hold misses and 1 capacitance violation; hold buffers 8.92% of the top's cell area; flat core-clock spread 0.387 ns slow, 0.195 ns fast"
partition-route-12,cdu_partition,gds,2.172,0.00,0.051,0,0,943477,"one row taller for the top's pin edges, hit pins 8 um apart, hold left to the ECO; 51.5% utilization; hold buffers 0.25%"
top-route-23,cdu_top,grt,,,,14,,,"keep-outs along the TopMetal2 straps took the channel's top tracks"
top-route-27,cdu_top,grt,,,,11,,,"rows to 3.78 um from the south edge; overflow after the hold repair at global route"
top-route-31,cdu_top,gds,0.585,0.00,0.097,0,0,8182268,"final: ECO mended hold of -0.166 ns; hold buffers 7.73% of the top's cell area"
signoff-1,cdu_partition,signoff,2.092,,0.018,0,0,713395,"SIGNOFF FAIL: gatesim test=filter (case file beyond the netlist bench's array), mutants open; drc, lvs, slack pass"
signoff-1,cdu_top,signoff,-0.076,,0.048,0,0,393390,"SIGNOFF FAIL: slack -0.076 ns at func slow (2 endpoints, 12% more capacitance than the flow read), bench test=filter on the RTL; drc, lvs, routing pass"
top-route-32,cdu_top,grt,,,,114,,,"rebuilt partition views; 101 of the overflows on TopMetal2"
top-route-33,cdu_top,grt,,,,42,,,"TopMetal2 not derated; overflow beside the west store's corner"
top-route-34,cdu_top,grt,,,,4,,,"north pins 5 um apart"
top-route-35,cdu_top,route,,,,0,65,,"north pins 40 um short of the stores; clock nets shorted on Metal5 over the west store"
top-route-36,cdu_top,route,,,,0,56,,"Metal2 and Metal4 blocked over the stores; same shorts"
top-route-37c,cdu_top,grt,,,,1,,,"clock nets on Metal2 to Metal4, 30 um keep-out under the stores' pin edge"
top-route-38,cdu_top,gds,0.061,0.00,0.036,0,0,8177315,"die 10 rows taller; ECO mended setup -0.739 and hold -0.172; hold buffers 7.83%"
partition-route-13,cdu_partition,gds,2.341,0.00,0.017,0,0,936813,"rebuilt on the sweep fix; ECO found nothing to mend; 51.2% utilization; hold buffers 0.14%"
signoff-2,cdu_partition,signoff,2.420,,0.017,0,0,706731,"SIGNOFF PASS, 29 checks; IR 0.069%; coverage 99.76/99.28%; mutants 26/30 and 20/20"
signoff-2a,cdu_top,signoff,-0.045,,-0.013,0,,,"SIGNOFF FAIL on slack only: one strip path and one scan path read slower and faster than the flow's extraction"
top-route-39,cdu_top,gds,0.211,0.00,0.114,0,0,8181989,"ECO to 0.20 ns setup and 0.08 ns hold margins; hold buffers 8.93%"
signoff-3,cdu_top,signoff,0.101,,0.034,0,0,393110,"SIGNOFF PASS, 30 checks; IR 1.029%; flat core-clock spread 0.603 ns; coverage 99.67/99.07%; mutants 27/30 and 16/20"
signoff-4,cdu_partition,signoff,2.420,,0.017,0,0,706731,"SIGNOFF PASS on the new filter case; figures as signoff-2"
signoff-5,cdu_top,signoff,0.101,,0.034,0,0,393110,"SIGNOFF FAIL: lvs and levels found no partition report, since the partition's run was still going; all else passes; mutants 27/30 and 17/20"
top-route-40,cdu_top,grt,,,,837,,,"die 2,033.64 um (538 rows), nothing else changed; overflow in the gap's mouth and under the west store"
top-route-41,cdu_top,grt,,,,635,,,"band under the stores runs on under the gap"
top-route-42,cdu_top,gds,0.200,0.00,0.121,0,0,8184661,"clk_bx at the south edge of both levels, port fences (not yet holding), partition Metal4 0.12; hold buffers 8.24%"
top-route-43,cdu_top,gds,0.169,0.00,0.103,0,0,8169642,"hit budgets from the partitions' insertion (taken out again in top-route-62: sign-off counts from the ideal clock); hold buffers 2.34% after the tree, 4.33% final"
top-route-44,cdu_top,grt,,,,3,,,"port fences hold through the scan swap; overflow at the stores' pin-row corners"
top-route-45,cdu_top,grt,,,,9,,,"stores one gcell higher"
top-route-46,cdu_top,grt,,,,2,,,"90 um between the stores"
top-route-47,cdu_top,grt,,,,1,,,"band under the gap 60 um deep"
top-route-48,cdu_top,gds,0.183,0.00,0.098,0,0,8169382,"Metal2 adjustment 0.15; routed at the outline goal with the partition before spares; hold buffers 4.88%"
top-route-49,cdu_top,grt,,,,4,,,"final partition, spares at both levels, corrected extraction, band beyond the stores' outer corners"
top-route-50,cdu_top,grt,,,,2948,,,"north pins spread; filer flops in the south channel flooded the middle channel"
top-route-51,cdu_top,grt,,,,8,,,"soft blockage on the south channel; overflow after the repairs"
top-route-52,cdu_top,grt,,,,6,,,"stores' outer edges just inside a gcell line"
top-route-53,cdu_top,grt,,,,7,,,"wing columns beside the stores free, Metal2 0.10, Metal4 0"
top-route-54,cdu_top,grt,-1.950,,,1,,,"wings above the band empty, density 0.45; slack before the repairs"
top-route-55,cdu_top,grt,,,,3,,,"top-route-53 without the top's spares"
top-route-56,cdu_top,grt,,,,1,,,"all adjustments 0; a gcell of capacity 2 under the west store"
top-route-57,cdu_top,grt,-0.604,-14.92,,0,,,"density 0.30; core reset's recovery paths from the west end"
top-route-58,cdu_top,eco,-0.328,-10.37,0.089,0,0,8222350,"core clock, reset and test controls in the gap; -2.15 ns before the ECO (filer queue to slots), -0.338 ns after a second round"
top-route-59,cdu_top,grt,,,,,,,"density 0.35 with the controls in the gap; overflow at gcells of capacity 0 to 2 under the west store (count not kept)"
top-route-60,cdu_top,gds,0.056,0.00,0.084,0,0,8196148,"die back to 2,116.80 um with every other fix; flat core-clock spread 0.847 ns"
top-route-61,cdu_top,gds,0.072,0.00,0.084,0,0,8169718,"clock tree of drive 4 and up at 0.15 ns slew; flat spread 0.590 ns; hold buffers 4.32%"
top-route-62,cdu_top,eco,-0.479,-47.51,0.105,0,0,8194925,"hit budgets from the ideal clock again; soft blockage on the south channel taken out after it overflowed global routing by 156,590 tracks; hold buffers 8.90%"
top-route-63,cdu_top,gds,0.287,0.00,0.090,0,0,8207693,"flow transition limit 0.75 ns; hold buffers 7.52%; flat core-clock spread 0.657 ns at the slow corner"
partition-route-14,cdu_partition,gds,2.227,0.00,0.099,0,0,948797,"clk_bx at the south edge, Metal4 adjustment 0.12, spare clusters, kit via resistances in extraction, ECO margins 0.05; hold buffers 0.66%"
signoff-6,cdu_partition,signoff,2.292,,0.098,0,0,718715,"SIGNOFF PASS, 29 checks; die area 1.872e6 of at most 1.88e6; IR 0.080%; mutants 26/30 and 20/20"
signoff-7,cdu_top,signoff,,,-0.668,0,,,"SIGNOFF FAIL on slack only: hold on all 132 hit inputs, the flow having counted their budget from the partitions' insertion"
signoff-8,cdu_top,signoff,0.312,,0.086,0,,,"placement check error (regions of the port fences); stopped during DRC"
signoff-9,cdu_top,signoff,0.312,,0.086,0,0,418814,"SIGNOFF OPEN: 29 checks pass, outline goal open (10.34e6 um2); IR 0.953%; mutants 27/30 and 18/20; own flat skew 0.721 ns over 0.7"
top-route-64,cdu_top,grt,,,,4825,,,"538 rows at density 0.30 with every fix since top-route-58 (transition limit 0.75 ns, tree of drive 4 and up); setup -1.662 ns after the tree on the filer's queue-to-slot paths; overflow in the channel between partitions 1 and 2 and the south channel's middle"
top-route-65,cdu_top,eco,0.055,0.00,0.064,0,0,8209704,"560 rows; partition clock pins delayed by one buffer each to the top registers' mean; flat core-clock spread 0.605 ns at the slow corner (flow extraction); hold buffers 7.81%"
top-route-66,cdu_top,gds,0.556,0.00,0.086,0,0,8202635,"538 rows (9.935e6 um2, 2.40:1); stores 1,000 um apart with the logic between them; partition clock pins balanced; flat core-clock spread 0.354 ns at the slow corner; hold buffers 7.23%; wire 3.19 m against 3.55 m in top-route-63"
signoff-10,cdu_top,signoff,0.630,,0.078,0,0,413760,"SIGNOFF PASS, 30 checks, on top-route-66: die 9.935e6 um2; IR 0.775%; own checks: flat skew 0.405 ns, but flat hold -0.006 ns at seed_data[8] (fast corner), the flat mean arrival lying 0.10 ns before the top's"
top-route-67,cdu_top,eco,0.447,0.00,0.097,0,0,8200777,"partition clock pins balanced at the fast corner instead: four buffers at partitions 0 and 1, 0.37 ns late at the slow corner; flat spread 0.578 ns at the slow corner (flow extraction); not taken"
top-route-68,cdu_top,gds,0.647,0.00,0.072,0,0,8202668,"top-route-66 with 0.15 ns of hold margin at the 56 registers behind the core-clock input ports; hold buffers 7.23%"
signoff-11,cdu_top,signoff,0.730,,0.104,0,0,413788,"SIGNOFF PASS, 30 checks, on top-route-68: die 9.935e6 um2 (2.40:1); IR 0.753%; mutants 27/30 and 18/20; own checks pass: flat skew 0.351/0.363 ns, flat hold +0.098 ns"
views-context,cdu_partition,handoff,,,,,,,"hand-off Liberty moved to the top's arrivals at its inputs (clk_core 21.2 ps late at the slow corner, scan_in[0] and [1] about 12 ps); make check-views largest difference 3.9 ps, was 24.2 ps; tolerance 10 ps"
eco-odd-parity,cdu_partition,eco,2.228,0.00,0.099,0,0,948797,"odd parity as a metal-only ECO of partition-route-14: spare_4_1 between the parity tree's XNOR2 and its loads; 3 nets routed on Metal1 to Metal3 with every other net held, router clean; antenna 0; timing at 3 corners and 2 modes as released"
signoff-12,cdu_partition,signoff,2.292,,0.098,0,0,718715,"SIGNOFF PASS, 30 checks, ECO configuration on eco-odd-parity: frozen 13 of 13, cells added, removed, moved and resized 0, nets rerouted 3; mutants 26/30 and 20/20 on the patched copy"
signoff-13,cdu_top,signoff,0.730,,0.104,0,0,413788,"SIGNOFF PASS, 31 checks, ECO configuration on top-route-68 unchanged with the eco-odd-parity partition: frozen 22 of 22, every change figure 0; levels on signoff-12; mutants 27/30 and 18/20; own checks pass, check-views 4.0 ps"
release-1.1,both,release,,,,,,,"clean clone of d3a39ba, empty HOME: make signoff 2,483 s, both release 1.0 levels SIGNOFF PASS, record 18/18; make eco-signoff 2,563 s, both ECO levels SIGNOFF PASS, record 18/18, own checks failed on the view check's order (fixed in 38aaa53, then passed); make handoff ECO=odd_parity 60 s"
baseline-partition,cdu_partition,signoff,2.448,,0.091,0,0,727045,"folded release 1.1 RTL (b5ab9c4), release 1.1's flow: SIGNOFF PASS, record 18/18; power 13.432 mW (release 1.1 13.259)"
baseline-top,cdu_top,signoff,0.512,,0.100,0,0,420384,"folded RTL on baseline-partition: SIGNOFF FAIL on record alone (setup 0.512 against recorded 0.730); power 64.832 mW, own cells 11.104 mW"
baseline-top-record,cdu_top,signoff,0.512,,0.100,0,0,420384,"the same layout with its figures recorded (--record): SIGNOFF PASS"
release-1.1-rebuild,both,release,,,,,,,"make release-1.1 from the main tree at 74a14eb, 8 threads: release 1.0 and both ECO levels SIGNOFF PASS, record 18/18 at all four, eco own checks pass; 28 of 30 views of each hand-off equal release 1.1's manifests, the GDS headers differ"
signoff-14,cdu_partition,signoff,2.274,,0.028,0,0,718034,"release 1.2 layout partition-route-15 (changed RTL, release 1.1's partition flow): SIGNOFF PASS, figures recorded; power 9.284 mW (baseline 13.432); mutants 26/30 and 20/20"
signoff-15,cdu_top,signoff,0.568,,0.085,0,0,418560,"release 1.2 layout top-route-69 (changed RTL, clk_core tree of buf_4 and buf_8, clk_bx built alone): SIGNOFF PASS, figures recorded; power 46.675 mW (baseline 64.832), own cells 9.539 mW; own checks pass, flat skew 0.408 ns, hold buffers 8.40%"
release-1.2,both,release,,,,,,,"clean clone of da6aced, empty HOME, make signoff SIGNOFF_FLAGS=--release: both levels SIGNOFF PASS, lock and record 18/18, own checks pass; make check-views 9.5 ps; final DEF, netlist and SPEF equal the working build's"
crossing-check-1.2,cdu_partition,formal,,,,,,,"crossing check on release 1.2's cdu_hit_cdc: safety fails in 3 s with a reset trace (a word written while the clear request stood delivered after opening on a stale zero pointer)"
crossing-check-fix1,cdu_partition,formal,,,,,,,"first candidate (writes stop before the answer, zero two edges after it): safety fails in 3 s, a reset entry delivered after a BX reset during a handshake"
crossing-check-fix2,cdu_partition,formal,,,,,,,"second candidate (full handshake, answer held): safety proved in 338 s; read side still closed 59 steps after the last reset (K = 33), the core side took its reset answer synchronizer for an answer seen low"
crossing-check-1.3,cdu_partition,formal,,,,,,,"release 1.3's crossing: safety proved (811 s), read side open within 120 core edges proved (1,775 s), covers reached; delivery within 7 edges undecided in this run; four mutants of the fix fail in 5 s"
signoff-16,cdu_partition,signoff,1.854,,0.020,0,0,715280,"release 1.3 layout partition-route-16 (crossing fix): every check passes with the cases of release 1.3 (function groups in a run of their own), figures recorded; power 9.263 mW; mutants 27/30 and 20/20; fast hold at an SRAM data pin"
signoff-17,cdu_top,signoff,0.447,,0.089,0,0,422693,"release 1.3 layout top-route-70 (edge straps in the top grid): every check passes but mutants 25/30 (bar 26), open; power 46.896 mW, own cells 9.844 mW (goal 9.7, open); VDD drop 0.66%, views 6.3 ps, flat skew 0.349 ns, hold buffers 8.86%"
release-1.2-top-tree,cdu_top,eco,0.531,0.00,0.070,0,0,418560,"release 1.2's top rebuilt from 2b6e27b through the ECO at 8 threads for its clock tree (scripts/release_rebuild.sh, no sign-off): 984 tree cells, 15 levels, latency 0.764-2.702 ns, 143 free-running buffers, 73 of them driving one load (runs/top-clock-power.rst)"
top-route-71,cdu_top,eco,0.182,0.00,0.086,0,0,424845,"clk_core sink clusters of at most 500 um: 14 levels, 118 free-running buffers; own cells 9.608 mW (sign-off power, ir, slack and electrical only); partition clock pins 0.103 ns apart at the slow corner, over the 0.10 ns share; not kept"
top-route-72,cdu_top,eco,0.248,0.00,0.086,0,0,420551,"top-route-71 with each partition pin's last balance buffer sized (buf_8 at the outer two): pins 0.064 ns apart at most, but logic 3.317 mW and own cells 9.723 mW; not kept"
top-route-73,cdu_top,eco,0.201,0.00,0.090,0,0,413348,"top-route-72 with spare slack given to power at global route beyond 0.30 ns: logic 3.070 mW, own cells 9.481 mW; flat skew 0.417 ns, pins 0.062 ns, hold buffers 8.65%, VDD drop 0.452%"
signoff-18,cdu_top,signoff,0.201,,0.090,0,0,413348,"top-route-73 on signoff-16's partition run, figures recorded: every check passes but mutants 25/30 (bar 26), open; lock not compared (no lock folder beside the work tree); power 46.533 mW, own cells 9.481 mW; own checks pass, flat skew 0.417 / 0.194 ns, hold buffers 8.65%, VDD drop 0.452%"
signoff-19,cdu_partition,signoff,1.854,,0.020,0,0,715280,"release run of a6eb6e8 (clean clone, empty HOME, --release): SIGNOFF PASS on partition-route-16 with the exact reset window cases; mutants 27/30 and 20/20, coverage 100.00% lines and 98.97% branches"
signoff-20,cdu_top,signoff,0.201,,0.090,0,0,413348,"release run of a6eb6e8 on top-route-73: SIGNOFF PASS, nothing pending; mutants 27/30 and 18/20; own checks pass (own cells 9.481 mW); check-crossing passes; make check-views fails at 10.1 ps (u_part3/scan_in[0], typical hold), so not released"
top-route-74,cdu_top,eco,0.214,0.00,0.057,0,0,413509,"top-route-73 with a buf_4 in front of each partition's scan_in[0], scan_in[1] and scan_in[3] at the ECO (runs/views-pin-buffers.rst): data-pin part of the views 0.2 ps at most, views 8.4 ps; flow's extraction, hold at the fast corner"
signoff-21,cdu_top,signoff,0.201,,0.090,0,0,413509,"top-route-74 on the partition run of this build: SIGNOFF PASS, figures recorded; power 46.533 mW; mutants 27/30 and 18/20"
signoff-22,cdu_partition,signoff,1.854,,0.020,0,0,715280,"release 1.3.1 run, clean clone of fbfd05b, empty HOME, --release: SIGNOFF PASS on partition-route-16, record matching; mutants 27/30 and 20/20; coverage 100.00% lines, 98.97% branches"
signoff-23,cdu_top,signoff,0.201,,0.090,0,0,413509,"release 1.3.1 run on top-route-74: SIGNOFF PASS, nothing pending, record matching; power 46.533 mW, own cells 9.481 mW; mutants 27/30 and 18/20; own checks pass (flat skew 0.417 / 0.194 ns, hold buffers 8.65%, VDD 0.523% over both levels); views 8.4 ps"
crossing-check-1.3.1,cdu_partition,formal,,,,,,,"release 1.3.1 run: make check-crossing proves all six tasks in 1,154 s (safety 800 s, open 1,154 s, read 179 s, entry 0 s, delivery 169 s, reach 168 s)"
release-1.3.1-rebuild,cdu_top,release,0.201,,0.090,,,413509,"make release-1.3.1: release 1.3.1 rebuilt from 769956d before the 125 MHz grade changed anything; both levels SIGNOFF PASS with record 18 of 18, check-views pass, 28 of 30 hand-off views identical (the GDS differ by their time stamps); runs/release-1.3.1-rebuild.rst"
partition-route-17,cdu_partition,eco,1.115,0.00,0.098,0,0,720295,"125 MHz baseline: release 1.3.1's flow with clk_core at 8.00 ns and RETIRE_WAIT reset to 139; the ECO enters its repair branch at 8.00 ns (hold 0.009 ns before it), 739 hold buffers, 0.97% of cell area; flow's extraction"
top-route-75,cdu_top,eco,0.112,0.00,0.072,0,0,413669,"125 MHz baseline on partition-route-17: release 1.3.1's top flow at 8.00 ns; store read +0.128 ns in sign-off's timing, macro read clock 0.26 ns after its data registers (runs/speed-grade-timing.rst)"
signoff-24,cdu_partition,signoff,1.249,,0.097,,,,"partition-route-17, --only slack,electrical: both pass; baseline class table in runs/speed-grade-timing.rst"
signoff-25,cdu_top,signoff,0.128,,0.094,,,,"top-route-75, --only slack,electrical: both pass; worst setup the store read (+0.128 ns), then the filer (+0.199 ns), road_ready (+0.285 ns), seed inputs (+0.330 ns)"
top-route-76,cdu_top,eco,0.071,0.00,0.070,0,0,416991,"store read clocks moved up two buffers each on the global routes, power recovery leaves port and store read paths alone; store read +0.417 ns, filer +0.131 ns in sign-off's timing"
signoff-26,cdu_top,signoff,0.131,,0.108,,,,"top-route-76, --only slack: worst setup the filer's slot count paths"
top-route-77,cdu_top,eco,0.184,0.00,0.070,0,0,417005,"top-route-76 with the ECO repairing setup to 0.20 ns: filer +0.268 ns, seed inputs +0.192 ns in sign-off's timing"
signoff-27,cdu_top,signoff,0.192,,0.108,,,,"top-route-77, --only slack: worst setup the seed inputs"
top-route-78,cdu_top,eco,0.200,0.00,0.070,0,0,415786,"top-route-77 with the road port's output flops clocked at the mean (ten leaf nets, one buffer each); rebuilt in the main build with the same DEF"
signoff-28,cdu_top,signoff,0.198,,0.107,,,,"top-route-78, --only slack,electrical: worst setup the seed inputs (+0.198 ns), store read +0.436 ns"
crossing-check-1.4,cdu_partition,formal,,,,,,,"8.00 ns clocks, K = 141, M = 7, commit 9fddf37: the design run of make test-crossing proves all six tasks in 3,303 s with two solver threads (safety 884 s, open 3,302 s, read 133 s, entry 1 s, delivery 2 s, reach 532 s); release 1.2 and eight mutants fail"
so-top-bench,cdu_top,signoff,,,,,,,"--only bench,coverage on ac0b640 (cases at 8.00 ns, exact reset windows at 8.70 ns in a twelfth run): bench 16 of 16 items, runs' simulation 13.5 s; 8.00 cycles per packet, latency 6, hits lost 0; coverage 99.84% lines, 98.88% branches"
so-part-bench,cdu_partition,signoff,,,,,,,"--only bench,coverage on ac0b640: bench 16 of 16 items, runs' simulation 15.4 s; coverage 100.00% lines, 98.97% branches"
so-part-mutants,cdu_partition,signoff,,,,,,,"--only mutants on ac0b640, default seed, 4 cores: 27/30 and 20/20 in 273 s; survivors 8, 13, 23 as in release 1.3.1"
so-top-mutants,cdu_top,signoff,,,,,,,"--only mutants on ac0b640, default seed, 4 cores: 27/30 and 18/20 in 798 s; survivors 5, 12, 32, 97, 101 as in release 1.3.1; mutants 10 and 13 caught only by the run at 8.70 ns"
top-route-79,cdu_top,eco,0.200,0.00,0.070,0,0,415795,"top-route-78 with the partition clock pins' last balancing buffers sized again at the ECO on the extracted wires (u_part1 buf_4 -> buf_8): the four pins 0.066 / 0.087 / 0.094 ns apart at slow / typical / fast on sign-off's parasitics, against 0.108 ns read flat at the fast corner on top-route-78"
signoff-29,cdu_top,signoff,0.199,,0.107,,,,"top-route-79, --only parasitics,slack,electrical,clocks: all pass; partition clock pins from scripts/doc_tables.py clocks on its parasitics"
so-top-gate,cdu_top,signoff,,,,,,,"--only bench,coverage,gatesim on 8c5cc59 (eleven runs at 8.002 ns, exact reset windows at 8.70 ns), layouts of the main build (final.def 464f43cc): bench 16 of 16 items, runs' simulation 16.3 s; gatesim 24 of 24 items; coverage 99.84% lines, 98.88% branches"
so-part-gate,cdu_partition,signoff,,,,,,,"--only bench,coverage,gatesim on 8c5cc59, layouts of the main build (final.def 8901dac9): bench 16 of 16 items, runs' simulation 20.4 s; gatesim 24 of 24 items; coverage 100.00% lines, 98.97% branches"
so-top-mut2,cdu_top,signoff,,,,,,,"--only mutants on 8c5cc59, default seed, 4 cores: 27/30 and 18/20 in 916 s; survivors 5, 12, 32, 97, 101; mutants 10 and 13 caught only by the run at 8.70 ns"
so-part-mut2,cdu_partition,signoff,,,,,,,"--only mutants on 8c5cc59, default seed, 4 cores: 27/30 and 20/20 in 356 s; survivors 8, 13, 23"
signoff-30,cdu_partition,signoff,1.249,,0.097,0,0,720295,"partition-route-17 at 8.00 ns with the cases at the bench period of 8.002 ns: SIGNOFF PASS, figures recorded (--record); power 9.464 mW; mutants 27/30 and 20/20; coverage 100.00% lines, 98.97% branches"
signoff-31,cdu_top,signoff,0.199,,0.107,0,0,415795,"top-route-79 on signoff-30: SIGNOFF PASS, figures recorded; power 47.916 mW, own cells 10.059 mW; mutants 27/30 and 18/20; own checks pass (flat setup +0.227 / +1.304 ns, hold +0.310 / +0.097 ns, skew 0.608 / 0.365 ns late-to-early, IR both levels 0.674% VDD, hold buffers 7.84%)"
crossing-check-1.4-main,cdu_partition,formal,,,,,,,"make check-crossing on 1ea1d39 (8.00 ns, K = 141, M = 7), 4 solver processes: PASS in 2,225 s (safety 345 s, open 2,224 s, read 121 s, entry 121 s, delivery 125 s, reach 520 s)"
signoff-32,cdu_partition,signoff,1.249,,0.097,0,0,720295,"release 1.4 run, clean clone of 0f40a9f, empty HOME, --release: SIGNOFF PASS on partition-route-17, record matching, lock 3 of 3; mutants 27/30 and 20/20; coverage 100.00% lines, 98.97% branches; power 9.464 mW"
signoff-33,cdu_top,signoff,0.199,,0.107,0,0,415795,"release 1.4 run on top-route-79: SIGNOFF PASS, nothing pending, record matching; power 47.916 mW, own cells 10.059 mW; mutants 27/30 and 18/20; own checks pass; check-views 7.3 ps; make signoff 1,525 s"
crossing-check-1.4-release,cdu_partition,formal,,,,,,,"release 1.4 run: make check-crossing proves all six tasks at 8.00 ns in 1,895 s (safety 387 s, open 1,894 s, read 77 s, entry 1 s, delivery 2 s, reach 648 s)"
release-1.4-rebuild,both,release,0.199,,0.107,,,415795,"make release-1.4: release 1.4 rebuilt from 0f40a9f before the single-port change; both levels SIGNOFF PASS with record 18 of 18, check-views 7.3 ps, 28 of 30 hand-off views identical (GDS headers differ); make signoff 3,655 s beside other jobs (runs/release-1.4-rebuild.rst)"
partition-route-18,cdu_partition,eco,1.330,0.00,0.086,0,0,724548,"single-port banks, partition 1,154.88 x 1,413.72 um with the bank rows 438.48 um apart; placement +2.09 ns at 50%, global route +1.508 ns with no overflow after repair, 53% at final; hold buffers 1.00%"
signoff-34,cdu_partition,signoff,1.345,,0.085,,,,"partition-route-18, --only slack,electrical: both pass; lanes +1.345, bank address +1.415, arrival +1.583, bank read +1.921 ns (release 1.4: arrival +1.249, bank read +1.788)"
top-route-80,cdu_top,eco,0.204,0.00,0.078,0,0,411246,"single-port top 4,720.32 x 1,882.44 um on partition-route-18 with release 1.4's top flow; no overflow at global route; hold buffers 8.21%; make flat-skew: flat mean 0.028 ns after the top's at the fast corner"
signoff-35,cdu_top,signoff,0.217,,0.112,,,,"top-route-80, --only slack,electrical: both pass; seed inputs +0.217, filer +0.253, store read +0.342, road_ready +0.699 ns (release 1.4: +0.199, +0.276, +0.436, +0.520)"
top-route-81,cdu_top,eco,0.207,0.00,0.061,0,0,410408,"top-route-80 with the port hold margin derived again at 0.05 ns (was 0.15 ns); hold buffers 7.99%; flat-skew late spread 0.596 ns at slow"
so-part-bench,cdu_partition,signoff,,,,,,,"release 2.0, --only bench,coverage on f1191ff (single-port banks, cases on the FIFO read phase), 2 cores: bench 16 of 16 items, runs' simulation 24.9 s; coverage 100.00% lines (855 of 855), 98.97% branches (287 of 290); 8.00 cycles per packet, latency 6, hits lost 0"
so-top-bench,cdu_top,signoff,,,,,,,"release 2.0, --only bench,coverage on f1191ff, 2 cores: bench 16 of 16 items, runs' simulation 19.6 s; coverage 99.84% lines (1,243 of 1,245), 98.88% branches (440 of 445); 8.00 cycles per packet, latency 6, hits lost 0"
so-part-mutants,cdu_partition,signoff,,,,,,,"release 2.0, --only mutants on f1191ff, default seed, 2 cores: 27/30 and 20/20 in 591 s; survivors 9, 13, 23 (release 1.4's 8, 13, 23); the same on 9279175 and b52af60"
so-top-mutants,cdu_top,signoff,,,,,,,"release 2.0, --only mutants on f1191ff, default seed, 2 cores: 28/30 and 18/20 in 1,601 s; survivors 12, 32, 97, 101; mutant 5 (arrival stage) caught by the config run's read-back in every partition, after b52af60's draw (27/30, 18/20, 1,661 s) left it alive; mutants 10 and 13 caught only by the run at 8.70 ns"
signoff-36,cdu_partition,signoff,1.345,,0.085,0,0,724548,"partition-route-18 (release 2.0, single-port banks): SIGNOFF PASS, figures recorded (--record); power 9.359 mW; mutants 27/30 and 20/20 (survivors 9, 13, 23); coverage 100.00% lines, 98.97% branches; DRC 1,159 s"
signoff-37,cdu_top,signoff,0.240,,0.066,0,0,410408,"top-route-81 on signoff-36: SIGNOFF PASS, figures recorded; power 46.991 mW, own cells 9.554 mW; mutants 28/30 and 18/20; own checks pass (flat setup +0.240 / +1.414 ns, hold +0.270 / +0.080 ns, skew 0.651 ns); check-views 7.6 ps; hit-carrying window 11.05 / 55.23 mW (make power-window)"
ci-dry-2.0,both,ci,,,,,,,"clean clone of 026d295 with an empty HOME: ci: 10 passed, 0 failed (bank check counted)"
signoff-38,cdu_partition,signoff,1.345,,0.085,0,0,724548,"release 2.0 run, clean clone of 3d336af, empty HOME, --release: SIGNOFF PASS on partition-route-18, record matching, lock 3 of 3; mutants 27/30 and 20/20; final DEF, netlist and SPEF identical to the working build"
signoff-39,cdu_top,signoff,0.240,,0.066,0,0,410408,"release 2.0 run on top-route-81: SIGNOFF PASS, nothing pending, record matching; power 46.991 mW, own cells 9.554 mW; mutants 28/30 and 18/20; own checks pass; check-views 7.6 ps, check-banks 43 s; make signoff 1,409 s"
crossing-check-2.0-release,cdu_partition,formal,,,,,,,"release 2.0 run: make check-crossing proves all seven tasks at 8.00 ns in 2,289 s (safety 2,289 s, open 2,053 s)"
ci-dry-2.0-release,both,ci,,,,,,,"clean clone of 3d336af with an empty HOME, beside the release run: ci: 10 passed, 0 failed"
draws-2.1-partition,cdu_partition,signoff,,,,,,,"release 2.1 RTL (FIFO entries without reset), --only bench,coverage,mutants on bf97873 with release 2.0's cases, default seed, 3 cores: bench 16 of 16 items, runs' simulation 27.7 s; coverage 100.00% lines (852 of 852), 98.96% branches (285 of 288); mutants 26/30 and 20/20 in 502 s; survivors 8 (the core side's copy of the BX reset without its reset on held, allowed delivery), 9, 13, 23"
draws-2.1-top,cdu_top,signoff,,,,,,,"release 2.1 RTL, --only bench,coverage,mutants on bf97873, default seed, 3 cores: bench 16 of 16 items, runs' simulation 26.1 s; coverage 99.84% lines (1,240 of 1,242), 98.87% branches (438 of 443); mutants 28/30 and 18/20 in 1,156 s; survivors 12, 32, 97, 101, every verdict as release 2.0's"
entry-reset-cases,cdu_partition,sim,,,,,,,"make test-entry-reset on 1736b4e: held-stage case fails release 2.0's RTL and routed partition (8 errors, cleared entry read as a parity error) and passes release 2.1's RTL and ECO partition netlist; unheld it fails by a drop"
release-2.0-rebuild,both,signoff,1.345,,0.085,0,0,,"make release-2.0 from 3d336af at 8 threads: both levels SIGNOFF PASS, record 18/18 each, own checks pass, check-views 7.6 ps; layouts byte-identical to the working build; make signoff 4,035 s beside other jobs"
partition-eco-entries-1,cdu_partition,eco,1.330,,0.084,0,0,724468,"release 2.1 ECO on partition-route-18: 232 entry resets to 29 tie-high cells, 35 dead reset buffers removed, 48 nets routed with every other net held (0 violations), no cell moved; flow timing on the extracted wires"
signoff-40,cdu_partition,signoff,1.345,,0.085,0,0,724468,"release 2.1 ECO partition (cdu_partition_entries, --record): SIGNOFF PASS, 30 checks; frozen 0 changes, cells added 29, removed 35, moved 0, resized 0, nets rerouted 83; power 9.360 mW; mutants 26/30 20/20"
signoff-41,cdu_top,signoff,0.240,,0.066,0,0,410408,"release 2.1 top on release 2.0's top-route-81 with the ECO partition (cdu_top_entries, --record): SIGNOFF PASS, 31 checks; frozen every item and layer 0 changes, goals all 0; power 46.992 mW; mutants 28/30 18/20"
crossing-check-2.1-first,cdu_partition,formal,,,,,,,"release 2.1 RTL, the BX reset's route model (7889551), three solver processes: safety 3,391 s, open 1,768 s, read, entry, delivery and burst proved; reach timed out at 3,601 s at step 51 on the two reset covers, so the check fails; the verdict line was lost to a script edited while it ran"
bank-check-2.1,cdu_partition,formal,,,,,,,"make check-banks on release 2.1's RTL: PASS in 45 s; BANKS_RTL on release 2.0's RTL from 3d336af: PASS in 42 s; make test-banks on 2.1: seven faulty designs fail, design passes, 95 s"
equiv-entries-2.1,both,formal,,,,,,,"make equiv-entries: release 2.1's RTL differs from 3d336af's only in the 8 named changes; partition (6,372 registers, 8 s) and top (28,578, 39 s) equal with cdu_hit_cdc and cdu_hist_bank boxed; cdu_hit_cdc equal with 2.0's entries' reset tied inactive (329 registers); cdu_hist_bank equal with test_mode added unused; make test-equiv-entries fails three copies with one change too many"
test-crossing-2.1,cdu_partition,formal,,,,,,,"make test-crossing on b6d8249 (4 solver processes): release 2.1 proved in all 8 tasks in 2,544 s (safety 2,544 s, open 2,434 s, limit 3,600 s); release 1.2, release 2.0 (property 1, cleared entry delivered, step 46) and 8 mutants fail; about 48 minutes"
crossing-check-2.1,cdu_partition,formal,,,,,,,"make check-crossing on b6d8249, four solver processes: FAIL, safety undecided at its 3,600 s limit; open 2,789 s and the other six tasks pass; listed miss until safety is made faster"
signoff-42,cdu_partition,signoff,1.345,,0.085,0,0,724548,"release 2.1 run, clean clone of 99a50ac, empty HOME: release 2.0's partition rebuilt, SIGNOFF PASS --release, record 18/18, lock 2/2"
signoff-43,cdu_top,signoff,0.240,,0.066,0,0,410408,"release 2.1 run: release 2.0's top rebuilt, SIGNOFF PASS --release, record 18/18; own checks pass; check-views 7.6 ps; make signoff 1,400 s"
signoff-44,cdu_partition,signoff,1.345,,0.085,0,0,724468,"release 2.1 run: ECO partition (cdu_partition_entries), SIGNOFF PASS --release, 31 checks, record 18/18, frozen 9/9, goals 10/10; mutants 26/30 20/20; layout byte-identical to partition-eco-entries-1"
signoff-45,cdu_top,signoff,0.240,,0.066,0,0,410408,"release 2.1 run: top on release 2.0's layout with the ECO partition (cdu_top_entries), SIGNOFF PASS --release, 32 checks, record 18/18, frozen 22/22, goals 10/10; ECO own checks pass incl. held-stage case, hand-off and check-views 7.6 ps; make eco-signoff 2,186 s"
crossing-check-2.1-release,cdu_partition,formal,,,,,,,"release 2.1 run: make check-crossing on the patched copy proves all eight tasks in 2,309 s (safety 2,308 s, open 1,938 s, limit 7,200 s); make check-banks 46 s"
ci-dry-2.1-candidate,both,ci,,,,,,,"clean clone of 00c56eb with an empty HOME: ci: 12 passed, 0 failed in 1,108 s"
ci-dry-2.1-release,both,ci,,,,,,,"clean clone of 99a50ac with an empty HOME: ci: 12 passed, 0 failed in 944 s"
hold-and-overdue-cases,both,sim,,,,,,,"tb/sim.sh with aea9fc0's cases: filing fails 786bb67's RTL (25 errors: roads 28 to 44 full after the restart waits, HITS_LOST 39 to 40) and filter fails it (6 errors: HITS_LOST 118 in partitions 0, 2, 3); both pass on 664624e's RTL and each with only its own side of the mend; twelve runs from START 0, 1, 2"
crossing-reset-sample-first,cdu_partition,formal,,,,,,,"capture windows on the mended crossing (664624e), first run, three solver processes: safety 2,554 s, open 1,960 s, stop 3 s and five more tasks proved; reach_resets failed at depth 80 on the joint reset cover, which the sample moves to step 80"
test-crossing-reset-sample,cdu_partition,formal,,,,,,,"make test-crossing on ca6cfea, three solver processes: releases 1.2, 2.0 and 2.1 (property 1, word register's reset value delivered at step 69) and nine mutants fail as required; the mended crossing proved in all nine tasks in 3,110 s (safety 3,109 s, open 2,743 s)"
crossing-check-reset-sample,cdu_partition,formal,,,,,,,"make check-crossing on ca6cfea, two solver processes: PASS in 2,942 s (safety 2,915 s, open 2,384 s, limit 7,200 s)"
crossing-skew,cdu_partition,formal,,,,,,,"safety_skew on the mended crossing (each flop sees each cleared output on its own): FAIL in 29 s, entry 0 loaded through its gate as the write side sees the BX reset, read at the second core edge after the fall with bad parity; listed miss"
partition-route-19,cdu_partition,eco,-0.158,-0.16,0.085,0,0,,"mended RTL (664624e), copy-to-sample path bounded to 1.0 ns: that path misses by 0.158 ns (clock-to-output 0.37 ns, test-mode bypass, 0.34 ns setup, 0.26 ns uncertainty); the bound becomes 2.0 ns and the copy's route the core period less 2.0 ns"
partition-route-20,cdu_partition,eco,0.702,0.00,0.074,0,0,841220,"the 2.0 ns bound, after the stage stamps learned the sourced constraints; 53% at final, hold buffers 1.09%"
top-route-82,cdu_top,eco,0.204,0.00,0.094,0,0,,"top on partition-route-20; hold buffers 8.20%; its pins moved within their regions with the new netlist"
signoff-46,cdu_partition,signoff,0.839,,0.031,0,0,,"partition-route-20: SIGNOFF FAIL on crossings alone, an entry of scheme other for the sample flop matched no crossing (sign-off's search ends at the copy's reset pin); the entry removed"
signoff-47,cdu_top,signoff,,,,0,0,,"top-route-82: SIGNOFF FAIL on rtl alone, u_filer.restart_waiting, since the RTL changed under the run (85b7daa)"
partition-grt-21,cdu_partition,grt,,,,1,,,"85b7daa: global route ends with one gcell edge a track over its adjusted capacity (capacity 19, usage 20) in the halo column at bank 2's top-right corner; side halos 15 to 20 um"
partition-route-22,cdu_partition,eco,0.836,0.00,0.033,0,0,834433,"release 2.2: 85b7daa, side halos 20 um; global route +0.843 ns with no overflow; 52% at final, hold buffers 0.17%"
top-route-83,cdu_top,eco,0.200,0.00,0.069,0,0,,"top on partition-route-22 with pins left to the pin rules (217 of 383 moved from release 2.1's); hold buffers 8.38%"
signoff-48,cdu_partition,signoff,0.839,,0.031,0,0,721924,"partition-route-22: every check passes but record, whose figures moved"
signoff-49,cdu_top,signoff,0.247,,0.067,0,0,416715,"top-route-83: every check passes but record and levels (the partition's verdict); own checks pass"
signoff-50,cdu_partition,signoff,0.839,,0.031,0,0,721924,"release 2.2 partition (--record): SIGNOFF PASS, 30 checks, faults 1/1 (lane_wrap caught by filter), mutants 27/30 20/20, lines 100.00%, branches 99.66%, power 9.319 mW, IR 0.070%"
signoff-51,cdu_top,signoff,0.247,,0.067,0,0,416715,"top-route-83 (--record): SIGNOFF PASS, 31 checks; own checks pass; views 5.4 ps; superseded by top-route-84 with release 2.1's pins"
top-route-84,cdu_top,eco,0.203,0.00,0.077,0,0,,"release 2.2 top: top-route-83 with every pin at release 2.1's place (flow/cdu_top_pins.tcl); hold buffers 8.40%"
signoff-52,cdu_top,signoff,0.237,,0.072,0,0,421583,"release 2.2 top on top-route-84 (--record): SIGNOFF PASS, 31 checks, faults 1/1 (road_hold caught by filing), mutants 28/30 18/20, lines 99.84%, branches 99.33%, power 47.068 mW; own checks pass (flat +0.237/+0.031 ns, skew 0.616 ns, hold buffers 8.40%, IR 0.670%)"
test-crossing-one-flop-copy,cdu_partition,formal,,,,,,,"make test-crossing on da6bf30, four solver processes on a loaded machine: releases 1.2, 2.0 and 2.1 and nine mutants fail, the design proved in 5,162 s (safety 5,161 s of 7,200 s)"
ci-dry-2.2-candidate,both,ci,,,,,,,"clean clone of 8bc2949 with an empty HOME: ci: 12 passed, 0 failed in 1,493 s"
signoff-53,cdu_partition,signoff,0.839,,0.031,0,0,721924,"release 2.2 run, clean clone of 43ee9f9, empty HOME: partition rebuilt, SIGNOFF PASS --release, 31 checks, record 18/18, lock 2/2, faults 1/1; layout byte-identical to partition-route-22"
signoff-54,cdu_top,signoff,0.237,,0.072,0,0,421583,"release 2.2 run: top rebuilt, SIGNOFF PASS --release, 32 checks, record 18/18, faults 1/1; own checks pass; check-views 5.3 ps; make signoff 1,691 s; layout byte-identical to top-route-84"
ci-dry-2.2-release,both,ci,,,,,,,"clean clone of 23cf60f (records and documents after 43ee9f9) with an empty HOME: ci: 12 passed, 0 failed in 1,512 s"
crossing-check-2.2-release,cdu_partition,formal,,,,,,,"release 2.2 run: make check-crossing on 43ee9f9 proves all nine tasks in 4,339 s (safety 4,338 s, open 3,005 s, limit 7,200 s), beside the release's sign-off runs; make check-banks 50 s"
partition-trial-entry-select,cdu_partition,eco,0.499,0.00,0.065,0,0,841839,"490276a's RTL but with the port data register's reset kept; sign-off --only slack,electrical: setup +0.522 ns, hold +0.083 ns; not kept, since the reset spread scan needs the register without reset"
top-trial-entry-select,cdu_top,eco,0.031,0.00,0.098,0,0,,"top on partition-trial-entry-select; sign-off --only slack,electrical: setup +0.015 ns, hold +0.096 ns; not kept"
crossing-skew-2.2,cdu_partition,formal,,,,,,,"safety_skew alone on release 2.2's crossing (43ee9f9): fails in 27 s on property 1, a word with bad parity in an unread entry"
partition-route-23,cdu_partition,eco,0.863,0.00,0.086,0,0,839021,"release 2.3: 490276a, entry select and port data register without reset, release 2.2's settings; global route ends without overflow; hold buffers 0.94%"
top-route-85,cdu_top,eco,0.184,0.00,0.102,0,0,,"release 2.3 top on partition-route-23 with release 2.1's pins; no router marker; hold buffers 7.44%"
signoff-55,cdu_partition,signoff,0.866,,0.084,0,0,726513,"release 2.3 partition on partition-route-23 (--record): SIGNOFF PASS, 30 checks, faults 1/1 (lane_wrap caught by filter), mutants 27/30 20/20, lines 100.00%, branches 99.66%, power 9.468 mW, IR 0.069%"
signoff-56,cdu_top,signoff,0.212,,0.104,0,0,415539,"release 2.3 top on top-route-85 (--record): SIGNOFF PASS, 31 checks, faults 1/1 (road_hold caught by filing), mutants 28/30 18/20, lines 99.84%, branches 99.33%, power 47.355 mW; own checks pass (flat +0.257/+0.069 ns, skew 0.567 ns, hold buffers 7.44%, IR 0.451%, reset spread on both levels); views 6.4 ps; window 11.17/55.65 mW"
test-crossing-entry-select,cdu_partition,formal,,,,,,,"make test-crossing on 7c792e5, three solver processes: releases 1.2, 2.0, 2.1 and 2.2 and eleven mutants fail their tasks, the design proved in all ten tasks in 2,525 s (safety 2,524 s, safety_skew 1,144 s, open 1,789 s)"
crossing-check-entry-select,cdu_partition,formal,,,,,,,"make check-crossing on 7c792e5's files, four solver processes beside the sign-off runs: nine tasks proved, safety reached its 7,200 s limit undecided (solver's anytime schedule on)"
test-crossing-schedule-off,cdu_partition,formal,,,,,,,"make test-crossing on 890e335 (every proof task with the solver's schedule off): fourteen faulty designs fail their tasks, release 2.2 on the parity assertion; the design proved in 5,110 s (safety 1,241 s, safety_skew 368 s, open 5,109 s)"
release-run-8c688cb,both,signoff,0.212,,0.084,0,0,,"release run of 8c688cb: both levels SIGNOFF PASS --release in 1,615 s, views 6.4 ps, banks 45 s; crossing check stopped with safety undecided after 5,086 s when the solver's schedule was turned off"
release-run-890e335,both,signoff,0.212,,0.084,0,0,,"release run of 890e335: both levels SIGNOFF PASS --release in 1,495 s, views 6.4 ps, banks 50 s; crossing check stopped with open undecided after 4,600 s when open got its schedule back"
signoff-57,cdu_partition,signoff,0.866,,0.084,0,0,726513,"release 2.3 run, clean clone of cc26416, empty HOME: partition rebuilt, SIGNOFF PASS --release, 31 checks, record 18/18, lock 2/2, faults 1/1; layout byte-identical to partition-route-23"
signoff-58,cdu_top,signoff,0.212,,0.104,0,0,415539,"release 2.3 run: top rebuilt, SIGNOFF PASS --release, 32 checks, record 18/18, faults 1/1; own checks pass; check-views 6.4 ps; make signoff 1,656 s; layout byte-identical to top-route-85"
crossing-check-2.3-release,cdu_partition,formal,,,,,,,"release 2.3 run: make check-crossing on cc26416 proves all ten tasks in 1,445 s (safety 1,443 s, open 1,296 s, safety_skew 476 s, limit 7,200 s); make check-banks 43 s"
ci-dry-2.3,both,ci,,,,,,,"clean clones with an empty HOME: 8c688cb ci: 12 passed, 0 failed in 1,176 s; 890e335 in 1,191 s; cc26416 in 1,386 s"
