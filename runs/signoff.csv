name,figure,value
sic,bench_latency_cycles,13516
sic,bench_power_from_ns,20701
sic,bench_power_to_ns,77315
sic,bench_symbol_cycles,7964
sic,cell_area_um2,8710.98
sic,core_area_um2,43309
sic,die_area_um2,44231.6
sic,excepted_endpoints,464
sic,exceptions,15
sic,hold_slack_ns,0.009938
sic,max_delays_ns,0.888889
sic,period_ns,0.888889
sic,power_mw,72.695
sic,setup_slack_ns,0.026132
sic,synth_cells,49828
sic,timed_endpoints,43496
sic,wire_length_um,399053
