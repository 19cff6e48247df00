name,figure,value
lookup_bank,bench_cycles,25510
lookup_bank,bench_keys_per_kcycle,2000
lookup_bank,bench_latency_cycles,30
lookup_bank,cell_area_um2,1834.54
lookup_bank,core_area_um2,11632.1
lookup_bank,die_area_um2,11707.4
lookup_bank,excepted_endpoints,0
lookup_bank,exceptions,4
lookup_bank,hold_slack_ns,0.011244
lookup_bank,period_ns,1
lookup_bank,power_mw,39.9994
lookup_bank,setup_slack_ns,0.066374
lookup_bank,synth_cells,9337
lookup_bank,timed_endpoints,10886
lookup_bank,wire_length_um,73466.7
lookup_bank-eco,bench_cycles,25510
lookup_bank-eco,bench_keys_per_kcycle,2000
lookup_bank-eco,bench_latency_cycles,30
lookup_bank-eco,cell_area_um2,1834.54
lookup_bank-eco,core_area_um2,11632.1
lookup_bank-eco,die_area_um2,11707.4
lookup_bank-eco,eco_base_cells,0
lookup_bank-eco,eco_cells,0
lookup_bank-eco,excepted_endpoints,0
lookup_bank-eco,exceptions,4
lookup_bank-eco,hold_slack_ns,0.01139
lookup_bank-eco,period_ns,1
lookup_bank-eco,power_mw,40.0005
lookup_bank-eco,setup_slack_ns,0.06622
lookup_bank-eco,synth_cells,9543
lookup_bank-eco,timed_endpoints,10886
lookup_bank-eco,wire_length_um,74024.6
route_lookup,bench_cycles,25510
route_lookup,bench_keys_per_kcycle,2000
route_lookup,bench_latency_cycles,30
route_lookup,cell_area_um2,1651.08
route_lookup,core_area_um2,78486.4
route_lookup,die_area_um2,78817.2
route_lookup,excepted_endpoints,342
route_lookup,exceptions,16
route_lookup,hold_slack_ns,0.007615
route_lookup,max_delays_ns,6
route_lookup,period_ns,1
route_lookup,power_mw,188.236
route_lookup,setup_slack_ns,0.08202
route_lookup,synth_cells,4765
route_lookup,timed_endpoints,11846
route_lookup,wire_length_um,217412
route_lookup-eco,bench_cycles,25510
route_lookup-eco,bench_keys_per_kcycle,2000
route_lookup-eco,bench_latency_cycles,30
route_lookup-eco,cell_area_um2,1651.08
route_lookup-eco,core_area_um2,78486.4
route_lookup-eco,die_area_um2,78817.2
route_lookup-eco,eco_cells,0
route_lookup-eco,excepted_endpoints,342
route_lookup-eco,exceptions,16
route_lookup-eco,hold_slack_ns,0.007553
route_lookup-eco,max_delays_ns,6
route_lookup-eco,period_ns,1
route_lookup-eco,power_mw,188.241
route_lookup-eco,setup_slack_ns,0.08202
route_lookup-eco,synth_cells,4765
route_lookup-eco,timed_endpoints,11846
route_lookup-eco,wire_length_um,217412
search_reorder,bench_cycles,25510
search_reorder,bench_keys_per_kcycle,2000
search_reorder,bench_latency_cycles,30
search_reorder,cell_area_um2,6345.2
search_reorder,core_area_um2,12649.3
search_reorder,die_area_um2,12724.6
search_reorder,excepted_endpoints,0
search_reorder,exceptions,4
search_reorder,hold_slack_ns,0.011596
search_reorder,period_ns,1
search_reorder,power_mw,23.1339
search_reorder,setup_slack_ns,0.067872
search_reorder,synth_cells,35325
search_reorder,timed_endpoints,35922
search_reorder,wire_length_um,301642
