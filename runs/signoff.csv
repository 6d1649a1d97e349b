name,figure,value
anvil_rae,bench_cycles,85738
anvil_rae,bench_point_rate,1.3013
anvil_rae,bench_pooled14_point_rate,1.1561
anvil_rae,bench_sparse_cycles_per_pass,166.1
anvil_rae,cell_area_um2,15670.4
anvil_rae,core_area_um2,35372.7
anvil_rae,die_area_um2,42819
anvil_rae,excepted_endpoints,3712
anvil_rae,exceptions,8
anvil_rae,hold_slack_ns,0.005532
anvil_rae,max_delays_ns,4.406
anvil_rae,period_ns,0.703
anvil_rae,power_mw,111.455
anvil_rae,setup_slack_ns,0.016577
anvil_rae,synth_cells,82723
anvil_rae,timed_endpoints,89755
anvil_rae,wire_length_um,549933
anvil_rae_1600,bench_cycles,85738
anvil_rae_1600,bench_point_rate,1.3013
anvil_rae_1600,bench_pooled14_point_rate,1.1561
anvil_rae_1600,bench_sparse_cycles_per_pass,166.1
anvil_rae_1600,cell_area_um2,16050.5
anvil_rae_1600,core_area_um2,35372.7
anvil_rae_1600,die_area_um2,42819
anvil_rae_1600,excepted_endpoints,3712
anvil_rae_1600,exceptions,8
anvil_rae_1600,hold_slack_ns,0.006982
anvil_rae_1600,max_delays_ns,4.25
anvil_rae_1600,period_ns,0.625
anvil_rae_1600,power_mw,128.435
anvil_rae_1600,setup_slack_ns,0.009928
anvil_rae_1600,synth_cells,85671
anvil_rae_1600,timed_endpoints,89755
anvil_rae_1600,wire_length_um,554025
