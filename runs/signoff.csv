name,figure,value
bwe_slice,bench_bist_cycles,18061
bwe_slice,bench_cycles,69461
bwe_slice,bench_edge_beats_per_cycle,2
bwe_slice,bench_merge_drain_cycles,1265
bwe_slice,bench_workload_first_ns,2790.1
bwe_slice,bench_workload_last_ns,79859.2
bwe_slice,cell_area_um2,8530.95
bwe_slice,core_area_um2,25506.8
bwe_slice,die_area_um2,26906.5
bwe_slice,excepted_endpoints,12
bwe_slice,exceptions,11
bwe_slice,hold_slack_ns,0.004729
bwe_slice,period_ns,1.176
bwe_slice,power_mw,31.615
bwe_slice,setup_slack_ns,0.011813
bwe_slice,synth_cells,54275
bwe_slice,timed_endpoints,71352
bwe_slice,wire_length_um,600015
indigirka_bwe,bench_bist_cycles,18061
indigirka_bwe,bench_cycles,69461
indigirka_bwe,bench_edge_beats_per_cycle,2
indigirka_bwe,bench_merge_drain_cycles,1265
indigirka_bwe,bench_workload_first_ns,2790.1
indigirka_bwe,bench_workload_last_ns,79859.2
indigirka_bwe,cell_area_um2,7942.16
indigirka_bwe,core_area_um2,204597
indigirka_bwe,die_area_um2,208673
indigirka_bwe,excepted_endpoints,3340
indigirka_bwe,exceptions,39
indigirka_bwe,hold_slack_ns,0.00401
indigirka_bwe,max_delays_ns,15.176
indigirka_bwe,period_ns,1.176
indigirka_bwe,power_mw,193.45
indigirka_bwe,setup_slack_ns,0.023117
indigirka_bwe,synth_cells,39678
indigirka_bwe,timed_endpoints,88687
indigirka_bwe,wire_length_um,571994
