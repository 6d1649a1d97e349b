set clock_tree_built 1
source flow/setup.tcl

# timing repair on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -extract_args "-ext_model_file $platform/rcx_patterns.rules"
check_placement

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_hold.rpt

write_db $results/7_eco.odb
