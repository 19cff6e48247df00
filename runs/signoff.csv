name,figure,value
lookup_bank,bench_cycles,26994
lookup_bank,bench_keys_per_kcycle,2000
lookup_bank,bench_latency_cycles,30
lookup_bank,cell_area_um2,1734.55
lookup_bank,core_area_um2,11535.5
lookup_bank,die_area_um2,11609.6
lookup_bank,excepted_endpoints,0
lookup_bank,exceptions,4
lookup_bank,hold_slack_ns,0.014671
lookup_bank,period_ns,0.909
lookup_bank,power_mw,39.42
lookup_bank,setup_slack_ns,0.073897
lookup_bank,synth_cells,7880
lookup_bank,timed_endpoints,10992
lookup_bank,wire_length_um,79967.1
lookup_bank-eco,bench_cycles,26994
lookup_bank-eco,bench_keys_per_kcycle,2000
lookup_bank-eco,bench_latency_cycles,30
lookup_bank-eco,cell_area_um2,1734.55
lookup_bank-eco,core_area_um2,11535.5
lookup_bank-eco,die_area_um2,11609.6
lookup_bank-eco,eco_base_cells,0
lookup_bank-eco,eco_cells,0
lookup_bank-eco,excepted_endpoints,0
lookup_bank-eco,exceptions,4
lookup_bank-eco,hold_slack_ns,0.014671
lookup_bank-eco,period_ns,0.909
lookup_bank-eco,power_mw,39.4253
lookup_bank-eco,setup_slack_ns,0.0744
lookup_bank-eco,synth_cells,7987
lookup_bank-eco,timed_endpoints,10992
lookup_bank-eco,wire_length_um,80259.4
lookup_bank-square,bench_cycles,26994
lookup_bank-square,bench_keys_per_kcycle,2000
lookup_bank-square,bench_latency_cycles,30
lookup_bank-square,cell_area_um2,1770.67
lookup_bank-square,core_area_um2,11541.8
lookup_bank-square,die_area_um2,11628.5
lookup_bank-square,excepted_endpoints,0
lookup_bank-square,exceptions,4
lookup_bank-square,hold_slack_ns,0.014649
lookup_bank-square,period_ns,0.909
lookup_bank-square,power_mw,39.49
lookup_bank-square,setup_slack_ns,0.056431
lookup_bank-square,synth_cells,7880
lookup_bank-square,timed_endpoints,10992
lookup_bank-square,wire_length_um,81072
lookup_bank-square-eco,bench_cycles,26994
lookup_bank-square-eco,bench_keys_per_kcycle,2000
lookup_bank-square-eco,bench_latency_cycles,30
lookup_bank-square-eco,cell_area_um2,1770.67
lookup_bank-square-eco,core_area_um2,11541.8
lookup_bank-square-eco,die_area_um2,11628.5
lookup_bank-square-eco,eco_base_cells,0
lookup_bank-square-eco,eco_cells,0
lookup_bank-square-eco,excepted_endpoints,0
lookup_bank-square-eco,exceptions,4
lookup_bank-square-eco,hold_slack_ns,0.014645
lookup_bank-square-eco,period_ns,0.909
lookup_bank-square-eco,power_mw,39.4943
lookup_bank-square-eco,setup_slack_ns,0.056317
lookup_bank-square-eco,synth_cells,8214
lookup_bank-square-eco,timed_endpoints,10992
lookup_bank-square-eco,wire_length_um,81365.4
route_lookup,bench_cycles,26994
route_lookup,bench_keys_per_kcycle,2000
route_lookup,bench_latency_cycles,30
route_lookup,cell_area_um2,1798.92
route_lookup,core_area_um2,76361.5
route_lookup,die_area_um2,76687.8
route_lookup,excepted_endpoints,364
route_lookup,exceptions,17
route_lookup,hold_slack_ns,0.013009
route_lookup,max_delays_ns,7.209
route_lookup,period_ns,0.909
route_lookup,power_mw,193.436
route_lookup,setup_slack_ns,0.033627
route_lookup,synth_cells,4793
route_lookup,timed_endpoints,11884
route_lookup,wire_length_um,237866
route_lookup-eco,bench_cycles,26994
route_lookup-eco,bench_keys_per_kcycle,2000
route_lookup-eco,bench_latency_cycles,30
route_lookup-eco,cell_area_um2,1798.92
route_lookup-eco,core_area_um2,76361.5
route_lookup-eco,die_area_um2,76687.8
route_lookup-eco,eco_cells,0
route_lookup-eco,excepted_endpoints,364
route_lookup-eco,exceptions,17
route_lookup-eco,hold_slack_ns,0.013009
route_lookup-eco,max_delays_ns,7.209
route_lookup-eco,period_ns,0.909
route_lookup-eco,power_mw,193.457
route_lookup-eco,setup_slack_ns,0.033627
route_lookup-eco,synth_cells,4793
route_lookup-eco,timed_endpoints,11884
route_lookup-eco,wire_length_um,237866
route_lookup-square,bench_cycles,26994
route_lookup-square,bench_keys_per_kcycle,2000
route_lookup-square,bench_latency_cycles,30
route_lookup-square,cell_area_um2,1693.06
route_lookup-square,core_area_um2,76799.9
route_lookup-square,die_area_um2,77108.4
route_lookup-square,excepted_endpoints,364
route_lookup-square,exceptions,17
route_lookup-square,hold_slack_ns,0.012184
route_lookup-square,max_delays_ns,7.209
route_lookup-square,period_ns,0.909
route_lookup-square,power_mw,193.023
route_lookup-square,setup_slack_ns,0.016764
route_lookup-square,synth_cells,4793
route_lookup-square,timed_endpoints,11884
route_lookup-square,wire_length_um,196424
route_lookup-square-eco,bench_cycles,26994
route_lookup-square-eco,bench_keys_per_kcycle,2000
route_lookup-square-eco,bench_latency_cycles,30
route_lookup-square-eco,cell_area_um2,1693.06
route_lookup-square-eco,core_area_um2,76799.9
route_lookup-square-eco,die_area_um2,77108.4
route_lookup-square-eco,eco_cells,0
route_lookup-square-eco,excepted_endpoints,364
route_lookup-square-eco,exceptions,17
route_lookup-square-eco,hold_slack_ns,0.012184
route_lookup-square-eco,max_delays_ns,7.209
route_lookup-square-eco,period_ns,0.909
route_lookup-square-eco,power_mw,193.04
route_lookup-square-eco,setup_slack_ns,0.016764
route_lookup-square-eco,synth_cells,4793
route_lookup-square-eco,timed_endpoints,11884
route_lookup-square-eco,wire_length_um,196424
search_reorder,bench_cycles,26994
search_reorder,bench_keys_per_kcycle,2000
search_reorder,bench_latency_cycles,30
search_reorder,cell_area_um2,5591.26
search_reorder,core_area_um2,11081.1
search_reorder,die_area_um2,11155.3
search_reorder,excepted_endpoints,0
search_reorder,exceptions,4
search_reorder,hold_slack_ns,0.014185
search_reorder,period_ns,0.909
search_reorder,power_mw,27.5925
search_reorder,setup_slack_ns,0.056831
search_reorder,synth_cells,23166
search_reorder,timed_endpoints,36274
search_reorder,wire_length_um,291479
search_reorder-square,bench_cycles,26994
search_reorder-square,bench_keys_per_kcycle,2000
search_reorder-square,bench_latency_cycles,30
search_reorder-square,cell_area_um2,5583.51
search_reorder-square,core_area_um2,11074.5
search_reorder-square,die_area_um2,11092.8
search_reorder-square,excepted_endpoints,0
search_reorder-square,exceptions,4
search_reorder-square,hold_slack_ns,0.013413
search_reorder-square,period_ns,0.909
search_reorder-square,power_mw,29.1767
search_reorder-square,setup_slack_ns,0.03382
search_reorder-square,synth_cells,23166
search_reorder-square,timed_endpoints,36274
search_reorder-square,wire_length_um,369602
