name,figure,value
anvil_rae,bench_cycles,77315
anvil_rae,bench_point_rate,1.4431
anvil_rae,bench_pooled14_point_rate,1.2824
anvil_rae,bench_sparse_cycles_per_pass,149.5
anvil_rae,cell_area_um2,18379
anvil_rae,core_area_um2,43808.1
anvil_rae,die_area_um2,45635.2
anvil_rae,excepted_endpoints,3888
anvil_rae,exceptions,8
anvil_rae,hold_slack_ns,0.004853
anvil_rae,max_delays_ns,4.406
anvil_rae,period_ns,0.703
anvil_rae,power_mw,169.396
anvil_rae,setup_slack_ns,0.014479
anvil_rae,synth_cells,92691
anvil_rae,timed_endpoints,97631
anvil_rae,wire_length_um,603450
