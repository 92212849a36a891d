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
sic_1200,bench_latency_cycles,13593
sic_1200,bench_power_from_ns,20701
sic_1200,bench_power_to_ns,73840
sic_1200,bench_symbol_cycles,7964
sic_1200,cell_area_um2,8780.4
sic_1200,core_area_um2,43309
sic_1200,die_area_um2,44231.6
sic_1200,excepted_endpoints,494
sic_1200,exceptions,15
sic_1200,hold_slack_ns,0.010537
sic_1200,max_delays_ns,0.833333
sic_1200,period_ns,0.833333
sic_1200,power_mw,77.7441
sic_1200,setup_slack_ns,0.026092
sic_1200,synth_cells,49880
sic_1200,timed_endpoints,43775
sic_1200,wire_length_um,400173
sic_clip,bench_latency_cycles,13516
sic_clip,bench_power_from_ns,20701
sic_clip,bench_power_to_ns,77315
sic_clip,bench_symbol_cycles,7964
sic_clip,cell_area_um2,8760.1
sic_clip,core_area_um2,43309
sic_clip,die_area_um2,44231.6
sic_clip,excepted_endpoints,508
sic_clip,exceptions,15
sic_clip,hold_slack_ns,0.009938
sic_clip,max_delays_ns,0.888889
sic_clip,period_ns,0.888889
sic_clip,power_mw,72.7627
sic_clip,setup_slack_ns,0.019598
sic_clip,synth_cells,50707
sic_clip,timed_endpoints,43788
sic_clip,wire_length_um,406901
sic_dense,bench_latency_cycles,13516
sic_dense,bench_power_from_ns,20701
sic_dense,bench_power_to_ns,77315
sic_dense,bench_symbol_cycles,7964
sic_dense,cell_area_um2,8918.79
sic_dense,core_area_um2,32874
sic_dense,die_area_um2,33678.5
sic_dense,excepted_endpoints,496
sic_dense,exceptions,15
sic_dense,hold_slack_ns,0.010341
sic_dense,max_delays_ns,0.888889
sic_dense,period_ns,0.888889
sic_dense,power_mw,72.7914
sic_dense,setup_slack_ns,0.023962
sic_dense,synth_cells,50897
sic_dense,timed_endpoints,43776
sic_dense,wire_length_um,402512
sic_dense21,bench_latency_cycles,13516
sic_dense21,bench_power_from_ns,20701
sic_dense21,bench_power_to_ns,77315
sic_dense21,bench_symbol_cycles,7964
sic_dense21,cell_area_um2,8810.77
sic_dense21,core_area_um2,32874
sic_dense21,die_area_um2,33678.5
sic_dense21,excepted_endpoints,486
sic_dense21,exceptions,15
sic_dense21,hold_slack_ns,0.004359
sic_dense21,max_delays_ns,0.888889
sic_dense21,period_ns,0.888889
sic_dense21,power_mw,72.556
sic_dense21,setup_slack_ns,0.024675
sic_dense21,synth_cells,50440
sic_dense21,timed_endpoints,43806
sic_dense21,wire_length_um,398941
sic_dense22,bench_latency_cycles,13516
sic_dense22,bench_power_from_ns,20701
sic_dense22,bench_power_to_ns,77315
sic_dense22,bench_symbol_cycles,7964
sic_dense22,cell_area_um2,8925.5
sic_dense22,core_area_um2,32874
sic_dense22,die_area_um2,33678.5
sic_dense22,excepted_endpoints,488
sic_dense22,exceptions,15
sic_dense22,hold_slack_ns,0.002708
sic_dense22,max_delays_ns,0.888889
sic_dense22,period_ns,0.888889
sic_dense22,power_mw,73.0738
sic_dense22,setup_slack_ns,0.023745
sic_dense22,synth_cells,51556
sic_dense22,timed_endpoints,44023
sic_dense22,wire_length_um,420642
sic_dense23,bench_latency_cycles,13516
sic_dense23,bench_power_from_ns,20701
sic_dense23,bench_power_to_ns,77315
sic_dense23,bench_symbol_cycles,7964
sic_dense23,cell_area_um2,9095.32
sic_dense23,core_area_um2,32874
sic_dense23,die_area_um2,33678.5
sic_dense23,excepted_endpoints,486
sic_dense23,exceptions,15
sic_dense23,hold_slack_ns,0.010363
sic_dense23,max_delays_ns,0.888889
sic_dense23,period_ns,0.888889
sic_dense23,power_mw,73.1865
sic_dense23,setup_slack_ns,0.032884
sic_dense23,synth_cells,52119
sic_dense23,timed_endpoints,44358
sic_dense23,wire_length_um,415957
sic_sat,bench_latency_cycles,13516
sic_sat,bench_power_from_ns,20701
sic_sat,bench_power_to_ns,77315
sic_sat,bench_symbol_cycles,7964
sic_sat,cell_area_um2,8850.56
sic_sat,core_area_um2,43309
sic_sat,die_area_um2,44231.6
sic_sat,excepted_endpoints,508
sic_sat,exceptions,15
sic_sat,hold_slack_ns,0.00994
sic_sat,max_delays_ns,0.888889
sic_sat,period_ns,0.888889
sic_sat,power_mw,72.7638
sic_sat,setup_slack_ns,0.017966
sic_sat,synth_cells,50532
sic_sat,timed_endpoints,43788
sic_sat,wire_length_um,407693
sic_spare,bench_latency_cycles,13516
sic_spare,bench_power_from_ns,20701
sic_spare,bench_power_to_ns,77315
sic_spare,bench_symbol_cycles,7964
sic_spare,cell_area_um2,8850.56
sic_spare,core_area_um2,43309
sic_spare,die_area_um2,44231.6
sic_spare,excepted_endpoints,508
sic_spare,exceptions,15
sic_spare,hold_slack_ns,0.009937
sic_spare,max_delays_ns,0.888889
sic_spare,period_ns,0.888889
sic_spare,power_mw,72.7635
sic_spare,setup_slack_ns,0.018849
sic_spare,synth_cells,57712
sic_spare,timed_endpoints,43788
sic_spare,wire_length_um,407424
