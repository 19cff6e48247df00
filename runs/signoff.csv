name,figure,value
lookup_bank,bench_cycles,15137
lookup_bank,bench_keys_per_kcycle,2000
lookup_bank,bench_latency_cycles,29
lookup_bank,cell_area_um2,1827.81
lookup_bank,core_area_um2,11628.2
lookup_bank,die_area_um2,11701.3
lookup_bank,excepted_endpoints,0
lookup_bank,exceptions,4
lookup_bank,hold_slack_ns,0.013095
lookup_bank,period_ns,1
lookup_bank,power_mw,40.162
lookup_bank,setup_slack_ns,0.078386
lookup_bank,synth_cells,9337
lookup_bank,timed_endpoints,10862
lookup_bank,wire_length_um,72806.2
route_lookup,bench_cycles,15137
route_lookup,bench_keys_per_kcycle,2000
route_lookup,bench_latency_cycles,29
route_lookup,cell_area_um2,1974.92
route_lookup,core_area_um2,74474
route_lookup,die_area_um2,74796.3
route_lookup,excepted_endpoints,342
route_lookup,exceptions,16
route_lookup,hold_slack_ns,0.013209
route_lookup,max_delays_ns,6
route_lookup,period_ns,1
route_lookup,power_mw,186.765
route_lookup,setup_slack_ns,0.060063
route_lookup,synth_cells,4765
route_lookup,timed_endpoints,11822
route_lookup,wire_length_um,216586
search_reorder,bench_cycles,15137
search_reorder,bench_keys_per_kcycle,2000
search_reorder,bench_latency_cycles,29
search_reorder,cell_area_um2,4394.12
search_reorder,core_area_um2,9031.96
search_reorder,die_area_um2,9105.09
search_reorder,excepted_endpoints,0
search_reorder,exceptions,4
search_reorder,hold_slack_ns,0.013086
search_reorder,period_ns,1
search_reorder,power_mw,20.0679
search_reorder,setup_slack_ns,0.065652
search_reorder,synth_cells,24159
search_reorder,timed_endpoints,25626
search_reorder,wire_length_um,169134
