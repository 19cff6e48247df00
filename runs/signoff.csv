name,figure,value
lookup_bank,bench_cycles,26994
lookup_bank,bench_keys_per_kcycle,2000
lookup_bank,bench_latency_cycles,30
lookup_bank,cell_area_um2,1781.37
lookup_bank,core_area_um2,11632.1
lookup_bank,die_area_um2,11707.4
lookup_bank,excepted_endpoints,0
lookup_bank,exceptions,4
lookup_bank,hold_slack_ns,0.00953
lookup_bank,period_ns,0.909
lookup_bank,power_mw,39.5505
lookup_bank,setup_slack_ns,0.075019
lookup_bank,synth_cells,7880
lookup_bank,timed_endpoints,10992
lookup_bank,wire_length_um,80298.9
lookup_bank-eco,bench_cycles,26994
lookup_bank-eco,bench_keys_per_kcycle,2000
lookup_bank-eco,bench_latency_cycles,30
lookup_bank-eco,cell_area_um2,1781.37
lookup_bank-eco,core_area_um2,11632.1
lookup_bank-eco,die_area_um2,11707.4
lookup_bank-eco,eco_base_cells,0
lookup_bank-eco,eco_cells,0
lookup_bank-eco,excepted_endpoints,0
lookup_bank-eco,exceptions,4
lookup_bank-eco,hold_slack_ns,0.009401
lookup_bank-eco,period_ns,0.909
lookup_bank-eco,power_mw,39.5551
lookup_bank-eco,setup_slack_ns,0.075195
lookup_bank-eco,synth_cells,7987
lookup_bank-eco,timed_endpoints,10992
lookup_bank-eco,wire_length_um,80570.2
route_lookup,bench_cycles,26994
route_lookup,bench_keys_per_kcycle,2000
route_lookup,bench_latency_cycles,30
route_lookup,cell_area_um2,1800.85
route_lookup,core_area_um2,78486.4
route_lookup,die_area_um2,78817.2
route_lookup,excepted_endpoints,342
route_lookup,exceptions,16
route_lookup,hold_slack_ns,0.014054
route_lookup,max_delays_ns,6.909
route_lookup,period_ns,0.909
route_lookup,power_mw,193.803
route_lookup,setup_slack_ns,0.002911
route_lookup,synth_cells,4786
route_lookup,timed_endpoints,11884
route_lookup,wire_length_um,241303
route_lookup-eco,bench_cycles,26994
route_lookup-eco,bench_keys_per_kcycle,2000
route_lookup-eco,bench_latency_cycles,30
route_lookup-eco,cell_area_um2,1800.85
route_lookup-eco,core_area_um2,78486.4
route_lookup-eco,die_area_um2,78817.2
route_lookup-eco,eco_cells,0
route_lookup-eco,excepted_endpoints,342
route_lookup-eco,exceptions,16
route_lookup-eco,hold_slack_ns,0.014054
route_lookup-eco,max_delays_ns,6.909
route_lookup-eco,period_ns,0.909
route_lookup-eco,power_mw,193.821
route_lookup-eco,setup_slack_ns,0.002911
route_lookup-eco,synth_cells,4786
route_lookup-eco,timed_endpoints,11884
route_lookup-eco,wire_length_um,241303
search_reorder,bench_cycles,26994
search_reorder,bench_keys_per_kcycle,2000
search_reorder,bench_latency_cycles,30
search_reorder,cell_area_um2,5509.04
search_reorder,core_area_um2,12649.3
search_reorder,die_area_um2,12724.6
search_reorder,excepted_endpoints,0
search_reorder,exceptions,4
search_reorder,hold_slack_ns,0.005666
search_reorder,period_ns,0.909
search_reorder,power_mw,27.4044
search_reorder,setup_slack_ns,0.042831
search_reorder,synth_cells,23166
search_reorder,timed_endpoints,36274
search_reorder,wire_length_um,304681
