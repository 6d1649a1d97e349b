source flow/setup.tcl

# first placement, for the scan order
global_placement -density $place_density
source flow/scan_stitch.tcl

# timing-driven placement with the chains in
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt

write_db $results/4_place.odb
write_def $results/4_place.def
