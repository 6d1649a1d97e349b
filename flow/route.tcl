set clock_tree_built 1
source flow/setup.tcl

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
source flow/vt_recovery.tcl
recover_slvt $vt_recovery_slack
source flow/reset_paths.tcl
size_reset_paths BUFx12f_ASAP7_75t_L
detailed_placement
global_route -end_incremental

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64
check_placement

report_worst_slack -max
report_worst_slack -min
report_tns

write_db $results/6_route.odb
